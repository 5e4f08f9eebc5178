#!/usr/bin/env python3
# ==================================================================
# characterize.py
# Flop clock-to-output against input offset, by simulation
# ==================================================================

import argparse
import json
import math
import os
import re
import shutil
import string
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
RESULT = re.compile(r"^(\w+)\s*=\s*(\S+)", re.MULTILINE)
FINAL_STEP = re.compile(r"Timestep too small; time = (\S+),")
LOAD_CELL = "INVx1_ASAP7_75t_{}"
OPPOSITE = {"rise": "fall", "fall": "rise"}


class Failure(Exception):
    pass


def seconds(picoseconds):
    return picoseconds * 1e-12


def ramp(start, full, low, high):
    return f"{start!r} {low} {start + full!r} {high}"


class Simulator:
    def __init__(self, settings, kit, out, jobs):
        self.settings = settings
        self.kit = kit
        self.out = out
        self.slots = threading.Semaphore(jobs)
        self.vdd = settings["vdd"]
        self.full_ramp = seconds(settings["slew_ps"]) / 0.8

    def common(self, cells):
        return {
            "corner": self.settings["corner"],
            "vdd": self.vdd,
            "half": self.vdd / 2,
            "temperature": self.settings["temperature"],
            "models": self.kit / self.settings["models"],
            "osdi": self.kit / self.settings["osdi"],
            "cells": cells,
            "time_step": seconds(self.settings["time_step_ps"]),
            "load_capacitance": f"{self.settings['load_ff']}f",
            "final_time": math.inf,
            "master_measures": "",
            "master_names": "",
        }

    def run(self, template, values, deck):
        text = string.Template((HERE / template).read_text()).substitute(values)
        deck.write_text(text)
        log = deck.with_suffix(".log")
        environment = dict(os.environ, OMP_NUM_THREADS="1")
        with self.slots:
            with open(log, "w") as output:
                status = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent,
                                        stdout=output, stderr=subprocess.STDOUT,
                                        env=environment, timeout=1800).returncode
        report = log.read_text(errors="replace")
        # ngspice can stop a step of 1e-25 s short of the stop time with
        # "Timestep too small". The waveform is then complete up to the final
        # sample, which is taken 1 ps earlier, so only that abort is accepted.
        ending = FINAL_STEP.search(report)
        if status != 0 and not (ending and float(ending.group(1)) >= values["final_time"]):
            raise Failure(f"{deck}: ngspice exited {status}")
        return {name: float(value) for name, value in RESULT.findall(report)
                if re.fullmatch(r"[-+0-9.eE]+", value)}


def case_list(settings):
    """Data edges of every flop, then the flop's own extra events."""
    cases = []
    for flop in settings["flops"]:
        for edge in ("rise", "fall"):
            cases.append({"name": f"{flop['cell']}_{edge}", "flop": flop, "pin": "D", "edge": edge,
                          "output_edge": OPPOSITE[edge], "ties": flop["ties"],
                          "measure": flop.get("measure", {}).get(edge, "output")})
        for event in flop.get("events", []):
            cases.append({"name": f"{flop['cell']}_{event['name']}", "flop": flop, "pin": event["pin"],
                          "edge": event["edge"], "output_edge": event["output_edge"],
                          "ties": dict(flop["ties"], **event["ties"]),
                          "measure": flop.get("measure", {}).get(event["name"], "output")})
    return cases


def fraction_label(fraction):
    return f"master_{round(fraction * 100)}"


def master_measures(settings, nodes, vdd):
    """ngspice lines for the last time the master's two nodes part by each fraction of VDD."""
    first, second = (f"v(xflop.{node})" for node in nodes)
    lines = [f"let master_split = abs({first} - {second})", "meas tran master_final find master_split at=${final_time}"]
    for fraction in settings["master_fractions"]:
        lines.append(f"meas tran {fraction_label(fraction)} when master_split={fraction * vdd!r} cross=last")
    names = " master_final" + "".join(f" {fraction_label(fraction)}" for fraction in settings["master_fractions"])
    return "\n".join(lines) + "\n", names


def convert_cells(settings, kit, out):
    cells = {}
    for flavour in sorted({flop["flavour"] for flop in settings["flops"]}):
        names = [LOAD_CELL.format(flavour)]
        names += [flop["cell"] for flop in settings["flops"] if flop["flavour"] == flavour]
        target = out / f"cells_{flavour}.sp"
        subprocess.run([sys.executable, str(HERE / "cell_netlist.py"),
                        "--netlist", str(kit / settings["netlists"][flavour]),
                        "--output", str(target)] + names, check=True)
        cells[flavour] = target
    return cells


def check_inverters(simulator, cells, out):
    delays = {}
    for flavour, netlist in cells.items():
        values = simulator.common(netlist)
        values.update(cell=LOAD_CELL.format(flavour), stop_time=seconds(300),
                      input_wave=f"0 0 {ramp(seconds(50), simulator.full_ramp, 0, simulator.vdd)}")
        folder = out / "inverter_chain"
        folder.mkdir(exist_ok=True)
        result = simulator.run("inverter_chain.sp", values, folder / f"chain_{flavour}.sp")
        if "fall_delay" not in result or "rise_delay" not in result:
            raise Failure(f"inverter chain {flavour}: no delay measured")
        delays[flavour] = {edge: result[f"{edge}_delay"] * 1e12 for edge in ("fall", "rise")}
        for edge, delay in delays[flavour].items():
            if not 2.0 < delay < 30.0:
                raise Failure(f"inverter chain {flavour}: {edge} delay {delay:.2f} ps out of range")
    return delays


class Case:
    def __init__(self, simulator, case, netlist):
        self.simulator = simulator
        self.settings = simulator.settings
        self.case = case
        self.flop = case["flop"]
        self.netlist = netlist
        self.name = case["name"]
        self.folder = simulator.out / self.name
        self.folder.mkdir(exist_ok=True)
        self.runs = 0
        vdd = simulator.vdd
        self.before, self.after = (0.0, vdd) if case["edge"] == "rise" else (vdd, 0.0)
        self.old_output, self.new_output = (vdd, 0.0) if case["output_edge"] == "fall" else (0.0, vdd)
        first, fall, edge = (seconds(time) for time in self.settings["clock_ramps_ps"])
        full = simulator.full_ramp
        self.edge_start = edge
        self.clock_mid = edge + full / 2
        self.clock_wave = " ".join([
            "0 0", ramp(first, full, 0, vdd), ramp(fall, full, vdd, 0), ramp(edge, full, 0, vdd)])
        self.stop_time = edge + seconds(self.settings["settle_ps"])
        self.pins = self.ports()

    def ports(self):
        header = re.search(rf"^\.subckt {re.escape(self.flop['cell'])} (.*)$",
                           self.netlist.read_text(), re.MULTILINE)
        nets = {"VSS": "0", "VDD": "vdd", "CLK": "clk", "QN": "qn"}
        nets.update(self.case["ties"])
        nets[self.case["pin"]] = "event"
        return " ".join(nets[port] for port in header.group(1).split())

    def simulate(self, event_mid, label):
        """Outcome and clock-to-output of one run, with the master's resolution in master mode."""
        simulator = self.simulator
        values = simulator.common(self.netlist)
        start = event_mid - simulator.full_ramp / 2
        values.update(
            cell=self.flop["cell"], flop_pins=self.pins, load_cell=LOAD_CELL.format(self.flop["flavour"]),
            clock_wave=self.clock_wave, edge_start=self.edge_start, stop_time=self.stop_time,
            final_time=self.stop_time - seconds(1),
            event_wave=f"0 {self.before} {ramp(start, simulator.full_ramp, self.before, self.after)}")
        if self.case["measure"] == "master":
            lines, names = master_measures(self.settings, self.flop["master_nodes"], simulator.vdd)
            values.update(master_measures=string.Template(lines).substitute(values), master_names=names)
        result = simulator.run("flop.sp", values, self.folder / f"{label}.sp")
        outcome, delay = self.verdict(label, result)
        point = {"outcome": outcome, "clock_to_output_ps": delay}
        if self.case["measure"] == "master":
            point.update(self.resolution(result))
        return point

    def resolution(self, result):
        # The resolution time is the last moment the master's nodes part by
        # the fraction, and counts only if they stay apart to the end.
        vdd = self.simulator.vdd
        settled = result.get("master_final", 0.0)
        times = {}
        for fraction in self.settings["master_fractions"]:
            crossing = result.get(fraction_label(fraction))
            times[str(fraction)] = None if crossing is None or settled < fraction * vdd \
                else (crossing - result["clock_mid"]) * 1e12
        crossing = result.get("output_mid")
        last = None if crossing is None else (crossing - result["clock_mid"]) * 1e12
        return {"resolution_ps": times, "output_last_ps": last}

    def verdict(self, label, result):
        self.runs += 1
        vdd = self.simulator.vdd
        old_output, new_output = self.old_output, self.new_output
        if abs(result.get("output_before", -1) - old_output) > 0.1 * vdd:
            raise Failure(f"{self.name} {label}: QN not at its old value before the clock edge")
        final = result["output_final"]
        if abs(final - new_output) < 0.1 * vdd:
            outcome = "captured"
        elif abs(final - old_output) < 0.1 * vdd:
            outcome = "missed"
        else:
            return "unresolved", None
        if outcome == "captured":
            crossing = result.get("output_mid")
            if crossing is None or crossing > self.stop_time - seconds(self.settings["settle_margin_ps"]):
                return "unresolved", None
            return outcome, (crossing - result["clock_mid"]) * 1e12
        return outcome, None

    def bisect(self):
        early, late = (self.clock_mid + seconds(offset) for offset in self.settings["bracket_ps"])
        if self.simulate(early, "bracket_early")["outcome"] != "captured":
            raise Failure(f"{self.name}: {self.case['pin']} {self.settings['bracket_ps'][0]} ps "
                          "from the clock not captured")
        if self.simulate(late, "bracket_late")["outcome"] != "missed":
            raise Failure(f"{self.name}: {self.case['pin']} {self.settings['bracket_ps'][1]} ps "
                          "from the clock not missed")
        step = 0
        while late - early > self.settings["resolution_s"]:
            middle = (early + late) / 2
            outcome = self.simulate(middle, f"bisect_{step:02d}")["outcome"]
            step += 1
            if outcome == "captured":
                early = middle
            elif outcome == "missed":
                late = middle
            else:
                # Past this point the run cannot tell the two sides apart.
                raise Failure(f"{self.name}: bisection unresolved at a bracket of {late - early:.3g} s")
        return early, late

    def characterize(self):
        early, late = self.bisect()
        low, high, count = self.settings["offsets_s"]
        offsets = [low * (high / low) ** (index / (count - 1)) for index in range(count)]
        points = []
        problems = []
        floor = self.settings["resolution_floor_s"]
        sides = [("captured", "missed", -1, early, "offset")]
        master = self.case["measure"] == "master"
        if master:
            sides.append(("missed", "captured", 1, late, "missed"))
        for side, wrong, direction, boundary, prefix in sides:
            for index, offset in enumerate(offsets):
                point = self.simulate(boundary + direction * offset, f"{prefix}_{index:02d}")
                outcome = point["outcome"]
                # Below the floor the outcome no longer follows the input edge
                # monotonically, so a wrong side there is recorded but not a failure.
                if outcome == "unresolved" or outcome == wrong and offset >= floor:
                    problems.append(f"{side} side offset {offset:.3g} s {outcome}")
                elif master and offset >= floor and point["resolution_ps"][str(self.settings["master_fraction"])] is None:
                    problems.append(f"{side} side offset {offset:.3g} s master unresolved")
                points.append(dict(point, offset_s=offset, side=side))
        nominal = self.simulate(self.clock_mid - seconds(self.settings["nominal_setup_ps"]), "nominal")
        outcome, nominal = nominal["outcome"], nominal["clock_to_output_ps"]
        if outcome != "captured":
            problems.append(f"nominal point {outcome}")
        record = {
            "case": self.name, "cell": self.flop["cell"], "flavour": self.flop["flavour"],
            "pin": self.case["pin"], "data_edge": self.case["edge"], "output_edge": self.case["output_edge"],
            "measure": self.case["measure"], "master_nodes": self.flop.get("master_nodes"),
            "setup_point_s": early - self.clock_mid, "bracket_s": late - early,
            "nominal_setup_ps": self.settings["nominal_setup_ps"], "clock_to_output_nominal_ps": nominal,
            "runs": self.runs, "points": points, "problems": problems,
        }
        (self.folder / "points.json").write_text(json.dumps(record, indent=1))
        if problems:
            raise Failure(f"{self.name}: " + "; ".join(problems))
        return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default=str(HERE / "flops.json"))
    parser.add_argument("--kit", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="cells or cases to run")
    arguments = parser.parse_args()

    settings = json.loads(Path(arguments.settings).read_text())
    kit = Path(arguments.kit)
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Kit and simulator
    missing = [str(kit / settings[key]) for key in ("models", "osdi")]
    missing += [str(kit / path) for path in settings["netlists"].values()]
    missing = [path for path in missing if not Path(path).is_file()]
    if shutil.which("ngspice") is None:
        missing.append("ngspice on PATH")
    if missing:
        sys.exit("metastability: FAIL: missing " + ", ".join(missing))

    try:
        simulator = Simulator(settings, kit, out, arguments.jobs)
        cells = convert_cells(settings, kit, out)
        delays = check_inverters(simulator, cells, out)
    except Failure as failure:
        sys.exit(f"metastability: FAIL: {failure}")
    (out / "inverter_chain.json").write_text(json.dumps(delays, indent=1))
    for flavour, delay in delays.items():
        print(f"inverter chain {flavour}: fall {delay['fall']:.2f} ps, rise {delay['rise']:.2f} ps")

    cases = [Case(simulator, case, cells[case["flop"]["flavour"]]) for case in case_list(settings)
             if not arguments.only or {case["name"], case["flop"]["cell"]} & set(arguments.only)]
    failures = []

    def work(case):
        try:
            record = case.characterize()
            print(f"{case.name}: setup point {record['setup_point_s'] * 1e12:.4f} ps, "
                  f"{case.runs} runs", flush=True)
        except Failure as failure:
            failures.append(str(failure))
            print(f"FAIL: {failure}", flush=True)
        except (subprocess.TimeoutExpired, KeyError) as failure:
            failures.append(f"{case.name}: {failure!r}")
            print(f"FAIL: {case.name}: {failure!r}", flush=True)

    with ThreadPoolExecutor(max_workers=len(cases)) as pool:
        list(pool.map(work, cases))
    if failures:
        sys.exit("metastability: FAIL: " + "; ".join(failures))


if __name__ == "__main__":
    main()
