#!/usr/bin/env python3
# ============================================================================
# run_polar.py    Polar conversion against the model, in Verilator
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

from model import polar, tables  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
DEFAULT_BUILD = ROOT / "build" / "unit" / "polar"

SAMPLES = 8
AMP_REGISTERS = 4
ANGLE_REGISTERS = 12

Row = collections.namedtuple(
    "Row", "reset clear run table_write table_addr table_data fir_i fir_q")


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def edge_values():
    values = {0, 1, -1, 32767, -32767, -32768, 4096, -4096, 2896, -2896}
    for step in (1024, 2048):
        for multiple in range(0, 33):
            for delta in (-1, 0, 1):
                value = multiple * step + delta
                if value <= 32767:
                    values.add(value)
                    values.add(-value)
    values = {value for value in values if -32768 <= value <= 32767}
    return sorted(values)


class Stimulus:

    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.rows = []
        self.edges = edge_values()

    def add(self, reset=0, clear=0, run=0, write=None, pairs=None):
        if pairs is None:
            pairs = self.random_pairs()
        table_write, table_addr, table_data = 0, 0, 0
        if write is not None:
            table_write = 1
            table_addr, table_data = write
        fir_i = [pair[0] for pair in pairs]
        fir_q = [pair[1] for pair in pairs]
        self.rows.append(Row(reset, clear, run, table_write, table_addr, table_data, fir_i, fir_q))

    def random_pairs(self):
        pick = self.generator
        return [(pick.randint(-32768, 32767), pick.randint(-32768, 32767)) for _ in range(SAMPLES)]

    def edge_pairs(self):
        pick = self.generator
        pairs = []
        for _ in range(SAMPLES):
            i = pick.choice(self.edges)
            q = pick.choice(self.edges)
            shape = pick.randrange(6)
            if shape == 0:
                q = i
            elif shape == 1:
                q = -i if i != -32768 else 32767
            elif shape == 2:
                q = pick.randint(-40, 40)
            pairs.append((i, q))
        return pairs

    def circle_pairs(self):
        pick = self.generator
        pairs = []
        for _ in range(SAMPLES):
            radius = pick.choice((4097, 4100, 5000, 16384, 32767, 32768, 40000, 46000))
            turn = pick.random()
            i = max(-32768, min(32767, round(radius * polar.math.cos(2 * polar.math.pi * turn))))
            q = max(-32768, min(32767, round(radius * polar.math.sin(2 * polar.math.pi * turn))))
            pairs.append((i, q))
        return pairs

    def small_pairs(self):
        pick = self.generator
        return [(pick.randint(-3000, 3000), pick.randint(-3000, 3000)) for _ in range(SAMPLES)]

    def traffic(self, cycles):
        makers = (self.random_pairs, self.edge_pairs, self.circle_pairs, self.small_pairs)
        for _ in range(cycles):
            self.add(run=1, pairs=self.generator.choice(makers)())

    def zeros(self, cycles, run=1):
        for _ in range(cycles):
            self.add(run=run, pairs=[(0, 0)] * SAMPLES)

    def load(self, words):
        for address, word in enumerate(words):
            self.add(write=(address, word))

    def start(self):
        self.add(clear=1, run=1)

    def stop(self, cycles):
        for _ in range(cycles):
            self.add()


def scrambled_words(seed):
    generator = random.Random(seed)
    return [generator.getrandbits(32) for _ in range(polar.ENTRIES)]


def build_stimulus(seed):
    stimulus = Stimulus(seed)
    good = tables.table_words()
    scrambled = scrambled_words(seed + 1)
    phases = []

    for _ in range(3):
        stimulus.add(reset=1, clear=1)
    stimulus.stop(2)
    stimulus.load(good)
    phases.append((len(stimulus.rows), good))
    stimulus.stop(1)

    stimulus.start()
    stimulus.zeros(3)
    stimulus.traffic(1200)
    stimulus.zeros(2)
    stimulus.traffic(20)
    stimulus.stop(3)

    # A second table with random words, loaded while stopped
    stimulus.load(scrambled)
    phases.append((len(stimulus.rows), scrambled))
    stimulus.stop(2)
    stimulus.start()
    stimulus.traffic(600)
    stimulus.stop(2)

    # Back to the good table, then a reset in mid traffic
    stimulus.load(good)
    phases.append((len(stimulus.rows), good))
    stimulus.start()
    stimulus.traffic(300)
    for _ in range(2):
        stimulus.add(reset=1, clear=1)
    stimulus.stop(2)
    stimulus.start()
    stimulus.traffic(300)
    stimulus.zeros(8)

    return stimulus.rows, phases


# ----------------------------------------------------------------------------
# Expected outputs
# ----------------------------------------------------------------------------

def table_at(phases, edge):
    words = phases[0][1]
    for first, phase_words in phases:
        if edge >= first:
            words = phase_words
    return words


def expected_outputs(rows, phases):
    zero = ((0,) * SAMPLES, (0,) * SAMPLES)
    amp_chain = collections.deque([zero[0]] * AMP_REGISTERS)
    angle_chain = collections.deque([zero[1]] * ANGLE_REGISTERS)
    expected = []
    coverage = collections.Counter()
    cleared = False

    for edge, row in enumerate(rows):
        enable = row.run or row.clear
        if enable and row.clear:
            amp_chain = collections.deque([zero[0]] * AMP_REGISTERS)
            angle_chain = collections.deque([zero[1]] * ANGLE_REGISTERS)
            cleared = True
        elif enable:
            words = table_at(phases, edge)
            amp, angle = polar.convert(row.fir_i, row.fir_q, words)
            amp_chain.append(tuple(int(value) for value in amp))
            angle_chain.append(tuple(int(value) for value in angle))
            amp_chain.popleft()
            angle_chain.popleft()
            coverage["samples"] += SAMPLES
            coverage["minimum_input"] += sum(value == -32768 for value in row.fir_i + row.fir_q)
            coverage["zero_input"] += sum(i == 0 and q == 0 for i, q in zip(row.fir_i, row.fir_q))
        expected.append((amp_chain[0], angle_chain[0]) if cleared else None)
    return expected, coverage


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
        "--top-module", "dpc_polar", "--Mdir", str(build_dir / "obj"),
        "-o", "polar_harness",
        str(ROOT / "rtl" / "dpc_polar.sv"),
        str(ROOT / "rtl" / "dpc_polar_lane.sv"),
        str(ROOT / "rtl" / "dpc_table_ram.sv"),
        str(ROOT / "tb" / "models" / "fakeram7_256x32.sv"),
        str(HERE / "polar_harness.cpp"),
    ]
    result = subprocess.run(command, capture_output=True, text=True)
    (build_dir / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("FAIL verilator build")
        sys.exit(2)
    return build_dir / "obj" / "polar_harness"


def write_stimulus(rows, path):
    with open(path, "w") as handle:
        for row in rows:
            enable = row.run | row.clear
            fields = [row.reset, row.clear, row.run, enable, row.table_write, row.table_addr,
                      row.table_data]
            fields += [value & 0xFFFF for value in row.fir_i + row.fir_q]
            handle.write(" ".join("%x" % value for value in fields) + "\n")


def read_samples(path):
    samples = []
    with open(path) as handle:
        for line in handle:
            values = [int(field, 16) for field in line.split()]
            samples.append((tuple(values[0:8]), tuple(values[8:16]), values[16]))
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=DEFAULT_BUILD)
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()

    rows, phases = build_stimulus(arguments.seed)
    expected, coverage = expected_outputs(rows, phases)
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
    compared = 0
    for edge, (got, want) in enumerate(zip(actual, expected)):
        amp, angle, bist_fail = got
        if bist_fail != 0 and want is not None:
            failures += 1
            print("edge %5d bist_fail %02x" % (edge, bist_fail))
        if want is None:
            continue
        compared += 1
        for name, got_lanes, want_lanes in (("amp", amp, want[0]), ("angle", angle, want[1])):
            for k in range(SAMPLES):
                if got_lanes[k] != want_lanes[k]:
                    failures += 1
                    if failures <= 10:
                        print("edge %5d lane %d %-5s got %04x want %04x"
                              % (edge, k, name, got_lanes[k], want_lanes[k]))

    required = ("samples", "minimum_input", "zero_input")
    for name in required:
        if coverage[name] == 0:
            failures += 1
            print("not covered: %s" % name)
    if compared == 0:
        failures += 1
        print("nothing compared")

    print("rows %d  compared %d  %s" % (len(rows), compared,
          "  ".join("%s %d" % (name, coverage[name]) for name in required)))
    if failures:
        print("FAIL %d mismatches" % failures)
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
