#!/usr/bin/env python3
# ==================================================================
# run.py
# Top testbench on the line command taken after a hold
# ==================================================================
"""Build the top-level testbench and run it on the line_hold vectors of
each period given. A sample that fails is named by the parameter set
it fits. With --bad the RTL is copied with C loaded from the armed bank
at the line start, and every period must fail on a sample that fits the
pending set's C with the armed set's other registers."""

import argparse
import concurrent.futures
import importlib.util
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
FOLDER = os.path.relpath(HERE, ROOT)

sys.path.insert(0, os.path.join(ROOT, "scripts"))
from rtl_copy import changed_copy  # noqa: E402

import make_case  # noqa: E402

MENDED = "base_value      <= {active_base, 8'd0};"
BROKEN = "base_value      <= {armed[PARAM_BASE], 8'd0};"
MISMATCH = re.compile(r"BENCH FAIL: data (\w+), expected \w+ at segment (\d+) sample (\d+) "
                      r"\(block \d+ of the segment, tile (\d+), beam (\d+)\)")


def bench_module():
    """The locked runner of the top testbench, for its build."""
    spec = importlib.util.spec_from_file_location("bench_run", os.path.join(ROOT, "tb", "run.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def file_list(root, work):
    """rtl/files.f with every source under root."""
    entries = []
    with open(os.path.join(ROOT, "rtl", "files.f")) as handle:
        for line in handle:
            entry = line.strip()
            entries.append(os.path.join(root, entry) if entry.endswith((".sv", ".v")) else entry)
    path = os.path.join(work, "files.f")
    with open(path, "w") as out:
        out.write("\n".join(entries) + "\n")
    return path


def build(root, work, jobs):
    os.makedirs(work, exist_ok=True)
    bench = bench_module()
    bench.BUILD = work
    bench.build(file_list(root, work), jobs)
    return os.path.join(work, "obj", "Vrbf_top_tb")


def signed(text):
    value = int(text, 16)
    return value - 0x10000 if value & 0x8000 else value


def named(period, failures):
    """Each failing sample with the parameter sets that it fits."""
    sc = make_case.make_case(float(period))
    rounds = sc.line_sets()
    lines = []
    for data, segment, sample, tile, beam in failures:
        found = [r for r in rounds if r[1] <= sample < r[1] + r[2]]
        if segment != 0 or not found:
            lines.append(("sample %d (tile %d, beam %d): %d, in no line that a held line command "
                          "meets" % (sample, tile, beam, signed(data)), []))
            continue
        tick, first, _, streams = found[0]
        index = sample - first
        fits = [name for name, stream in streams if stream[index] == int(data, 16)]
        others = ["%s %d" % (name[4:], signed("%04X" % stream[index]))
                  for name, stream in streams if name not in fits]
        lines.append(("sample %d (tile %d, beam %d, block %d of the line at tick %d): %d fits %s (%s)"
                      % (sample, tile, beam, index // 64, tick, signed(data),
                         " and ".join(fits) if fits else "no set", ", ".join(others)), fits))
    return lines


def run(binary, period, work):
    vectors = os.path.join(FOLDER, period) + "/"
    command = [binary, "+test=" + make_case.NAME, "+vectors=" + vectors, "+period_ns=" + period]
    start = time.time()
    done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True, timeout=300)
    seconds = time.time() - start
    log = os.path.join(work, "run_%s.log" % period)
    with open(log, "w") as out:
        out.write(done.stdout)
    lines = [line for line in done.stdout.splitlines() if line.strip()]
    last = [line for line in lines if not line.startswith("- ")]
    passed = (done.returncode == 0 and bool(last) and last[-1].strip() == "BENCH PASS"
              and not any("BENCH FAIL" in line or "%Error" in line for line in lines))
    report = [line for line in lines if line.startswith(("BENCH", "test "))]
    failures = []
    for line in lines:
        match = MISMATCH.search(line)
        if match:
            failures.append((match.group(1),) + tuple(int(match.group(k)) for k in range(2, 6)))
    return period, passed, seconds, report, failures, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("periods", nargs="+", help="core_clk periods in ns, one vector folder each")
    parser.add_argument("--out", default="build/line_hold", help="build and log folder")
    parser.add_argument("--bad", action="store_true", help="run on the copy that loads C from the armed bank")
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()
    out = os.path.abspath(options.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    for period in options.periods:
        if not os.path.isfile(os.path.join(HERE, period, make_case.NAME + "_stim.hex")):
            sys.exit("line hold: FAIL no vectors for %s ns in %s" % (period, FOLDER))
    root = ROOT
    if options.bad:
        root = changed_copy(os.path.join(out, "copy"), "rtl/tile/rbf_tile_config.sv", MENDED, BROKEN)
        if root is None:
            sys.exit("line hold: FAIL the load of C from the active copy is not found once in "
                     "rbf_tile_config.sv")
    binary = build(root, os.path.join(out, "bench"), options.jobs)

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda period: run(binary, period, out), options.periods))

    wrong = 0
    for period, passed, seconds, report, failures, log in results:
        print("line hold %s ns: %s %6.2f s  %s" % (period, "PASS" if passed else "FAIL", seconds,
                                                   os.path.relpath(log, ROOT)))
        for line in report:
            if not passed or not line.startswith("BENCH"):
                print("    " + line)
        fits = named(period, failures) if failures else []
        for line, _ in fits:
            print("    " + line)
        if options.bad:
            wrong += passed or not any(make_case.MIXED in names for _, names in fits)
        else:
            wrong += not passed

    if options.bad:
        print("line hold bad: %s %d of %d periods failed on a sample of %s"
              % ("FAIL" if wrong else "PASS", len(results) - wrong, len(results), make_case.MIXED))
    else:
        print("line hold: %d of %d periods pass" % (len(results) - wrong, len(results)))
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
