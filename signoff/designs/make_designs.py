#!/usr/bin/env python3
# ==================================================================
# make_designs.py
# Writes the design descriptions of both levels
# ==================================================================
"""Writes signoff/designs/rbf_top.json and rbf_tile.json from rtl/files.f and tb/runs.txt."""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
OUT = ROOT / "signoff" / "designs"


# File lists
def rtl_files():
    lines = (ROOT / "rtl" / "files.f").read_text().split()
    files = [line for line in lines if not line.startswith("//") and line.endswith((".sv", ".v"))]
    for name in files:
        if not (ROOT / name).is_file():
            sys.exit(f"make_designs: {name} in rtl/files.f does not exist")
    return files


def bench_runs():
    runs = []
    for line in (ROOT / "tb" / "runs.txt").read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            runs.append(line)
    if not runs:
        sys.exit("make_designs: tb/runs.txt lists no run")
    return runs


def bench_files():
    bench = ROOT / "tb" / "rbf_top_tb.sv"
    if not bench.is_file():
        sys.exit("make_designs: tb/rbf_top_tb.sv does not exist")
    return [str(bench.relative_to(ROOT))]


# Descriptions
def common(top, files, clocks, reset, bench):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "bench": bench,
        "spec": "doc/spec.rst",
        "model": "model/rbf_model.py",
        "macros": ["fakeregfile_128x64", "rbf_tile"] if top == "rbf_top" else [],
        "platform": "asap7",
        "flow": {"config": "flow/tile/settings.tcl" if top == "rbf_tile" else "flow/top/settings.tcl",
                 "sdc": [f"constraints/{top}.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    files = rtl_files()
    synthesizable = [name for name in files if not name.startswith("rtl/sim/")]
    models = [name for name in files if name.startswith("rtl/sim/")]
    tile_sources = [name for name in synthesizable if name.startswith("rtl/tile/")]
    tile_text = "".join((ROOT / name).read_text() for name in tile_sources)
    tile_common = [name for name in synthesizable
                   if name.startswith("rtl/common/") and pathlib.Path(name).stem in tile_text]
    tile_files = tile_common + tile_sources
    rest = [name for name in files if name not in tile_files]
    core_clock = {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333}
    command_clock = {"port": "cmd_clk", "period_ns": 4.0, "target_ns": 4.0}
    runs = bench_runs()
    top_bench = {"top": "rbf_top_tb", "files": bench_files(), "inc": [], "data": ["tb/vectors"],
                 "seconds": 40, "timescale": "1ns/1ps", "plusargs": runs}
    top = common("rbf_top", synthesizable + models, [core_clock, command_clock],
                 {"port": "core_rst_n", "active": "low", "sync": False}, top_bench)
    top["more_resets"] = [{"port": "cmd_rst_n", "active": "low", "sync": False}]
    tile_bench = dict(top_bench, files=rest + bench_files(), instance="dut.u_tile_0")
    tile = common("rbf_tile", tile_files, [core_clock],
                  {"port": "seq_reset", "active": "high", "sync": True}, tile_bench)
    for name, description in (("rbf_top", top), ("rbf_tile", tile)):
        text = json.dumps(description, indent=2) + "\n"
        (OUT / f"{name}.json").write_text(text)


if __name__ == "__main__":
    main()
