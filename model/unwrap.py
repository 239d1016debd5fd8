# ============================================================================
# unwrap.py    Phase unwrap and fold, bit-exact reference
# ============================================================================

SAMPLES = 8
TURN = 2048
HALF_TURN = 1024
PHASE_MAX = 4095
SLOPE_LIMIT_MAX = 256


# ----------------------------------------------------------------------------
# Per-sample arithmetic
# ----------------------------------------------------------------------------

def wrap_difference(angle, previous):
    difference = (angle - previous) % TURN
    if difference >= HALF_TURN:
        difference -= TURN
    return difference


def clamp(value, limit):
    return max(-limit, min(limit, value))


def prefix_sums(steps):
    sums = []
    total = 0
    for step in steps:
        total += step
        sums.append(total)
    return sums


def fold_offset(accumulator, sums):
    if accumulator + max(sums) > PHASE_MAX:
        return -TURN
    if accumulator + min(sums) < 0:
        return TURN
    return 0


def phase_code(phase):
    return phase >> 4


# ----------------------------------------------------------------------------
# Unwrap state
# ----------------------------------------------------------------------------

class Unwrap:

    def __init__(self):
        self.clear()

    def clear(self):
        self.accumulator = 0
        self.previous_angle = 0
        self.offset = 0

    reset = clear

    def step(self, angles, slope_limit):
        if len(angles) != SAMPLES:
            raise ValueError("a cycle holds exactly 8 angles")
        if not 0 <= slope_limit <= SLOPE_LIMIT_MAX:
            raise ValueError("slope limit out of range 0..256")

        steps = []
        previous = self.previous_angle
        for angle in angles:
            if not 0 <= angle < TURN:
                raise ValueError("angle out of range 0..2047")
            steps.append(clamp(wrap_difference(angle, previous), slope_limit))
            previous = angle

        sums = prefix_sums(steps)
        assert max(sums) - min(sums) < TURN

        self.offset = fold_offset(self.accumulator, sums)
        phases = [self.accumulator + total + self.offset for total in sums]
        assert all(0 <= phase <= PHASE_MAX for phase in phases)

        self.accumulator = phases[-1]
        self.previous_angle = angles[-1]
        return phases

    def codes(self, angles, slope_limit):
        return [phase_code(phase) for phase in self.step(angles, slope_limit)]
