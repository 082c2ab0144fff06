# =============================================================================
# test_model.py : checks of the reference model
# =============================================================================
import math
import random
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import gen_cases  # noqa: E402
import xte_model as model  # noqa: E402
from xte_model import Config, Ingest, Sample  # noqa: E402


# =============================================================================
# Helpers
# =============================================================================
def walsh(row):
    return [-1 if bin(row & index).count("1") % 2 else 1 for index in range(32)]


def codes_of(chips):
    return [{1: model.CHIP_PLUS, -1: model.CHIP_MINUS, 0: model.CHIP_ZERO}[chip] for chip in chips]


def delay_response(gain, delay, phase=0.0):
    """Integer coupling at the decimated tones for one tap of the given delay."""
    response = []
    for point in range(32):
        angle = phase - 2 * math.pi * delay * 64 * point / 4096
        response.append((round(gain * math.cos(angle)), round(gain * math.sin(angle))))
    return response


def stream(config, counts, responses, line, garbage=None):
    """Samples at every decimated tone of one line, summed over the coupled paths."""
    samples = []
    for count in counts:
        for point in range(32):
            if garbage is not None:
                error = (garbage.randint(-2000, 2000), garbage.randint(-2000, 2000))
            else:
                error = [0, 0]
                for path, response in responses.items():
                    chip = config.chip(path, count)
                    error[0] += chip * response[point][0]
                    error[1] += chip * response[point][1]
            samples.append(Sample(count % 256, 64 * point, line, *error))
    return samples


def accumulate(config, samples):
    ingest = Ingest()
    ingest.start(config.acc_periods)
    for sample in samples:
        ingest.push(config, sample)
    return ingest


# =============================================================================
# Tables
# =============================================================================
@pytest.mark.parametrize("lookup, points, scale", [
    (model.twiddle, 64, 1024),
    (model.phasor, 1024, 8192),
])
def test_table_symmetry(lookup, points, scale):
    quarter = points // 4
    assert lookup(0) == (scale, 0)
    for index in range(points):
        cos, sin = lookup(index)
        assert lookup(index + points // 2) == (-cos, -sin)
        assert lookup(points - index) == (cos, -sin)
        assert lookup(index + quarter) == (-sin, cos)
        assert lookup(index + points) == (cos, sin)
        angle = 2 * math.pi * index / points
        assert abs(cos - scale * math.cos(angle)) <= 0.5
        assert abs(sin - scale * math.sin(angle)) <= 0.5


# =============================================================================
# Interpolation
# =============================================================================
def test_interpolation_exact_at_decimated_tones():
    rng = random.Random(11)
    limit = 1 << 25
    derotated = [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(32)]
    derotated[0] = (limit - 1, -limit)
    derotated[1] = (-limit, limit - 1)
    for point in range(32):
        base = derotated[point]
        assert model.interpolate(derotated, 64 * point) == (64 * base[0], 64 * base[1])
    for tone in range(64 * 31, 2048):
        assert model.interpolate(derotated, tone) == (64 * derotated[31][0], 64 * derotated[31][1])
    for point in range(31):
        left = model.interpolate(derotated, 64 * point + 63)
        right = model.interpolate(derotated, 64 * point + 64)
        step = (derotated[point + 1][0] - derotated[point][0], derotated[point + 1][1] - derotated[point][1])
        assert (left[0] + step[0], left[1] + step[1]) == right


# =============================================================================
# Search
# =============================================================================
@pytest.mark.parametrize("delay", [0, 1, 7, 31, 32, 45, 63])
def test_single_tap_delay_found(delay):
    config = Config()
    config.enable[3] = True
    config.victim[3] = 9
    config.pilot_codes[3] = codes_of(walsh(13))
    response = delay_response(600, delay, phase=1.0)
    ingest = accumulate(config, stream(config, range(32, 65), {3: response}, 9))
    assert ingest.accumulators[3] == [(32 * re, 32 * im) for re, im in response]

    found = model.search(ingest.accumulators[3])
    assert found.delay == delay
    assert found.phase_step == (-64 * delay) % (1 << 18)
    assert found.word() == (found.phase_step << 38) | (found.score << 6) | delay


def test_derotation_floors():
    cos, sin = model.twiddle(5)
    assert model.derotate((1, 0), 8) == (0, 0)
    assert model.derotate((-1, 0), 8) == (-1, -1)
    assert model.derotate((0, 3), 16) == (-3, 0)
    assert model.derotate((-5, 7), 5) == (math.floor((-5 * cos - 7 * sin) / 1024),
                                          math.floor((-5 * sin + 7 * cos) / 1024))


def test_tie_goes_to_lowest_delay():
    zero = [(0, 0)] * 32
    assert model.search(zero).delay == 0
    assert model.search(zero).score == 0

    # Adjacent candidates 8 and 9 tie for the best score.
    adjacent = [(100, 100), (899, -43)] + [(0, 0)] * 30
    scores = model.candidate_scores(adjacent)
    assert scores[8] == scores[9] == max(scores)
    assert model.search(adjacent).delay == 8

    # With every odd point zero, delay d and d + 32 give the same sums.
    even = [(value if point % 2 == 0 else (0, 0)) for point, value in enumerate(delay_response(20000, 50))]
    scores = model.candidate_scores(even)
    assert scores[18] == scores[50] == max(scores)
    assert model.search(even).delay == 18


# =============================================================================
# Rounding and saturation
# =============================================================================
@pytest.mark.parametrize("shift", [1, 6, 19, 34])
def test_rounding_ties_away_from_zero(shift):
    half = 1 << (shift - 1)
    for whole in range(0, 5):
        tie = (2 * whole + 1) * half
        assert model.round_shift(tie, shift) == whole + 1
        assert model.round_shift(-tie, shift) == -(whole + 1)
        assert model.round_shift(tie - 1, shift) == whole
        assert model.round_shift(-tie + 1, shift) == -whole


def test_rounding_ties_in_coefficients():
    # Delay 0 leaves V unrotated, so V = 64 B + 32 (odd step) lands on x.5 at offset 32.
    derotated = [(10, -10), (13, -13)] + [(0, 0)] * 30
    assert model.coefficient(derotated, 32, 0, 0) == (12, -12)
    assert model.coefficient(derotated, 31, 0, 0) == (11, -11)
    assert model.coefficient(derotated, 96, 0, 0) == (7, -7)


def test_saturation():
    unit = 1 << 19
    assert model.output_component(32767 * unit, 0) == 32767
    assert model.output_component(32767 * unit + unit // 2, 0) == 32767
    assert model.output_component(-32768 * unit, 0) == -32768
    assert model.output_component(-32767 * unit - unit // 2, 0) == -32768
    assert model.output_component(-40000 * unit, 0) == -32768
    assert model.output_component(40000 * unit, 0) == 32767
    assert model.output_component((1 << 46), 15) == 4096

    derotated = [(60000, -60000)] * 32
    assert model.coefficient(derotated, 100, 0, 0) == (32767, -32768)
    assert model.coefficient(derotated, 100, 0, 1) == (30000, -30000)


# =============================================================================
# Accumulation window
# =============================================================================
def test_window_start_mid_period():
    config = Config(acc_periods=2)
    for path, row in ((2, 1), (7, 2)):
        config.enable[path] = True
        config.victim[path] = 11
        config.pilot_codes[path] = codes_of(walsh(row))
    weak = delay_response(10, 20)
    strong = delay_response(300, 45, phase=2.0)

    samples = stream(config, range(5, 32), {}, 11, garbage=random.Random(5))
    samples += stream(config, range(32, 97), {2: weak, 7: strong}, 11)
    ingest = accumulate(config, samples)
    assert ingest.accumulators[2] == [(64 * re, 64 * im) for re, im in weak]
    assert ingest.accumulators[7] == [(64 * re, 64 * im) for re, im in strong]
    assert ingest.acc_done
    assert ingest.dropped == 27 * 32 + 1 + 31


def test_window_takes_whole_periods():
    # The error of each sample is its own count, so the sum names the symbols taken.
    config = Config(acc_periods=1)
    config.enable[0] = True
    config.pilot_codes[0] = [model.CHIP_PLUS] * 32
    samples = [Sample(count, 0, 0, count, 0) for count in range(5, 70)]
    ingest = accumulate(config, samples)
    assert ingest.accumulators[0][0] == (sum(range(32, 64)), 0)
    assert ingest.dropped == (32 - 5) + 1 + (69 - 64)


def test_count_wrap_and_steps():
    config = Config(acc_periods=2)
    config.enable[1] = True
    config.victim[1] = 4
    config.pilot_codes[1] = [model.CHIP_PLUS] * 32
    counts = [224, 230, 255, 3, 3, 40]
    ingest = Ingest()
    ingest.start(2)
    taken = [bool(ingest.push(config, Sample(count, 128, 4, 1, 0))) for count in counts]
    assert taken == [True, True, True, True, True, False]
    assert ingest.relative == 72
    assert ingest.accumulators[1][2] == (5, 0)
    assert ingest.acc_done

    ingest = Ingest()
    ingest.start(2)
    for count in (0, 63):
        ingest.push(config, Sample(count, 0, 4, 1, 0))
    assert not ingest.acc_done
    ingest.push(config, Sample(64, 0, 4, 1, 0))
    assert ingest.acc_done


def test_pilot_chips_and_path_selection():
    config = Config()
    codes = [model.CHIP_PLUS, model.CHIP_MINUS, model.CHIP_ZERO, model.CHIP_ZERO_ALT]
    for path, code in enumerate(codes):
        config.enable[path] = True
        config.victim[path] = 6
        config.pilot_codes[path] = [code] * 32
    config.victim[4] = 6
    config.pilot_codes[4] = [model.CHIP_PLUS] * 32
    config.enable[5] = True
    config.victim[5] = 7
    config.pilot_codes[5] = [model.CHIP_PLUS] * 32

    ingest = Ingest()
    ingest.start(1)
    assert ingest.push(config, Sample(0, 192, 6, 100, -7)) == [0, 1]
    assert ingest.push(config, Sample(1, 193, 6, 100, -7)) == []
    assert ingest.push(config, Sample(2, 192, 5, 100, -7)) == []
    assert [ingest.accumulators[path][3] for path in range(6)] == [
        (100, -7), (-100, 7), (0, 0), (0, 0), (0, 0), (0, 0)]
    assert ingest.dropped == 0

    low, high = Config(pilot_codes=[codes * 8] * 32).pilot_words(0)
    assert low == high == 0xC9C9C9C9


def test_dropped_saturates():
    ingest = Ingest()
    config = Config()
    for _ in range(65540):
        ingest.push(config, Sample(1, 0, 0, 0, 0))
    assert ingest.dropped == 65535


# =============================================================================
# Widths and words
# =============================================================================
def test_widths_are_checked():
    config = Config()
    config.enable[0] = True
    config.pilot_codes[0] = [model.CHIP_PLUS] * 32
    ingest = Ingest()
    ingest.start(1)
    for _ in range(4096):
        ingest.push(config, Sample(0, 0, 0, -2048, 2047))
    assert ingest.accumulators[0][0] == (-(1 << 23), 4096 * 2047)
    with pytest.raises(model.WidthError):
        ingest.push(config, Sample(0, 0, 0, -1, 0))
    with pytest.raises(model.WidthError):
        model.derotate(((1 << 23), 0), 0)
    with pytest.raises(model.WidthError):
        model.interpolate([(1 << 25, 0)] * 32, 0)


def test_words():
    sample = Sample(0xA5, 0x7C0, 0x13, -2048, 2047)
    assert sample.word() == 0xA5F8137FF800
    assert Sample.from_word(sample.word()) == sample
    assert model.east_word(31, 2047, -1, -32768) == 0x1FFFF8000FFFF
    assert model.east_word(5, 3, 2, 1) == (5 << 43) | (3 << 32) | (1 << 16) | 2

    config = Config(acc_periods=127, out_shift=15)
    config.enable[31] = True
    config.victim[31] = 31
    writes = config.register_writes()
    assert writes[0] == (0x004, 0x17F0F)
    assert writes[32] == (0x17C, 0x11F)
    assert len(writes) == 97 and writes[-1][0] == 0x2FC


# =============================================================================
# Generated cases
# =============================================================================
def test_cases_regenerate(tmp_path, capsys):
    gen_cases.main(["gen_cases.py", str(tmp_path)])
    committed = REPOSITORY / "tests" / "cases"
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in committed.iterdir() if path.is_dir())
    for name in names:
        for generated in sorted((tmp_path / name).iterdir()):
            assert generated.read_bytes() == (committed / name / generated.name).read_bytes(), \
                f"{name}/{generated.name} differs from the model"
