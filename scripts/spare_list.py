#!/usr/bin/env python3
# ==================================================================
# spare_list.py
# Spare cells of a routed level for the chip team
# ==================================================================
"""Write the table of every spare cell of a level's final DEF: its
place, group, and whether a change has used it.

Exit 1 when the DEF has no spare cells or one of no planned group.
"""

import argparse
import sys

from check_floorplan import PLATFORM, natural, read_cell_sizes, read_def, read_settings, read_spares, read_tcl, \
    spare_groups

COLUMNS = ("instance", "cell", "x_um", "y_um", "orient", "group", "state", "drives")


def rows(spares, micron):
    for spare in sorted(spares, key=lambda spare: (natural(spare["group"]), spare["tie"], natural(spare["name"]))):
        component = spare["component"]
        if spare["tie"]:
            state, drives = "tie", sorted(net for net in spare["outputs"].values() if net)
        elif spare["used"]:
            state, drives = "used", sorted(spare["loads"])
        else:
            state, drives = "free", []
        yield (spare["name"], spare["master"], f"{component['x'] / micron:.3f}", f"{component['y'] / micron:.3f}",
               component["orient"], spare["group"], state, ",".join(drives) or "-")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--platform", default=PLATFORM, help="platform settings that name the cell LEFs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        _, _, _, pins = read_cell_sizes(read_tcl(args.platform)["cell_lefs"])
        groups = spare_groups(settings)
        design = read_def(args.def_file)
        spares = read_spares(design, groups, pins)
    except (OSError, KeyError, ValueError) as error:
        print(f"spare_list: FAIL could not read: {type(error).__name__}: {error}")
        return 1
    if not spares:
        print(f"spare_list: FAIL no spare cells in {args.def_file}")
        return 1
    unknown = [spare["name"] for spare in spares if spare["group"] is None]
    if unknown:
        print(f"spare_list: FAIL {len(unknown)} spare cells of no planned group of {settings['design']}: "
              f"{', '.join(unknown[:5])}{' ...' if len(unknown) > 5 else ''}")
        return 1

    table = [COLUMNS] + list(rows(spares, design["micron"]))
    widths = [max(len(row[column]) for row in table) for column in range(len(COLUMNS))]
    logic = [spare for spare in spares if not spare["tie"]]
    used = sum(spare["used"] for spare in logic)
    found = len({spare["group"] for spare in spares})
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(f"# {settings['design']} spare cells, {args.def_file}: {found} groups, {len(logic)} cells "
                     f"({used} used) and {len(spares) - len(logic)} tie cells\n")
        for row in table:
            handle.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    print(f"spare_list: {found} groups, {len(logic)} cells, {used} used, {len(spares) - len(logic)} tie cells "
          f"in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
