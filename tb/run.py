#!/usr/bin/env python3
# ============================================================================
# run.py    Build the top-level testbench once and run every run
# ============================================================================

import argparse
import concurrent.futures
import glob
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join("build", "tb")


def period():
    for path in glob.glob(os.path.join(ROOT, "signoff", "designs", "*.json")):
        with open(path) as handle:
            design = json.load(handle)
        if design.get("top") == "rbf_top" and design.get("clocks"):
            return design["clocks"][0]["period_ns"]
    return 0.8889


def runs():
    result = []
    with open(os.path.join(ROOT, "tb", "runs.txt")) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                result.append(line)
    return result


def name_of(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+verilator"))


# Behavioural model of the kit's clock gate, for simulation only: the latch is open
# while CLK is low, so GCLK carries the enable sampled before the rising edge.
CLOCK_GATE = """`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_enable;
  always_latch if (!CLK) open_enable = ENA | SE;
  assign GCLK = CLK & open_enable;
endmodule
"""


def binary():
    return os.path.join(BUILD, "obj", "Vrbf_top_tb")


def build(files, jobs):
    os.makedirs(os.path.join(ROOT, BUILD), exist_ok=True)
    cells = os.path.join(BUILD, "kit_cells.sv")
    with open(os.path.join(ROOT, cells), "w") as out:
        out.write(CLOCK_GATE)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
               "--top-module", "rbf_top_tb", "-Mdir", os.path.join(BUILD, "obj"), "-j", str(jobs),
               "-f", files, cells, "tb/rbf_top_tb.sv"]
    with open(os.path.join(BUILD, "build.log"), "w") as log:
        done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        print("build failed, see %s" % os.path.join(BUILD, "build.log"))
        sys.exit(2)


def run_one(plusargs, clock):
    name = name_of(plusargs)
    log_path = os.path.join(BUILD, "run_%s.log" % name.replace("=", "_").replace(",", "_"))
    command = [binary()] + plusargs.split() + ["+period_ns=%s" % clock]
    start = time.time()
    done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True, timeout=600)
    seconds = time.time() - start
    with open(os.path.join(ROOT, log_path), "w") as log:
        log.write(done.stdout)
    lines = [line for line in done.stdout.splitlines() if line.strip()]
    bench = [line for line in lines if line.startswith("BENCH") or line.startswith("FIGURE")
             or line.startswith("test ")]
    last = [line for line in lines if not line.startswith("- ")]
    passed = (done.returncode == 0 and bool(last) and last[-1].strip() == "BENCH PASS"
              and not any("BENCH FAIL" in line or "%Error" in line for line in lines))
    return name, passed, seconds, bench, log_path


def main():
    global BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", default="rtl/files.f", help="file list of the design")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--build", default=BUILD, help="build and log folder")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("only", nargs="*", help="test names to run")
    options = parser.parse_args()
    BUILD = options.build

    if not options.no_build:
        build(options.files, options.jobs)
    clock = period()
    selected = [r for r in runs()
                if not options.only or name_of(r).split(",")[0].split("=")[1] in options.only]

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(run_one, r, clock): r for r in selected}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    passed = failed = 0
    total = 0.0
    for r in selected:
        name, ok, seconds, bench, log_path = results[r]
        total += seconds
        print("%-40s %-4s %6.2f s  %s" % (name, "PASS" if ok else "FAIL", seconds, log_path))
        for line in bench:
            if not ok or line.startswith("FIGURE"):
                print("    " + line)
        passed += ok
        failed += not ok
    print("run time %.2f s in all, period %s ns" % (total, clock))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
