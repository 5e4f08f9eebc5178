#!/usr/bin/env python3
# ==================================================================
# edit_def.py
# Bad copy of a placed DEF from a case file
# ==================================================================
"""Write a copy of a placed DEF with the edits of one case applied.

Exit 1 when an edit finds nothing, or more than one place, to change.
"""

import argparse
import fnmatch
import re
import sys


class CaseError(Exception):
    pass


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if re.match(r"%s\s+\d+\s*;" % name, line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END %s" % name)), None)
    if start is None or end is None:
        raise CaseError(f"no {name} section")
    return start, end


def only(found, what):
    if len(found) != 1:
        raise CaseError(f"{what}: {len(found)} matches, not 1")
    return found[0]


def statement_end(lines, start):
    for index in range(start, len(lines)):
        if lines[index].rstrip().endswith(";"):
            return index
    raise CaseError(f"statement at line {start + 1} has no end")


def component_line(lines, name):
    start, end = section(lines, "COMPONENTS")
    pattern = re.compile(r"^(\s*- %s \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$" % re.escape(name))
    index = only([index for index in range(start, end) if pattern.match(lines[index])], f"component {name}")
    return index, pattern.match(lines[index])


def components_matching(lines, pattern):
    """Indices of the components whose names match a glob pattern."""
    start, end = section(lines, "COMPONENTS")
    found = [index for index in range(start + 1, end)
             if re.match(r"^\s*- ", lines[index]) and fnmatch.fnmatchcase(lines[index].split()[1], pattern)]
    if not found:
        raise CaseError(f"component {pattern}: no match")
    return found


def set_count(lines, name, change):
    start, _ = section(lines, name)
    count = int(lines[start].split()[1])
    lines[start] = f"{name} {count + change} ;\n"


def disconnect(lines, instance, pin):
    """Takes a cell pin off its net; a pin on no net is left as it is."""
    start, end = section(lines, "NETS")
    reference = re.compile(r"\( %s %s \) ?" % (re.escape(instance), re.escape(pin)))
    found = [index for index in range(start, end) if reference.search(lines[index])]
    if len(found) > 1:
        raise CaseError(f"pin {instance} {pin} on {len(found)} nets")
    for index in found:
        lines[index] = reference.sub("", lines[index])


def net_on(lines, instance, pin):
    start, end = section(lines, "NETS")
    reference = "( %s %s )" % (instance, pin)
    index = only([index for index in range(start, end) if reference in lines[index]], f"net of {instance} {pin}")
    while not re.match(r"^\s*- ", lines[index]):
        index -= 1
    return lines[index].split()[1]


def connect(lines, net, instance, pin):
    start, end = section(lines, "NETS")
    head = only([index for index in range(start, end) if re.match(r"^\s*- %s( |$)" % re.escape(net), lines[index])],
                f"net {net}")
    lines[head] = re.sub(r"^(\s*- %s)" % re.escape(net), lambda match: f"{match.group(1)} ( {instance} {pin} )",
                         lines[head].rstrip("\n")) + "\n"


def pin_place_line(lines, name):
    start, end = section(lines, "PINS")
    head = only([index for index in range(start, end) if re.match(r"^\s*- %s \+ NET" % re.escape(name), lines[index])],
                f"pin {name}")
    place = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) .*)$")
    index = only([index for index in range(head, statement_end(lines, head) + 1) if place.match(lines[index])],
                  f"placement of pin {name}")
    return head, index, place.match(lines[index])


def apply(lines, words, micron, die):
    operation, arguments = words[0], words[1:]

    # components
    if operation in ("move", "place"):
        name, x, y = arguments[0], float(arguments[1]), float(arguments[2])
        names = [lines[index].split()[1] for index in components_matching(lines, name)] if "*" in name else [name]
        for name in names:
            index, match = component_line(lines, name)
            new_x, new_y = round(x * micron), round(y * micron)
            if operation == "move":
                new_x, new_y = int(match.group(2)) + new_x, int(match.group(3)) + new_y
            lines[index] = f"{match.group(1)}{new_x} {new_y}{match.group(4)}{match.group(5)}{match.group(6)}\n"
    elif operation == "drop":
        found = components_matching(lines, arguments[0])
        names = [lines[index].split()[1] for index in found]
        for index in reversed(found):
            del lines[index:statement_end(lines, index) + 1]
        set_count(lines, "COMPONENTS", -len(names))
        start, end = section(lines, "NETS")
        for name in names:
            reference = re.compile(r"\( %s \S+ \) ?" % re.escape(name))
            for index in range(start, end):
                lines[index] = reference.sub("", lines[index])
    elif operation == "master":
        name, master = arguments
        index, _ = component_line(lines, name)
        words = lines[index].split(" ")
        position = words.index(name) + 1
        words[position] = master
        lines[index] = " ".join(words)
    elif operation == "rename":
        prefix, replacement = arguments
        pattern = re.compile(r"(?<=[\s(])%s" % re.escape(prefix))
        changed = 0
        for index, line in enumerate(lines):
            lines[index], count = pattern.subn(replacement, line)
            changed += count
        if not changed:
            raise CaseError(f"rename {prefix}: no match")
    elif operation == "orient":
        name, orient = arguments
        index, match = component_line(lines, name)
        lines[index] = f"{match.group(1)}{match.group(2)} {match.group(3)}{match.group(4)}{orient}{match.group(6)}\n"

    # pins
    elif operation == "mirror-pin":
        _, index, match = pin_place_line(lines, arguments[0])
        y = die[1] + die[3] - int(match.group(3))
        lines[index] = f"{match.group(1)}{match.group(2)} {y}{match.group(4)}\n"
    elif operation == "shift-pin":
        _, index, match = pin_place_line(lines, arguments[0])
        x = int(match.group(2)) + round(float(arguments[1]) * micron)
        lines[index] = f"{match.group(1)}{x} {match.group(3)}{match.group(4)}\n"
    elif operation == "drop-pin":
        name = arguments[0]
        head, _, _ = pin_place_line(lines, name)
        del lines[head:statement_end(lines, head) + 1]
        start, _ = section(lines, "PINS")
        count = int(lines[start].split()[1])
        lines[start] = f"PINS {count - 1} ;\n"
        start, end = section(lines, "NETS")
        reference = "( PIN %s ) " % name
        found = [index for index in range(start, end) if reference in lines[index]]
        for index in found:
            lines[index] = lines[index].replace(reference, "")

    # nets
    elif operation == "reconnect":
        instance, pin, net = arguments
        disconnect(lines, instance, pin)
        if net != "-":
            connect(lines, net, instance, pin)
    elif operation == "splice":
        instance, pin, cell, cell_input, cell_output = arguments
        net = net_on(lines, instance, pin)
        disconnect(lines, instance, pin)
        disconnect(lines, cell, cell_input)
        connect(lines, net, cell, cell_input)
        disconnect(lines, cell, cell_output)
        _, end = section(lines, "NETS")
        lines.insert(end, f"    - {cell}_{cell_output} ( {cell} {cell_output} ) ( {instance} {pin} ) + USE SIGNAL ;\n")
        set_count(lines, "NETS", 1)
    elif operation == "route":
        name, layer = arguments
        start, end = section(lines, "NETS")
        head = only([index for index in range(start, end) if re.match(r"^\s*- %s " % re.escape(name), lines[index])],
                    f"net {name}")
        last = statement_end(lines, head)
        x, y = (die[0] + die[2]) // 2, (die[1] + die[3]) // 2
        lines[last] = re.sub(r"\s*;\s*$", f"\n      + ROUTED {layer} ( {x} {y} ) ( {x + 1000} * ) ;\n", lines[last])
    else:
        raise CaseError(f"unknown edit '{operation}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.def_file, encoding="utf-8") as handle:
            lines = handle.readlines()
        text = "".join(lines[:200])
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise CaseError("no UNITS or DIEAREA in the first lines")
        micron = int(units.group(1))
        die = [int(value) for value in die.groups()]
        edits = 0
        with open(args.case, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#") or words[0] == "expect":
                    continue
                apply(lines, words, micron, die)
                edits += 1
        if not edits:
            raise CaseError("the case has no edit")
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.writelines(lines)
    except (OSError, ValueError, IndexError, CaseError) as error:
        print(f"edit_def: {args.case}: {error}")
        return 1
    print(f"edit_def: {args.case}: {edits} edits, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
