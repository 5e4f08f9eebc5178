#!/usr/bin/env python3
# ==================================================================
# boundary_registers.py
# Registers on both sides of every tile pin
# ==================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# Test pins reach every flop, the slot number is tied, and the chains
# are no functional boundary.
SKIPPED = ("core_clk", "scan_en", "test_mode", "scan_in", "scan_out", "seq_slot")


def fail(message):
    print("boundary registers: FAIL: %s" % message)
    sys.exit(1)


class Graph:
    def __init__(self, module, cells, blocks=()):
        self.cells = cells
        self.sinks = {}
        self.drivers = {}
        for cell, name, pins in module.instances:
            if cell in blocks or not pins:
                continue
            if cell not in cells:
                fail("%s: no model of cell %s" % (module.name, cell))
            for pin, nets in pins.items():
                if len(nets) != 1:
                    continue
                if pin in cells[cell]["inputs"]:
                    self.sinks.setdefault(nets[0], []).append((cell, name, pin, pins))
                elif pin in cells[cell]["outputs"]:
                    self.drivers[nets[0]] = (cell, name, pin, pins)
        for left, right in module.assigns:
            self.sinks.setdefault(right, []).append(("assign", left, "A", {"Y": [left]}))
            self.drivers[left] = ("assign", left, "Y", {"A": [right]})

    def passing(self, cell):
        # The input of a buffer or inverter, or None
        if cell == "assign":
            return "A"
        functions = self.cells[cell]["function"]
        outputs = self.cells[cell]["outputs"]
        inputs = self.cells[cell]["inputs"]
        if len(outputs) == 1 and len(inputs) == 1 and outputs[0] in functions:
            if functions[outputs[0]][0] == inputs[0]:
                return inputs[0]
        return None

    def registers_after(self, net):
        found = set()
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, name, pin, pins in self.sinks.get(current, []):
                if cell != "assign" and cell.startswith(("SDF", "DFF")) and pin == "D":
                    found.add(name)
                elif self.passing(cell) == pin:
                    output = "Y" if cell == "assign" else self.cells[cell]["outputs"][0]
                    frontier.append(pins[output][0])
        return found

    def register_before(self, net):
        current = net
        for _ in range(64):
            if current not in self.drivers:
                return set()
            cell, name, pin, pins = self.drivers[current]
            if cell != "assign" and cell.startswith(("SDF", "DFF")):
                return {name}
            source = self.passing(cell)
            if source is None:
                return set()
            current = pins[source][0]
        return set()


def main():
    parser = argparse.ArgumentParser(description="List the registers that face each other across every tile pin")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    for path in (arguments.top, arguments.tile, arguments.cells):
        if not os.path.isfile(path):
            fail("missing input %s" % path)

    cells = netlist.cell_library(arguments.cells)
    tile = netlist.read(arguments.tile).get("rbf_tile")
    if tile is None:
        fail("%s holds no rbf_tile" % arguments.tile)
    tops = netlist.read(arguments.top)
    if "rbf_top" not in tops:
        fail("%s holds no rbf_top" % arguments.top)
    top = tops["rbf_top"]
    tile_graph = Graph(tile, cells)
    top_graph = Graph(top, cells, blocks={"rbf_tile"})

    lines = []
    instances = [(name, pins) for cell, name, pins in top.instances if cell == "rbf_tile"]
    if not instances:
        fail("no instance of rbf_tile in rbf_top")
    for instance, pins in sorted(instances):
        inside = set()
        facing = set()
        for port in tile.ports:
            if port.startswith(SKIPPED):
                continue
            bits = tile.bits(port)
            nets = pins.get(port, [])
            if len(nets) != len(bits):
                fail("%s.%s has %d bits against %d" % (instance, port, len(nets), len(bits)))
            for bit, net in zip(bits, nets):
                if tile.directions[port] == "input":
                    inside |= tile_graph.registers_after(bit)
                    facing |= top_graph.register_before(net)
                else:
                    inside |= tile_graph.register_before(bit)
                    facing |= top_graph.registers_after(net)
        if not inside or not facing:
            fail("%s: %d registers inside, %d facing" % (instance, len(inside), len(facing)))
        for name in sorted(inside):
            lines.append("%s inside %s/%s" % (instance, instance, name.lstrip("\\")))
        for name in sorted(facing):
            lines.append("%s facing %s" % (instance, name.lstrip("\\")))
        print("boundary registers: %s %d inside, %d facing" % (instance, len(inside), len(facing)))

    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
