# Decoupage-IRC reference model

from dataclasses import dataclass, field

HEADER = 0xD1C0DE
ROW_WORDS = 1024
MAX_ROWS = 768
MIN_GAP = 32
VERTICAL_BLANKING = MIN_GAP + 2 * 1056
IRQ_SETTLE = 64
RESET_WINDOW = 64
OUTPUT_WINDOW = 1048
LINE_START_WAIT = 32
CORE_TO_PIXEL = 80.0 / 118.0

TARGET_REGISTERS = 0x00
TARGET_LUT_RED = 0x10
TARGET_LUT_GREEN = 0x11
TARGET_LUT_BLUE = 0x12
TARGET_OFFSETS = 0x20

CONTROL = 0x00
ACTION = 0x01
IRQ_ENABLE = 0x02
RAIL_GAIN = 0x03
TRUNK_GAIN = 0x04
BLACK_LEVEL = 0x06
GAIN_RED = 0x10
GAIN_GREEN = 0x20
GAIN_BLUE = 0x30

ACTION_CORE_RESET = 1 << 0
ACTION_PIXEL_RESET = 1 << 1
ACTION_STATUS_CLEAR = 1 << 2
ACTION_BANK_INVALIDATE = 1 << 3

CRC_ERROR = 0
LENGTH_ERROR = 1
ADDRESS_ERROR = 2
FORMAT_ERROR = 3
RX_OVERFLOW = 4
PACKET_OVERRUN = 5
FLAG_NAMES = ("CRC_ERROR", "LENGTH_ERROR", "ADDRESS_ERROR", "FORMAT_ERROR",
              "RX_OVERFLOW", "PACKET_OVERRUN")

# BLACK_LEVEL is added in release 1.1. Indices 0x05 and 0x07 to 0x0F stay
# outside the map, so a packet that covers 0x06 and either of its neighbours
# is rejected whole.
REGISTER_MASKS = {CONTROL: 0x1, ACTION: 0xF, IRQ_ENABLE: 0x3F,
                  RAIL_GAIN: 0xFFFF, TRUNK_GAIN: 0xFFFF, BLACK_LEVEL: 0x1}
REGISTER_MASKS.update({base + s: 0xFFFFF
                       for base in (GAIN_RED, GAIN_GREEN, GAIN_BLUE)
                       for s in range(16)})
FRAME_REGISTERS = [index for index in REGISTER_MASKS
                   if index not in (ACTION, IRQ_ENABLE)]

OPCODE_BURST = 0x01
OPCODE_GAP = 0x02
OPCODE_VSYNC = 0x03
OPCODE_RESET_PIN = 0x04
OPCODE_RESET_PIN_CUT = 0x05
OPCODE_STOP_CLOCK = 0x06
OPCODE_EXPECT_IRQ = 0x07
OPCODE_WAIT_IDLE = 0x08
OPCODE_RESET_PIN_AT_LS = 0x09
OPCODE_END = 0xFF
EXPECT_REQUIRED = 0x10
EXPECT_OPTIONAL = 0x11


class ModelError(Exception):
    pass


# Integer helpers

def clamp(value, low, high):
    return max(low, min(high, value))


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def crc16(words):
    crc = 0xFFFF
    for word in words:
        for byte in ((word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF):
            crc ^= byte << 8
            for _ in range(8):
                if crc & 0x8000:
                    crc = ((crc << 1) ^ 0x1021) & 0xFFFF
                else:
                    crc = (crc << 1) & 0xFFFF
    return crc


def crc16_bytes(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def classify(length, first_word):
    if length == ROW_WORDS:
        return "row"
    if first_word == HEADER and 4 <= length <= 19:
        return "packet"
    if first_word == HEADER and (length < 4 or 20 <= length <= 1023):
        return "length_error"
    return "format_error"


def packet(target, start, payload, bad_crc=False, crc_upper=0):
    if not 1 <= len(payload) <= 16:
        raise ModelError("a packet carries 1 to 16 payload words")
    words = [HEADER, ((target & 0xFF) << 16) | (start & 0xFFFF)]
    words += [word & 0xFFFFFF for word in payload]
    crc = crc16(words)
    if bad_crc:
        crc ^= 0x0100
    words.append(((crc_upper & 0xFF) << 16) | crc)
    return words


def offset_word(red, green, blue):
    return ((red & 0xFF) << 16) | ((green & 0xFF) << 8) | (blue & 0xFF)


def gain_word(base, slope):
    return ((slope & 0xFF) << 12) | (base & 0xFFF)


# Correction arithmetic

def estimates(pixels, luts):
    result = []
    for pixel in pixels:
        codes = ((pixel >> 16) & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF)
        current = 0
        for color, code in enumerate(codes):
            value = luts[color][code]
            if value is None:
                raise ModelError("code-to-current table entry %d of color %d "
                                 "used before it was loaded" % (code, color))
            current += value
        result.append(min(255, current >> 8))
    return result


def row_feeds(estimate):
    total = sum(estimate)
    moment = sum(n * e for n, e in enumerate(estimate))
    right = moment >> 10
    left = total - right
    return left, right


def stored_feeds(estimate):
    left, right = row_feeds(estimate)
    return left >> 1, right >> 1


def trunk_voltages(feeds, rows_previous, gain, rows=MAX_ROWS):
    feeds = list(feeds[:rows_previous]) + [0] * max(0, rows - rows_previous)
    full = sum(feeds[:rows_previous])
    remaining = full
    sum_drop = 0
    voltages = []
    for r in range(rows):
        if r > 0:
            remaining -= feeds[r - 1]
        sum_drop += remaining
        voltages.append(min(65535, (sum_drop * gain) >> 32))
    return voltages


def rail_drops(estimate, left, rail_gain):
    running = 0
    drop = -left
    result = []
    for e in estimate:
        drop = drop + left - running
        running += e
        result.append((drop * rail_gain) >> 24)
    return result


def pixel_drops(estimate, left, rail_gain, voltage_left, voltage_right):
    result = []
    for n, rail in enumerate(rail_drops(estimate, left, rail_gain)):
        linear = voltage_left + (((voltage_right - voltage_left) * n) >> 10)
        result.append(clamp(linear + rail, 0, 65535))
    return result


def segment_gain(register, code):
    base = register & 0xFFF
    slope = signed8(register >> 12)
    fraction = code & 15
    return clamp(base + ((slope * fraction) >> 4), 0, 4095)


def black_hold(registers):
    # BLACK_HOLD acts only while CORRECT_EN is on. A register set without
    # the key is release 1.0's.
    return bool(registers[CONTROL] & 1 and registers.get(BLACK_LEVEL, 0) & 1)


def correct_code(code, gain_registers, drop, offset, hold=False):
    if hold and code == 0:
        return 0
    gain = segment_gain(gain_registers[code >> 4], code)
    step = (gain * drop) >> 16
    return clamp(code + step + offset, 0, 255)


def correct_row(pixels, estimate, registers, offsets, voltage_left,
                voltage_right):
    if not registers[CONTROL] & 1:
        return [pixel & 0xFFFFFF for pixel in pixels]
    left, _ = row_feeds(estimate)
    drops = pixel_drops(estimate, left, registers[RAIL_GAIN], voltage_left,
                        voltage_right)
    gains = [[registers[base + s] for s in range(16)]
             for base in (GAIN_RED, GAIN_GREEN, GAIN_BLUE)]
    offset = (signed8(offsets >> 16), signed8(offsets >> 8), signed8(offsets))
    hold = black_hold(registers)
    result = []
    for pixel, drop in zip(pixels, drops):
        out = 0
        for color, shift in enumerate((16, 8, 0)):
            code = (pixel >> shift) & 0xFF
            out |= correct_code(code, gains[color], drop, offset[color],
                                hold) << shift
        result.append(out)
    return result


# Stimulus items

@dataclass
class Burst:
    words: list


@dataclass
class Gap:
    cycles: int


@dataclass
class VSync:
    cycles: int
    in_reset: bool = False


@dataclass
class ResetPin:
    core_cycles: int


@dataclass
class ResetPinCut:
    offset: int


@dataclass
class ResetPinAtLineStart:
    core_cycles: int


@dataclass
class StopClock:
    cycles: int


@dataclass
class ExpectIrq:
    level: int


@dataclass
class WaitIdle:
    pass


@dataclass
class End:
    pass


@dataclass
class OutputRow:
    pixels: list
    frame_start: bool
    optional: bool
    frame: int
    row: int
    end_time: int
    complete: bool = False


@dataclass
class FrameState:
    started: bool = False
    rows: int = 0
    feeds_left: list = field(default_factory=list)
    feeds_right: list = field(default_factory=list)


# Chip model

class DecoupageModel:

    def __init__(self):
        self.luts = [[None] * 256 for _ in range(3)]
        self.offsets = [None] * MAX_ROWS
        self.rows = []
        self.now = 0
        self.frame_number = 0
        self.log = []
        self.vsync_end = None
        self.power_on()

    # Reset handling

    def power_on(self):
        self.shadow = {index: 0 for index in FRAME_REGISTERS}
        self.active = dict(self.shadow)
        self.irq_enable = 0
        self.flags = [0] * 6
        self.pending_until = -1
        self.pending_from_packet = False
        self.last_burst_end = None
        self.last_burst_was_packet = False
        self.cut_offset = None
        self.datapath_reset()

    def datapath_reset(self):
        self.frame = FrameState()
        self.previous_left = []
        self.previous_right = []
        self.previous_rows = 0
        self.previous_valid = False
        self.invalidate_pending = False
        self.first_row_accepted = False
        self.voltages = None
        self.last_row_end = None
        self.previous_frame_last_row_end = None
        self.reset_until = self.now + RESET_WINDOW

    def cut_output(self):
        for row in self.rows:
            if row.complete:
                continue
            if self.now - row.end_time < OUTPUT_WINDOW:
                row.optional = True
            row.complete = True

    def reset_pin(self):
        self.cut_output()
        self.pending_until = -1
        self.power_on()
        self.flags[RX_OVERFLOW] = None
        self.flags[FORMAT_ERROR] = None

    def reset_datapath_action(self):
        self.cut_output()
        self.datapath_reset()
        self.reset_until = self.now + MIN_GAP + RESET_WINDOW
        self.flags[RX_OVERFLOW] = None

    def mbist(self):
        self.cut_output()
        self.luts = [[None] * 256 for _ in range(3)]
        self.offsets = [None] * MAX_ROWS
        self.datapath_reset()
        self.flags[RX_OVERFLOW] = None

    # Status and IRQ

    def set_flag(self, flag):
        self.flags[flag] = 1

    def irq(self):
        level = 0
        for bit in range(6):
            if not self.irq_enable >> bit & 1:
                continue
            if self.flags[bit] == 1:
                return 1
            if self.flags[bit] is None:
                level = None
        return level

    # Items

    def apply(self, item):
        if isinstance(item, Burst):
            self.burst(item.words)
        elif isinstance(item, Gap):
            self.now += item.cycles
        elif isinstance(item, VSync):
            self.vsync(item.cycles, item.in_reset)
        elif isinstance(item, ResetPin):
            self.reset_pin()
            self.now += int(item.core_cycles * CORE_TO_PIXEL) + 1
            self.reset_until = self.now + RESET_WINDOW
        elif isinstance(item, ResetPinCut):
            self.cut_offset = item.offset
        elif isinstance(item, ResetPinAtLineStart):
            self.reset_at_line_start(item.core_cycles)
        elif isinstance(item, StopClock):
            self.now += item.cycles // 2
            self.reset_pin()
            self.now += item.cycles - item.cycles // 2
            self.reset_until = self.now + RESET_WINDOW
        elif isinstance(item, ExpectIrq):
            if self.last_burst_end is not None and \
                    self.now - self.last_burst_end < IRQ_SETTLE:
                raise ModelError("EXPECT_IRQ too soon after a burst")
            level = self.irq()
            if level is None:
                raise ModelError("IRQ level not predictable here")
            if level != item.level:
                raise ModelError("IRQ is %d, not %d" % (level, item.level))
        elif isinstance(item, WaitIdle):
            if self.rows and self.rows[-1].optional:
                raise ModelError("WAIT_IDLE right after an optional row")
            for row in self.rows:
                row.complete = True
            self.now += OUTPUT_WINDOW
        elif isinstance(item, End):
            pass
        else:
            raise ModelError("unknown item %r" % (item,))

    def reset_at_line_start(self, core_cycles):
        # The last row starts on VOUT within its latency, and the reset comes with its first pixel
        last = self.rows[-1] if self.rows else None
        if last is None or last.complete or self.now - last.end_time > LINE_START_WAIT:
            raise ModelError("RESET_PIN_AT_LS without a row about to leave VOUT")
        self.now = last.end_time + LINE_START_WAIT
        self.reset_pin()
        self.now += int(core_cycles * CORE_TO_PIXEL) + 1
        self.reset_until = self.now + RESET_WINDOW

    def vsync(self, cycles, in_reset=False):
        # Refuse a VS item right after another, because VIN_VS then stays
        # high and the chip sees one edge where the model would count two
        if self.vsync_end == self.now:
            raise ModelError("VS item with no cycle of VIN_VS low since the "
                             "last one")
        self.vsync_end = self.now + cycles

        # A VS edge that the stimulus places inside a datapath reset starts no frame
        if in_reset:
            if self.now >= self.reset_until:
                raise ModelError("VS edge marked as inside a reset, but after its window")
            self.now += cycles
            return
        if self.now < self.reset_until:
            raise ModelError("VS edge inside a reset window")
        if self.frame.started:
            self.previous_left = self.frame.feeds_left
            self.previous_right = self.frame.feeds_right
            self.previous_rows = self.frame.rows
            self.previous_valid = not self.invalidate_pending
            if self.frame.rows:
                self.previous_frame_last_row_end = self.last_row_end
        else:
            self.previous_valid = False
        self.invalidate_pending = False
        self.frame = FrameState(started=True)
        self.first_row_accepted = False
        self.voltages = None
        self.frame_number += 1
        self.now += cycles

    def burst(self, words):
        length = len(words)
        if length == 0:
            raise ModelError("empty burst")
        start = self.now

        # Check blanking before the burst
        overrun = False
        if self.last_burst_end is not None:
            gap = start - self.last_burst_end
            if gap < MIN_GAP:
                pending = self.pending_from_packet and start <= self.pending_until
                if not self.last_burst_was_packet:
                    raise ModelError("gap of %d cycles between bursts" % gap)
                if not pending or gap > 4:
                    raise ModelError("gap of %d cycles after a packet" % gap)
                overrun = True

        # Cut the burst by RESET_N
        if self.cut_offset is not None:
            offset = self.cut_offset
            self.cut_offset = None
            if not 0 < offset < length:
                raise ModelError("cut offset outside the burst")
            self.now += offset
            self.reset_pin()
            self.now += length - offset
            self.reset_until = max(self.reset_until, self.now)
            self.last_burst_end = self.now
            self.last_burst_was_packet = False
            return

        uncertain = start < self.reset_until
        if not self.first_row_accepted and not uncertain:
            self.active = dict(self.shadow)
        self.now += length
        self.last_burst_end = self.now
        self.last_burst_was_packet = False
        kind = classify(length, words[0])

        if uncertain:
            if kind == "row" and not self.frame.started:
                self.flags[FORMAT_ERROR] = None
                return
            raise ModelError("a %s burst inside a reset window" % kind)

        if overrun:
            self.set_flag(PACKET_OVERRUN)
            if kind == "packet":
                self.last_burst_was_packet = True
                return
        if kind == "row":
            self.row(words, start)
        elif kind == "packet":
            self.last_burst_was_packet = True
            self.config_packet(words)
        elif kind == "length_error":
            self.set_flag(LENGTH_ERROR)
        else:
            self.set_flag(FORMAT_ERROR)

    def config_packet(self, words):
        self.pending_from_packet = False
        body = words[:-1]
        if crc16(body) != words[-1] & 0xFFFF:
            self.set_flag(CRC_ERROR)
            return
        target = (body[1] >> 16) & 0xFF
        start = body[1] & 0xFFFF
        payload = body[2:]
        indices = [start + k for k in range(len(payload))]
        if target == TARGET_REGISTERS:
            valid = all(index in REGISTER_MASKS for index in indices)
        elif target in (TARGET_LUT_RED, TARGET_LUT_GREEN, TARGET_LUT_BLUE):
            valid = indices[-1] <= 255
        elif target == TARGET_OFFSETS:
            valid = indices[-1] <= MAX_ROWS - 1
        else:
            valid = False
        if not valid:
            self.set_flag(ADDRESS_ERROR)
            return
        self.pending_from_packet = True
        self.pending_until = self.now + MIN_GAP
        for index, word in zip(indices, payload):
            self.write(target, index, word)

    def write(self, target, index, word):
        if target == TARGET_REGISTERS:
            value = word & REGISTER_MASKS[index]
            if index == ACTION:
                self.action(value)
            elif index == IRQ_ENABLE:
                self.irq_enable = value
            else:
                self.shadow[index] = value
        elif target == TARGET_OFFSETS:
            self.offsets[index] = word & 0xFFFFFF
        else:
            self.luts[target - TARGET_LUT_RED][index] = word & 0xFFFF

    def action(self, value):
        if value & ACTION_STATUS_CLEAR:
            self.flags = [0] * 6
        if value & ACTION_BANK_INVALIDATE:
            self.invalidate_pending = True
        if value & (ACTION_CORE_RESET | ACTION_PIXEL_RESET):
            self.reset_datapath_action()

    def row(self, words, start):
        if not self.frame.started:
            return
        if self.frame.rows >= MAX_ROWS:
            self.set_flag(FORMAT_ERROR)
            return
        r = self.frame.rows
        if r == 0 and self.previous_frame_last_row_end is not None:
            if start - self.previous_frame_last_row_end < VERTICAL_BLANKING:
                raise ModelError("vertical blanking too short")
        pixels = [word & 0xFFFFFF for word in words]
        estimate = estimates(pixels, self.luts)
        left, right = row_feeds(estimate)
        self.frame.feeds_left.append(left >> 1)
        self.frame.feeds_right.append(right >> 1)
        self.frame.rows += 1
        self.first_row_accepted = True
        self.last_row_end = self.now

        voltage_left, voltage_right = self.trunk(r)
        if self.active[CONTROL] & 1 and self.offsets[r] is None:
            raise ModelError("threshold offset of row %d used before it was "
                             "loaded" % r)
        out = correct_row(pixels, estimate, self.active, self.offsets[r] or 0,
                          voltage_left, voltage_right)
        self.rows.append(OutputRow(out, r == 0, False, self.frame_number, r,
                                   self.now))
        self.log.append((self.frame_number, r, voltage_left, voltage_right,
                         left, right))

    def trunk(self, r):
        if self.voltages is None:
            if self.previous_valid and self.previous_rows:
                gain = self.active[TRUNK_GAIN]
                self.voltages = (
                    trunk_voltages(self.previous_left, self.previous_rows, gain),
                    trunk_voltages(self.previous_right, self.previous_rows, gain))
            else:
                self.voltages = ([0] * MAX_ROWS, [0] * MAX_ROWS)
        return self.voltages[0][r], self.voltages[1][r]

    def run(self, items):
        for item in items:
            self.apply(item)
        return self.rows


# Case file encoding

def encode_stimulus(items):
    words = []
    for item in items:
        if isinstance(item, Burst):
            words.append((OPCODE_BURST << 24) | len(item.words))
            words += [word & 0xFFFFFF for word in item.words]
        elif isinstance(item, Gap):
            words.append((OPCODE_GAP << 24) | item.cycles)
        elif isinstance(item, VSync):
            words.append((OPCODE_VSYNC << 24) | item.cycles)
        elif isinstance(item, ResetPin):
            words.append((OPCODE_RESET_PIN << 24) | item.core_cycles)
        elif isinstance(item, ResetPinCut):
            words.append((OPCODE_RESET_PIN_CUT << 24) | item.offset)
        elif isinstance(item, ResetPinAtLineStart):
            words.append((OPCODE_RESET_PIN_AT_LS << 24) | item.core_cycles)
        elif isinstance(item, StopClock):
            words.append((OPCODE_STOP_CLOCK << 24) | item.cycles)
        elif isinstance(item, ExpectIrq):
            words.append((OPCODE_EXPECT_IRQ << 24) | item.level)
        elif isinstance(item, WaitIdle):
            words.append(OPCODE_WAIT_IDLE << 24)
        elif isinstance(item, End):
            words.append(OPCODE_END << 24)
    return words


def encode_expected(rows):
    words = []
    for row in rows:
        opcode = EXPECT_OPTIONAL if row.optional else EXPECT_REQUIRED
        words.append((opcode << 24) | int(row.frame_start))
        words += row.pixels
    words.append(OPCODE_END << 24)
    return words


def decode_stimulus(words):
    items = []
    position = 0
    while position < len(words):
        opcode = words[position] >> 24
        argument = words[position] & 0xFFFFFF
        position += 1
        if opcode == OPCODE_BURST:
            items.append(Burst(words[position:position + argument]))
            position += argument
        elif opcode == OPCODE_GAP:
            items.append(Gap(argument))
        elif opcode == OPCODE_VSYNC:
            items.append(VSync(argument))
        elif opcode == OPCODE_RESET_PIN:
            items.append(ResetPin(argument))
        elif opcode == OPCODE_RESET_PIN_CUT:
            items.append(ResetPinCut(argument))
        elif opcode == OPCODE_RESET_PIN_AT_LS:
            items.append(ResetPinAtLineStart(argument))
        elif opcode == OPCODE_STOP_CLOCK:
            items.append(StopClock(argument))
        elif opcode == OPCODE_EXPECT_IRQ:
            items.append(ExpectIrq(argument))
        elif opcode == OPCODE_WAIT_IDLE:
            items.append(WaitIdle())
        elif opcode == OPCODE_END:
            items.append(End())
            break
        else:
            raise ModelError("unknown opcode 0x%02x" % opcode)
    return items


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words
