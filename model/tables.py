# ============================================================================
# tables.py    Polar table contents generator
# ============================================================================
"""Contents of the 256 x 32 polar table (all eight lanes hold the same words).

Amplitude (bits 31:16). The intensity modulator is taken as a push-pull
Mach-Zehnder biased at null, so the optical field is sin(pi/2 * v) for a
normalized drive v in [0, 1]. The drive code of a cell is

    code = round(65535 * (2 / pi) * asin(min(r / 32768, 1)))

with r the magnitude of the cell's centroid (the mean of every folded integer
point x, y of the cell, y <= x), rounded half up. Full scale 32768 of the FIR
output is the full optical field, so code 65535 is full drive and every cell
whose centroid lies at r >= 32768 reads 65535. The amplitude resolution is that
of the cell and nothing finer: a cell spans 1024 or 2048 codes of x and 2048 of
y, about 2,000 codes of r (6% of full scale), and every input in the cell gets
the one code. An input of exactly zero is forced to code 0 by the hardware.

Coarse angle (bits 15:0). Bits 15:2 hold the coarse angle in 2^-16 turn (14-bit
two's complement) and bits 1:0 the directions of the rotations by atan(1/4) and
atan(1/2) that reach it, 1 for clockwise (coarse angle = sum of +-atan(2^-i)).
The CORDIC that follows converges for a residual of at most
atan(1/4) + atan(2^-3) + ... + atan(2^-8) + atan(2^-8) = 28.32 degrees, so of
the four reachable coarse angles (+-12.53 and +-40.60 degrees) the table takes
the one whose range holds the cell's angles with the largest margin. Only the
part of a cell above magnitude 4096 is counted, or the whole cell when none of
it is. The hardware ignores bits 1:0 and decodes the directions from the cell
(polar.table_directions), which agrees with this choice on every cell.
"""

import math

import numpy as np

from model import polar

TABLE_HALF_ANGLE = math.atan(0.5)
TABLE_QUARTER_ANGLE = math.atan(0.25)
CONVERGENCE = (math.atan(0.25) + sum(math.atan(2.0 ** -i) for i in range(3, 9))
               + math.atan(2.0 ** -8))


# ----------------------------------------------------------------------------
# Cell quantities
# ----------------------------------------------------------------------------

def centroid(address):
    xs, counts, y0, tops = polar.cell_points(address)
    total = counts.sum()
    mean_x = (xs * counts).sum() / total
    mean_y = ((y0 + tops) * counts).sum() / 2 / total
    return mean_x, mean_y


def cell_angles(address):
    xs, ys = polar.cell_samples(address)
    above = xs * xs + ys * ys > polar.BOUND_MAGNITUDE ** 2
    if above.any():
        xs = xs[above]
        ys = ys[above]
    angles = np.arctan2(ys.astype(float), xs.astype(float))
    return angles.min(), angles.max()


def choose_directions(low, high):
    best = None
    for half in (0, 1):
        for quarter in (0, 1):
            coarse = (TABLE_HALF_ANGLE if half else -TABLE_HALF_ANGLE) + \
                     (TABLE_QUARTER_ANGLE if quarter else -TABLE_QUARTER_ANGLE)
            margin = min(low - (coarse - CONVERGENCE), (coarse + CONVERGENCE) - high)
            if best is None or margin > best[0]:
                best = (margin, half, quarter, coarse)
    return best


# ----------------------------------------------------------------------------
# Entries
# ----------------------------------------------------------------------------

def entry(address):
    mean_x, mean_y = centroid(address)
    amplitude = polar.drive_code(math.hypot(mean_x, mean_y))

    low, high = cell_angles(address)
    _, half, quarter, coarse = choose_directions(low, high)
    coarse_code = round(coarse / (2 * math.pi) * 2 ** polar.ANGLE_BITS)
    coarse_field = polar.wrap_unsigned(coarse_code, polar.COARSE_BITS)
    field = (coarse_field << 2) | (quarter << 1) | half
    return (amplitude << 16) | field


_WORDS = None


def table_words():
    """The 256 table words, address order, as 32-bit integers."""
    global _WORDS
    if _WORDS is None:
        _WORDS = [entry(address) for address in range(polar.ENTRIES)]
    return list(_WORDS)
