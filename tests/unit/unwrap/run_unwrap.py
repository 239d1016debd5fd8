#!/usr/bin/env python3
# ============================================================================
# run_unwrap.py    Unwrap and DAC stage against the model, in Verilator
# ============================================================================

import argparse
import collections
import pathlib
import random
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import unwrap  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
DEFAULT_BUILD = ROOT / "build" / "unit" / "unwrap"

UNWRAP_LATENCY = 5
PIPELINE_TO_DAC = 23
FILL_CYCLES = 2
MAX_CODE_STEP = 17

Row = collections.namedtuple(
    "Row", "reset clear run start enable delay slope angles amp")


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

class Stimulus:

    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.plan = unwrap.Unwrap()
        self.rows = []
        self.delay = 0
        self.slope = unwrap.SLOPE_LIMIT_MAX

    def random_angles(self):
        return [self.generator.randrange(unwrap.TURN) for _ in range(unwrap.SAMPLES)]

    def add(self, reset=0, run=0, start=0, angles=None):
        clear = reset | start
        enable = run | clear
        if angles is None:
            angles = self.random_angles()
        if enable and clear:
            self.plan.clear()
        elif enable:
            self.plan.step(angles, self.slope)
        amp = self.generator.getrandbits(64)
        self.rows.append(Row(reset, clear, run, start, enable, self.delay,
                             self.slope, angles, amp))

    def cycle(self, steps):
        angle = self.plan.previous_angle
        angles = []
        for step in steps:
            angle = (angle + step) % unwrap.TURN
            angles.append(angle)
        self.add(run=1, angles=angles)

    # Scenarios run with run = 1
    def uniform(self, cycles):
        for _ in range(cycles):
            self.add(run=1)

    def walk(self, cycles, spread):
        for _ in range(cycles):
            self.cycle([self.generator.randint(-spread, spread) for _ in range(unwrap.SAMPLES)])

    def drive_to(self, target):
        limit = min(self.slope, unwrap.HALF_TURN - 1)
        for _ in range(600):
            remaining = target - self.plan.accumulator
            if remaining == 0:
                return
            steps = []
            for _ in range(unwrap.SAMPLES):
                step = max(-limit, min(limit, remaining))
                steps.append(step)
                remaining -= step
            self.cycle(steps)
        raise RuntimeError("phase target not reached")

    def alternate(self, cycles, first_step):
        for _ in range(cycles):
            self.cycle([first_step if k % 2 == 0 else -first_step for k in range(unwrap.SAMPLES)])

    def boundary_steps(self, cycles):
        choices = (1024, 1023, -1023, 1025, -1025, 2047, 1, -1, 0)
        for _ in range(cycles):
            self.cycle([self.generator.choice(choices) for _ in range(unwrap.SAMPLES)])


def build_stimulus(seed):
    stimulus = Stimulus(seed)

    for _ in range(3):
        stimulus.add(reset=1)
    for _ in range(2):
        stimulus.add()

    def start(delay, slope):
        stimulus.delay = delay
        stimulus.slope = slope
        stimulus.add(start=1)

    def stop(cycles):
        for _ in range(cycles):
            stimulus.add()

    start(0, 256)
    stimulus.drive_to(4090)
    stimulus.alternate(12, 10)
    stimulus.drive_to(4095)
    stimulus.alternate(6, 1)
    stimulus.drive_to(5)
    stimulus.alternate(12, -10)
    stimulus.drive_to(0)
    stimulus.alternate(6, -1)
    stimulus.uniform(60)
    stop(4)

    start(1, 0)
    stimulus.uniform(40)
    stimulus.walk(20, 300)
    stop(3)

    for delay, slope in ((2, 1), (5, 3), (3, 17), (9, 100), (4, 255)):
        start(delay, slope)
        stimulus.uniform(50)
        stimulus.walk(30, slope + 20)
        stimulus.drive_to(4095 - slope // 2)
        stimulus.alternate(4, max(1, slope // 2))
        stimulus.drive_to(slope // 2)
        stimulus.alternate(4, -max(1, slope // 2))
        stop(2)

    start(127, 256)
    stimulus.boundary_steps(80)
    stimulus.walk(60, 400)
    stimulus.uniform(60)
    stop(3)

    start(64, 256)
    stimulus.walk(100, 256)
    for _ in range(2):
        stimulus.add(reset=1)
    stop(2)

    start(7, 256)
    stimulus.uniform(40)
    stop(1)
    start(0, 128)
    stimulus.walk(200, 200)
    stop(3)

    return stimulus.rows


# ----------------------------------------------------------------------------
# Expected samples
# ----------------------------------------------------------------------------

def pack(codes):
    word = 0
    for k, code in enumerate(codes):
        word |= code << (8 * k)
    return word


def expected_samples(rows):
    lane = unwrap.Unwrap()
    pipeline = collections.deque([0] * UNWRAP_LATENCY)
    phase_code = 0
    start_edge = None
    start_delay = 0
    samples = []
    coverage = collections.Counter()

    for edge, row in enumerate(rows):
        code_before = phase_code

        if row.enable and row.clear:
            lane.clear()
            pipeline = collections.deque([0] * UNWRAP_LATENCY)
            phase_code = 0
        elif row.enable:
            phases = lane.step(row.angles, row.slope)
            coverage["fold_down"] += lane.offset < 0
            coverage["fold_up"] += lane.offset > 0
            coverage["near_top"] += max(phases) >= 4088
            coverage["near_bottom"] += min(phases) <= 7
            pipeline.append(pack(unwrap.phase_code(phase) for phase in phases))
            phase_code = pipeline.popleft()

        if row.reset:
            start_edge = None
        elif row.start:
            start_edge = edge
            start_delay = row.delay

        # Input cycle c loads at the edge after the start edge
        filling = False
        if start_edge is not None:
            cycle = edge - start_edge - 1 - PIPELINE_TO_DAC
            filling = cycle < start_delay + FILL_CYCLES
            coverage["passed_after_fill"] += not filling and row.run and not row.reset
        forced = row.reset or not row.run or filling
        coverage["forced"] += bool(forced)

        dac_phase = 0 if forced else code_before
        dac_amp = 0 if forced else row.amp
        samples.append((phase_code, dac_phase, dac_amp))

    return samples, coverage


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(build_dir):
    if shutil.which("verilator") is None:
        print("FAIL verilator not found on PATH")
        sys.exit(2)
    if build_dir.exists():
        shutil.rmtree(build_dir)
    build_dir.mkdir(parents=True)
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", "4", "-O2",
        "--top-module", "unwrap_bench", "--Mdir", str(build_dir / "obj"),
        "-o", "unwrap_harness",
        str(HERE / "unwrap_bench.sv"),
        str(ROOT / "rtl" / "dpc_unwrap.sv"),
        str(ROOT / "rtl" / "dpc_output.sv"),
        str(HERE / "unwrap_harness.cpp"),
    ]
    result = subprocess.run(command, capture_output=True, text=True)
    (build_dir / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("FAIL verilator build")
        sys.exit(2)
    return build_dir / "obj" / "unwrap_harness"


def write_stimulus(rows, path):
    with open(path, "w") as handle:
        for row in rows:
            fields = [row.reset, row.clear, row.run, row.start, row.enable, row.delay, row.slope]
            fields += row.angles
            handle.write(" ".join(str(value) for value in fields) + " %x\n" % row.amp)


def read_samples(path):
    samples = []
    with open(path) as handle:
        for line in handle:
            samples.append(tuple(int(field, 16) for field in line.split()))
    return samples


def lane_codes(word):
    return [(word >> (8 * k)) & 0xFF for k in range(unwrap.SAMPLES)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=DEFAULT_BUILD)
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()

    rows = build_stimulus(arguments.seed)
    expected, coverage = expected_samples(rows)
    harness = build(arguments.build)

    stimulus_path = arguments.build / "stimulus.txt"
    samples_path = arguments.build / "samples.txt"
    write_stimulus(rows, stimulus_path)
    result = subprocess.run([str(harness), str(stimulus_path), str(samples_path)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FAIL harness exit %d" % result.returncode)
        sys.exit(2)
    actual = read_samples(samples_path)
    if len(actual) != len(rows):
        print("FAIL harness returned %d of %d rows" % (len(actual), len(rows)))
        sys.exit(2)

    failures = 0
    names = ("phase_code", "dac_phase", "dac_amp")
    for edge, (got, want) in enumerate(zip(actual, expected)):
        for name, got_value, want_value in zip(names, got, want):
            if got_value != want_value:
                failures += 1
                if failures <= 10:
                    print("edge %5d %-10s got %016x want %016x" % (edge, name, got_value, want_value))
        codes = lane_codes(got[0])
        for earlier, later in zip(codes, codes[1:]):
            if abs(later - earlier) > MAX_CODE_STEP:
                failures += 1
                if failures <= 10:
                    print("edge %5d phase_code jumps inside a cycle: %s" % (edge, codes))

    required = ("fold_down", "fold_up", "near_top", "near_bottom", "passed_after_fill", "forced")
    for name in required:
        if coverage[name] == 0:
            failures += 1
            print("not covered: %s" % name)

    print("rows %d  %s" % (len(rows), "  ".join("%s %d" % (name, coverage[name]) for name in required)))
    if failures:
        print("FAIL %d mismatches" % failures)
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
