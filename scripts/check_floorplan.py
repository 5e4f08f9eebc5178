#!/usr/bin/env python3
# ==================================================================
# check_floorplan.py
# Placed DEF against the floorplan and scan targets
# ==================================================================
"""Hold a placed DEF of the tile or the top to the floorplan and scan targets.

The level follows from the design named in the settings. Exit 1 on any
fault, also when a file can't be read.
"""

import argparse
import glob
import math
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
REPEATERS = ("BUF", "INV", "HB", "CKINV")
CLOCK_REPEATERS = ("BUF", "INV", "HB", "CKINV")

# Top targets of the specification
TILE_ROWS        = 4
TILE_COLUMNS     = 2
RAMS_PER_TILE    = 2
CHANNEL_LIMIT    = 12.0
TOP_ROUTING      = "M7"
TOP_SUPPLY       = ("M8", "M9")
TILE_ROUTING     = "M6"
CHAIN_COUNT      = 20
CHAINS_PER_TILE  = 2
TOP_CHAINS       = {"core_clk": 3, "cmd_clk": 1}
SOUTH_PORTS      = ("elem_*", "core_clk", "core_rst_n")
NORTH_PORTS      = ("smp_*", "cmd_*")
CLOCK_PIN        = "core_clk"
# The command receiver's spare flop is on its own clock
SPARE_CLOCKS     = {"spare_receiver": "cmd_clk"}

# Orientations of the floorplan by column (0 west, 1 east) and, for
# the SRAMs, by macro. Macro 0 of each pair is flipped so that bit 0
# of both macros sits nearest the tile's middle.
TILE_ORIENT = {0: "N", 1: "FN"}
RAM_ORIENT  = {(0, 0): "FS", (0, 1): "N", (1, 0): "S", (1, 1): "FN"}
TILE_FACING = {0: "east", 1: "west"}
RAM_FACING  = {0: "west", 1: "east"}


def read_settings(path):
    settings = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_cell_sizes(lef_paths):
    """Size and class of every macro, the pins and layers of each block,
    and the direction and use of every macro's pins."""
    sizes, classes, blocks, pins = {}, {}, {}, {}
    for path in lef_paths:
        with open(path, encoding="utf-8") as handle:
            macro = None
            pin = None
            use = "SIGNAL"
            layer = None
            port = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if macro and words[0] == "PIN" and len(words) >= 2:
                    port = pins.setdefault(macro, {}).setdefault(words[1], {"direction": None, "use": "SIGNAL"})
                elif words[0] == "OBS" or (words[0] == "END" and len(words) >= 2):
                    port = None
                elif port is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                    port[words[0].lower()] = words[1]
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin, layer, port = words[1], None, None, None
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = words[1]
                    if words[1] == "BLOCK":
                        blocks[macro] = {"pins": [], "layers": set()}
                elif macro in blocks:
                    if words[0] == "PIN" and len(words) >= 2:
                        pin, use, layer = words[1], "SIGNAL", None
                    elif words[0] == "OBS":
                        pin, layer = None, None
                    elif words[0] == "USE" and len(words) >= 2:
                        use = words[1]
                    elif words[0] == "LAYER" and len(words) >= 2:
                        layer = words[1]
                        blocks[macro]["layers"].add(layer)
                    elif words[0] == "RECT" and pin and len(words) >= 5:
                        rect = tuple(float(value) for value in words[1:5])
                        blocks[macro]["pins"].append((pin, use, layer, rect))
    return sizes, classes, blocks, pins


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["micron"] = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no DIEAREA")
    design["die"] = [int(value) for value in die.groups()]

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    design["rows"] = [(site, int(x), int(y), int(count), int(step)) for site, x, y, count, _, step, _ in rows]

    design["components"] = []
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"].append({
            "name": words[1], "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0, "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else ""})

    design["pins"] = []
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        special = "+ SPECIAL" in statement or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement) is not None
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        design["pins"].append({
            "name": words[1], "special": special,
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "reach": max(abs(int(value)) for value in layer.groups()[1:]) if layer else 0,
            "x": int(place.group(2)) if place else None, "y": int(place.group(3)) if place else None})

    design["blockages"] = []
    block = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if block:
        for statement in block.group(1).split(";"):
            if "PLACEMENT" in statement:
                for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    design["blockages"].append([int(value) for value in rect])

    design["nets"] = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        design["nets"][name] = {"pins": connections, "layers": layers}
    design["special_layers"] = set()
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", special.group(1)))
    return design


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def upper_layer(span):
    """The upper end of a layer range such as M2-M7."""
    return span.split("-")[-1]


def check(design, settings, sizes, classes, plan, want_chains):
    faults = []
    micron = design["micron"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    # core and utilisation
    if not design["rows"]:
        return ["no placement rows"]
    row_height = None
    core = [None, None, None, None]
    for site, x, y, count, step in design["rows"]:
        height = sizes.get(site, (0, 0.27))[1] * micron
        row_height = height
        right = x + count * step
        core = [x if core[0] is None else min(core[0], x), y if core[1] is None else min(core[1], y),
                right if core[2] is None else max(core[2], right),
                y + height if core[3] is None else max(core[3], y + height)]
    core_width = (core[2] - core[0]) / micron
    core_height = (core[3] - core[1]) / micron
    cell_area = 0.0
    for component in design["components"]:
        master = component["master"]
        if master not in sizes:
            faults.append(f"cell {component['name']} of unknown master {master}")
            continue
        if classes.get(master) == "BLOCK":
            faults.append(f"macro {component['name']} ({master}) where the plan has none")
            continue
        if not master.startswith(PHYSICAL):
            cell_area += sizes[master][0] * sizes[master][1]
    utilisation = 100.0 * cell_area / (core_width * core_height)
    target = 100.0 * float(settings["core_utilisation"])
    low = target - float(settings.get("check_utilisation_below", 2.0))
    high = target + float(settings.get("check_utilisation_above", 8.0))
    print(f"core {core_width:.3f} x {core_height:.3f} um, cells {cell_area:.1f} um2, utilisation {utilisation:.2f}% "
          f"(target {target:.0f}%, allowed {low:.0f} to {high:.0f}%)")
    if not low <= utilisation <= high:
        faults.append(f"utilisation {utilisation:.2f}% outside {low:.0f} to {high:.0f}%")
    aspect = core_width / core_height
    wanted = float(settings["aspect_ratio"])
    print(f"aspect {aspect:.3f} (target {wanted:.3f})")
    if abs(aspect - wanted) > 0.03 * wanted:
        faults.append(f"aspect ratio {aspect:.3f}, not {wanted:.3f}")

    # cells inside the core and out of keep-outs
    outside = 0
    blocked = 0
    unplaced = 0
    for component in design["components"]:
        master = component["master"]
        if master not in sizes:
            continue
        if component["status"] == "UNPLACED":
            unplaced += 1
            continue
        width, height = sizes[master]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = [component["x"], component["y"], component["x"] + width * micron, component["y"] + height * micron]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] + 1 or box[3] > core[3] + 1:
            outside += 1
        for blockage in design["blockages"]:
            if box[0] < blockage[2] and box[2] > blockage[0] and box[1] < blockage[3] and box[3] > blockage[1]:
                blocked += 1
                break
    print(f"cells {len(design['components'])}, unplaced {unplaced}, outside the core {outside}, "
          f"in keep-outs {blocked} (of {len(design['blockages'])})")
    if unplaced or outside or blocked:
        faults.append(f"{unplaced} unplaced cells, {outside} outside the core, {blocked} in keep-outs")

    # pins
    side = settings["pin_side"]
    pin_layer = settings["pin_layer"]
    power_layer = settings["power_pin_layer"]
    wrong = []
    for pin in design["pins"]:
        if pin["x"] is None:
            wrong.append(f"{pin['name']} unplaced")
            continue
        if pin["special"]:
            if pin["layer"] != power_layer:
                wrong.append(f"{pin['name']} on {pin['layer']}, not {power_layer}")
            continue
        edges = {"east": abs(pin["x"] - die_x1), "west": abs(pin["x"] - die_x0),
                 "north": abs(pin["y"] - die_y1), "south": abs(pin["y"] - die_y0)}
        if edges[side] > pin["reach"] + 1:
            wrong.append(f"{pin['name']} not on the {side} edge")
        elif pin["layer"] != pin_layer:
            wrong.append(f"{pin['name']} on {pin['layer']}, not {pin_layer}")
    signal_pins = sum(1 for pin in design["pins"] if not pin["special"])
    print(f"signal pins {signal_pins}, off the {side} edge or layer {pin_layer}: {len(wrong)}")
    faults.extend(f"pin {text}" for text in wrong[:10])
    if len(wrong) > 10:
        faults.append(f"and {len(wrong) - 10} more pins")

    # routing layers
    top = settings["top_layer"]
    above = sorted({layer for net in design["nets"].values() for layer in net["layers"]
                    if layer_index(layer) > layer_index(top)} |
                   {layer for layer in design["special_layers"] if layer_index(layer) > layer_index(top)} |
                   {pin["layer"] for pin in design["pins"] if pin["layer"] and layer_index(pin["layer"]) > layer_index(top)})
    print(f"layers above {top}: {', '.join(above) if above else 'none'}")
    if above:
        faults.append(f"wires or pins on {', '.join(above)}, above {top}")

    # scan chains
    seen = None
    if want_chains:
        chain_faults, seen = check_chains(design)
        faults.extend(chain_faults)

    # spare cells
    spares, spare_faults = check_spares(design, settings, plan, seen)
    faults.extend(spare_faults)
    faults.extend(check_tile_spares(design, settings, sizes, classes, spares))
    return faults


def check_chains(design):
    faults, chains, seen = trace_chains(design, set())
    if not chains:
        return faults, seen
    masters = {component["name"]: component["master"] for component in design["components"]}
    lengths = []
    for chain in chains:
        lengths.append(len(chain["flops"]))
        print(f"chain {chain['input']} -> {chain['output']}: {len(chain['flops'])} flops")
    missing = sum(1 for name, master in masters.items() if master.startswith("SDF") and name not in seen)
    if missing:
        faults.append(f"{missing} scan flops in no chain")
    if lengths and max(lengths) - min(lengths) > max(1, max(lengths) // 100):
        faults.append(f"chains unbalanced: {min(lengths)} to {max(lengths)} flops")
    return faults, seen


def trace_chains(design, blocks):
    """Follows each scan_in port through scan flops and block scan pins
    to its scan_out port. Returns the faults, the chains and the flops
    that were met."""
    faults = []
    masters = {component["name"]: component["master"] for component in design["components"]}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    net_of = {}
    readers = {}
    repeaters = {}
    port_net = {}
    for name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                port_net[pin] = name
                continue
            net_of[(instance, pin)] = name
            if pin == "SI" or (masters.get(instance) in blocks and pin.startswith("scan_in")):
                readers.setdefault(name, []).append((instance, pin))
            elif pin == "A" and masters.get(instance, "").startswith(REPEATERS):
                repeaters.setdefault(name, []).append(instance)
    inputs = sorted((port for port in port_net if port.startswith("scan_in")), key=natural)
    if not inputs:
        return ["no scan_in port is connected: the chains are not stitched"], [], set()
    seen = set()
    stages = set()
    chains = []
    for port in inputs:
        output = port.replace("scan_in", "scan_out")
        net = port_net[port]
        chain = {"input": port, "output": output, "flops": [], "blocks": [], "complete": False}
        while True:
            tree = repeater_tree(net, design, repeaters, net_of)
            hits = [hit for branch in tree for hit in readers.get(branch, [])
                    if hit[1] != "SI" or hit[0] in scan_flops]
            ports = [pin for branch in tree for instance, pin in design["nets"][branch]["pins"] if instance == "PIN"]
            if output in ports and not hits:
                chain["complete"] = True
                break
            if len(hits) != 1:
                faults.append(f"chain from {port} stops at net {net} after {len(chain['flops'])} flops "
                              f"({len(hits)} SI readers)")
                break
            instance, pin = hits[0]
            if (instance, pin) in stages:
                faults.append(f"chain from {port} meets {instance} a second time")
                break
            stages.add((instance, pin))
            if pin == "SI":
                seen.add(instance)
                chain["flops"].append(instance)
                following = (instance, "QN")
            else:
                chain["blocks"].append((instance, pin))
                following = (instance, pin.replace("scan_in", "scan_out"))
            net = net_of.get(following)
            if net is None:
                faults.append(f"chain from {port} ends at {instance}, whose {following[1]} drives nothing")
                break
        chains.append(chain)
    return faults, chains, seen


def repeater_tree(net, design, repeaters, net_of):
    """The net and all nets behind buffers and inverters that repair put on it."""
    tree = [net]
    for current in tree:
        for stage in repeaters.get(current, []):
            following = net_of.get((stage, "Y"))
            if following is not None and following not in tree and len(tree) < 256:
                tree.append(following)
    return tree


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------

def um(value, micron):
    return value / micron


def block_box(component, sizes, micron):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"],
            component["x"] + round(width * micron), component["y"] + round(height * micron)]


def placed_side(side, orient):
    """Where an edge of the master lands in the given orientation."""
    swap = {"west": "east", "east": "west", "north": "south", "south": "north"}
    if orient not in ("N", "S", "FN", "FS"):
        return None
    if side in ("west", "east") and orient in ("FN", "S"):
        return swap[side]
    if side in ("north", "south") and orient in ("FS", "S"):
        return swap[side]
    return side


def master_pin_side(block, size):
    """The one edge of the master that carries every signal pin, or None."""
    width, height = size
    sides = set()
    for _, use, _, (x0, y0, x1, y1) in block["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        touching = [side for side, hit in (("west", x0 <= 1e-3), ("east", x1 >= width - 1e-3),
                                           ("south", y0 <= 1e-3), ("north", y1 >= height - 1e-3)) if hit]
        sides.add(touching[0] if len(touching) == 1 else "inside")
    return sides.pop() if len(sides) == 1 else None


def matches(name, patterns):
    return any(name.startswith(pattern[:-1]) if pattern.endswith("*") else name == pattern for pattern in patterns)


def overlaps(box, other):
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


def check_top(design, settings, tile_settings, sizes, classes, blocks, plan, want_chains):
    faults = []
    micron = design["micron"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    margin = round(float(settings["die_margin"]) * micron)
    core = [die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin]
    centre_x = (die_x0 + die_x1) / 2.0
    tile_master = settings["tile_master"]
    ram_master = settings["ram_master"]
    print(f"die {um(die_x1 - die_x0, micron):.3f} x {um(die_y1 - die_y0, micron):.3f} um, "
          f"core margin {um(margin, micron):.3f} um")
    for master in (tile_master, ram_master):
        if master not in sizes or master not in blocks:
            raise ValueError(f"no abstract of {master} among the LEF files")

    # tiles and SRAMs by patch
    tiles, rams = {}, {}
    for component in design["components"]:
        master = component["master"]
        if master not in sizes:
            faults.append(f"cell {component['name']} of unknown master {master}")
            continue
        if classes.get(master) != "BLOCK":
            continue
        tile = re.fullmatch(r"u_tile_(\d+)", component["name"])
        ram = re.match(r"u_ram_p(\d+)_m(\d+)\b", component["name"])
        if master == tile_master and tile:
            tiles[int(tile.group(1))] = component
        elif master == ram_master and ram:
            rams[(int(ram.group(1)), int(ram.group(2)))] = component
        else:
            faults.append(f"macro {component['name']} ({master}) where the plan has none")
    patches = range(TILE_ROWS * TILE_COLUMNS)
    if sorted(tiles) != list(patches):
        faults.append(f"tiles {sorted(tiles)}, not u_tile_0 to u_tile_{patches[-1]}")
    wanted_rams = [(patch, macro) for patch in patches for macro in range(RAMS_PER_TILE)]
    if sorted(rams) != wanted_rams:
        faults.append(f"{len(rams)} SRAMs of {ram_master}, not {len(wanted_rams)} (u_ram_p0_m0 to "
                      f"u_ram_p{patches[-1]}_m{RAMS_PER_TILE - 1})")
    for component in list(tiles.values()) + list(rams.values()):
        if component["status"] == "UNPLACED":
            faults.append(f"{component['name']} unplaced")
    boxes = {component["name"]: block_box(component, sizes, micron)
             for component in list(tiles.values()) + list(rams.values())}

    # tile columns and rows
    tile_side = master_pin_side(blocks[tile_master], sizes[tile_master])
    ram_side = master_pin_side(blocks[ram_master], sizes[ram_master])
    if tile_side is None or ram_side is None:
        faults.append(f"pins of {tile_master} or {ram_master} not on one edge of the master")
    for patch, component in sorted(tiles.items()):
        column, row = patch % TILE_COLUMNS, patch // TILE_COLUMNS
        box = boxes[component["name"]]
        facing = placed_side(tile_side, component["orient"]) if tile_side else None
        print(f"tile {component['name']:10s} row {row} {('west', 'east')[column]} column, {component['orient']:2s} "
              f"at ({um(box[0], micron):.3f}, {um(box[1], micron):.3f}), pins facing {facing}")
        if component["orient"] != TILE_ORIENT[column]:
            faults.append(f"{component['name']} in {component['orient']}, not {TILE_ORIENT[column]}")
        if facing != TILE_FACING[column]:
            faults.append(f"{component['name']} pins facing {facing}, not {TILE_FACING[column]} to the spine")
        if (column == 0 and box[2] > centre_x) or (column == 1 and box[0] < centre_x):
            faults.append(f"{component['name']} not in the {('west', 'east')[column]} column")
    for column in range(TILE_COLUMNS):
        members = [tiles[patch] for patch in patches if patch in tiles and patch % TILE_COLUMNS == column]
        places = sorted({component["x"] for component in members})
        if len(places) > 1:
            faults.append(f"{('west', 'east')[column]} column not aligned: x from {um(places[0], micron):.3f} "
                          f"to {um(places[-1], micron):.3f} um")
    previous = None
    for row in range(TILE_ROWS):
        members = [tiles[patch] for patch in range(row * TILE_COLUMNS, (row + 1) * TILE_COLUMNS) if patch in tiles]
        heights = sorted({component["y"] for component in members})
        if len(heights) > 1:
            faults.append(f"row {row} not aligned: " +
                          ", ".join(f"{component['name']} at y {um(component['y'], micron):.3f}"
                                    for component in members))
        if previous is not None and heights and heights[0] <= previous:
            faults.append(f"row {row} not north of row {row - 1}: rows out of patch order")
        previous = heights[-1] if heights else previous

    # channels between tiles
    print(f"channels, limit {CHANNEL_LIMIT:.1f} um:")
    for column in range(TILE_COLUMNS):
        members = sorted(((boxes[tiles[patch]["name"]], tiles[patch]["name"]) for patch in patches
                          if patch in tiles and patch % TILE_COLUMNS == column), key=lambda member: member[0][1])
        gaps = []
        for (lower, lower_name), (upper, upper_name) in zip(members, members[1:]):
            gap = um(upper[1] - lower[3], micron)
            gaps.append(f"{gap:.3f}")
            if gap < 0:
                faults.append(f"{upper_name} overlaps {lower_name} by {-gap:.3f} um")
            elif gap > CHANNEL_LIMIT:
                faults.append(f"channel between {lower_name} and {upper_name} {gap:.3f} um, above "
                              f"{CHANNEL_LIMIT:.1f} um")
        print(f"  {('west', 'east')[column]} column between rows: {', '.join(gaps)} um")
    strip = round(float(settings["spine_strip"]) * micron)
    spine_west = max((boxes[tiles[patch]["name"]][2] for patch in tiles if patch % 2 == 0), default=None)
    spine_east = min((boxes[tiles[patch]["name"]][0] for patch in tiles if patch % 2 == 1), default=None)
    for patch, component in sorted(tiles.items()):
        pair = [boxes[rams[(patch, macro)]["name"]] for macro in range(RAMS_PER_TILE) if (patch, macro) in rams]
        if not pair:
            continue
        box = boxes[component["name"]]
        if patch % 2 == 0:
            to_ram = min(ram[0] for ram in pair) - box[2]
        else:
            to_ram = box[0] - max(ram[2] for ram in pair)
        channel = um(to_ram - strip, micron)
        print(f"  {component['name']} to the spine strip {channel:.3f} um (tile to its SRAM pair "
              f"{um(to_ram, micron):.3f} um, strip {um(strip, micron):.3f} um)")
        if channel < 0:
            faults.append(f"{component['name']} reaches {-channel:.3f} um into its spine strip")
        elif channel > CHANNEL_LIMIT:
            faults.append(f"channel between {component['name']} and the spine {channel:.3f} um, above "
                          f"{CHANNEL_LIMIT:.1f} um")

    # SRAMs in the spine
    for (patch, macro), component in sorted(rams.items()):
        column = patch % 2
        box = boxes[component["name"]]
        facing = placed_side(ram_side, component["orient"]) if ram_side else None
        wanted = RAM_ORIENT[(column, macro)]
        print(f"SRAM {component['name']:22s} {component['orient']:2s} at ({um(box[0], micron):.3f}, "
              f"{um(box[1], micron):.3f}), pins facing {facing}")
        if component["orient"] != wanted:
            faults.append(f"{component['name']} in {component['orient']}, not {wanted}")
        if facing != RAM_FACING[column]:
            faults.append(f"{component['name']} pins facing {facing}, not {RAM_FACING[column]} to its tile")
        if spine_west is not None and spine_east is not None and (box[0] < spine_west or box[2] > spine_east):
            faults.append(f"{component['name']} outside the spine")
        if (column == 0 and box[2] > centre_x) or (column == 1 and box[0] < centre_x):
            faults.append(f"{component['name']} not in the spine's {('west', 'east')[column]} half")
        if patch in tiles:
            tile = boxes[tiles[patch]["name"]]
            if box[1] < tile[1] or box[3] > tile[3]:
                faults.append(f"{component['name']} outside the row of u_tile_{patch}")
        if macro > 0 and (patch, macro - 1) in rams and box[1] < boxes[rams[(patch, macro - 1)]["name"]][3]:
            faults.append(f"{component['name']} not north of macro {macro - 1}")
    west_pairs = [boxes[component["name"]] for (patch, _), component in rams.items() if patch % 2 == 0]
    east_pairs = [boxes[component["name"]] for (patch, _), component in rams.items() if patch % 2 == 1]
    if spine_west is not None and spine_east is not None and west_pairs and east_pairs:
        print(f"spine {um(spine_east - spine_west, micron):.3f} um wide, centre channel "
              f"{um(min(box[0] for box in east_pairs) - max(box[2] for box in west_pairs), micron):.3f} um")

    # keep-outs
    halos = {tile_master: round(float(settings["tile_halo"]) * micron),
             ram_master: round(float(settings["ram_halo"]) * micron)}
    kept = {tile_master: 0, ram_master: 0}
    for component in list(tiles.values()) + list(rams.values()):
        box = boxes[component["name"]]
        halo = halos[component["master"]]
        wanted = [max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                  min(box[2] + halo, core[2]), min(box[3] + halo, core[3])]
        if any(blockage[0] <= wanted[0] + 1 and blockage[1] <= wanted[1] + 1 and
               blockage[2] >= wanted[2] - 1 and blockage[3] >= wanted[3] - 1 for blockage in design["blockages"]):
            kept[component["master"]] += 1
        else:
            faults.append(f"no placement blockage covers {component['name']} and its "
                          f"{um(halo, micron):.3f} um halo")
    outside = blocked = covering = unplaced = 0
    block_boxes = list(boxes.values())
    for component in design["components"]:
        master = component["master"]
        if master not in sizes or classes.get(master) == "BLOCK":
            continue
        if component["status"] == "UNPLACED":
            unplaced += 1
            continue
        box = block_box(component, sizes, micron)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] + 1 or box[3] > core[3] + 1:
            outside += 1
        if any(overlaps(box, other) for other in block_boxes):
            covering += 1
        if any(overlaps(box, blockage) for blockage in design["blockages"]):
            blocked += 1
    print(f"keep-outs {len(design['blockages'])}: tiles with {um(halos[tile_master], micron):.3f} um halo "
          f"{kept[tile_master]} of {len(tiles)}, SRAMs with {um(halos[ram_master], micron):.3f} um halo "
          f"{kept[ram_master]} of {len(rams)}")
    print(f"standard cells {sum(1 for c in design['components'] if classes.get(c['master']) != 'BLOCK')}, "
          f"unplaced {unplaced}, outside the core {outside}, over a tile or SRAM {covering}, in keep-outs {blocked}")
    if unplaced or outside or covering or blocked:
        faults.append(f"{unplaced} unplaced cells, {outside} outside the core, {covering} over a tile or SRAM, "
                      f"{blocked} in keep-outs")

    # pins by edge
    pin_layer = settings["pin_layer"]
    power_layer = settings["power_pin_layer"]
    pin_pitch = float(settings["pin_pitch"])
    wrong = []
    counts = {"south": 0, "north": 0}
    groups = {pattern: [0, 0] for pattern in SOUTH_PORTS + NORTH_PORTS}
    clock = None
    for pin in design["pins"]:
        if pin["x"] is None:
            wrong.append(f"{pin['name']} unplaced")
            continue
        if pin["special"]:
            if pin["layer"] != power_layer or power_layer not in TOP_SUPPLY:
                wrong.append(f"{pin['name']} on {pin['layer']}, not {power_layer} of {'-'.join(TOP_SUPPLY)}")
            continue
        distance = {"east": abs(pin["x"] - die_x1), "west": abs(pin["x"] - die_x0),
                    "north": abs(pin["y"] - die_y1), "south": abs(pin["y"] - die_y0)}
        edges = {side for side, value in distance.items() if value <= pin["reach"] + 1}
        if matches(pin["name"], SOUTH_PORTS):
            allowed = {"south"}
        elif matches(pin["name"], NORTH_PORTS):
            allowed = {"north"}
        else:
            allowed = {"south", "north"}
        for pattern in groups:
            if matches(pin["name"], (pattern,)):
                groups[pattern][0] += 1
                groups[pattern][1] += bool(edges & allowed)
        for side in edges & set(counts):
            counts[side] += 1
        if not edges & allowed:
            wrong.append(f"{pin['name']} on the {'/'.join(sorted(edges)) or 'no'} edge, not the "
                         f"{'/'.join(sorted(allowed))}")
        elif pin["layer"] != pin_layer:
            wrong.append(f"{pin['name']} on {pin['layer']}, not {pin_layer}")
        if pin["name"] == CLOCK_PIN:
            clock = pin
    signal_pins = sum(1 for pin in design["pins"] if not pin["special"])
    power_pins = sum(1 for pin in design["pins"] if pin["special"])
    print(f"signal pins {signal_pins} (south {counts['south']}, north {counts['north']}), power pins {power_pins} "
          f"on {power_layer}, off their edge or layer {pin_layer}: {len(wrong)}")
    print("  " + ", ".join(f"{pattern} {good} of {total} on the {'south' if pattern in SOUTH_PORTS else 'north'}"
                           for pattern, (total, good) in groups.items()))
    for pattern, (total, _) in groups.items():
        if not total:
            wrong.append(f"{pattern} missing")
    if clock is None:
        wrong.append(f"{CLOCK_PIN} missing")
    elif clock["x"] is not None:
        offset = um(clock["x"] - centre_x, micron)
        print(f"  {CLOCK_PIN} at x {um(clock['x'], micron):.3f} um, {offset:+.3f} um from the centre "
              f"(allowed {pin_pitch:.3f})")
        if abs(offset) > pin_pitch:
            wrong.append(f"{CLOCK_PIN} {offset:+.3f} um from the south centre")
    faults.extend(f"pin {text}" for text in wrong[:10])
    if len(wrong) > 10:
        faults.append(f"and {len(wrong) - 10} more pins")

    # routing layers
    for name, level, limit in (("top", settings, TOP_ROUTING), ("tile", tile_settings, TILE_ROUTING)):
        layers = {key: upper_layer(level[key]) for key in ("top_layer", "signal_layers", "clock_layers")}
        print(f"{name} settings: top layer {layers['top_layer']}, signals to {layers['signal_layers']}, "
              f"clocks to {layers['clock_layers']} (limit {limit})")
        for key, layer in layers.items():
            if layer_index(layer) < 0 or layer_index(layer) > layer_index(limit):
                faults.append(f"{name} settings: {key} reaches {layer}, above {limit}")
    top = settings["top_layer"]
    limit = min(layer_index(top), layer_index(TOP_ROUTING))
    above = sorted({layer for net in design["nets"].values() for layer in net["layers"] if layer_index(layer) > limit} |
                   {pin["layer"] for pin in design["pins"] if not pin["special"] and pin["layer"] and
                    layer_index(pin["layer"]) > limit}, key=layer_index)
    routed = sum(1 for net in design["nets"].values() if net["layers"])
    print(f"signal nets {len(design['nets'])}, routed {routed}, wires or pins above {TOP_ROUTING}: "
          f"{', '.join(above) if above else 'none'}")
    if above:
        faults.append(f"signal wires or pins on {', '.join(above)}, above {TOP_ROUTING}")
    supply = sorted(design["special_layers"], key=layer_index)
    print(f"supply layers {', '.join(supply) if supply else 'none'}")
    for layer in TOP_SUPPLY:
        if layer not in design["special_layers"]:
            faults.append(f"no supply wire on {layer}")
    if any(layer_index(layer) > layer_index(TOP_SUPPLY[-1]) for layer in supply):
        faults.append(f"supply above {TOP_SUPPLY[-1]}")
    tile_layers = sorted((layer for layer in blocks[tile_master]["layers"] if layer_index(layer) >= 0),
                         key=layer_index)
    tile_limit = min(layer_index(tile_settings["top_layer"]), layer_index(TILE_ROUTING))
    print(f"tile abstract layers {', '.join(tile_layers)} (limit {TILE_ROUTING})")
    if any(layer_index(layer) > tile_limit for layer in tile_layers):
        faults.append(f"tile abstract uses {tile_layers[-1]}, above {LAYER_ORDER[tile_limit]}")

    # scan chains
    seen = None
    if want_chains:
        chain_faults, seen = check_top_chains(design, {tile_master})
        faults.extend(chain_faults)

    # spare cells
    spares, spare_faults = check_spares(design, settings, plan, seen)
    faults.extend(spare_faults)
    faults.extend(check_top_spares(design, settings, sizes, blocks, core, tiles, rams, boxes, spares))
    return faults


def connections(design):
    """The net on each cell pin, and the cell that drives each net
    through a Y or GCLK pin."""
    masters = {component["name"]: component["master"] for component in design["components"]}
    net_of = {}
    drivers = {}
    for name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            net_of[(instance, pin)] = name
            if pin in ("Y", "GCLK"):
                drivers[name] = (instance, masters.get(instance, ""))
    return net_of, drivers


def clock_root(flop, design, net_of, drivers, pin="CLK"):
    """The port behind a flop's clock pin, through buffers, inverters
    and clock gates."""
    net = net_of.get((flop, pin))
    for _ in range(64):
        if net is None:
            return None
        ports = [pin for instance, pin in design["nets"][net]["pins"] if instance == "PIN"]
        if ports:
            return ports[0]
        stage = drivers.get(net)
        if stage is None:
            return None
        instance, master = stage
        if master.startswith("ICG"):
            net = net_of.get((instance, "CLK"))
        elif master.startswith(CLOCK_REPEATERS):
            net = net_of.get((instance, "A"))
        else:
            return None
    return None


def check_top_chains(design, blocks):
    faults, chains, seen = trace_chains(design, blocks)
    ports = {pin["name"] for pin in design["pins"]}
    for kind in ("scan_in", "scan_out"):
        present = sorted((name for name in ports if name.startswith(kind + "[")), key=natural)
        wanted = [f"{kind}[{index}]" for index in range(CHAIN_COUNT)]
        print(f"{kind} ports {len(present)} (wanted {CHAIN_COUNT})")
        if present != wanted:
            faults.append(f"{kind} ports {len(present)}, not {kind}[0] to {kind}[{CHAIN_COUNT - 1}]: missing "
                          f"{', '.join(sorted(set(wanted) - set(present), key=natural)) or 'none'}, extra "
                          f"{', '.join(sorted(set(present) - set(wanted), key=natural)) or 'none'}")
    if not chains:
        return faults, seen

    masters = {component["name"]: component["master"] for component in design["components"]}
    net_of, drivers = connections(design)
    by_tile = {}
    by_clock = {}
    for chain in chains:
        if not chain["complete"]:
            continue
        if chain["blocks"]:
            stages = ", ".join(f"{instance} ({pin} to {pin.replace('scan_in', 'scan_out')})"
                               for instance, pin in chain["blocks"])
            print(f"chain {chain['input']} -> {chain['output']}: through {stages}, {len(chain['flops'])} top flops")
            if len(chain["blocks"]) != 1 or chain["flops"]:
                faults.append(f"chain from {chain['input']} runs through {len(chain['blocks'])} tiles and "
                              f"{len(chain['flops'])} top flops, not one tile alone")
            for instance, _ in chain["blocks"]:
                by_tile.setdefault(instance, []).append(chain["input"])
            continue
        clocks = {clock_root(flop, design, net_of, drivers) for flop in chain["flops"]}
        edges = ["L" if masters[flop].startswith("SDFL") else "H" for flop in chain["flops"]]
        falling = edges.count("L")
        head = "".join(edges) == "L" * falling + "H" * (len(edges) - falling)
        clock = clocks.pop() if len(clocks) == 1 else None
        print(f"chain {chain['input']} -> {chain['output']}: {len(chain['flops'])} top flops on "
              f"{clock or 'several clocks'}, {falling} falling-edge flops"
              f"{' at the head' if head else ' not all at the head'}")
        if not chain["flops"]:
            faults.append(f"chain from {chain['input']} has no flop")
        if clock is None:
            faults.append(f"chain from {chain['input']} not on one clock")
        if not head:
            faults.append(f"chain from {chain['input']}: a falling-edge flop behind a rising-edge one")
        by_clock.setdefault(clock, []).append(len(chain["flops"]))

    complete = sum(1 for chain in chains if chain["complete"])
    tile_chains = sum(len(inputs) for inputs in by_tile.values())
    per_tile = ", ".join(f"{name} {len(by_tile[name])}" for name in sorted(by_tile, key=natural))
    print(f"chains complete {complete} of {CHAIN_COUNT}: through tiles {tile_chains} ({per_tile}), "
          f"top {', '.join(f'{clock} {len(lengths)}' for clock, lengths in by_clock.items())}")
    if complete != CHAIN_COUNT:
        faults.append(f"{complete} complete chains, not {CHAIN_COUNT}")
    tile_count = TILE_ROWS * TILE_COLUMNS
    if len(by_tile) != tile_count or any(len(inputs) != CHAINS_PER_TILE for inputs in by_tile.values()):
        faults.append(f"chains through {len(by_tile)} tiles, not {CHAINS_PER_TILE} through each of {tile_count}")
    for clock, wanted in TOP_CHAINS.items():
        lengths = by_clock.get(clock, [])
        if len(lengths) != wanted:
            faults.append(f"{len(lengths)} top chains on {clock}, not {wanted}")
        if lengths and max(lengths) - min(lengths) > max(1, max(lengths) // 100):
            faults.append(f"chains on {clock} unbalanced: {min(lengths)} to {max(lengths)} flops")
    for clock in by_clock:
        if clock not in TOP_CHAINS:
            faults.append(f"top chain on {clock or 'no single clock'}, which has none planned")
    missing = sum(1 for name, master in masters.items() if master.startswith("SDF") and name not in seen)
    print(f"top scan flops {sum(1 for master in masters.values() if master.startswith('SDF'))}, in no chain {missing}")
    if missing:
        faults.append(f"{missing} scan flops in no chain")
    return faults, seen


# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

PLATFORM = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "common", "platform.tcl")
SPARE_PREFIX = "spare_"
SOUTH_SPARES = [f"spare_south_{side}_{index}" for side in ("west", "east") for index in range(2)]
NORTH_SPARES = ["spare_receiver", "spare_fifo"]

# A strip group is centred between its tile's seq_arm and cfg_write
# pins, so its centre may stand half their spacing from seq_arm, and
# this many rows more for the legaliser's moves.
STRIP_SLACK_ROWS = 2


def read_tcl(path):
    """Words of each plain set command of a Tcl file, with braced values
    over several lines, [list ...] values and $name and $::env(NAME)
    replaced. A value built by any other command is left out."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read().replace("\\\n", " ")
    values = {}

    def replace(word):
        def value(match):
            if match.group(1):
                return os.environ[match.group(1)]
            return " ".join(values[match.group(2)])
        return re.sub(r"\$(?:::env\((\w+)\)|\{?(\w+)\}?)", value, word)

    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^{}]*\}|\[list\s[^\[\]]*\]|[^\s\[{]\S*)[ \t]*$", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            words = value[1:-1].split()
        elif value.startswith("[list"):
            words = value[len("[list"):-1].split()
        else:
            words = [value]
        values[name] = [replace(word) for word in words]
    return values


def data_inputs(master, pins):
    if master not in pins:
        raise ValueError(f"no pins of {master} among the LEF files")
    return [name for name, pin in pins[master].items() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]


def spare_plan(platform, pins):
    """One group's cells by master, its tie cells and their fanout, from
    the platform's spare section."""
    words = platform["spare_cells"]
    cells = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    fanout = int(platform["spare_tie_fanout"][0])
    inputs = sum(count * len(data_inputs(master, pins)) for master, count in cells.items())
    return {"cells": cells, "tie": platform["spare_tie_cell"][0], "ties": -(-inputs // fanout),
            "fanout": fanout, "pins": pins}


def spare_groups(settings):
    """Names of the level's spare groups, as its placement draws them."""
    level = settings["design"]
    if level == "rbf_tile":
        return [f"spare_c{column}r{row}" for row in range(int(settings["spare_rows"]))
                for column in range(int(settings["spare_columns"]))]
    if level == "rbf_top":
        rows = int(settings["rows"])
        return ([f"spare_strip_{patch}" for patch in range(rows * TILE_COLUMNS)] + SOUTH_SPARES + NORTH_SPARES +
                [f"spare_merge_{stage}" for stage in range(rows)])
    raise ValueError(f"no spare groups planned for design {level}")


def spare_group_of(name, groups):
    """The group of a spare cell and whether it is a tie cell, or None."""
    for pattern, tie in ((r"(.+)_tie_\d+", True), (r"(.+)_\d+", False)):
        match = re.fullmatch(pattern, name)
        if match and match.group(1) in groups:
            return match.group(1), tie
    return None, False


def read_spares(design, groups, pins):
    """Every cell named as a spare, with the nets on its pins and the
    loads of its outputs."""
    net_of, _ = connections(design)
    spares = []
    for component in design["components"]:
        name = component["name"]
        if not name.startswith(SPARE_PREFIX):
            continue
        group, tie = spare_group_of(name, groups)
        master = component["master"]
        if master not in pins:
            raise ValueError(f"no pins of {master} among the LEF files")
        spare = {"component": component, "name": name, "master": master, "group": group, "tie": tie,
                 "inputs": {}, "clocks": {}, "outputs": {}, "loads": {}}
        for pin, view in pins[master].items():
            if view["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if view["direction"] == "OUTPUT":
                spare["outputs"][pin] = net
                loads = [end for end in design["nets"][net]["pins"] if end != (name, pin)] if net else []
                if loads:
                    spare["loads"][net] = loads
            elif view["use"] == "CLOCK":
                spare["clocks"][pin] = net
            else:
                spare["inputs"][pin] = net
        spare["used"] = not tie and bool(spare["loads"])
        spares.append(spare)
    return spares


def check_spares(design, settings, plan, chain_flops):
    """Spare groups, their cells and their connections against the plan.
    Returns the spares by group and the faults."""
    faults = []
    groups = spare_groups(settings)
    spares = read_spares(design, groups, plan["pins"])
    net_of, drivers = connections(design)
    by_group = {group: [] for group in groups}
    strays = {}
    for spare in spares:
        if spare["group"] is None:
            strays.setdefault(re.sub(r"(_tie)?_\d+$", "", spare["name"]), []).append(spare["name"])
        else:
            by_group[spare["group"]].append(spare)
    for _, names in sorted(strays.items()):
        faults.append(f"{len(names)} spare cells of no planned group: {', '.join(sorted(names, key=natural)[:3])}"
                      f"{' ...' if len(names) > 3 else ''}")
    cell_count = sum(plan["cells"].values())
    found = sum(1 for members in by_group.values() if members)
    print(f"spares: {found} of {len(groups)} groups, {len(spares)} cells (planned {len(groups)} groups of "
          f"{cell_count} cells and {plan['ties']} {plan['tie']}), {sum(spare['used'] for spare in spares)} used")

    for group, members in by_group.items():
        if not members:
            faults.append(f"spare group {group} missing")
            continue

        # cells by master
        counts = {}
        for spare in members:
            if not spare["tie"]:
                counts[spare["master"]] = counts.get(spare["master"], 0) + 1
        ties = [spare for spare in members if spare["tie"]]
        differences = [f"{master} {counts.get(master, 0)} of {count}" for master, count in plan["cells"].items()
                       if counts.get(master, 0) != count]
        differences += [f"{master} {count} of 0" for master, count in counts.items() if master not in plan["cells"]]
        wrong_ties = sorted({spare["master"] for spare in ties} - {plan["tie"]})
        if differences:
            faults.append(f"spare group {group}: {', '.join(differences)}")
        if len(ties) != plan["ties"] or wrong_ties:
            faults.append(f"spare group {group}: {len(ties)} tie cells, not {plan['ties']} {plan['tie']}"
                          + (f" ({', '.join(wrong_ties)} among them)" if wrong_ties else ""))

        # tie nets reach their own group alone
        tie_nets = set()
        for tie in ties:
            # tie cell GROUP_tie_K drives net GROUP_low_K
            expected = re.sub(r"_tie_(\d+)$", r"_low_\1", tie["name"])
            for pin, net in tie["outputs"].items():
                if net != expected:
                    faults.append(f"spare tie {tie['name']} {pin} on {net or 'no net'}, not net {expected}")
                    continue
                tie_nets.add(net)
                outsiders = [f"{instance} {name}" for instance, name in tie["loads"].get(net, [])
                             if spare_group_of(instance, groups)[0] != group]
                if outsiders:
                    faults.append(f"spare tie net {net} reaches {', '.join(outsiders[:3])}, outside {group}")
                if len(tie["loads"].get(net, [])) > plan["fanout"]:
                    faults.append(f"spare tie net {net} has {len(tie['loads'][net])} loads, above {plan['fanout']}")

        # inputs tied, clocks on the tree, outputs open
        for spare in members:
            if spare["tie"]:
                continue
            for pin, net in spare["inputs"].items():
                if net is None:
                    faults.append(f"spare {spare['name']} input {pin} on no net")
                elif not spare["used"] and net not in tie_nets:
                    faults.append(f"spare {spare['name']} input {pin} on {net}, not a tie net of {group}")
            clock = SPARE_CLOCKS.get(group, CLOCK_PIN)
            for pin, net in spare["clocks"].items():
                root = clock_root(spare["name"], design, net_of, drivers, pin)
                if root != clock:
                    faults.append(f"spare {spare['name']} clock {pin} on {net or 'no net'}, not on the "
                                  f"{clock} tree")
            if spare["used"]:
                print(f"spare used: {spare['name']} ({spare['master']}) drives {', '.join(sorted(spare['loads']))}")
            if chain_flops is not None and spare["name"] in chain_flops:
                faults.append(f"spare {spare['name']} ({spare['master']}) on a scan chain")
    if chain_flops is None:
        print("spares on scan chains: not checked before the chains are stitched")
    return by_group, faults


def spare_box(members, sizes, micron):
    boxes = [block_box(spare["component"], sizes, micron) for spare in members]
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def centre(box):
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0


def check_tile_spares(design, settings, sizes, classes, by_group):
    """No logic cell further than the reach from a group's centre."""
    micron = design["micron"]
    reach = float(settings["spare_reach"])
    centres = {group: centre(spare_box(members, sizes, micron)) for group, members in by_group.items() if members}
    if not centres:
        return []
    names = {spare["name"] for members in by_group.values() for spare in members}
    for group, (x, y) in centres.items():
        print(f"  {group} centre ({um(x, micron):.3f}, {um(y, micron):.3f}) um")
    worst = (0.0, None, None)
    far = 0
    logic = 0
    for component in design["components"]:
        master = component["master"]
        if (classes.get(master) != "CORE" or master.startswith(PHYSICAL + ("TIE",)) or component["name"] in names
                or component["status"] == "UNPLACED"):
            continue
        logic += 1
        x, y = centre(block_box(component, sizes, micron))
        distance, group = min((math.hypot(x - gx, y - gy) / micron, group) for group, (gx, gy) in centres.items())
        if distance > reach:
            far += 1
        if distance > worst[0]:
            worst = (distance, component, group)
    distance, component, group = worst
    print(f"spare reach: {logic} logic cells, the furthest {component['name'] if component else 'none'} "
          f"{distance:.3f} um from {group} (limit {reach:.1f} um)")
    if far:
        x, y = centre(block_box(component, sizes, micron))
        return [f"{far} logic cells more than {reach:.1f} um from the nearest spare group, the furthest "
                f"{component['name']} at ({um(x, micron):.3f}, {um(y, micron):.3f}) {distance:.3f} um from {group}"]
    return []


def block_pin(component, block, size, name, micron):
    """Centre of a block's pin as placed, or None."""
    rects = [rect for pin, _, _, rect in block["pins"] if pin == name]
    if not rects or component["orient"] not in ("N", "S", "FN", "FS"):
        return None
    x = (rects[0][0] + rects[0][2]) / 2.0
    y = (rects[0][1] + rects[0][3]) / 2.0
    if component["orient"] in ("FN", "S"):
        x = size[0] - x
    if component["orient"] in ("FS", "S"):
        y = size[1] - y
    return component["x"] + x * micron, component["y"] + y * micron


def inside(box, area):
    return box[0] >= area[0] and box[1] >= area[1] and box[2] <= area[2] and box[3] <= area[3]


def check_top_spares(design, settings, sizes, blocks, core, tiles, rams, boxes, by_group):
    """Strip groups at their tile's control pins, south groups under the
    SRAM pairs beside the centre channel, and none in row 0's channel."""
    faults = []
    micron = design["micron"]
    tile_master = settings["tile_master"]
    row_height = sizes[settings["site"]][1] if settings.get("site") in sizes else 0.27
    places = {group: spare_box(members, sizes, micron) for group, members in by_group.items() if members}
    row_rams = [(patch, macro) for patch in (0, 1) for macro in range(RAMS_PER_TILE)]
    if not all(key in rams for key in row_rams) or not all(patch in tiles for patch in range(TILE_ROWS * TILE_COLUMNS)):
        return ["spare places not checked: tiles or row 0's SRAMs missing"]

    # feeder strips
    for patch, tile in sorted(tiles.items()):
        group = f"spare_strip_{patch}"
        if group not in places:
            continue
        box = places[group]
        tile_box = boxes[tile["name"]]
        pair = [boxes[rams[(patch, macro)]["name"]] for macro in range(RAMS_PER_TILE) if (patch, macro) in rams]
        if not pair:
            continue
        if tile_box[2] <= min(ram[0] for ram in pair):
            strip = [tile_box[2], tile_box[1], min(ram[0] for ram in pair), tile_box[3]]
        else:
            strip = [max(ram[2] for ram in pair), tile_box[1], tile_box[0], tile_box[3]]
        arm = block_pin(tile, blocks[tile_master], sizes[tile_master], "seq_arm", micron)
        write = block_pin(tile, blocks[tile_master], sizes[tile_master], "cfg_write", micron)
        if arm is None or write is None:
            faults.append(f"{group}: no seq_arm or cfg_write pin of {tile['name']} to measure from")
            continue
        limit = abs(um(write[1] - arm[1], micron)) / 2 + STRIP_SLACK_ROWS * row_height
        distance = abs(um(centre(box)[1] - arm[1], micron))
        print(f"{group} at ({um(centre(box)[0], micron):.3f}, {um(centre(box)[1], micron):.3f}) um, "
              f"{distance:.3f} um from the seq_arm pin of {tile['name']} (limit {limit:.3f})")
        if not inside(box, strip):
            faults.append(f"{group} outside the feeder strip of {tile['name']}")
        if distance > limit:
            faults.append(f"{group} {distance:.3f} um from the seq_arm pin of {tile['name']}, above {limit:.3f} um")

    # south end and row 0's centre channel
    west = [boxes[rams[(0, macro)]["name"]] for macro in range(RAMS_PER_TILE)]
    east = [boxes[rams[(1, macro)]["name"]] for macro in range(RAMS_PER_TILE)]
    halo = round(float(settings["ram_halo"]) * micron)
    band = [min(box[0] for box in west), core[1], max(box[2] for box in east),
            min(box[1] for box in west + east) - halo]
    channel = [max(box[2] for box in west), core[1], min(box[0] for box in east),
               max(boxes[tiles[patch]["name"]][3] for patch in (0, 1))]
    print(f"row 0 centre channel x {um(channel[0], micron):.3f} to {um(channel[2], micron):.3f} um up to "
          f"y {um(channel[3], micron):.3f} um, south band below y {um(band[3], micron):.3f} um")
    for group in SOUTH_SPARES:
        if group not in places:
            continue
        box = places[group]
        print(f"{group} at ({um(centre(box)[0], micron):.3f}, {um(centre(box)[1], micron):.3f}) um")
        if not inside(box, band):
            faults.append(f"{group} outside the sequencer side's band under the SRAM pairs")
        if ("_west_" in group and box[2] > channel[0]) or ("_east_" in group and box[0] < channel[2]):
            faults.append(f"{group} not clear of the centre channel on its own side")
    for group, box in places.items():
        if group not in SOUTH_SPARES and not group.startswith("spare_strip_"):
            print(f"{group} at ({um(centre(box)[0], micron):.3f}, {um(centre(box)[1], micron):.3f}) um")
        if overlaps(box, channel):
            faults.append(f"{group} in row 0's centre channel")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tile-settings", help="the tile's settings, for the top")
    parser.add_argument("--lef", action="append", default=[], help="abstracts of the tile and the SRAM, for the top")
    parser.add_argument("--no-chains", action="store_true", help="before the chains are stitched")
    parser.add_argument("--platform", default=PLATFORM, help="platform settings with the spare groups' cells")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs.append(os.path.join(platform, "fakeregfile_128x64.lef"))
        sizes, classes, blocks, pins = read_cell_sizes(lefs + args.lef)
        plan = spare_plan(read_tcl(args.platform), pins)
        design = read_def(args.def_file)
        level = settings["design"]
        if level == "rbf_tile":
            faults = check(design, settings, sizes, classes, plan, not args.no_chains)
        elif level == "rbf_top":
            if not args.tile_settings:
                raise ValueError("the top's check needs --tile-settings")
            tile_settings = read_settings(args.tile_settings)
            faults = check_top(design, settings, tile_settings, sizes, classes, blocks, plan, not args.no_chains)
        else:
            raise ValueError(f"no floorplan targets for design {level}")
    except (OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: FAIL could not check: {type(error).__name__}: {error}")
        return 1
    if faults:
        for fault in faults:
            print(f"check_floorplan: FAIL {fault}")
        return 1
    print(f"check_floorplan: PASS {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
