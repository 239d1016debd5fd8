# ============================================================================
# test_delay.py    Alignment delay and Farrow model checks
# ============================================================================

import random

import pytest

from model import delay

EXTREMES = (0, 1, 2, 3, 127, 128, 255, 256, 32767, 32768, 65407, 65408, 65533, 65534, 65535)
FRACTIONS = (0, 1, 2, 64, 127, 128, 129, 192, 254, 255)
ERROR_LIMIT = 6


def random_triples(count, seed):
    generator = random.Random(seed)
    for _ in range(count):
        yield [generator.randrange(65536) for _ in range(3)]
    for _ in range(count):
        yield [generator.choice(EXTREMES) for _ in range(3)]


def internal_value(newest, middle, oldest, fraction):
    c0, first, second = delay.coefficients(newest, middle, oldest)
    slope = delay.horner_first(first, second, fraction)
    return c0 + fraction * slope / 32


# ----------------------------------------------------------------------------
# Conversion and exactness at mu = 0
# ----------------------------------------------------------------------------

def test_convert_rounds_half_up_and_saturates():
    assert delay.convert(0) == 0
    assert delay.convert(127) == 0
    assert delay.convert(128) == 1
    assert delay.convert(383) == 1
    assert delay.convert(384) == 2
    assert delay.convert(65407) == 255
    assert delay.convert(65408) == 255
    assert delay.convert(65535) == 255


def test_zero_fraction_is_exact():
    for newest, middle, oldest in random_triples(20000, 1):
        assert internal_value(newest, middle, oldest, 0) == newest
        assert delay.interpolate(newest, middle, oldest, 0) == delay.convert(newest)


# ----------------------------------------------------------------------------
# Interpolation accuracy
# ----------------------------------------------------------------------------

def test_error_against_lagrange():
    generator = random.Random(2)
    worst = 0.0
    for newest, middle, oldest in random_triples(20000, 3):
        fraction = generator.randrange(256)
        error = internal_value(newest, middle, oldest, fraction) - delay.exact(newest, middle, oldest, fraction)
        worst = max(worst, abs(error))
    assert worst <= ERROR_LIMIT


def test_ramp_within_rounding():
    for step in (-300, -37, -1, 0, 1, 5, 37, 256, 300):
        start = 30000
        samples = [start + step * n for n in range(3)]
        oldest, middle, newest = samples
        for fraction in range(256):
            ideal = (newest - step * fraction / 256) / 256
            code = delay.interpolate(newest, middle, oldest, fraction)
            assert abs(code - ideal) <= 0.5 + ERROR_LIMIT / 256


def test_parabola_is_reproduced():
    # Three-point Lagrange is exact on a second-order polynomial
    def parabola(t):
        return 20000 + 900 * t + 700 * t * t

    for fraction in FRACTIONS:
        newest, middle, oldest = parabola(0), parabola(-1), parabola(-2)
        ideal = parabola(-fraction / 256)
        assert abs(internal_value(newest, middle, oldest, fraction) - ideal) <= ERROR_LIMIT


def test_saturation_at_both_ends():
    assert delay.interpolate(65535, 65535, 0, 128) == 255
    assert delay.interpolate(0, 0, 65535, 128) == 0
    for newest in EXTREMES:
        for middle in EXTREMES:
            for oldest in EXTREMES:
                for fraction in FRACTIONS:
                    assert 0 <= delay.interpolate(newest, middle, oldest, fraction) <= 255


def test_register_widths():
    # Widths of the RTL registers: g 15, d2 13, slope 15 and result 11 bits
    for newest in EXTREMES:
        for middle in EXTREMES:
            for oldest in EXTREMES:
                c0, first, second = delay.coefficients(newest, middle, oldest)
                assert -(1 << 14) <= first < (1 << 14)
                assert -(1 << 12) <= second < (1 << 12)
                for fraction in range(256):
                    slope = delay.horner_first(first, second, fraction)
                    assert -(1 << 14) <= slope < (1 << 14)
                    result = delay.horner_second(c0, slope, fraction)
                    assert -(1 << 10) <= result < (1 << 10)


# ----------------------------------------------------------------------------
# Delay line
# ----------------------------------------------------------------------------

def test_zero_delay_is_identity():
    generator = random.Random(4)
    line = delay.Delay()
    for _ in range(50):
        amplitudes = [generator.randrange(65536) for _ in range(8)]
        assert line.step(amplitudes, 0, 0, 0) == [delay.convert(value) for value in amplitudes]


@pytest.mark.parametrize("cycles", (0, 1, 2, 5, 126, 127))
def test_whole_sample_delay(cycles):
    generator = random.Random(5 + cycles)
    for offset in range(8):
        line = delay.Delay()
        stream = []
        for cycle in range(cycles + 12):
            amplitudes = [generator.randrange(65536) for _ in range(8)]
            stream += amplitudes
            codes = line.step(amplitudes, cycles, offset, 0)
            if cycle < cycles + 2:
                continue
            for k in range(8):
                source = 8 * cycle + k - 8 * cycles - offset
                assert codes[k] == delay.convert(stream[source])


@pytest.mark.parametrize("fraction", (1, 128, 255))
def test_outputs_use_three_samples(fraction):
    generator = random.Random(6 + fraction)
    for cycles, offset in ((0, 0), (0, 7), (3, 4), (127, 7)):
        line = delay.Delay()
        stream = []
        for cycle in range(cycles + 6):
            amplitudes = [generator.randrange(65536) for _ in range(8)]
            stream += amplitudes
            codes = line.step(amplitudes, cycles, offset, fraction)
            if cycle < cycles + 2:
                continue
            for k in range(8):
                n = 8 * cycle + k - 8 * cycles - offset
                assert n - 2 >= 0
                want = delay.interpolate(stream[n], stream[n - 1], stream[n - 2], fraction)
                assert codes[k] == want


def test_rejects_bad_arguments():
    line = delay.Delay()
    with pytest.raises(ValueError):
        line.step([0] * 7, 0, 0, 0)
    with pytest.raises(ValueError):
        line.step([0] * 8, 128, 0, 0)
    with pytest.raises(ValueError):
        line.step([0] * 8, 0, 8, 0)
    with pytest.raises(ValueError):
        line.step([0] * 8, 0, 0, 256)
    with pytest.raises(ValueError):
        line.step([65536] + [0] * 7, 0, 0, 0)
