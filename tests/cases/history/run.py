#!/usr/bin/env python3
# ==================================================================
# run.py
# Element history bench and proof
# ==================================================================
"""Run the element history's bench and proof, or show that both fail on broken copies."""

import argparse
import concurrent.futures
import glob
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

HISTORY = os.path.join(ROOT, "rtl", "tile", "rbf_history.sv")
GATE = os.path.join(ROOT, "rtl", "common", "rbf_clock_gate.sv")
GATE_MODEL = os.path.join(ROOT, "scripts", "clock_gate_model.v")
BENCH = os.path.join(HERE, "history_tb.sv")
HARNESS = os.path.join(HERE, "history_proof.sv")

VERILATOR = os.environ.get("VERILATOR", "verilator")
IVERILOG = os.environ.get("IVERILOG", "iverilog")
VVP = os.environ.get("VVP", "vvp")
SBY = os.environ.get("SBY", "sby")
YOSYS = os.environ.get("YOSYS", "yosys")

SIMULATORS = ["verilator", "iverilog"]
SEEDS = [1, 2, 3, 4]
CYCLES = 30000
BENCH_TIMEOUT_S = 300
PROOF_TIMEOUT_S = 900
INDUCTION_DEPTH = 8

# Bench geometries carry a full word, proofs a single bit
BENCH_SHAPES = [
    {"WIDTH": 32, "COLUMNS": 8, "ROWS": 8},
    {"WIDTH": 5, "COLUMNS": 4, "ROWS": 2},
]
PROOF_SHAPES = [
    {"WIDTH": 1, "COLUMNS": 8, "ROWS": 8},
    {"WIDTH": 2, "COLUMNS": 4, "ROWS": 2},
]


# ------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------

# Each must fail both the bench and the proof. The last one keeps the
# contract and is run to show what the contract does not see.
MUTANTS = [
    {"name": "pointer_stall",
     "what": "the column pointer is held for one cycle at the last column when entry bit 0 is set",
     "old": "column <= {column[COLUMNS-2:0], column[COLUMNS-1]};",
     "new": "column <= (column[COLUMNS-1] && entry[0]) ? column : {column[COLUMNS-2:0], column[COLUMNS-1]};",
     "expect": "fail"},
    {"name": "read_next_column",
     "what": "the read mux selects the column after the pointed one",
     "old": "oldest |= last[index] & {WIDTH{column[index]}};",
     "new": "oldest |= last[index] & {WIDTH{column[(index + 1) % COLUMNS]}};",
     "expect": "fail"},
    {"name": "gate_open",
     "what": "the column gates are always enabled, so every column shifts in every cycle",
     "old": ".ENA  (column[index] | reset),",
     "new": ".ENA  (1'b1),",
     "expect": "fail"},
    {"name": "gate_without_reset",
     "what": "reset is left out of the column gates' enable",
     "old": ".ENA  (column[index] | reset),",
     "new": ".ENA  (column[index]),",
     "expect": "pass"},
]


def mutate(mutant, source, folder):
    with open(source) as handle:
        text = handle.read()
    count = text.count(mutant["old"])
    if count != 1:
        raise RuntimeError("'%s' found %d times in %s" % (mutant["old"], count, source))
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, "rbf_history.sv")
    with open(copy, "w") as handle:
        handle.write(text.replace(mutant["old"], mutant["new"]))
    return copy


# ------------------------------------------------------------------
# Processes
# ------------------------------------------------------------------

def tool(command, folder, log, timeout):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True, env=dict(os.environ, TMPDIR="/tmp"))
        except OSError as error:
            return None, str(error)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            stop_session(process.pid)
            process.wait()
            return None, "time-out after %d s" % timeout
    with open(log, errors="replace") as handle:
        return process.returncode, handle.read()


def shape_name(shape):
    return "%dx%d_w%d" % (shape["COLUMNS"], shape["ROWS"], shape["WIDTH"])


# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------

def build_bench(simulator, shape, history, folder):
    os.makedirs(folder, exist_ok=True)
    sources = [BENCH, history, GATE, GATE_MODEL]
    if simulator == "verilator":
        command = [VERILATOR, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-initial", "unique", "--x-assign", "unique",
                   "--top-module", "history_tb", "-Mdir", os.path.join(folder, "obj"), "-j", "1"]
        command += ["-G%s=%d" % item for item in shape.items()]
        binary = [os.path.join(folder, "obj", "Vhistory_tb")]
    else:
        command = [IVERILOG, "-g2012", "-s", "history_tb", "-o", os.path.join(folder, "history_tb.vvp")]
        command += ["-Phistory_tb.%s=%d" % item for item in shape.items()]
        binary = [VVP, "-n", os.path.join(folder, "history_tb.vvp")]
    code, log = tool(command + sources, folder, os.path.join(folder, "build.log"), BENCH_TIMEOUT_S)
    if code != 0:
        return None, "build failed (%s), see %s/build.log" % (log if code is None else "exit %d" % code, folder)
    return binary, None


def run_bench(simulator, binary, seed, cycles, folder, pulses=False):
    name = "seed%d%s" % (seed, "_pulses" if pulses else "")
    command = binary + ["+seed=%d" % seed, "+cycles=%d" % cycles]
    if simulator == "verilator":
        command += ["+verilator+rand+reset+2", "+verilator+seed+%d" % seed]
    if pulses:
        command.append("+pulses")
    code, log = tool(command, folder, os.path.join(folder, name + ".log"), BENCH_TIMEOUT_S)
    if code is None:
        return False, log, None
    counts = re.search(r"history_tb: (\d+) checks, (\d+) mismatches", log)
    if not counts:
        return False, "no summary (exit %d), see %s/%s.log" % (code, folder, name), None
    checks, misses = int(counts.group(1)), int(counts.group(2))
    summary = "%d checks, %d mismatches" % (checks, misses)
    scan = re.search(r"history_tb: (\d+) checks after gate_test, (\d+) mismatches, the last (\d+) cycles after it", log)
    if scan:
        summary += "; %s checks in windows with gate_test, %s mismatches, the last %s cycles after it" % scan.groups()
    first = re.search(r"MISMATCH .*", log)
    if first:
        summary += "; first: " + first.group(0)
    passed = code == 0 and "history_tb: PASS" in log and checks > 0 and misses == 0
    return passed, summary, misses


def bench_items(simulator, shape, history, folder, seeds, cycles, pulses):
    binary, error = build_bench(simulator, shape, history, folder)
    label = "bench %-9s %s" % (simulator, shape_name(shape))
    if error:
        return [(label, False, error)]
    results = []
    for seed in seeds:
        passed, summary, _ = run_bench(simulator, binary, seed, cycles, folder)
        results.append(("%s seed %d" % (label, seed), passed, summary))
    if pulses:
        _, summary, _ = run_bench(simulator, binary, seeds[0], cycles, folder, pulses=True)
        results.append(("%s seed %d gate_test pulses" % (label, seeds[0]), None, summary))
    return results


# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------

# The clock gates are the cell's latch model, so the proof runs two
# solver steps a cycle with the gated clocks as real clocks.
def prepare_script(shape, history, scan, lemmas, miter):
    parameters = " ".join("-G %s=%d" % (key, shape[key]) for key in ("WIDTH", "COLUMNS", "ROWS"))
    settings = dict(shape, SCAN=int(scan), LEMMAS=int(lemmas))
    return "\n".join([
        "read_verilog %s" % GATE_MODEL,
        "read_slang --no-implicit-memories %s %s --top rbf_history %s" % (history, GATE, parameters),
        "read_verilog -formal -sv %s" % HARNESS,
        "chparam %s history_proof" % " ".join("-set %s %d" % item for item in settings.items()),
        "hierarchy -top history_proof",
        "proc",
        "flatten",
        "opt_clean",
        "write_json %s" % miter,
        "",
    ])


# The lemmas read the pointer and the stages through the harness's probe
# ports, which are tied here to the unit's nets. A stage net lists its
# bits from stage ROWS-1 up to stage 0, as the harness expects.
def tie_probes(miter, ready, shape):
    with open(miter) as handle:
        design = json.load(handle)
    module = design["modules"]["history_proof"]
    nets = module["netnames"]

    def bits(name):
        if name not in nets:
            raise RuntimeError("no net %s in the unit, which the lemmas read" % name)
        return nets[name]["bits"]

    probes = {
        "probe_column": bits("u_history.column"),
        "probe_stage": [bit for column in range(shape["COLUMNS"])
                        for bit in bits("u_history.g_column[%d].stage" % column)],
    }
    mapping = {}
    for port, targets in probes.items():
        pins = module["ports"].pop(port)["bits"]
        if len(pins) != len(targets):
            raise RuntimeError("%s: %d pins, %d net bits" % (port, len(pins), len(targets)))
        mapping.update(zip(pins, targets))
    for cell in module["cells"].values():
        for port, connection in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [mapping.get(bit, bit) for bit in connection]
    for net in nets.values():
        net["bits"] = [mapping.get(bit, bit) for bit in net["bits"]]
    with open(ready, "w") as handle:
        json.dump(design, handle)


# With the lemmas the contract is proved by induction. A broken copy is
# searched without them, to a depth that covers a reset, the delay and
# two pointer rotations, so it fails on the contract itself.
def proof_config(ready, shape, lemmas):
    depth = 2 * (2 * shape["COLUMNS"] * shape["ROWS"] + 4 * shape["COLUMNS"])
    if lemmas:
        options = ["mode prove", "depth %d" % INDUCTION_DEPTH]
        engine = "smtbmc yices"
    else:
        options = ["mode bmc", "depth %d" % depth]
        engine = "abc bmc3"
    return "\n".join([
        "[options]",
        *options,
        "multiclock on",
        "timeout %d" % PROOF_TIMEOUT_S,
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        "read_json %s" % ready,
        "hierarchy -top history_proof",
        "",
    ])


def run_proof(shape, history, folder, scan=False, lemmas=True):
    label = "proof %s%s" % (shape_name(shape), " gate_test free" if scan else "")
    os.makedirs(folder, exist_ok=True)
    start = time.time()
    miter = os.path.join(folder, "miter.json")
    ready = os.path.join(folder, "miter_ready.json")
    script = os.path.join(folder, "prepare.ys")
    with open(script, "w") as handle:
        handle.write(prepare_script(shape, history, scan, lemmas, miter))
    code, log = tool([YOSYS, "-q", "-s", script], folder, os.path.join(folder, "prepare.log"), PROOF_TIMEOUT_S)
    if code != 0:
        return label, "error", "elaboration failed (%s), see %s/prepare.log" % (
            log if code is None else "exit %d" % code, folder)
    try:
        if lemmas:
            tie_probes(miter, ready, shape)
        else:
            shutil.copy(miter, ready)
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        return label, "error", str(error)

    config = os.path.join(folder, "proof.sby")
    with open(config, "w") as handle:
        handle.write(proof_config(ready, shape, lemmas))
    code, log = tool([SBY, "-f", "-d", os.path.join(folder, "proof"), config], folder,
                     os.path.join(folder, "proof.log"), PROOF_TIMEOUT_S + 60)
    seconds = time.time() - start
    if code is None:
        return label, "error", "%s, see %s/proof.log" % (log, folder)
    if "DONE (PASS" in log:
        if lemmas:
            return label, "proved", "proved for every depth in %.0f s" % seconds
        return label, "bounded", "no counterexample in %d steps, %.0f s" % (
            2 * (2 * shape["COLUMNS"] * shape["ROWS"] + 4 * shape["COLUMNS"]), seconds)
    if "DONE (FAIL" in log:
        failed = re.search(r"Assert failed in \S+ (\S+?):(\d+)", log)
        trace = glob.glob(os.path.join(folder, "proof", "engine_0", "*.vcd"))
        where = " in %s" % os.path.relpath(trace[0], folder) if trace else ""
        line = "%s line %s" % (os.path.basename(failed.group(1)), failed.group(2)) if failed else "see proof.log"
        return label, "refuted", "counterexample%s, %.0f s, %s" % (where, seconds, line)
    verdict = re.search(r"DONE \((\w+)", log)
    return label, "error", "%s after %.0f s, see %s/proof.log" % (
        verdict.group(1) if verdict else "no verdict", seconds, folder)


# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

def check_simulators(names):
    found = []
    lines = []
    for name in names:
        program = VERILATOR if name == "verilator" else IVERILOG
        if shutil.which(program):
            found.append(name)
        else:
            lines.append(("simulator %s" % name, False, "%s not found" % program))
    return found, lines


def normal_jobs(options, simulators):
    jobs = []
    for shape in PROOF_SHAPES if options.only != "bench" else []:
        folder = os.path.join(options.out, "proof_" + shape_name(shape))
        jobs.append(lambda shape=shape, folder=folder: [proof_line(run_proof(shape, options.rtl, folder), "proved")])
    if options.scan_proof and options.only != "bench":
        shape = PROOF_SHAPES[0]
        folder = os.path.join(options.out, "proof_" + shape_name(shape) + "_scan")
        jobs.append(lambda shape=shape, folder=folder: [proof_line(run_proof(shape, options.rtl, folder, True), None)])
    for simulator in simulators if options.only != "proof" else []:
        for index, shape in enumerate(BENCH_SHAPES):
            folder = os.path.join(options.out, "bench_%s_%s" % (simulator, shape_name(shape)))
            jobs.append(lambda simulator=simulator, shape=shape, folder=folder, pulses=index == 0:
                        bench_items(simulator, shape, options.rtl, folder, options.seeds, options.cycles, pulses))
    return jobs


def proof_line(result, expect):
    label, verdict, detail = result
    if expect is None:
        return (label, None, "%s: %s" % (verdict, detail))
    return (label, verdict == expect, "%s: %s" % (verdict, detail))


# A broken copy passes this mode when every bench run reports mismatches
# and the contract has a counterexample. The copy that keeps the contract
# must pass both, with the lemmas.
def bad_jobs(options, simulators):
    jobs = []
    shape = BENCH_SHAPES[0]
    for mutant in MUTANTS:
        folder = os.path.join(options.out, "bad", mutant["name"])

        def job(mutant=mutant, folder=folder):
            name = "bad %s" % mutant["name"]
            try:
                copy = mutate(mutant, options.rtl, folder)
            except (RuntimeError, OSError) as error:
                return [(name, False, str(error))]
            broken = mutant["expect"] == "fail"
            lines = []
            label, verdict, detail = run_proof(PROOF_SHAPES[0], copy, os.path.join(folder, "proof"),
                                               lemmas=not broken)
            wanted = "refuted" if broken else "proved"
            lines.append(("%s %s" % (name, label), verdict == wanted,
                          "%s, expected %s: %s" % (verdict, wanted, detail)))
            for simulator in simulators:
                work = os.path.join(folder, simulator)
                binary, error = build_bench(simulator, shape, copy, work)
                if error:
                    lines.append(("%s bench %s" % (name, simulator), False, error))
                    continue
                passed, summary, misses = run_bench(simulator, binary, options.seeds[0], options.cycles, work)
                ok = bool(misses) if broken else passed
                lines.append(("%s bench %s" % (name, simulator), ok, "%s, expected to %s: %s" % (
                    "passed" if passed else "failed", mutant["expect"], summary)))
            return lines

        jobs.append(job)
    return jobs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "history"))
    parser.add_argument("--rtl", default=HISTORY, help="element history source to test")
    parser.add_argument("--bad", action="store_true", help="run on broken copies, each of which must fail")
    parser.add_argument("--simulator", action="append", choices=SIMULATORS,
                        help="simulator to run (default: both)")
    parser.add_argument("--seeds", type=int, nargs="+", default=SEEDS)
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--scan-proof", action="store_true",
                        help="also prove the delay with gate_test free, counting cycles from its last use")
    parser.add_argument("--only", choices=["bench", "proof"], help="run one half of the checks")
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()
    options.out = os.path.abspath(options.out)
    options.rtl = os.path.abspath(options.rtl)
    os.makedirs(options.out, exist_ok=True)

    simulators, lines = check_simulators(options.simulator or SIMULATORS)
    for program in (SBY, YOSYS):
        if not shutil.which(program) and options.only != "bench":
            lines.append(("proof", False, "%s not found" % program))
            options.only = "bench"
    missing = [path for path in (options.rtl, GATE, GATE_MODEL) if not os.path.exists(path)]
    lines += [("source", False, "%s is missing" % path) for path in missing]
    if not missing:
        jobs = bad_jobs(options, simulators) if options.bad else normal_jobs(options, simulators)
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(options.jobs, 3)) as pool:
            for result in pool.map(lambda job: job(), jobs):
                lines += result

    for label, passed, detail in lines:
        mark = "INFO" if passed is None else ("PASS" if passed else "FAIL")
        print("%-4s %-44s %s" % (mark, label, detail))
    failures = sum(1 for _, passed, _ in lines if passed is False)
    counted = sum(1 for _, passed, _ in lines if passed is not None)
    print("history %s: %d of %d passed" % ("broken copies" if options.bad else "checks", counted - failures, counted))
    sys.exit(1 if failures or counted == 0 else 0)


if __name__ == "__main__":
    main()
