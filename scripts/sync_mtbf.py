#!/usr/bin/env python3
# ==================================================================
# sync_mtbf.py
# Synchronizer structure, resolution time and MTBF verdict
# ==================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

YEAR_S = 365.25 * 86400.0
INVERTER = re.compile(r"^INV")
DELAY_CELL = re.compile(r"^HB")

# Fields after the key of each line of the timer's table
FIELDS = {
    "corner": 1, "input": 2, "clock": 2, "chain": 4, "stage": 10,
    "between": 5, "pair": 7, "lone": 2, "unannotated": 1, "end": 2,
}


def read_fit(path):
    """Tau and T_w in ps by flop master, each the largest of its cases.

    The fit holds one entry for each flop and event. Its T_w is referred
    to the Liberty's clock to output, as the resolution time is a slack
    on the Liberty's delays, and it counts one side of the balance point,
    where the flop is swept. A flop goes metastable on either side, so
    the window is doubled. Where the fit also gives the other side, its
    tau counts too. Any case whose fit does not hold is a fault.
    """
    with open(path) as source:
        data = json.load(source)
    fits = {}
    for key, entry in data.items():
        master = entry["cell"]
        if entry.get("holds") is not True:
            raise ValueError(f"the fit of {key} does not hold")
        tau = float(entry["tau_ps"])
        if "missed_side" in entry:
            tau = max(tau, float(entry["missed_side"]["tau_ps"]))
        window = 2.0 * float(entry["tw_liberty_ps"])
        if tau <= 0 or window <= 0:
            raise ValueError(f"{key} has tau {tau} ps and T_w {window} ps")
        old_tau, old_window = fits.get(master, (0.0, 0.0))
        fits[master] = (max(tau, old_tau), max(window, old_window))
    if not fits:
        raise ValueError("no flop in the fit")
    return fits


# ------------------------------------------------------------------
# Timer tables
# ------------------------------------------------------------------

class Table:
    def __init__(self, path, corner, faults):
        self.path = path
        self.corner = None
        self.clocks = {}
        self.chains = {}
        self.unannotated = []
        self.lone = []
        self.complete = False
        if not Path(path).is_file():
            faults.append(f"missing timer table {path} (the {corner} session did not run)")
            return
        with open(path) as source:
            for number, line in enumerate(source, 1):
                self.parse(line, number, faults)
        if not self.complete:
            faults.append(f"{path} ends without its last line (the {corner} session stopped)")
        elif self.corner != corner:
            faults.append(f"{path} is a {self.corner} table, not {corner}")

    def chain(self, prefix, bit):
        key = (prefix, int(bit))
        if key not in self.chains:
            raise KeyError(f"{prefix} bit {bit} before its chain line")
        return self.chains[key]

    def parse(self, line, number, faults):
        words = line.split()
        if not words:
            return
        key, values = words[0], words[1:]
        if key == "error":
            faults.append(f"{self.path}: {' '.join(values)}")
            return
        if key not in FIELDS or len(values) != FIELDS[key]:
            faults.append(f"unparsed line {number} of {self.path}: {line.strip()}")
            return
        try:
            if key == "corner":
                self.corner = values[0]
            elif key == "clock":
                self.clocks[values[0]] = float(values[1])
            elif key == "chain":
                prefix, bit, clock, count = values
                self.chains[(prefix, int(bit))] = {
                    "clock": clock, "count": int(count), "stages": [], "between": {}, "pairs": []}
            elif key == "stage":
                prefix, bit, index, name, master, x, y, net, leaf, leaf_master = values
                self.chain(prefix, bit)["stages"].append({
                    "name": name, "master": master, "x": float(x), "y": float(y),
                    "net": net, "leaf": leaf, "leaf_master": leaf_master})
            elif key == "between":
                prefix, bit, index, name, master = values
                self.chain(prefix, bit)["between"].setdefault(int(index), []).append((name, master))
            elif key == "pair":
                prefix, bit, index, distance, slack, launch, capture = values
                self.chain(prefix, bit)["pairs"].append({
                    "distance": float(distance), "slack": None if slack == "none" else float(slack),
                    "launch": launch, "capture": capture})
            elif key == "lone":
                self.lone.append(tuple(values))
            elif key == "unannotated":
                self.unannotated.append(values[0])
            elif key == "end":
                if int(values[0]) != len(self.chains):
                    faults.append(f"{self.path} ends on {values[0]} chains but lists {len(self.chains)}")
                self.complete = True
        except (ValueError, KeyError) as error:
            faults.append(f"unparsed line {number} of {self.path}: {line.strip()} ({error})")


def structure(chain):
    return (chain["clock"], [stage["name"] for stage in chain["stages"]],
            [stage["net"] for stage in chain["stages"]], sorted(chain["between"].items()))


# ------------------------------------------------------------------
# Checks of one bit
# ------------------------------------------------------------------

def check_cells(name, clock, index, cells, delay_cells_allowed, faults):
    inverters = [cell for cell in cells if INVERTER.match(cell[1])]
    others = [cell for cell in cells
              if not INVERTER.match(cell[1]) and not (delay_cells_allowed and DELAY_CELL.match(cell[1]))]
    allowed = "one inverter and hold delay cells" if delay_cells_allowed else "only one inverter"
    for cell_name, master in others:
        kind = "delay cell" if DELAY_CELL.match(master) else "buffer" if master.startswith("BUF") else "cell"
        faults.append(f"{name}, stages {index}-{index + 1} on {clock}: {kind} {cell_name} ({master}) "
                      f"between the stages, where {allowed} may stand")
    if len(inverters) != 1:
        faults.append(f"{name}, stages {index}-{index + 1} on {clock}: {len(inverters)} inverters "
                      f"between the stages, not one")


def check_chain(name, chain, hold_chain, config, faults):
    clock = chain["clock"]
    stages = chain["stages"]
    if len(stages) != chain["count"] or len(chain["pairs"]) != max(len(stages) - 1, 0):
        faults.append(f"{name}: the table lists {len(stages)} stages and {len(chain['pairs'])} pairs "
                      f"for {chain['count']} stages")
        return
    if len(stages) < 2:
        faults.append(f"{name}: a single flop ({stages[0]['name']}) with no second stage")
        return
    if clock not in config["clocks"]:
        faults.append(f"{name}: receiving clock '{clock}' traced from {stages[0]['name']} has no rule "
                      f"in the rates file")
        return
    delay_cells_allowed = config["clocks"][clock]["hold_delay_cells"]

    for index, (first, second) in enumerate(zip(stages, stages[1:])):
        check_cells(name, clock, index, chain["between"].get(index, []), delay_cells_allowed, faults)
        if first["net"] != second["net"]:
            faults.append(f"{name}: stages {index} and {index + 1} clocked from different nets, "
                          f"{first['net']} ({first['leaf']}) and {second['net']} ({second['leaf']})")
        setup = chain["pairs"][index]
        hold = hold_chain["pairs"][index]
        for check, pair in (("setup at SS", setup), ("hold at FF", hold)):
            if pair["slack"] is None:
                faults.append(f"{name}: no timed path for {check} from stage {index} to stage {index + 1}")
            elif pair["launch"] != clock or pair["capture"] != clock:
                faults.append(f"{name}: the {check} path of stages {index}-{index + 1} runs from "
                              f"{pair['launch']} to {pair['capture']}, not on {clock}")
        if hold["slack"] is not None and hold["slack"] < 0:
            faults.append(f"{name}: hold slack {hold['slack']:.1f} ps at FF from stage {index} "
                          f"to stage {index + 1}")


# ------------------------------------------------------------------
# MTBF
# ------------------------------------------------------------------

def scientific(log_value):
    """A number given by its natural logarithm, in scientific notation."""
    exponent = log_value / math.log(10.0)
    whole = math.floor(exponent)
    return f"{10.0 ** (exponent - whole):.2f}e{whole:+03d}"


def bit_figures(name, chain, fits, rate, period_ps, faults):
    """ln(failure rate) in 1/s and its parts, or None where a figure is missing."""
    masters = sorted({stage["master"] for stage in chain["stages"][:-1]})
    missing = [master for master in masters if master not in fits]
    for master in missing:
        faults.append(f"{name}: no metastability fit for the flop master {master}")
    if rate is None:
        faults.append(f"{name}: no data rate in the rates file")
    slacks = [pair["slack"] for pair in chain["pairs"]]
    if missing or rate is None or not slacks or None in slacks:
        return None

    # Every stage but the last must resolve before the next one samples
    # it, so the bit takes the largest tau and T_w among those stages'
    # masters. The last stage only feeds the logic.
    tau = max(fits[master][0] for master in masters)
    window = max(fits[master][1] for master in masters)
    resolution = sum(slacks)
    clock_hz = 1e12 / period_ps
    data_hz = rate * 1e6
    log_events = math.log(window * 1e-12 * clock_hz * data_hz)
    return {"masters": masters, "tau": tau, "window": window, "resolution": resolution,
            "clock_hz": clock_hz, "data_hz": data_hz, "log_events": log_events,
            "log_rate": log_events - resolution / tau}


def log_sum(values):
    top = max(values)
    return top + math.log(sum(math.exp(value - top) for value in values))


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def short(master):
    return master.replace("_ASAP7_75t", "")


def write_report(path, chains, figures, summary, verdicts):
    lines = ["Stage pairs: distance centre to centre, clock leaves, cells between, setup slack at SS",
             "(resolution time) and hold slack at FF.", ""]
    header = f"{'synchronizer':44} {'bit':>3} {'clock':8} {'pair':4} {'um':>7} {'t_res ps':>9} {'hold ps':>8}  cells between"
    lines += [header, "-" * len(header)]
    for (prefix, bit), (chain, hold_chain) in chains.items():
        for index, pair in enumerate(chain["pairs"]):
            cells = ", ".join(f"{cell} ({short(master)})" for cell, master in chain["between"].get(index, []))
            hold = hold_chain["pairs"][index]["slack"] if hold_chain else None
            lines.append(f"{prefix:44} {bit:>3} {chain['clock']:8} {index}-{index + 1:<2} {pair['distance']:7.2f} "
                         f"{'none' if pair['slack'] is None else format(pair['slack'], '.1f'):>9} "
                         f"{'none' if hold is None else format(hold, '.1f'):>8}  {cells or '-'}")
    lines += ["", "Stages: master, centre and clock net with the leaf cell that drives it.", ""]
    header = f"{'synchronizer':44} {'bit':>3} {'stage':>5} {'master':16} {'x um':>8} {'y um':>8}  clock net (leaf)"
    lines += [header, "-" * len(header)]
    for (prefix, bit), (chain, _) in chains.items():
        for index, stage in enumerate(chain["stages"]):
            lines.append(f"{prefix:44} {bit:>3} {index:>5} {short(stage['master']):16} {stage['x']:8.2f} "
                         f"{stage['y']:8.2f}  {stage['net']} ({stage['leaf']}, {short(stage['leaf_master'])})")
    lines += ["", "Bits: tau and T_w of the stages' masters, clock and data rates, resolution time t_r",
              "against the least t_min that the chip's target needs, and MTBF.", ""]
    header = (f"{'synchronizer':44} {'bit':>3} {'stages':>6} {'tau ps':>7} {'T_w ps':>7} {'f_clk MHz':>9} {'f_data MHz':>10} "
              f"{'t_r ps':>8} {'t_min ps':>8} {'MTBF s':>10} {'MTBF years':>10}")
    lines += [header, "-" * len(header)]
    for (prefix, bit), figure in figures.items():
        stages = len(chains[(prefix, bit)][0]["stages"])
        if figure is None:
            slacks = [pair["slack"] for pair in chains[(prefix, bit)][0]["pairs"]]
            resolution = "none" if not slacks or None in slacks else format(sum(slacks), ".1f")
            lines.append(f"{prefix:44} {bit:>3} {stages:>6} {'-':>7} {'-':>7} {'-':>9} {'-':>10} {resolution:>8} {'-':>8} "
                         f"{'-':>10} {'-':>10}")
            continue
        mtbf = -figure["log_rate"]
        lines.append(f"{prefix:44} {bit:>3} {stages:>6} {figure['tau']:7.1f} {figure['window']:7.1f} "
                     f"{figure['clock_hz'] / 1e6:9.1f} {figure['data_hz'] / 1e6:10.2f} {figure['resolution']:8.1f} "
                     f"{figure['minimum']:8.1f} {scientific(mtbf):>10} {scientific(mtbf - math.log(YEAR_S)):>10}")
    lines += [""] + summary + [""] + verdicts
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="timer table of the slow corner")
    parser.add_argument("--hold", required=True, help="timer table of the fast corner")
    parser.add_argument("--rates", required=True, help="data rates, clock rules and target")
    parser.add_argument("--fit", required=True, help="metastability fit by flop master")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    config = None
    try:
        with open(args.rates, "rb") as source:
            config = tomllib.load(source)
        blocks = int(config["target"]["blocks"])
        target_s = float(config["target"]["chip_mtbf_years"]) * YEAR_S
        for clock, rule in config["clocks"].items():
            rule["hold_delay_cells"] = bool(rule["hold_delay_cells"])
        rates = {(prefix, int(bit)): float(rate)
                 for prefix, bits in config["rates"].items() for bit, rate in bits.items()}
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError, AttributeError) as error:
        faults.append(f"rates file {args.rates} not read: {error}")
        config = None

    fits = {}
    if not Path(args.fit).is_file():
        faults.append(f"missing metastability fit {args.fit}")
    else:
        try:
            fits = read_fit(args.fit)
        except (OSError, json.JSONDecodeError, KeyError, TypeError, ValueError, AttributeError) as error:
            faults.append(f"metastability fit {args.fit} not understood: {error!r}")

    setup = Table(args.setup, "slow", faults)
    hold = Table(args.hold, "fast", faults)
    for table in (setup, hold):
        for net in table.unannotated:
            faults.append(f"{table.corner}: net {net} of a synchronizer has no parasitics")
    for prefix, name in setup.lone:
        faults.append(f"{prefix}: {name} neither feeds nor is fed by another of its flops through single-fanout cells")
    if setup.complete and not setup.chains:
        faults.append("no synchronizer found")
    if setup.complete and hold.complete and \
            {key: structure(chain) for key, chain in setup.chains.items()} != \
            {key: structure(chain) for key, chain in hold.chains.items()}:
        faults.append("the slow and fast sessions traced different chains")
        hold.complete = False

    chains = {key: (chain, hold.chains.get(key) if hold.complete else None)
              for key, chain in sorted(setup.chains.items())}
    figures = {}
    summary = []
    if config is not None and setup.complete and hold.complete:
        for (prefix, bit), (chain, hold_chain) in chains.items():
            name = f"{prefix} bit {bit}"
            check_chain(name, chain, hold_chain, config, faults)
            period = setup.clocks.get(chain["clock"])
            if period is None or len(chain["stages"]) < 2:
                figures[(prefix, bit)] = None
                continue
            figures[(prefix, bit)] = bit_figures(name, chain, fits, rates.get((prefix, bit)), period, faults)
        for prefix, bit in sorted(set(rates) - set(chains)):
            faults.append(f"the rates file names {prefix} bit {bit}, which no chain has")

        # Each bit's share of the chip's failure budget
        bits = len(chains)
        for (prefix, bit), figure in figures.items():
            if figure is None:
                continue
            figure["minimum"] = figure["tau"] * (figure["log_events"] + math.log(bits * blocks * target_s))
            if figure["resolution"] < figure["minimum"]:
                faults.append(f"{prefix} bit {bit}: resolution time {figure['resolution']:.1f} ps below the "
                              f"{figure['minimum']:.1f} ps that its share of the chip's target needs "
                              f"(tau {figure['tau']:.1f} ps, T_w {figure['window']:.1f} ps)")

        known = [figure for figure in figures.values() if figure is not None]
        if known and len(known) == len(figures):
            block_log_rate = log_sum([figure["log_rate"] for figure in known])
            chip_log_mtbf = -(block_log_rate + math.log(blocks))
            chip_years = chip_log_mtbf - math.log(YEAR_S)
            summary = [f"block failure rate   {scientific(block_log_rate)} per s over {bits} bits",
                       f"chip failure rate    {scientific(-chip_log_mtbf)} per s over {blocks} blocks",
                       f"chip MTBF            {scientific(chip_log_mtbf)} s, {scientific(chip_years)} years "
                       f"(target {target_s / YEAR_S:.0f} years)"]
            if chip_log_mtbf < math.log(target_s):
                faults.append(f"chip MTBF {scientific(chip_years)} years below {target_s / YEAR_S:.0f} years")
        else:
            faults.append(f"chip MTBF not computed: {len(figures) - len(known)} of {len(figures)} bits "
                          f"lack a figure")

    if faults:
        verdicts = [f"synchronizers: FAIL: {fault}" for fault in faults]
    else:
        least = min(figure["resolution"] - figure["minimum"] for figure in figures.values())
        verdicts = [f"synchronizers: PASS: {len(chains)} bits, every resolution time at least {least:.1f} ps "
                    f"above its need, chip MTBF {scientific(chip_years)} years"]
    write_report(args.report, chains, figures, summary, verdicts)
    for line in summary + verdicts:
        print(line)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
