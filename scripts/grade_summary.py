#!/usr/bin/env python3
# ==================================================================
# grade_summary.py
# Tables from the grade timing reports
# ==================================================================
"""Turn the grade timing reports of the tile, the top or both flat into tables.

Each report gives its level's slack figures, the failing endpoints of
its check by unit, the worst slack of every path group and the worst
paths with their main delays. The unit is the first level of the
endpoint's instance name below any block, with a generate block's index
kept. Block and macro pins count under their instance, and ports and
each level's own cells apart. A report that is missing, has a section
missing, holds a line that is not understood or was timed at another
period fails the run, and so does a negative setup slack at slow or
hold slack at fast, once the tables are written."""

import argparse
import re
import sys
from collections import defaultdict

SECTIONS = ("figures", "groups", "endpoints", "paths", "end")
FIGURES = ("design", "build", "mode", "corner", "check", "sdc_period_ps", "period_ps",
           "setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing")
WORST_PATHS = 5
CORNER_CHECKS = {"slow": "setup", "fast": "hold"}

NUMBER = r"-?\d+(?:\.\d+)?"
GROUP_LINE = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
END_LINE = re.compile(rf"^(\S+) \((\S+)\)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) \((MET|VIOLATED)\)$")
END_HEADER = re.compile(r"^(\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.)$")
TABLE_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)*)(?:([v^])\s+)?(\S.*)$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
STEPS = {
    "launch": re.compile(r"^clock network delay \((propagated|ideal)\)$"),
    "edge": re.compile(r"^clock \S+ \((rise|fall) edge\)$"),
    "source": re.compile(r"^clock source latency$"),
    "uncertainty": re.compile(r"^(inter-)?clock uncertainty$"),
    "pessimism": re.compile(r"^clock reconvergence pessimism$"),
    "input": re.compile(r"^input external delay$"),
    "output": re.compile(r"^output external delay$"),
    "margin": re.compile(r"^library (setup|hold|recovery|removal) time$"),
    "bound": re.compile(r"^(max|min)_delay$"),
    "arrival": re.compile(r"^data arrival time$"),
    "required": re.compile(r"^data required time$"),
    "slack": re.compile(r"^slack \((MET|VIOLATED)\)$"),
}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")


class ReportError(Exception):
    pass


def unit_of(pin, cell, design):
    if "/" not in pin:
        return "ports"
    instance = pin.rsplit("/", 1)[0].replace("\\", "")
    *blocks, leaf = instance.split("/")
    if "." in leaf:
        return "/".join(blocks + [leaf.split(".", 1)[0]])
    if "_ASAP7_" not in cell:
        return f"{instance} pins"
    return f"{'/'.join(blocks) or design} own cells"


def split_sections(path, lines):
    sections = {}
    name = None
    for number, line in enumerate(lines, 1):
        heading = re.match(r"^== (\w+)$", line)
        if heading:
            name = heading.group(1)
            if name not in SECTIONS or name in sections:
                raise ReportError(f"{path}:{number}: unexpected section '{name}'")
            sections[name] = []
        elif name is None:
            raise ReportError(f"{path}:{number}: text before the first section")
        else:
            sections[name].append((number, line))
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise ReportError(f"{path}: sections missing: {', '.join(missing)} (report cut short?)")
    if list(sections) != list(SECTIONS):
        raise ReportError(f"{path}: sections out of order: {', '.join(sections)}")
    if any(line.strip() for _, line in sections["end"]):
        raise ReportError(f"{path}: text after the end")
    return sections


def read_figures(path, lines):
    figures = {}
    for number, line in lines:
        if not line.strip():
            continue
        match = re.match(r"^(\w+)\s+(\S+)$", line)
        if not match:
            raise ReportError(f"{path}:{number}: figure line not understood: {line!r}")
        figures[match.group(1)] = match.group(2)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ReportError(f"{path}: figures missing: {', '.join(missing)}")
    try:
        for name in FIGURES[5:]:
            figures[name] = float(figures[name])
    except ValueError as error:
        raise ReportError(f"{path}: figure not a number: {error}") from None
    if figures["check"] not in ("setup", "hold"):
        raise ReportError(f"{path}: check '{figures['check']}' is neither setup nor hold")
    return figures


def read_endpoints(path, lines, check):
    """(group, pin, cell, slack) of every endpoint line, under its group"""
    kind = "max_delay/setup" if check == "setup" else "min_delay/hold"
    found = []
    group = None
    for number, line in lines:
        if not line.strip() or END_HEADER.match(line):
            continue
        heading = GROUP_LINE.match(line)
        if heading:
            if heading.group(1) != kind:
                raise ReportError(f"{path}:{number}: a {heading.group(1)} group in a {check} report")
            group = heading.group(2)
            continue
        match = END_LINE.match(line)
        if not match or group is None:
            raise ReportError(f"{path}:{number}: endpoint line not understood: {line!r}")
        found.append((group, match.group(1), match.group(2), float(match.group(5))))
    return found


def read_paths(path, lines):
    paths = []
    current = None
    for number, line in lines:
        if current is None:
            if not line.strip():
                continue
            start = re.match(r"^Startpoint: (\S+)", line)
            if not start:
                raise ReportError(f"{path}:{number}: a path must begin with its startpoint: {line!r}")
            current = {"start": start.group(1), "part": "head", "pins": [], "steps": defaultdict(list)}
            continue
        if current["part"] == "head":
            match = re.match(r"^(Endpoint|Path Group|Path Type): (.+)$", line)
            if match:
                key = match.group(1)
                value = match.group(2).split(" (")[0] if key == "Endpoint" else match.group(2)
                current[key] = value
            elif re.match(r"^\s+\(.*\)$", line) or not line.strip() or re.match(r"^-+$", line):
                pass
            elif re.match(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", line):
                missing = {"Endpoint", "Path Group", "Path Type"} - set(current)
                if missing:
                    raise ReportError(f"{path}:{number}: path of {current['start']} lacks {sorted(missing)}")
                current["part"] = "arrival"
            else:
                raise ReportError(f"{path}:{number}: path heading not understood: {line!r}")
            continue
        if not line.strip() or re.match(r"^-+$", line):
            continue
        match = TABLE_LINE.match(line)
        numbers = [float(value) for value in match.group(1).split()] if match else []
        if not match or not numbers:
            raise ReportError(f"{path}:{number}: path line not understood: {line!r}")
        description = match.group(3)
        delay = numbers[-2] if len(numbers) >= 2 else 0.0
        step = next((name for name, pattern in STEPS.items() if pattern.match(description)), None)
        pin = PIN.match(description) if step is None else None
        if step is None and not pin:
            raise ReportError(f"{path}:{number}: path step not understood: {description!r}")
        part = current["part"]
        if pin:
            if part == "arrival":
                current["pins"].append((pin.group(1), pin.group(2), delay))
            continue
        if step == "arrival" and part == "arrival":
            current["part"] = "required"
        elif step == "required" and part == "required":
            current["part"] = "slack"
        elif step == "slack":
            if part != "slack":
                raise ReportError(f"{path}:{number}: slack before the required time")
            current["slack"] = numbers[-1]
            paths.append(current)
            current = None
        elif part in ("arrival", "required"):
            current["steps"][(part, step)].append(delay)
            if step == "margin":
                current["margin"] = STEPS["margin"].match(description).group(1)
    if current is not None:
        raise ReportError(f"{path}: the last path ends without its slack")
    return paths


def cell_type(cell):
    return CELL_SUFFIX.sub("", cell)


def contributors(path):
    """The main delays of a path, in a few words"""
    steps = path["steps"]
    words = []
    launch = steps.get(("arrival", "launch"))
    capture = steps.get(("required", "launch"))
    if launch or capture:
        words.append("clock " + "/".join(f"{sum(value):.0f}" if value else "-" for value in (launch, capture)))
    for key, name in ((("arrival", "input"), "input delay"), (("required", "output"), "output delay"),
                      (("required", "bound"), "bound")):
        if steps.get(key):
            words.append(f"{name} {abs(sum(steps[key])):.0f}")
    # The first pin is the startpoint and the last the endpoint, whose
    # delay is the wire into it.
    stages = path["pins"][1:-1]
    if stages and "/" in path["pins"][0][0]:
        _, cell, delay = stages.pop(0)
        words.append(f"launch {delay:.0f} ({cell_type(cell)})")
    if stages:
        by_type = defaultdict(lambda: [0, 0.0])
        for _, cell, delay in stages:
            by_type[cell_type(cell)][0] += 1
            by_type[cell_type(cell)][1] += delay
        largest = sorted(by_type.items(), key=lambda item: -item[1][1])[:3]
        words.append(f"{len(stages)} stages {sum(delay for _, _, delay in stages):.0f}: "
                     + ", ".join(f"{count} {name} {delay:.0f}" for name, (count, delay) in largest))
    if len(path["pins"]) > 1 and round(path["pins"][-1][2]):
        words.append(f"end wire {path['pins'][-1][2]:.0f}")
    if "margin" in path:
        margin = sum(steps[("required", "margin")])
        words.append(f"{path['margin']} {-margin if path['Path Type'] == 'max' else margin:.0f}")
    return "; ".join(words)


def read_report(path, period):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: cannot be read ({error.strerror})") from None
    sections = split_sections(path, lines)
    figures = read_figures(path, sections["figures"])
    check = figures["check"]
    if CORNER_CHECKS.get(figures["corner"]) != check:
        raise ReportError(f"{path}: {check} at the {figures['corner']} corner, where the grade takes "
                          "setup at slow and hold at fast")
    if abs(figures["period_ps"] - period) > 0.05:
        raise ReportError(f"{path}: timed at {figures['period_ps']:.1f} ps, not at the grade's {period:.1f} ps")
    groups = read_endpoints(path, sections["groups"], check)
    endpoints = read_endpoints(path, sections["endpoints"], check)
    paths = read_paths(path, sections["paths"])

    # An endpoint can fail in several groups; its worst slack counts.
    worst = {}
    for group, pin, cell, slack in endpoints:
        if slack < 0 and (pin not in worst or slack < worst[pin][1]):
            worst[pin] = (cell, slack)
    counted = figures[f"{check}_failing"]
    if len(worst) != counted:
        raise ReportError(f"{path}: {len(worst)} failing endpoints listed, the timer counts {counted:.0f}")
    total = sum(slack for _, slack in worst.values())
    if abs(total - figures[f"{check}_tns_ps"]) > 0.01 * len(worst) + 0.1:
        raise ReportError(f"{path}: listed endpoints sum to {total:.1f} ps, the timer's TNS is "
                          f"{figures[f'{check}_tns_ps']:.1f} ps")
    return {"path": path, "figures": figures, "groups": groups, "worst": worst, "paths": paths,
            "slack": figures[f"{check}_wns_ps"]}


def table(rows, header):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [value.rjust(width) if re.fullmatch(NUMBER, value) else value.ljust(width)
                 for value, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def missed(report):
    return report["slack"] < 0 or bool(report["worst"])


def summary(reports):
    periods = {(report["figures"]["period_ps"], report["figures"]["sdc_period_ps"]) for report in reports}
    out = []
    for period, sdc_period in sorted(periods):
        out.append(f"Grade timing at core_clk {period:.1f} ps, in place of the SDC's {sdc_period:.1f} ps; "
                   "the bounds and budgets that the SDC derives from the period follow it")
    for command_period in sorted({report["figures"]["cmd_period_ps"] for report in reports
                                  if "cmd_period_ps" in report["figures"]}):
        out.append(f"cmd_clk stays at {float(command_period):.1f} ps")
    out.append("")
    rows = []
    for report in reports:
        figures = report["figures"]
        check = figures["check"]
        rows.append([figures["design"], figures["corner"], check, f"{report['slack']:.1f}",
                     f"{figures[f'{check}_tns_ps']:.1f}", f"{figures[f'{check}_failing']:.0f}",
                     "missed" if missed(report) else "met", figures["build"]])
    out += table(rows, ["level", "corner", "check", "WNS ps", "TNS ps", "failing", "grade", "build"])

    for report in reports:
        figures = report["figures"]
        name = f"{figures['design']}, {figures['check']} at {figures['corner']}"
        out += ["", f"{name}: failing endpoints by unit"]
        units = defaultdict(list)
        for pin, (cell, slack) in report["worst"].items():
            units[unit_of(pin, cell, figures["design"])].append(slack)
        rows = [[unit, len(slacks), f"{min(slacks):.1f}", f"{sum(slacks):.1f}"]
                for unit, slacks in sorted(units.items(), key=lambda item: min(item[1]))]
        out += table(rows, ["unit", "failing", "worst ps", "TNS ps"]) if rows else ["none"]

        out += ["", f"{name}: worst endpoint of each path group"]
        rows = [[group, f"{slack:.1f}", pin] for group, pin, _, slack in report["groups"]]
        out += table(rows, ["group", "slack ps", "endpoint"]) if rows else ["no paths"]

        out += ["", f"{name}: the {WORST_PATHS} worst paths (clock launch/capture, delays in ps)"]
        unique = {}
        for path in sorted(report["paths"], key=lambda path: path["slack"]):
            unique.setdefault((path["start"], path["Endpoint"]), path)
        rows = [[index, f"{path['slack']:.1f}", path["start"], path["Endpoint"], path["Path Group"], contributors(path)]
                for index, path in enumerate(list(unique.values())[:WORST_PATHS], 1)]
        out += table(rows, ["#", "slack", "start", "end", "group", "main delays"]) if rows else ["no paths"]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="reports of grade_timing.tcl")
    parser.add_argument("--period", type=float, required=True, help="the grade's core_clk period in ps")
    parser.add_argument("--output", help="file for the tables, beside the standard output")
    args = parser.parse_args()
    try:
        reports = [read_report(path, args.period) for path in args.reports]
    except ReportError as error:
        sys.exit(f"grade_summary: FAIL {error}")
    text = "\n".join(summary(reports)) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)

    # Verdict
    failures = [report for report in reports if missed(report)]
    for report in failures:
        figures = report["figures"]
        check = figures["check"]
        print(f"grade_summary: FAIL {figures['design']} {check} at {figures['corner']}: WNS {report['slack']:.1f} ps, "
              f"{len(report['worst'])} failing endpoints at {args.period:.1f} ps ({report['path']})")
    if failures:
        sys.exit(1)
    names = ", ".join(f"{report['figures']['design']} {report['figures']['check']} at {report['figures']['corner']}"
                      for report in reports)
    print(f"grade_summary: PASS {names} met at {args.period:.1f} ps")


if __name__ == "__main__":
    main()
