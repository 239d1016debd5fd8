# ============================================================================
# polar.py    Octant fold, table address and CORDIC, bit-exact reference
# ============================================================================
"""Polar conversion of one sample, as the hardware computes it.

The FIR output (I, Q) is folded into the octant 0 <= y <= x with
x = min(|I|, 32767) and y = min(|Q|, 32767), so -32768 is taken as -32767 and
x, y are 15-bit unsigned. The components are swapped when y > x. The table
address is

    address = k * k + max(w - 1, 0),  k = x[14:11],  w = {y[14:11], x[10]}

Column pair k spans 2048 codes of x. Below y = 2048 the pair is one cell of
2048 x 2048; above it each column of 1024 x codes has rows of 2048 y codes.
Pair k holds 2k + 1 cells, so the 16 pairs fill exactly the 256 addresses and
every address is reached.

A table entry holds the amplitude drive code in bits 31:16 and the coarse angle
field in bits 15:0. The field holds the coarse angle in bits 15:2 (14-bit two's
complement, 2^-16 turn) and the directions of the rotations by atan(1/2)
(bit 0) and atan(1/4) (bit 1) that reach it, 1 for a clockwise rotation.

The hardware does not read the direction bits. The rotations start before the
entry arrives, so their directions come from the cell itself: atan(1/2) is
always clockwise, and atan(1/4) is clockwise when 2 * y[14:11] >= x[14:11] and
x[14:11] is not 0, which is the cell's angle against atan(1/2). The table
generator sets the two bits to the same values.

The CORDIC works on x and y with two guard bits (18-bit x unsigned, 18-bit y
two's complement, both wrapping). In hardware the edges are:

    edge 5      x = min(|I|, 32767), y = min(|Q|, 32767), signs, zero flag
    edge 6      compare and swap, table address at the SRAM pins
    edge 7      SRAM samples the address; rotation by atan(1/2)
    edge 8      table entry register (amplitude out); rotation by atan(1/4)
    edge 9      repeated atan(1/4), direction from the sign of y
    edges 10-15 one decided rotation each, atan(2^-3) to atan(2^-8)
    edge 16     last decision adds atan(2^-9) without a rotation; angle out

The angle accumulates in 2^-16 turn, one step per decision, and is unfolded by
the octant bits, rounded half up to 2^-11 turn and wrapped to 11 bits. The
hardware applies the unfold and the rounding in the accumulator's start value
and flips each step's sign under negation, which gives the same result modulo
2^16. An input of exactly zero (I = Q = 0) gives amplitude 0 and angle 0.
"""

import math

import numpy as np

FULL_SCALE = 32768
MAGNITUDE_MAX = 32767
BOUND_MAGNITUDE = 4096
ENTRIES = 256

GUARD = 2
DATA_BITS = 18
ANGLE_BITS = 16
OUTPUT_BITS = 11
COARSE_BITS = 14


def rotation_angle(iteration):
    return round(math.atan(2.0 ** -iteration) / (2 * math.pi) * 2 ** ANGLE_BITS)


ALPHA = {i: rotation_angle(i) for i in range(1, 10)}


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def wrap_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def _array(value):
    return np.asarray(value, dtype=np.int64)


# ----------------------------------------------------------------------------
# Octant fold and table address
# ----------------------------------------------------------------------------

def fold(i, q):
    i = _array(i)
    q = _array(q)
    negative_i = (i < 0).astype(np.int64)
    negative_q = (q < 0).astype(np.int64)
    magnitude_i = np.minimum(np.abs(i), MAGNITUDE_MAX)
    magnitude_q = np.minimum(np.abs(q), MAGNITUDE_MAX)
    swap = (magnitude_q > magnitude_i).astype(np.int64)
    x = np.where(swap == 1, magnitude_q, magnitude_i)
    y = np.where(swap == 1, magnitude_i, magnitude_q)
    return x, y, swap, negative_i, negative_q


def table_address(x, y):
    x = _array(x)
    y = _array(y)
    column = x >> 11
    row = ((y >> 11) << 1) | ((x >> 10) & 1)
    return column * column + np.maximum(row - 1, 0)


def table_directions(x, y):
    """Rotation directions by atan(1/2) and atan(1/4) of a cell, 1 = clockwise."""
    column = _array(x) >> 11
    row_pair = _array(y) >> 11
    half = np.ones_like(column)
    quarter = ((column != 0) & (2 * row_pair >= column)).astype(np.int64)
    return half, quarter


def cell_bounds(address):
    """Return x0, x1, y0, y1 (inclusive) of a cell, before the cut at y = x."""
    column = math.isqrt(address)
    offset = address - column * column
    if offset == 0:
        return 2048 * column, 2048 * column + 2047, 0, 2047
    row = offset + 1
    x0 = 2048 * column + 1024 * (row & 1)
    y0 = 2048 * (row >> 1)
    return x0, x0 + 1023, y0, y0 + 2047


def cell_points(address):
    """Every folded point of a cell as arrays x, y (used for centroids)."""
    x0, x1, y0, y1 = cell_bounds(address)
    xs = np.arange(x0, x1 + 1, dtype=np.int64)
    tops = np.minimum(y1, xs)
    counts = np.maximum(tops - y0 + 1, 0)
    return xs, counts, y0, tops


def cell_samples(address, steps=32):
    """Dense samples of a cell: a grid with its edges and corners, the cut at
    y = x, and the points just outside the circle of radius 4096."""
    x0, x1, y0, y1 = cell_bounds(address)
    grid_x = np.unique(np.linspace(x0, x1, steps + 1).round().astype(np.int64))
    grid_y = np.unique(np.linspace(y0, y1, steps + 1).round().astype(np.int64))
    xs, ys = np.meshgrid(grid_x, grid_y)
    xs = xs.ravel()
    ys = ys.ravel()

    # Cut at y = x
    diagonal = grid_x[(grid_x >= y0) & (grid_x <= y1)]
    extra_x = [diagonal, diagonal]
    extra_y = [diagonal, np.maximum(diagonal - 1, y0)]

    # Circle of radius 4096
    limit = BOUND_MAGNITUDE * BOUND_MAGNITUDE
    for gx in grid_x:
        if gx * gx <= limit:
            gy = math.isqrt(limit - gx * gx) + 1
            if y0 <= gy <= y1:
                extra_x.append(np.array([gx]))
                extra_y.append(np.array([gy]))
    for gy in grid_y:
        if gy * gy <= limit:
            gx = math.isqrt(limit - gy * gy) + 1
            if x0 <= gx <= x1:
                extra_x.append(np.array([gx]))
                extra_y.append(np.array([gy]))

    xs = np.concatenate([xs] + extra_x)
    ys = np.concatenate([ys] + extra_y)
    keep = (ys <= xs) & (xs <= MAGNITUDE_MAX)
    points = np.unique(np.stack([xs[keep], ys[keep]]), axis=1)
    return points[0], points[1]


# ----------------------------------------------------------------------------
# CORDIC stages
# ----------------------------------------------------------------------------

def rotate(x, y, clockwise, shift):
    y_shifted = y >> shift
    x_shifted = x >> shift
    x_next = np.where(clockwise == 1, x + y_shifted, x - y_shifted)
    y_next = np.where(clockwise == 1, y - x_shifted, y + x_shifted)
    return wrap_unsigned(x_next, DATA_BITS), wrap_signed(y_next, DATA_BITS)


def decide(y):
    return (y >= 0).astype(np.int64)


def angle_step(decision, iteration):
    return np.where(decision == 1, ALPHA[iteration], -ALPHA[iteration])


def coarse_angle(field):
    return wrap_signed(_array(field) >> 2, COARSE_BITS)


def cordic(x, y, field):
    """Folded angle in 2^-16 turn (16-bit two's complement) from the folded
    components and the coarse angle field. Bits 1:0 of the field are ignored."""
    half, quarter = table_directions(x, y)
    x = _array(x) << GUARD
    y = _array(y) << GUARD
    field = _array(field)

    # Table rotations (edges 7 and 8)
    x, y = rotate(x, y, half, 1)
    x, y = rotate(x, y, quarter, 2)
    angle = wrap_signed(coarse_angle(field), ANGLE_BITS)

    # Decided rotations (edges 9 to 15)
    for iteration in (2, 3, 4, 5, 6, 7, 8):
        decision = decide(y)
        x, y = rotate(x, y, decision, iteration)
        angle = wrap_signed(angle + angle_step(decision, iteration), ANGLE_BITS)

    # Last decision (edge 16)
    angle = wrap_signed(angle + angle_step(decide(y), 9), ANGLE_BITS)
    return angle


def unfold(angle, swap, negative_i, negative_q):
    """Octant angle (2^-16 turn) to the 11-bit output angle."""
    swap = _array(swap)
    negative_i = _array(negative_i)
    negative_q = _array(negative_q)
    negate = swap ^ negative_i ^ negative_q
    quarter = np.where(negative_i == 1, 2 - swap, swap)
    quarter = np.where(negative_q == 1, -quarter, quarter) & 3
    signed = np.where(negate == 1, -_array(angle), _array(angle))
    turn = wrap_unsigned(signed + (quarter << (ANGLE_BITS - 2)), ANGLE_BITS)
    rounded = wrap_unsigned(turn + (1 << (ANGLE_BITS - OUTPUT_BITS - 1)), ANGLE_BITS)
    return rounded >> (ANGLE_BITS - OUTPUT_BITS)


# ----------------------------------------------------------------------------
# Whole conversion
# ----------------------------------------------------------------------------

def convert(i, q, words=None):
    """Amplitude code (16 bits) and angle (11 bits, 2^-11 turn) of I/Q."""
    if words is None:
        from model import tables
        words = tables.table_words()
    memory = np.asarray(words, dtype=np.int64)
    i = _array(i)
    q = _array(q)
    zero = (i == 0) & (q == 0)

    x, y, swap, negative_i, negative_q = fold(i, q)
    entry = memory[table_address(x, y)]
    amplitude = np.where(zero, 0, entry >> 16)
    angle = unfold(cordic(x, y, entry & 0xFFFF), swap, negative_i, negative_q)
    angle = np.where(zero, 0, angle)
    if amplitude.ndim == 0:
        return int(amplitude), int(angle)
    return amplitude, angle


def angle_error(i, q, angle):
    """Error of an 11-bit angle against atan2, in 2^-11 turn, wrapped to +-1024."""
    exact = np.arctan2(np.asarray(q, dtype=float), np.asarray(i, dtype=float))
    exact = exact / (2 * math.pi) * 2 ** OUTPUT_BITS
    return (np.asarray(angle, dtype=float) - exact + 1024) % 2048 - 1024


def drive_code(magnitude):
    """Drive code of a field magnitude for a push-pull Mach-Zehnder at null."""
    level = min(magnitude / FULL_SCALE, 1.0)
    return math.floor(65535 * (2 / math.pi) * math.asin(level) + 0.5)
