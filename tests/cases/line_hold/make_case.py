#!/usr/bin/env python3
# ============================================================================
# make_case.py    Vectors of the line command taken after a line-start hold
# ============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "tb", "gen"))

import make_vectors as mv  # noqa: E402
import timeline as tl  # noqa: E402
from timeline import Scenario, line_command, model  # noqa: E402

NAME = "line_hold"
GENERATOR = "tests/cases/line_hold/make_case.py"
DESIGN = os.path.join(ROOT, "signoff", "designs", "rbf_top.json")

# Blocks that every line runs at least, and the CRC words of the line commands in ns after
# the marked beat, each on the first cmd_clk edge after its offset. None stands for the latest
# edge from which the command still reaches the first take after the hold.
LINE_BLOCKS = 8
OFFSETS = (0.0, 16.0, 32.0, None)

MIXED = "the pending set's C with the armed set's other registers"


# ----------------------------------------------------------------------------
# Parameter sets
# ----------------------------------------------------------------------------

def hold_base(rng):
    """Registers that no round rewrites, F of every beam a little different in each tile."""
    beams = []
    for _ in range(model.BEAMS):
        beams.append(mv.regs(0, rng.randrange(0, 0x3001), 0.0, rng.uniform(-0.6, 0.6),
                             rng.uniform(-0.08, 0.08), rng.randrange(-0x200, 0x201)))
    bank = [[list(regs) for regs in beams] for _ in range(model.TILES)]
    for tile in range(model.TILES):
        for b in range(model.BEAMS):
            bank[tile][b][model.PARAM_F] = (bank[tile][b][model.PARAM_F] + 37 * tile) & 0xFFFF
    return bank


def with_c(bank, source):
    """bank with C of every tile and beam taken from source."""
    result = tl.copy_bank(bank)
    for tile in range(model.TILES):
        for b in range(model.BEAMS):
            result[tile][b][model.PARAM_C] = source[tile][b][model.PARAM_C]
    return result


def next_set(rng, previous):
    """C and SX of every beam moved, alike in every tile: C by 4 ticks or more and SX by
    0.4 or more. The set, and the previous set with its C, are legal for wait 7."""
    while True:
        result = tl.copy_bank(previous)
        for b in range(model.BEAMS):
            old_c = previous[0][b][model.PARAM_C] / 256
            old_sx = model.signed(previous[0][b][model.PARAM_SX], 16) / 1024
            c = rng.uniform(70, 150)
            sx = rng.uniform(-1.0, 1.0)
            if abs(c - old_c) < 4 or abs(sx - old_sx) < 0.4:
                break
            for tile in range(model.TILES):
                result[tile][b][model.PARAM_C] = round(c * 256) & 0xFFFF
                result[tile][b][model.PARAM_SX] = round(sx * 1024) & 0xFFFF
        else:
            if mv.legal(result, LINE_BLOCKS + 8) and mv.legal(with_c(previous, result), LINE_BLOCKS + 8):
                return result


# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------

class HoldScenario(Scenario):
    """Marks of wait 7, each with a line command pushed inside its hold while the pending
    bank holds a new set. Every line runs the set armed before its mark, and every tile's
    samples tell that set from the new one and from the new C with the armed set's other
    registers."""

    def __init__(self, table):
        super().__init__(NAME, table, 277)
        self.rounds = []

    def build(self):
        super().build()
        lines = self.run_segment(0, set())
        started = dict(lines)
        following = {tick: lines[index + 1][1] for index, (tick, _) in enumerate(lines[:-1])}
        for tick, armed, pending, _ in self.rounds:
            assert tl.bank_key(started[tick]) == tl.bank_key(armed), \
                "%s: the line at tick %d runs another set" % (self.name, tick)
            assert tick in following and tl.bank_key(following[tick]) == tl.bank_key(pending), \
                "%s: the line after tick %d runs another set" % (self.name, tick)
            first, _ = model.line_start(tick)
            ticks = self.ticks_of(0, first + 8 * LINE_BLOCKS + 8)
            for tile in range(model.TILES):
                own = model.tile_line(ticks, tile, armed[tile], tick, LINE_BLOCKS)
                for other in (pending, with_c(armed, pending)):
                    assert model.tile_line(ticks, tile, other[tile], tick, LINE_BLOCKS) != own, \
                        "%s: tile %d runs two sets alike at tick %d" % (self.name, tile, tick)

    def line_sets(self):
        """Per round: first sample, sample count and the streams of the armed set, the
        pending set and the pending C with the armed set's other registers."""
        started = self.run_segment(0, set())
        ticks = [tick for tick, _ in started]
        bounds = [model.line_start(tick)[0] for tick in ticks] + [self.end_tick]
        first = 0
        result = []
        for index, tick in enumerate(ticks):
            blocks = (bounds[index + 1] - bounds[index]) // 8
            for round_tick, armed, pending, _ in self.rounds:
                if round_tick == tick:
                    sets = [("the armed set", armed), ("the pending set", pending),
                            (MIXED, with_c(armed, pending))]
                    result.append((tick, first, 64 * blocks,
                                   [(name, self.line_stream(0, tick, bank, blocks))
                                    for name, bank in sets]))
            first += 64 * blocks
        return result


def anchor_for(sc, crc, target, rel):
    """Anchor from rel on of a packet whose CRC word (vector crc) is sampled on the first
    cmd_clk edge after target ns."""
    anchor = rel
    while sc.sample_time(0, anchor, crc) <= target:
        anchor += 1
    return anchor


def line_hold(table):
    sc = HoldScenario(table)
    rng = random.Random(3535)
    shadow = mv.Shadow()
    armed = next_set(rng, hold_base(rng))
    rel = mv.configure(sc, shadow, 0, -140, armed)
    rel = sc.send(0, rel + 4, [line_command()])
    mark = rel // 8 + 13

    for offset in OFFSETS:
        # the next set waits in the pending banks when the mark comes
        pending = next_set(rng, armed)
        rel = mv.configure(sc, shadow, 0, rel + 4, pending)
        mark = sc.clear_mark(0, max(mark, rel // 8 + 13))
        mark += (1 - mark) % 8
        sc.mark(0, mark)

        # the line command inside the hold, taken in the first cycle after it
        beat = sc.beat_time(0, 8 * mark)
        take = sc.take_time(0, mark)
        packet = line_command()
        crc = len(packet.words) - 1
        latest = take - 8.0 - 5 * tl.CORE_NS
        anchor = anchor_for(sc, crc, beat + (offset or 0.0), rel)
        while offset is None and sc.sample_time(0, anchor + 1, crc) < latest:
            anchor += 1
        assert rel + 8 <= anchor, "%s: the line command meets the writes" % sc.name
        sampled = sc.sample_time(0, anchor, crc)
        assert beat < sampled < latest, "%s: the line command at %+.1f ns misses the hold" \
            % (sc.name, sampled - beat)
        rel = sc.send(0, anchor, [packet])
        sc.rounds.append((mark, armed, pending, sampled))

        armed = pending
        mark += 8 * LINE_BLOCKS

    mark = sc.clear_mark(0, max(mark, rel // 8 + 13))
    sc.mark(0, mark)
    sc.finish(tl.ceil8(mark) + 8 * LINE_BLOCKS)
    return sc


def make_case(period_ns):
    tl.set_core_period(period_ns)
    sc = line_hold(mv.make_table())
    sc.build()
    return sc


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=DESIGN, help="design description with core_clk")
    parser.add_argument("--period", type=float, help="core_clk period in ns, in place of the design's")
    parser.add_argument("--out", required=True, help="vector folder")
    options = parser.parse_args()
    period_ns = options.period if options.period else tl.design_period(options.design)
    print("core_clk period %s ns" % period_ns)

    sc = make_case(period_ns)
    os.makedirs(options.out, exist_ok=True)
    table = mv.make_table()
    mv.write_table(table, options.out)
    sc.write(options.out, GENERATOR)
    print(sc.summary())
    for tick, _, _, sampled in sc.rounds:
        beat = sc.beat_time(0, 8 * tick)
        print("  mark at tick %d (w %d): line command's CRC word %+.2f ns from the marked beat, "
              "first take after the hold %.2f ns after it"
              % (tick, tl.ceil8(tick) - tick, sampled - beat, sc.take_time(0, tick) - sampled))


if __name__ == "__main__":
    main()
