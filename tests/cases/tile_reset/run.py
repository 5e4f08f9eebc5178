#!/usr/bin/env python3
# ==================================================================
# run.py
# Tile bench against the read enable kept through reset
# ==================================================================
"""Run the tile's own bench on the RTL and on copies whose read enable
ignores the reset or is stuck at 1, each of which must fail. Sign-off's
mutant check judges such mutants by the top's bench alone, where the
extra reads are never seen."""

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))

sys.path.insert(0, os.path.join(ROOT, "scripts"))
from rtl_copy import changed_copy  # noqa: E402

RUNS = ["+wait=3 +slot=5 +reset_phase=20", "+wait=0 +slot=0 +reset_phase=50"]
PERIOD = "+period_ns=0.8888"
ORIGINAL = "rd_en     <= !reset && read_enable_next;"
MUTANTS = [
    ("read enable kept through reset", "rd_en     <= read_enable_next;"),
    ("read enable stuck at 1", "rd_en     <= 1'b1;"),
]


def sources(root):
    with open(os.path.join(ROOT, "rtl", "files.f")) as handle:
        names = [line.strip() for line in handle if line.strip().startswith(("rtl/common/rbf_clock_gate", "rtl/tile/"))]
    return [os.path.join(root, name) for name in names]


def build(root, work):
    files = sources(root) + [os.path.join(ROOT, "scripts", "clock_gate_model.v"), os.path.join(ROOT, "tb", "rbf_tile_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "--top-module",
               "rbf_tile_tb", "-Mdir", os.path.join(work, "obj"), "-j", "2"] + files
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit("tile reset: FAIL: the bench did not build in %s" % work)
    return os.path.join(work, "obj", "Vrbf_tile_tb")


def verdicts(binary):
    results = []
    for plusargs in RUNS:
        done = subprocess.run([binary] + plusargs.split() + [PERIOD], stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, timeout=300)
        lines = [line for line in done.stdout.splitlines() if line.startswith(("BENCH PASS", "BENCH FAIL"))]
        if len(lines) != 1:
            sys.exit("tile reset: FAIL: no bench verdict for %s" % plusargs)
        first = next((line for line in done.stdout.splitlines() if line.startswith("mismatch")), "")
        results.append((plusargs, lines[0].startswith("BENCH PASS"), first))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/tile_reset", help="build folder")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    shutil.rmtree(out, ignore_errors=True)

    trees = [("design", ROOT, True)]
    for index, (name, line) in enumerate(MUTANTS):
        copy = changed_copy(os.path.join(out, "mutant_%d" % index), "rtl/tile/rbf_tile.sv", ORIGINAL, line)
        if copy is None:
            sys.exit("tile reset: FAIL: the read enable's register is not found once in rbf_tile.sv")
        trees.append((name, copy, False))

    failed = 0
    for index, (name, root, expected) in enumerate(trees):
        work = os.path.join(out, "bench_%d" % index)
        os.makedirs(work, exist_ok=True)
        for plusargs, passed, first in verdicts(build(root, work)):
            good = passed == expected
            failed += not good
            print("%s %-32s %-34s bench %s%s" % ("PASS" if good else "FAIL", name, plusargs,
                                                  "passed" if passed else "failed", ": " + first if first else ""))
    total = len(trees) * len(RUNS)
    print("tile reset: %d of %d as expected" % (total - failed, total))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
