# ============================================================================
# test_unwrap.py    Fold and span checks of the phase unwrap model
# ============================================================================

import random

import pytest

from model import unwrap


def alternating_cycle(base, step):
    return [(base + step * (k % 2 == 0)) % unwrap.TURN for k in range(unwrap.SAMPLES)]


def assert_no_turn_jump(phases):
    for earlier, later in zip(phases, phases[1:]):
        assert abs(later - earlier) < unwrap.HALF_TURN, phases


# ----------------------------------------------------------------------------
# Hold near the range edges with alternating steps
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("start, expected_first", [
    (4090, [2052, 2042, 2052, 2042, 2052, 2042, 2052, 2042]),
    (5, [2043, 2053, 2043, 2053, 2043, 2053, 2043, 2053]),
])
def test_alternating_steps_fold_once_per_cycle(start, expected_first):
    lane = unwrap.Unwrap()
    lane.accumulator = start
    lane.previous_angle = 700
    step = 10 if start > unwrap.HALF_TURN else -10

    history = []
    for _ in range(16):
        phases = lane.step(alternating_cycle(700, step), unwrap.SLOPE_LIMIT_MAX)
        assert_no_turn_jump(phases)
        history.extend(phases)

    assert history[:8] == expected_first
    assert_no_turn_jump(history)


# ----------------------------------------------------------------------------
# Span of the prefix sums and drive range
# ----------------------------------------------------------------------------

def test_span_below_one_turn_for_every_slope_limit():
    generator = random.Random(7)
    for slope_limit in range(unwrap.SLOPE_LIMIT_MAX + 1):
        lane = unwrap.Unwrap()
        lane.accumulator = generator.randrange(unwrap.PHASE_MAX + 1)
        for cycle in range(40):
            if cycle % 4 == 0:
                angles = [generator.randrange(unwrap.TURN) for _ in range(unwrap.SAMPLES)]
            else:
                direction = generator.choice((-1, 1))
                angles = [(lane.previous_angle + direction * (k + 1) * 1023) % unwrap.TURN
                          for k in range(unwrap.SAMPLES)]

            previous = lane.previous_angle
            steps = []
            for angle in angles:
                steps.append(unwrap.clamp(unwrap.wrap_difference(angle, previous), slope_limit))
                previous = angle
            sums = unwrap.prefix_sums(steps)
            assert max(sums) - min(sums) <= 7 * slope_limit < unwrap.TURN

            phases = lane.step(angles, slope_limit)
            assert all(0 <= phase <= unwrap.PHASE_MAX for phase in phases)
            assert lane.accumulator == phases[-1]


def test_clear_returns_to_reset_state():
    lane = unwrap.Unwrap()
    lane.step([100 * k for k in range(8)], 256)
    lane.clear()
    assert (lane.accumulator, lane.previous_angle) == (0, 0)
    assert lane.codes([0] * 8, 256) == [0] * 8
