# ==================================================================
# rtl_copy.py
# Copy of the RTL with one line changed
# ==================================================================
"""A copy of rtl/ under a folder of its own, with one text changed in
one file, for checks that must fail on a broken design."""

import os
import shutil

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def changed_copy(folder, path, original, replacement):
    """Copy rtl/ into folder and replace original, which must stand
    exactly once, in the file at path (from the root). Returns the
    copy's root, or None if original is not found exactly once."""
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    target = os.path.join(folder, path)
    with open(target) as handle:
        text = handle.read()
    if text.count(original) != 1:
        return None
    with open(target, "w") as handle:
        handle.write(text.replace(original, replacement))
    return folder
