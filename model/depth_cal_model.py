POLY_DEGREE = 3

GRID_ROWS = 31
GRID_COLUMNS = 41
ROW_WORDS = 11
GRID_WORDS = 512
COEF_WORDS = 256

CTRL_RESET = 0xF
GAIN_ONE = 32768
SAMPLE_MAX = 4095
AMPLITUDE_MAX = 4095
AMPLITUDE_SCALE = 39797

CORDIC_ANGLES = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                 163, 81, 41, 20, 10, 5, 3, 1)

# CONFIGURATION TARGETS
TARGET_CTRL = 0
TARGET_COEF = 7
MAP_GAIN = 0
MAP_OFFSET = 1
MAP_DELAY = 2


def grid_target(map_index, freq):
    return 1 + 2 * map_index + freq


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def row_points(words, row):
    """Points 0 to 40 of one grid row, as unsigned 16-bit values."""
    data = bytearray()
    for word in words[ROW_WORDS * row:ROW_WORDS * row + ROW_WORDS]:
        data += word.to_bytes(4, "little")
    points = [data[0] | data[1] << 8]
    for i in range(1, GRID_COLUMNS):
        points.append((points[-1] + signed(data[i + 1], 8)) & 0xFFFF)
    return points


def pack_row(anchor, deltas, spare=0):
    """Eleven words of a grid row from its anchor and 40 deltas."""
    assert len(deltas) == GRID_COLUMNS - 1
    data = bytearray((anchor & 0xFFFF).to_bytes(2, "little"))
    for delta in deltas:
        assert -128 <= delta <= 127
        data.append(delta & 0xFF)
    data += (spare & 0xFFFF).to_bytes(2, "little")
    return [int.from_bytes(data[4 * k:4 * k + 4], "little") for k in range(ROW_WORDS)]


def grid_position(x, y):
    gx = min(x >> 4, GRID_COLUMNS - 1)
    fx = x & 15 if x < 16 * (GRID_COLUMNS - 1) else 0
    gy = min(y >> 4, GRID_ROWS - 1)
    fy = y & 15 if y < 16 * (GRID_ROWS - 1) else 0
    return gx, fx, gy, fy


def grid_rows(y):
    gy = min(y >> 4, GRID_ROWS - 1)
    return gy, min(gy + 1, GRID_ROWS - 1)


def interpolate(words, x, y, is_signed):
    gx, fx, gy, fy = grid_position(x, y)
    gx1 = min(gx + 1, GRID_COLUMNS - 1)
    gy1 = min(gy + 1, GRID_ROWS - 1)
    upper = row_points(words, gy)
    lower = row_points(words, gy1)
    if is_signed:
        upper = [signed(p, 16) for p in upper]
        lower = [signed(p, 16) for p in lower]
    a = upper[gx] * (16 - fx) + upper[gx1] * fx
    b = lower[gx] * (16 - fx) + lower[gx1] * fx
    return (a * (16 - fy) + b * fy + 128) >> 8


def cordic(i_value, q_value):
    """Phase (2^-16 turn) and unscaled amplitude of the vector (I, Q)."""
    if i_value == 0 and q_value == 0:
        return 0, 0
    if i_value < 0:
        x, y, z = -4 * i_value, -4 * q_value, 1 << 17
    else:
        x, y, z = 4 * i_value, 4 * q_value, 0
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        z &= (1 << 18) - 1
        assert -(1 << 18) <= x < (1 << 18) and -(1 << 18) <= y < (1 << 18)
    phase = ((z + 2) >> 2) & 0xFFFF
    amplitude = (x * AMPLITUDE_SCALE + (1 << 17)) >> 18
    return phase, amplitude


def horner(coefs, u):
    acc = coefs[-1]
    for coef in reversed(coefs[:-1]):
        acc = (acc * u + coef * 65536 + 32768) >> 16
        assert -(1 << 18) <= acc < (1 << 18)
    return acc


def coef_address(freq, bin_index, word):
    return freq << 7 | bin_index << 2 | word


def bin_coefficients(memory, freq, bin_index, degree):
    coefs = []
    for k in range(degree + 1):
        word = memory[coef_address(freq, bin_index, k >> 1)]
        coefs.append(signed(word >> (16 * (k & 1)), 16))
    return coefs


def interpolate_coefficients(memory, freq, reading, degree):
    bin_index = reading >> 7
    fraction = reading & 127
    low = bin_coefficients(memory, freq, bin_index, degree)
    if bin_index == 31:
        return low
    high = bin_coefficients(memory, freq, bin_index + 1, degree)
    return [c0 + (((c1 - c0) * fraction + 64) >> 7) for c0, c1 in zip(low, high)]


def pixel_word(samples, gain, offset, delay, coefs, uncorrected, freq):
    """Output tdata of one pixel and whether its amplitude saturated."""
    s0, s1, s2, s3 = samples
    gs1 = (gain * s1 + 16384) >> 15
    gs3 = (gain * s3 + 16384) >> 15
    phase, amplitude = cordic(s0 - gs1, s2 - gs3)
    pc = (phase - offset - delay) & 0xFFFF
    q = (pc - horner(coefs, pc)) & 0xFFFF
    saturated = amplitude > AMPLITUDE_MAX or SAMPLE_MAX in samples
    amplitude = min(amplitude, AMPLITUDE_MAX)
    confidence = int(saturated) << 4 | int(uncorrected) << 3 | amplitude >> 9
    return q >> 2 | amplitude << 14 | confidence << 26 | freq << 31


class Output:
    __slots__ = ("data", "sof", "last", "dynamic")

    def __init__(self, data, sof, last, dynamic=False):
        self.data = data
        self.sof = sof
        self.last = last
        self.dynamic = dynamic


class StimulusError(Exception):
    """A stimulus whose outcome the specification leaves open."""


class DepthCal:
    """State of the block as seen at its ports, one accepted beat at a time.

    Coefficient sets become ready at settle points (a reading or an idle wait
    long enough for an interpolation to complete), which the stimulus marks.
    A start of subframe while an interpolation may still be running is only
    allowed when it follows the start of that interpolation closely enough
    that the set cannot be complete yet (prompt)."""

    def __init__(self, degree=POLY_DEGREE):
        self.degree = degree
        self.grid = [[0] * GRID_WORDS for _ in range(6)]
        self.coef_memory = [0] * COEF_WORDS
        self.reset_core()

    # RESET
    def reset_core(self):
        self.ctrl = CTRL_RESET
        self.started = False
        self.freq = 0
        self.x = 0
        self.y = 0
        self.after_last = False
        self.in_line = False
        self.active = [self.zero_set(), self.zero_set()]
        self.loaded = [False, False]
        self.pending = [None, None]
        self.running = False
        self.latest = None
        self.blocked = False
        self.uncertain = False
        self.packet_wrote_coef = False

    def zero_set(self):
        return [0] * (self.degree + 1)

    # COEFFICIENT SETS
    def coefficient_sets(self, reading):
        return [interpolate_coefficients(self.coef_memory, f, reading, self.degree) for f in (0, 1)]

    def take_reading(self, value):
        """A reading acknowledged and its interpolation complete."""
        self.latest = value
        self.blocked = False
        self.uncertain = False
        self.pending = [(coefs, True) for coefs in self.coefficient_sets(value)]
        self.running = False

    def take_reading_maybe(self, value, dynamic):
        """A reading that a core reset may have cleared. With dynamic set its
        sets must be zero, so that only the uncorrected bit depends on it and
        the bench tells that bit from the request level at the release.
        Otherwise nothing may depend on it until the next reading."""
        sets = self.coefficient_sets(value)
        self.latest = None
        self.running = False
        self.uncertain = True
        if dynamic:
            if any(any(coefs) for coefs in sets):
                raise StimulusError("an uncertain reading needs zero coefficient sets")
            self.pending = [(coefs, "dynamic") for coefs in sets]
        else:
            self.pending = [None, None]
            self.blocked = True

    def settle(self):
        if self.running:
            self.pending = [(coefs, True) for coefs in self.coefficient_sets(self.latest)]
            self.running = False

    # BEATS
    def current_rows(self):
        """Grid rows of the running line, or None between lines."""
        if not (self.started and self.in_line):
            return None
        return grid_rows(self.y)

    def config(self, data, last):
        target = data >> 60
        address = (data >> 32) & 0x1FF
        word = data & 0xFFFFFFFF
        if target == TARGET_CTRL:
            if address == 0:
                self.ctrl = word & 0xF
        elif target < TARGET_COEF:
            memory = self.grid[target - 1]
            freq = (target - 1) & 1
            rows = self.current_rows()
            if rows and freq == self.freq and address // ROW_WORDS in rows and memory[address] != word:
                raise StimulusError(f"grid write to a row of the running line (target {target}, address {address})")
            memory[address] = word
        elif target == TARGET_COEF:
            if address >= COEF_WORDS:
                raise StimulusError("coefficient address out of range")
            if self.uncertain:
                raise StimulusError("coefficient write while the latest reading is uncertain")
            self.coef_memory[address] = word
            self.pending = [None, None]
            self.running = False
            self.packet_wrote_coef = True
        if last:
            if self.packet_wrote_coef and self.latest is not None:
                self.running = True
            self.packet_wrote_coef = False

    def pixel(self, data, user, last, prompt=False):
        samples = [(data >> (16 * k)) & 0xFFF for k in range(4)]
        if user & 1:
            self.start_subframe((user >> 1) & 1, prompt)
        elif not self.started:
            return None
        elif self.after_last:
            self.x = 0
            self.y = min(self.y + 1, 1023)
        else:
            self.x = min(self.x + 1, 2047)
        self.after_last = bool(last)
        self.in_line = not last

        ctrl = self.ctrl
        freq = self.freq
        gain = interpolate(self.grid[grid_target(MAP_GAIN, freq) - 1], self.x, self.y, False) if ctrl & 1 else GAIN_ONE
        offset = interpolate(self.grid[grid_target(MAP_OFFSET, freq) - 1], self.x, self.y, True) if ctrl & 2 else 0
        delay = interpolate(self.grid[grid_target(MAP_DELAY, freq) - 1], self.x, self.y, True) if ctrl & 4 else 0
        dynamic = False
        if ctrl & 8:
            coefs = self.active[freq]
            uncorrected = self.loaded[freq] is False
            dynamic = self.loaded[freq] == "dynamic"
        else:
            coefs = self.zero_set()
            uncorrected = True
        word = pixel_word(samples, gain, offset, delay, coefs, uncorrected, freq)
        return Output(word, user & 1, int(bool(last)), dynamic)

    def start_subframe(self, freq, prompt):
        if self.running and not prompt:
            raise StimulusError("start of subframe while an interpolation may be completing")
        if self.blocked:
            raise StimulusError("start of subframe while the latest reading is uncertain")
        self.started = True
        self.freq = freq
        self.x = 0
        self.y = 0
        if self.pending[freq] is not None:
            self.active[freq], self.loaded[freq] = self.pending[freq]
            self.pending[freq] = None

    def beat(self, data, user, last, prompt=False):
        """One accepted input beat; returns its Output or None."""
        if user & 4:
            self.config(data, last)
            return None
        return self.pixel(data, user, last, prompt)
