#!/usr/bin/env python3
# ==================================================================
# gate_reset_check.py
# Clock gate enables that the tile's reset opens
# ==================================================================
"""Prove for every clock gate of the tile's RTL that its enable is 1
whenever the tile's synchronized reset is 1, whatever the other signals,
so that every gated flop takes its reset (specification, section 10.4).
With --mutant the same check runs on a copy whose element history gates
leave the reset out of their enable, and must fail there."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

from rtl_copy import changed_copy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GATE_CELL = "ICGx1_ASAP7_75t_L"
RESET_NET = "reset"
HISTORY_ENABLE = ".ENA  (column[index] | reset),"
MUTANT_ENABLE = ".ENA  (column[index]),"
TIMEOUT_S = 300


def tile_sources(root):
    with open(os.path.join(ROOT, "rtl", "files.f")) as handle:
        names = [line.strip() for line in handle]
    return [os.path.join(root, name) for name in names if name.startswith(("rtl/common/rbf_clock_gate", "rtl/tile/"))]


def yosys(script, work, log_name):
    path = os.path.join(work, log_name + ".ys")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, log_name + ".log")
    try:
        done = subprocess.run(["yosys", "-q", "-l", log, "-s", path], cwd=work, stdout=subprocess.DEVNULL,
                              stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        sys.exit("gate reset: FAIL: yosys took more than %d s, see %s" % (TIMEOUT_S, log))
    if done.returncode:
        sys.exit("gate reset: FAIL: yosys stopped, see %s" % log)
    with open(log) as handle:
        return handle.read()


def elaborate(root, work):
    with open(os.path.join(work, "gate_stub.v"), "w") as handle:
        handle.write("(* blackbox *)\nmodule %s (input ENA, input SE, input CLK, output GCLK);\nendmodule\n" % GATE_CELL)
    script = "\n".join([
        "read_verilog -lib gate_stub.v",
        "read_slang %s --top rbf_tile" % " ".join(tile_sources(root)),
        "hierarchy -top rbf_tile",
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        "write_json tile.json",
        "",
    ])
    yosys(script, work, "elaborate")
    with open(os.path.join(work, "tile.json")) as handle:
        module = json.load(handle)["modules"]["rbf_tile"]

    if RESET_NET not in module["netnames"]:
        sys.exit("gate reset: FAIL: no net '%s' in the tile" % RESET_NET)

    # Each gate's enable gets a plain name of its own, and the gates go,
    # since the solver has no model of the cell.
    enables = {}
    for name, cell in list(module["cells"].items()):
        if cell["type"] != GATE_CELL:
            continue
        bit = cell["connections"]["ENA"][0]
        net = "gate_enable_%d" % len(enables)
        enables[name] = net if isinstance(bit, int) else bit
        if isinstance(bit, int):
            module["netnames"][net] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        del module["cells"][name]
    if not enables:
        sys.exit("gate reset: FAIL: no %s in the tile" % GATE_CELL)
    with open(os.path.join(work, "enables.json"), "w") as handle:
        json.dump({"creator": "gate_reset_check.py", "modules": {"rbf_tile": module}}, handle)
    return enables


def prove(enables, work):
    lines = ["read_json enables.json", "hierarchy -top rbf_tile"]
    for gate, net in sorted(enables.items()):
        lines.append("log GATE %s" % gate)
        if net in ("0", "1"):
            lines.append("log CONSTANT %s" % net)
            continue
        lines.append("sat -seq 1 -set %s 1 -prove %s 1" % (RESET_NET, net))
    log = yosys("\n".join(lines) + "\n", work, "prove")

    verdicts = {}
    gate = None
    for line in log.splitlines():
        match = re.search(r"GATE (\S+)$", line)
        if match:
            gate = match.group(1)
        elif gate and "CONSTANT 1" in line:
            verdicts[gate] = True
        elif gate and "CONSTANT 0" in line:
            verdicts[gate] = False
        elif gate and "SAT proof finished - no model found: SUCCESS!" in line:
            verdicts[gate] = True
        elif gate and "SAT proof finished - model found: FAIL!" in line:
            verdicts[gate] = False
    return verdicts


def check(root, work):
    os.makedirs(work, exist_ok=True)
    enables = elaborate(root, work)
    verdicts = prove(enables, work)
    missing = sorted(set(enables) - set(verdicts))
    if missing:
        sys.exit("gate reset: FAIL: no verdict for %d gates, such as %s" % (len(missing), missing[0]))
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/gate_reset", help="work folder")
    parser.add_argument("--mutant", action="store_true", help="check a copy whose history gates miss the reset")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    shutil.rmtree(out, ignore_errors=True)

    root = ROOT
    if arguments.mutant:
        root = changed_copy(os.path.join(out, "copy"), "rtl/tile/rbf_history.sv", HISTORY_ENABLE, MUTANT_ENABLE)
        if root is None:
            sys.exit("gate reset: FAIL: the history gate's enable is not found once in rbf_history.sv")

    verdicts = check(root, os.path.join(out, "work"))
    open_gates = sorted(gate for gate, proved in verdicts.items() if not proved)
    for gate in open_gates:
        print("gate reset: enable of %s is not 1 in reset" % gate)

    if arguments.mutant:
        history = [gate for gate in open_gates if gate.startswith("u_history.")]
        others = [gate for gate in open_gates if not gate.startswith("u_history.")]
        good = len(history) == 8 and not others
        print("gate reset: %s: the copy without the reset in the history gates fails %d of %d gates, %d of them "
              "the history's" % ("PASS" if good else "FAIL", len(open_gates), len(verdicts), len(history)))
        sys.exit(0 if good else 1)

    print("gate reset: %s: %d of %d clock gates of the tile open in reset" %
          ("PASS" if not open_gates else "FAIL", len(verdicts) - len(open_gates), len(verdicts)))
    sys.exit(1 if open_gates else 0)


if __name__ == "__main__":
    main()
