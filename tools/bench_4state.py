#!/usr/bin/env python3
# ==================================================================
# bench_4state.py
# Top-level testbench runs in poppy, four-state
# ==================================================================

import argparse
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/rbf_top_tb.sv"
BENCH_TOP = "rbf_top_tb"
CLOCK_GATE = os.path.join(ROOT, "scripts", "clock_gate_model.v")


def fail(message):
    print("bench 4state: FAIL: %s" % message)
    sys.exit(1)


# ------------------------------------------------------------------
# Runs and their four-state form
# ------------------------------------------------------------------

class Run:
    def __init__(self, name, plusargs, options, note, refusal=None):
        self.name = name
        self.plusargs = plusargs
        self.options = options
        self.note = note
        self.refusal = refusal
        self.verdict = None
        self.reason = ""
        self.seconds = 0.0
        self.summary = ""
        self.log = ""
        self.built = False


def read_runs(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                lines.append(line.split())
    return lines


# Verilator's own plusargs are not passed on. Its start state
# (+verilator+rand+reset+0, 1 or 2, seed from +verilator+seed+N)
# becomes a two-state start of the design alone, drawn from the same
# seed, and the run is also taken from the four-state X start.
def four_state_runs(words, design):
    plusargs = [word for word in words if not word.startswith("+verilator+")]
    own = [word for word in words if word.startswith("+verilator+")]
    name = ",".join(word.lstrip("+") for word in plusargs)
    reset = None
    seed = 1
    unknown = []
    for word in own:
        match = re.fullmatch(r"\+verilator\+(rand\+reset|seed)\+(\d+)", word)
        if not match:
            unknown.append(word)
        elif match.group(1) == "seed":
            seed = int(match.group(2))
        else:
            reset = int(match.group(2))
    if unknown:
        return [Run(name, plusargs, [], "", refusal="no four-state form of %s" % " ".join(unknown))]
    if reset is None:
        return [Run(name, plusargs, [], "")]
    start = {0: "0", 1: "1", 2: "random:%d" % seed}.get(reset)
    if start is None:
        return [Run(name, plusargs, [], "", refusal="unknown Verilator start %d" % reset)]
    two_state = ["--two-state=%s" % start, "--two-state-module", design]
    return [Run(name, plusargs, two_state, "two-state %s start of %s" % (start, design)),
            Run(name, plusargs, [], "X start")]


def clock_period(root):
    for path in sorted(glob.glob(os.path.join(root, "signoff", "designs", "*.json"))):
        with open(path) as handle:
            design = json.load(handle)
        for clock in design.get("clocks", []) if design.get("top") == "rbf_top" else []:
            if clock.get("port") == "core_clk":
                return clock["period_ns"]
    fail("no core_clk period for rbf_top in signoff/designs")


# ------------------------------------------------------------------
# One run and its verdict
# ------------------------------------------------------------------

def judge(run, code, text):
    lines = [line.rstrip() for line in text.splitlines() if line.strip()]
    test = dict(word.lstrip("+").partition("=")[::2] for word in run.plusargs).get("test", "workload")
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if re.match(r"(ERROR|FATAL)\b", line)]
    checked = re.search(r"^test %s: (\d+) samples checked in (\d+) segments, (\d+) core cycles" % re.escape(test),
                        text, re.M)
    if checked:
        run.summary = "%s samples, %s segments, %s cycles" % checked.groups()
    forks = re.search(r"^test %s: forks .*\((\S+)\)$" % re.escape(test), text, re.M)
    if forks:
        run.summary += ", forks %s" % forks.group(1)

    if code is None:
        return "time-out"
    if code < 0:
        return "crashed on signal %d" % -code
    if failures:
        return failures[0]
    if errors:
        return errors[0]
    if code:
        return "exit %d: %s" % (code, lines[-1] if lines else "no output")
    if not lines or lines[-1] != "BENCH PASS":
        return "no result: the last line is '%s'" % (lines[-1] if lines else "")
    if not checked:
        return "no sample count for test %s" % test
    return ""


def take(run, simulator, clock, work, run_dir, timeout):
    label = re.sub(r"[^A-Za-z0-9]+", "_", "%s_%s" % (run.name, run.note)).strip("_")
    run.log = os.path.join(work, "%s.log" % label)
    command = simulator + run.options + run.plusargs + ["+period_ns=%s" % clock]
    start = time.monotonic()
    with open(run.log, "w") as log:
        log.write("# %s\n" % " ".join(command))
        log.flush()
        try:
            process = subprocess.Popen(command, cwd=run_dir, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            fail("cannot start %s: %s" % (command[0], error))
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    run.seconds = time.monotonic() - start
    with open(run.log, errors="replace") as log:
        text = log.read()
    run.reason = judge(run, code, text)
    if code is None:
        run.reason = "time-out after %d s" % timeout
    run.verdict = "FAIL" if run.reason else "PASS"
    return run


# ------------------------------------------------------------------
# Build once, then every run
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run every testbench run four-state and judge each")
    parser.add_argument("--root", default=ROOT, help="tree of the design, the bench and its runs")
    parser.add_argument("--files", default="rtl/files.f", help="design source list, from the root")
    parser.add_argument("--runs", default="tb/runs.txt", help="runs, one plusargs entry a line, from the root")
    parser.add_argument("--work", default="build/bench4/runs", help="logs and the simulator's cache")
    parser.add_argument("--vectors-root", help="folder the bench reads tb/vectors from, the root if not given")
    parser.add_argument("--design", default="rbf_top", help="module given the two-state start")
    parser.add_argument("--only", nargs="*", default=[], help="test names to run")
    parser.add_argument("--jobs", type=int, default=3, help="runs at a time")
    parser.add_argument("--build-threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run, its build included")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    wall_start = time.monotonic()

    # Sources
    work = os.path.abspath(arguments.work)
    run_dir = os.path.abspath(arguments.vectors_root or arguments.root)
    os.chdir(arguments.root)
    for path in (arguments.files, arguments.runs, BENCH, CLOCK_GATE):
        if not os.path.isfile(path):
            fail("missing %s" % path)
    sources = []
    with open(arguments.files) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            if line:
                if not os.path.isfile(line):
                    fail("missing source %s" % line)
                sources.append(os.path.abspath(line))
    cache = os.path.join(work, "cache")
    shutil.rmtree(cache, ignore_errors=True)
    os.makedirs(work, exist_ok=True)
    listing_path = os.path.join(work, "sources.f")
    with open(listing_path, "w") as listing:
        listing.write("\n".join(sources + [CLOCK_GATE, os.path.abspath(BENCH)]) + "\n")
    if not os.path.isdir(os.path.join(run_dir, "tb", "vectors")):
        fail("no tb/vectors in %s" % run_dir)

    # Runs
    runs = []
    for words in read_runs(arguments.runs):
        runs += four_state_runs(words, arguments.design)
    if arguments.only:
        runs = [run for run in runs if run.name.split(",")[0].partition("=")[2] in arguments.only]
    if not runs:
        fail("no runs selected")
    clock = clock_period(".")
    simulator = ["poppy", "sim", "-f", listing_path, "--top", BENCH_TOP, "--seed", str(arguments.seed),
                 "--threads", "1", "--build-threads", str(arguments.build_threads), "--cache", cache]

    # The first run of each option set builds its image into the cache,
    # which the others of that set then load.
    taken = [run for run in runs if not run.refusal]
    first = {}
    for run in taken:
        first.setdefault(tuple(run.options), run)
    for run in first.values():
        run.built = True
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        list(pool.map(lambda run: take(run, simulator, clock, work, run_dir, arguments.timeout), first.values()))
        rest = [run for run in taken if not run.built]
        list(pool.map(lambda run: take(run, simulator, clock, work, run_dir, arguments.timeout), rest))

    # Verdicts
    failed = 0
    for run in runs:
        title = "%s (%s)" % (run.name, run.note) if run.note else run.name
        if run.refusal:
            failed += 1
            print("%-52s NOT TAKEN  %s" % (title, run.refusal))
            continue
        failed += run.verdict != "PASS"
        seconds = "%6.2f s%s" % (run.seconds, "*" if run.built else " ")
        detail = run.summary if run.verdict == "PASS" else run.reason
        print("%-52s %-4s %s  %s  %s" % (title, run.verdict, seconds, detail, os.path.relpath(run.log, ROOT)))
    print("* with the build of its option set (%d builds)" % len(first))
    print("bench 4state: %s: %d runs, %d passed, %d failed or not taken, %.1f s wall"
          % ("FAIL" if failed else "PASS", len(runs), len(runs) - failed, failed, time.monotonic() - wall_start))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
