#!/usr/bin/env python3
# ==================================================================
# prove.py
# Formal checks of tile mutants against the original tile
# ==================================================================
"""Prove tile mutants equal to the original tile at its pins, under the pin protocol."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from sessions import stop_session  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
TIMEOUT_S = 600
DEPTH = 400


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

OUTPUT_EMIT = "&& bank_valid[beam];"
HELD_GATE = ".ENA  ((cic_valid && !cic_odd && cic_select[beam]) | reset),"

OUTPUT_SLOT = {
    "harness": "output_slot.sv",
    "top": "output_slot",
    "unit": "u_output",
    "file": "rtl/tile/rbf_tile_output.sv",
    "share": ["reset", "gate_test", "sample_beam", "sample_valid", "sample_active", "frame_cycle", "slot"],
    "cut": ["u_output.sample"],
    "probe": {
        "reset": ["gold.reset"],
        "frame_cycle": ["gold.frame_cycle"],
        "running": ["gold.running"],
        "buffer_active": ["gold.u_accumulate.buffer_active"],
        "bank_valid": ["gold.u_output.g_beam[%d].bank_filled" % beam for beam in range(8)],
    },
}

HALFBAND_HELD = {
    "harness": "halfband_held.sv",
    "top": "halfband_held",
    "unit": "u_halfband",
    "file": "rtl/tile/rbf_halfband.sv",
    "share": ["cic_beam", "cic_select", "cic_read", "cic_odd", "cic_valid", "cic_active", "reset", "gate_test"],
    "share_more": ["u_output.frame_cycle", "u_output.slot", "u_output.reset", "u_output.gate_test"],
    "cut": ["u_halfband.cic"],
    "probe": {
        "reset": ["gold.reset"],
        "frame_cycle": ["gold.frame_cycle"],
        "running": ["gold.running"],
        "buffer_active": ["gold.u_accumulate.buffer_active"],
        "cic_valid": ["gold.u_halfband.cic_valid"],
        "cic_odd": ["gold.u_halfband.cic_odd"],
        "cic_select": ["gold.u_halfband.cic_select"],
        "bank_valid": ["gold.u_output.g_beam[%d].bank_filled" % beam for beam in range(8)],
        "gold_held": ["gold.u_halfband.g_beam[5].held_value"],
        "mutant_held": ["mutant.u_halfband.g_beam[5].held_value"],
        "gold_history": ["gold.u_halfband.g_beam[5].value_2"],
        "mutant_history": ["mutant.u_halfband.g_beam[5].value_2"],
        "cic_active": ["gold.u_halfband.cic_active"],
        "pair_active": ["gold.u_halfband.pair_active"],
        "product_active": ["gold.u_halfband.product_active"],
        "result_active": ["gold.u_halfband.result_active"],
        "gold_centre": ["gold.u_halfband.centre"],
        "mutant_centre": ["mutant.u_halfband.centre"],
        "gold_positive": ["gold.u_halfband.positive_part"],
        "mutant_positive": ["mutant.u_halfband.positive_part"],
        "gold_result": ["gold.u_halfband.result"],
        "mutant_result": ["mutant.u_halfband.result"],
        "gold_bank": ["gold.u_output.g_beam[%d].bank_value" % beam for beam in range(8)],
        "mutant_bank": ["mutant.u_output.g_beam[%d].bank_value" % beam for beam in range(8)],
    },
}

# A variant that is expected to differ must fail on an output assertion,
# not on a lemma, within its BMC depth. The witness is the cycle of the
# line's seq_start, 48 cycles after the frame that follows the first
# reset. Counterexamples were found at steps 208, 4 and 312.
VARIANTS = [
    dict(OUTPUT_SLOT, name="emit_index_bit1",
         what="position[4] stuck at 0 in the emit's bank flag index (sign-off survivor)",
         old=OUTPUT_EMIT, new="&& bank_valid[{beam[2], 1'b0, beam[0]}];", expect="equal"),
    dict(OUTPUT_SLOT, name="emit_index_bit0",
         what="position[3] stuck at 1 in the same index, one beam later",
         old=OUTPUT_EMIT, new="&& bank_valid[{beam[2:1], 1'b1}];", expect="differs",
         depth=400, witness=56),
    dict(OUTPUT_SLOT, name="emit_index_bit1_short_reset",
         what="the survivor again, with one-cycle resets allowed",
         old=OUTPUT_EMIT, new="&& bank_valid[{beam[2], 1'b0, beam[0]}];", expect="differs",
         depth=24, parameters={"MINIMUM_RESET": 1, "LEMMAS": 0}),
    dict(HALFBAND_HELD, name="held_gate_odd",
         what="'!cic_odd' stuck at 1 in beam 5's held gate (sign-off survivor)",
         old=HELD_GATE, new=".ENA  ((cic_valid && (beam == 5 || !cic_odd) && cic_select[beam]) | reset),",
         expect="equal"),
    dict(HALFBAND_HELD, name="held_gate_valid",
         what="'cic_valid' stuck at 1 in beam 5's held gate",
         old=HELD_GATE, new=".ENA  (((beam == 5 || cic_valid) && !cic_odd && cic_select[beam]) | reset),",
         expect="differs", depth=400, witness=56),
]


# ------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------

def tile_files():
    with open(os.path.join(ROOT, "signoff", "designs", "rbf_tile.json")) as handle:
        files = json.load(handle)["files"]
    return [os.path.join(ROOT, name) for name in files]


def mutate(variant, work):
    source = os.path.join(ROOT, variant["file"])
    with open(source) as handle:
        text = handle.read()
    count = text.count(variant["old"])
    if count != 1:
        raise RuntimeError("%s: '%s' found %d times in %s" % (variant["name"], variant["old"], count, variant["file"]))
    copy = os.path.join(work, os.path.basename(source))
    with open(copy, "w") as handle:
        handle.write(text.replace(variant["old"], variant["new"]))
    return source, copy


def union(names):
    return " ".join(["w:" + names[0]] + ["w:%s %%u" % name for name in names[1:]])


def elaborate_script(variant, work, source, copy):
    gold = tile_files()
    mutant = [copy if name == source else name for name in gold]
    cell = os.path.join(HERE, "clock_gate_cell.v")
    top = variant["top"]
    unit = "pair.mutant." + variant["unit"]
    shared = ["pair.mutant.%s.%s" % (variant["unit"], port) for port in variant["share"]]
    shared += ["pair.mutant." + name for name in variant.get("share_more", [])]
    shared += ["pair.mutant." + name for name in variant["cut"]]
    lines = []
    for name, files in (("gold", gold), ("mutant", mutant)):
        lines += [
            "read_verilog %s" % cell,
            "read_slang %s --top rbf_tile" % " ".join(files),
            "hierarchy -top rbf_tile",
            "proc",
            "flatten",
            "memory",
            "rename rbf_tile rbf_tile_%s" % name,
        ]
        if name == "gold":
            lines.append("design -stash gold")
    # The harness is read from a copy in the work folder, by its bare
    # name, because its names carry the path and change the order in the
    # model, and with it the solver's run time, from one checkout to the next.
    harness = ["tile_protocol.sv", "tile_pair.sv", variant["harness"]]
    for name in harness:
        shutil.copy(os.path.join(HERE, name), os.path.join(work, name))
    lines += [
        "design -copy-from gold -as rbf_tile_gold rbf_tile_gold",
        "read_verilog -formal -sv %s" % " ".join(harness),
    ]
    # The lemmas speak of the tiles' inner state, which a differing
    # variant need not share, so such a variant is judged on its outputs.
    # The witness line narrows the search and is never part of a proof.
    parameters = dict(variant.get("parameters", {}))
    if variant["expect"] == "differs":
        parameters["LEMMAS"] = 0
        if "witness" in variant:
            parameters["WITNESS_START"] = variant["witness"]
    for key, value in parameters.items():
        lines.append("chparam -set %s %d %s" % (key, value, top))
    lines += [
        "hierarchy -top %s" % top,
        "proc",
        "flatten",
        "cd %s" % top,
        # Nets that the changed unit cannot reach are the same in both
        # tiles, so the mutant may read the original's. The read ports and
        # scan outputs are left out of the miter for the same reason.
        "select -assert-min 4 w:pair.mutant.rd_* w:pair.mutant.scan_out %u",
        "select -assert-none c:%s.* %%co* w:pair.mutant.rd_* w:pair.mutant.scan_out %%u %%i" % unit,
        "select -assert-none c:%s.* %%co* %s %%i" % (unit, union(shared)),
        "cd",
        "opt_clean",
        "write_json %s" % os.path.join(work, "miter.json"),
    ]
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Netlist changes
# ------------------------------------------------------------------

ONE = format(1, "032b")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.design = json.load(handle)
        self.module = self.design["modules"][top]
        self.cells = self.module["cells"]
        self.nets = self.module["netnames"]
        self.next_bit = 1 + max(bit for net in self.nets.values() for bit in net["bits"] if isinstance(bit, int))

    def fresh(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def bits(self, name):
        if name not in self.nets:
            raise RuntimeError("no net %s in the miter" % name)
        return self.nets[name]["bits"]

    def readers(self):
        result = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    for bit in bits:
                        result.setdefault(bit, []).append((name, port))
        return result

    def rewire(self, mapping):
        for cell in self.cells.values():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    cell["connections"][port] = [mapping.get(bit, bit) for bit in bits]

    # The gate's latch passes the enable of the cycle before the rising
    # edge, which is what a flop enable samples.
    def ungate(self, clock):
        readers = self.readers()
        gates = [name for name, cell in self.cells.items() if cell["type"] == "ICGx1_ASAP7_75t_L"]
        for gate in gates:
            pins = self.cells.pop(gate)["connections"]
            enable = self.fresh(1)
            self.cells[gate + ".enable"] = {
                "hide_name": 0, "type": "$or", "attributes": {},
                "parameters": {"A_SIGNED": format(0, "032b"), "B_SIGNED": format(0, "032b"),
                               "A_WIDTH": ONE, "B_WIDTH": ONE, "Y_WIDTH": ONE},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": enable}}
            for name, port in readers.get(pins["GCLK"][0], []):
                flop = self.cells[name]
                if port != "CLK" or flop["type"] != "$dff" or int(flop["parameters"]["CLK_POLARITY"], 2) != 1:
                    raise RuntimeError("clock gate %s drives %s.%s of a %s" % (gate, name, port, flop["type"]))
                flop["type"] = "$dffe"
                flop["parameters"]["EN_POLARITY"] = ONE
                flop["port_directions"]["EN"] = "input"
                flop["connections"]["EN"] = enable
                flop["connections"]["CLK"] = pins["CLK"]

        # One clock left, which the single-clock proof relies on
        for name, cell in self.cells.items():
            storage = any(word in cell["type"] for word in ("ff", "latch", "mem"))
            if storage and cell["type"] not in ("$dff", "$dffe"):
                raise RuntimeError("%s is a %s, which the proof does not model" % (name, cell["type"]))
            if storage and cell["connections"]["CLK"] != clock:
                raise RuntimeError("%s (%s) is clocked by another net" % (name, cell["type"]))
        return len(gates)

    def share(self, names):
        mapping = {}
        for name in names:
            mapping.update(zip(self.bits("pair.mutant." + name), self.bits("pair.gold." + name)))
        self.rewire(mapping)
        return len(mapping)

    # A cut net of both tiles becomes one free value in every cycle, which
    # drops the datapath ahead of the changed unit from the proof.
    def cut(self, names):
        for name in names:
            gold = self.bits("pair.gold." + name)
            mutant = self.bits("pair.mutant." + name)
            free = self.fresh(len(gold))
            self.cells["cut." + name + ".source"] = {
                "hide_name": 0, "type": "$anyseq", "attributes": {},
                "parameters": {"WIDTH": format(len(gold), "032b")},
                "port_directions": {"Y": "output"}, "connections": {"Y": free}}
            self.nets["cut." + name] = {"hide_name": 0, "bits": free, "attributes": {}}
            self.rewire(dict(list(zip(gold, free)) + list(zip(mutant, free))))

    # The lemmas read inner nets through the harness's probe ports
    def probe(self, probes):
        mapping = {}
        for port, names in probes.items():
            pins = self.module["ports"].pop("probe_" + port)["bits"]
            nets = [bit for name in names for bit in self.bits("pair." + name)]
            if len(pins) != len(nets):
                raise RuntimeError("probe %s: %d pins, %d net bits" % (port, len(pins), len(nets)))
            mapping.update(zip(pins, nets))
        self.rewire(mapping)

    def write(self, path):
        with open(path, "w") as handle:
            json.dump(self.design, handle)


# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------

# opt -fast merges flops of both tiles that have the same inputs, which
# starts both tiles from one common state. A variant that must differ is
# searched by BMC to its depth, so that it ends on a counterexample or on
# a bound well before its budget.
def proof_config(variant, netlist):
    if variant["expect"] == "differs":
        options = ["mode bmc", "depth %d" % variant.get("depth", DEPTH)]
        engine = "abc bmc3"
    else:
        options = ["mode prove"]
        engine = "abc pdr"
    return "\n".join([
        "[options]",
        *options,
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        "read_json %s" % netlist,
        "hierarchy -top %s" % variant["top"],
        "opt -fast",
        "",
    ])


def failed_line(log, work):
    match = re.search(r"failed assertion .* at (\S+):(\d+)\.\S* step (\d+)", log)
    if not match:
        return None, None
    with open(os.path.join(work, match.group(1))) as handle:
        return handle.read().splitlines()[int(match.group(2)) - 1].strip(), int(match.group(3))


def tool(command, work, log, deadline):
    remaining = deadline - time.time()
    if remaining <= 0:
        raise subprocess.TimeoutExpired(command, 0)
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            stop_session(process.pid)
            process.wait()
            raise
    with open(log) as handle:
        return process.returncode, handle.read()


def run(variant, out):
    work = os.path.join(out, variant["name"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    budget = variant.get("budget", TIMEOUT_S)
    start = time.time()
    deadline = start + budget
    try:
        source, copy = mutate(variant, work)
        script = os.path.join(work, "elaborate.ys")
        with open(script, "w") as handle:
            handle.write(elaborate_script(variant, work, source, copy))
        code, _ = tool(["yosys", "-q", "-s", script], work, os.path.join(work, "elaborate.log"), deadline)
        if code:
            return variant, "error", "elaboration failed, see %s/elaborate.log" % work, time.time() - start

        netlist = Netlist(os.path.join(work, "miter.json"), variant["top"])
        clock = netlist.module["ports"]["clock"]["bits"]
        gates = netlist.ungate(clock)
        shared = netlist.share(["%s.%s" % (variant["unit"], port) for port in variant["share"]]
                               + variant.get("share_more", []))
        netlist.cut(variant["cut"])
        netlist.probe(variant["probe"])
        ready = os.path.join(work, "miter_ready.json")
        netlist.write(ready)

        config = os.path.join(work, "proof.sby")
        with open(config, "w") as handle:
            handle.write(proof_config(variant, ready))
        code, log = tool(["sby", "-f", "-d", os.path.join(work, "proof"), config], work,
                         os.path.join(work, "proof.log"), deadline)
    except subprocess.TimeoutExpired:
        return variant, "error", "time-out after %d s" % budget, time.time() - start
    except (RuntimeError, OSError, KeyError) as error:
        return variant, "error", str(error), time.time() - start

    seconds = time.time() - start
    detail = "%d clock gates, %d shared bits" % (gates, shared)
    if "DONE (PASS" in log:
        if variant["expect"] == "differs":
            return variant, "bounded", "%s: no counterexample in %d steps" % (detail, variant.get("depth", DEPTH)), seconds
        return variant, "equal", "%s: proved for every depth" % detail, seconds
    if "DONE (FAIL" in log:
        line, step = failed_line(log, work)
        trace = os.path.join(work, "proof", "engine_0", "trace.vcd")
        if os.path.exists(trace):
            shutil.copy(trace, os.path.join(work, "counterexample.vcd"))
        if line and "gold_out_" in line:
            if variant["expect"] == "differs" and "witness" in variant:
                detail += ", line started in cycle %d" % variant["witness"]
            return variant, "differs", "%s: counterexample at step %d in %s/counterexample.vcd: %s" % (
                detail, step, variant["name"], line), seconds
        return variant, "error", "a lemma failed: %s" % line, seconds
    return variant, "error", "no verdict, see %s/proof.log" % work, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutant_proof"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=VERDICT",
                        help="expect another verdict of a variant, to see the check fail")
    parser.add_argument("only", nargs="*", help="variant names")
    options = parser.parse_args()

    expected = dict(item.split("=", 1) for item in options.expect)
    selected = [dict(v, expect=expected.get(v["name"], v["expect"])) for v in VARIANTS
                if not options.only or v["name"] in options.only]
    if not selected:
        sys.exit("prove.py: no variant named %s" % " ".join(options.only))
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda variant: run(variant, options.out), selected))

    misses = 0
    for variant, verdict, detail, seconds in results:
        ok = verdict == variant["expect"]
        misses += not ok
        print("%-4s %-28s %-8s expected %-8s %6.1f s of %d  %s" % (
            "PASS" if ok else "FAIL", variant["name"], verdict, variant["expect"], seconds,
            variant.get("budget", TIMEOUT_S), variant["what"]))
        print("     %s" % detail)
    print("mutant proofs: %d of %d as expected" % (len(results) - misses, len(results)))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
