#!/usr/bin/env python3
# ==================================================================
# hold_breakdown.py
# Hold buffers of a routed netlist by clock, mode and path
# ==================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import netlist

HOLD_NAME = re.compile(r"hold(_driver)?\d+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SI"}
SCAN_ENABLE_PINS = {"SE", "scan_en"}
CONE_LIMIT = 400


class InputError(Exception):
    pass


def macro_pins(paths):
    # Pin directions of macros and tiles from their LEF views
    pins = {}
    for path in paths:
        macro = pin = None
        try:
            with open(path, encoding="utf-8") as view:
                for line in view:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        macro = words[1]
                        pins[macro] = {}
                    elif words[:1] == ["PIN"] and macro:
                        pin = words[1]
                    elif words[:1] == ["DIRECTION"] and macro and pin:
                        pins[macro][pin] = words[1].rstrip(";").lower()
                    elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                        pin = None
        except OSError as error:
            raise InputError(f"LEF {path}: {error.strerror}")
    return pins


def bit_base(name):
    return re.sub(r"\[\d+\]$", "", name)


class Design:
    def __init__(self, module, cells, macros):
        self.module = module
        self.masters = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in module.assigns:
            if left != right:
                alias[root(left)] = root(right)
        self.root = root

        for direction in ("input", "output"):
            for port, kind in module.directions.items():
                if kind != direction:
                    continue
                for bit in module.bits(port):
                    if direction == "input":
                        self.driver[root(bit)] = ("port", bit)
                    else:
                        self.loads[root(bit)].append(("port", bit))

        for master, name, connections in module.instances:
            self.masters[name] = master
            if master in cells:
                outputs = set(cells[master]["outputs"])
                inputs = set(cells[master]["inputs"])
            elif master in macros:
                outputs = {pin for pin, kind in macros[master].items() if kind == "output"}
                inputs = {pin for pin, kind in macros[master].items() if kind == "input"}
            else:
                raise InputError(f"no model or view of master {master} ({name})")
            for pin, bits in connections.items():
                pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for pin_bit, net in zip(pin_bits, bits):
                    if net is None or re.match(r"\d+'", str(net)):
                        continue
                    net = root(net)
                    self.pins[name][pin_bit] = net
                    # LEF views name each bit of a bus as a pin of its own
                    if pin_bit in outputs or bit_base(pin_bit) in outputs:
                        self.driver[net] = (name, pin_bit)
                    elif pin_bit in inputs or bit_base(pin_bit) in inputs:
                        self.loads[net].append((name, pin_bit))
        self.cells = cells
        self.macros = macros

    def kind(self, name):
        master = self.masters.get(name, "")
        if master in self.macros:
            return "macro"
        if SEQUENTIAL.match(master):
            return "sequential"
        return "logic"

    def inputs(self, name):
        master = self.masters[name]
        wanted = set(self.cells[master]["inputs"]) if master in self.cells else set()
        return [(pin, net) for pin, net in self.pins[name].items() if bit_base(pin) in wanted]

    def outputs(self, name):
        if not hasattr(self, "driven"):
            self.driven = defaultdict(list)
            for net, (driver, _) in self.driver.items():
                self.driven[driver].append(net)
        return self.driven.get(name, [])


def clock_of(design, name, pin, cache):
    # The clock port behind a register's clock pin, through buffers,
    # inverters and clock gates
    key = (name, pin)
    if key in cache:
        return cache[key]
    net = design.pins[name].get(pin)
    seen = set()
    result = "unclocked"
    while net is not None and net not in seen:
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            break
        cell, driver_pin = driver
        if cell == "port":
            result = driver_pin
            break
        master = design.masters[cell]
        if master.startswith("ICG"):
            net = design.pins[cell].get("CLK")
            continue
        inputs = design.inputs(cell)
        if len(inputs) != 1:
            result = "unclocked"
            break
        net = inputs[0][1]
    cache[key] = result
    return result


def endpoint_clock(design, endpoint, cache, macro_clock):
    cell, pin = endpoint
    if cell == "port":
        return "port"
    if design.kind(cell) == "macro":
        return macro_clock
    return clock_of(design, cell, "CLK", cache)


def forward_endpoints(design, nets):
    # Timing endpoints reached from the nets through logic
    endpoints = set()
    queue = list(nets)
    seen = set(queue)
    while queue and len(endpoints) < CONE_LIMIT:
        net = queue.pop()
        for cell, pin in design.loads.get(net, []):
            if cell == "port" or design.kind(cell) in ("sequential", "macro"):
                endpoints.add((cell, pin))
                continue
            for output in design.outputs(cell):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return endpoints


def backward_starts(design, net):
    # Launch points behind a net through logic
    starts = set()
    queue = [net]
    seen = {net}
    while queue and len(starts) < CONE_LIMIT:
        net = queue.pop()
        driver = design.driver.get(net)
        if driver is None:
            continue
        cell, pin = driver
        if cell == "port" or design.kind(cell) in ("sequential", "macro"):
            starts.add(driver)
            continue
        for _, source in design.inputs(cell):
            if source not in seen:
                seen.add(source)
                queue.append(source)
    return starts


def chains(design):
    # Each hold buffer's chain root: the first net upstream with a driver
    # that is not a hold buffer, and its depth below that net
    holds = [name for name in design.masters if HOLD_NAME.search(name)]
    root = {}
    depth = {}
    for name in holds:
        steps = 1
        cell = name
        while True:
            inputs = design.inputs(cell)
            if len(inputs) != 1:
                raise InputError(f"hold buffer {cell} has {len(inputs)} inputs")
            net = inputs[0][1]
            driver = design.driver.get(net)
            if driver is None:
                raise InputError(f"hold buffer {cell}: input net {net} has no driver")
            if driver[0] != "port" and HOLD_NAME.search(driver[0]):
                cell = driver[0]
                steps += 1
                continue
            break
        root[name] = net
        depth[name] = steps
    return holds, root, depth


def path_class(design, starts, endpoints, clocks, scan_hop):
    if scan_hop:
        return "scan hop"
    if any(cell == "port" for cell, _ in starts | endpoints):
        return "port"
    if any(design.kind(cell) == "macro" for cell, _ in starts | endpoints):
        return "tile or SRAM pin"
    if len(clocks) > 1:
        return "crossing"
    return "register to register"


def mode_of(endpoints, design):
    modes = set()
    for cell, pin in endpoints:
        if pin in SCAN_ENABLE_PINS:
            modes.add("capture")
        elif pin in SCAN_PINS or "scan" in pin:
            modes.add("shift")
        else:
            modes.add("func")
    if modes == {"shift", "func"}:
        return "both"
    return ", ".join(sorted(modes)) if modes else "none"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed netlist by clock, mode and path class.")
    parser.add_argument("--netlist", required=True, help="routed netlist, flat")
    parser.add_argument("--cells", required=True, help="cell models with pin directions")
    parser.add_argument("--lef", action="append", default=[], help="LEF view of a macro or tile")
    parser.add_argument("--macro-clock", default="core_clk", help="clock of macro and tile pins")
    parser.add_argument("--output", help="report file")
    parser.add_argument("--most", type=int, help="target: at most this many hold buffers")
    arguments = parser.parse_args()

    try:
        try:
            modules = netlist.read(arguments.netlist)
        except OSError as error:
            raise InputError(f"netlist {arguments.netlist}: {error.strerror}")
        if len(modules) != 1:
            raise InputError(f"netlist {arguments.netlist}: {len(modules)} modules, a flat netlist has one")
        cells = netlist.cell_library(arguments.cells)
        if not cells:
            raise InputError(f"cell models {arguments.cells}: no module read")
        macros = macro_pins(arguments.lef)
        design = Design(next(iter(modules.values())), cells, macros)
        holds, root, depth = chains(design)
        if not holds:
            raise InputError("no hold buffer found")
    except InputError as error:
        print(f"hold breakdown: FAIL: {error}")
        return 1

    # Classify each chain once, from its root net
    cache = {}
    by_root = defaultdict(list)
    for name in holds:
        by_root[root[name]].append(name)
    chain_info = {}
    for net, members in by_root.items():
        member_nets = [output for name in members for output in design.outputs(name)]
        loads = set()
        for member in member_nets:
            for cell, pin in design.loads.get(member, []):
                if cell == "port" or not HOLD_NAME.search(cell):
                    loads.add((cell, pin))
        endpoints = forward_endpoints(design, member_nets)
        starts = backward_starts(design, net)
        clocks = {endpoint_clock(design, point, cache, arguments.macro_clock) for point in starts | endpoints}
        clocks.discard("port")
        driver = design.driver.get(net, ("?", "?"))
        direct = driver[0] != "port" and design.kind(driver[0]) == "sequential"
        scan_hop = direct and endpoints and all(pin in SCAN_PINS for _, pin in endpoints)
        capture = sorted({endpoint_clock(design, point, cache, arguments.macro_clock) for point in endpoints} - {"port"})
        chain_info[net] = {
            "clock": "/".join(capture) if capture else "port",
            "mode": mode_of(endpoints, design),
            "class": path_class(design, starts, endpoints, clocks, scan_hop),
            "loads": len(loads),
            "members": len(members),
        }

    # Counts by buffer
    table = {key: Counter() for key in ("clock", "mode", "class")}
    masters = Counter()
    pairs = Counter()
    for name in holds:
        info = chain_info[root[name]]
        for key in table:
            table[key][info[key]] += 1
        masters[design.masters[name]] += 1
        pairs[(info["clock"], info["mode"], info["class"])] += 1
    depths = Counter(max(depth[name] for name in members) for members in by_root.values())
    loads = Counter(chain_info[net]["loads"] for net in by_root)
    sizes = Counter(len(members) for members in by_root.values())

    lines = [f"hold buffers: {len(holds)} on {len(by_root)} driver nets"]
    for key, title in (("clock", "capture clock"), ("mode", "mode"), ("class", "path class")):
        lines.append("")
        lines.append(f"{title:32s} {'buffers':>8s}")
        for value, count in table[key].most_common():
            lines.append(f"  {value:30s} {count:8d}")
    lines.append("")
    lines.append(f"{'clock, mode and path class':48s} {'buffers':>8s}")
    for (clock, mode, kind), count in pairs.most_common():
        lines.append(f"  {clock + ', ' + mode + ', ' + kind:46s} {count:8d}")
    lines.append("")
    lines.append(f"{'cell':32s} {'buffers':>8s}")
    for master, count in masters.most_common():
        lines.append(f"  {master:30s} {count:8d}")
    lines.append("")
    lines.append(f"{'buffers on one driver net':32s} {'nets':>8s}")
    for size in sorted(sizes):
        lines.append(f"  {size:<30d} {sizes[size]:8d}")
    lines.append("")
    lines.append(f"{'longest chain on a driver net':32s} {'nets':>8s}")
    for size in sorted(depths):
        lines.append(f"  {size:<30d} {depths[size]:8d}")
    lines.append("")
    lines.append(f"{'loads behind one driver net':32s} {'nets':>8s}")
    for size in sorted(loads):
        lines.append(f"  {size:<30d} {loads[size]:8d}")
    unclocked = table["clock"].get("unclocked", 0)
    over = arguments.most is not None and len(holds) > arguments.most
    target = f" (target at most {arguments.most})" if arguments.most is not None else ""
    lines.append("")
    lines.append(f"hold breakdown: {'FAIL' if unclocked or over else 'PASS'}: {len(holds)} hold buffers{target}, "
                 f"{unclocked} with no clock traced")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w", encoding="utf-8") as report:
            report.write(text)
    sys.stdout.write(text)
    return 1 if unclocked or over else 0


if __name__ == "__main__":
    sys.exit(main())
