#!/usr/bin/env python3
# ============================================================================
# run_delay.py    Delay line and Farrow against the model, in Verilator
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

from model import delay  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
DEFAULT_BUILD = ROOT / "build" / "unit" / "delay"

# amp is loaded four edges before the window and amp_code nine after it
WRITE_TO_CODE = 13
FILL_CYCLES = 2
WORDS = 128
EXTREMES = (0, 1, 127, 128, 32767, 32768, 65407, 65408, 65534, 65535)

Row = collections.namedtuple(
    "Row", "reset clear run enable cycles offset fraction active write read "
           "waddr raddr data check expect bist_clear amp")


def pack(values, width):
    word = 0
    for k, value in enumerate(values):
        word |= value << (width * k)
    return word


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

class Stimulus:

    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.rows = []
        self.codes = {}
        self.fail = {}
        self.cycles = 0
        self.offset = 0
        self.fraction = 0
        self.memory = [None] * WORDS
        self.read_word = None
        self.fail_state = None
        self.coverage = collections.Counter()

    def junk(self):
        return self.generator.getrandbits(128)

    def add(self, reset=0, clear=0, run=0, enable=0, amp=None, active=0, write=0, read=0,
            waddr=0, raddr=0, data=0, check=0, expect=0, bist_clear=0):
        if amp is None:
            amp = self.junk()
        self.rows.append(Row(reset, clear, run, enable, self.cycles, self.offset, self.fraction,
                             active, write, read, waddr, raddr, data, check, expect, bist_clear,
                             amp))

        # BIST compare register, both RAMs see the same accesses
        if reset or (active and bist_clear):
            self.fail_state = 0
        elif active and check:
            if self.read_word is None:
                self.fail_state = None
            elif self.read_word != expect:
                self.fail_state = 1
        if active and read:
            self.read_word = self.memory[raddr]
        if active and write:
            self.memory[waddr] = data
        elif run:
            self.memory = [None] * WORDS
            self.read_word = None
        if self.fail_state is not None:
            self.fail[len(self.rows) - 1] = 3 * self.fail_state

    # Functional run from one start pulse
    def amplitudes(self, kind, cycle):
        if kind == "ramp":
            base = (cycle * 8 * 301) % 50000
            return [base + 301 * k for k in range(8)]
        if kind == "extreme":
            return [self.generator.choice(EXTREMES) for _ in range(8)]
        return [self.generator.randrange(65536) for _ in range(8)]

    def case(self, cycles, offset, fraction, length, kind, pre_words=None):
        self.cycles = cycles
        self.offset = offset
        self.fraction = fraction
        if pre_words is None:
            pre_words = self.generator.choice((0, 1, 3, 7))
        line = delay.Delay()

        self.add(clear=1, run=1, enable=1)
        for _ in range(pre_words):
            self.add(run=1, enable=1)
        first = len(self.rows)
        for cycle in range(length):
            amplitudes = self.amplitudes(kind, cycle)
            codes = line.step(amplitudes, cycles, offset, fraction)
            self.add(run=1, enable=1, amp=pack(amplitudes, 16))
            if cycle >= cycles + FILL_CYCLES:
                self.codes[first + cycle + WRITE_TO_CODE] = pack(codes, 8)
                self.coverage["compared"] += 8
                self.coverage["code_0"] += codes.count(0)
                self.coverage["code_255"] += codes.count(255)
                self.coverage["Dc=%d" % cycles] += 1
                self.coverage["Ds=%d" % offset] += 1
                self.coverage["mu=%d" % fraction] += 1
        for _ in range(WRITE_TO_CODE):
            self.add(run=1, enable=1)
        for _ in range(self.generator.randint(1, 3)):
            self.add()

    # March-like pass through the BIST port
    def bist_fill(self, data):
        for address in range(WORDS):
            self.add(active=1, write=1, waddr=address, data=data)

    def bist_sweep(self, expect):
        for address in range(WORDS + 1):
            read = address < WORDS
            self.add(active=1, read=int(read), raddr=address % WORDS,
                     check=int(address > 0), expect=expect)


def build_stimulus(seed):
    stimulus = Stimulus(seed)

    for _ in range(3):
        stimulus.add(reset=1, clear=1, enable=1)
    stimulus.add()

    stimulus.bist_fill(1)
    stimulus.bist_sweep(1)
    stimulus.add(active=1, write=1, waddr=77, data=0)
    stimulus.bist_sweep(1)
    stimulus.add(active=1, bist_clear=1)
    stimulus.bist_fill(0)
    stimulus.bist_sweep(0)
    stimulus.add()

    kinds = ("random", "random", "extreme", "ramp")
    index = 0
    for cycles in (0, 1, 127):
        for offset in range(8):
            for fraction in (0, 1, 128, 255):
                kind = kinds[index % len(kinds)]
                index += 1
                stimulus.case(cycles, offset, fraction, cycles + FILL_CYCLES + 12, kind)

    # Pointer wrap several times, then a reset used as the clear
    stimulus.case(127, 7, 255, 400, "random", pre_words=0)
    for _ in range(2):
        stimulus.add(reset=1, clear=1, enable=1)
    generator = random.Random(seed + 1)
    for _ in range(12):
        cycles = generator.randrange(2, 127)
        stimulus.case(cycles, generator.randrange(8), generator.randrange(256),
                      cycles + FILL_CYCLES + 8, "random")

    return stimulus


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(build_dir, rtl_dir):
    if shutil.which("verilator") is None:
        print("FAIL verilator not found on PATH")
        sys.exit(2)
    if build_dir.exists():
        shutil.rmtree(build_dir)
    build_dir.mkdir(parents=True)
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", "4", "-O2",
        "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "delay_bench", "--Mdir", str(build_dir / "obj"),
        "-o", "delay_harness",
        str(HERE / "delay_bench.sv"),
        str(rtl_dir / "dpc_delay_line.sv"),
        str(rtl_dir / "dpc_farrow.sv"),
        str(rtl_dir / "dpc_delay_ram.sv"),
        str(ROOT / "tb" / "models" / "fakeregfile_128x64.sv"),
        str(HERE / "delay_harness.cpp"),
    ]
    result = subprocess.run(command, capture_output=True, text=True)
    (build_dir / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("FAIL verilator build")
        sys.exit(2)
    return build_dir / "obj" / "delay_harness"


def write_stimulus(rows, path):
    with open(path, "w") as handle:
        for row in rows:
            fields = list(row[:-1])
            handle.write(" ".join(str(value) for value in fields) + " %032x\n" % row.amp)


def read_samples(path):
    samples = []
    with open(path) as handle:
        for line in handle:
            code, fail = line.split()
            samples.append((int(code, 16), int(fail, 16)))
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=DEFAULT_BUILD)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--seed", type=int, default=23)
    arguments = parser.parse_args()

    stimulus = build_stimulus(arguments.seed)
    rows = stimulus.rows
    harness = build(arguments.build, arguments.rtl)

    stimulus_path = arguments.build / "stimulus.txt"
    samples_path = arguments.build / "samples.txt"
    write_stimulus(rows, stimulus_path)
    # Random power-up contents, so that a stale word would show as a mismatch
    command = [str(harness), str(stimulus_path), str(samples_path),
               "+verilator+rand+reset+2", "+verilator+seed+%d" % (arguments.seed + 100)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FAIL harness exit %d" % result.returncode)
        sys.exit(2)
    actual = read_samples(samples_path)
    if len(actual) != len(rows):
        print("FAIL harness returned %d of %d rows" % (len(actual), len(rows)))
        sys.exit(2)

    failures = 0
    for edge, want in sorted(stimulus.codes.items()):
        got = actual[edge][0]
        if got != want:
            failures += 1
            if failures <= 10:
                row = rows[edge]
                print("edge %5d Dc %3d Ds %d mu %3d amp_code got %016x want %016x"
                      % (edge, row.cycles, row.offset, row.fraction, got, want))
    for edge, want in sorted(stimulus.fail.items()):
        got = actual[edge][1]
        if got != want:
            failures += 1
            if failures <= 10:
                print("edge %5d bist_fail got %d want %d" % (edge, got, want))
    coverage = stimulus.coverage
    coverage["bist_fail_seen"] = sum(1 for value in stimulus.fail.values() if value)

    required = ["compared", "code_0", "code_255", "bist_fail_seen"]
    required += ["Dc=%d" % cycles for cycles in (0, 1, 127)]
    required += ["Ds=%d" % offset for offset in range(8)]
    required += ["mu=%d" % fraction for fraction in (0, 1, 128, 255)]
    for name in required:
        if coverage[name] == 0:
            failures += 1
            print("not covered: %s" % name)

    print("rows %d  compared edges %d  %s" % (
        len(rows), len(stimulus.codes),
        "  ".join("%s %d" % (name, coverage[name]) for name in required[:4])))
    if failures:
        print("FAIL %d mismatches" % failures)
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
