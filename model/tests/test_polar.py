# ============================================================================
# test_polar.py    Polar table and CORDIC against atan2, every cell
# ============================================================================

import math

import numpy as np
import pytest

from model import polar, tables

ANGLE_BOUND = 2.0


# ----------------------------------------------------------------------------
# Sweep helpers
# ----------------------------------------------------------------------------

def octant_images(x, y):
    images_i = []
    images_q = []
    for sign_i in (1, -1):
        for sign_q in (1, -1):
            images_i += [sign_i * x, sign_i * y]
            images_q += [sign_q * y, sign_q * x]
    return np.concatenate(images_i), np.concatenate(images_q)


def sweep(words):
    """Worst angle error of every cell over its dense samples above 4096,
    in all eight octants. Cells with no sample above 4096 are left out."""
    worst = {}
    for address in range(polar.ENTRIES):
        x, y = polar.cell_samples(address)
        above = x * x + y * y > polar.BOUND_MAGNITUDE ** 2
        if not above.any():
            continue
        i, q = octant_images(x[above], y[above])
        _, angle = polar.convert(i, q, words)
        worst[address] = float(np.abs(polar.angle_error(i, q, angle)).max())
    return worst


@pytest.fixture(scope="module")
def words():
    return tables.table_words()


@pytest.fixture(scope="module")
def good_sweep(words):
    return sweep(words)


# ----------------------------------------------------------------------------
# Table format and address mapping
# ----------------------------------------------------------------------------

def test_table_has_256_words(words):
    assert len(words) == polar.ENTRIES
    assert all(0 <= word < 2 ** 32 for word in words)


def test_every_address_is_reached():
    seen = set()
    for address in range(polar.ENTRIES):
        x, y = polar.cell_samples(address)
        assert x.size > 0
        assert (y <= x).all()
        assert (polar.table_address(x, y) == address).all()
        seen.add(address)
    assert seen == set(range(polar.ENTRIES))


def test_address_formula_on_every_column_and_row():
    x = np.arange(0, 32768, 64)
    for y_value in range(0, 32768, 512):
        y = np.full_like(x, y_value)
        keep = y <= x
        address = polar.table_address(x[keep], y[keep])
        assert (address >= 0).all() and (address < polar.ENTRIES).all()
        for address_value, x_value in zip(address, x[keep]):
            x0, x1, y0, y1 = polar.cell_bounds(int(address_value))
            assert x0 <= x_value <= x1 and y0 <= y_value <= y1


def test_direction_bits_match_the_decode(words):
    for address in range(polar.ENTRIES):
        x, y = polar.cell_samples(address)
        half, quarter = polar.table_directions(x, y)
        assert (half == words[address] & 1).all()
        assert (quarter == (words[address] >> 1) & 1).all()


def test_direction_bits_are_ignored(words):
    generator = np.random.default_rng(7)
    i = generator.integers(-32768, 32768, 20000)
    q = generator.integers(-32768, 32768, 20000)
    flipped = [word ^ 0b11 for word in words]
    assert (polar.convert(i, q, words)[1] == polar.convert(i, q, flipped)[1]).all()


def test_fold_saturates_minimum_input():
    x, y, swap, negative_i, negative_q = polar.fold(-32768, -32768)
    assert (int(x), int(y), int(swap), int(negative_i), int(negative_q)) == (32767, 32767, 0, 1, 1)
    x, y, swap, _, _ = polar.fold(5, -32768)
    assert (int(x), int(y), int(swap)) == (32767, 5, 1)


def test_zero_input_gives_zero(words):
    assert polar.convert(0, 0, words) == (0, 0)


def test_no_datapath_wrap_on_the_sweep(words, monkeypatch):
    x = []
    y = []
    for address in range(polar.ENTRIES):
        cell_x, cell_y = polar.cell_samples(address)
        x.append(cell_x)
        y.append(cell_y)
    i, q = octant_images(np.concatenate(x), np.concatenate(y))
    _, narrow = polar.convert(i, q, words)
    monkeypatch.setattr(polar, "DATA_BITS", 40)
    _, wide = polar.convert(i, q, words)
    assert (narrow == wide).all()


# ----------------------------------------------------------------------------
# Angle bound
# ----------------------------------------------------------------------------

def test_every_cell_above_4096_within_bound(good_sweep):
    assert len(good_sweep) >= 250
    failing = {address: error for address, error in good_sweep.items() if error > ANGLE_BOUND}
    assert not failing, failing


def test_random_inputs_within_bound(words):
    generator = np.random.default_rng(3)
    i = generator.integers(-32768, 32768, 400000)
    q = generator.integers(-32768, 32768, 400000)
    keep = i.astype(float) ** 2 + q.astype(float) ** 2 > polar.BOUND_MAGNITUDE ** 2
    _, angle = polar.convert(i[keep], q[keep], words)
    assert np.abs(polar.angle_error(i[keep], q[keep], angle)).max() <= ANGLE_BOUND


def test_minimum_input_within_bound(words):
    values = np.array([-32768, -32767, -20000, -4097, 0, 1, 4097, 20000, 32767])
    i, q = np.meshgrid(values, values)
    i = np.concatenate([i.ravel(), np.full(values.size, -32768)])
    q = np.concatenate([q.ravel(), values])
    keep = i.astype(float) ** 2 + q.astype(float) ** 2 > polar.BOUND_MAGNITUDE ** 2
    _, angle = polar.convert(i[keep], q[keep], words)
    assert np.abs(polar.angle_error(i[keep], q[keep], angle)).max() <= ANGLE_BOUND


def test_sweep_catches_one_corrupted_entry(words, good_sweep):
    # Cell 4 lies between 0 and 26.6 degrees, so the coarse angle of the other
    # atan(1/4) direction misses the rotations the hardware applies
    corrupted = list(words)
    other = 2 * polar.ALPHA[2] << 2
    corrupted[4] = (corrupted[4] & 0xFFFF0000) | ((corrupted[4] + other) & 0xFFFF)
    assert max(sweep(corrupted).values()) > ANGLE_BOUND

    # A coarse angle off by 3 units of 2^-11 turn
    corrupted = list(words)
    corrupted[100] = (corrupted[100] + (96 << 2)) & 0xFFFFFFFF
    assert sweep(corrupted)[100] > ANGLE_BOUND


# ----------------------------------------------------------------------------
# Amplitude
# ----------------------------------------------------------------------------

def test_amplitude_matches_drive_code_of_centroid(words):
    for address in range(polar.ENTRIES):
        mean_x, mean_y = tables.centroid(address)
        assert words[address] >> 16 == polar.drive_code(math.hypot(mean_x, mean_y))


def test_amplitude_lies_within_cell_range(words):
    for address in range(polar.ENTRIES):
        x, y = polar.cell_samples(address)
        magnitudes = np.hypot(x, y)
        lowest = polar.drive_code(float(magnitudes.min()))
        highest = polar.drive_code(float(magnitudes.max()))
        assert lowest <= words[address] >> 16 <= highest


def test_drive_code_figures():
    assert polar.drive_code(0) == 0
    assert polar.drive_code(32768) == 65535
    assert polar.drive_code(50000) == 65535
    assert polar.drive_code(16384) == 21845
