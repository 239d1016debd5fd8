# ============================================================================
# delay.py    Alignment delay and Farrow interpolator, bit-exact reference
# ============================================================================

SAMPLES = 8
CYCLES_MAX = 127
OFFSET_MAX = 7
FRACTION_STEPS = 256
CODE_MAX = 255

# Oldest sample an output can reach is 8 * 127 + 7 + 2 before it
HISTORY = SAMPLES * (CYCLES_MAX + 3)

# Window of ten samples per cycle, the oldest first
WINDOW = SAMPLES + 2


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def saturate_code(value):
    return max(0, min(CODE_MAX, value))


def convert(amplitude):
    """16-bit amplitude to the 8-bit code, rounding half up."""
    return saturate_code((amplitude + 128) >> 8)


# ----------------------------------------------------------------------------
# Farrow interpolator
# ----------------------------------------------------------------------------

def coefficients(newest, middle, oldest):
    """Edge 14: c0, the first difference g and the second difference d2."""
    first = newest - middle
    second = newest - 2 * middle + oldest
    return newest, first >> 2, second >> 5


def horner_first(first, second, fraction):
    """Edges 15 and 16: c1 + f * c2 in units of 8 LSB."""
    complement = FRACTION_STEPS - fraction
    # The offset is half a unit less the mean truncation of g and d2, so the
    # error stays within 6 LSB of the exact value
    total = -64 * first - complement * second + 40 - (complement >> 1)
    return total >> 7


def horner_second(c0, slope, fraction):
    """Edges 17 and 18: c0 + f * (c1 + f * c2), rounded to the code LSB."""
    total = 32 * c0 + fraction * slope + 4096
    return total >> 13


def interpolate(newest, middle, oldest, fraction):
    """Value at newest - fraction/256 sample, as an 8-bit code."""
    c0, first, second = coefficients(newest, middle, oldest)
    slope = horner_first(first, second, fraction)
    return saturate_code(horner_second(c0, slope, fraction))


def exact(newest, middle, oldest, fraction):
    """Three-point Lagrange value in LSB, without rounding."""
    f = fraction / FRACTION_STEPS
    first = middle - newest
    second = newest - 2 * middle + oldest
    return newest + f * first + f * (f - 1) / 2 * second


# ----------------------------------------------------------------------------
# Window select
# ----------------------------------------------------------------------------

def window(history, cycles, offset):
    """Ten samples ending at x[n - 8 Dc - Ds] for lane 7, the oldest first.

    history holds the samples oldest first and ends with the current cycle.
    """
    end = len(history) - SAMPLES * cycles - offset
    return history[end - WINDOW:end]


# ----------------------------------------------------------------------------
# Delay line
# ----------------------------------------------------------------------------

class Delay:
    """Amplitude path from the delay line write to amp_code at edge 22.

    step() takes the eight amplitudes of input cycle c and returns the eight
    codes that leave at edge 22 of the same cycle. Output lane k is sample
    n = 8c + k delayed by i + f, i = 8 Dc + Ds and f = mu / 256, from the
    samples x[n - i], x[n - i - 1] and x[n - i - 2].

    The history starts at zero after clear(). In the RTL the samples before
    the start come from the delay SRAM and are unknown, so only outputs of
    cycles c >= Dc + 2 are comparable.
    """

    def __init__(self):
        self.clear()

    def clear(self):
        self.history = [0] * HISTORY

    def step(self, amplitudes, cycles, offset, fraction):
        if len(amplitudes) != SAMPLES:
            raise ValueError("eight amplitudes a cycle")
        if not 0 <= cycles <= CYCLES_MAX:
            raise ValueError("Dc out of range")
        if not 0 <= offset <= OFFSET_MAX:
            raise ValueError("Ds out of range")
        if not 0 <= fraction < FRACTION_STEPS:
            raise ValueError("mu out of range")
        for amplitude in amplitudes:
            if not 0 <= amplitude <= 0xFFFF:
                raise ValueError("amplitude is 16-bit unsigned")

        self.history = self.history[SAMPLES:] + list(amplitudes)
        samples = window(self.history, cycles, offset)
        codes = []
        for k in range(SAMPLES):
            codes.append(interpolate(samples[k + 2], samples[k + 1], samples[k], fraction))
        return codes
