#!/usr/bin/env python3
# ==================================================================
# cell_classes.py
# Layout cells counted by the step that made them
# ==================================================================

import argparse
import re
import sys

# Classes in table order. A cell takes the first rule of RULES that
# it meets, and the masters given as blocks come before every rule.
CLASSES = [
    "clock tree",
    "repeaters on long nets",
    "port buffers",
    "hold buffers",
    "timing repair",
    "load and slew repair",
    "taps and end caps",
    "tie cells",
    "spare cells",
    "scan-chain cells",
    "synthesized logic",
    "macros and tiles",
    "unclassified",
]
EXCLUDED = "fill and decap"

# Class, row, what the pattern matches (master or instance name) and
# the pattern. The rule without a pattern stands for the names of the
# synthesized netlist. Clock gates come from the netlist too, but are
# counted with the clock tree.
RULES = [
    (EXCLUDED, EXCLUDED, "master", r"(FILLER|DECAP)"),
    ("taps and end caps", "well taps", "name", r"TAP_"),
    ("taps and end caps", "row end caps", "name", r"PHY_EDGE_ROW_"),
    ("clock tree", "clock gates", "master", r"ICG"),
    ("synthesized logic", None, "name", None),
    ("scan-chain cells", "scan-chain cells", "name", r"(scan_tie_low|scan_out_buffer_\d+)$"),
    ("scan-chain cells", "scan_en branch to falling-edge flops", "name", r"scan_en_fall_(trunk|branch_\d+|leaf_\d+)$"),
    ("spare cells", "spare tie cells", "name", r"spare_\w+_tie_\d+$"),
    ("spare cells", "spare cells", "name", r"spare_\w+_\d+$"),
    ("tie cells", "tie cells", "master", r"TIE(HI|LO)"),
    ("clock tree", "delay cells ahead of roots", "name", r"clk_\w+_delay\d*$"),
    ("clock tree", "SRAM clock buffers", "name", r"clk_ram_"),
    ("clock tree", "placed trunk, taps, feeds and roots", "name", r"clk_"),
    ("clock tree", "tree builder buffers", "name", r"(clkbuf_|.*_gclk_buf$)"),
    ("hold buffers", "hold buffers", "name", r"hold(_driver)?\d+$"),
    ("port buffers", "port buffers", "name", r"(input|output)\d+$"),
    ("repeaters on long nets", "repeaters on long nets", "name", r"(rebuffer|split|wire|max_length)\d+$"),
    ("load and slew repair", "load and slew repair", "name", r"(load_slew|max_cap|max_fanout|fanout)\d+$"),
    ("timing repair", "cloned and remapped gates", "name", r"(clone|remap)\d+$"),
]

# Rows of the synthesized logic, by the master against the netlist's
SYNTHESIZED_ROWS = ["master as synthesized", "other function, same drive and flavour", "other drive or flavour"]

# Function, drive strength and library of a master such as
# INVx2_ASAP7_75t_SL or HB1xp67_ASAP7_75t_L
DRIVE = re.compile(r"^(.*?)(x[0-9p]+f?)_(.+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "macromodule", "primitive"}


class InputError(Exception):
    pass


def read_netlist(path):
    try:
        with open(path, encoding="utf-8") as netlist:
            text = netlist.read()
    except OSError as error:
        raise InputError(f"netlist {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s", text, re.MULTILINE)
    if len(modules) != 1:
        raise InputError(f"netlist {path}: {len(modules)} modules, a flat netlist has one")
    cells = {}
    for master, name in INSTANCE.findall(text):
        if master not in KEYWORDS:
            cells[name.lstrip("\\").rstrip()] = master
    if not cells:
        raise InputError(f"netlist {path}: no cell found")
    return cells


def read_def(path):
    cells = {}
    declared = None
    ended = False
    try:
        with open(path, encoding="utf-8") as layout:
            for number, line in enumerate(layout, 1):
                words = line.split()
                if declared is None:
                    if words[:1] == ["COMPONENTS"]:
                        declared = int(words[1])
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    ended = True
                    break
                if words[:1] == ["-"]:
                    if len(words) < 3:
                        raise InputError(f"DEF {path}: line {number} unparsed: {line.strip()}")
                    cells[words[1].replace("\\", "")] = words[2]
    except OSError as error:
        raise InputError(f"DEF {path}: {error.strerror}")
    if not ended:
        raise InputError(f"DEF {path}: no complete COMPONENTS section")
    if len(cells) != declared:
        raise InputError(f"DEF {path}: {len(cells)} components read, {declared} declared")
    return cells


def classify(name, master, synthesized, blocks):
    if master in blocks:
        return "macros and tiles", "macros and tiles"
    for group, row, kind, pattern in RULES:
        if pattern is None:
            if name in synthesized:
                return group, synthesized_row(master, synthesized[name])
        elif re.match(pattern, master if kind == "master" else name):
            return group, row
    return "unclassified", "unclassified"


def synthesized_row(master, original):
    if master == original:
        return SYNTHESIZED_ROWS[0]
    now, then = DRIVE.match(master), DRIVE.match(original)
    if now and then and now.group(2, 3) == then.group(2, 3):
        return SYNTHESIZED_ROWS[1]
    return SYNTHESIZED_ROWS[2]


def table(columns, counts):
    width = max(len(label) for label, _ in columns) + 2
    lines = []

    def line(text, values):
        lines.append(f"{text:<44}" + "".join(f"{value:>{width}}" for value in values))

    def value(group, row):
        return [count.get((group, row), 0) for count in counts]

    line("class", [label for label, _ in columns])
    order = [row for _, row, _, _ in RULES if row] + SYNTHESIZED_ROWS
    for group in CLASSES:
        line(group, [sum(n for (g, _), n in count.items() if g == group) for count in counts])
        rows = {row for count in counts for (g, row) in count if g == group and row != group}
        for row in sorted(rows, key=order.index):
            line(f"  {row}", value(group, row))

    kept = [sum(n for (g, _), n in count.items() if g != EXCLUDED) for count in counts]
    taps = [sum(n for (g, _), n in count.items() if g == "taps and end caps") for count in counts]
    blocks = value("macros and tiles", "macros and tiles")
    lines.append("")
    line("cells less fill and decap", kept)
    line("  less taps and end caps", [k - t for k, t in zip(kept, taps)])
    line("  less taps, end caps, macros and tiles", [k - t - b for k, t, b in zip(kept, taps, blocks)])
    line("fill and decap, not counted above", value(EXCLUDED, EXCLUDED))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cells of layout DEFs counted by class.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, flat")
    parser.add_argument("--block", action="append", default=[], help="master of a macro or tile")
    parser.add_argument("--output", help="table file")
    parser.add_argument("layouts", nargs="+", metavar="LABEL=DEF")
    arguments = parser.parse_args()

    try:
        synthesized = read_netlist(arguments.netlist)
        columns = [("netlist", synthesized)]
        for item in arguments.layouts:
            label, _, path = item.rpartition("=")
            columns.append((label or path, read_def(path)))
    except InputError as error:
        print(f"cell classes: FAIL: {error}")
        return 1

    # Count every column, keeping the names that no rule takes
    blocks = set(arguments.block)
    counts = []
    unknown = []
    for label, cells in columns:
        count = {}
        for name, master in cells.items():
            key = classify(name, master, synthesized, blocks)
            count[key] = count.get(key, 0) + 1
            if key[0] == "unclassified":
                unknown.append(f"unclassified in {label}: {name} ({master})")
        counts.append(count)

    lines = table(columns, counts)
    last, layout = columns[-1]
    lines.append("")
    lines.append(f"netlist cells absent from {last}: {sum(1 for name in synthesized if name not in layout)}")
    lines += unknown[:20]
    lines.append(f"cell classes: {'FAIL' if unknown else 'PASS'}: {len(unknown)} unclassified cells")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w", encoding="utf-8") as report:
            report.write(text)
    sys.stdout.write(text)
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
