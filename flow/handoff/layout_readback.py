# ==================================================================
# layout_readback.py
# Hand-off GDS read back against the block's abstract
# ==================================================================

# Run in KLayout from the repository's root:
#   klayout -b -r flow/handoff/layout_readback.py -rd gds=G -rd lef=L -rd design=D [-rd empty=CELL]
# Fails on a read error, a top cell other than the design, an outline
# that leaves the abstract's, or an empty cell that is not named in empty.

import re
import sys

import pya


def fail(message):
    print(f"layout readback: FAIL {message}")
    sys.exit(1)


arguments = {name: globals().get(name, "") for name in ("gds", "lef", "design", "empty")}
if not (arguments["gds"] and arguments["lef"] and arguments["design"]):
    fail("give gds, lef and design")
design = arguments["design"]
allowed_empty = set(arguments["empty"].split())

# Abstract outline
with open(arguments["lef"], encoding="utf-8") as lef:
    text = lef.read()
macro = re.search(r"^MACRO\s+" + re.escape(design) + r"\b(.*?)^END\s+" + re.escape(design) + r"\b", text, re.S | re.M)
if not macro:
    fail(f"{arguments['lef']} has no macro {design}")
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.M)
origin = re.search(r"^\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;", macro.group(1), re.M)
if not size:
    fail(f"macro {design} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))
if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
    fail(f"macro {design} has an origin off (0, 0)")

# Layout
layout = pya.Layout()
try:
    layout.read(arguments["gds"])
except Exception as error:
    fail(f"{arguments['gds']}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, expected only {design}")
top = layout.cell(design)
box = top.dbbox()
tolerance = 0.001
if box.left < -tolerance or box.bottom < -tolerance or box.right > width + tolerance or box.top > height + tolerance:
    fail(f"outline ({box.left}, {box.bottom}) to ({box.right}, {box.top}) leaves the abstract's {width} by {height}")

used = set()
for index in top.called_cells():
    used.add(layout.cell(index).name)
empty = sorted(name for name in used if layout.cell(name).is_empty())
unexpected = [name for name in empty if name not in allowed_empty]
if unexpected:
    fail(f"empty cells {unexpected}")

print(f"layout readback: {design}, {len(used)} cells below the top, outline ({box.left:.3f}, {box.bottom:.3f}) "
      f"to ({box.right:.3f}, {box.top:.3f}) in the abstract's {width} by {height}"
      + (f", empty as expected: {' '.join(empty)}" if empty else ""))
