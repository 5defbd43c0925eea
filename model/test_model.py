# Decoupage-IRC reference model tests

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from decoupage_model import (  # noqa: E402
    ACTION, ACTION_BANK_INVALIDATE, ACTION_CORE_RESET, ACTION_PIXEL_RESET,
    ACTION_STATUS_CLEAR, ADDRESS_ERROR, BLACK_LEVEL, CONTROL, CRC_ERROR,
    FORMAT_ERROR, GAIN_BLUE, GAIN_GREEN, GAIN_RED, HEADER, IRQ_ENABLE,
    LENGTH_ERROR, PACKET_OVERRUN, RAIL_GAIN, TARGET_LUT_BLUE,
    TARGET_LUT_GREEN, TARGET_LUT_RED, TARGET_OFFSETS, TARGET_REGISTERS,
    TRUNK_GAIN, VERTICAL_BLANKING, Burst, DecoupageModel, End, ExpectIrq, Gap,
    ModelError, ResetPin, VSync, WaitIdle, black_hold, classify, correct_code,
    correct_row, crc16, crc16_bytes, decode_stimulus, encode_stimulus,
    estimates, gain_word, offset_word, packet, pixel_drops, rail_drops,
    row_feeds, segment_gain, stored_feeds, trunk_voltages)

WHITE = 0xFFFFFF


def saturated_luts():
    return [[code * 257 for code in range(256)] for _ in range(3)]


def flat_luts(value):
    return [[value] * 256 for _ in range(3)]


def registers(correct=1, rail=0, trunk=0, base=0, slope=0, hold=0):
    values = {CONTROL: correct, RAIL_GAIN: rail, TRUNK_GAIN: trunk,
              BLACK_LEVEL: hold}
    for index in range(GAIN_RED, GAIN_RED + 48):
        values[index] = gain_word(base, slope)
    return values


# CRC

def test_crc_check_value():
    assert crc16_bytes(b"123456789") == 0x29B1


def test_crc_over_words_sends_high_byte_first():
    words = [0x313233, 0x343536, 0x373839]
    assert crc16(words) == 0x29B1


def test_packet_layout():
    words = packet(TARGET_LUT_RED, 5, [0x123456], crc_upper=0xAB)
    assert words[0] == HEADER
    assert words[1] == 0x100005
    assert words[2] == 0x123456
    assert words[3] >> 16 == 0xAB
    assert words[3] & 0xFFFF == crc16(words[:3])


# Burst classification

@pytest.mark.parametrize("length, first, kind", [
    (1024, 0x000000, "row"),
    (1024, HEADER, "row"),
    (4, HEADER, "packet"),
    (19, HEADER, "packet"),
    (1, HEADER, "length_error"),
    (3, HEADER, "length_error"),
    (20, HEADER, "length_error"),
    (1023, HEADER, "length_error"),
    (1025, HEADER, "format_error"),
    (4, 0x123456, "format_error"),
    (700, 0x000000, "format_error"),
    (1023, 0x000000, "format_error"),
    (1025, 0x000000, "format_error"),
])
def test_classification(length, first, kind):
    assert classify(length, first) == kind


# Estimates and feeds

def test_white_row_saturates_estimates():
    luts = [[0xFFFF] * 256 for _ in range(3)]
    estimate = estimates([WHITE] * 1024, luts)
    assert estimate == [255] * 1024
    assert row_feeds(estimate) == (130688, 130432)
    left, right = stored_feeds(estimate)
    assert (left, right) == (65344, 65216)
    assert left < 65536 and right < 65536


def test_feed_of_exactly_65280():
    estimate = [255] * 1024
    estimate[0] = 127
    assert stored_feeds(estimate)[0] == 65280
    voltages = trunk_voltages([65280] * 768, 768, 1)
    assert voltages[767] == (65280 * 768 * 769 // 2) >> 32


def test_uniform_grey_129_does_not_wrap():
    luts = [[0] * 256 for _ in range(3)]
    luts[0][0x80] = 129 * 256
    estimate = estimates([0x800000] * 1024, luts)
    assert estimate == [129] * 1024
    left, right = row_feeds(estimate)
    assert (left, right) == (66113, 65983)
    assert stored_feeds(estimate) == (33056, 32991)
    assert (left & 0xFFFF) < 1024


def test_estimate_sums_three_tables():
    luts = [[0] * 256 for _ in range(3)]
    luts[0][1] = 100
    luts[1][2] = 200
    luts[2][3] = 300
    assert estimates([0x010203], luts) == [600 >> 8]


# Trunk drop

def test_trunk_walk_small_frame():
    feeds = [10, 20, 30]
    voltages = trunk_voltages(feeds, 3, 0xFFFF, rows=5)
    remaining = [60, 50, 30, 0, 0]
    expected = []
    total = 0
    for value in remaining:
        total += value
        expected.append(min(65535, (total * 0xFFFF) >> 32))
    assert voltages == expected


def test_trunk_rows_beyond_previous_count_see_zero_current():
    stale = [65344] * 12
    short = trunk_voltages(stale, 3, 0xFFFF, rows=12)
    assert short[3:] == [short[2]] * 9
    assert short == trunk_voltages(stale[:3], 3, 0xFFFF, rows=12)


def test_trunk_gain_zero_and_full_scale():
    assert trunk_voltages([65344] * 768, 768, 0) == [0] * 768
    full = trunk_voltages([65344] * 768, 768, 0xFFFF)
    assert full[-1] == 65535
    assert full[0] == (65344 * 768 * 0xFFFF) >> 32


# Rail drop

def test_rail_recursion_starts_at_zero_and_closes():
    estimate = [(n * 37) % 256 for n in range(1024)]
    left, _ = row_feeds(estimate)
    drops = rail_drops(estimate, left, 1 << 24)
    assert drops[0] == 0
    running = 0
    total = 0
    for n in range(1024):
        assert drops[n] == total
        running += estimate[n]
        total += left - running
    assert abs(total) < 1024


def test_rail_gain_zero_and_full_scale():
    estimate = [255] * 1024
    left, _ = row_feeds(estimate)
    assert rail_drops(estimate, left, 0) == [0] * 1024
    drops = pixel_drops(estimate, left, 0xFFFF, 0, 0)
    assert max(drops) == 65535
    assert drops[0] == 0


def test_linear_term_with_left_above_and_below_right():
    flat = [0] * 1024
    falling = pixel_drops(flat, 0, 0, 1000, 0)
    assert falling[0] == 1000
    assert falling[1] == 999
    assert falling[1023] == 1000 + ((-1000 * 1023) >> 10)
    rising = pixel_drops(flat, 0, 0, 0, 1000)
    assert rising[0] == 0
    assert rising[1] == 0
    assert rising[1023] == (1000 * 1023) >> 10


# Subpixel correction

def test_segment_gain_clamps_and_rounds_down():
    assert segment_gain(gain_word(4095, 127), 0xFF) == 4095
    assert segment_gain(gain_word(0, -128), 0x0F) == 0
    assert segment_gain(gain_word(100, -1), 0x01) == 99
    assert segment_gain(gain_word(100, 16), 0x03) == 103
    assert segment_gain(gain_word(100, -128), 0x00) == 100


def test_correction_clamps_at_0_and_255():
    full = [gain_word(4095, 127)] * 16
    none = [gain_word(0, 0)] * 16
    assert correct_code(255, full, 65535, 127) == 255
    assert correct_code(3, none, 0, -128) == 0
    assert correct_code(200, none, 65535, -50) == 150
    assert correct_code(10, full, 65535, -128) == 255


def test_negative_offsets_per_color():
    values = registers(correct=1)
    offsets = offset_word(-1, -128, 5)
    out = correct_row([0x808080], [0], values, offsets, 0, 0)
    assert out == [0x7F0085]


def test_correct_en_off_passes_codes():
    values = registers(correct=0, rail=0xFFFF, base=4095)
    pixels = [0x123456, WHITE, 0]
    assert correct_row(pixels, [255] * 3, values, 0x7F7F7F, 65535, 65535) \
        == pixels


def test_full_row_against_direct_formula():
    values = registers(correct=1, rail=3000, base=2000, slope=-40)
    luts = saturated_luts()
    pixels = [((n * 5) & 255) << 16 | ((n * 3) & 255) << 8 | (n & 255)
              for n in range(1024)]
    estimate = estimates(pixels, luts)
    left, _ = row_feeds(estimate)
    out = correct_row(pixels, estimate, values, offset_word(4, -3, 0), 700,
                      120)
    running = 0
    drop = -left
    for n, p in enumerate(pixels):
        drop += left - running
        running += estimate[n]
        linear = 700 + (((120 - 700) * n) >> 10)
        total = min(65535, max(0, linear + ((drop * 3000) >> 24)))
        for shift, offset in ((16, 4), (8, -3), (0, 0)):
            x = (p >> shift) & 255
            g = min(4095, max(0, 2000 + ((-40 * (x & 15)) >> 4)))
            expected = min(255, max(0, x + ((g * total) >> 16) + offset))
            assert (out[n] >> shift) & 255 == expected


# Black level hold (release 1.1)

def test_black_hold_needs_both_bits():
    assert black_hold(registers(correct=1, hold=1))
    assert not black_hold(registers(correct=0, hold=1))
    assert not black_hold(registers(correct=1, hold=0))
    assert not black_hold({CONTROL: 1})


@pytest.mark.parametrize("drop, offset", [
    (0, 127), (65535, 0), (65535, 127), (65535, -128), (3000, -5),
])
def test_held_code_0_leaves_as_0(drop, offset):
    full = [gain_word(4095, 127)] * 16
    assert correct_code(0, full, drop, offset, hold=True) == 0
    assert correct_code(0, full, drop, offset) == \
        clamp_code(((4095 * drop) >> 16) + offset)


def clamp_code(value):
    return max(0, min(255, value))


@pytest.mark.parametrize("code", [1, 2, 15, 16, 17, 255])
def test_hold_leaves_other_codes_to_the_formula(code):
    gains = [gain_word(2000 + 100 * s, -40) for s in range(16)]
    for drop, offset in ((0, 0), (3000, -20), (40000, 30), (65535, -128)):
        assert correct_code(code, gains, drop, offset, hold=True) == \
            correct_code(code, gains, drop, offset)


def test_hold_in_a_row_beside_code_1():
    luts = saturated_luts()
    pixels = ([WHITE] * 200 + [0x000100, 0x010001, 0x000000, 0x010101,
                               0x000201, 0x100F00] * 20 + [WHITE] * 704)
    estimate = estimates(pixels, luts)
    offsets = offset_word(9, -7, 3)
    held = correct_row(pixels, estimate,
                       registers(rail=4000, base=2500, hold=1), offsets, 40,
                       60)
    plain = correct_row(pixels, estimate,
                        registers(rail=4000, base=2500, hold=0), offsets, 40,
                        60)
    differing = 0
    for pixel, out_held, out_plain in zip(pixels, held, plain):
        for shift in (16, 8, 0):
            code = (pixel >> shift) & 0xFF
            if code == 0:
                assert (out_held >> shift) & 0xFF == 0
                differing += (out_plain >> shift) & 0xFF != 0
            else:
                assert (out_held ^ out_plain) >> shift & 0xFF == 0
    assert differing > 100


def test_hold_with_correct_en_off_passes_codes():
    values = registers(correct=0, rail=0xFFFF, base=4095, hold=1)
    pixels = [0x000100, 0x010001, 0, WHITE, 0x123456]
    assert correct_row(pixels, [255] * 5, values, 0x7F7F7F, 65535, 65535) \
        == pixels


# Chip model scenarios

class Scenario:

    def __init__(self, luts=None):
        self.model = DecoupageModel()
        self.model.apply(Gap(64))
        self.model.luts = luts or saturated_luts()
        self.model.offsets = [0] * 768

    def send(self, target, start, payload, gap=32, **options):
        self.model.apply(Burst(packet(target, start, payload, **options)))
        self.model.apply(Gap(gap))

    def row(self, pixels=None):
        self.model.apply(Burst(pixels or [0x808080] * 1024))
        self.model.apply(Gap(32))

    def burst(self, words):
        self.model.apply(Burst(words))
        self.model.apply(Gap(64))

    def frame(self, rows):
        self.model.apply(VSync(32))
        if self.model.last_row_end is not None:
            wait = self.model.last_row_end + VERTICAL_BLANKING - self.model.now
            self.model.apply(Gap(max(0, wait)))
        for _ in range(rows):
            self.row()

    def voltages(self):
        return [(entry[2], entry[3]) for entry in self.model.log]


def test_rows_before_first_vsync_are_ignored():
    scenario = Scenario()
    scenario.row()
    assert scenario.model.rows == []
    assert scenario.model.flags == [0] * 6
    scenario.frame(1)
    assert len(scenario.model.rows) == 1
    assert scenario.model.rows[0].frame_start


def test_double_buffering():
    scenario = Scenario()
    scenario.send(TARGET_REGISTERS, CONTROL, [1])
    scenario.frame(1)
    assert scenario.model.active[CONTROL] == 1

    # Keep the active copy for the rest of the frame
    scenario.send(TARGET_REGISTERS, RAIL_GAIN, [1234])
    scenario.row()
    assert scenario.model.active[RAIL_GAIN] == 0
    assert scenario.model.shadow[RAIL_GAIN] == 1234

    # Load at the first row of the next frame
    scenario.frame(0)
    scenario.send(TARGET_REGISTERS, TRUNK_GAIN, [77])
    assert scenario.model.active[RAIL_GAIN] == 1234
    assert scenario.model.active[TRUNK_GAIN] == 0
    scenario.row()
    assert scenario.model.active[TRUNK_GAIN] == 77


def send_registers(scenario, values):
    scenario.send(TARGET_REGISTERS, CONTROL,
                  [values[CONTROL], 0, 0, values[RAIL_GAIN],
                   values[TRUNK_GAIN]])
    for base in (GAIN_RED, GAIN_GREEN, GAIN_BLUE):
        scenario.send(TARGET_REGISTERS, base,
                      [values[base + s] for s in range(16)])


def one_row_frame(scenario, pixels):
    # Raise VS in the cycle after the last word of the frame's only row
    model = scenario.model
    model.apply(VSync(32))
    if model.last_row_end is not None:
        model.apply(Gap(model.last_row_end + VERTICAL_BLANKING - model.now))
    model.apply(Burst(pixels))
    model.apply(VSync(32))
    return model.rows[-1].pixels


def test_one_row_frame_ended_by_vs_loads_its_own_copy():
    scenario = Scenario()
    first = registers(rail=0x3000, base=2000, slope=-40)
    second = registers(rail=0x5000, base=3000, slope=25)
    send_registers(scenario, first)
    scenario.frame(2)
    send_registers(scenario, second)
    pixels = [0x20A0F0] * 1024
    out = one_row_frame(scenario, pixels)
    estimate = estimates(pixels, scenario.model.luts)
    assert out == correct_row(pixels, estimate, second, 0, 0, 0)
    assert out != correct_row(pixels, estimate, first, 0, 0, 0)
    assert scenario.model.rows[-1].frame_start


def test_one_row_first_frame_after_reset_pin_loads_its_copy():
    scenario = Scenario()
    scenario.frame(1)
    scenario.model.apply(WaitIdle())
    scenario.model.apply(ResetPin(20))
    scenario.model.apply(Gap(64))
    values = registers(rail=0x3000, base=2500, slope=10)
    send_registers(scenario, values)
    pixels = [0x20A0F0] * 1024
    out = one_row_frame(scenario, pixels)
    assert out == correct_row(pixels, estimates(pixels, scenario.model.luts),
                              values, 0, 0, 0)
    assert out != pixels


def test_tables_take_effect_at_once():
    scenario = Scenario()
    scenario.frame(1)
    scenario.send(TARGET_LUT_GREEN, 0x80, [0xFFFF])
    scenario.send(TARGET_LUT_BLUE, 0x80, [0xFFFF])
    scenario.send(TARGET_OFFSETS, 1, [offset_word(1, 2, 3)])
    assert scenario.model.luts[1][0x80] == 0xFFFF
    assert scenario.model.offsets[1] == offset_word(1, 2, 3)


def test_packet_errors_write_nothing():
    scenario = Scenario()
    scenario.send(TARGET_REGISTERS, CONTROL, [1], bad_crc=True)
    assert scenario.model.flags[CRC_ERROR] == 1
    scenario.send(0x13, 0, [1])
    scenario.send(TARGET_REGISTERS, RAIL_GAIN, [5, 5, 5])
    scenario.send(TARGET_LUT_RED, 250, [0] * 8)
    scenario.send(TARGET_OFFSETS, 761, [0x7F7F7F] * 8)
    assert scenario.model.flags[ADDRESS_ERROR] == 1
    assert scenario.model.shadow[CONTROL] == 0
    assert scenario.model.shadow[RAIL_GAIN] == 0
    assert scenario.model.luts[0][250] == 250 * 257
    assert scenario.model.offsets[767] == 0


def test_length_and_format_errors():
    scenario = Scenario()
    scenario.burst([HEADER, 0, 0])
    assert scenario.model.flags[LENGTH_ERROR] == 1
    scenario.burst([0] * 700)
    assert scenario.model.flags[FORMAT_ERROR] == 1
    scenario.send(TARGET_REGISTERS, ACTION, [ACTION_STATUS_CLEAR])
    assert scenario.model.flags == [0] * 6


def test_769th_row_is_a_format_error():
    scenario = Scenario(flat_luts(0))
    scenario.frame(769)
    assert len(scenario.model.rows) == 768
    assert scenario.model.flags[FORMAT_ERROR] == 1


def test_overrun_keeps_first_packet_and_drops_second():
    scenario = Scenario()
    scenario.send(TARGET_LUT_RED, 0, [1] * 16, gap=1)
    scenario.send(TARGET_LUT_RED, 16, [2] * 16)
    assert scenario.model.luts[0][0:16] == [1] * 16
    assert scenario.model.luts[0][16] == 16 * 257
    assert scenario.model.flags[PACKET_OVERRUN] == 1


def test_minimum_gap_lands_both_packets():
    scenario = Scenario()
    scenario.send(TARGET_LUT_RED, 0, [1] * 16)
    scenario.send(TARGET_LUT_RED, 16, [2] * 16)
    assert scenario.model.luts[0][16:32] == [2] * 16
    assert scenario.model.flags[PACKET_OVERRUN] == 0


def test_irq_follows_enable_at_once():
    scenario = Scenario()
    scenario.send(TARGET_REGISTERS, CONTROL, [0], bad_crc=True)
    assert scenario.model.irq() == 0
    scenario.send(TARGET_REGISTERS, IRQ_ENABLE, [1 << CRC_ERROR])
    assert scenario.model.irq() == 1
    scenario.send(TARGET_REGISTERS, IRQ_ENABLE, [1 << LENGTH_ERROR])
    assert scenario.model.irq() == 0


def test_zero_trunk_drop_rules():
    scenario = Scenario()
    scenario.send(TARGET_REGISTERS, CONTROL, [1, 0, 0, 0, 0xFFFF])
    scenario.frame(4)
    scenario.frame(4)
    assert all(v == (0, 0) for v in scenario.voltages()[:4])
    assert all(v[0] > 0 for v in scenario.voltages()[4:8])

    # Invalidate the bank
    scenario.send(TARGET_REGISTERS, ACTION, [ACTION_BANK_INVALIDATE])
    scenario.frame(2)
    scenario.frame(2)
    assert scenario.voltages()[8:10] == [(0, 0)] * 2
    assert scenario.voltages()[10][0] > 0

    # Follow an empty frame
    scenario.frame(0)
    scenario.frame(2)
    assert scenario.voltages()[12:14] == [(0, 0)] * 2

    # Reset the datapath
    scenario.frame(2)
    scenario.send(TARGET_REGISTERS, ACTION, [ACTION_CORE_RESET], gap=200)
    scenario.frame(2)
    assert scenario.voltages()[16:18] == [(0, 0)] * 2
    scenario.frame(2)
    assert scenario.voltages()[18][0] > 0


@pytest.mark.parametrize("spacing", [2, 3, 10, 14])
def test_empty_frame_with_close_vs_edges(spacing):
    scenario = Scenario(flat_luts(0xFFFF))
    model = scenario.model
    scenario.send(TARGET_REGISTERS, CONTROL, [1, 0, 0, 0, 0xFFFF])
    scenario.frame(6)
    heavy = trunk_voltages(model.frame.feeds_left, 6, 0xFFFF, 2)
    assert min(heavy) > 0

    # Start an empty frame and the next one a few cycles apart
    model.apply(VSync(1))
    model.apply(Gap(spacing - 1))
    model.apply(VSync(32))
    model.apply(Gap(model.last_row_end + VERTICAL_BLANKING - model.now))
    scenario.row()
    scenario.row()
    assert scenario.voltages()[6:8] == [(0, 0)] * 2

    # Take the totals of the frame after the empty one
    left = list(model.frame.feeds_left)
    right = list(model.frame.feeds_right)
    scenario.frame(2)
    assert scenario.voltages()[8:10] == list(zip(
        trunk_voltages(left, 2, 0xFFFF, 2),
        trunk_voltages(right, 2, 0xFFFF, 2)))
    assert scenario.voltages()[8][0] > 0


def test_vsync_right_after_vsync_is_refused():
    scenario = Scenario()
    scenario.frame(1)
    scenario.model.apply(VSync(1))
    with pytest.raises(ModelError):
        scenario.model.apply(VSync(1))


def test_mbist_clears_tables_and_drop():
    scenario = Scenario()
    scenario.frame(2)
    scenario.model.mbist()
    scenario.model.apply(Gap(100))
    with pytest.raises(ModelError):
        scenario.frame(1)


def test_reset_pin_clears_registers_and_keeps_tables():
    scenario = Scenario()
    scenario.send(TARGET_REGISTERS, CONTROL, [1, 0, 0x3F, 9, 9])
    scenario.send(TARGET_LUT_RED, 0, [5])
    scenario.model.apply(WaitIdle())
    scenario.model.apply(ResetPin(20))
    assert scenario.model.shadow[CONTROL] == 0
    assert scenario.model.irq_enable == 0
    assert scenario.model.luts[0][0] == 5


def test_reset_marks_row_in_flight_optional():
    scenario = Scenario()
    scenario.frame(3)
    scenario.send(TARGET_REGISTERS, ACTION, [ACTION_CORE_RESET])
    flags = [row.optional for row in scenario.model.rows]
    assert flags == [False, False, True]
    scenario.row()
    assert len(scenario.model.rows) == 3


def test_vsync_inside_a_reset_starts_no_frame():
    scenario = Scenario()
    scenario.frame(1)
    scenario.send(TARGET_REGISTERS, ACTION, [ACTION_CORE_RESET], gap=11)
    scenario.model.apply(VSync(32, in_reset=True))
    scenario.model.apply(Gap(64))
    scenario.row()
    assert len(scenario.model.rows) == 1
    with pytest.raises(ModelError):
        scenario.model.apply(VSync(32, in_reset=True))


def test_reset_at_line_start_loses_the_row_and_clears_registers():
    from decoupage_model import ResetPinAtLineStart
    scenario = Scenario()
    scenario.send(TARGET_REGISTERS, CONTROL, [1, 0, 0x3F])
    scenario.frame(2)
    scenario.model.apply(Burst([0x808080] * 1024))
    scenario.model.apply(ResetPinAtLineStart(20))
    flags = [row.optional for row in scenario.model.rows]
    assert flags == [False, False, True]
    assert scenario.model.shadow[CONTROL] == 0
    assert scenario.model.irq_enable == 0
    scenario.model.apply(Gap(64))
    scenario.frame(1)
    assert scenario.model.rows[-1].pixels == [0x808080] * 1024
    assert decode_stimulus(encode_stimulus([ResetPinAtLineStart(20)])) == \
        [ResetPinAtLineStart(20)]


def test_reset_at_line_start_needs_a_row_in_flight():
    from decoupage_model import ResetPinAtLineStart
    scenario = Scenario()
    scenario.frame(1)
    scenario.model.apply(Gap(64))
    with pytest.raises(ModelError):
        scenario.model.apply(ResetPinAtLineStart(20))


def test_stimulus_round_trip():
    items = [Gap(64), Burst([HEADER, 1, 2, 3]), VSync(32), ExpectIrq(1),
             ResetPin(20), WaitIdle(), End()]
    assert decode_stimulus(encode_stimulus(items)) == items


# BLACK_LEVEL register (release 1.1)

def held_row():
    return [0x000100, 0x010000] * 512


def scenario_with_offsets():
    scenario = Scenario()
    scenario.model.offsets = [offset_word(20, 20, 20)] * 768
    return scenario


def last_row_held(scenario):
    # With zero gains and offsets of 20, a held code 0 leaves as 0 and
    # a corrected one as 20
    out = scenario.model.rows[-1].pixels
    if out[0] == 0x001500:
        return True
    assert out[0] == 0x141514
    return False


def hold_row(scenario):
    scenario.model.apply(Burst(held_row()))
    scenario.model.apply(Gap(32))
    return last_row_held(scenario)


def hold_frame(scenario):
    scenario.frame(0)
    return hold_row(scenario)


def test_black_level_alone_is_accepted():
    scenario = Scenario()
    scenario.send(TARGET_REGISTERS, BLACK_LEVEL, [0xFFFFFF])
    assert scenario.model.flags == [0] * 6
    assert scenario.model.shadow[BLACK_LEVEL] == 1
    scenario.send(TARGET_REGISTERS, BLACK_LEVEL, [0xFFFFFE])
    assert scenario.model.shadow[BLACK_LEVEL] == 0


@pytest.mark.parametrize("start, count", [
    (0x05, 2), (0x06, 2), (0x04, 3), (0x00, 7), (0x06, 16), (0x05, 1),
    (0x07, 1), (0x46, 1), (0x03, 4),
])
def test_black_level_with_a_neighbour_is_rejected_whole(start, count):
    scenario = Scenario()
    payload = [0xFFFFFF] * count
    scenario.send(TARGET_REGISTERS, start, payload)
    assert scenario.model.flags[ADDRESS_ERROR] == 1
    assert not any(scenario.model.shadow.values())
    assert scenario.model.irq_enable == 0


def test_black_level_keeps_its_value_through_rejected_packets():
    scenario = Scenario()
    scenario.send(TARGET_REGISTERS, BLACK_LEVEL, [1])
    scenario.send(TARGET_REGISTERS, 0x05, [0, 0])
    scenario.send(TARGET_REGISTERS, 0x06, [0, 0])
    scenario.send(TARGET_REGISTERS, BLACK_LEVEL, [0], bad_crc=True)
    assert scenario.model.flags[ADDRESS_ERROR] == 1
    assert scenario.model.flags[CRC_ERROR] == 1
    assert scenario.model.shadow[BLACK_LEVEL] == 1


def test_other_writes_leave_black_hold():
    scenario = Scenario()
    scenario.send(TARGET_REGISTERS, CONTROL, [0xFFFFFF, 0, 0x3F, 0xFFFF,
                                              0xFFFF])
    for base in (GAIN_RED, GAIN_GREEN, GAIN_BLUE):
        scenario.send(TARGET_REGISTERS, base + 6, [0xFFFFF])
    for target in (TARGET_LUT_RED, TARGET_LUT_GREEN, TARGET_LUT_BLUE,
                   TARGET_OFFSETS):
        scenario.send(target, BLACK_LEVEL, [0xFFFFFF])
    assert scenario.model.shadow[CONTROL] == 1
    assert scenario.model.shadow[BLACK_LEVEL] == 0


def test_black_level_is_a_frame_register():
    scenario = scenario_with_offsets()
    scenario.send(TARGET_REGISTERS, CONTROL, [1])
    assert not hold_frame(scenario)

    # Write between two rows: the rest of the frame keeps the active copy
    scenario.send(TARGET_REGISTERS, BLACK_LEVEL, [1])
    assert scenario.model.active[BLACK_LEVEL] == 0
    assert not hold_row(scenario)
    assert hold_frame(scenario)
    scenario.send(TARGET_REGISTERS, BLACK_LEVEL, [0])
    assert hold_row(scenario)

    # Write after VS and before the first row: that row takes it
    scenario.model.apply(VSync(32))
    scenario.model.apply(Gap(VERTICAL_BLANKING))
    scenario.send(TARGET_REGISTERS, BLACK_LEVEL, [1])
    assert scenario.model.active[BLACK_LEVEL] == 0
    assert hold_row(scenario)
    assert scenario.model.active[BLACK_LEVEL] == 1


def test_hold_waits_for_correct_en():
    scenario = scenario_with_offsets()
    scenario.send(TARGET_REGISTERS, BLACK_LEVEL, [1])
    scenario.frame(0)
    scenario.model.apply(Burst(held_row()))
    assert scenario.model.rows[-1].pixels == held_row()
    scenario.model.apply(Gap(32))
    scenario.send(TARGET_REGISTERS, CONTROL, [1])
    assert hold_frame(scenario)


@pytest.mark.parametrize("bits", [ACTION_CORE_RESET, ACTION_PIXEL_RESET])
def test_datapath_resets_keep_black_hold(bits):
    scenario = scenario_with_offsets()
    scenario.send(TARGET_REGISTERS, CONTROL, [1])
    scenario.send(TARGET_REGISTERS, BLACK_LEVEL, [1])
    assert hold_frame(scenario)
    scenario.send(TARGET_REGISTERS, ACTION, [bits], gap=200)
    assert scenario.model.shadow[BLACK_LEVEL] == 1
    assert scenario.model.active[BLACK_LEVEL] == 1
    rows = len(scenario.model.rows)
    scenario.row(held_row())
    assert len(scenario.model.rows) == rows
    assert hold_frame(scenario)


def test_reset_pin_clears_black_hold():
    scenario = scenario_with_offsets()
    scenario.send(TARGET_REGISTERS, CONTROL, [1])
    scenario.send(TARGET_REGISTERS, BLACK_LEVEL, [1])
    assert hold_frame(scenario)
    scenario.model.apply(WaitIdle())
    scenario.model.apply(ResetPin(20))
    assert scenario.model.shadow[BLACK_LEVEL] == 0
    assert scenario.model.active[BLACK_LEVEL] == 0
    scenario.model.apply(Gap(64))
    scenario.send(TARGET_REGISTERS, CONTROL, [1])
    assert not hold_frame(scenario)
