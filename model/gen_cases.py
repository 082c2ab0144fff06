#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : test vectors for the top-level testbench
# =============================================================================
"""Write every test case into tests/cases/<case>/, or under the folder given."""

import random
import sys
from collections import Counter
from pathlib import Path

import xte_model as model
from tables import cosine, sine

REPOSITORY = Path(__file__).resolve().parent.parent
DECIMATED  = [model.DECIMATION * point for point in range(model.POINTS)]

# Cycle costs for the simulation budget
CLEAR_CYCLES = 256
PATH_CYCLES  = 2100
RMW_CYCLES   = 2


# =============================================================================
# Stimulus helpers
# =============================================================================
def walsh_codes(row):
    """Row of the 32 x 32 Walsh-Hadamard matrix as pilot chip codes."""
    return [model.CHIP_MINUS if bin(row & index).count("1") % 2 else model.CHIP_PLUS
            for index in range(model.PILOT_LENGTH)]


def channel_response(taps):
    """Coupling at the decimated tones for taps of (gain, delay, phase in 1/1024 turn)."""
    response = []
    for point in range(model.POINTS):
        re = im = 0
        for gain, delay, phase in taps:
            # Delay d turns tone t by -d t / 4096 of a turn, -d t / 4 in table steps.
            index = phase - delay * point * model.DECIMATION // 4
            re += model.round_shift(gain * cosine(index), 13)
            im += model.round_shift(gain * sine(index), 13)
        response.append((re, im))
    return response


def clamp_error(value):
    return model.saturate(value, model.ERROR_BITS)


def spread(total, parts):
    """Split total into parts integers that differ by at most one."""
    quotient, remainder = divmod(total, parts)
    return [quotient + 1] * remainder + [quotient] * (parts - remainder)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.config = model.Config()
        self.responses = {}
        self.samples = []
        self.auto_shift = False

    def add_path(self, slot, victim, codes, taps=None, enable=True):
        self.config.victim[slot] = victim
        self.config.enable[slot] = enable
        self.config.pilot_codes[slot] = list(codes)
        if taps:
            self.responses[slot] = channel_response(taps)

    def error(self, count, point, line, noise):
        re = self.rng.randint(-noise, noise) if noise else 0
        im = self.rng.randint(-noise, noise) if noise else 0
        for slot, response in self.responses.items():
            if self.config.victim[slot] == line:
                chip = self.config.chip(slot, count)
                re += chip * response[point][0]
                im += chip * response[point][1]
        return clamp_error(re), clamp_error(im)

    def random_error(self, magnitude=2047):
        return self.rng.randint(-magnitude, magnitude), self.rng.randint(-magnitude, magnitude)

    def send(self, count, tone, line, error):
        self.samples.append(model.Sample(count % model.COUNT_MODULO, tone, line, error[0], error[1]))

    def symbol(self, count, lines, noise, tones=DECIMATED, shuffle=False):
        batch = [(tone, line) for tone in tones for line in lines]
        if shuffle:
            self.rng.shuffle(batch)
        for tone, line in batch:
            self.send(count, tone, line, self.error(count, tone // model.DECIMATION, line, noise))

    def run(self):
        return model.run_job(self.config, self.samples)


# =============================================================================
# Output scaling
# =============================================================================
def peak_product(outcome):
    peak = 0
    for found in outcome.searches.values():
        for tone in range(model.TONES):
            value = model.interpolate(found.derotated, tone)
            r_re, r_im = model.rotate(value, tone, found.phase_step)
            peak = max(peak, abs(r_re), abs(r_im))
    return peak


def fit_out_shift(case):
    """Smallest out_shift that keeps every coefficient inside 16 bits."""
    peak = peak_product(case.run())
    for shift in range(16):
        if model.round_shift(peak, model.ROTATE_SHIFT + shift) <= 32767:
            return shift
    return 15


# =============================================================================
# Cases
# =============================================================================
def case_basic():
    case = Case("basic", 1101)
    case.auto_shift = True
    codes_0 = walsh_codes(5)
    codes_0[12] = model.CHIP_ZERO_ALT
    codes_5 = walsh_codes(9)
    codes_5[7] = model.CHIP_ZERO
    codes_5[20] = model.CHIP_ZERO
    case.add_path(0, 3, codes_0, [(820, 11, 100), (90, 14, 600)])
    case.add_path(1, 3, walsh_codes(22), [(640, 37, 900), (70, 39, 40)])
    case.add_path(2, 3, walsh_codes(6), enable=False)
    case.add_path(5, 17, codes_5, [(900, 58, 300), (110, 60, 750)])

    # Symbols ahead of the window, from mid-period count 27
    for count in range(27, 32):
        case.symbol(count, [3, 17], 30, tones=DECIMATED[::4])

    for count in range(32, 64):
        case.symbol(count, [3, 17], 30, shuffle=True)
        for tone in case.rng.sample(range(model.TONES), 4):
            case.send(count, tone | 1, case.rng.choice([3, 17]), case.random_error())
        for tone in case.rng.sample(DECIMATED, 3):
            case.send(count, tone, 9, case.random_error())

    case.send(64, 0, 3, case.error(64, 0, 3, 30))
    return case


def case_sustained():
    case = Case("sustained", 2202)
    case.auto_shift = True
    case.add_path(4,  2,  walsh_codes(3),  [(700, 5, 0), (60, 8, 200)])
    case.add_path(8,  2,  walsh_codes(12), [(520, 29, 350)])
    case.add_path(12, 19, walsh_codes(17), [(880, 44, 700)])
    case.add_path(13, 2,  walsh_codes(25), [(610, 63, 120), (80, 1, 500)])
    case.add_path(22, 19, walsh_codes(30), [(450, 17, 950)])
    case.add_path(31, 26, walsh_codes(8),  [(760, 52, 430)])
    for count in range(64, 96):
        case.symbol(count, [2, 19, 26], 25)
    case.send(96, 0, 2, case.error(96, 0, 2, 25))
    return case


def case_multi():
    case = Case("multi", 3303)
    case.auto_shift = True
    case.config.acc_periods = 2
    slots = [1, 5, 9, 13, 17, 21, 25, 29, 0, 6, 11]
    for row, slot in enumerate(slots, start=1):
        gain = case.rng.randint(220, 340)
        delay = case.rng.randrange(model.CANDIDATES)
        case.add_path(slot, 14, walsh_codes(row), [(gain, delay, case.rng.randrange(1024))])

    # The count wraps past 255, and symbols 240, 241, 255, 0 and 31 are never sent.
    for count in range(216, 224):
        case.symbol(count, [14], 20, tones=DECIMATED[::8])
    window = list(range(224, 240)) + list(range(242, 255)) + list(range(257, 287))
    for count in window:
        case.symbol(count, [14], 20)

    # The window closes on a step from r = 62 to r = 67, past the bound of 64.
    case.send(35, 64, 14, case.error(35, 1, 14, 20))
    return case


def case_backtoback():
    case = Case("backtoback", 4404)
    case.config.out_shift = 15
    case.add_path(2,  7, walsh_codes(3),  [(500, 21, 0)])
    case.add_path(6,  7, walsh_codes(9),  [(430, 48, 250)])
    case.add_path(3,  7, walsh_codes(12), [(380, 3, 800)])
    case.add_path(10, 8, walsh_codes(0),  [(550, 33, 500)])

    for count in range(32):
        case.symbol(count, [7], 15)
        case.symbol(count, [8], 15, tones=DECIMATED[:-1])

        # Same word many times in a row
        for _ in range(6):
            case.send(count, 19 * 64, 7, case.random_error())

        # Two words of one bank, alternating
        for _ in range(3):
            case.send(count, 10 * 64, 7, case.random_error())
            case.send(count, 10 * 64, 8, case.random_error())

        # Drive one accumulator word of path 10 to the ends of its 24 bits:
        # 4,096 samples of (2047, -2048) reach 8,384,512 and -8,388,608.
        for _ in range(128):
            case.send(count, 31 * 64, 8, (2047, -2048))

    case.send(32, 0, 7, case.error(32, 0, 7, 15))
    return case


def case_ties():
    case = Case("ties", 5505)

    # No coupling at all: all 64 candidates score zero.
    zero_codes = [model.CHIP_ZERO, model.CHIP_ZERO_ALT] * 16
    case.add_path(0, 21, zero_codes)
    case.add_path(9, 30, walsh_codes(7))

    # Only even decimated tones on line 21, so delay d and d + 32 score the same.
    case.add_path(3, 21, walsh_codes(5), [(700, 45, 300)])

    # Accumulators chosen so that candidates 8 and 9 tie for the best score.
    case.add_path(6, 22, walsh_codes(0))
    adjacent = {0: (100, 100), 1: (899, -43)}

    # Delay 0 with odd steps between points: coefficients land on x.5 in both signs.
    case.add_path(13, 23, walsh_codes(0))
    rounding = {point: (1000 + case.rng.randint(-40, 40), -1000 + case.rng.randint(-40, 40))
                for point in range(model.POINTS)}

    crafted = [(22, adjacent), (23, rounding)]
    shares = {(line, point): (spread(value[0], 32), spread(value[1], 32))
              for line, targets in crafted for point, value in targets.items()}

    for count in range(128, 160):
        case.symbol(count, [21], 20, tones=DECIMATED[::2])
        for (line, point), (shares_re, shares_im) in shares.items():
            symbol = count - 128
            case.send(count, point * model.DECIMATION, line, (shares_re[symbol], shares_im[symbol]))
        for tone in case.rng.sample(DECIMATED[1::2], 4):
            case.send(count, tone, 12, case.random_error())
    case.send(160, 0, 21, case.error(160, 0, 21, 20))
    return case


def case_saturate():
    case = Case("saturate", 6606)
    case.add_path(1,  4, walsh_codes(4),  [(1900, 9, 0)])
    case.add_path(2,  5, walsh_codes(13), [(2000, 50, 512)])
    case.add_path(12, 6, walsh_codes(27), [(1800, 26, 200), (300, 27, 900)])
    for count in range(0, 32):
        case.symbol(count, [4, 5, 6], 400)
    case.send(32, 64, 4, case.error(32, 1, 4, 400))
    return case


def case_window():
    case = Case("window", 7707)
    case.config.acc_periods = 2
    case.add_path(2, 11, walsh_codes(1), [(10, 20, 0)])
    case.add_path(7, 11, walsh_codes(2), [(300, 45, 0)])

    # Samples ahead of the window carry large random errors, so any of them
    # taken into the window shows at once in path 2.
    for count in range(5, 32):
        for tone in DECIMATED:
            case.send(count, tone, 11, case.random_error())

    for count in range(32, 96):
        case.symbol(count, [11], 0)
    case.send(96, 0, 11, case.random_error())
    return case


def case_empty():
    case = Case("empty", 8808)
    case.add_path(4, 1, walsh_codes(2), enable=False)
    for count in range(30, 64):
        for tone in (0, 640):
            case.send(count, tone, 1, case.random_error())
    case.send(64, 0, 1, case.random_error())
    return case


CASES = [case_basic, case_sustained, case_multi, case_backtoback,
         case_ties, case_saturate, case_window, case_empty]


# =============================================================================
# Case checks
# =============================================================================
def coefficients(outcome, slot):
    for word in outcome.beats:
        if (word >> 43) & 0x1F == slot:
            yield model.to_signed(word, 16), model.to_signed(word >> 16, 16)


def check_case(case, outcome):
    name = case.name
    values = [value for word in outcome.beats
              for value in (model.to_signed(word, 16), model.to_signed(word >> 16, 16))]
    if not outcome.acc_done:
        raise AssertionError(f"{name}: the window never closes")

    if name in ("basic", "sustained", "multi"):
        peak = max(abs(value) for value in values)
        if not 16384 <= peak <= 32767 or -32768 in values:
            raise AssertionError(f"{name}: peak coefficient {peak} does not fill 16 bits")

    if name == "ties":
        scores = model.candidate_scores(outcome.accumulators[3])
        if scores[13] != scores[45] or outcome.searches[3].delay != 13:
            raise AssertionError("ties: delays 13 and 45 do not tie")
        scores = model.candidate_scores(outcome.accumulators[6])
        best = max(scores)
        if [delay for delay in range(64) if scores[delay] == best] != [8, 9]:
            raise AssertionError("ties: delays 8 and 9 do not tie")
        for slot in (0, 9):
            if outcome.results[slot] != 0:
                raise AssertionError(f"ties: path {slot} is not all zero")
        found = outcome.searches[13]
        halves = Counter()
        for tone in range(model.TONES):
            for component in model.interpolate(found.derotated, tone):
                if component % 64 == 32:
                    halves[component > 0] += 1
        if found.delay != 0 or not halves[True] or not halves[False]:
            raise AssertionError("ties: path 13 has no rounding ties in both signs")

    if name == "saturate":
        if 32767 not in values or -32768 not in values:
            raise AssertionError("saturate: coefficients do not saturate both ways")
        errors = {sample.error_re for sample in case.samples} | {sample.error_im for sample in case.samples}
        if 2047 not in errors or -2048 not in errors:
            raise AssertionError("saturate: errors do not reach both ends")

    if name == "backtoback":
        if outcome.accumulators[10][31] != (8384512, -8388608):
            raise AssertionError("backtoback: path 10 does not reach the accumulator ends")

    if name == "window":
        expected = [(64 * re, 64 * im) for re, im in case.responses[2]]
        if outcome.accumulators[2] != expected:
            raise AssertionError("window: path 2 is not 64 times its coupling")

    if name == "empty" and outcome.beats:
        raise AssertionError("empty: beats without an enabled path")


# =============================================================================
# Files
# =============================================================================
def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def cycle_estimate(case):
    ingest = model.Ingest()
    ingest.start(case.config.acc_periods)
    cycles = CLEAR_CYCLES
    for sample in case.samples:
        banks = Counter(slot % 4 for slot in ingest.push(case.config, sample))
        cycles += 1 + RMW_CYCLES * max(banks.values(), default=0)
    return cycles + PATH_CYCLES * sum(case.config.enable)


def write_case(case, outcome, folder):
    folder.mkdir(parents=True, exist_ok=True)
    writes = case.config.register_writes()
    counts = [len(writes), len(case.samples), len(outcome.beats),
              case.config.enable_mask(), outcome.dropped]
    write_lines(folder / "counts.hex", counts, 8)
    write_lines(folder / "regs.hex", [(address << 32) | data for address, data in writes], 11)
    write_lines(folder / "west.hex", [sample.word() for sample in case.samples], 12)
    write_lines(folder / "east.hex", outcome.beats, 13)
    write_lines(folder / "result.hex", outcome.results, 16)
    (folder / "README.txt").write_text(
        f"Generated by model/gen_cases.py with seed {case.seed}. Do not edit.\n")


def main(argv):
    root = Path(argv[1]) if len(argv) > 1 else REPOSITORY / "tests" / "cases"
    total = 0
    print(f"{'case':<12}{'paths':>6}{'writes':>8}{'samples':>9}{'beats':>8}{'dropped':>9}{'cycles':>9}")
    for build in CASES:
        case = build()
        if case.auto_shift:
            case.config.out_shift = fit_out_shift(case)
        outcome = case.run()
        check_case(case, outcome)
        write_case(case, outcome, root / case.name)

        cycles = cycle_estimate(case)
        total += cycles
        print(f"{case.name:<12}{sum(case.config.enable):>6}{len(case.config.register_writes()):>8}"
              f"{len(case.samples):>9}{len(outcome.beats):>8}{outcome.dropped:>9}{cycles:>9}")
    print(f"{'total':<12}{'':>48}{total:>9}")


if __name__ == "__main__":
    main(sys.argv)
