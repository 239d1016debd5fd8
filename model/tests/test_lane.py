# ============================================================================
# test_lane.py    Whole-lane model against its units
# ============================================================================

import random

from model import delay, fir, lane, polar, taps, unwrap


def longest_config(**settings):
    taps_i, taps_q, shift, _ = taps.longest_reach_taps(fir.TAPS)
    return lane.Config(taps_i, taps_q, shift=shift, **settings)


def test_idle_input_rests_at_zero():
    config = longest_config(slope_limit=100, delay_cycles=9, delay_samples=3, delay_fraction=77)
    assert lane.resting_output(config) == (0, 0)


def test_fill_forces_code_zero():
    config = longest_config(slope_limit=256, delay_cycles=6)
    generator = random.Random(3)
    outputs = lane.run(config, [(generator.getrandbits(16), 1) for _ in range(20)])
    assert all(out == (0, 0) for out in outputs[:8])
    assert outputs[8] != (0, 0)


def test_lane_composes_its_units():
    config = longest_config(slope_limit=64, delay_cycles=3, delay_samples=5, delay_fraction=200)
    generator = random.Random(7)
    cycles = [(generator.getrandbits(16), generator.random() < 0.8) for _ in range(60)]
    model_fir = fir.Fir(config.taps_i, config.taps_q, config.shift)
    model_unwrap = unwrap.Unwrap()
    model_delay = delay.Delay()
    for c, (out, (data, valid)) in enumerate(zip(lane.run(config, cycles), cycles)):
        out_i, out_q = model_fir.step(data, valid)
        amplitudes, angles = polar.convert(out_i, out_q, config.table)
        phases = model_unwrap.codes([int(a) for a in angles], config.slope_limit)
        codes = model_delay.step([int(a) for a in amplitudes], 3, 5, 200)
        expected = (0, 0) if c < 5 else (fir.pack(codes, 8), fir.pack(phases, 8))
        assert out == expected


def test_phase_invert_mirrors_phase_only():
    settings = dict(slope_limit=192, delay_cycles=4, delay_samples=3, delay_fraction=100)
    plain = longest_config(**settings)
    inverted = longest_config(phase_invert=True, **settings)
    generator = random.Random(2)
    cycles = [(generator.getrandbits(16), 1) for _ in range(400)]
    phase_codes = set()
    for c, ((amp, phase), (amp_inverted, phase_inverted)) in enumerate(
            zip(lane.run(plain, cycles), lane.run(inverted, cycles))):
        assert amp_inverted == amp
        if c < 6:
            assert (amp_inverted, phase_inverted) == (0, 0)
            continue
        for k in range(lane.LANES):
            code = (phase >> 8 * k) & 0xFF
            assert (phase_inverted >> 8 * k) & 0xFF == 255 - code
            phase_codes.add(code)
    assert {0, 255} <= phase_codes


def test_phase_invert_rests_at_full_scale():
    config = longest_config(slope_limit=100, delay_cycles=9, phase_invert=True)
    assert lane.resting_output(config) == (0, (1 << 64) - 1)
