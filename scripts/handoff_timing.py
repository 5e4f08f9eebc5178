#!/usr/bin/env python3
# ==================================================================
# handoff_timing.py
# Read-back port timing beside the sign-off run's
# ==================================================================
"""Tabulate the port slacks that the read-back views gave, with the
sign-off run's output and overall slacks of each level beside them.

Fails when a read-back row is missing or unparsed, when the netlists
with and without supply pins differ in their instances, or when a
sign-off report lacks a figure.
"""

import argparse
import json
import pathlib
import re
import sys

LEVELS = ("rbf_tile", "rbf_top")
MODES = {"rbf_tile": ("func", "shift"), "rbf_top": ("func", "shift", "capture")}
CORNERS = ("SS", "FF", "TT")
COLUMNS = ("level", "view", "mode", "corner", "instances",
           "input_setup", "input_hold", "output_setup", "output_hold", "setup", "hold")
SIGNOFF = ("output_setup", "output_hold", "setup", "hold")


def expected_rows(level):
    rows = []
    for mode in MODES[level]:
        rows += [(f"{level}.v", mode, corner) for corner in CORNERS]
    rows += [(f"{level}_supply.v", "func", corner) for corner in CORNERS]
    rows += [(f"{level}_{corner}.lib", "func", corner) for corner in CORNERS]
    return rows


def signoff_figures(path):
    """{(mode, corner, item): slack in ps} from a sign-off report."""
    report = json.loads(pathlib.Path(path).read_text(encoding="utf-8"))
    figures = {}
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind in SIGNOFF:
            match = re.match(r"\s*([-0-9.eE+]+) ns", item["text"])
            if not match:
                sys.exit(f"handoff_timing: FAIL unparsed sign-off item {item['name']}: {item['text']}")
            figures[(mode, corner, kind)] = 1000.0 * float(match.group(1))
    return report.get("verdict", "?"), figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", type=pathlib.Path, help="table that the read-back sessions appended to")
    parser.add_argument("--signoff", nargs=2, action="append", metavar=("LEVEL", "REPORT"), default=[],
                        help="sign-off report of a level")
    parser.add_argument("--output", type=pathlib.Path, help="copy of the table")
    args = parser.parse_args()

    rows = {}
    for number, line in enumerate(args.figures.read_text(encoding="utf-8").splitlines(), 1):
        cells = line.split("\t")
        if len(cells) != len(COLUMNS):
            sys.exit(f"handoff_timing: FAIL line {number} of {args.figures} unparsed: {line}")
        row = dict(zip(COLUMNS, cells))
        rows[(row["level"], row["view"], row["mode"], row["corner"])] = row

    faults = []
    reports = dict(args.signoff)
    for level in LEVELS:
        if level not in reports:
            faults.append(f"no sign-off report for {level}")
        for view, mode, corner in expected_rows(level):
            if (level, view, mode, corner) not in rows:
                faults.append(f"no read-back row for {level} {view} {mode} {corner}")
        for corner in CORNERS:
            plain = rows.get((level, f"{level}.v", "func", corner))
            supply = rows.get((level, f"{level}_supply.v", "func", corner))
            if plain and supply and plain["instances"] != supply["instances"]:
                faults.append(f"{level}: {plain['instances']} instances without supply pins, {supply['instances']} with")
    if faults:
        print("handoff_timing: FAIL " + "; ".join(faults))
        return 1

    lines = ["Worst slack in ps: input ports (in), output ports (out) and all ends, setup (s) and hold (h).",
             "Sign-off gives output and overall slacks; d is the read-back figure less sign-off's.", ""]
    header = ("level", "view", "mode", "corner", "in s", "in h", "out s", "out h", "all s", "all h",
              "signoff out s", "d", "signoff out h", "d", "signoff s", "d", "signoff h", "d")
    table = []
    for level in LEVELS:
        verdict, figures = signoff_figures(reports[level])
        lines.append(f"{level}: sign-off report {reports[level]}, verdict {verdict}")
        for view, mode, corner in expected_rows(level):
            row = rows[(level, view, mode, corner)]
            cells = [level, view, mode, corner] + [row[name] for name in COLUMNS[5:]]
            for kind, column in zip(SIGNOFF, ("output_setup", "output_hold", "setup", "hold")):
                if (mode, corner, kind) not in figures:
                    print(f"handoff_timing: FAIL {reports[level]} has no {kind}/{mode}/{corner}")
                    return 1
                theirs = figures[(mode, corner, kind)]
                ours = row[column]
                difference = "-" if ours == "-" else f"{float(ours) - theirs:+.1f}"
                cells += [f"{theirs:.2f}", difference]
            table.append(cells)
    widths = [max(len(str(cells[column])) for cells in [header] + table) for column in range(len(header))]
    lines.append("")
    for cells in [header] + table:
        lines.append("  ".join(str(cell).rjust(width) for cell, width in zip(cells, widths)))
    lines += ["", "The rbf_top rows rest on the SRAM's typical-only view and are estimates.",
              "Every Liberty view is of the functional mode, so it is read back in that mode alone,",
              "and holds port paths alone.",
              "In the shift mode the open timer passes no rising edge through a clock gate whose test",
              "enable is held at 1, so the registers behind the gates are timed apart from sign-off."]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        args.output.write_text(text, encoding="utf-8")
    return 0


if __name__ == "__main__":
    sys.exit(main())
