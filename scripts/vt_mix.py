#!/usr/bin/env python3
# ==================================================================
# vt_mix.py
# Threshold-voltage mix of an ASAP7 netlist
# ==================================================================
"""Count the standard cells of a gate netlist by threshold flavour.

Fails when the SLVT share exceeds the limit, when any RVT cell is
present, when an SRAM-flavour cell is other than a delay cell or a scan
flop, or when no standard cell is found at all.
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)_ASAP7_75t_(L|SL|R|SRAM)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                  re.MULTILINE)
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# The layout uses the SRAM flavour for hold delay cells and the command
# clock's scan flops alone.
SRAM_ALLOWED = re.compile(r"^(HB[1-4]xp67|SDF[HL]x[1-4])$")


def count(paths):
    cells = {name: 0 for name in FLAVOURS.values()}
    flops = 0
    sram_other = set()
    for path in paths:
        with open(path, encoding="utf-8") as netlist:
            text = netlist.read()
        for match in CELL.finditer(text):
            base, suffix = match.group(1), match.group(2)
            if base.startswith(PHYSICAL):
                continue
            cells[FLAVOURS[suffix]] += 1
            if suffix == "SRAM" and not SRAM_ALLOWED.match(base):
                sram_other.add(base)
            if base.startswith(("DFF", "SDF")):
                flops += 1
    return cells, flops, sram_other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    cells, flops, sram_other = count(args.netlists)
    total = sum(cells.values())
    if total == 0:
        print("vt_mix: FAIL no ASAP7 standard cell found in " + " ".join(args.netlists))
        return 1

    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for name, number in cells.items():
        print(f"{name:<8} {number:>8} {100.0 * number / total:>7.2f}%")
    print(f"{'total':<8} {total:>8}")
    print(f"{'flops':<8} {flops:>8}")

    slvt = 100.0 * cells["SLVT"] / total
    faults = []
    if slvt > args.max_slvt:
        faults.append(f"SLVT share {slvt:.2f}% over {args.max_slvt:.2f}%")
    if cells["RVT"]:
        faults.append(f"{cells['RVT']} RVT cells")
    if sram_other:
        faults.append("SRAM-flavour cells other than delay cells and scan flops: " + ", ".join(sorted(sram_other)))
    if faults:
        print("vt_mix: FAIL " + "; ".join(faults))
        return 1
    print(f"vt_mix: PASS SLVT {slvt:.2f}% of {total} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
