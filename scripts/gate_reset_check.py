#!/usr/bin/env python3
# ==================================================================
# gate_reset_check.py
# Clock gates open in reset where their flops reset
# ==================================================================
"""Sort every clock gate of the tile and the top by the flops it clocks,
and prove open in reset each gate whose flops take the reset."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GATE_CELL = "ICGx1_ASAP7_75t_L"
RAM_CELL = "fakeregfile_128x64"
RAM_MODEL = "rtl/sim/fakeregfile_128x64.sv"
TIMEOUT_S = 300

# Clock ports of each level, with the reset net of the clock's domain
# and the specification's minimum reset length in its cycles. The
# tile's reset is the core reset delayed, so it lasts as long.
LEVELS = {
    "rbf_tile": {"core_clk": ("reset", 23)},
    "rbf_top":  {"core_clk": ("core_reset", 23), "cmd_clk": ("cmd_reset", 5)},
}

# Levels whose every gate must be open in reset, data-only ones too,
# as the tile's rule has been since release 1.2
EVERY_GATE = ("rbf_tile",)

# Tile copy whose history gates miss the reset
TILE_MUTANT = [
    ("rtl/tile/rbf_history.sv", ".ENA  (column[index] | reset),", ".ENA  (column[index]),"),
]
TILE_MUTANT_GATES = ["u_history.g_column[%d].u_gate.u_cell" % index for index in range(8)]

# Top copy whose sequencer entry fields and packet FIFO entries take a
# reset that their gates leave out
TOP_MUTANT = [
    ("rtl/top/rbf_sequencer.sv",
     "    {entry_mask, entry_address, entry_last, entry_payload} <= entry_data[79:0];\n",
     "    if (reset) begin\n"
     "      {entry_mask, entry_address, entry_last, entry_payload} <= '0;\n"
     "    end else begin\n"
     "      {entry_mask, entry_address, entry_last, entry_payload} <= entry_data[79:0];\n"
     "    end\n"),
    ("rtl/top/rbf_packet_fifo.sv", "      stored <= push_data;\n",
     "      stored <= write_reset ? 81'd0 : push_data;\n"),
]
TOP_MUTANT_GATES = ["u_sequencer.u_entry_gate.u_cell"] + \
                   ["u_packet_fifo.g_entry[%d].u_gate.u_cell" % index for index in range(4)]

BUFFER_CELLS = ("$buf", "$pos", "$_BUF_")
FLOP_CELLS = ("$dff", "$adff")


def fail(message):
    sys.exit("gate reset: FAIL: " + message)


# ------------------------------------------------------------------
# Sources and elaboration
# ------------------------------------------------------------------

def sources(root):
    listing = os.path.join(root, "rtl", "files.f")
    if not os.path.isfile(listing):
        fail("no %s" % listing)
    with open(listing) as handle:
        names = [line.strip() for line in handle if line.strip()]
    paths = [os.path.join(root, name) for name in names]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail("no %s" % missing[0])
    return paths


def patched_copy(root, folder, changes):
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(folder, "rtl"))
    for path, original, replacement in changes:
        target = os.path.join(folder, path)
        with open(target) as handle:
            text = handle.read()
        if text.count(original) != 1:
            fail("%r is not found once in %s" % (original.strip(), path))
        with open(target, "w") as handle:
            handle.write(text.replace(original, replacement))
    return folder


def yosys(script, work, log_name):
    path = os.path.join(work, log_name + ".ys")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, log_name + ".log")
    try:
        done = subprocess.run(["yosys", "-q", "-l", log, "-s", path], cwd=work, stdout=subprocess.DEVNULL,
                              stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail("yosys took more than %d s, see %s" % (TIMEOUT_S, log))
    if done.returncode:
        fail("yosys stopped, see %s" % log)
    with open(log) as handle:
        return handle.read()


def elaborate(root, work, level):
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "gate_stub.v"), "w") as handle:
        handle.write("(* blackbox *)\nmodule %s (input ENA, input SE, input CLK, output GCLK);\nendmodule\n" % GATE_CELL)
    if level == "rbf_tile":
        prefixes = (os.path.join(root, "rtl/common/rbf_clock_gate"), os.path.join(root, "rtl/tile/"))
        files = [path for path in sources(root) if path.startswith(prefixes)]
        read = "read_slang -j 1 %s --top rbf_tile" % " ".join(files)
    else:
        ram_model = os.path.join(root, RAM_MODEL)
        if not os.path.isfile(ram_model):
            fail("no %s" % ram_model)
        read = "read_slang -j 1 %s %s --top rbf_top --blackboxed-module rbf_tile --blackboxed-module %s" % (
            " ".join(sources(root)), ram_model, RAM_CELL)

    # The resets stay multiplexers in front of plain flops, so that they
    # stand in the D cone whether or not they would be recognized.
    script = "\n".join([
        "read_verilog -lib gate_stub.v",
        read,
        "hierarchy -top %s" % level,
        "proc",
        "flatten",
        "tee -q -o gates.txt select -list t:%s" % GATE_CELL,
        "memory",
        "opt -nodffe -nosdff",
        "opt_clean",
        "write_json %s.json" % level,
        "",
    ])
    yosys(script, work, "elaborate")
    with open(os.path.join(work, level + ".json")) as handle:
        module = json.load(handle)["modules"][level]

    # A gate that clocks nothing is gone after the clean-up
    with open(os.path.join(work, "gates.txt")) as handle:
        elaborated = {line.strip().split("/", 1)[1] for line in handle if "/" in line}
    lost = sorted(elaborated - set(module["cells"]))
    if lost:
        fail("%d clock gates of %s clock no register, such as %s" % (len(lost), level, lost[0]))
    return module


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def port_bits(cell, direction, skip=()):
    bits = []
    for port, connected in cell["connections"].items():
        if port not in skip and cell.get("port_directions", {}).get(port) == direction:
            bits.extend(bit for bit in connected if isinstance(bit, int))
    return bits


class Netlist:
    def __init__(self, level, module):
        self.level = level
        self.module = module
        for name in [name for name, cell in module["cells"].items() if cell["type"] == "$scopeinfo"]:
            del module["cells"][name]
        self.cells = module["cells"]
        self.drivers = {}
        self.readers = {}
        for name, cell in self.cells.items():
            if not cell.get("port_directions"):
                fail("cell %s of type %s has no port directions" % (name, cell["type"]))
            for bit in port_bits(cell, "output"):
                self.drivers[bit] = name
            for bit in port_bits(cell, "input"):
                self.readers.setdefault(bit, []).append(name)

        # State that no clock reaches cannot be sorted
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind.startswith("$") and ("CLK" in cell["connections"] or kind.startswith("$mem")
                                         or "latch" in kind or kind in ("$ff", "$sr")):
                if kind not in FLOP_CELLS:
                    fail("%s is a %s, which the check has no model of" % (name, kind))

        # Clock ports, gates and the source of every clock pin
        self.clock_bits = {}
        for clock in LEVELS[level]:
            if clock not in module["ports"]:
                fail("no port '%s' on %s" % (clock, level))
            self.clock_bits[module["ports"][clock]["bits"][0]] = clock
        self.gates = {name: cell for name, cell in self.cells.items() if cell["type"] == GATE_CELL}
        if not self.gates:
            fail("no %s in %s" % (GATE_CELL, level))
        gate_outputs = {cell["connections"]["GCLK"][0]: name for name, cell in self.gates.items()}

        self.gate_clock = {}
        for name, cell in self.gates.items():
            source = self.trace(cell["connections"]["CLK"][0])
            if source not in self.clock_bits:
                fail("clock gate %s is not clocked by a clock port" % name)
            self.gate_clock[name] = self.clock_bits[source]

        self.registers = {name: [] for name in self.gates}
        self.flop_clock = {}
        self.flop_gate = {}
        for name, cell in self.cells.items():
            if cell["type"] not in FLOP_CELLS:
                continue
            source = self.trace(cell["connections"]["CLK"][0])
            if source in gate_outputs:
                gate = gate_outputs[source]
                self.registers[gate].append(name)
                self.flop_gate[name] = gate
                self.flop_clock[name] = self.gate_clock[gate]
            elif source in self.clock_bits:
                self.flop_clock[name] = self.clock_bits[source]
            else:
                fail("register %s is clocked by neither a clock port nor a clock gate" % name)
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1 and name in self.flop_gate:
                fail("register %s takes the falling edge of a gated clock" % name)

        # A gated clock that reaches anything but flops hides its state
        for bit, gate in gate_outputs.items():
            pending = [bit]
            while pending:
                for reader in self.readers.get(pending.pop(), []):
                    cell = self.cells[reader]
                    if cell["type"] in BUFFER_CELLS:
                        pending.extend(port_bits(cell, "output"))
                    elif cell["type"] not in FLOP_CELLS or self.flop_gate.get(reader) != gate:
                        fail("the clock of gate %s reaches %s, which is no register" % (gate, reader))

    def trace(self, bit):
        while isinstance(bit, int) and bit in self.drivers:
            cell = self.cells[self.drivers[bit]]
            if cell["type"] not in BUFFER_CELLS:
                break
            bit = cell["connections"]["A"][0]
        return bit

    def net_bits(self, name):
        if name not in self.module["netnames"]:
            fail("no net '%s' in %s" % (name, self.level))
        return self.module["netnames"][name]["bits"]


# ------------------------------------------------------------------
# Sorting by the D cone
# ------------------------------------------------------------------

def reset_bits(netlist):
    """The reset nets of the level and every flop that only copies one of
    them, such as the row stages of the core reset."""
    bits = set()
    for reset, _ in LEVELS[netlist.level].values():
        bits.update(netlist.net_bits(reset))
    grown = True
    while grown:
        grown = False
        for name, cell in netlist.cells.items():
            if cell["type"] != "$dff":
                continue
            for data, output in zip(cell["connections"]["D"], cell["connections"]["Q"]):
                if netlist.trace(data) in bits and output not in bits:
                    bits.add(output)
                    grown = True
    return bits


def reset_cone(netlist, resets):
    """Every bit that a reset bit reaches through logic alone. The walk
    stops at flops, gates and black boxes and takes each cell whole, so
    a bit outside the set has no reset in its D cone."""
    reached = set(resets)
    pending = list(resets)
    while pending:
        for reader in netlist.readers.get(pending.pop(), []):
            cell = netlist.cells[reader]
            if not cell["type"].startswith("$") or cell["type"] in FLOP_CELLS:
                continue
            for bit in port_bits(cell, "output"):
                if bit not in reached:
                    reached.add(bit)
                    pending.append(bit)
    return reached


# ------------------------------------------------------------------
# Three-valued run of the reset
# ------------------------------------------------------------------

class Unknown(Exception):
    pass


def values(signal, state):
    out = []
    for bit in signal:
        if isinstance(bit, int):
            out.append(state.get(bit))
        elif bit in ("0", "1"):
            out.append(int(bit))
        else:
            out.append(None)
    return out


def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if signed and bits else 0
    return bits + [fill] * (width - len(bits))


def number(bits, signed):
    if any(bit is None for bit in bits):
        raise Unknown
    result = sum(bit << index for index, bit in enumerate(bits))
    if signed and bits and bits[-1]:
        result -= 1 << len(bits)
    return result


def bits_of(value, width):
    return [(value >> index) & 1 for index in range(width)]


def merge(options):
    return [first if all(option[index] == first for option in options) else None
            for index, first in enumerate(options[0])]


def truth(bits):
    if any(bit == 1 for bit in bits):
        return 1
    if all(bit == 0 for bit in bits):
        return 0
    return None


def evaluate(cell, state):
    """Output bits of one cell from three-valued inputs, where None is
    unknown. Any rule here may lose a known value but never invents one."""
    kind = cell["type"]
    parameters = {key: int(value, 2) if isinstance(value, str) and set(value) <= set("01") else value
                  for key, value in cell["parameters"].items()}
    port = {name: values(signal, state) for name, signal in cell["connections"].items()}
    width = parameters.get("Y_WIDTH", parameters.get("WIDTH"))
    signed = bool(parameters.get("A_SIGNED")) and bool(parameters.get("B_SIGNED", parameters.get("A_SIGNED")))

    if kind in BUFFER_CELLS:
        return extend(port["A"], width, bool(parameters.get("A_SIGNED")))
    if kind == "$not":
        return [None if bit is None else 1 - bit for bit in extend(port["A"], width, signed)]
    if kind in ("$and", "$or", "$xor", "$xnor"):
        a = extend(port["A"], width, signed)
        b = extend(port["B"], width, signed)
        out = []
        for x, y in zip(a, b):
            if kind == "$and":
                out.append(0 if 0 in (x, y) else (1 if x == y == 1 else None))
            elif kind == "$or":
                out.append(1 if 1 in (x, y) else (0 if x == y == 0 else None))
            elif x is None or y is None:
                out.append(None)
            else:
                out.append((x ^ y) if kind == "$xor" else 1 - (x ^ y))
        return out
    if kind in ("$reduce_or", "$reduce_bool", "$logic_not", "$reduce_and", "$reduce_xor", "$reduce_xnor",
                "$logic_and", "$logic_or"):
        if kind in ("$reduce_or", "$reduce_bool"):
            result = truth(port["A"])
        elif kind == "$logic_not":
            result = truth(port["A"])
            result = None if result is None else 1 - result
        elif kind == "$reduce_and":
            result = 0 if 0 in port["A"] else (1 if None not in port["A"] else None)
        elif kind in ("$reduce_xor", "$reduce_xnor"):
            result = None if None in port["A"] else sum(port["A"]) % 2
            if result is not None and kind == "$reduce_xnor":
                result = 1 - result
        else:
            a, b = truth(port["A"]), truth(port["B"])
            if kind == "$logic_and":
                result = 0 if 0 in (a, b) else (1 if a == b == 1 else None)
            else:
                result = 1 if 1 in (a, b) else (0 if a == b == 0 else None)
        return [result] + [0] * (width - 1)
    if kind in ("$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge"):
        size = max(len(port["A"]), len(port["B"]))
        a = extend(port["A"], size, signed)
        b = extend(port["B"], size, signed)
        if kind in ("$eq", "$ne", "$eqx", "$nex"):
            if any(x is not None and y is not None and x != y for x, y in zip(a, b)):
                equal = 0
            elif None in a or None in b:
                equal = None
            else:
                equal = 1
            result = equal if kind in ("$eq", "$eqx") or equal is None else 1 - equal
        else:
            try:
                x, y = number(a, signed), number(b, signed)
                result = int({"$lt": x < y, "$le": x <= y, "$gt": x > y, "$ge": x >= y}[kind])
            except Unknown:
                result = None
        return [result] + [0] * (width - 1)
    if kind in ("$add", "$sub"):
        a = extend(port["A"], width, signed)
        b = extend(port["B"], width, signed)
        if kind == "$sub":
            b = [None if bit is None else 1 - bit for bit in b]
        carry = 1 if kind == "$sub" else 0
        out = []
        for x, y in zip(a, b):
            if carry is None or x is None or y is None:
                out.append(None)
                carry = None
            else:
                out.append(x ^ y ^ carry)
                carry = (x & y) | (carry & (x ^ y))
        return out
    if kind in ("$mul", "$neg", "$shl", "$shr", "$sshl", "$sshr", "$shiftx", "$shift"):
        try:
            if kind == "$neg":
                return bits_of(-number(extend(port["A"], width, signed), signed), width)
            if kind == "$mul":
                a = number(extend(port["A"], width, signed), signed)
                b = number(extend(port["B"], width, signed), signed)
                return bits_of(a * b, width)
            amount = number(port["B"], bool(parameters.get("B_SIGNED")) and kind in ("$shift", "$shiftx"))
        except Unknown:
            if kind == "$mul" and (truth(port["A"]) == 0 or truth(port["B"]) == 0):
                return [0] * width
            return [None] * width
        a_signed = bool(parameters.get("A_SIGNED"))
        if kind in ("$shl", "$sshl"):
            a = extend(port["A"], width, a_signed)
            return [a[index - amount] if index >= amount else 0 for index in range(width)]
        if kind in ("$shr", "$sshr"):
            size = max(len(port["A"]), width)
            a = extend(port["A"], size, a_signed)
            fill = a[-1] if kind == "$sshr" and a_signed else 0
            return [a[index + amount] if index + amount < size else fill for index in range(width)]
        a = port["A"]
        fill = None if kind == "$shiftx" else 0
        return [a[index + amount] if 0 <= index + amount < len(a) else fill for index in range(width)]
    if kind == "$mux":
        select = port["S"][0]
        if select is None:
            return merge([port["A"], port["B"]])
        return port["B"] if select else port["A"]
    if kind == "$pmux":
        size = parameters["WIDTH"]
        if None in port["S"] or port["S"].count(1) > 1:
            return [None] * size
        if 1 not in port["S"]:
            return port["A"]
        index = port["S"].index(1)
        return port["B"][index * size:(index + 1) * size]
    if kind == "$bmux":
        size = parameters["WIDTH"]
        options = []
        for index in range(len(port["A"]) // size):
            if all(bit is None or bit == (index >> place) & 1 for place, bit in enumerate(port["S"])):
                options.append(port["A"][index * size:(index + 1) * size])
        return merge(options)
    fail("the three-valued run has no model of cell type %s" % kind)


def run_reset(netlist, clock, targets, hold):
    """Run the domain of one clock for the reset's minimum length from an
    unknown state, with every gate of the domain open and every input,
    black box and flop of another clock or edge unknown. Returns, for
    each target flop, the number of D bits that are known in some cycle
    with the reset held at 1 but in none with the reset unknown."""
    cells = netlist.cells
    reset_net = LEVELS[netlist.level][clock][0]
    forced = set(netlist.net_bits(reset_net))
    flops = [name for name, cell in cells.items()
             if cell["type"] in FLOP_CELLS and netlist.flop_clock[name] == clock
             and int(cell["parameters"]["CLK_POLARITY"], 2) == 1]
    logic = [name for name, cell in cells.items()
             if cell["type"].startswith("$") and cell["type"] not in FLOP_CELLS]

    # Cells in order of their inputs
    order = []
    placed = set()
    remaining = set(logic)
    waiting = {name: {netlist.drivers.get(bit) for bit in port_bits(cells[name], "input")} & remaining
               for name in logic}
    while remaining:
        ready = [name for name in remaining if not (waiting[name] - placed)]
        if not ready:
            fail("combinational loop in %s through %s" % (netlist.level, sorted(remaining)[0]))
        for name in sorted(ready):
            order.append(name)
            placed.add(name)
        remaining -= set(ready)

    known = {}
    for reset_value in (1, None):
        state = {}
        seen = {target: [False] * len(cells[target]["connections"]["D"]) for target in targets}
        for _ in range(hold):
            for bit in forced:
                state[bit] = reset_value
            for name in order:
                outputs = cells[name]["connections"]["Y"]
                for bit, value in zip(outputs, evaluate(cells[name], state)):
                    if isinstance(bit, int) and bit not in forced:
                        state[bit] = value
            following = {}
            for name in flops:
                cell = cells[name]
                data = values(cell["connections"]["D"], state)
                if cell["type"] == "$adff":
                    active = values(cell["connections"]["ARST"], state)[0]
                    polarity = int(cell["parameters"]["ARST_POLARITY"], 2)
                    reset_word = bits_of(int(cell["parameters"]["ARST_VALUE"], 2), len(data))
                    if active is None:
                        data = merge([data, reset_word])
                    elif active == polarity:
                        data = reset_word
                if name in seen:
                    seen[name] = [was or value is not None for was, value in zip(seen[name], data)]
                for bit, value in zip(cell["connections"]["Q"], data):
                    following[bit] = value
            state = following
        known[reset_value] = seen

    # Bits known only because of the reset
    return {target: sum(1 for held, free in zip(known[1][target], known[None][target]) if held and not free)
            for target in targets}


def sort_gates(netlist):
    resets = reset_bits(netlist)
    cone = reset_cone(netlist, resets)
    sorted_gates = {}
    for clock, (_, hold) in LEVELS[netlist.level].items():
        gates = [gate for gate, gate_clock in netlist.gate_clock.items() if gate_clock == clock]
        targets = [register for gate in gates for register in netlist.registers[gate]]
        learnt = run_reset(netlist, clock, targets, hold)
        for gate in gates:
            registers = netlist.registers[gate]
            if not registers:
                fail("clock gate %s clocks no register, so it cannot be sorted" % gate)
            direct = [register for register in registers
                      if cone & set(port_bits(netlist.cells[register], "input", ("CLK",)))]
            later = [register for register in registers if learnt[register]]
            width = sum(len(netlist.cells[register]["connections"]["Q"]) for register in registers)
            sorted_gates[gate] = {"clock": clock, "registers": len(registers), "bits": width,
                                  "direct": len(direct), "later": len(later),
                                  "known_bits": sum(learnt[register] for register in registers),
                                  "resetting": bool(direct or later)}
    return sorted_gates


# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------

def name_enables(module, gates):
    """Give each gate's enable a plain net name of its own and remove the
    gates, since the solver has no model of the cell."""
    enables = {}
    for index, name in enumerate(sorted(gates)):
        bit = module["cells"][name]["connections"]["ENA"][0]
        if isinstance(bit, int):
            net = "gate_enable_%d" % index
            if net in module["netnames"]:
                fail("the design has a net named %s" % net)
            module["netnames"][net] = {"hide_name": 0, "bits": [bit], "attributes": {}}
            enables[name] = net
        else:
            enables[name] = bit
    for name in [name for name, cell in module["cells"].items() if cell["type"] == GATE_CELL]:
        del module["cells"][name]
    return enables


def fan_in(module, cells, enables, through_flops):
    drivers = {}
    for name, cell in cells.items():
        for bit in port_bits(cell, "output"):
            drivers[bit] = name
    cone = set()
    pending = [bit for net in enables.values() if net in module["netnames"] for bit in module["netnames"][net]["bits"]]
    while pending:
        name = drivers.get(pending.pop())
        if name is None or name in cone:
            continue
        if cells[name]["type"] in FLOP_CELLS and not through_flops:
            continue
        cone.add(name)
        pending.extend(port_bits(cells[name], "input"))
    return {name: cells[name] for name in cone}


def prove(enables, work, design, top, reset, steps, log_name):
    # A reset that no state can meet would prove every gate
    lines = ["read_json %s" % design, "hierarchy -top %s" % top, "log SOLVABLE",
             "sat -seq %d -set %s 1" % (steps, reset)]
    skip = " -prove-skip %d" % (steps - 1) if steps > 1 else ""
    nets = {gate: net for gate, net in enables.items() if net not in ("0", "1")}

    # All enables at once, and one by one only if that fails
    if nets:
        lines.append("log ALL")
        lines.append("sat -seq %d -set %s 1%s%s" % (steps, reset, "".join(" -prove %s 1" % net for net in
                                                                       sorted(nets.values())), skip))
    log = yosys("\n".join(lines) + "\n", work, log_name)
    solved = re.search(r"^SOLVABLE$.*?^SAT solving finished - (.*)$", log, re.S | re.M)
    if not solved or not solved.group(1).startswith("model found"):
        fail("no state meets %s = 1, see %s.log" % (reset, os.path.join(work, log_name)))
    verdicts = {gate: net == "1" for gate, net in enables.items() if net in ("0", "1")}
    if not nets:
        return verdicts
    together = re.search(r"^ALL$.*?^SAT proof finished - (.*)$", log, re.S | re.M)
    if together and together.group(1).startswith("no model found: SUCCESS"):
        verdicts.update({gate: True for gate in nets})
        return verdicts

    lines = lines[:4]
    for gate, net in sorted(nets.items()):
        lines.append("log GATE %s" % gate)
        lines.append("sat -seq %d -set %s 1 -prove %s 1%s" % (steps, reset, net, skip))
    log = yosys("\n".join(lines) + "\n", work, log_name + "_each")
    gate = None
    for line in log.splitlines():
        match = re.search(r"GATE (\S+)$", line)
        if match:
            gate = match.group(1)
        elif gate and "SAT proof finished - no model found: SUCCESS!" in line:
            verdicts[gate] = True
        elif gate and "SAT proof finished - model found: FAIL!" in line:
            verdicts[gate] = False
    missing = sorted(set(enables) - set(verdicts))
    if missing:
        fail("no verdict for %d gates, such as %s" % (len(missing), missing[0]))
    return verdicts


def prove_tile(module, gates, work):
    # One cycle, so the enables' logic alone decides
    enables = name_enables(module, gates)
    model = dict(module)
    model["cells"] = fan_in(module, module["cells"], enables, False)
    with open(os.path.join(work, "enables.json"), "w") as handle:
        json.dump({"creator": "gate_reset_check.py", "modules": {"rbf_tile": model}}, handle)
    return prove(enables, work, "enables.json", "rbf_tile", LEVELS["rbf_tile"]["core_clk"][0], 1, "prove")


def prove_top(module, gates, gate_clock, work):
    """Each clock's gates under the reset register of its domain, held for
    the reset's minimum length. Registers on other clocks, on the falling
    edge or behind a gate become free signals in every cycle, as do the
    tiles and macros, and the reset register becomes a free signal that
    the proof sets."""
    enables = name_enables(module, gates)
    verdicts = {}
    for clock, (reset, steps) in LEVELS["rbf_top"].items():
        own = {gate: enables[gate] for gate in gates if gate_clock[gate] == clock}
        if not own:
            continue
        clock_bit = module["ports"][clock]["bits"][0]
        reset_bits = set(module["netnames"][reset]["bits"])
        kept = {}
        registers = []
        for name, cell in module["cells"].items():
            ours = (cell["type"] == "$dff" and cell["connections"]["CLK"] == [clock_bit]
                    and int(cell["parameters"]["CLK_POLARITY"], 2) == 1)
            if reset_bits & set(port_bits(cell, "output")):
                registers.append((name, ours))
            elif cell["type"].startswith("$") and (cell["type"] not in FLOP_CELLS or ours):
                kept[name] = cell
        if len(registers) != 1 or not registers[0][1]:
            fail("'%s' is not one register on %s" % (reset, clock))
        model = dict(module)
        model["cells"] = fan_in(module, kept, own, True)
        design = "top_%s.json" % clock
        with open(os.path.join(work, design), "w") as handle:
            json.dump({"creator": "gate_reset_check.py", "modules": {"rbf_top": model}}, handle)
        verdicts.update(prove(own, work, design, "rbf_top", reset, steps, "prove_%s" % clock))
    return verdicts


# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------

def check_level(root, work, level):
    module = elaborate(root, work, level)
    netlist = Netlist(level, module)
    gates = sort_gates(netlist)
    held = [gate for gate, entry in gates.items() if entry["resetting"] or level in EVERY_GATE]
    if level == "rbf_tile":
        verdicts = prove_tile(module, held, work) if held else {}
    else:
        verdicts = prove_top(module, held, netlist.gate_clock, work) if held else {}
    for gate, entry in gates.items():
        entry["held"] = gate in held
        if entry["held"]:
            entry["open"] = verdicts[gate]
    with open(os.path.join(work, "gates.json"), "w") as handle:
        json.dump(gates, handle, indent=1, sort_keys=True)
    return gates


def report(level, gates):
    resetting = sorted(gate for gate, entry in gates.items() if entry["resetting"])
    data_only = sorted(gate for gate, entry in gates.items() if not entry["resetting"])
    failed = sorted(gate for gate, entry in gates.items() if entry["held"] and not entry["open"])
    for gate in data_only:
        entry = gates[gate]
        print("gate reset: %s: data only: %s, %d register%s (%d bits) on %s" %
              (level, gate, entry["registers"], "" if entry["registers"] == 1 else "s", entry["bits"],
               entry["clock"]))
    for gate in failed:
        entry = gates[gate]
        how = ("reset in the D cone of %d of its %d registers" % (entry["direct"], entry["registers"])
               if entry["direct"] else "%d of its %d registers take the reset through earlier registers" %
               (entry["later"], entry["registers"]) if entry["resetting"] else
               "every gate of the level must be open in reset")
        print("gate reset: %s: enable of %s is not 1 in reset, and %s" % (level, gate, how))
    direct = sum(1 for gate in resetting if gates[gate]["direct"])
    print("gate reset: %s: %d of %d clock gates clock flops that take the reset (%d with the reset in a D "
          "cone, %d through earlier registers only), %d of them proved open in reset" %
          (level, len(resetting), len(gates), direct, len(resetting) - direct,
           sum(1 for gate in resetting if gates[gate]["open"])))
    print("gate reset: %s: %d clock gates are data only, with the reset in no D cone of their flops and no D "
          "bit set by it%s" % (level, len(data_only), ", %d of them proved open in reset as well" %
                               sum(1 for gate in data_only if gates[gate]["open"]) if level in EVERY_GATE else ""))
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/gate_reset", help="work folder")
    parser.add_argument("--root", default=ROOT, help="source tree whose rtl/files.f lists the RTL")
    parser.add_argument("--mutant", action="store_true", help="check the broken copies of the tile and the top")
    arguments = parser.parse_args()
    if shutil.which("yosys") is None:
        fail("no yosys on the path")
    out = os.path.abspath(arguments.out)
    root = os.path.abspath(arguments.root)
    shutil.rmtree(out, ignore_errors=True)

    roots = {"rbf_tile": root, "rbf_top": root}
    if arguments.mutant:
        roots["rbf_tile"] = patched_copy(root, os.path.join(out, "tile_copy"), TILE_MUTANT)
        roots["rbf_top"] = patched_copy(root, os.path.join(out, "top_copy"), TOP_MUTANT)

    # Both levels side by side, one solver each
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {level: pool.submit(check_level, roots[level], os.path.join(out, level.replace("rbf_", "")), level)
                for level in LEVELS}
        results = {level: job.result() for level, job in jobs.items()}

    failed = {level: report(level, results[level]) for level in LEVELS}
    if arguments.mutant:
        good = True
        for level, expected in (("rbf_tile", TILE_MUTANT_GATES), ("rbf_top", TOP_MUTANT_GATES)):
            caught = failed[level] == sorted(expected)
            good = good and caught
            print("gate reset: %s: the %s copy fails on %d gates, %s" %
                  ("PASS" if caught else "FAIL", level, len(failed[level]),
                   "exactly the broken ones" if caught else "where %d were broken" % len(expected)))
        sys.exit(0 if good else 1)

    for level in LEVELS:
        print("gate reset: %s: %s" % ("PASS" if not failed[level] else "FAIL", level))
    sys.exit(1 if any(failed.values()) else 0)


if __name__ == "__main__":
    main()
