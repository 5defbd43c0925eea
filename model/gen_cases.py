# Decoupage-IRC test case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from decoupage_model import (  # noqa: E402
    ACTION, ACTION_BANK_INVALIDATE, ACTION_CORE_RESET, ACTION_PIXEL_RESET,
    ACTION_STATUS_CLEAR, ADDRESS_ERROR, BLACK_LEVEL, CONTROL, CRC_ERROR,
    FORMAT_ERROR, GAIN_BLUE, GAIN_GREEN, GAIN_RED, HEADER, IRQ_ENABLE,
    LENGTH_ERROR, MIN_GAP, PACKET_OVERRUN, RAIL_GAIN, ROW_WORDS,
    TARGET_LUT_BLUE, TARGET_LUT_GREEN, TARGET_LUT_RED, TARGET_OFFSETS,
    TARGET_REGISTERS, TRUNK_GAIN, VERTICAL_BLANKING, Burst, DecoupageModel,
    End, ExpectIrq, FRAME_REGISTERS, Gap, ResetPin, ResetPinCut, StopClock,
    VSync, WaitIdle, black_hold, correct_row, encode_expected, crc16,
    encode_stimulus, estimates, gain_word, offset_word, packet,
    trunk_voltages)

COMMAND = "python3 model/gen_cases.py"
STIMULUS_LIMIT = 60000
VS_CYCLES = 32
SETTLE = 64
# In the clock phase of reset_core's last CORE_RESET the pixel domain leaves reset with the 11th VIN_CLK
# edge after the packet, so a VS that rises after a gap of 11 cycles is high at its first sample and
# starts no frame. This is the design's own reset length, which "Decoupage-IRC interface" leaves open.
RELEASE_VS_GAP = 11
ALL_FLAGS = 0x3F
PULSE_CORE_CYCLES = 20


# Case builder

class Case:

    def __init__(self, name, seed, title):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.model = DecoupageModel()
        self.items = []
        self.last_row_end = None
        self.hold_checks = []
        self.copy_checks = []
        self.trunk_checks = []
        self.gap(SETTLE)

    def add(self, item):
        self.model.apply(item)
        self.items.append(item)

    def gap(self, cycles):
        if cycles > 0:
            self.add(Gap(cycles))

    def burst(self, words, gap_after=MIN_GAP):
        self.add(Burst(list(words)))
        self.gap(gap_after)

    def send(self, target, start, payload, gap_after=MIN_GAP, **options):
        self.burst(packet(target, start, payload, **options), gap_after)

    def row(self, pixels, gap_after=MIN_GAP):
        if len(pixels) != ROW_WORDS:
            raise ValueError("a row has 1,024 pixels")
        self.add(Burst(list(pixels)))
        self.last_row_end = self.model.now
        self.gap(gap_after)

    def rows(self, pixel_rows):
        for pixels in pixel_rows:
            self.row(pixels)

    def vsync(self):
        self.add(VSync(VS_CYCLES))

    def settle_frame(self):
        if self.last_row_end is not None:
            self.gap(self.last_row_end + VERTICAL_BLANKING - self.model.now)

    def frame(self, pixel_rows, back_porch=None):
        self.vsync()
        if back_porch:
            back_porch()
        self.settle_frame()
        self.rows(pixel_rows)

    def expect_irq(self, level):
        self.gap(SETTLE)
        self.add(ExpectIrq(level))

    def irq_select(self, enable, clear=True):
        action = ACTION_STATUS_CLEAR if clear else 0
        self.send(TARGET_REGISTERS, ACTION, [action, enable])
        self.expect_irq(0 if clear else self.model.irq())

    def action(self, bits):
        self.send(TARGET_REGISTERS, ACTION, [bits])

    def garbage(self, bits_used):
        return self.rng.getrandbits(24) & ~((1 << bits_used) - 1) & 0xFFFFFF

    # Table and register loading

    def load_luts(self, luts, colors=(0, 1, 2)):
        targets = (TARGET_LUT_RED, TARGET_LUT_GREEN, TARGET_LUT_BLUE)
        for color in colors:
            for start in range(0, 256, 16):
                payload = [value | self.garbage(16)
                           for value in luts[color][start:start + 16]]
                self.send(targets[color], start, payload,
                          crc_upper=self.rng.getrandbits(8))

    def load_offsets(self, offsets, first=0):
        for start in range(0, len(offsets), 16):
            payload = [offset_word(*value)
                       for value in offsets[start:start + 16]]
            self.send(TARGET_OFFSETS, first + start, payload)

    def load_registers(self, registers, irq_enable=0):
        self.send(TARGET_REGISTERS, CONTROL,
                  [registers[CONTROL] | self.garbage(1), 0,
                   irq_enable | self.garbage(6),
                   registers[RAIL_GAIN] | self.garbage(16),
                   registers[TRUNK_GAIN] | self.garbage(16)])
        self.load_gains(registers)

    def load_gains(self, registers, colors=(0, 1, 2)):
        for color in colors:
            base = (GAIN_RED, GAIN_GREEN, GAIN_BLUE)[color]
            self.send(TARGET_REGISTERS, base,
                      [registers[base + s] | self.garbage(20)
                       for s in range(16)])

    def set_register(self, index, value):
        self.send(TARGET_REGISTERS, index, [value])

    # Output

    def finish(self):
        self.gap(SETTLE)
        self.add(End())
        stimulus = encode_stimulus(self.items)
        expected = encode_expected(self.model.rows)
        return stimulus, expected


# Table, register and row makers

def make_luts(rng, scale=(28000, 30000, 12000), gamma=(2.2, 2.0, 2.4)):
    luts = []
    for amplitude, power in zip(scale, gamma):
        table = []
        for code in range(256):
            value = int(amplitude * (code / 255.0) ** power)
            table.append(min(0xFFFF, value + rng.randrange(0, 256)))
        luts.append(table)
    return luts


def make_registers(rng, rail=(800, 2000), trunk=0xFFFF, base=(1200, 3600),
                   correct=1, slope=(-128, 127)):
    registers = {CONTROL: correct, RAIL_GAIN: rng.randint(*rail),
                 TRUNK_GAIN: trunk}
    for color_base in (GAIN_RED, GAIN_GREEN, GAIN_BLUE):
        for s in range(16):
            registers[color_base + s] = gain_word(rng.randint(*base),
                                                  rng.randint(*slope))
    return registers


def make_offsets(rng, rows, low=-24, high=24):
    return [tuple(rng.randint(low, high) for _ in range(3))
            for _ in range(rows)]


def pixel(red, green, blue):
    value = ((red & 0xFF) << 16) | ((green & 0xFF) << 8) | (blue & 0xFF)
    if value == HEADER:
        value ^= 1
    return value


def random_row(rng, low=0, high=255):
    return [pixel(rng.randint(low, high), rng.randint(low, high),
                  rng.randint(low, high)) for _ in range(ROW_WORDS)]


def gradient_row(rng, reverse=False):
    noise = rng.randint(4, 40)
    result = []
    for n in range(ROW_WORDS):
        level = (n if not reverse else ROW_WORDS - 1 - n) >> 2
        result.append(pixel(*(clamp8(level + rng.randint(-noise, noise))
                              for _ in range(3))))
    return result


def block_row(rng, bright_left):
    split = rng.randint(200, 824)
    result = []
    for n in range(ROW_WORDS):
        bright = (n < split) == bright_left
        low, high = (170, 255) if bright else (0, 90)
        result.append(pixel(rng.randint(low, high), rng.randint(low, high),
                            rng.randint(low, high)))
    return result


def position_row(r):
    return [pixel(n & 0xFF, ((n >> 2) ^ (r * 37)) & 0xFF,
                  (n * 7 + r * 13) & 0xFF) for n in range(ROW_WORDS)]


def uniform_row(code):
    return [pixel(code, code, code)] * ROW_WORDS


def mixed_rows(rng, count):
    makers = [lambda: random_row(rng), lambda: gradient_row(rng),
              lambda: gradient_row(rng, True), lambda: block_row(rng, True),
              lambda: block_row(rng, False), lambda: random_row(rng, 96, 255)]
    return [makers[rng.randrange(len(makers))]() for _ in range(count)]


def clamp8(value):
    return max(0, min(255, value))


def setup(case, rows, registers=None, luts=None, offsets=None, irq_enable=0):
    rng = case.rng
    case.luts = luts or make_luts(rng)
    case.registers = registers or make_registers(rng)
    case.offsets = offsets or make_offsets(rng, rows)
    case.load_luts(case.luts)
    case.load_offsets(case.offsets)
    case.load_registers(case.registers, irq_enable)


# Runs

def run_workload():
    case = Case("workload", 101, "full-rate frames with packets in both "
                "porches, every pixel checked")
    rng = case.rng
    setup(case, 6, irq_enable=ALL_FLAGS)
    for frame in range(5):
        case.frame(mixed_rows(rng, 6),
                   back_porch=lambda: case.send(
                       TARGET_REGISTERS, RAIL_GAIN,
                       [rng.randint(800, 2000), rng.choice((0xFFFF, 0xC000))]))
        next_registers = make_registers(rng)
        case.load_gains(next_registers, colors=(frame % 3,))
        case.load_offsets(make_offsets(rng, 6))
    case.expect_irq(0)
    return case


def run_reset_pin():
    case = Case("reset_pin", 102, "RESET_N in mid-row, with a transfer right "
                "after release and with VIN_CLK stopped")
    rng = case.rng
    setup(case, 4, irq_enable=1 << FORMAT_ERROR)
    case.frame(mixed_rows(rng, 3))
    case.burst([pixel(1, 2, 3)] * 5, gap_after=0)
    case.expect_irq(1)
    case.frame(mixed_rows(rng, 2))

    # Cut a row by RESET_N
    case.add(ResetPinCut(400))
    case.row(random_row(rng))
    case.row(random_row(rng))
    case.expect_irq(0)
    case.frame(mixed_rows(rng, 2))
    case.set_register(CONTROL, 1)
    case.frame(mixed_rows(rng, 2))
    case.load_registers(case.registers)
    case.frame(mixed_rows(rng, 2))
    case.irq_select(ALL_FLAGS)
    case.burst(short_packet(), gap_after=0)
    case.expect_irq(1)

    # Pulse RESET_N with a row in the first cycle after release
    case.add(WaitIdle())
    case.add(ResetPin(20))
    case.row(random_row(rng))
    case.expect_irq(0)
    case.frame(mixed_rows(rng, 2))
    case.load_registers(make_registers(rng), 1 << LENGTH_ERROR)
    case.frame(mixed_rows(rng, 2))
    case.burst(short_packet(), gap_after=0)
    case.expect_irq(1)

    # Pulse RESET_N with VIN_CLK stopped
    case.add(WaitIdle())
    case.add(StopClock(200))
    case.gap(SETTLE)
    case.expect_irq(0)
    case.frame(mixed_rows(rng, 2))
    case.load_registers(make_registers(rng))
    case.irq_select(ALL_FLAGS)
    case.frame(mixed_rows(rng, 2))
    case.expect_irq(0)

    # Release 1.1: BLACK_HOLD cleared by RESET_N, appended
    black_level_reset_pin(case)

    # Release 2.0: a one-row frame first after RESET_N, appended
    one_row_first_frame(case)
    return case


def run_datapath_reset(name, seed, bits, mid_frame):
    case = Case(name, seed, "%s written by packet right after a row, then "
                "the next frames checked" % name.upper())
    rng = case.rng
    setup(case, 4, irq_enable=1 << CRC_ERROR)
    case.frame(mixed_rows(rng, 3))
    case.send(TARGET_REGISTERS, CONTROL, [0], bad_crc=True, gap_after=0)
    case.expect_irq(1)
    case.frame([random_row(rng, 100, 255) for _ in range(4)])

    # Reset the datapath right after a row
    if mid_frame:
        case.action(bits)
        case.row(random_row(rng))
        case.row(random_row(rng))
    else:
        case.send(TARGET_REGISTERS, CONTROL,
                  [1, bits, (1 << CRC_ERROR) | (1 << ADDRESS_ERROR)])
        case.row(random_row(rng))
    case.expect_irq(1)
    case.irq_select(ALL_FLAGS)

    # Check the next frames
    case.frame(mixed_rows(rng, 4))
    case.frame(mixed_rows(rng, 4))
    case.frame(mixed_rows(rng, 2))
    case.expect_irq(0)

    # Lose a VS in the last cycle of the reset, so that the row after it is ignored
    if mid_frame:
        case.gap(ROW_WORDS)
        case.send(TARGET_REGISTERS, ACTION, [bits], gap_after=RELEASE_VS_GAP)
        case.add(VSync(VS_CYCLES, in_reset=True))
        case.gap(SETTLE)
        case.row(random_row(rng, 100, 255))
        case.frame(mixed_rows(rng, 2))
        case.frame(mixed_rows(rng, 2))
        case.irq_select(ALL_FLAGS)
        case.expect_irq(0)
    return case


def run_reset_core():
    case = run_datapath_reset("reset_core", 103, ACTION_CORE_RESET, True)

    # Release 1.1: BLACK_HOLD kept through CORE_RESET, appended
    black_level_core_reset(case)

    # Release 2.0: PIXEL_RESET with a row on VOUT, appended
    reset_in_row(case, ACTION_PIXEL_RESET)
    return case


def run_reset_pixel():
    case = run_datapath_reset("reset_pixel", 104, ACTION_PIXEL_RESET, False)
    reset_at_line_start(case)

    # Release 2.0: CORE_RESET with a row on VOUT, appended
    case.load_registers(make_registers(case.rng))
    reset_in_row(case, ACTION_CORE_RESET)
    return case


def reset_at_line_start(case):
    from decoupage_model import ResetPinAtLineStart
    rng = case.rng

    # Pull RESET_N while the first row of a frame shows VOUT_LS and VOUT_FS
    case.vsync()
    case.settle_frame()
    case.row(random_row(rng), gap_after=0)
    case.add(ResetPinAtLineStart(PULSE_CORE_CYCLES))
    case.expect_irq(0)

    # Pass the next frame unchanged, with every register zero
    case.frame(mixed_rows(rng, 2))


def run_packets():
    case = Case("packets", 105, "packets in both porches and after a short "
                "frame, packet and burst errors with IRQ")
    rng = case.rng
    case.row(random_row(rng))
    setup(case, 4)
    case.frame(mixed_rows(rng, 3))

    # Take effect at the next frame from the front porch
    front = make_registers(rng)
    case.load_gains(front, colors=(0,))
    back = rng.randint(2500, 4000)
    case.frame([random_row(rng)],
               back_porch=lambda: case.set_register(RAIL_GAIN, back))

    # Take effect at once for tables, at the next frame for registers
    case.load_gains(make_registers(rng), colors=(1,))
    case.load_offsets(make_offsets(rng, 1, -60, 60), first=1)
    case.send(TARGET_LUT_GREEN, 0x40,
              [rng.randint(20000, 60000) for _ in range(16)])
    case.row(random_row(rng))

    # Follow a short frame by a packet
    case.set_register(TRUNK_GAIN, 0x8000)
    case.frame([random_row(rng), pixel_header_row(rng), random_row(rng)])

    # Check each error flag alone
    case.irq_select(1 << CRC_ERROR)
    case.send(TARGET_REGISTERS, CONTROL, [0], bad_crc=True, gap_after=0)
    case.expect_irq(1)
    case.irq_select(1 << LENGTH_ERROR, clear=False)
    case.irq_select(1 << CRC_ERROR, clear=False)
    case.irq_select(1 << LENGTH_ERROR)
    case.burst(long_packet(rng), gap_after=0)
    case.expect_irq(1)
    case.irq_select(1 << LENGTH_ERROR)
    case.burst(short_packet(), gap_after=0)
    case.expect_irq(1)
    case.irq_select(1 << LENGTH_ERROR)
    case.burst([HEADER] + [rng.getrandbits(24) for _ in range(1022)],
               gap_after=0)
    case.expect_irq(1)
    case.irq_select(1 << ADDRESS_ERROR)
    case.send(0x13, 0, [0] * 4, gap_after=0)
    case.expect_irq(1)
    case.irq_select(1 << ADDRESS_ERROR)
    case.send(TARGET_LUT_RED, 250, [0xFFFF] * 8, gap_after=0)
    case.expect_irq(1)
    case.irq_select(1 << ADDRESS_ERROR)
    case.send(TARGET_REGISTERS, RAIL_GAIN, [0xFFFF, 0, 0], gap_after=0)
    case.expect_irq(1)
    case.irq_select(1 << ADDRESS_ERROR)
    case.send(TARGET_OFFSETS, 761, [offset_word(127, 127, 127)] * 8,
              gap_after=0)
    case.expect_irq(1)
    case.irq_select(1 << FORMAT_ERROR)
    case.burst(random_row(rng)[:700], gap_after=0)
    case.expect_irq(1)
    case.irq_select(1 << FORMAT_ERROR)
    case.burst(random_row(rng)[:5], gap_after=0)
    case.expect_irq(1)
    case.irq_select(1 << FORMAT_ERROR)
    case.burst([HEADER] + random_row(rng), gap_after=0)
    case.expect_irq(1)
    case.irq_select(ALL_FLAGS)

    # Check that no rejected packet wrote anything
    case.frame([random_row(rng), random_row(rng, 200, 255),
                random_row(rng)])
    case.expect_irq(0)

    # Release 1.1: BLACK_LEVEL's packets, its frame timing and the hold beside
    # code 1 and with CORRECT_EN at 0, appended
    black_level_packets(case)

    # Release 2.0: a one-row frame after new registers, appended
    one_row_frames(case)
    return case


def pixel_header_row(rng):
    pixels = random_row(rng)
    pixels[0] = HEADER
    return pixels


def long_packet(rng):
    words = [HEADER, GAIN_RED] + [gain_word(4095, 127)] * 17
    return words + [crc16(words)]


def short_packet():
    words = [HEADER, CONTROL]
    return words + [crc16(words)]


def run_overrun():
    case = Case("overrun", 106, "a packet one clock after another, and one "
                "at the minimum gap")
    rng = case.rng
    setup(case, 4)
    case.frame([random_row(rng, 0, 47), random_row(rng)])

    # Overrun one clock after a table packet
    case.irq_select(1 << PACKET_OVERRUN)
    case.send(TARGET_LUT_RED, 0, [rng.randint(30000, 50000)
                                  for _ in range(16)], gap_after=1)
    case.send(TARGET_LUT_RED, 16, [rng.randint(30000, 50000)
                                   for _ in range(16)], gap_after=0)
    case.expect_irq(1)

    # Land both at the minimum gap
    case.irq_select(1 << PACKET_OVERRUN)
    case.send(TARGET_LUT_GREEN, 0, [rng.randint(20000, 40000)
                                    for _ in range(16)])
    case.send(TARGET_LUT_GREEN, 16, [rng.randint(20000, 40000)
                                     for _ in range(16)], gap_after=0)
    case.expect_irq(0)
    case.frame([random_row(rng, 0, 31), random_row(rng, 0, 47),
                random_row(rng, 0, 31)])

    # Drop a long packet one clock after a short one
    # The dropped packet leaves the buffer alone, so checking it would write stale words to red 2 to 15.
    case.send(TARGET_LUT_RED, 0, [rng.randint(30000, 50000)
                                  for _ in range(2)], gap_after=1)
    case.send(TARGET_LUT_GREEN, 0x80, [rng.randint(20000, 40000)
                                       for _ in range(16)], gap_after=0)
    case.expect_irq(1)
    case.frame([random_row(rng, 0, 15) for _ in range(2)])
    return case


def run_extremes():
    case = Case("extremes", 107, "white, black and clamping rows, a white "
                "frame, a short frame, then a checked frame")
    rng = case.rng
    luts = make_luts(rng)
    for table in luts:
        table[0] = 0
        table[255] = 0xFFFF
        table[0x80] = 11008
    registers = make_registers(rng, rail=(0xFFFF, 0xFFFF))
    for color_base in (GAIN_RED, GAIN_GREEN, GAIN_BLUE):
        registers[color_base] = gain_word(0, -128)
        registers[color_base + 15] = gain_word(4095, 127)
    offsets = [(-128, -128, -128), (127, 127, 127), (127, 100, -128),
               (-128, -90, 127)]
    setup(case, 4, registers=registers, luts=luts, offsets=offsets)

    # Frame of extreme rows
    case.frame([uniform_row(0), uniform_row(255), clamp_row(rng, True),
                clamp_row(rng, False)])

    # Two white frames
    case.set_register(RAIL_GAIN, 400)
    case.load_offsets(make_offsets(rng, 10, -128, -60))
    case.frame([uniform_row(255)] * 10)
    case.frame([uniform_row(255 if r % 2 else 0x80) for r in range(10)])

    # Short frame, then a longer checked frame
    case.load_offsets(make_offsets(rng, 8, -40, 10))
    case.frame([random_row(rng, 128, 255) for _ in range(3)])
    case.frame(mixed_rows(rng, 8))

    # Trunk gains one step below and one step above a trunk voltage
    case.set_register(TRUNK_GAIN, gain_below_step(case, 4))
    case.frame(mixed_rows(rng, 4))
    case.set_register(TRUNK_GAIN, gain_above_step(case))
    case.frame(mixed_rows(rng, 2))
    return case


def clamp_row(rng, high):
    result = []
    for n in range(ROW_WORDS):
        if high:
            codes = [rng.randint(224, 255) for _ in range(3)]
        else:
            codes = [rng.randint(0, 31) for _ in range(3)]
        if n % 64 < 8:
            codes = [255 - code for code in codes]
        result.append(pixel(*codes))
    return result


def distance_sums(feeds, rows):
    remaining = sum(feeds)
    total = 0
    sums = []
    for r in range(rows):
        if 0 < r <= len(feeds):
            remaining -= feeds[r - 1]
        total += remaining
        sums.append(total)
    return sums


def gain_below_step(case, rows):
    # Pick K_trunk with bit 3 clear so that DT * K_trunk lies within one K_trunk under a multiple of
    # 2**32 in as many rows of the next frame as possible. A trunk sum one higher, or a gain 8 higher,
    # then raises V by one.
    # The left side counts first, because some faults change the left sum alone.
    frame = case.model.frame
    sides = (distance_sums(frame.feeds_left, rows),
             distance_sums(frame.feeds_right, rows))
    best = max((tuple(sum((total * gain) % (1 << 32) >= (1 << 32) - gain
                          for total in sums) for sums in sides), gain)
               for gain in range(0x8000, 0x10000) if not gain & 8)
    print("  %s: trunk gain 0x%04x is one step below V in %d left and %d "
          "right rows of %d" % (case.name, best[1], best[0][0], best[0][1],
                                rows), flush=True)
    return best[1]


def gain_above_step(case):
    # Pick K_trunk with bit 2 set so that DT[0] * K_trunk lies within 4 * DT[0] over a multiple of
    # 2**32 on both sides, so that a gain 4 lower lowers V of the first row by one
    frame = case.model.frame
    sums = (sum(frame.feeds_left), sum(frame.feeds_right))
    best = max((sum((total * gain) % (1 << 32) < 4 * total for total in sums),
                gain) for gain in range(0x8000, 0x10000) if gain & 4)
    print("  %s: trunk gain 0x%04x is one step above V in %d of 2 "
          "first-row sums" % (case.name, best[1], best[0]), flush=True)
    return best[1]


def run_fifo_full():
    case = Case("fifo_full", 108, "back-to-back rows at minimum blanking "
                "with the send FIFO kept full")
    rng = case.rng
    setup(case, 8, irq_enable=ALL_FLAGS)
    case.frame([position_row(r) for r in range(8)])
    case.frame([position_row(r + 8) if r % 2 else random_row(rng)
                for r in range(8)])
    case.expect_irq(0)
    return case


def run_bank_invalidate():
    case = Case("bank_invalidate", 109, "BANK_INVALIDATE, empty frames with "
                "far and close VS edges, and CORRECT_EN off")
    rng = case.rng
    setup(case, 4, irq_enable=ALL_FLAGS)
    case.frame([random_row(rng, 100, 255) for _ in range(4)])
    case.frame([random_row(rng, 100, 255) for _ in range(4)])

    # Invalidate the bank in the front porch
    case.action(ACTION_BANK_INVALIDATE)
    case.frame([random_row(rng, 100, 255) for _ in range(4)])
    case.frame([block_row(rng, r % 2 == 0) for r in range(4)])

    # Follow an empty frame
    case.vsync()
    case.gap(VERTICAL_BLANKING)
    case.frame([random_row(rng, 100, 255) for _ in range(3)])

    # Switch the correction off for one frame
    case.set_register(CONTROL, 0)
    case.frame([random_row(rng, 100, 255)])
    case.set_register(CONTROL, 1)
    case.rows([random_row(rng, 100, 255) for _ in range(2)])
    case.frame([random_row(rng, 100, 255) for _ in range(3)])
    case.expect_irq(0)

    # Empty frames with close VS edges, appended
    close_empty_frames(case)
    return case


# Black level hold, release 1.1
# The parts are appended to three runs, so that what each run sent before stays
# the same word for word and release 1.0's expectations still hold:
#   packets     BLACK_LEVEL alone and in packets that also cover 0x05 or 0x07,
#               the other registers and tables beside it, writes between two
#               rows and in the back porch, and CORRECT_EN at 0 with the hold
#   reset_core  the hold kept through CORE_RESET, shadow and active copy
#   reset_pin   the hold cleared by RESET_N
# Every row that shows the hold is checked here against the same row with the
# hold flipped, so that a chip with the other hold fails the run.

HOLD_SMALL_CODES = (0, 0, 0, 0, 1, 1, 1, 2, 3, 15, 16, 17)
HOLD_NEIGHBOURS = ((0, 0, 0), (1, 1, 1), (0, 1, 0), (1, 0, 1), (0, 0, 1),
                   (2, 0, 3), (0, 16, 0), (0, 0, 0))
HOLD_LEAST = 64


def black_row(rng):
    # Blocks of 8 bright pixels, which draw a large current along the rail,
    # alternate with blocks of 8 small codes: code 0 beside code 1 and other
    # small codes in one pixel and in neighbouring pixels, on both lanes
    result = []
    for n in range(ROW_WORDS):
        block = n // 8
        if block % 2 == 0:
            result.append(pixel(*(rng.randint(190, 255) for _ in range(3))))
        elif n % 8 < 4:
            result.append(pixel(*HOLD_NEIGHBOURS[(n % 8 + block // 2) % 8]))
        else:
            result.append(pixel(*(rng.choice(HOLD_SMALL_CODES)
                                  for _ in range(3))))
    return result


def hold_offsets(rng, rows):
    # Row 0 positive, row 1 negative, row 2 mixed in sign
    result = [tuple(rng.randint(4, 40) for _ in range(3)),
              tuple(-rng.randint(4, 24) for _ in range(3))]
    mixed = [rng.randint(4, 40), -rng.randint(4, 24), 0]
    rng.shuffle(mixed)
    result.append(tuple(mixed))
    return result[:rows]


def check_hold(case, pixels, held):
    # Compare the row's expectation with the same row under the other hold
    model = case.model
    _, r, voltage_left, voltage_right, _, _ = model.log[-1]
    if black_hold(model.active) != held:
        raise SystemExit("%s: the model's hold is %d where the part expects "
                         "%d" % (case.name, not held, held))
    flipped = dict(model.active)
    flipped[BLACK_LEVEL] ^= 1
    other = correct_row(pixels, estimates(pixels, model.luts), flipped,
                        model.offsets[r], voltage_left, voltage_right)
    differing = sum((a ^ b) >> shift & 0xFF != 0
                    for a, b in zip(model.rows[-1].pixels, other)
                    for shift in (16, 8, 0))
    if differing < HOLD_LEAST:
        raise SystemExit("%s: only %d subpixels tell the hold in a checked "
                         "row" % (case.name, differing))
    case.hold_checks.append(differing)


def hold_row(case, held):
    pixels = black_row(case.rng)
    case.row(pixels)
    check_hold(case, pixels, held)


def start_frame(case, back_porch=None):
    case.vsync()
    if back_porch:
        back_porch()
    case.settle_frame()


def rejected_black_packets(case, bit):
    # Each packet writes BLACK_LEVEL and 0x05 or 0x07, or an index outside the
    # map. The one from 0x00 would also switch the correction and IRQ off.
    rng = case.rng
    word = case.garbage
    return [(0x05, [word(0), bit | word(1)]),
            (0x06, [bit | word(1), word(0)]),
            (0x04, [rng.getrandbits(16), word(0), bit | word(1)]),
            (0x00, [0, 0, 0, rng.getrandbits(16), rng.getrandbits(16),
                    word(0), bit | word(1)]),
            (0x06, [bit | word(1)] + [word(0) for _ in range(15)]),
            (0x05, [bit | word(1)]),
            (0x07, [bit | word(1)]),
            (0x46, [bit | word(1)])]


def reject_black_packets(case, bit):
    for start, payload in rejected_black_packets(case, bit):
        case.irq_select(1 << ADDRESS_ERROR)
        case.send(TARGET_REGISTERS, start, payload, gap_after=0)
        case.expect_irq(1)


def other_writes(case, bit):
    # Registers and table entries beside BLACK_LEVEL, each with payload bit 0
    # at bit: CONTROL, IRQ_ENABLE, RAIL_GAIN, TRUNK_GAIN, the gain segments at
    # 0x16, 0x26 and 0x36, and entry 6 of each table and of the offsets
    rng = case.rng
    case.irq_select(1 << ADDRESS_ERROR)
    case.send(TARGET_REGISTERS, CONTROL, [0xFFFFFF if bit else 1])
    case.send(TARGET_REGISTERS, IRQ_ENABLE,
              [(1 << ADDRESS_ERROR) | bit | case.garbage(6),
               rng.randint(1250, 2000) * 2 + bit,
               0xFFFE + bit])
    for base in (GAIN_RED, GAIN_GREEN, GAIN_BLUE):
        case.send(TARGET_REGISTERS, base + 6,
                  [gain_word(rng.randint(600, 1800) * 2 + bit,
                             rng.randint(-128, 127)) | case.garbage(20)])
    for color, target in enumerate((TARGET_LUT_RED, TARGET_LUT_GREEN,
                                    TARGET_LUT_BLUE)):
        case.send(target, 6, [(case.luts[color][6] & ~1) | bit |
                              case.garbage(16)])
    case.send(TARGET_OFFSETS, 6,
              [offset_word(rng.randint(-20, 20), rng.randint(-20, 20),
                           rng.randint(-10, 10) * 2 + bit)])
    case.expect_irq(0)


def black_level_packets(case):
    rng = case.rng
    case.load_offsets(hold_offsets(rng, 2))

    # Packets that would set the hold are rejected, and so is a bad CRC
    reject_black_packets(case, 1)
    case.irq_select(1 << CRC_ERROR)
    case.send(TARGET_REGISTERS, BLACK_LEVEL, [1], bad_crc=True, gap_after=0)
    case.expect_irq(1)

    # BLACK_LEVEL alone between two rows is accepted and waits for the next
    # frame
    start_frame(case)
    hold_row(case, False)
    case.irq_select(1 << ADDRESS_ERROR)
    case.set_register(BLACK_LEVEL, 1 | case.garbage(1))
    case.expect_irq(0)
    hold_row(case, False)

    # Packets that would clear it are rejected, the other registers and tables
    # leave it, and it takes effect at the first row. A write between two rows
    # waits again.
    reject_black_packets(case, 0)
    other_writes(case, 0)
    start_frame(case)
    hold_row(case, True)
    case.set_register(BLACK_LEVEL, case.garbage(1))
    hold_row(case, True)

    # The other registers and tables with bit 0 at 1, CONTROL's other bits
    # included, leave the hold off. A write right after VS, while the frame's
    # last row is still on its way out, waits for the next frame's first row.
    other_writes(case, 1)
    start_frame(case)
    hold_row(case, False)
    hold_row(case, False)
    start_frame(case, lambda: case.set_register(BLACK_LEVEL,
                                                1 | case.garbage(1)))
    hold_row(case, True)
    hold_row(case, True)

    # CORRECT_EN at 0 with the hold at 1 sends every code unchanged
    case.set_register(CONTROL, 0)
    start_frame(case)
    pixels = black_row(rng)
    case.row(pixels)
    if case.model.rows[-1].pixels != pixels or \
            not case.model.active[BLACK_LEVEL]:
        raise SystemExit("packets: the frame with CORRECT_EN at 0 is not "
                         "passed unchanged under the hold")
    case.irq_select(ALL_FLAGS, clear=False)


def black_level_core_reset(case):
    rng = case.rng
    case.add(WaitIdle())
    case.load_offsets(hold_offsets(rng, 3))

    # CORE_RESET between the write and the frame that takes it, then an
    # ignored row before the first VS
    case.set_register(BLACK_LEVEL, 1 | case.garbage(1))
    case.action(ACTION_CORE_RESET)
    case.gap(SETTLE)
    case.row(black_row(rng))
    case.irq_select(ALL_FLAGS)
    start_frame(case)
    case.row(random_row(rng, 200, 255))
    hold_row(case, True)
    start_frame(case)
    hold_row(case, True)

    # CORE_RESET within a frame with the hold active: the rest of the frame is
    # ignored, and the hold restarts with the correction at the next VS
    case.add(WaitIdle())
    case.action(ACTION_CORE_RESET)
    case.gap(SETTLE)
    case.row(black_row(rng))
    case.irq_select(ALL_FLAGS)
    start_frame(case)
    hold_row(case, True)
    hold_row(case, True)
    hold_row(case, True)
    case.expect_irq(0)


def black_level_reset_pin(case):
    rng = case.rng
    case.load_offsets(hold_offsets(rng, 1))
    case.set_register(BLACK_LEVEL, 1 | case.garbage(1))
    start_frame(case)
    hold_row(case, True)

    # After RESET_N only CORRECT_EN is set, so every gain is zero and a code 0
    # leaves with the row's positive offset
    case.add(WaitIdle())
    case.add(ResetPin(20))
    case.gap(SETTLE)
    case.set_register(CONTROL, 1)
    start_frame(case)
    hold_row(case, False)


# Frame edges, resets in a row and MBIST, release 2.0
# These parts are appended too. A frame of one row whose VS rises in the cycle
# after its last word must still load the active copy from its row:
#   packets    new gains and K_rail in the blanking after a frame of two rows
#   reset_pin  the first frame after RESET_N
# A datapath reset by packet while a row is about 200 pixels into VOUT ends
# that row early (CORE_RESET in reset_pixel, PIXEL_RESET in reset_core). The
# case of the mbist runs is replayed after the passes, with every table loaded
# again.

ENTRY_GAP = 200
COPY_LEAST = 256
ROW_OFFSET = (16, 16, 16)


def check_copy(case, pixels, other):
    # Compare the row's expectation with the same row under another register
    # copy, so that a chip that keeps the other copy fails the run
    model = case.model
    _, r, voltage_left, voltage_right, _, _ = model.log[-1]
    alternative = correct_row(pixels, estimates(pixels, model.luts), other,
                              model.offsets[r] or 0, voltage_left,
                              voltage_right)
    differing = sum((a ^ b) >> shift & 0xFF != 0
                    for a, b in zip(model.rows[-1].pixels, alternative)
                    for shift in (16, 8, 0))
    if differing < COPY_LEAST:
        raise SystemExit("%s: only %d subpixels tell the register copy of a "
                         "one-row frame" % (case.name, differing))
    case.copy_checks.append(differing)


def one_row_frame(case, other):
    # Raise VS in the cycle after the last word of the frame's only row
    case.vsync()
    case.settle_frame()
    pixels = random_row(case.rng)
    case.row(pixels, gap_after=0)
    check_copy(case, pixels, other)
    case.vsync()


def one_row_frames(case):
    rng = case.rng
    case.irq_select(ALL_FLAGS)
    case.load_offsets([ROW_OFFSET] * 2)
    case.load_registers(make_registers(rng, rail=(0x3000, 0x3000), trunk=0),
                        ALL_FLAGS)
    case.frame([random_row(rng), random_row(rng)])
    previous = dict(case.model.active)

    # Write new gains and K_rail in the blanking, for a frame of one row
    following = make_registers(rng, rail=(0x5000, 0x5000), trunk=0)
    case.load_gains(following)
    case.set_register(RAIL_GAIN, following[RAIL_GAIN])
    one_row_frame(case, previous)

    # Correct the frame that its VS started
    case.settle_frame()
    case.rows([random_row(rng), random_row(rng)])
    case.expect_irq(0)


def one_row_first_frame(case):
    rng = case.rng
    case.add(WaitIdle())
    case.add(ResetPin(PULSE_CORE_CYCLES))
    case.gap(SETTLE)
    case.irq_select(ALL_FLAGS)
    case.load_offsets([ROW_OFFSET] * 2)
    case.load_registers(make_registers(rng, rail=(0x3000, 0x3000), trunk=0),
                        ALL_FLAGS)
    one_row_frame(case, {index: 0 for index in FRAME_REGISTERS})
    case.settle_frame()
    case.rows([random_row(rng), random_row(rng)])
    case.expect_irq(0)


def reset_in_row(case, bits):
    # Send the reset's packet after a long gap, so that the row is well into
    # VOUT when the reset acts
    rng = case.rng
    case.add(WaitIdle())
    start_frame(case)
    case.row(random_row(rng), gap_after=ENTRY_GAP)
    case.action(bits)
    case.gap(SETTLE)
    case.irq_select(ALL_FLAGS)
    case.frame(mixed_rows(rng, 2))
    case.expect_irq(0)


def run_mbist():
    case = Case("mbist", 110, "tables, offsets and registers loaded again "
                "after MBIST, then two corrected frames")
    rng = case.rng
    setup(case, 4, irq_enable=ALL_FLAGS)
    case.frame(mixed_rows(rng, 4))
    case.frame(mixed_rows(rng, 4))
    case.expect_irq(0)
    return case


# Empty frames whose two VS edges are a few cycles apart, appended to
# bank_invalidate. Every table entry is 0xFFFF, so every pixel has an estimate
# of 255 and each heavy row adds the largest feeds to the totals. Each frame
# after an empty one must have zero trunk drop, and is checked against the
# same rows under the totals of the frame before the empty one.

HEAVY_ROWS = 14
CHECKED_ROWS = 3
FOLLOWING_ROWS = 8
TRUNK_LEAST = 1024


def trunk_differences(case, pixels, feeds):
    # Count the subpixels of the last row that change under the trunk
    # voltages of other totals, or of none
    model = case.model
    _, r, _, _, _, _ = model.log[-1]
    voltages = [0, 0]
    if feeds:
        gain = model.active[TRUNK_GAIN]
        voltages = [trunk_voltages(side, len(side), gain, r + 1)[r]
                    for side in feeds]
    other = correct_row(pixels, estimates(pixels, model.luts), model.active,
                        model.offsets[r], *voltages)
    return sum((a ^ b) >> shift & 0xFF != 0
               for a, b in zip(model.rows[-1].pixels, other)
               for shift in (16, 8, 0))


def checked_frame(case, pixel_rows, feeds, what):
    # Send the rows and stop unless they tell the trunk drop apart
    differing = 0
    for pixels in pixel_rows:
        case.row(pixels)
        differing += trunk_differences(case, pixels, feeds)
    if differing < TRUNK_LEAST:
        raise SystemExit("%s: only %d subpixels tell %s" % (case.name,
                                                             differing, what))
    case.trunk_checks.append((what, differing))


def close_empty_frame(case, spacing, pixel_rows):
    # Raise VS for one cycle and again spacing cycles later, in the vertical
    # blanking after the last row
    frame = case.model.frame
    earlier = (list(frame.feeds_left), list(frame.feeds_right))
    case.add(VSync(1))
    case.gap(spacing - 1)
    case.vsync()
    case.settle_frame()
    checked_frame(case, pixel_rows, earlier,
                  "zero trunk drop after VS edges %d cycles apart from the "
                  "totals of %d rows" % (spacing, len(earlier[0])))


def close_empty_frames(case):
    rng = case.rng
    case.load_luts([[0xFFFF] * 256 for _ in range(3)])
    case.load_offsets(make_offsets(rng, HEAVY_ROWS))
    registers = make_registers(rng, rail=(0x20, 0x60), base=(1500, 4095),
                               slope=(0, 0))
    case.load_registers(registers, ALL_FLAGS)

    # Follow a heavy frame by an empty one with its edges 2 cycles apart
    case.frame([random_row(rng) for _ in range(HEAVY_ROWS)])
    close_empty_frame(case, 2, [random_row(rng) for _ in range(CHECKED_ROWS)])

    # Correct the next frame from those rows' totals
    case.vsync()
    case.settle_frame()
    checked_frame(case, [random_row(rng) for _ in range(FOLLOWING_ROWS)], None,
                  "the totals of %d rows from zero trunk drop" % CHECKED_ROWS)

    # Follow it by an empty frame with its edges 10 cycles apart
    close_empty_frame(case, 10, [random_row(rng) for _ in range(CHECKED_ROWS)])
    case.expect_irq(0)


RUNS = [run_workload, run_reset_pin, run_reset_core, run_reset_pixel,
        run_packets, run_overrun, run_extremes, run_fifo_full,
        run_bank_invalidate, run_mbist]


# File output

def write_hex(path, words, comment):
    with open(path, "w") as handle:
        handle.write("// %s\n" % COMMAND)
        handle.write("// %s\n" % comment)
        for word in words:
            handle.write("%08x\n" % word)


def summary(case, stimulus, expected):
    rows = case.model.rows
    changed = clamped = total = 0
    for row, item in zip(rows, accepted_inputs(case)):
        for out, original in zip(row.pixels, item):
            for shift in (16, 8, 0):
                code = (out >> shift) & 0xFF
                total += 1
                changed += code != (original >> shift) & 0xFF
                clamped += code in (0, 255)
    optional = sum(row.optional for row in rows)
    voltage = max([max(entry[2], entry[3]) for entry in case.model.log] or [0])
    return ("%-16s %6d stim words  %6d expect words  %3d rows (%d optional)"
            "  %5.1f%% changed  %5.1f%% at 0 or 255  max V %d"
            % (case.name, len(stimulus), len(expected), len(rows), optional,
               100.0 * changed / max(total, 1), 100.0 * clamped / max(total, 1),
               voltage))


def accepted_inputs(case):
    replay = DecoupageModel()
    inputs = []
    for item in case.items:
        before = len(replay.rows)
        replay.apply(item)
        if len(replay.rows) > before:
            inputs.append(item.words)
    return inputs


def main():
    parser = argparse.ArgumentParser(description="Write the test cases")
    default = os.path.join(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__))), "tests", "cases")
    parser.add_argument("--out", default=default)
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for maker in RUNS:
        name = maker.__name__[len("run_"):]
        if arguments.runs and name not in arguments.runs:
            continue
        print("generating %s" % name, flush=True)
        case = maker()
        stimulus, expected = case.finish()
        if len(stimulus) > STIMULUS_LIMIT:
            raise SystemExit("%s: %d stimulus words, over the limit"
                             % (name, len(stimulus)))
        write_hex(os.path.join(arguments.out, name + ".stim.hex"), stimulus,
                  "run %s: %s" % (name, case.title))
        write_hex(os.path.join(arguments.out, name + ".expect.hex"), expected,
                  "run %s: rows expected at VOUT" % name)
        print("  " + summary(case, stimulus, expected), flush=True)
        if case.copy_checks:
            print("  %-16s %d one-row frames, %d to %d subpixels each differ "
                  "under the other register copy"
                  % ("", len(case.copy_checks), min(case.copy_checks),
                     max(case.copy_checks)), flush=True)
        for what, differing in case.trunk_checks:
            print("  %-16s %d subpixels tell %s" % ("", differing, what),
                  flush=True)
        if case.hold_checks:
            print("  %-16s %d rows check the black level hold, %d to %d "
                  "subpixels each differ under the other hold"
                  % ("", len(case.hold_checks), min(case.hold_checks),
                     max(case.hold_checks)), flush=True)


if __name__ == "__main__":
    main()
