#!/usr/bin/env python3
# ==================================================================
# scan_flush.py
# Scan shift simulation through every chain
# ==================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

WINDOW = 160


def fail(message):
    print("scan flush: FAIL: %s" % message)
    sys.exit(1)


# ------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------

class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.sinks = {}
        for cell, name, pins in module.instances:
            if not pins:
                continue
            if cell in cells:
                inputs = cells[cell]["inputs"]
            elif cell in blocks:
                block = blocks[cell].module
                inputs = [port for port in block.ports if block.directions[port] == "input"]
            else:
                fail("%s: no model of cell %s (instance %s)" % (module.name, cell, name))
            for pin, nets in pins.items():
                pin_bits = self.pin_bits(cell, pin, len(nets))
                for pin_bit, net in zip(pin_bits, nets):
                    base = pin_bit.split("[")[0]
                    if base in inputs:
                        self.sinks.setdefault(net, []).append((cell, name, pin_bit, pins))
        for left, right in module.assigns:
            self.sinks.setdefault(right, []).append(("assign", left, "A", {"Y": [left]}))
        self.outputs = set()
        for port in module.ports:
            if module.directions.get(port) == "output":
                self.outputs.update(module.bits(port))
        self.cache = {}

    def pin_bits(self, cell, pin, count):
        if cell in self.blocks:
            return self.blocks[cell].module.bits(pin)
        if count == 1:
            return [pin]
        return ["%s[%d]" % (pin, index) for index in range(count - 1, -1, -1)]

    def follow(self, net):
        # Every chain element that the net reaches through buffers and inverters
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                found.append(("port", current, parity))
            for cell, name, pin, pins in self.sinks.get(current, []):
                if cell == "assign":
                    frontier.append((name, parity))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (cell, name, pin, pins), parity))
                elif cell in self.cells and cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", (cell, name, pins), parity))
                elif cell in self.cells:
                    functions = self.cells[cell]["function"]
                    outputs = self.cells[cell]["outputs"]
                    if len(outputs) == 1 and outputs[0] in functions:
                        source, inverted = functions[outputs[0]]
                        if source == pin and len(self.cells[cell]["inputs"]) == 1:
                            frontier.append((pins[outputs[0]][0], parity ^ int(inverted)))
        return found

    def trace(self, scan_in):
        # Flop edges in chain order, the inversion at scan_out and the port reached
        if scan_in in self.cache:
            return self.cache[scan_in]
        edges = []
        parity = 0
        net = scan_in
        limit = len(self.module.instances) + 1
        while True:
            found = self.follow(net)
            if len(found) != 1:
                where = ", ".join("%s %s" % (kind, item if kind == "port" else item[1]) for kind, item, _ in found)
                fail("%s: chain from %s forks or stops after %d flops at net %s (%s)"
                     % (self.module.name, scan_in, len(edges), net, where or "nothing"))
            kind, item, step = found[0]
            parity ^= step
            if kind == "port":
                self.cache[scan_in] = (edges, parity, item)
                return self.cache[scan_in]
            if kind == "flop":
                cell, name, pins = item
                edges.append("fall" if cell.startswith("SDFL") else "rise")
                parity ^= 1
                net = pins["QN"][0]
            else:
                cell, name, pin, pins = item
                block = self.blocks[cell]
                block_edges, block_parity, block_out = block.trace(pin)
                edges.extend(block_edges)
                parity ^= block_parity
                out_pin = block_out.split("[")[0]
                out_bits = dict(zip(block.module.bits(out_pin), pins[out_pin]))
                net = out_bits[block_out]
            if len(edges) > limit:
                fail("%s: chain from %s loops" % (self.module.name, scan_in))


def latency(edges):
    # Cycles from a scan_in change, a quarter period after a rising edge,
    # to the sample at scan_out just before a rising edge
    time = 0.25
    for edge in edges:
        offset = 0.0 if edge == "rise" else 0.5
        cycles = int((time - offset) // 1) + 1
        time = cycles + offset
    return int((time - 0.9) // 1) + 1


# ------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------

def testbench(module, chains, clocks, resets, active_high_resets):
    width = len(chains)
    cycles = max(chain["latency"] for chain in chains) + WINDOW
    lines = ["`timescale 1ns/1ps",
             "module scan_flush_tb;",
             "  localparam int CHAINS = %d;" % width,
             "  localparam int CYCLES = %d;" % cycles,
             "  localparam int WINDOW = %d;" % WINDOW,
             "  int latency [CHAINS] = '{%s};" % ", ".join(str(chain["latency"]) for chain in chains),
             "  bit invert [CHAINS] = '{%s};" % ", ".join(str(chain["invert"]) for chain in chains),
             "  int marker [CHAINS] = '{%s};" % ", ".join(str(chain["marker"]) for chain in chains),
             "  int errors [CHAINS];",
             "  int reset_level;",
             "  logic [CHAINS-1:0] scan_in_bits;",
             "  wire [CHAINS-1:0] scan_out_bits;"]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        bits = len(module.bits(port))
        declared = "[%d:0] " % (bits - 1) if port in module.widths else ""
        if port == "scan_in":
            connections.append(".scan_in(scan_in_bits)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out_bits)")
        elif direction == "output":
            lines.append("  wire %s%s;" % (declared, port))
            connections.append(".%s(%s)" % (port, port))
        else:
            value = "'0"
            if port in ("scan_en", "test_mode"):
                value = "1'b1"
            lines.append("  logic %s%s = %s;" % (declared, port, value))
            connections.append(".%s(%s)" % (port, port))
    lines.append("  %s dut (%s);" % (module.name, ", ".join(connections)))
    lines.append("")
    lines.append("  function automatic bit pattern(int chain, int cycle);")
    lines.append("    return (((cycle + chain) >> 1) & 1) ^ (cycle == marker[chain]);")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    if (!$value$plusargs(\"reset_level=%d\", reset_level)) reset_level = 1;")
    for reset in resets:
        lines.append("    %s = reset_level[0];" % reset)
    for reset in active_high_resets:
        lines.append("    %s = !reset_level[0];" % reset)
    lines.append("    scan_in_bits = '0;")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      #1.0;")
    lines.append("      %s;" % "; ".join("%s = 1'b1" % clock for clock in clocks))
    lines.append("      #1.0;")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) scan_in_bits[chain] = pattern(chain, cycle);")
    lines.append("      #1.0;")
    lines.append("      %s;" % "; ".join("%s = 1'b0" % clock for clock in clocks))
    lines.append("      #1.5;")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (cycle >= latency[chain] && cycle < latency[chain] + WINDOW) begin")
    lines.append("          logic expected;")
    lines.append("          expected = pattern(chain, cycle - latency[chain]) ^ invert[chain];")
    lines.append("          if (scan_out_bits[chain] !== expected) begin")
    lines.append("            if (errors[chain] < 4)")
    lines.append("              $display(\"MISMATCH chain %0d cycle %0d got %b expected %b\", chain, cycle,"
                 " scan_out_bits[chain], expected);")
    lines.append("            errors[chain]++;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      #0.5;")
    lines.append("    end")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++)")
    lines.append("      $display(\"CHAIN %0d latency %0d errors %0d\", chain, latency[chain], errors[chain]);")
    lines.append("    $display(\"FLUSH DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
        except OSError as error:
            fail("cannot run %s: %s" % (command[0], error))
    with open(log_path) as log:
        return done.returncode, log.read()


def simulate(arguments, files, work, reset_level):
    log_path = os.path.join(work, "sim_reset%d.log" % reset_level)
    plusarg = "+reset_level=%d" % reset_level
    if arguments.simulator == "verilator":
        binary = os.path.join(work, "obj", "Vscan_flush_tb")
        if reset_level == arguments.reset_levels[0]:
            command = [arguments.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "--x-initial", "unique", "--x-assign", "unique", "-O1",
                       "--top-module", "scan_flush_tb", "-Mdir", os.path.join(work, "obj"),
                       "-j", str(arguments.threads)] + files
            status, text = run(command, os.path.join(work, "build.log"))
            if status or not os.path.exists(binary):
                print(text[-3000:])
                fail("the build exited %d, see %s" % (status, os.path.join(work, "build.log")))
        return run([binary, plusarg, "+verilator+rand+reset+2", "+verilator+seed+%d" % arguments.seed],
                   log_path) + (log_path,)
    command = shlex.split(arguments.simulator) + files + ["--top", "scan_flush_tb", "--seed", str(arguments.seed),
                                                          plusarg]
    return run(command, log_path) + (log_path,)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside it")
    parser.add_argument("--cells", required=True, help="cell models written by cell_models.py")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default="verilator",
                        help="'verilator', or a four-state simulator command that takes files, --top and plusargs")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset-levels", type=int, nargs="+", default=[1, 0])
    parser.add_argument("--chain-report", help="the flow's chain report, for its flop counts")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.cells] + arguments.block:
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    os.makedirs(arguments.work, exist_ok=True)

    cells = netlist.cell_library(arguments.cells)
    blocks = {}
    for path in arguments.block:
        for name, module in netlist.read(path).items():
            blocks[name] = Level(module, cells, {})
    modules = netlist.read(arguments.netlist)
    tops = [module for name, module in modules.items() if name not in blocks]
    if len(tops) != 1:
        fail("%s holds %d modules besides the blocks" % (arguments.netlist, len(tops)))
    module = tops[0]
    level = Level(module, cells, blocks)

    # Trace
    if "scan_in" not in module.directions or "scan_out" not in module.directions:
        fail("%s has no scan_in or scan_out port" % module.name)
    chains = []
    for index, scan_in in enumerate(reversed(module.bits("scan_in"))):
        edges, parity, scan_out = level.trace(scan_in)
        if scan_out != "scan_out[%d]" % index:
            fail("%s reaches %s" % (scan_in, scan_out))
        if not edges:
            fail("%s reaches %s through no flop" % (scan_in, scan_out))
        chains.append({"flops": len(edges), "falling": edges.count("fall"), "invert": parity,
                       "latency": latency(edges), "marker": 40 + 5 * index})

    if arguments.chain_report:
        with open(arguments.chain_report) as report:
            for line in report:
                match = re.match(r"\s*scan_in\[(\d+)\]\s+scan_out\[\d+\]\s+.*?(\d+) flops", line)
                if match and int(match.group(1)) < len(chains):
                    chain = chains[int(match.group(1))]
                    if chain["flops"] != int(match.group(2)):
                        fail("chain %s: %d flops traced, %s in the flow's report"
                             % (match.group(1), chain["flops"], match.group(2)))

    # Bench
    clocks = [port for port in ("core_clk", "cmd_clk") if port in module.directions]
    resets = [port for port in ("core_rst_n", "cmd_rst_n") if port in module.directions]
    active_high = [port for port in ("seq_reset",) if port in module.directions]
    bench = os.path.join(arguments.work, "scan_flush_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(module, chains, clocks, resets, active_high))
        # Tap and filler cells have no pins and no Liberty model
        empty = set()
        for level_module in [module] + [block.module for block in blocks.values()]:
            empty.update(cell for cell, _, pins in level_module.instances
                         if not pins and cell not in cells and cell not in blocks)
        for cell in sorted(empty):
            out.write("module %s;\nendmodule\n" % cell)
    files = [arguments.cells] + arguments.block + [arguments.netlist, bench]

    # Runs
    failures = []
    for reset_level in arguments.reset_levels:
        status, text, log_path = simulate(arguments, files, arguments.work, reset_level)
        results = {int(match.group(1)): int(match.group(2))
                   for match in re.finditer(r"CHAIN (\d+) latency \d+ errors (\d+)", text)}
        if "FLUSH DONE" not in text or len(results) != len(chains):
            print(text[-3000:])
            fail("the simulation (resets at %d) exited %d without its results, see %s"
                 % (reset_level, status, log_path))
        for mismatch in re.findall(r"MISMATCH .*", text)[:8]:
            print("  resets at %d: %s" % (reset_level, mismatch))
        for index, errors in sorted(results.items()):
            if errors:
                failures.append("chain %d (resets at %d): %d of %d bits wrong" % (index, reset_level, errors, WINDOW))

    for index, chain in enumerate(chains):
        print("  chain %2d  %5d flops (%3d falling-edge)  %5d cycles  %s" % (
            index, chain["flops"], chain["falling"], chain["latency"], "inverting" if chain["invert"] else "true"))
    total = sum(chain["flops"] for chain in chains)
    summary = "%s: %d chains, %d flops, %d to %d cycles, resets at %s" % (
        module.name, len(chains), total, min(chain["latency"] for chain in chains),
        max(chain["latency"] for chain in chains), " and ".join(str(level) for level in arguments.reset_levels))
    if failures:
        for failure in failures:
            print("  " + failure)
        print("scan flush: FAIL: %s, %d chain runs wrong" % (summary, len(failures)))
        sys.exit(1)
    print("scan flush: PASS: %s" % summary)


if __name__ == "__main__":
    main()
