# =============================================================================
# xte_model.py : bit-exact reference model of the estimator
# =============================================================================
"""Bit-exact reference model of XTE.

Every width and rounding of the block is defined here. Intermediate values
are checked against the widths the hardware gives them, so a value that does
not fit raises WidthError instead of wrapping.
"""

from dataclasses import dataclass, field

from tables import TWIDDLE_SCALE, cosine, sine, twiddle_cosine, twiddle_sine

# =============================================================================
# Sizes and widths
# =============================================================================
PATHS          = 32
LINES          = 32
TONES          = 2048
DECIMATION     = 64
POINTS         = TONES // DECIMATION
CANDIDATES     = 64
PILOT_LENGTH   = 32
COUNT_MODULO   = 256

ERROR_BITS     = 12
ACC_BITS       = 24
DEROTATED_BITS = 26
INTERP_BITS    = 32
SCORE_BITS     = 32
PHASE_BITS     = 18
ANGLE_SHIFT    = 8
OUTPUT_BITS    = 16
ROTATE_SHIFT   = 19
DROPPED_MAX    = 0xFFFF

# =============================================================================
# Register map
# =============================================================================
ADDR_ID        = 0x000
ADDR_CTRL      = 0x004
ADDR_CMD       = 0x008
ADDR_STATUS    = 0x00C
ADDR_DROPPED   = 0x010
ADDR_PARAM     = 0x014
ADDR_PATH      = 0x100
ADDR_PILOT     = 0x200
ADDR_RESULT    = 0x400

CHIP_PLUS      = 0b01
CHIP_MINUS     = 0b10
CHIP_ZERO      = 0b00
CHIP_ZERO_ALT  = 0b11


class WidthError(ArithmeticError):
    pass


# =============================================================================
# Integer helpers
# =============================================================================
def check_signed(value, bits, name):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise WidthError(f"{name} = {value} does not fit {bits} bits signed")
    return value


def check_unsigned(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise WidthError(f"{name} = {value} does not fit {bits} bits unsigned")
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    """Divide by 2**shift, rounding to nearest with ties away from zero."""
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def chip_value(code):
    return {CHIP_PLUS: 1, CHIP_MINUS: -1}.get(code & 0b11, 0)


# =============================================================================
# Configuration registers
# =============================================================================
@dataclass
class Config:
    acc_periods: int = 1
    out_shift:   int = 0
    irq_enable:  bool = True
    victim:      list = field(default_factory=lambda: [0] * PATHS)
    enable:      list = field(default_factory=lambda: [False] * PATHS)
    pilot_codes: list = field(default_factory=lambda: [[CHIP_ZERO] * PILOT_LENGTH for _ in range(PATHS)])

    def chip(self, path, index):
        return chip_value(self.pilot_codes[path][index % PILOT_LENGTH])

    def enable_mask(self):
        return sum(1 << path for path in range(PATHS) if self.enable[path])

    def ctrl_word(self):
        check_unsigned(self.out_shift, 4, "out_shift")
        if not 1 <= self.acc_periods <= 127:
            raise ValueError(f"acc_periods {self.acc_periods} outside 1 to 127")
        return self.out_shift | (self.acc_periods << 8) | (int(self.irq_enable) << 16)

    def path_word(self, path):
        check_unsigned(self.victim[path], 5, "victim")
        return self.victim[path] | (int(self.enable[path]) << 8)

    def pilot_words(self, path):
        codes = self.pilot_codes[path]
        low = sum((codes[chip] & 0b11) << (2 * chip) for chip in range(16))
        high = sum((codes[16 + chip] & 0b11) << (2 * chip) for chip in range(16))
        return low, high

    def register_writes(self):
        writes = [(ADDR_CTRL, self.ctrl_word())]
        writes += [(ADDR_PATH + 4 * path, self.path_word(path)) for path in range(PATHS)]
        for path in range(PATHS):
            low, high = self.pilot_words(path)
            writes += [(ADDR_PILOT + 8 * path, low), (ADDR_PILOT + 8 * path + 4, high)]
        return writes


# =============================================================================
# West samples
# =============================================================================
@dataclass(frozen=True)
class Sample:
    count:    int
    tone:     int
    line:     int
    error_re: int
    error_im: int

    def word(self):
        check_unsigned(self.count, 8, "count")
        check_unsigned(self.tone, 11, "tone")
        check_unsigned(self.line, 5, "line")
        check_signed(self.error_re, ERROR_BITS, "error_re")
        check_signed(self.error_im, ERROR_BITS, "error_im")
        return ((self.count << 40) | (self.tone << 29) | (self.line << 24)
                | ((self.error_im & 0xFFF) << 12) | (self.error_re & 0xFFF))

    @classmethod
    def from_word(cls, word):
        return cls(count=(word >> 40) & 0xFF,
                   tone=(word >> 29) & 0x7FF,
                   line=(word >> 24) & 0x1F,
                   error_re=to_signed(word, ERROR_BITS),
                   error_im=to_signed(word >> 12, ERROR_BITS))


# =============================================================================
# Ingest and accumulation window
# =============================================================================
IDLE, ARMED, ACCUMULATING = "idle", "armed", "accumulating"


class Ingest:
    def __init__(self):
        self.state = IDLE
        self.dropped = 0
        self.acc_done = False
        self.clear()

    def clear(self):
        self.accumulators = [[(0, 0)] * POINTS for _ in range(PATHS)]

    def start(self, acc_periods):
        self.state = ARMED
        self.bound = PILOT_LENGTH * acc_periods
        self.relative = 0
        self.previous = 0

    def drop(self):
        self.dropped = min(self.dropped + 1, DROPPED_MAX)

    def push(self, config, sample):
        """Take one west sample and return the path slots it was added into."""
        if self.state == ARMED:
            if sample.count % PILOT_LENGTH != 0:
                self.drop()
                return []
            self.state = ACCUMULATING
            self.relative = 0
        elif self.state == ACCUMULATING:
            self.relative += (sample.count - self.previous) % COUNT_MODULO
        else:
            self.drop()
            return []
        self.previous = sample.count

        # The closing sample belongs to no window, so it is dropped and counted.
        if self.relative >= self.bound:
            self.state = IDLE
            self.acc_done = True
            self.drop()
            return []

        return self.accumulate(config, sample)

    def accumulate(self, config, sample):
        if sample.tone % DECIMATION != 0:
            return []
        point = sample.tone // DECIMATION
        used = []
        for path in range(PATHS):
            chip = config.chip(path, sample.count)
            if not config.enable[path] or config.victim[path] != sample.line or chip == 0:
                continue
            re, im = self.accumulators[path][point]
            re = check_signed(re + chip * sample.error_re, ACC_BITS, f"accumulator re of path {path}")
            im = check_signed(im + chip * sample.error_im, ACC_BITS, f"accumulator im of path {path}")
            self.accumulators[path][point] = (re, im)
            used.append(path)
        return used


# =============================================================================
# Delay search
# =============================================================================
@dataclass(frozen=True)
class SearchResult:
    delay:      int
    score:      int
    phase_step: int
    derotated:  tuple

    def word(self):
        return (self.phase_step << 38) | (self.score << 6) | self.delay


def twiddle(index):
    return twiddle_cosine(index), twiddle_sine(index)


def derotate(accumulator, index):
    re, im = accumulator
    check_signed(re, ACC_BITS, "accumulator re")
    check_signed(im, ACC_BITS, "accumulator im")
    cos, sin = twiddle(index)
    b_re = (re * cos - im * sin) // TWIDDLE_SCALE
    b_im = (re * sin + im * cos) // TWIDDLE_SCALE
    return (check_signed(b_re, DEROTATED_BITS, "B re"),
            check_signed(b_im, DEROTATED_BITS, "B im"))


def derotate_path(accumulators, delay):
    return tuple(derotate(accumulators[point], (delay * point) % CANDIDATES) for point in range(POINTS))


def candidate_score(accumulators, delay):
    derotated = derotate_path(accumulators, delay)
    sum_re = sum(value[0] for value in derotated)
    sum_im = sum(value[1] for value in derotated)
    return check_unsigned(abs(sum_re) + abs(sum_im), SCORE_BITS, "score")


def candidate_scores(accumulators):
    return [candidate_score(accumulators, delay) for delay in range(CANDIDATES)]


def search(accumulators):
    best_delay, best_score = 0, -1
    for delay, score in enumerate(candidate_scores(accumulators)):
        if score > best_score:
            best_delay, best_score = delay, score
    phase_step = (-DECIMATION * best_delay) % (1 << PHASE_BITS)
    return SearchResult(best_delay, best_score, phase_step, derotate_path(accumulators, best_delay))


# =============================================================================
# Interpolation
# =============================================================================
def interpolate(derotated, tone):
    point, offset = divmod(tone, DECIMATION)
    base = derotated[point]
    if point < POINTS - 1:
        following = derotated[point + 1]
        step = (following[0] - base[0], following[1] - base[1])
    else:
        step = (0, 0)
    v_re = DECIMATION * base[0] + offset * step[0]
    v_im = DECIMATION * base[1] + offset * step[1]
    return (check_signed(v_re, INTERP_BITS, "V re"),
            check_signed(v_im, INTERP_BITS, "V im"))


# =============================================================================
# Rotation and output
# =============================================================================
def angle_index(tone, phase_step):
    return ((tone * phase_step) % (1 << PHASE_BITS)) >> ANGLE_SHIFT


def phasor(index):
    return cosine(index), sine(index)


def rotate(value, tone, phase_step):
    """Full-precision product R of V and the rotator phasor at this tone."""
    cos, sin = phasor(angle_index(tone, phase_step))
    v_re, v_im = value
    return v_re * cos - v_im * sin, v_re * sin + v_im * cos


def output_component(product, out_shift):
    return saturate(round_shift(product, ROTATE_SHIFT + out_shift), OUTPUT_BITS)


def coefficient(derotated, tone, phase_step, out_shift):
    r_re, r_im = rotate(interpolate(derotated, tone), tone, phase_step)
    return output_component(r_re, out_shift), output_component(r_im, out_shift)


def east_word(path, tone, re, im):
    last = int(tone == TONES - 1)
    return (last << 48) | (path << 43) | (tone << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF)


# =============================================================================
# Whole job
# =============================================================================
@dataclass
class Outcome:
    accumulators: list
    dropped:      int
    acc_done:     bool
    searches:     dict
    results:      list
    beats:        list


def estimate(accumulators, enable, out_shift):
    searches, beats = {}, []
    results = [0] * PATHS
    for path in range(PATHS):
        if not enable[path]:
            continue
        found = search(accumulators[path])
        searches[path] = found
        results[path] = found.word()
        for tone in range(TONES):
            re, im = coefficient(found.derotated, tone, found.phase_step, out_shift)
            beats.append(east_word(path, tone, re, im))
    return searches, results, beats


def run_job(config, samples):
    """clear, start_acc, the west samples, then start_est with the same config."""
    ingest = Ingest()
    ingest.start(config.acc_periods)
    for sample in samples:
        ingest.push(config, sample)
    searches, results, beats = estimate(ingest.accumulators, config.enable, config.out_shift)
    return Outcome(ingest.accumulators, ingest.dropped, ingest.acc_done, searches, results, beats)
