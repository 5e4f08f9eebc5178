#!/usr/bin/env python3
# ==================================================================
# fit.py
# Metastability time constant and window from the sweeps
# ==================================================================

import argparse
import gzip
import json
import math
import re
import sys
from pathlib import Path

import numpy

from characterize import case_list

# Fit range and the test that it holds
RANGE_RESIDUAL_PS = 1.0
HOLD_RMS_PS = 0.5
HOLD_R_SQUARED = 0.999
HOLD_DECADES = 2.0
HOLD_REACH_S = 1e-15
HOLD_POINTS = 8


# ------------------------------------------------------------------
# Liberty clock-to-output
# ------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def group(text, pattern):
    """Return the brace-delimited body after the first match of pattern."""
    match = re.search(pattern, text)
    if match is None:
        return None
    start = text.index("{", match.start())
    depth = 0
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start + 1:index]
    return None


def numbers(text, name):
    match = re.search(rf"{name}\s*\(([^)]*)\)", text)
    return [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(1))]


def interpolate(axis_1, axis_2, table, value_1, value_2):
    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, numpy.searchsorted(axis, value) - 1))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    row, weight_row = bracket(axis_1, value_1)
    column, weight_column = bracket(axis_2, value_2)
    near = table[row][column] * (1 - weight_column) + table[row][column + 1] * weight_column
    far = table[row + 1][column] * (1 - weight_column) + table[row + 1][column + 1] * weight_column
    return near * (1 - weight_row) + far * weight_row


def liberty_clock_to_output(library, inverter_library, cell, load_cell, output_edge, slew_ps, load_ff):
    inverter = group(read_text(inverter_library), rf"cell\s*\(\s*{load_cell}\s*\)\s*{{")
    pin = group(inverter, r"pin\s*\(\s*A\s*\)\s*{")
    input_capacitance = float(re.search(rf"{output_edge}_capacitance\s*:\s*([0-9.eE+-]+)", pin).group(1))
    body = group(read_text(library), rf"cell\s*\(\s*{cell}\s*\)\s*{{")
    output = group(body, r"pin\s*\(\s*QN\s*\)\s*{")
    arc = group(output, r"timing\s*\(\s*\)\s*{\s*related_pin\s*:\s*\"CLK\"")
    table = group(arc, rf"cell_{output_edge}\s*\(\s*\w+\s*\)\s*{{")
    load = load_ff + input_capacitance
    delay = interpolate(numbers(table, "index_1")[0], numbers(table, "index_2")[0],
                        numbers(table, "values"), slew_ps, load)
    return delay, load


# ------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------

def line_fit(offsets, delays):
    logs = numpy.log(offsets)
    slope, intercept = numpy.polyfit(logs, delays, 1)
    residuals = delays - (intercept + slope * logs)
    total = numpy.sum((delays - delays.mean()) ** 2)
    r_squared = 1 - numpy.sum(residuals ** 2) / total if total > 0 else 0.0
    return slope, intercept, residuals, r_squared


def fit_case(record, floor):
    problems = []
    for point in record["points"]:
        if point["outcome"] == "unresolved" or point["outcome"] == "missed" and point["offset_s"] >= floor:
            problems.append(f"offset {point['offset_s']:.3g} s {point['outcome']}")
    if record["clock_to_output_nominal_ps"] is None:
        problems.append("nominal point not captured")
    points = [point for point in record["points"]
              if point["clock_to_output_ps"] is not None and point["offset_s"] >= floor]
    fit, fit_problems = fit_points(points, lambda point: point["clock_to_output_ps"])
    return fit, problems + fit_problems


def fit_master(record, floor, fractions, fraction):
    """Fits of the master's resolution time, one for each side of the boundary."""
    problems = []
    wrong = {"captured": "missed", "missed": "captured"}
    for point in record["points"]:
        above = point["offset_s"] >= floor
        if point["outcome"] == "unresolved" or point["outcome"] == wrong[point["side"]] and above:
            problems.append(f"{point['side']} side offset {point['offset_s']:.3g} s {point['outcome']}")
        elif above and point["resolution_ps"][str(fraction)] is None:
            problems.append(f"{point['side']} side offset {point['offset_s']:.3g} s master unresolved")
    if record["clock_to_output_nominal_ps"] is None:
        problems.append("nominal point not captured")
    fits = {}
    slopes = {}
    for side in ("captured", "missed"):
        points = [point for point in record["points"] if point["side"] == side
                  and point["offset_s"] >= floor and point["resolution_ps"][str(fraction)] is not None]
        fit, fit_problems = fit_points(points, lambda point: point["resolution_ps"][str(fraction)])
        fits[side] = fit
        problems += [f"{side} side: {problem}" for problem in fit_problems]
        if fit is None:
            continue

        # Other fractions over the same range, as a check on the slope
        low, high = fit["range_s"]
        for each in fractions:
            chosen = [point for point in points if low <= point["offset_s"] <= high
                      and point["resolution_ps"][str(each)] is not None]
            if len(chosen) == fit["range_points"]:
                slope = line_fit(numpy.array([point["offset_s"] for point in chosen]),
                                 numpy.array([point["resolution_ps"][str(each)] for point in chosen]))[0]
                slopes[f"{side} {each}"] = -slope
            else:
                slopes[f"{side} {each}"] = None
    return fits, slopes, problems


def fit_points(points, value):
    problems = []
    points = sorted(points, key=lambda point: point["offset_s"])
    offsets = numpy.array([point["offset_s"] for point in points])
    delays = numpy.array([value(point) for point in points])
    if len(points) < HOLD_POINTS:
        return None, problems + [f"{len(points)} resolved points, at least {HOLD_POINTS} needed"]

    # The longest run of points that a line fits. Points at the smallest
    # offsets scatter where the simulator's resolution runs out, and points
    # at the largest bend toward the nominal clock-to-output.
    best = None
    for first in range(len(points)):
        for last in range(first + HOLD_POINTS, len(points) + 1):
            residuals = line_fit(offsets[first:last], delays[first:last])[2]
            if numpy.max(numpy.abs(residuals)) > RANGE_RESIDUAL_PS:
                continue
            if best is None or last - first > best[1] - best[0]:
                best = (first, last)
    if best is None:
        return None, problems + [f"no {HOLD_POINTS} neighbouring points fit a line within {RANGE_RESIDUAL_PS} ps"]
    first, last = best
    slope, intercept, residuals, r_squared = line_fit(offsets[first:last], delays[first:last])
    tau = -slope
    rms = float(numpy.sqrt(numpy.mean(residuals ** 2)))
    decades = math.log10(offsets[last - 1] / offsets[first])
    if rms > HOLD_RMS_PS:
        problems.append(f"rms residual {rms:.3f} ps above {HOLD_RMS_PS} ps")
    if r_squared < HOLD_R_SQUARED:
        problems.append(f"R^2 {r_squared:.6f} below {HOLD_R_SQUARED}")
    if decades < HOLD_DECADES:
        problems.append(f"fit range {decades:.1f} decades, at least {HOLD_DECADES} needed")
    if offsets[first] > HOLD_REACH_S:
        problems.append(f"fit range starts at {offsets[first]:.3g} s, above {HOLD_REACH_S:g} s")
    if tau <= 0:
        problems.append(f"tau {tau:.3f} ps not positive")
    fit = {
        "tau_ps": tau,
        "intercept_ps": intercept,
        "range_s": [float(offsets[first]), float(offsets[last - 1])],
        "range_points": last - first,
        "range_decades": decades,
        "residual_max_ps": float(numpy.max(numpy.abs(residuals))),
        "residual_rms_ps": rms,
        "r_squared": float(r_squared),
    }
    return fit, problems


def window_ps(fit, reference_ps):
    # t_cq = reference + tau ln(T_w / offset), with the fit t_cq = intercept - tau ln(offset)
    return math.exp((fit["intercept_ps"] - reference_ps) / fit["tau_ps"]) * 1e12


def output_after_master(record, fit, fraction, side):
    """Output's last 50% crossing less the master's resolution, over the fitted points of one side."""
    # A last crossing before the clock is the output's power-up or first
    # edge, where the output did not dip on this edge at all.
    low, high = fit["range_s"]
    delays = sorted(point["output_last_ps"] - point["resolution_ps"][str(fraction)] for point in record["points"]
                    if point["side"] == side and low <= point["offset_s"] <= high
                    and point["output_last_ps"] is not None and point["output_last_ps"] > 0
                    and point["resolution_ps"][str(fraction)] is not None)
    if not delays:
        return None
    return {"count": len(delays), "min_ps": delays[0], "median_ps": float(numpy.median(delays)),
            "max_ps": delays[-1]}


def master_entry(record, settings, problems):
    floor, fraction = settings["resolution_floor_s"], settings["master_fraction"]
    fits, slopes, more = fit_master(record, floor, settings["master_fractions"], fraction)
    problems += more
    if fits["captured"] is None:
        return None, {}
    entry = {"measure": "master", "master_nodes": record["master_nodes"], "master_fraction": fraction,
             "tau_by_fraction_ps": slopes, "missed_side": fits["missed"],
             "output_after_master": {side: output_after_master(record, fits[side], fraction, side)
                                     for side in fits if fits[side] is not None}}
    return fits["captured"], entry


def master_summary(entry):
    taus = "  ".join(f"{key} {'-' if tau is None else f'{tau:.3f}'}"
                     for key, tau in entry["tau_by_fraction_ps"].items())
    lines = [f"  {entry['cell']} {entry['input']}: nodes {' '.join(entry['master_nodes'])}, "
             f"fraction {entry['master_fraction']}; tau ps by side and fraction: {taus}"]
    missed = entry["missed_side"]
    if missed is not None:
        lines.append(f"    missed side: tau {missed['tau_ps']:.3f} ps, range {missed['range_s'][0]:.0e} to "
                     f"{missed['range_s'][1]:.1e} s, max {missed['residual_max_ps']:.3f} ps, "
                     f"rms {missed['residual_rms_ps']:.3f} ps, T_w {missed.get('tw_ps', float('nan')):.3g} ps, "
                     f"T_w,lib {missed.get('tw_liberty_ps', float('nan')):.3g} ps")
    for side, delay in (entry.get("output_after_master") or {}).items():
        if delay is not None:
            lines.append(f"    output after master, {side} side: {delay['median_ps']:.2f} ps "
                         f"({delay['min_ps']:.2f} to {delay['max_ps']:.2f}, {delay['count']} points)")
    lines.append(f"    T_w referred to the clock edge (bound): {entry['tw_clock_bound_ps']:.3g} ps")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--sweep", required=True)
    arguments = parser.parse_args()

    settings = json.loads(Path(arguments.settings).read_text())
    liberty_dir = Path(arguments.liberty_dir)
    results = {}
    failures = []
    for case in case_list(settings):
        name = case["name"]
        path = Path(arguments.sweep) / name / "points.json"
        if not path.is_file():
            failures.append(f"{path}: missing")
            continue
        record = json.loads(path.read_text())
        entry = {key: record[key] for key in
                 ("cell", "flavour", "data_edge", "output_edge", "setup_point_s", "bracket_s",
                  "nominal_setup_ps", "clock_to_output_nominal_ps", "points")}
        entry["input"] = f"{case['pin']} {case['edge']}"
        problems = []
        if record.get("measure", "output") != case["measure"]:
            fit, problems = None, [f"sweep measured on {record.get('measure', 'output')}, settings ask for {case['measure']}"]
        elif case["measure"] == "master":
            fit, master = master_entry(record, settings, problems)
            entry.update(master)
        else:
            fit, problems = fit_case(record, settings["resolution_floor_s"])
        if fit is not None:
            entry.update(fit)
            nominal = record["clock_to_output_nominal_ps"]
            # In master mode the master's resolution stands for the output
            # edge. Referred to the clock edge itself, the window bounds any
            # output delay after the master up to a whole clock-to-output.
            missed = entry.get("missed_side")
            if entry.get("measure") == "master":
                entry["tw_clock_bound_ps"] = window_ps(fit, 0.0)
            if nominal is not None:
                entry["tw_ps"] = window_ps(fit, nominal)
                if missed is not None:
                    missed["tw_ps"] = window_ps(missed, nominal)
                entry["tw_reference"] = "simulated clock-to-output at the nominal setup"
            library, inverter_library = (liberty_dir / name for name in settings["liberty"][record["flavour"]])
            try:
                delay, load = liberty_clock_to_output(
                    library, inverter_library, record["cell"], f"INVx1_ASAP7_75t_{record['flavour']}",
                    record["output_edge"], settings["slew_ps"], settings["load_ff"])
                entry["liberty_clock_to_output_ps"] = delay
                entry["liberty_load_ff"] = load
                entry["tw_liberty_ps"] = window_ps(fit, delay)
                if missed is not None:
                    missed["tw_liberty_ps"] = window_ps(missed, delay)
            except (OSError, AttributeError, TypeError, ValueError) as error:
                problems.append(f"Liberty clock-to-output not read: {error}")
        entry["problems"] = problems
        entry["holds"] = not problems
        results[name] = entry
        if problems:
            failures.append(f"{name}: " + "; ".join(problems))

    Path(arguments.json).write_text(json.dumps(results, indent=1))
    lines = [
        f"Fit t_cq = t_0 - tau ln(offset) over the longest run of points with max |residual| <= "
        f"{RANGE_RESIDUAL_PS} ps; holds with rms <= {HOLD_RMS_PS} ps, R^2 >= {HOLD_R_SQUARED}, "
        f">= {HOLD_DECADES} decades, starting at or below {HOLD_REACH_S:g} s",
        "",
        f"{'cell':<26}{'input':<13}{'tau ps':>8}{'t_cq ps':>9}{'T_w ps':>10}{'Lib t_cq':>10}{'T_w,lib ps':>12}"
        f"{'range s':>20}{'max ps':>8}{'rms ps':>8}  result",
    ]
    master_lines = []
    for name, entry in results.items():
        if "tau_ps" not in entry:
            lines.append(f"{entry['cell']:<26}{entry['input']:<13}{'-':>8}  FAIL")
            continue
        lines.append(
            f"{entry['cell']:<26}{entry['input']:<13}{entry['tau_ps']:8.3f}"
            f"{entry['clock_to_output_nominal_ps'] or float('nan'):9.2f}{entry.get('tw_ps', float('nan')):10.3g}"
            f"{entry.get('liberty_clock_to_output_ps', float('nan')):10.2f}"
            f"{entry.get('tw_liberty_ps', float('nan')):12.3g}"
            f"{entry['range_s'][0]:10.0e}{entry['range_s'][1]:10.1e}"
            f"{entry['residual_max_ps']:8.3f}{entry['residual_rms_ps']:8.3f}  "
            f"{'holds' if entry['holds'] else 'FAIL'}")
        if entry.get("measure") == "master":
            master_lines.append(master_summary(entry))
    if master_lines:
        lines += ["", "Master mode: the line above fits the master's resolution (its nodes parted by a "
                      "fraction of VDD) on the captured side, and T_w takes it for the output edge"] + master_lines
    Path(arguments.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit("metastability fit: FAIL: " + "; ".join(failures))


if __name__ == "__main__":
    main()
