#!/usr/bin/env python3
# ============================================================================
# timeline.py    Scenario timeline, command parser and expected streams
# ============================================================================

import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rbf_model as model

# ----------------------------------------------------------------------------
# Bench constants (the testbench reads them from the stimulus file)
# ----------------------------------------------------------------------------

# core_clk period, set from the design description before a scenario is built
CORE_NS = None
CMD_NS = 4.0
CMD_PHASE_NS = 1.371
START_N = 168
TABLE_TICKS = 389

# Windows in ns that bound what the specification leaves to the implementation
ARRIVE_HI = 80.0        # CRC word to the sequencer, at the latest (includes a line-start stall)
ARRIVE_NOMINAL = 25.0

# Line command against the marked beat, as the pins sample both (the specification's figures)
ARM_LATE_NS = 10.0      # CRC word sampled later than this before the beat: the next line
ARM_EARLY_NS = 20.0     # this far before, with the FIFO otherwise empty: this line
CORE_RELEASE_LO = 4.0   # CRC words up to the first cmd_clk edge after core release are dropped
CORE_RELEASE_HI = 24.0  # and from 24 ns after release on they are delivered
CMD_RESET_TAKEN = 30.0  # an entry older than this when cmd_rst_n falls was taken

REC_CONFIG = 0x01
REC_SEGMENT = 0x10
REC_LINE = 0x20
REC_RESET = 0x21
REC_RESET_TIME = 0x22
REC_FORK = 0x28
REC_GROUP = 0x30
REC_VECTOR = 0x31
REC_END = 0xFF

CFG_START_N = 1
CFG_CORE_INIT_PS = 2
CFG_CMD_INIT_PS = 3
CFG_MAX_CYCLES = 4
CFG_FIGURE_FRAMES = 5
CFG_SEGMENTS = 6
CFG_CMD_PHASE_PS = 7
CFG_TABLE_TICKS = 8
CFG_SAMPLES = 9
CFG_CORE_PERIOD_FS = 10

ANCHOR_CORE = 0
ANCHOR_RELEASE = 1

DONT_CARE = 0xFF

# Expected value of a sample that the specification leaves unspecified (a beam out of the
# legal delay range). No sample reaches it, because every magnitude is at most 19,456.
UNSPECIFIED = 0x8000


def ceil8(value):
    return -(-value // 8) * 8


# ----------------------------------------------------------------------------
# Core period
# ----------------------------------------------------------------------------

def design_period(path):
    """period_ns of core_clk in a design description."""
    with open(path) as handle:
        design = json.load(handle)
    for clock in design.get("clocks") or []:
        if clock.get("port") == "core_clk":
            return float(clock["period_ns"])
    raise ValueError("%s: no core_clk in clocks" % path)


def set_core_period(period_ns):
    global CORE_NS
    CORE_NS = period_ns


zero_bank = model.zero_bank
copy_bank = model.copy_bank


def bank_key(bank):
    return tuple(tuple(tuple(regs) for regs in tile) for tile in bank)


def waiting_fate(first_edge, take):
    """Fate of a write that waits for its take at time take, when the first cmd_clk edge
    that samples cmd_rst_n = 0 comes at first_edge: lost, taken, or either."""
    first_core = (math.floor(first_edge / CORE_NS + 0.5) + 0.5) * CORE_NS
    if first_core <= first_edge:
        first_core += CORE_NS
    early = first_core + CORE_NS
    late = first_core + 2 * CORE_NS
    if late <= take - CORE_NS + 1e-6:
        return "lost"
    if early >= take - 1e-6:
        return "taken"
    return "either"


# ----------------------------------------------------------------------------
# Packets as the controller sends them
# ----------------------------------------------------------------------------

class Packet:
    def __init__(self, words, note=""):
        self.words = list(words)
        self.note = note


def write(mask, addr, values, note=""):
    return Packet(model.packet_write(mask, addr, values), note)


def line_command(mask=0xFF, note=""):
    return Packet(model.packet_line(mask), note)


def raw(words, note=""):
    return Packet(words, note)


def with_crc(words):
    return list(words) + [model.packet_crc(words)]


# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------

class Scenario:
    def __init__(self, name, table, table_offset=0):
        self.name = name
        self.table = table
        self.core_init_ns = 40.3
        self.cmd_init_ns = 41.7
        self.cmd_phase_ns = CMD_PHASE_NS
        self.segments = [{"offset": table_offset}]
        self.lines = []          # (seg, rel)
        self.resets = []         # (seg, rel, offset_ns, length_ns)
        self.groups = []         # {"anchor": (...), "vectors": [(rst_n, valid, data)], "notes": [...]}
        self.end_tick = None
        self.figure_frames = 0
        self.fifo_windows = []
        # set where every line command meets an empty FIFO and an idle sequencer
        self.quiet_fifo = False
        # set where a line may hold beams out of the legal range, whose samples are not compared
        self.illegal_beams = False
        # (seg, from ns, to ns): CRC words of entries that wait behind one line-start hold
        self.queue_windows = []
        self.queue_report = []
        # (seg, tick): marks whose line-start hold keeps one write waiting in the entry stage
        self.holds = []

    # stimulus builders

    def mark(self, seg, tick, patch=0):
        self.lines.append((seg, 8 * tick + patch))

    def mark_rel(self, seg, rel):
        self.lines.append((seg, rel))

    def core_reset(self, seg, rel, length_ns=20.0, offset_ns=0.137, table_offset=0):
        assert seg == len(self.segments) - 1
        self.resets.append((seg, rel, offset_ns, length_ns))
        self.segments.append({"offset": table_offset})
        return seg + 1

    def send(self, seg, rel, packets, gap=1, lead=0, tail=1):
        vectors = [(1, 0, 0)] * lead
        for index, packet in enumerate(packets):
            vectors += [(1, 1, w) for w in packet.words]
            vectors += [(1, 0, 0)] * (gap if index + 1 < len(packets) else tail)
        self.groups.append({"anchor": (ANCHOR_CORE, seg, rel), "vectors": vectors})
        return rel + int(CMD_NS / CORE_NS * (len(vectors) + 2)) + 1

    def send_vectors(self, seg, rel, vectors, anchor=ANCHOR_CORE):
        vectors = list(vectors)
        if vectors[-1] != (1, 0, 0):
            vectors.append((1, 0, 0))
        self.groups.append({"anchor": (anchor, seg, rel), "vectors": vectors})
        return rel + int(CMD_NS / CORE_NS * (len(vectors) + 2)) + 1

    def sample_time(self, seg, rel, index):
        """Time at which vector index of a group anchored at rel is sampled, with no group
        still running at the anchor."""
        self.core_timeline()
        info = self.core[seg]
        j = 0
        while True:
            t = self.cmd_phase_ns + 2.0 + CMD_NS * j
            if t > self.cmd_init_ns and t >= (info["first"] - 1) * CORE_NS \
                    and math.floor(t / CORE_NS + 0.5) - info["base"] >= rel:
                break
            j += 1
        return self.cmd_phase_ns + CMD_NS * (j + index + 1)

    def command_ready(self):
        """Earliest anchor of segment 0 whose first word the receiver takes as a header, on
        the fifth cmd_clk edge that samples cmd_rst_n high."""
        self.core_timeline()
        info = self.core[0]
        high = max(1, math.ceil((self.cmd_init_ns - self.cmd_phase_ns) / CMD_NS))
        before = self.cmd_phase_ns + 2.0 + CMD_NS * (high + 2)
        return math.floor(before / CORE_NS + 0.5) - info["base"] + 1

    def clear_mark(self, seg, tick):
        """tick, or the first tick whole blocks later whose marked beat comes after every
        packet sent so far has reached the sequencer."""
        self.core_timeline()
        self.cmd_timeline()
        last = max(t for t, _, valid, _ in self.cmd_samples if valid)
        while last + ARRIVE_HI >= self.beat_time(seg, 8 * tick):
            tick += 8
        return tick

    def fifo_window(self, seg, rel_low, rel_high):
        """Packets past the FIFO's depth in this window may find it full."""
        self.fifo_windows.append((seg, rel_low, rel_high))

    def hold(self, seg, tick):
        """The write sent around this mark waits in the entry stage until the hold ends."""
        self.holds.append((seg, tick))

    def take_time(self, seg, tick):
        """Start of the core cycle in which the sequencer takes the first entry after the
        hold of the mark at tick: it sees the mark in the cycle after the pins sample it and
        takes nothing for 8w + 19 cycles from that cycle."""
        self.core_timeline()
        wait = ceil8(tick) - tick
        return self.beat_time(seg, 8 * tick) + (8 * wait + 19) * CORE_NS

    def finish(self, end_tick):
        self.end_tick = end_tick

    # ------------------------------------------------------------------------
    # Core timeline
    # ------------------------------------------------------------------------

    def core_timeline(self):
        """Per segment: reset record time, assertion, release, base posedge."""
        T = CORE_NS
        info = []
        release = self.core_init_ns
        record = 0.0
        assertion = 0.0
        for s in range(len(self.segments)):
            first = math.floor(release / T + 0.5) + 1
            base = first + START_N - 1
            info.append({"record": record, "assert": assertion, "release": release,
                         "first": first, "base": base})
            if s < len(self.resets):
                rs, rel, offset, length = self.resets[s]
                assert rs == s
                record = (base + rel - 1) * T
                assertion = record + offset
                release = assertion + length
        self.core = info
        return info

    def beat_time(self, seg, rel):
        return (self.core[seg]["base"] + rel - 0.5) * CORE_NS

    def seg_at(self, t):
        seg = 0
        for s in range(1, len(self.core)):
            if t >= self.core[s]["record"]:
                seg = s
        return seg

    # ------------------------------------------------------------------------
    # Command timeline
    # ------------------------------------------------------------------------

    def cmd_timeline(self):
        """Cycle list of (rst_n, valid, data) sampled at every cmd_clk rising edge."""
        T = CORE_NS
        negedge = lambda j: self.cmd_phase_ns + 2.0 + CMD_NS * j
        cursor = 0
        driven = {}
        self.group_start = []
        for group in self.groups:
            kind, seg, rel = group["anchor"]
            j = cursor
            while True:
                t = negedge(j)
                current = self.seg_at(t)
                if kind == ANCHOR_CORE:
                    info = self.core[seg]
                    known = t >= (info["first"] - 1) * T
                    cycle = math.floor(t / T + 0.5)
                    ok = current > seg or (current == seg and known and cycle - info["base"] >= rel)
                else:
                    # vector rel of the group is sampled by the first edge after release
                    ok = current == seg and self.core[seg]["release"] < t + CMD_NS / 2 + CMD_NS * rel
                if ok and t > self.cmd_init_ns:
                    break
                j += 1
            self.group_start.append(j)
            for k, vector in enumerate(group["vectors"]):
                driven[j + k] = vector
            cursor = j + len(group["vectors"])
        self.cmd_cycles = cursor + 8
        samples = []
        for p in range(1, self.cmd_cycles + 1):
            t = self.cmd_phase_ns + CMD_NS * p
            rst_n, valid, data = driven.get(p - 1, (1, 0, 0))
            if t < self.cmd_init_ns:
                rst_n = 0
            samples.append((t, rst_n, valid, data))
        self.cmd_samples = samples
        return samples

    # ------------------------------------------------------------------------
    # Receiver: bursts, drop rules, and the fate of every packet
    # ------------------------------------------------------------------------

    def parse_commands(self):
        packets = []
        since = 0
        idle_before = False
        burst = None
        cmd_resets = []
        previous_rst = 0
        for index, (t, rst_n, valid, data) in enumerate(self.cmd_samples):
            if not rst_n:
                if previous_rst:
                    cmd_resets.append(t - CMD_NS / 2)
                if burst is not None:
                    judged = self.judge(burst, None)
                    if judged["ok"]:
                        judged["cut"] = True
                    else:
                        judged["why"] = "reset during the burst"
                    packets.append(judged)
                burst = None
                since = 0
                idle_before = False
                previous_rst = 0
                continue
            previous_rst = 1
            since += 1
            if valid:
                if burst is None:
                    burst = {"words": [], "start": since, "idle": idle_before, "times": []}
                burst["words"].append(data)
                burst["times"].append(t)
                idle_before = False
            else:
                if burst is not None:
                    packets.append(self.judge(burst, None))
                burst = None
                idle_before = True
        self.cmd_resets = cmd_resets
        self.packets = packets
        return packets

    def judge(self, burst, cut):
        words = burst["words"]
        result = {"words": words, "crc_time": burst["times"][-1], "ok": False, "why": cut}
        if cut:
            return result
        kind = words[0] >> 14
        if burst["start"] <= 4:
            result["why"] = "burst within 4 cycles of cmd_rst_n release"
        elif not burst["idle"]:
            result["why"] = "no idle cycle before the burst"
        elif not 2 <= len(words) <= 6:
            result["why"] = "length %d" % len(words)
        elif kind > 1:
            result["why"] = "reserved kind"
        elif kind == 0 and len(words) < 3:
            result["why"] = "write without payload"
        elif kind == 1 and len(words) != 2:
            result["why"] = "line command with payload"
        elif words[-1] >> 8:
            result["why"] = "CRC word high byte"
        elif words[-1] != model.packet_crc(words[:-1]):
            result["why"] = "CRC"
        else:
            result["ok"] = True
            result["kind"] = kind
            result["mask"] = (words[0] >> 6) & 0xFF
            result["addr"] = words[0] & 0x3F
            result["payload"] = words[1:-1]
        return result

    # ------------------------------------------------------------------------
    # Delivery: segment of every packet, and the cases the bench forks on
    # ------------------------------------------------------------------------

    def deliver(self):
        """Assign every passing packet to a segment, as sure or as a fork."""
        self.forks = []
        delivered = [[] for _ in self.segments]
        in_window = [0] * len(self.fifo_windows)
        for packet in self.packets:
            if not packet["ok"]:
                continue
            t = packet["crc_time"]
            seg = self.seg_at(t)
            status = "sure"
            arrival = t
            info = self.core[seg]
            if seg > 0 and t >= info["record"]:
                release = info["release"]
                if t <= release + CORE_RELEASE_LO:
                    packet["ok"] = False
                    packet["why"] = "CRC word while the command side sees the core reset"
                    continue
                if t <= release + CORE_RELEASE_HI:
                    status = "fork"
                    packet["fork_reason"] = "CRC word %.1f ns after core release" % (t - release)
            for index, (ws, low, high) in enumerate(self.fifo_windows):
                if ws == seg and self.beat_time(ws, low) <= t <= self.beat_time(ws, high):
                    in_window[index] += 1
                    if in_window[index] > 4:
                        status = "fork"
                        packet["fork_reason"] = "packet %d while no entry is taken" % in_window[index]
            if packet.get("cut"):
                status = "fork"
                packet["fork_reason"] = "cmd_rst_n right after the CRC word"
            held = self.held_take(seg, t)
            for reset in self.cmd_resets:
                if held is not None:
                    status = self.held_fate(packet, held, reset + CMD_NS / 2, status)
                elif 0 <= reset - t < CMD_RESET_TAKEN:
                    status = "fork"
                    packet["fork_reason"] = "cmd_rst_n %.1f ns after the CRC word" % (reset - t)
            if status == "lost":
                packet["ok"] = False
                continue
            packet["seg"] = seg
            packet["status"] = status
            packet["arrival"] = arrival
            if status == "fork":
                packet["fork"] = self.new_fork("delivery", packet["fork_reason"])
            delivered[seg].append(packet)
        self.delivered = delivered

    def held_take(self, seg, crc_time):
        """Take time of a packet that waits behind a declared hold, else None."""
        for hold_seg, tick in self.holds:
            beat = self.beat_time(hold_seg, 8 * tick)
            take = self.take_time(hold_seg, tick)
            if hold_seg == seg and beat - 10.0 < crc_time and crc_time + 8.0 + 4 * CORE_NS < take:
                return take
        return None

    def held_fate(self, packet, take, first_edge, status):
        """The read side enters reset on the second or third core edge after the first cmd_clk
        edge that samples cmd_rst_n = 0. An entry still waiting in the cycle before its take
        is lost, and one shown in the reset's first cycle is taken and applied whole."""
        if first_edge < packet["crc_time"] or first_edge > take + 40.0:
            return status
        packet["held"] = first_edge - take
        fate = waiting_fate(first_edge, take)
        if fate == "lost":
            packet["why"] = "waits in the entry stage when cmd_rst_n reaches the FIFO"
            return "lost"
        if fate == "taken":
            return status
        packet["fork_reason"] = "cmd_rst_n first sampled %.2f ns from the take of a waiting write" \
            % (first_edge - take)
        return "fork"

    def check_held_whole(self):
        """A write that waits through a hold and meets cmd_rst_n lands whole or not at all, so
        each of its cut forms must differ from both outcomes."""
        for seg in range(len(self.segments)):
            saved = self.delivered[seg]
            held = [p for p in self.packets if "held" in p and self.seg_at(p["crc_time"]) == seg]
            for packet in held:
                kept = list(saved)
                if not packet["ok"]:
                    kept.append(dict(packet, ok=True, status="sure"))
                    kept.sort(key=lambda p: p["crc_time"])
                index = next(k for k, p in enumerate(kept) if p["crc_time"] == packet["crc_time"])
                whole = kept[index]
                self.delivered[seg] = kept
                applied = self.stream_of(seg, self.run_segment(seg, set()))
                self.delivered[seg] = kept[:index] + kept[index + 1:]
                lost = self.stream_of(seg, self.run_segment(seg, set()))
                assert applied != lost, "%s: a waiting write changes nothing" % self.name
                for words in range(1, len(whole["payload"])):
                    cut = dict(whole, payload=whole["payload"][:words])
                    self.delivered[seg] = kept[:index] + [cut] + kept[index + 1:]
                    split = self.stream_of(seg, self.run_segment(seg, set()))
                    assert split != applied and split != lost, \
                        "%s: a write cut after %d words looks whole" % (self.name, words)
                self.delivered[seg] = saved
                fate = "lost" if not packet["ok"] else packet["status"]
                self.held_report.append((packet["held"], fate))

    def new_fork(self, kind, note):
        self.forks.append({"kind": kind, "note": note})
        return len(self.forks)

    # ------------------------------------------------------------------------
    # Sequencer: banks, armed flag and line starts of one segment
    # ------------------------------------------------------------------------

    def marks_of(self, seg):
        result = []
        for s, rel in self.lines:
            if s == seg and rel >= 0 and rel % 8 == 0:
                result.append(rel // 8)
        return sorted(result)

    def relations(self, seg):
        """For every line command: the marks it is sure to precede, and forks."""
        marks = self.marks_of(seg)
        for packet in self.delivered[seg]:
            if packet["kind"] != 1:
                continue
            hi = packet["arrival"] + ARRIVE_HI
            nominal = packet["arrival"] + ARRIVE_NOMINAL
            first_sure = len(marks)
            ambiguous = None
            for index, tick in enumerate(marks):
                seen = self.beat_time(seg, 8 * tick)
                if self.quiet_fifo:
                    early = packet["arrival"] <= seen - ARM_EARLY_NS
                else:
                    early = hi < seen
                if early:
                    first_sure = index
                    break
                if packet["arrival"] <= seen - ARM_LATE_NS:
                    assert ambiguous is None, "%s: a line command near two marks" % self.name
                    ambiguous = index
            packet["slot_sure"] = first_sure
            packet["slot_near"] = ambiguous
            if ambiguous is not None:
                seen = self.beat_time(seg, 8 * marks[ambiguous])
                packet["slot_main"] = ambiguous if nominal < seen + 3.0 else ambiguous + 1
                assert "fork" not in packet, "%s: a packet with two forks" % self.name
                packet["fork"] = self.new_fork(
                    "race", "line command %.1f ns from the mark at tick %d"
                    % (packet["arrival"] - seen, marks[ambiguous]))
        return marks

    def run_segment(self, seg, flipped):
        marks = self.marks_of(seg)
        banks = model.Banks()
        started = []
        next_mark = 0
        slot_floor = 0

        def start_marks(limit):
            nonlocal next_mark
            while next_mark < min(limit, len(marks)):
                bank = banks.start()
                if bank is not None:
                    started.append((marks[next_mark], bank))
                next_mark += 1

        for packet in self.delivered[seg]:
            fork = packet.get("fork")
            if packet["status"] == "fork" and (fork in flipped):
                continue
            if packet["kind"] == 1:
                if packet.get("slot_near") is not None:
                    slot = packet["slot_main"]
                    if fork in flipped:
                        slot = 2 * packet["slot_near"] + 1 - slot
                else:
                    slot = packet["slot_sure"]
                slot = max(slot, slot_floor)
                slot_floor = slot
                start_marks(slot)
                banks.line(packet["mask"])
            else:
                banks.write(packet["mask"], packet["addr"], packet["payload"])
        start_marks(len(marks))
        return started

    # ------------------------------------------------------------------------
    # Expected streams
    # ------------------------------------------------------------------------

    def ticks_of(self, seg, count):
        offset = self.segments[seg]["offset"]
        return [[self.table[(t + offset) % TABLE_TICKS][p] for t in range(count)]
                for p in range(8)]

    def segment_end(self, seg, started):
        """Block boundary where the segment's expected stream ends."""
        if seg + 1 < len(self.core):
            _, rel, _, _ = self.resets[seg]
            if not started:
                return 0
            last, _ = model.line_start(started[-1][0])
            # a block leaves the bus 128 cycles after its boundary at the soonest
            blocks = max(0, (rel + 16 - 8 * last - 128) // 64) + 1
            return last + 8 * blocks
        return self.end_tick

    def line_stream(self, seg, tick, bank, blocks):
        key = (seg, tick, bank_key(bank))
        cached = self._cache.get(key)
        if cached is None or len(cached) < 64 * blocks:
            first, w = model.line_start(tick)
            need = first + 8 * blocks + 8
            ticks = self._ticks[seg]
            if len(ticks[0]) < need:
                ticks = self._ticks[seg] = self.ticks_of(seg, need + 512)
            legal = self.check_legal(bank, w, blocks, seg, tick)
            stream = model.bus_stream(ticks, [{"tick": tick, "regs": bank, "blocks": blocks}])
            cached = []
            for k, (tag, data) in enumerate(stream):
                slot = k % 64
                assert tag == ((slot % 8) << 3) | (slot // 8), "bus order"
                cached.append(data if legal[slot % 8][k // 64][slot // 8] else UNSPECIFIED)
            self._cache[key] = cached
        return cached[:64 * blocks]

    def check_legal(self, bank, w, blocks, seg, tick):
        """[tile][m][beam]: the beam's sample of block m is specified."""
        result = []
        for tile in range(model.TILES):
            legal = model.line_legal(bank[tile], w, blocks)
            if not all(legal[-1]) and not self.illegal_beams:
                raise AssertionError("%s: line at tick %d of segment %d leaves the legal range "
                                     "in tile %d (%s)" % (self.name, tick, seg, tile, legal[-1]))
            result.append(legal)
        return result

    def stream_of(self, seg, started):
        end = self.segment_end(seg, started)
        data = []
        for index, (tick, bank) in enumerate(started):
            first, _ = model.line_start(tick)
            if index + 1 < len(started):
                following, _ = model.line_start(started[index + 1][0])
            else:
                following = end
            blocks = (following - first) // 8
            assert blocks >= 1, "%s: lines overlap in segment %d" % (self.name, seg)
            data += self.line_stream(seg, tick, bank, blocks)
        return data

    def least_samples(self, seg, started):
        if seg + 1 >= len(self.core):
            return None
        _, reset_rel, _, _ = self.resets[seg]
        if not started:
            return 0
        first, _ = model.line_start(started[0][0])
        # a line's first sample may come up to 448 cycles after its boundary
        blocks = (reset_rel - 8 * first - 448) // 64
        return 64 * max(0, blocks)

    def build(self):
        self.core_timeline()
        self.cmd_timeline()
        self.parse_commands()
        self.deliver()
        self._cache = {}
        self._ticks = {s: self.ticks_of(s, 1024) for s in range(len(self.segments))}
        for s in range(len(self.segments)):
            self.relations(s)

        self.expected = []
        self.alternates = []
        self.segment_table = []
        self.starts = []
        for s in range(len(self.segments)):
            base = len(self.expected)
            started = self.run_segment(s, set())
            self.starts.append([tick for tick, _ in started])
            main = self.stream_of(s, started)
            owner = {}
            for f in range(1, len(self.forks) + 1):
                if not self.fork_in_segment(f, s):
                    continue
                other = self.stream_of(s, self.run_segment(s, {f}))
                assert len(other) == len(main), \
                    "%s: fork %d changes the stream length (%s)" % (self.name, f, self.forks[f - 1])
                differ = [k for k in range(len(main)) if main[k] != other[k]]
                self.forks[f - 1]["samples"] = len(differ)
                for k in differ:
                    assert k not in owner, "%s: forks %d and %d overlap" % (self.name, owner[k], f)
                    owner[k] = f
                    self.alternates.append((base + k, f, other[k]))
            least = self.least_samples(s, started)
            self.segment_table.append((base, len(main), len(main) if least is None else least))
            self.expected += main
        self.alternates.sort()
        self.check_drops_visible()
        self.check_queues_visible()
        self.held_report = []
        self.check_held_whole()

    def check_drops_visible(self):
        """A dropped write must change the stream if it had landed, or it tests nothing."""
        for packet in self.packets:
            words = packet["words"]
            if packet["ok"] or not 3 <= len(words) <= 6 or (words[0] >> 14) & 1:
                continue
            seg = self.seg_at(packet["crc_time"])
            landed = {"ok": True, "kind": 0, "mask": (words[0] >> 6) & 0xFF,
                      "addr": words[0] & 0x3F, "payload": words[1:-1][:4],
                      "crc_time": packet["crc_time"], "arrival": packet["crc_time"],
                      "status": "sure", "seg": seg}
            saved = self.delivered[seg]
            order = sorted(saved + [landed], key=lambda p: p["arrival"])
            self.delivered[seg] = order
            try:
                changed = self.stream_of(seg, self.run_segment(seg, set()))
            except AssertionError:
                # out of the legal range had it landed: taken as visible
                changed = None
            finally:
                self.delivered[seg] = saved
            main = self.stream_of(seg, self.run_segment(seg, set()))
            assert changed != main, "%s: a dropped write (%s) would change nothing had it landed" \
                % (self.name, packet["why"])

    def check_queues_visible(self):
        """Every entry of a queue but a line command with another one behind it must change
        the stream if it is lost, or a lost entry can pass unseen."""
        for seg, low, high in self.queue_windows:
            saved = self.delivered[seg]
            queue = [p for p in saved if low <= p["crc_time"] <= high]
            assert len(queue) == 4 and all(p["status"] == "sure" for p in queue), \
                "%s: a queue of %d entries" % (self.name, len(queue))
            main = self.stream_of(seg, self.run_segment(seg, set()))
            lost = []
            repeated = []
            for index, packet in enumerate(queue):
                others = [p for p in saved if p is not packet]
                self.delivered[seg] = others
                lost.append(self.stream_of(seg, self.run_segment(seg, set())) != main)
                if index + 1 < len(queue):
                    after = saved.index(queue[index + 1]) + 1
                    self.delivered[seg] = saved[:after] + [packet] + saved[after:]
                    repeated.append(self.stream_of(seg, self.run_segment(seg, set())) != main)
                self.delivered[seg] = saved
                hidden = packet["kind"] == 1 and any(p["kind"] == 1 for p in queue[index + 1:])
                assert lost[-1] or hidden, "%s: entry %d of a queue is not missed if lost" \
                    % (self.name, index)
            self.queue_report.append((lost, repeated))

    def fork_in_segment(self, fork, seg):
        for packet in self.delivered[seg]:
            if packet.get("fork") == fork:
                return True
        return False

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------

    def max_cycles(self):
        last = len(self.segments) - 1
        return self.core[last]["base"] + 8 * self.end_tick + 2000

    def write(self, folder, generator):
        def record(kind, a, b):
            return "%02X%06X%08X" % (kind, a & 0xFFFFFF, b & 0xFFFFFFFF)

        banner = "// generated by %s, do not edit" % generator
        lines = [banner]
        config = [(CFG_START_N, START_N), (CFG_CORE_INIT_PS, round(self.core_init_ns * 1000)),
                  (CFG_CMD_INIT_PS, round(self.cmd_init_ns * 1000)),
                  (CFG_MAX_CYCLES, self.max_cycles()), (CFG_FIGURE_FRAMES, self.figure_frames),
                  (CFG_SEGMENTS, len(self.segments)),
                  (CFG_CMD_PHASE_PS, round(self.cmd_phase_ns * 1000)),
                  (CFG_TABLE_TICKS, TABLE_TICKS), (CFG_SAMPLES, len(self.expected)),
                  (CFG_CORE_PERIOD_FS, round(CORE_NS * 1e6))]
        for key, value in config:
            lines.append(record(REC_CONFIG, key, value))
        for s, (first, count, least) in enumerate(self.segment_table):
            lines.append(record(REC_SEGMENT, s, self.segments[s]["offset"]))
            lines.append(record(REC_SEGMENT, s, first))
            lines.append(record(REC_SEGMENT, s, count))
            lines.append(record(REC_SEGMENT, s, least))
        events = [(s, rel, 0, None) for s, rel in self.lines]
        events += [(s, rel, 1, (offset, length)) for s, rel, offset, length in self.resets]
        for s, rel, kind, extra in sorted(events, key=lambda e: (e[0], e[1], e[2])):
            if kind == 0:
                lines.append(record(REC_LINE, s, rel))
            else:
                lines.append(record(REC_RESET, s, rel))
                lines.append(record(REC_RESET_TIME, round(extra[0] * 1000), round(extra[1] * 1000)))
        runs = []
        for index, fork, _ in self.alternates:
            if runs and runs[-1][1] == fork and runs[-1][0] + runs[-1][2] == index:
                runs[-1][2] += 1
            else:
                runs.append([index, fork, 1])
        for index, fork, count in runs:
            lines.append(record(REC_FORK, fork, index))
            lines.append(record(REC_FORK, fork, count))
        for group in self.groups:
            kind, seg, rel = group["anchor"]
            lines.append(record(REC_GROUP, (kind << 20) | seg, rel))
            for rst_n, valid, data in group["vectors"]:
                lines.append(record(REC_VECTOR, (rst_n << 1) | valid, data))
        lines.append(record(REC_END, 0, 0))
        with open(os.path.join(folder, self.name + "_stim.hex"), "w") as out:
            out.write("\n".join(lines) + "\n")

        with open(os.path.join(folder, self.name + "_exp.hex"), "w") as out:
            out.write(banner + "\n")
            out.write("".join("%04X\n" % value for value in self.expected))
        with open(os.path.join(folder, self.name + "_alt.hex"), "w") as out:
            out.write(banner + "\n")
            out.write("".join("%04X\n" % value for _, _, value in self.alternates))
            out.write("0000\n")

    def cases(self):
        """What the scenario tests at any period: its marks and packets, the sides on which
        line commands race marks, and the fates of packets that meet a reset or a fork."""
        races = set()
        marks = []
        starts = []
        for seg in range(len(self.segments)):
            ticks = self.marks_of(seg)
            raced = set()
            for packet in self.delivered[seg]:
                if packet["kind"] != 1:
                    continue
                # a line command races a mark whose beat comes within ARRIVE_HI of its CRC word
                for index, tick in enumerate(ticks):
                    if 0 <= self.beat_time(seg, 8 * tick) - packet["arrival"] < ARRIVE_HI:
                        raced.add(tick)
                        if packet["slot_near"] == index:
                            races.add("either")
                        elif packet["slot_sure"] == index:
                            races.add("this")
                        else:
                            races.add("next")
            marks.append(sum(1 for s, _ in self.lines if s == seg))
            starts.append(sum(1 for tick in self.starts[seg] if tick not in raced))

        packets = []
        fates = set()
        for packet in self.packets:
            packets.append(" ".join("%04X" % word for word in packet["words"]))
            if "held" in packet:
                fates.add("waiting write")
            elif not packet["ok"]:
                fates.add("dropped: " + packet["why"])
            elif packet["status"] == "fork":
                fates.add("either: " + re.sub(r"[-+]?[0-9]+(\.[0-9]+)?", "N", packet["fork_reason"]))
            else:
                fates.add("delivered")
        waiting = {"lost" if not p["ok"] else "either" if p["status"] == "fork" else "taken"
                   for p in self.packets if "held" in p}
        return {"segments": len(self.segments),
                "cmd_resets": len(self.cmd_resets),
                "marks": marks,
                "unraced_starts": starts,
                "races": sorted(races),
                "packets": packets,
                "fates": sorted(fates),
                "waiting": sorted(waiting),
                "forks": sorted({fork["kind"] for fork in self.forks}),
                "queues": [["".join("x" if v else "." for v in lost),
                            "".join("x" if v else "." for v in repeated)]
                           for lost, repeated in self.queue_report]}

    def summary(self):
        accepted = sum(1 for p in self.packets if p["ok"])
        dropped = [p["why"] for p in self.packets if not p["ok"]]
        lines = ["%s: %d segments, %d samples, %d cycles at most, %d packets delivered, "
                 "%d dropped, %d forks"
                 % (self.name, len(self.segments), len(self.expected), self.max_cycles(),
                    accepted, len(dropped), len(self.forks))]
        unspecified = self.expected.count(UNSPECIFIED)
        if unspecified:
            lines.append("  %d samples of beams out of the legal range, not compared" % unspecified)
        for s, starts in enumerate(self.starts):
            lines.append("  segment %d: lines at ticks %s" % (s, starts))
        reasons = {}
        for why in dropped:
            reasons[why] = reasons.get(why, 0) + 1
        for why, count in sorted(reasons.items()):
            lines.append("  dropped: %s x%d" % (why, count))
        for offset, fate in self.held_report:
            lines.append("  waiting write, cmd_rst_n first sampled %+.2f ns from its take: %s"
                         % (offset, fate))
        for lost, repeated in self.queue_report:
            lines.append("  queue: entries missed if lost %s, if taken again after the next %s"
                         % ("".join("x" if v else "." for v in lost),
                            "".join("x" if v else "." for v in repeated)))
        for f, fork in enumerate(self.forks, 1):
            lines.append("  fork %d (%s): %s, %d samples differ"
                         % (f, fork["kind"], fork["note"], fork.get("samples", 0)))
        return "\n".join(lines)
