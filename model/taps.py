# ============================================================================
# taps.py    Dispersion precompensation taps and random tap sets
# ============================================================================
"""Chromatic-dispersion precompensation taps for the lane FIR.

The fibre is standard single-mode fibre at 1550 nm with D = 17 ps/(nm km),
so beta2 = -D lambda^2 / (2 pi c) = -21.68 ps^2/km. The FIR runs at one
sample per symbol at 8.5 GBd (T = 117.6 ps), and the signal band is the
whole Nyquist band, |f| <= 4.25 GHz.

The taps are a least-squares fit, on 4096 evenly spaced frequencies of that
band, of the inverse fibre response exp(+j beta2/2 w^2 z) delayed by
(TAPS-1)/2 samples so that the centre tap carries the main lobe. The fit
error is the normalized mean-square error over the band,
sum |H_fir - H_target|^2 / sum |H_target|^2, taken with the quantized taps.
The longest reach is the largest whole kilometre at which that error is at
most -20 dB (1% of the band energy).

Quantization rounds each component to 12-bit two's complement at weight
2^-11 (code 2048 would be 1.0). The FIR shift S is the largest value for
which at most 0.1% of the I and Q outputs saturate over 65536 random PAM4
symbols (seed 1).

Results at the default 23 taps (printed by running this file):

    =====================  ==========================
    reach                  1852 km (31,484 ps/nm)
    fit error              -20.00 dB (quantized taps)
    largest tap component  552 of 2047
    tap energy             0.991
    FIR shift S            2
    saturated outputs      none at S = 2, 1.0% at S = 3
    peak output            29,772 at S = 2
    =====================  ==========================
"""

import math
import random

import numpy

from model import fir

SPEED_OF_LIGHT = 299792458.0
DISPERSION = 17e-6
WAVELENGTH = 1550e-9
SYMBOL_RATE = 8.5e9
FIT_POINTS = 4096
FIT_ERROR_DB = -20.0
SATURATION_LIMIT = 0.001
SHIFT_SYMBOLS = 65536
TAP_SCALE = 1 << (fir.TAP_BITS - 1)
TAP_MAX = TAP_SCALE - 1
TAP_MIN = -TAP_SCALE


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def beta2():
    """Group velocity dispersion in s^2/m."""
    return -DISPERSION * WAVELENGTH ** 2 / (2.0 * math.pi * SPEED_OF_LIGHT)


def band():
    frequency = (numpy.arange(FIT_POINTS) + 0.5) / FIT_POINTS * SYMBOL_RATE - SYMBOL_RATE / 2.0
    return 2.0 * math.pi * frequency


def target_response(length, taps):
    omega = band()
    delay = (taps - 1) / 2.0
    return numpy.exp(1j * beta2() / 2.0 * omega ** 2 * length - 1j * omega * delay / SYMBOL_RATE)


def fir_basis(taps):
    omega = band()
    return numpy.exp(-1j * numpy.outer(omega, numpy.arange(taps)) / SYMBOL_RATE)


def fit_taps(length, taps):
    """Least-squares complex taps for a fibre length in metres."""
    # The basis columns are orthogonal on the midpoint grid, so the
    # least-squares solution is the plain projection.
    basis = fir_basis(taps)
    return basis.conj().T @ target_response(length, taps) / FIT_POINTS


def quantize(values):
    codes = numpy.rint(numpy.asarray(values) * TAP_SCALE)
    return [int(c) for c in numpy.clip(codes, TAP_MIN, TAP_MAX)]


def fit_error_db(taps_i, taps_q, length):
    taps = len(taps_i)
    response = fir_basis(taps) @ ((numpy.asarray(taps_i) + 1j * numpy.asarray(taps_q)) / TAP_SCALE)
    target = target_response(length, taps)
    error = numpy.sum(numpy.abs(response - target) ** 2) / numpy.sum(numpy.abs(target) ** 2)
    return 10.0 * math.log10(error)


def quantized_fit(length_km, taps):
    solution = fit_taps(length_km * 1e3, taps)
    taps_i = quantize(solution.real)
    taps_q = quantize(solution.imag)
    return taps_i, taps_q, fit_error_db(taps_i, taps_q, length_km * 1e3)


def longest_reach_km(taps):
    """Largest whole kilometre that meets FIT_ERROR_DB, by bisection."""
    low = 1
    high = 1
    while quantized_fit(high, taps)[2] <= FIT_ERROR_DB:
        low = high
        high *= 2
    while high - low > 1:
        middle = (low + high) // 2
        if quantized_fit(middle, taps)[2] <= FIT_ERROR_DB:
            low = middle
        else:
            high = middle
    return low


# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

def output_sums(taps_i, taps_q, symbols):
    """Unshifted 19-bit FIR sums for a symbol sequence, as numpy arrays."""
    taps = len(taps_i)
    padded = numpy.concatenate([numpy.zeros(taps - 1), numpy.asarray(symbols, dtype=float)])
    sums_i = numpy.convolve(padded, numpy.asarray(taps_i, dtype=float), mode="valid")
    sums_q = numpy.convolve(padded, numpy.asarray(taps_q, dtype=float), mode="valid")
    return sums_i.astype(numpy.int64), sums_q.astype(numpy.int64)


def random_symbols(count, seed):
    generator = random.Random(seed)
    return [generator.choice((-3, -1, 1, 3)) for _ in range(count)]


def saturation_share(taps_i, taps_q, shift, symbols):
    sums_i, sums_q = output_sums(taps_i, taps_q, symbols)
    values = numpy.concatenate([sums_i, sums_q])
    scaled = ((values << shift) + 1) >> 1
    saturated = (scaled > fir.OUT_MAX) | (scaled < fir.OUT_MIN)
    return float(numpy.mean(saturated)), int(numpy.max(numpy.abs(scaled)))


def choose_shift(taps_i, taps_q, symbols):
    best = 0
    for shift in range(8):
        share, _ = saturation_share(taps_i, taps_q, shift, symbols)
        if share <= SATURATION_LIMIT:
            best = shift
    return best


# ----------------------------------------------------------------------------
# Tap sets
# ----------------------------------------------------------------------------

def longest_reach_taps(taps=fir.TAPS):
    """(taps_i, taps_q, shift, info) for the longest reach at this tap count."""
    length_km = longest_reach_km(taps)
    taps_i, taps_q, error_db = quantized_fit(length_km, taps)
    symbols = random_symbols(SHIFT_SYMBOLS, 1)
    shift = choose_shift(taps_i, taps_q, symbols)
    share, peak = saturation_share(taps_i, taps_q, shift, symbols)
    energy = sum(i * i + q * q for i, q in zip(taps_i, taps_q)) / TAP_SCALE ** 2
    info = {
        "reach_km": length_km,
        "dispersion_ps_per_nm": DISPERSION * 1e6 * length_km,
        "fit_error_db": error_db,
        "largest_tap": max(abs(v) for v in taps_i + taps_q),
        "tap_energy": energy,
        "saturated_share": share,
        "saturated_share_next": saturation_share(taps_i, taps_q, min(shift + 1, 7), symbols)[0],
        "peak_output": peak,
    }
    return taps_i, taps_q, shift, info


def random_taps(taps=fir.TAPS, generator=None):
    """Uniform 12-bit taps, with the extreme codes drawn often."""
    generator = generator or random.Random()
    values = []
    for _ in range(2 * taps):
        pick = generator.random()
        if pick < 0.1:
            values.append(TAP_MIN)
        elif pick < 0.2:
            values.append(TAP_MAX)
        else:
            values.append(generator.randint(TAP_MIN, TAP_MAX))
    return values[:taps], values[taps:]


if __name__ == "__main__":
    taps_i, taps_q, shift, info = longest_reach_taps()
    for key, value in info.items():
        print(f"{key:22s} {value}")
    print(f"{'shift':22s} {shift}")
    print(f"{'taps_i':22s} {taps_i}")
    print(f"{'taps_q':22s} {taps_q}")
