#!/usr/bin/env python3
# ==================================================================
# reset_xcheck.py
# Four-state reset run: no unknown control output
# ==================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print("reset xcheck: FAIL: %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the four-state reset bench and judge its outputs")
    parser.add_argument("--simulator", required=True, help="four-state simulator command")
    parser.add_argument("--files", default="rtl/files.f", help="source list, one path a line")
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="simulate COPY in place of SOURCE")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--offsets", type=float, nargs="+", default=[0.0, 300.0, 650.0],
                        help="release offsets in ps after the 20 ns reset")
    arguments = parser.parse_args()

    # Sources
    if not os.path.isfile(arguments.files):
        fail("missing source list %s" % arguments.files)
    replacements = {}
    for item in arguments.replace:
        source, _, copy = item.partition("=")
        if not os.path.isfile(copy):
            fail("missing replacement %s" % copy)
        replacements[os.path.normpath(source)] = os.path.abspath(copy)
    sources = []
    with open(arguments.files) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            if not line:
                continue
            path = replacements.pop(os.path.normpath(line), os.path.abspath(line))
            if not os.path.isfile(path):
                fail("missing source %s" % path)
            sources.append(path)
    if replacements:
        fail("not in the source list: %s" % ", ".join(replacements))
    os.makedirs(arguments.work, exist_ok=True)
    listing_path = os.path.join(arguments.work, "sources.f")
    with open(listing_path, "w") as listing:
        listing.write("\n".join(sources + [os.path.join(HERE, "clock_gate_model.v"),
                                           os.path.join(HERE, "reset_xcheck_tb.sv")]) + "\n")

    # Runs, one per release phase
    failures = []
    totals = {"cycles": 0, "unknown": 0, "gates": 0, "samples": 0}
    for offset in arguments.offsets:
        log_path = os.path.join(arguments.work, "run_%g.log" % offset)
        command = shlex.split(arguments.simulator) + [
            "+define+CLOCK_GATE_WATCH=reset_xcheck_tb.released", "-f", listing_path,
            "--top", "reset_xcheck_tb", "--seed", str(arguments.seed), "+release_offset=%g" % offset]
        with open(log_path, "w") as log:
            try:
                done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
            except OSError as error:
                fail("cannot run %s: %s" % (command[0], error))
        with open(log_path) as log:
            text = log.read()
        result = re.search(r"XCHECK cycles (\d+) unknown (\d+) first (-?\d+) samples (\d+)", text)
        if done.returncode or not result:
            print(text[-3000:])
            fail("the simulation at offset %g ps exited %d without its result, see %s"
                 % (offset, done.returncode, log_path))
        cycles, unknown, first, samples = (int(value) for value in result.groups())
        gates = sorted(set(re.findall(r"GATE UNKNOWN (\S+)", text)))
        totals["cycles"] += cycles
        totals["unknown"] += unknown
        totals["samples"] += samples
        totals["gates"] += len(gates)
        for line in re.findall(r"UNKNOWN cycle .*", text)[:6]:
            print("  offset %g ps: %s" % (offset, line))
        for gate in gates[:6]:
            print("  offset %g ps: clock gate with an unknown enable after the release: %s" % (offset, gate))
        if unknown:
            failures.append("offset %g ps: %d of %d cycles with an unknown output, first in cycle %d after the release"
                            % (offset, unknown, cycles, first))
        if gates:
            failures.append("offset %g ps: %d clock gates with an unknown enable" % (offset, len(gates)))
        if not samples:
            failures.append("offset %g ps: no sample on the bus, so the line command was dropped" % offset)

    summary = "%d release phases, %d cycles checked, %d with an unknown output, %d gates with an unknown enable, " \
        "%d samples" % (len(arguments.offsets), totals["cycles"], totals["unknown"], totals["gates"], totals["samples"])
    if failures:
        for failure in failures:
            print("  " + failure)
        print("reset xcheck: FAIL: %s" % summary)
        sys.exit(1)
    print("reset xcheck: PASS: %s" % summary)


if __name__ == "__main__":
    main()
