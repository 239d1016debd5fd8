# ============================================================================
# test_fir.py    FIR model and tap set checks
# ============================================================================

import random

import numpy

from model import fir
from model import taps


def test_gray_decode():
    assert fir.decode(0b10_11_01_00_10_11_01_00, 1) == [-3, -1, 1, 3, -3, -1, 1, 3]
    assert fir.decode(0xFFFF, 0) == [0] * 8
    assert fir.decode_triples(0b00, 1)[0] == (0, 1, 1)
    assert fir.decode_triples(0b10, 0)[0] == (1, 0, 1)


def test_encode_round_trip():
    generator = random.Random(3)
    for _ in range(100):
        symbols = [generator.choice((-3, -1, 1, 3)) for _ in range(8)]
        assert fir.decode(fir.encode(symbols), 1) == symbols


def test_scale_rounds_half_up_and_saturates():
    assert fir.scale(3, 0) == 2
    assert fir.scale(-3, 0) == -1
    assert fir.scale(-1, 0) == 0
    assert fir.scale(5, 1) == 5
    assert fir.scale(5, 3) == 20
    assert fir.scale(100000, 0) == 32767
    assert fir.scale(-70000, 1) == -32768
    assert fir.scale(-65536, 0) == -32768


def test_triple_fits():
    assert fir.triple_tap(-2048) == -6144
    assert fir.triple_tap(2047) == 6141


def test_fir_matches_convolution():
    generator = random.Random(5)
    taps_i, taps_q = taps.random_taps(23, generator)
    shift = 1
    block = fir.Fir(taps_i, taps_q, shift)
    stream = []
    outputs_i = []
    for _ in range(40):
        symbols = [generator.choice((-3, -1, 0, 1, 3)) for _ in range(8)]
        stream += symbols
        out_i, _ = block.step_symbols(symbols)
        outputs_i += out_i
    sums = numpy.convolve(numpy.array(stream), numpy.array(taps_i))[:len(stream)]
    assert outputs_i == [fir.scale(int(value), shift) for value in sums]


def test_sum_range_fits_nineteen_bits():
    largest = 31 * 3 * 2048
    assert largest < 1 << (fir.SUM_BITS - 1)


def test_zero_history_after_reset():
    block = fir.Fir([100] * 23, [-100] * 23, 0)
    block.step(0xFFFF, 1)
    block.reset()
    assert block.step(0, 0) == ([0] * 8, [0] * 8)


def test_longest_reach_set():
    taps_i, taps_q, shift, info = taps.longest_reach_taps(23)
    assert info["reach_km"] == 1852
    assert info["fit_error_db"] <= taps.FIT_ERROR_DB
    assert taps.quantized_fit(info["reach_km"] + 1, 23)[2] > taps.FIT_ERROR_DB
    assert shift == 2
    assert info["saturated_share"] <= taps.SATURATION_LIMIT
    assert info["saturated_share_next"] > taps.SATURATION_LIMIT
    assert all(taps.TAP_MIN <= value <= taps.TAP_MAX for value in taps_i + taps_q)


def test_longest_reach_set_at_fifteen_taps():
    taps_i, taps_q, shift, info = taps.longest_reach_taps(taps=15)
    assert len(taps_i) == len(taps_q) == 15
    assert info["reach_km"] == 1109
    assert taps.quantized_fit(info["reach_km"] + 1, 15)[2] > taps.FIT_ERROR_DB
    assert shift == 2
    assert info["saturated_share"] <= taps.SATURATION_LIMIT
    assert info["saturated_share_next"] > taps.SATURATION_LIMIT


def test_random_taps_cover_extremes():
    taps_i, taps_q = taps.random_taps(23, random.Random(9))
    values = taps_i + taps_q
    assert len(taps_i) == len(taps_q) == 23
    assert taps.TAP_MIN in values and taps.TAP_MAX in values
