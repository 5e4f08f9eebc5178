#!/usr/bin/env python3
# ============================================================================
# test_model.py    Self-checks of the reference model
# ============================================================================

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rbf_model as model

FULL_SCALE = 19456


def regs_of(c=0, c_inc=0, sx=0, sy=0, f=0, f_inc=0):
    return [v & 0xFFFF for v in (c, c_inc, sx, sy, f, f_inc)]


def ticks_constant(value, length):
    word = (1 << 64) - 1 if value else 0
    return [[word] * length for _ in range(model.TILES)]


# ----------------------------------------------------------------------------
# CRC-8 and packets
# ----------------------------------------------------------------------------

def test_crc8_check_value():
    assert model.crc8(b"123456789", width=8) == 0xF4


def test_packet_crc_check_value():
    assert model.packet_crc(b"123456789", width=8) == 0xA1
    assert model.packet_crc([0x3132, 0x3334, 0x3536, 0x3738]) == model.crc8(b"12345678", width=8) ^ 0x55


def test_crc8_single_bit():
    assert model.crc8([0x0000]) == 0x00
    assert model.crc8([0x0001]) == 0x07
    assert model.crc8([0x01], width=8) == 0x07
    assert model.crc8([0x0100]) == model.crc8([0x01, 0x00], width=8) == 0x15


def test_crc8_words_equal_bytes():
    data = b"Parrot-RBF beams"
    words = [(data[i] << 8) | data[i + 1] for i in range(0, len(data), 2)]
    assert model.crc8(words) == model.crc8(data, width=8)


def test_crc8_remainder():
    packet = model.packet_write(0x5A, 0x13, [0x1234, 0xFFFF, 0x0000])
    data = []
    for word in packet[:-1]:
        data += [word >> 8, word & 0xFF]
    assert model.crc8(data + [model.crc8(data, width=8)], width=8) == 0

    # the final XOR leaves the remainder of 0x55 alone, the same for every packet
    residue = model.crc8([0x55], width=8)
    assert residue != 0
    assert model.crc8(data + [packet[-1]], width=8) == residue
    line = model.packet_line(0x21)
    assert model.crc8([line[0] >> 8, line[0] & 0xFF, line[1]], width=8) == residue


def test_packet_layout():
    packet = model.packet_write(0x05, 0x3A, [0x0001, 0x8002])
    assert packet[:3] == [0x017A, 0x0001, 0x8002]
    assert packet[3] == model.packet_crc(packet[:3]) == model.crc8(packet[:3]) ^ 0x55
    assert packet[3] >> 8 == 0
    line = model.packet_line()
    assert line[0] == 0x7FC0 and len(line) == 2
    assert model.packet_line(0x01)[0] == 0x4040
    assert model.packet_line(0x00) == [0x4000, 0x000E]


def test_datasheet_examples():
    # SX of beam 2 in tile 3 set to +0.40 ticks per pitch, and a line command to all tiles
    sx_write = model.packet_write(0x08, 0x12, [410])
    assert sx_write == [0x0212, 0x019A, 0x00D7]
    assert model.crc8(sx_write[:1]) == 0x54 and model.crc8(sx_write[:2]) == 0x82
    line = model.packet_line()
    assert line == [0x7FC0, 0x007A]
    assert model.crc8(line[:1]) == 0x2F


def test_packet_payload_limits():
    for count in (0, 5):
        try:
            model.packet_write(1, 0, [0] * count)
        except ValueError:
            continue
        raise AssertionError("payload of %d words accepted" % count)


# ----------------------------------------------------------------------------
# Parameter banks
# ----------------------------------------------------------------------------

def armed_c(bank):
    """C of beam 0 in every tile."""
    return [tile[0][model.PARAM_C] for tile in bank]


def write_each_tile(banks, base):
    for tile in range(model.TILES):
        banks.write(1 << tile, 0x00, [base + tile])


def test_banks_every_tile():
    banks = model.Banks()
    assert banks.start() is None
    banks.write(0xFF, 0x00, [0x1000])
    banks.write(0x80, 0x00, [0x1700])
    banks.line(0xFF)
    banks.write(0xFF, 0x00, [0x2000])
    assert armed_c(banks.start()) == [0x1000] * 7 + [0x1700]
    assert banks.start() is None


def test_banks_write_addresses():
    banks = model.Banks()
    banks.write(0x04, 0x3E, [1, 2, 3, 4])
    assert banks.pending[2][0] == [3, 4, 0, 0, 0, 0]
    assert banks.pending[2][7] == [0] * 6
    assert banks.pending[1] == banks.pending[3] == model.zero_bank()[0]


def test_banks_mask_zero():
    # the flag is set and every tile keeps its armed bank, zero after reset
    banks = model.Banks()
    banks.write(0xFF, 0x00, [0x1000])
    banks.line(0x00)
    assert armed_c(banks.start()) == [0] * 8
    banks.line(0xFF)
    assert armed_c(banks.start()) == [0x1000] * 8
    banks.write(0xFF, 0x00, [0x2000])
    banks.line(0x00)
    assert armed_c(banks.start()) == [0x1000] * 8
    banks.line(0x00)
    assert armed_c(banks.start()) == [0x1000] * 8


def test_banks_partial_mask_after_reset():
    banks = model.Banks()
    write_each_tile(banks, 0x1000)
    banks.line(0xFF)
    banks.reset()
    assert banks.start() is None
    write_each_tile(banks, 0x2000)
    banks.line(0x0F)
    assert armed_c(banks.start()) == [0x2000, 0x2001, 0x2002, 0x2003, 0, 0, 0, 0]


def test_banks_second_line_while_armed():
    banks = model.Banks()
    write_each_tile(banks, 0x1000)
    banks.line(0xFF)
    assert armed_c(banks.start()) == [0x1000 + tile for tile in range(8)]
    write_each_tile(banks, 0x2000)
    banks.line(0x33)
    banks.write(0x11, 0x00, [0x3000])
    banks.line(0x0F)
    mixed = [0x3000, 0x2001, 0x2002, 0x2003, 0x2004, 0x2005, 0x1006, 0x1007]
    assert armed_c(banks.start()) == mixed
    write_each_tile(banks, 0x4000)
    banks.line(0x00)
    assert armed_c(banks.start()) == mixed


# ----------------------------------------------------------------------------
# Ticks and line start
# ----------------------------------------------------------------------------

def test_clear_pattern():
    ticks = ticks_constant(0, 4)
    assert [model.tick_bit(ticks, 0, 9, t) for t in (-1, -2, -3, -64, -255)] == [0, 1, 0, 1, 0]
    assert model.tick_bit([[1 << 9]], 0, 9, 0) == 1


def test_line_start():
    assert model.line_start(0) == (0, 0)
    assert model.line_start(1) == (8, 7)
    assert model.line_start(37) == (40, 3)
    assert model.line_start(40) == (40, 0)


# ----------------------------------------------------------------------------
# Delay law
# ----------------------------------------------------------------------------

CORNERS = (0, 7, 56, 63)


def test_coordinates():
    assert [model.coordinates(e) for e in CORNERS] == [
        (-7, -7, 98), (7, -7, 98), (-7, 7, 98), (7, 7, 98)]
    assert model.coordinates(27) == (-1, -1, 2)


def test_delay_base_and_wait():
    n = model.delays(regs_of(c=100 << 8), 0, 3)
    assert set(n) == {103}


def test_delay_steering_corners():
    # SX = +1 tick per pitch: x = -3.5 .. 3.5 pitches
    n = model.delays(regs_of(c=100 << 8, sx=1 << 10), 0, 0)
    assert [n[e] for e in CORNERS] == [96, 103, 96, 103]

    # SY = -0.5 tick per pitch
    n = model.delays(regs_of(c=100 << 8, sy=-(1 << 9)), 0, 0)
    assert [n[e] for e in CORNERS] == [101, 101, 98, 98]


def test_delay_focus_corners():
    # F = 0.25 tick per pitch^2: r = 24.5 at the corners, 0.5 next to the centre
    n = model.delays(regs_of(c=100 << 8, f=1 << 11), 0, 0)
    assert [n[e] for e in CORNERS] == [106] * 4
    assert n[27] == 100


def test_delay_focus_floor():
    # F_acc = -1 (2^-21) gives F16 = -1, just below the integer
    n = model.delays(regs_of(c=100 << 8, f_inc=-1), 1, 0)
    assert [n[e] for e in CORNERS] == [99] * 4
    n = model.delays(regs_of(c=100 << 8, f_inc=-1), 0, 0)
    assert [n[e] for e in CORNERS] == [100] * 4


def test_delay_increments():
    # C_INC = 0.25 tick per block
    regs = regs_of(c=100 << 8, c_inc=1 << 14)
    assert [model.delays(regs, m, 0)[0] for m in range(9)] == [100] * 4 + [101] * 4 + [102]


def test_delay_accumulator_wrap():
    regs = regs_of(c=0xFFFF, c_inc=0x0100)
    assert model.delays(regs, 1, 0)[0] == 0
    assert model.accumulators(regs_of(f=0x7FFF, f_inc=0x7FFF), 1)[1] == model.signed(0x7FFF00 + 0x7FFF, 24)


# ----------------------------------------------------------------------------
# Legal range
# ----------------------------------------------------------------------------

def test_legal_range_edges():
    for n_eff, expect in ((11, False), (12, True), (240, True), (241, False)):
        regs = [regs_of(c=(n_eff - 5) << 8)] * 8
        assert model.block_legal(regs, 0, 5) == [expect] * 8, n_eff


def test_legal_spread():
    regs = [regs_of(c=200 << 8), regs_of(c=144 << 8)] + [regs_of(c=180 << 8)] * 6
    assert model.block_legal(regs, 0, 0) == [True] * 8
    regs[1] = regs_of(c=143 << 8)
    assert model.block_legal(regs, 0, 0) == [True, False] + [True] * 6


def test_legal_spread_ignores_out_of_range():
    # beam 0 beyond 240 is unspecified but leaves beam 1's window alone
    regs = [regs_of(c=250 << 8), regs_of(c=150 << 8)] + [regs_of(c=180 << 8)] * 6
    assert model.block_legal(regs, 0, 0) == [False] + [True] * 7
    regs[0] = regs_of(c=5 << 8)
    assert model.block_legal(regs, 0, 0) == [False] + [True] * 7


def test_legal_sticky():
    # beam 0 starts at 10 ticks and rises 0.5 tick per block
    regs = [regs_of(c=10 << 8, c_inc=1 << 15)] + [regs_of(c=40 << 8)] * 7
    assert [model.delays(regs[0], m, 0)[0] for m in range(6)] == [10, 10, 11, 11, 12, 12]
    assert model.block_legal(regs, 4, 0)[0]
    table = model.line_legal(regs, 0, 6)
    assert [row[0] for row in table] == [False] * 6
    assert all(row[1:] == [True] * 7 for row in table)


# ----------------------------------------------------------------------------
# Compensation
# ----------------------------------------------------------------------------

def test_step_equal_neighbours():
    values, carry = model.compensate([1, 1, 1, -1, 1, -1, 1, 1], True, 0)
    assert values == [0, 1, 1, 0, 1, -1, 1, 1] and carry == 0
    values, carry = model.compensate([-1, -1, 1, -1, 1, 1, -1, 1], True, 0)
    assert values == [0, -1, 0, -1, 1, 1, -1, 1] and carry == 0


def test_step_unequal_neighbours():
    values, carry = model.compensate([1, -1, -1, 1, 1, -1, 1, 1], True, 0)
    assert values == [0, -1, -1, 1, 1, -1, 1, 1] and carry == 0


def test_carry_released_by_opposite_sample():
    values, carry = model.compensate([1, 1, -1, 1, -1, 1, 1, 1], False, -1)
    assert values == [0, 1, -1, 1, -1, 1, 1, 1] and carry == 0


def test_carry_held_across_block():
    values, carry = model.compensate([1] * 8, True, 0)
    assert values == [0] + [1] * 7 and carry == 1
    values, carry = model.compensate([1, 1, -1, -1, 1, 1, 1, 1], False, carry)
    assert values == [1, 1, 0, -1, 1, 1, 1, 1] and carry == 0


def test_carry_clamp():
    values, carry = model.compensate([1] * 8, True, 1)
    assert values == [0] + [1] * 7 and carry == 1
    values, carry = model.compensate([1, 1, -1, 1, 1, 1, 1, 1], True, -1)
    assert values == [0, 1, -1, 1, 1, 1, 1, 1] and carry == 0


def test_running_sum_follows_interpolation():
    rng = random.Random(7)
    for _ in range(300):
        carry = 0
        ideal = 0
        actual = 0
        for _ in range(20):
            samples = [rng.choice((-1, 1)) for _ in range(8)]
            step = rng.random() < 0.3
            clamps = step and carry != 0 and (samples[0] + samples[1]) // 2 == carry
            values, carry = model.compensate(samples, step, carry)
            expected = list(samples)
            if step:
                expected[0] = (samples[0] + samples[1]) // 2
            ideal += sum(expected)
            actual += sum(values)
            if clamps:
                ideal = actual + carry
            assert ideal - actual == carry


# ----------------------------------------------------------------------------
# CIC and halfband
# ----------------------------------------------------------------------------

def cic_response(length):
    response = [None] * length
    for position in range(4):
        cic = model.Cic()
        outputs = []
        for s in range(length + 4):
            result = cic.push(1 if s == position else 0)
            if result is not None:
                outputs.append((s, result))
        for s, value in outputs:
            if 0 <= s - position < length:
                response[s - position] = value
    return response


def test_cic_impulse_response():
    assert cic_response(14) == [1, 3, 6, 10, 12, 12, 10, 6, 3, 1, 0, 0, 0, 0]


def test_cic_full_scale_wraps_exactly():
    cic = model.Cic()
    outputs = [cic.push(-64) for _ in range(400)]
    assert [c for c in outputs if c is not None][3:] == [-4096] * 97


def test_halfband_coefficients():
    assert sum(model.HALFBAND) == 2048
    assert sum(abs(h) for h in model.HALFBAND) == 2432
    assert model.HALFBAND[3] == 1024 and model.HALFBAND[2] + model.HALFBAND[0] == 512
    assert all(-2048 <= h < 2048 for h in model.HALFBAND)


def test_halfband_dc_gain():
    # settled from block 4, where c[2m-5] holds ten ticks of input
    y = model.filter_beam([[64] * 8 for _ in range(8)])
    assert y[4:] == [4 * 4096] * 4


def test_halfband_rounding():
    # acc = 608 * 1 gives 608/512 = 1.1875, rounded to 1; 1024 * 1 gives 2.0
    assert model.halfband([0, 1, 0, 0], 1) == 1
    assert model.halfband([1, 0, 0, 0], 1) == 2
    assert model.halfband([0, -1, 0, 0], 1) == -1

    # acc = 256, -256, 224 and 288 from c[2m-1] and c[2m+1]
    assert model.halfband([0, 2, 0, 10], 1) == 1
    assert model.halfband([0, -2, 0, -10], 1) == 0
    assert model.halfband([0, 1, 0, 4], 1) == 0
    assert model.halfband([0, 0, 0, -3], 1) == 1


def test_halfband_full_scale():
    c = [0] * 8
    for k, h in enumerate(model.HALFBAND):
        c[7 - k] = 4096 if h >= 0 else -4096
    assert model.halfband(c, 3) == FULL_SCALE
    assert model.halfband([-v for v in c], 3) == -FULL_SCALE


def test_chain_worst_case_bound():
    # input signs matched to the exact response from A to the sample of block 11
    weights = []
    for position in range(96):
        cic = model.Cic()
        c = [v for v in (cic.push(1 if s == position else 0) for s in range(96)) if v is not None]
        weights.append(sum(h * c[23 - k] for k, h in enumerate(model.HALFBAND)))
    pattern = [64 if weight >= 0 else -64 for weight in weights]
    sums = [pattern[8 * m:8 * m + 8] for m in range(12)]
    y = model.filter_beam(sums)[11]
    assert y == (64 * sum(abs(weight) for weight in weights) + 256) >> 9
    assert 0 < y <= FULL_SCALE, y
    negated = model.filter_beam([[-v for v in block] for block in sums])[11]
    assert -FULL_SCALE <= negated < 0


def test_random_outputs_in_range():
    rng = random.Random(3)
    ticks = [[rng.getrandbits(64) for _ in range(300)] for _ in range(model.TILES)]
    regs = [regs_of(c=(40 + 6 * b) << 8, c_inc=0x3000, sx=rng.randrange(-2048, 2048),
                    sy=rng.randrange(-2048, 2048), f=rng.randrange(0, 512)) for b in range(8)]
    assert all(model.block_legal(regs, m, 5) == [True] * 8 for m in range(20))
    for row in model.tile_line(ticks, 2, regs, 43, 20):
        assert all(-FULL_SCALE <= y <= FULL_SCALE for y in row)


# ----------------------------------------------------------------------------
# Tile and bus
# ----------------------------------------------------------------------------

def test_read_tick_position():
    # one tick set at 100; line seen at 37 so B0 = 40 and w = 3; n_eff = 53
    ticks = [[((1 << 64) - 1 if t == 100 else 0) for t in range(200)] for _ in range(model.TILES)]
    regs = [regs_of(c=50 << 8)] * 8
    sums = model.tile_sums(ticks, 4, regs, 37, 16)
    hits = [(m, j) for m in range(2, 16) for j in range(8) if sums[m][3][j] == 64]
    assert hits == [(14, 1)]

    # ticks -13 .. -1 read the clear pattern
    assert sums[0][0] == [-64, 64] * 4 and sums[1][0][:5] == [-64, 64, -64, 64, -64]
    assert sums[2][0] == [-64] * 8


def test_step_in_tile():
    # delay 20, +1 at block 4 (C_INC = 0.25): all ticks 1 so the carry is held
    ticks = ticks_constant(1, 200)
    regs = [regs_of(c=20 << 8, c_inc=1 << 14)] * 8
    sums = model.tile_sums(ticks, 0, regs, 64, 9)
    assert [sums[m][0][0] for m in range(9)] == [64] * 4 + [0] + [64] * 3 + [0]
    assert sums[4][0][1:] == [64] * 7


def test_no_step_on_larger_change():
    # about 1.38 ticks per block at the corners: rises of 2 insert nothing
    ticks = ticks_constant(1, 400)
    regs = [regs_of(c=20 << 8, c_inc=0xFFFF, f_inc=0x7FFF)] * 4
    regs += [regs_of(c=120 << 8, f=0x0800, f_inc=-0x8000)] * 4
    sums = model.tile_sums(ticks, 0, regs, 256, 12)
    rises = set()
    for beam in (0, 4):
        table = [model.delays(regs[beam], m, 0) for m in range(12)]
        for m in range(1, 12):
            changes = [table[m][e] - table[m - 1][e] for e in range(64)]
            rises.update(changes)
            assert sums[m][beam][0] == 64 - changes.count(1)
    assert {-1, 2} <= rises


def test_bus_order():
    rng = random.Random(11)
    ticks = [[rng.getrandbits(64) for _ in range(200)] for _ in range(model.TILES)]
    regs = [[regs_of(c=(30 + b + t) << 8) for b in range(8)] for t in range(8)]
    lines = [{"tick": 17, "regs": regs, "blocks": None}, {"tick": 40, "regs": regs, "blocks": 2}]
    stream = model.bus_stream(ticks, lines)
    assert len(stream) == 64 * (2 + 2)
    assert [tag for tag, _ in stream[:64]] == [(t << 3) | b for b in range(8) for t in range(8)]
    first = model.tile_line(ticks, 5, regs[5], 17, 2)
    assert stream[64 + 8 * 2 + 5] == ((5 << 3) | 2, first[1][2] & 0xFFFF)
    second = model.tile_line(ticks, 7, regs[7], 40, 2)
    assert stream[192 + 8 * 6 + 7] == ((7 << 3) | 6, second[1][6] & 0xFFFF)


def test_bus_line_counts():
    lines = [{"tick": 17, "regs": None, "blocks": 3}, {"tick": 40, "regs": None, "blocks": 2}]
    try:
        model.line_blocks(lines)
    except ValueError:
        pass
    else:
        raise AssertionError("a wrong block count before the next line was accepted")
    lines[0]["blocks"] = 2
    assert model.line_blocks(lines) == [2, 2]


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
