#!/usr/bin/env python3
# ==================================================================
# grade_bench.py
# Scratch root for the top testbench at another period
# ==================================================================
"""Copy the top testbench into an empty scratch root, with a file
list of the repository's RTL and design descriptions whose core_clk
has the given period. The vectors are written into it afterwards.
"""

import argparse
import json
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH = ("tb/run.py", "tb/runs.txt", "tb/rbf_top_tb.sv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
    parser.add_argument("--root", required=True, help="scratch root, emptied first")
    options = parser.parse_args()
    scratch = pathlib.Path(options.root).resolve()
    inside = ROOT in scratch.parents and ROOT / "build" not in scratch.parents
    if scratch == ROOT or scratch in ROOT.parents or inside:
        sys.exit(f"grade_bench: {scratch} would empty the repository's own files")

    # Testbench files as locked
    if scratch.exists():
        shutil.rmtree(scratch)
    for name in BENCH:
        (scratch / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, scratch / name)

    # File list of the repository's RTL
    entries = []
    for line in (ROOT / "rtl" / "files.f").read_text().splitlines():
        entry = line.strip()
        if entry.endswith((".sv", ".v")):
            if not (ROOT / entry).is_file():
                sys.exit(f"grade_bench: {entry} in rtl/files.f does not exist")
            entry = str(ROOT / entry)
        entries.append(entry)
    (scratch / "rtl").mkdir()
    (scratch / "rtl" / "files.f").write_text("\n".join(entries) + "\n")

    # Design descriptions with the new core_clk period
    (scratch / "signoff" / "designs").mkdir(parents=True)
    for path in sorted((ROOT / "signoff" / "designs").glob("*.json")):
        design = json.loads(path.read_text())
        clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == "core_clk"]
        if not clocks:
            sys.exit(f"grade_bench: {path.name} has no core_clk")
        for clock in clocks:
            clock["period_ns"] = options.period
            clock["target_ns"] = options.period
        (scratch / "signoff" / "designs" / path.name).write_text(json.dumps(design, indent=2) + "\n")
        periods = ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in design["clocks"])
        print(f"grade_bench: {path.name}: {periods}")
    print(f"grade_bench: scratch root {scratch}, RTL of {ROOT / 'rtl'}")


if __name__ == "__main__":
    main()
