#!/usr/bin/env python3
# ==================================================================
# check_floorplan.py
# Placed DEF against the floorplan and scan targets
# ==================================================================
"""Hold a placed DEF to the flow's floorplan and scan settings.

Checks the core's utilisation and aspect ratio, that every cell lies in the
core and outside placement blockages, that signal pins sit on the pin edge and
layer and power pins on their layer, that no wire or pin is above the top
routing layer, that no macro is present where none is planned, and that the
scan chains run from each scan_in bit to its scan_out bit through every scan
flop. Exit 1 on any fault, also when a file can't be read.
"""

import argparse
import glob
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
REPEATERS = ("BUF", "INV", "HB")


def read_settings(path):
    settings = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_cell_sizes(lef_paths):
    sizes, classes = {}, {}
    for path in lef_paths:
        with open(path, encoding="utf-8") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = words[1]
    return sizes, classes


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
        design["pins"].append({
            "name": words[1], "special": special,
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


def check(design, settings, sizes, classes, want_chains):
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
    if want_chains:
        faults.extend(check_chains(design))
    return faults


def check_chains(design):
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
            if pin == "SI":
                readers.setdefault(name, []).append(instance)
            elif pin == "A" and masters.get(instance, "").startswith(REPEATERS):
                repeaters.setdefault(name, []).append(instance)
    inputs = sorted((port for port in port_net if port.startswith("scan_in")), key=natural)
    if not inputs:
        return ["no scan_in port is connected: the chains are not stitched"]
    seen = set()
    lengths = []
    for port in inputs:
        output = port.replace("scan_in", "scan_out")
        net = port_net[port]
        length = 0
        while True:
            tree = repeater_tree(net, design, repeaters, net_of)
            flops = [flop for branch in tree for flop in readers.get(branch, []) if flop in scan_flops]
            ports = [pin for branch in tree for instance, pin in design["nets"][branch]["pins"] if instance == "PIN"]
            if output in ports and not flops:
                break
            if len(flops) != 1:
                faults.append(f"chain from {port} stops at net {net} after {length} flops ({len(flops)} SI readers)")
                break
            flop = flops[0]
            if flop in seen:
                faults.append(f"chain from {port} meets {flop} a second time")
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
            if net is None:
                faults.append(f"chain from {port} ends at {flop}, whose QN drives nothing")
                break
        lengths.append(length)
        print(f"chain {port} -> {output}: {length} flops")
    missing = len(scan_flops - seen)
    if missing:
        faults.append(f"{missing} scan flops in no chain")
    if lengths and max(lengths) - min(lengths) > max(1, max(lengths) // 100):
        faults.append(f"chains unbalanced: {min(lengths)} to {max(lengths)} flops")
    return faults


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--no-chains", action="store_true", help="before the chains are stitched")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs.append(os.path.join(platform, "fakeregfile_128x64.lef"))
        sizes, classes = read_cell_sizes(lefs)
        design = read_def(args.def_file)
        faults = check(design, settings, sizes, classes, not args.no_chains)
    except (OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: FAIL could not check: {error!r}")
        return 1
    if faults:
        for fault in faults:
            print(f"check_floorplan: FAIL {fault}")
        return 1
    print(f"check_floorplan: PASS {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
