#!/usr/bin/env python3
# ==================================================================
# tile_area.py
# Tile cell area by unit, class and flavour
# ==================================================================
"""Cell area of the tile by unit, cell class and threshold flavour, and
the worst setup slack of each unit.

A cell named inside a unit (u_config.g_beam[0].focus_value[3]) belongs
to it. A cell of the synthesizer or of the layout belongs to the units
whose registers or outputs its fan-out reaches: one unit takes it, two
or more leave it shared. Every master must fall into a class and have a
LEF view, and every endpoint line of the timing report must be read.
"""

import argparse
import re
import sys
from collections import defaultdict

import netlist
from cell_classes import InputError as DefError
from cell_classes import read_def
from check_floorplan import read_cell_sizes

MASTER = re.compile(r"^([A-Z0-9_]+?)(x[0-9p]+f?|x[0-9]+b|x[0-9p]+DC)?_ASAP7_75t_(L|SL|R|SRAM)$")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

# Classes in table order; a function takes the first that matches.
CLASSES = [
    ("scan flops", r"SDF[HL]"),
    ("flops", r"(DFF|ASYNC_DFF)\w*"),
    ("latches", r"D[HL]L"),
    ("clock gates", r"ICG\w*"),
    ("full adders and majority", r"(FA|MAJ|MAJI)"),
    ("half adders", r"HA"),
    ("XOR and XNOR", r"X(N)?OR\d"),
    ("inverters and buffers", r"(INV|BUF|CKINVDC)"),
    ("delay cells", r"HB\d"),
    ("AND and OR", r"(AND|OR)\d"),
    ("NAND and NOR", r"(NAND|NOR)\d"),
    ("AO, OA, AOI and OAI", r"(AOI?|OAI?)\d+|A2O1A1(O1)?I|O2A1O1I"),
    ("tie cells", r"TIE(HI|LO)"),
    ("taps", r"TAPCELL\w*"),
    ("fill and decap", r"(FILLER|DECAP)\w*"),
]
SEQUENTIAL = {"scan flops", "flops", "latches"}
PHYSICAL = {"taps", "fill and decap"}

UNIT = re.compile(r"(?:^|\.)(u_[A-Za-z0-9_]+)")
OWN = "rbf_tile"
SHARED = "shared"
UNLOADED = "no load"
SPARE = re.compile(r"^spare_")

# An endpoint line of a report in the timer's end format
ENDPOINT = re.compile(r"^(\S+)(?: \(([^)]*)\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


class InputError(Exception):
    pass


def split_master(master):
    match = MASTER.match(master)
    if not match:
        raise InputError(f"master {master}: not a cell of the kit's libraries")
    function, flavour = match.group(1), FLAVOURS[match.group(3)]
    for name, pattern in CLASSES:
        if re.fullmatch(pattern, function):
            return name, flavour
    raise InputError(f"master {master}: function {function} fits no cell class")


def scan_twins(platform):
    # Plain flop to scan twin, as the floorplan counts the outline
    with open(platform, encoding="utf-8") as handle:
        match = re.search(r"set\s+scan_swaps\s+\{([^}]*)\}", handle.read())
    if not match:
        raise InputError(f"{platform}: no scan_swaps list")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise InputError(f"{platform}: scan_swaps is not a list of pairs")
    return dict(zip(words[0::2], words[1::2]))


def unit_of(name):
    match = UNIT.search(name)
    return match.group(1) if match else OWN


class Design:
    """Cells of one netlist with their masters, class and unit."""

    def __init__(self, path, sizes, pins):
        modules = netlist.read(path)
        if len(modules) != 1:
            raise InputError(f"netlist {path}: {len(modules)} modules, a flat netlist has one")
        module = next(iter(modules.values()))
        if not module.instances:
            raise InputError(f"netlist {path}: no cell found")
        self.path = path
        self.masters = {}
        self.classes = {}
        self.flavours = {}
        self.area = {}
        drivers = defaultdict(list)
        readers = defaultdict(list)
        for master, name, connections in module.instances:
            name = name.lstrip("\\")
            cell_class, flavour = split_master(master)
            if master not in sizes:
                raise InputError(f"netlist {path}: master {master} of {name} has no LEF view")
            width, height = sizes[master]
            self.masters[name] = master
            self.classes[name] = cell_class
            self.flavours[name] = flavour
            self.area[name] = width * height
            for pin, nets in connections.items():
                direction = pins.get(master, {}).get(pin, {}).get("direction")
                if direction is None:
                    raise InputError(f"netlist {path}: pin {pin} of {master} has no direction in LEF")
                for net in nets:
                    if net.startswith("1'b"):
                        continue
                    if direction == "OUTPUT":
                        drivers[net].append(name)
                    else:
                        readers[net].append(name)
        alias = {}
        for left, right in module.assigns:
            if not right.startswith("1'b"):
                alias[left] = right
        self.fanout = defaultdict(set)
        self.port_loads = set()
        outputs = {bit for port, kind in module.directions.items() if kind == "output" for bit in module.bits(port)}
        for net in set(drivers) | set(readers):
            for driver in drivers.get(net, []):
                self.fanout[driver].update(readers.get(net, []))
        for left, right in alias.items():
            for driver in drivers.get(right, []):
                self.fanout[driver].update(readers.get(left, []))
                if left in outputs:
                    self.port_loads.add(driver)
        for net in outputs:
            for driver in drivers.get(net, []):
                self.port_loads.add(driver)
        self.units = self.assign_units()

    def assign_units(self):
        # Named cells by their name; the rest by the units that their
        # fan-out reaches, through every cell that is not a register.
        named = {}
        for name, cell_class in self.classes.items():
            match = UNIT.search(name)
            if cell_class in SEQUENTIAL:
                named[name] = unit_of(name)
            elif match:
                named[name] = match.group(1)
        reach = {}
        for start in self.classes:
            if start in reach or self.classes[start] in SEQUENTIAL:
                continue
            stack = [(start, False)]
            while stack:
                cell, expanded = stack.pop()
                if cell in reach:
                    continue
                loads = [load for load in self.fanout.get(cell, ()) if self.classes[load] not in SEQUENTIAL]
                if not expanded:
                    stack.append((cell, True))
                    stack.extend((load, False) for load in loads if load not in reach)
                    continue
                found = set()
                for load in self.fanout.get(cell, ()):
                    if self.classes[load] in SEQUENTIAL:
                        found.add(named[load])
                    else:
                        found |= reach.get(load, set())
                if cell in self.port_loads:
                    found.add(OWN)
                reach[cell] = found
        units = {}
        for name, cell_class in self.classes.items():
            if cell_class in PHYSICAL:
                units[name] = "physical"
            elif name in named:
                units[name] = named[name]
            elif SPARE.match(name):
                units[name] = "spare cells"
            elif len(reach[name]) == 1:
                units[name] = next(iter(reach[name]))
            elif reach[name]:
                units[name] = SHARED
            else:
                units[name] = UNLOADED
        return units


def physical_cells(def_path, design, sizes):
    # Taps, fill and decaps from the DEF; every other component must be
    # a cell of the routed netlist.
    cells = []
    for name, master in read_def(def_path).items():
        cell_class, flavour = split_master(master)
        if name in design.masters:
            continue
        if cell_class in PHYSICAL:
            if master not in sizes:
                raise InputError(f"DEF {def_path}: master {master} has no LEF view")
            width, height = sizes[master]
            cells.append((name, master, cell_class, flavour, width * height))
        elif name not in design.masters:
            raise InputError(f"DEF {def_path}: component {name} ({master}) is not in {design.path}")
    if not cells:
        raise InputError(f"DEF {def_path}: no tap or filler, not a routed layout")
    return cells


def read_endpoints(path):
    slacks = {}
    header = False
    setup = False
    dashes = False
    with open(path, encoding="utf-8") as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip()
            if re.match(r"^(max|min)_delay/", line):
                setup = line.startswith("max_delay/setup")
                header |= setup
                dashes = False
                continue
            if not setup:
                continue
            if line.startswith("----"):
                dashes = True
                continue
            if not dashes or not line.strip():
                continue
            match = ENDPOINT.match(line)
            if not match:
                raise InputError(f"timing {path}: line {number} unparsed: {line}")
            pin = match.group(1)
            unit = unit_of(pin.rsplit("/", 1)[0]) if "/" in pin else OWN
            slack = float(match.group(5))
            if unit not in slacks or slack < slacks[unit][0]:
                slacks[unit] = (slack, pin)
    if not header:
        raise InputError(f"timing {path}: no max_delay/setup section")
    if not slacks:
        raise InputError(f"timing {path}: no endpoint in the setup section")
    return slacks


def tally(rows, key, area):
    count, total = rows.get(key, (0, 0.0))
    rows[key] = (count + 1, total + area)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--platform", default="flow/common/platform.tcl", help="holds the scan_swaps list")
    parser.add_argument("--synth", help="synthesized netlist; flops count at their scan twin's size")
    parser.add_argument("--routed", help="routed netlist")
    parser.add_argument("--def", dest="layout", help="routed DEF, for taps and fill")
    parser.add_argument("--timing", help="setup endpoints at SS in the timer's end format, every endpoint")
    parser.add_argument("--output", help="also write the tables here")
    args = parser.parse_args()
    if not args.synth and not args.routed:
        parser.error("give --synth, --routed or both")
    if bool(args.routed) != bool(args.layout):
        parser.error("--routed and --def go together")

    lines = []
    try:
        sizes, _, _, pins = read_cell_sizes(args.lef)
        twins = scan_twins(args.platform)
        columns = []
        if args.synth:
            design = Design(args.synth, sizes, pins)
            cells = []
            for name, master in design.masters.items():
                area = design.area[name]
                if master in twins:
                    width, height = sizes[twins[master]]
                    area = width * height
                cells.append((name, design.units[name], design.classes[name], design.flavours[name], area))
            columns.append(("scan netlist", cells))
        if args.routed:
            design = Design(args.routed, sizes, pins)
            cells = [(name, design.units[name], design.classes[name], design.flavours[name], design.area[name])
                     for name in design.masters]
            for name, master, cell_class, flavour, area in physical_cells(args.layout, design, sizes):
                cells.append((name, "physical", cell_class, flavour, area))
            columns.append(("routed", cells))
        slacks = read_endpoints(args.timing) if args.timing else {}
    except (InputError, DefError, OSError, ValueError) as error:
        print(f"tile_area: FAIL {error}")
        return 1

    def table(title, key, order):
        tables = []
        for _, cells in columns:
            rows = {}
            for cell in cells:
                tally(rows, key(cell), cell[4])
            tables.append(rows)
        keys = [name for name in order if any(name in rows for rows in tables)]
        keys += sorted({name for rows in tables for name in rows} - set(keys))
        head = f"{title:<26}"
        for name, _ in columns:
            head += f" {name + ' cells':>20} {'um2':>9} {'%':>6}"
        if title == "unit" and slacks:
            head += f" {'worst setup ps':>15}"
        lines.append(head)
        for name in keys:
            line = f"{name:<26}"
            for rows in tables:
                count, area = rows.get(name, (0, 0.0))
                total = sum(value for _, value in rows.values())
                line += f" {count:>20} {area:>9.1f} {100.0 * area / total:>6.2f}"
            if title == "unit" and slacks:
                line += f" {slacks[name][0]:>15.1f}" if name in slacks else f" {'-':>15}"
            lines.append(line)
        line = f"{'total':<26}"
        for rows in tables:
            line += f" {sum(count for count, _ in rows.values()):>20} {sum(area for _, area in rows.values()):>9.1f} {100.0:>6.2f}"
        lines.append(line)
        if any(cell[2] in PHYSICAL for _, cells in columns for cell in cells):
            line = f"{'less taps and fill':<26}"
            for _, cells in columns:
                placed = [cell[4] for cell in cells if cell[2] not in PHYSICAL]
                line += f" {len(placed):>20} {sum(placed):>9.1f} {'':>6}"
            lines.append(line)
        lines.append("")

    units = sorted({cell[1] for _, cells in columns for cell in cells if cell[1].startswith("u_")})
    table("unit", lambda cell: cell[1], [OWN] + units + [SHARED, "spare cells", UNLOADED, "physical"])
    table("class", lambda cell: cell[2], [name for name, _ in CLASSES])
    table("flavour", lambda cell: cell[3], list(FLAVOURS.values()))
    for unit in sorted(set(slacks) - {cell[1] for _, cells in columns for cell in cells}):
        lines.append(f"endpoints of {unit} without cells, worst setup {slacks[unit][0]:.1f} ps at {slacks[unit][1]}")
    if slacks:
        worst = min(slacks.values())
        lines.append(f"worst setup {worst[0]:.1f} ps at {worst[1]}")

    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
