#!/usr/bin/env python3
# ============================================================================
# rbf_model.py    Bit-exact reference model of Parrot-RBF
# ============================================================================

TILES = 8
BEAMS = 8
ELEMENTS = 64
BLOCK_TICKS = 8

HALFBAND = (-96, 0, 608, 1024, 608, 0, -96)
CLEAR_WORD = 0x5555555555555555

CIC_BITS = 14
DELAY_MIN = 12
DELAY_MAX = 240
SPREAD_MAX = 56

PARAM_C = 0
PARAM_C_INC = 1
PARAM_SX = 2
PARAM_SY = 3
PARAM_F = 4
PARAM_F_INC = 5

KIND_WRITE = 0
KIND_LINE = 1

CRC_XOR = 0x55


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# CRC-8 and command packets
# ----------------------------------------------------------------------------

def crc8(words, width=16):
    """CRC-8, polynomial 0x07, initial 0, no reflection, words MSB first."""
    crc = 0
    for word in words:
        for bit in range(width - 1, -1, -1):
            feedback = ((crc >> 7) ^ (word >> bit)) & 1
            crc = (crc << 1) & 0xFF
            if feedback:
                crc ^= 0x07
    return crc


def packet_crc(words, width=16):
    """CRC-8 of ITU-T I.432.1: the plain CRC-8 with a final XOR of 0x55."""
    return crc8(words, width) ^ CRC_XOR


def header(kind, mask, addr):
    return ((kind & 3) << 14) | ((mask & 0xFF) << 6) | (addr & 0x3F)


def packet_write(mask, addr, values):
    """Write packet: header, 1..4 payload words, CRC word."""
    if not 1 <= len(values) <= 4:
        raise ValueError("a write packet carries 1 to 4 payload words")
    words = [header(KIND_WRITE, mask, addr)] + [v & 0xFFFF for v in values]
    return words + [packet_crc(words)]


def packet_line(mask=0xFF):
    """Line command: header and CRC word."""
    words = [header(KIND_LINE, mask, 0)]
    return words + [packet_crc(words)]


# ----------------------------------------------------------------------------
# Parameter banks
# ----------------------------------------------------------------------------

def zero_bank():
    """Registers [tile][beam][param] as a core reset leaves them."""
    return [[[0] * 6 for _ in range(BEAMS)] for _ in range(TILES)]


def copy_bank(bank):
    return [[list(regs) for regs in tile] for tile in bank]


class Banks:
    """Pending and armed banks of every tile, and the sequencer's armed flag."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.pending = zero_bank()
        self.armed = zero_bank()
        self.flag = False

    def write(self, mask, addr, values):
        for k, value in enumerate(values):
            beam, param = divmod((addr + k) % 64, 8)
            if param > PARAM_F_INC:
                continue
            for tile in range(TILES):
                if mask >> tile & 1:
                    self.pending[tile][beam][param] = value & 0xFFFF

    def line(self, mask):
        # mask 0 still sets the flag, so the next line reruns every tile's armed bank
        for tile in range(TILES):
            if mask >> tile & 1:
                self.armed[tile] = [list(regs) for regs in self.pending[tile]]
        self.flag = True

    def start(self):
        """Banks of the line that a mark starts, or None with nothing armed."""
        if not self.flag:
            return None
        self.flag = False
        return copy_bank(self.armed)


# ----------------------------------------------------------------------------
# Element ticks
# ----------------------------------------------------------------------------

def tick_bit(ticks, patch, element, t):
    """Bit of element at tick t; ticks before tick 0 read the clear pattern."""
    if t < 0:
        return (CLEAR_WORD >> (t % 64)) & 1
    return (ticks[patch][t] >> element) & 1


def line_start(t_line):
    """First block boundary B0 of a line seen at tick t_line, and the wait w."""
    first = -(-t_line // BLOCK_TICKS) * BLOCK_TICKS
    return first, first - t_line


# ----------------------------------------------------------------------------
# Delay law
# ----------------------------------------------------------------------------

def coordinates(element):
    x = 2 * (element % 8) - 7
    y = 2 * (element // 8) - 7
    return x, y, x * x + y * y


def accumulators(regs_beam, m):
    """C_acc (unsigned 8.16) and F_acc (signed 3.21) of block m."""
    c_acc = ((regs_beam[PARAM_C] << 8) + m * regs_beam[PARAM_C_INC]) % (1 << 24)
    f_start = signed(regs_beam[PARAM_F], 16) << 8
    f_acc = signed(f_start + m * signed(regs_beam[PARAM_F_INC], 16), 24)
    return c_acc, f_acc


def delays(regs_beam, m, w):
    """n_eff of the 64 elements of one beam at block m of a line."""
    c_acc, f_acc = accumulators(regs_beam, m)
    sx = signed(regs_beam[PARAM_SX], 16)
    sy = signed(regs_beam[PARAM_SY], 16)
    f16 = f_acc >> 8
    result = []
    for element in range(ELEMENTS):
        x, y, r = coordinates(element)
        d = c_acc + 32 * x * sx + 32 * y * sy + 2 * r * f16
        result.append((d >> 16) + w)
    return result


def in_range(n_eff):
    return DELAY_MIN <= n_eff <= DELAY_MAX


def block_legal(regs_tile, m, w):
    """Per beam: every element in 12..240 and within 56 of the element's largest legal delay."""
    table = [delays(regs_tile[b], m, w) for b in range(BEAMS)]
    legal = [True] * BEAMS
    for element in range(ELEMENTS):
        column = [table[b][element] for b in range(BEAMS)]
        # a beam out of range never narrows the window of the others
        largest = max([n for n in column if in_range(n)], default=None)
        for b, n_eff in enumerate(column):
            if not in_range(n_eff) or largest - n_eff > SPREAD_MAX:
                legal[b] = False
    return legal


def line_legal(regs_tile, w, blocks):
    """[m][beam]: True while every block 0..m of the beam was legal."""
    result = []
    running = [True] * BEAMS
    for m in range(blocks):
        running = [a and b for a, b in zip(running, block_legal(regs_tile, m, w))]
        result.append(list(running))
    return result


# ----------------------------------------------------------------------------
# Compensation
# ----------------------------------------------------------------------------

def compensate(samples, step, carry):
    """Ternary values of one block of one element and beam, and the new carry."""
    values = list(samples)
    start = 0
    if step:
        values[0] = 0
        carry = clamp(carry + (samples[0] + samples[1]) // 2, -1, 1)
        start = 1
    for j in range(start, BLOCK_TICKS):
        if carry != 0 and samples[j] == -carry:
            values[j] = 0
            carry = 0
    return values, carry


# ----------------------------------------------------------------------------
# CIC and halfband
# ----------------------------------------------------------------------------

class Cic:
    """Third-order CIC, R = 4, M = 1, 14-bit wrap-around state."""

    def __init__(self):
        self.integrators = [0, 0, 0]
        self.previous = [0, 0, 0]
        self.phase = 0

    def push(self, sample):
        """One tick in; the decimated output every fourth tick, else None."""
        value = sample
        for k in range(3):
            self.integrators[k] = signed(self.integrators[k] + value, CIC_BITS)
            value = self.integrators[k]
        self.phase = (self.phase + 1) % 4
        if self.phase:
            return None
        for k in range(3):
            value, self.previous[k] = signed(value - self.previous[k], CIC_BITS), value
        return value


def halfband(c, m):
    """Output of block m from the CIC outputs c[0..2m+1]."""
    def tap(i):
        return c[i] if i >= 0 else 0

    acc = sum(HALFBAND[k] * tap(2 * m + 1 - k) for k in range(len(HALFBAND)))
    return (acc + 256) >> 9


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

def read_tick(ticks, patch, element, t, n_eff):
    # Outside the legal range the hardware's sample is unspecified, so the
    # model reads as if the delay were clamped, only to stay defined.
    if not in_range(n_eff):
        t -= clamp(n_eff, DELAY_MIN, DELAY_MAX) - n_eff
    return tick_bit(ticks, patch, element, t)


def tile_sums(ticks, patch, regs_tile, t_line, blocks):
    """Beam sums A [m][beam][j] of one tile for one line, after compensation."""
    first, w = line_start(t_line)
    carries = [[0] * ELEMENTS for _ in range(BEAMS)]
    previous = None
    out = []

    for m in range(blocks):
        table = [delays(regs_tile[b], m, w) for b in range(BEAMS)]
        boundary = first + BLOCK_TICKS * m
        row = []
        for b in range(BEAMS):
            sums = [0] * BLOCK_TICKS
            for element in range(ELEMENTS):
                n_eff = table[b][element]
                step = previous is not None and n_eff == previous[b][element] + 1
                samples = [2 * read_tick(ticks, patch, element, boundary + j - n_eff, n_eff) - 1
                           for j in range(BLOCK_TICKS)]
                values, carries[b][element] = compensate(samples, step, carries[b][element])
                for j in range(BLOCK_TICKS):
                    sums[j] += values[j]
            row.append([signed(total, 8) for total in sums])
        out.append(row)
        previous = table
    return out


def filter_beam(sums):
    """Samples y[m] of one beam from its sums A[m][j], filters cleared at m = 0."""
    cic = Cic()
    c = []
    out = []
    for m, block in enumerate(sums):
        for value in block:
            result = cic.push(value)
            if result is not None:
                c.append(result)
        out.append(halfband(c, m))
    return out


def tile_line(ticks, patch, regs_tile, t_line, blocks):
    """Samples [m][beam] (signed) of one tile for one line of the given blocks."""
    sums = tile_sums(ticks, patch, regs_tile, t_line, blocks)
    beams = [filter_beam([block[b] for block in sums]) for b in range(BEAMS)]
    return [[beams[b][m] for b in range(BEAMS)] for m in range(blocks)]


# ----------------------------------------------------------------------------
# Sample bus
# ----------------------------------------------------------------------------

def line_blocks(lines):
    """Block count of every line; a line runs until the next line's first block."""
    counts = []
    for index, line in enumerate(lines):
        first, _ = line_start(line["tick"])
        if index + 1 < len(lines):
            following, _ = line_start(lines[index + 1]["tick"])
            gap = (following - first) // BLOCK_TICKS
            if gap < 1:
                raise ValueError("line %d starts no later than the line before it" % (index + 1))
            if line.get("blocks") is not None and line["blocks"] != gap:
                raise ValueError("line %d runs %d blocks until the next line, not %d"
                                 % (index, gap, line["blocks"]))
            counts.append(gap)
        else:
            if line.get("blocks") is None:
                raise ValueError("the last line needs a block count")
            counts.append(line["blocks"])
    return counts


def bus_stream(ticks, lines):
    """[(tag, data)] in bus order; data is the 16-bit bus value."""
    stream = []
    for line, blocks in zip(lines, line_blocks(lines)):
        per_tile = [tile_line(ticks, tile, line["regs"][tile], line["tick"], blocks)
                    for tile in range(TILES)]
        for m in range(blocks):
            for b in range(BEAMS):
                for tile in range(TILES):
                    stream.append(((tile << 3) | b, per_tile[tile][m][b] & 0xFFFF))
    return stream
