#!/usr/bin/env python3
# ==================================================================
# power_units.py
# Power by unit and cell class from instances.tsv
# ==================================================================
"""Sum the sign-off power check's instance list by unit and cell class.

The unit is the first part of the instance's hierarchical name, without
its index (g_compensate[3].u_compensate.x counts as g_compensate). Clock
buffers of the tree are a unit of their own. With --before, the table
gives both lists side by side."""

import argparse
import csv
import re
import sys
from collections import defaultdict

CLASSES = ("flops", "gates", "clock", "logic")

FLOP_CELL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
GATE_CELL = re.compile(r"^ICG")
FILL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TREE_INSTANCE = re.compile(r"^(clkbuf|clkload|clkinv|cts)")


def unit_of(instance):
    if TREE_INSTANCE.match(instance):
        return "clock tree"
    head = re.split(r"[./]", instance.replace("\\", ""), maxsplit=1)[0]
    head = re.sub(r"\[\d+\]$", "", head)
    if "." not in instance and "/" not in instance:
        return "top level"
    return head


def class_of(instance, cell):
    if FLOP_CELL.match(cell):
        return "flops"
    if GATE_CELL.match(cell):
        return "gates"
    if TREE_INSTANCE.match(instance):
        return "clock"
    return "logic"


def read(path):
    power = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(int)
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or ())
        if missing:
            sys.exit(f"power_units: {path} lacks the columns {sorted(missing)}")
        for row in reader:
            if FILL_CELL.match(row["cell"]):
                continue
            try:
                total = float(row["total_w"])
            except ValueError:
                sys.exit(f"power_units: {path}: no number in total_w for {row['instance']}")
            unit = unit_of(row["instance"])
            kind = class_of(row["instance"], row["cell"])
            power[unit][kind] += total * 1e3
            if kind == "flops":
                flops[unit] += 1
            rows += 1
    if rows == 0:
        sys.exit(f"power_units: {path} lists no cells")
    return power, flops


def total(power):
    return sum(sum(kinds.values()) for kinds in power.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instances.tsv of a power check")
    parser.add_argument("--before", help="instances.tsv of the run to compare with")
    arguments = parser.parse_args()

    after, after_flops = read(arguments.instances)
    before, before_flops = read(arguments.before) if arguments.before else ({}, {})
    units = sorted(set(after) | set(before), key=lambda unit: -sum(after.get(unit, {}).values()))

    header = f"{'unit':<22} {'flops':>6} " + " ".join(f"{kind + ' mW':>10}" for kind in CLASSES) + f" {'total mW':>10}"
    if before:
        header += f" {'before mW':>10} {'change mW':>10}"
    print(header)
    for unit in units:
        kinds = after.get(unit, {})
        line = f"{unit:<22} {after_flops.get(unit, 0):>6} " + " ".join(f"{kinds.get(kind, 0.0):>10.3f}" for kind in CLASSES)
        line += f" {sum(kinds.values()):>10.3f}"
        if before:
            old = sum(before.get(unit, {}).values())
            line += f" {old:>10.3f} {sum(kinds.values()) - old:>+10.3f}"
        print(line)
    line = f"{'whole level':<22} {sum(after_flops.values()):>6} "
    line += " ".join(f"{sum(kinds.get(kind, 0.0) for kinds in after.values()):>10.3f}" for kind in CLASSES)
    line += f" {total(after):>10.3f}"
    if before:
        line += f" {total(before):>10.3f} {total(after) - total(before):>+10.3f}"
    print(line)


if __name__ == "__main__":
    main()
