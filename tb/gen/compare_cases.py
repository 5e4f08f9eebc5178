#!/usr/bin/env python3
# ============================================================================
# compare_cases.py    Scenario cases alike at every core_clk period
# ============================================================================

import argparse
import json
import sys

KEYS = ("segments", "cmd_resets", "marks", "unraced_starts", "races", "packets", "fates", "waiting",
        "forks", "queues")


def shorten(value, width=100):
    text = json.dumps(value)
    return text if len(text) <= width else text[:width - 3] + "..."


def packet_difference(first, other):
    """First burst at which two packet lists part, as text."""
    for index, (a, b) in enumerate(zip(first, other)):
        if a != b:
            return index, a, b
    index = min(len(first), len(other))
    return index, first[index] if index < len(first) else "none", \
        other[index] if index < len(other) else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+", help="--cases files of make_vectors.py, the reference first")
    options = parser.parse_args()
    if len(options.cases) < 2:
        parser.error("at least two case files are needed")

    # Case files
    runs = []
    for path in options.cases:
        try:
            with open(path) as handle:
                cases = json.load(handle)
            period = cases.pop("period_ns")
        except (OSError, ValueError, KeyError) as error:
            print("compare_cases: FAIL %s not read: %s" % (path, error))
            sys.exit(1)
        for name, keys in cases.items():
            missing = [key for key in KEYS if key not in keys]
            if missing:
                print("compare_cases: FAIL %s: %s has no %s" % (path, name, ", ".join(missing)))
                sys.exit(1)
        runs.append((period, cases))
    reference_period, reference = runs[0]
    if not reference:
        print("compare_cases: FAIL %s holds no scenario" % options.cases[0])
        sys.exit(1)

    # Every scenario and key against the reference
    faults = []
    for period, cases in runs[1:]:
        if list(cases) != list(reference):
            faults.append("scenarios %s at %s ns, %s at %s ns"
                          % (shorten(list(reference)), reference_period, shorten(list(cases)), period))
            continue
        for name, wanted in reference.items():
            found = cases[name]
            for key in KEYS:
                a, b = wanted[key], found[key]
                if a == b:
                    continue
                if key == "packets":
                    index, a, b = packet_difference(a, b)
                    faults.append("%s packets: burst %d is %s at %s ns, %s at %s ns (%d and %d bursts)"
                                  % (name, index, a, reference_period, b, period,
                                     len(wanted[key]), len(found[key])))
                else:
                    faults.append("%s %s: %s at %s ns, %s at %s ns"
                                  % (name, key, shorten(a), reference_period, shorten(b), period))

    # Table of the reference
    print("%-16s %8s %6s  %-20s %-20s %s" % ("scenario", "packets", "fates", "races", "waiting writes", "forks"))
    for name, cases in reference.items():
        print("%-16s %8d %6d  %-20s %-20s %s"
              % (name, len(cases["packets"]), len(cases["fates"]), " ".join(cases["races"]) or "-",
                 " ".join(cases["waiting"]) or "-", " ".join(cases["forks"]) or "-"))

    periods = ", ".join(str(period) for period, _ in runs)
    for fault in faults:
        print("compare_cases: FAIL " + fault)
    if faults:
        print("compare_cases: FAIL %d difference%s among the cases at %s ns"
              % (len(faults), "s" if len(faults) > 1 else "", periods))
        sys.exit(1)
    print("compare_cases: PASS %d scenarios keep their cases at %s ns" % (len(reference), periods))


if __name__ == "__main__":
    main()
