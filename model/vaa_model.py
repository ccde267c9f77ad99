"""Bit-exact reference model of the virtual-array assembler."""

import math

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

HALF_WORDS = 1024
CHANNELS = 16
BEATS = 8

# register map
CTRL = 0x000
STATUS = 0x004
PHASE_SCALE = 0x008
DET_COUNT = 0x010
SNAP_COUNT = 0x014
OVERRUN_COUNT = 0x018
OVERRUN_TAG = 0x01C
WORD_COUNT = 0x020
COEF_BASE = 0x400
COEF_END = 0x7FC

REGISTER_RESET = {
    CTRL: 0,
    STATUS: 0x1,
    PHASE_SCALE: 4,
    DET_COUNT: 0,
    SNAP_COUNT: 0,
    OVERRUN_COUNT: 0,
    OVERRUN_TAG: 0,
    WORD_COUNT: 0,
}

WRITABLE = {CTRL: 0x1, PHASE_SCALE: 0x3FF}
READ_ONLY = (STATUS, DET_COUNT, SNAP_COUNT, OVERRUN_COUNT, OVERRUN_TAG, WORD_COUNT)


# fixed-point arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def round_even(value, shift):
    """value / 2**shift rounded to nearest, ties to even."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def negate16(value):
    return saturate16(-value)


def pack_sample(i, q):
    return ((q & MASK16) << 16) | (i & MASK16)


def unpack_sample(word32):
    return to_signed(word32, 16), to_signed(word32 >> 16, 16)


# cube layout

def cube_address(range_bin, doppler, pair):
    return ((range_bin & 3) << 9) | ((doppler & 0x3F) << 3) | (pair & 7)


def address_fields(addr):
    """(range, doppler code, pair) of an 11-bit cube address."""
    return (addr >> 9) & 3, (addr >> 3) & 0x3F, addr & 7


def half_of(addr):
    return (addr >> 10) & 1


def cube_location(addr):
    """(bank, row, half) in the planned four-bank layout."""
    range_bin, doppler, pair = address_fields(addr)
    bank = pair & 3
    row = (range_bin << 7) | (doppler << 1) | (pair >> 2)
    return bank, row, range_bin >> 1


def split_word(word):
    """The two (I, Q) samples of a cube word, channel 2*pair first."""
    return unpack_sample(word & MASK32), unpack_sample(word >> 32)


# detection

def det_fields(det_data):
    """(tag, signed doppler, range) of a det_data word."""
    return (det_data >> 8) & 0xFF, to_signed(det_data >> 2, 6), det_data & 3


def det_word(tag, doppler, range_bin):
    return ((tag & 0xFF) << 8) | ((doppler & 0x3F) << 2) | (range_bin & 3)


def det_addresses(det_data):
    _, doppler, range_bin = det_fields(det_data)
    return [cube_address(range_bin, doppler, pair) for pair in range(8)]


# rotator

def _quarter_table():
    table = []
    for k in range(256):
        exact = 32768.0 * math.sin(2.0 * math.pi * k / 1024.0) + 0.5
        code = math.floor(exact)
        # a code this close to a rounding edge would depend on libm
        assert k == 0 or abs(exact - code - 0.5) < 0.499999, k
        table.append(code)
    return table


QUARTER_TABLE = _quarter_table()


def phase_of(tx, doppler, phase_scale):
    return (tx * doppler * (phase_scale & 0x3FF)) % 1024


def sin_cos(phase):
    quadrant = (phase >> 8) & 3
    k = phase & 0xFF
    low = QUARTER_TABLE[k]
    high = QUARTER_TABLE[256 - k] if k else None
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


def rotate(i, q, phase, stats=None):
    """Multiply (I, Q) by exp(-j * 2 * pi * phase / 1024)."""
    phase &= 0x3FF
    quadrant = (phase >> 8) & 3
    if phase & 0xFF == 0:
        if quadrant == 0:
            return i, q
        if quadrant == 1:
            return q, negate16(i)
        if quadrant == 2:
            return negate16(i), negate16(q)
        return negate16(q), i
    s, c = sin_cos(phase)
    out = []
    for value in (i * c + q * s, q * c - i * s):
        rounded = round_even(value, 15)
        if stats is not None:
            if value & 0x7FFF == 0x4000:
                stats["rotator_ties"] = stats.get("rotator_ties", 0) + 1
            if saturate16(rounded) != rounded:
                stats["rotator_saturations"] = stats.get("rotator_saturations", 0) + 1
        out.append(saturate16(rounded))
    return out[0], out[1]


def rotated_samples(words, doppler, phase_scale, stats=None):
    """The 16 rotated samples of a snapshot from its eight words (pair order)."""
    samples = []
    for pair, word in enumerate(words):
        phase = phase_of(pair // 2, doppler, phase_scale)
        for i, q in split_word(word):
            samples.append(rotate(i, q, phase, stats))
    return samples


# calibration array

def _check_width(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)


def calibrate(samples, matrix, stats=None):
    """y = C x with Q2.14 coefficients, rounded and saturated per part."""
    result = []
    for row in range(CHANNELS):
        sum_i = 0
        sum_q = 0
        for column in range(CHANNELS):
            c_i, c_q = unpack_sample(matrix[row][column])
            x_i, x_q = samples[column]
            product_i = c_i * x_i - c_q * x_q
            product_q = c_i * x_q + c_q * x_i
            _check_width(product_i, 33)
            _check_width(product_q, 33)
            sum_i += product_i
            sum_q += product_q
        _check_width(sum_i, 37)
        _check_width(sum_q, 37)
        parts = []
        for value in (sum_i, sum_q):
            rounded = round_even(value, 14)
            if stats is not None:
                if value & 0x3FFF == 0x2000:
                    stats["array_ties"] = stats.get("array_ties", 0) + 1
                if saturate16(rounded) != rounded:
                    stats["array_saturations"] = stats.get("array_saturations", 0) + 1
            parts.append(saturate16(rounded))
        result.append((parts[0], parts[1]))
    return result


def output_beats(results, tag):
    """(tdata, tlast, tuser) of the eight beats of a snapshot."""
    beats = []
    for beat in range(BEATS):
        low = pack_sample(*results[2 * beat])
        high = pack_sample(*results[2 * beat + 1])
        beats.append(((high << 32) | low, beat == BEATS - 1, tag & 0xFF))
    return beats


def snapshot(words, det_data, matrix, phase_scale, stats=None):
    tag, doppler, _ = det_fields(det_data)
    samples = rotated_samples(words, doppler, phase_scale, stats)
    return output_beats(calibrate(samples, matrix, stats), tag)


# writer half tracking

class HalfState:
    def __init__(self):
        self.count = 0
        self.complete = False
        self.generation = 0


class Stamp:
    def __init__(self, det_data, half, generation, complete):
        self.det_data = det_data
        self.half = half
        self.generation = generation
        self.complete = complete
        self.overrun = not complete


class VaaModel:
    """Port-level state of the block: cube, matrix, writer, registers."""

    def __init__(self):
        self.cube = {}
        self.matrix = [[None] * CHANNELS for _ in range(CHANNELS)]
        self.stats = {}
        self.core_reset()

    # resets

    def core_reset(self):
        self.halves = [HalfState(), HalfState()]
        self.first_word = True
        self.last_half = 0
        self.ctrl = 0
        self.phase_scale = 4
        self.det_count = 0
        self.snap_count = 0
        self.overrun_count = 0
        self.overrun_tag = 0
        self.word_count = 0

    # write stream

    def write_word(self, addr, data):
        addr &= 0x7FF
        half = half_of(addr)
        state = self.halves[half]
        if self.first_word or self.last_half != half or state.complete:
            state.count = 1
            state.complete = False
            state.generation += 1
        else:
            state.count += 1
            if state.count == HALF_WORDS:
                state.complete = True
        self.first_word = False
        self.last_half = half
        self.cube[addr] = data & MASK64
        self.word_count = (self.word_count + 1) & MASK32

    # detections

    def stamp(self, det_data):
        _, _, range_bin = det_fields(det_data)
        half = range_bin >> 1
        state = self.halves[half]
        self.det_count = (self.det_count + 1) & MASK32
        return Stamp(det_data, half, state.generation, state.complete)

    def read_check(self, stamp):
        """Apply the read-time overrun rule with the writer state now."""
        state = self.halves[stamp.half]
        if not state.complete or state.generation != stamp.generation:
            stamp.overrun = True

    def words_of(self, det_data):
        words = []
        for addr in det_addresses(det_data):
            if addr not in self.cube:
                raise ValueError("cube word 0x%03x read before it was written" % addr)
            words.append(self.cube[addr])
        return words

    def expected_beats(self, det_data):
        for row in self.matrix:
            if None in row:
                raise ValueError("coefficient used before it was written")
        return snapshot(self.words_of(det_data), det_data, self.matrix, self.phase_scale, self.stats)

    def finish_snapshot(self, stamp):
        """Counters as the last beat is taken."""
        self.snap_count = (self.snap_count + 1) & MASK32
        if stamp.overrun:
            self.overrun_count = (self.overrun_count + 1) & MASK32
            self.overrun_tag = (stamp.det_data >> 8) & 0xFF

    # registers

    def status(self, idle=True):
        value = 1 if idle else 0
        if self.halves[0].complete:
            value |= 2
        if self.halves[1].complete:
            value |= 4
        if self.last_half:
            value |= 8
        return value

    def coefficient_allowed(self, idle=True):
        return (self.ctrl & 1) == 0 and idle

    def apb_read(self, addr, idle=True):
        """(prdata, pslverr) of a read."""
        addr &= 0xFFC
        if COEF_BASE <= addr <= COEF_END:
            if not self.coefficient_allowed(idle):
                return 0, True
            index = (addr - COEF_BASE) >> 2
            value = self.matrix[index >> 4][index & 15]
            return (0 if value is None else value), False
        values = {
            CTRL: self.ctrl,
            STATUS: self.status(idle),
            PHASE_SCALE: self.phase_scale,
            DET_COUNT: self.det_count,
            SNAP_COUNT: self.snap_count,
            OVERRUN_COUNT: self.overrun_count,
            OVERRUN_TAG: self.overrun_tag,
            WORD_COUNT: self.word_count,
        }
        if addr in values:
            return values[addr], False
        return 0, True

    def apb_write(self, addr, data, idle=True):
        """pslverr of a write."""
        addr &= 0xFFC
        data &= MASK32
        if COEF_BASE <= addr <= COEF_END:
            if not self.coefficient_allowed(idle):
                return True
            index = (addr - COEF_BASE) >> 2
            self.matrix[index >> 4][index & 15] = data
            return False
        if addr == CTRL:
            self.ctrl = data & WRITABLE[CTRL]
            return False
        if addr == PHASE_SCALE:
            self.phase_scale = data & WRITABLE[PHASE_SCALE]
            return False
        return True

    def set_matrix(self, matrix):
        for row in range(CHANNELS):
            for column in range(CHANNELS):
                self.matrix[row][column] = matrix[row][column] & MASK32


# stimulus data shared with the testbench

GOLDEN = 0x9E3779B97F4A7C15
STYLE_FULL = 0
STYLE_EXTREME = 1
STYLE_SMALL = 2
STYLE_TIES = 3
STYLE_LARGE = 4

_EXTREME = {0: 0x8000, 1: 0x7FFF, 2: 0x8001, 3: 0x8000, 4: 0xFFFF}
_TIES = [0x4000, 0xC000, 0x2000, 0xE000, 0x0001, 0x8000, 0x7FFF, 0x0000]
# at most 23170, so a rotation never saturates and one table LSB moves I' or Q' by over 0.5
_LARGE = [23170, -23170, 20001, -20001, 22000, -22001, 17001, -17001]


def mix64(z):
    z &= MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def styled_lane(lane, style):
    if style == STYLE_EXTREME:
        return _EXTREME.get(lane & 7, lane)
    if style == STYLE_SMALL:
        return (to_signed(lane, 16) >> 3) & MASK16
    if style == STYLE_TIES:
        return _TIES[lane & 7]
    if style == STYLE_LARGE:
        return _LARGE[lane & 7] & MASK16
    return lane


def stimulus_word(seed, index, style):
    """64-bit word number index of a pass (the testbench has the same hash)."""
    z = mix64((((seed & MASK32) << 16) | (index & MASK16)) + GOLDEN)
    word = 0
    for lane in range(4):
        word |= styled_lane((z >> (16 * lane)) & MASK16, style) << (16 * lane)
    return word


def rotate_left10(value, amount):
    value &= 0x3FF
    amount %= 10
    return ((value << amount) | (value >> (10 - amount))) & 0x3FF if amount else value


def pass_address(half, index, multiplier, offset, period, rotation):
    local = ((index % period) * multiplier + offset) & 0x3FF
    return (half << 10) | rotate_left10(local, rotation)
