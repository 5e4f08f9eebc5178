#!/usr/bin/env python3
# ==================================================================
# cell_netlist.py
# Kit cell subcircuits rewritten for the simulator
# ==================================================================

import argparse
import re
import sys

ANNOTATION = re.compile(r"\s\$\S*")
INSTANCE_SIZE = re.compile(r"\s[Ww]=\S+")


def logical_lines(path):
    """Yield the netlist's lines with continuations joined."""
    current = None
    with open(path) as source:
        for raw in source:
            line = raw.rstrip("\n")
            if line.startswith("+") and current is not None:
                current += " " + line[1:]
                continue
            if current is not None:
                yield current
            current = line
    if current is not None:
        yield current


def read_subcircuits(path):
    subcircuits = {}
    body = None
    for line in logical_lines(path):
        words = line.split()
        if not words or line.startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            body = [line]
            name = words[1]
        elif keyword == ".ends" and body is not None:
            body.append(".ends")
            subcircuits[name] = body
            body = None
        elif body is not None:
            body.append(line)
    return subcircuits


def convert(line):
    line = ANNOTATION.sub("", " " + line).strip()
    if line[0] in "Mm":
        # The compiled BSIM-CMG model takes no W, and ngspice finds an
        # OSDI device only under the N prefix.
        line = "N" + INSTANCE_SIZE.sub("", line)
    return line


def needed(subcircuits, cell):
    order = []
    pending = [cell]
    while pending:
        name = pending.pop()
        if name in order:
            continue
        if name not in subcircuits:
            sys.exit(f"cell netlist: subcircuit {name} not found")
        order.append(name)
        for line in subcircuits[name][1:]:
            if line[0] in "Xx":
                pending.append(line.split()[-1])
    return reversed(order)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("cells", nargs="+")
    arguments = parser.parse_args()

    subcircuits = read_subcircuits(arguments.netlist)
    lines = [f"* {', '.join(arguments.cells)} from {arguments.netlist}"]
    written = set()
    for cell in arguments.cells:
        for name in needed(subcircuits, cell):
            if name in written:
                continue
            written.add(name)
            lines += [convert(line) for line in subcircuits[name]]
            lines.append("")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()
