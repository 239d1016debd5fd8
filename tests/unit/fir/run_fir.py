#!/usr/bin/env python3
# ============================================================================
# run_fir.py    Input, tap bank and FIR against the model, in Verilator
# ============================================================================

import argparse
import pathlib
import random
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import fir  # noqa: E402
from model import taps as tapsets  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
DEFAULT_BUILD = ROOT / "build" / "unit" / "fir"
SOURCES = [
    ROOT / "rtl" / "dpc_clock_gate.sv",
    ROOT / "rtl" / "dpc_input.sv",
    ROOT / "rtl" / "dpc_tap_bank.sv",
    ROOT / "rtl" / "dpc_fir.sv",
    ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv",
    HERE / "fir_unit_tb.sv",
]
FIELDS = ("reset", "clear", "run", "scan_en", "frm_valid", "frm_data",
          "tap_write", "tap_index", "tap_is_q", "tap_data", "fir_shift")
RESULTS = ("sym_zero", "sym_sign", "sym_mag3", "fir_i", "fir_q",
           "tap_i", "tap_q", "tap3_i", "tap3_q")


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

class Stimulus:

    def __init__(self, tap_count, seed):
        self.tap_count = tap_count
        self.generator = random.Random(seed)
        self.rows = []
        self.shift = 0

    def add(self, **values):
        row = {name: 0 for name in FIELDS}
        row["fir_shift"] = self.shift
        row["frm_data"] = self.generator.getrandbits(16)
        row["frm_valid"] = self.generator.getrandbits(1)
        row["tap_data"] = self.generator.getrandbits(12)
        row["tap_index"] = self.generator.getrandbits(5)
        row.update(values)
        self.rows.append(row)

    def reset(self, cycles):
        for _ in range(cycles):
            self.add(reset=1, clear=1)

    def load(self, taps_i, taps_q, shift):
        order = [(j, part) for j in range(self.tap_count) for part in (0, 1)]
        self.generator.shuffle(order)
        for j, part in order:
            value = (taps_q if part else taps_i)[j]
            self.add(tap_write=1, tap_index=j, tap_is_q=part, tap_data=fir.to_unsigned(value, 12))
            if self.generator.random() < 0.2:
                self.add()
        for index in range(self.tap_count, 32):
            self.add(tap_write=1, tap_index=index, tap_is_q=self.generator.getrandbits(1))
        self.shift = shift
        for _ in range(3):
            self.add()

    def traffic(self, cycles, gap_share, pattern=None):
        self.add(clear=1, run=1)
        remaining = cycles
        while remaining > 0:
            if self.generator.random() < gap_share:
                gap = self.generator.choice((1, 1, 3, 4, 8, 30))
                for _ in range(min(gap, remaining)):
                    self.add(run=1, frm_valid=0)
                remaining -= gap
            else:
                burst = self.generator.randint(1, 40)
                for _ in range(min(burst, remaining)):
                    if pattern is None:
                        self.add(run=1, frm_valid=1)
                    else:
                        self.add(run=1, frm_valid=1, frm_data=self.generator.choice(pattern))
                remaining -= burst

    def stop(self, cycles):
        for _ in range(cycles):
            self.add()


def build_plan(tap_count, seed, cycles):
    stimulus = Stimulus(tap_count, seed)
    generator = stimulus.generator
    stimulus.reset(4)

    # Start with zero taps, then the longest-reach set
    stimulus.traffic(20, 0.3)
    stimulus.stop(5)
    taps_i, taps_q, shift, _ = tapsets.longest_reach_taps(tap_count)
    stimulus.load(taps_i, taps_q, shift)
    stimulus.traffic(cycles, 0.1)
    stimulus.stop(7)

    # Random taps at every shift, saturation at the high ones
    for shift in generator.sample(range(8), 8):
        taps_i, taps_q = tapsets.random_taps(tap_count, generator)
        stimulus.load(taps_i, taps_q, shift)
        stimulus.traffic(cycles // 4, 0.2)
        stimulus.stop(3)

    # Extreme taps with full-scale symbols, largest sums of either sign
    for value in (-2048, 2047, -1):
        stimulus.load([value] * tap_count, [-value - 1] * tap_count, generator.randrange(8))
        stimulus.traffic(30, 0.0, (0x0000, 0xAAAA))
        stimulus.stop(2)

    # Reset in mid-traffic
    taps_i, taps_q = tapsets.random_taps(tap_count, generator)
    stimulus.load(taps_i, taps_q, 1)
    stimulus.traffic(40, 0.1)
    stimulus.reset(2)
    stimulus.traffic(20, 0.0)
    return stimulus.rows


# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------

def expected_rows(rows, tap_count):
    zeros = [0] * fir.LANES
    taps_i = [0] * tap_count
    taps_q = [0] * tap_count
    input_data = 0
    input_valid = 0
    history = [0] * (tap_count - 1)
    stage1 = (zeros, zeros)
    stage2 = (zeros, zeros)
    stage3 = (zeros, zeros)
    outputs = (zeros, zeros)
    expected = []
    for row in rows:
        if row["run"] or row["clear"] or row["scan_en"]:
            if row["clear"]:
                input_data = 0
                input_valid = 0
                history = [0] * (tap_count - 1)
                stage1 = (zeros, zeros)
                stage2 = (zeros, zeros)
                stage3 = (zeros, zeros)
                outputs = (zeros, zeros)
            else:
                symbols = fir.decode(input_data, input_valid)
                outputs = stage3
                stage3 = stage2
                stage2 = stage1
                out_i, out_q, history = fir.fir_cycle(history, symbols, taps_i, taps_q, row["fir_shift"])
                stage1 = (out_i, out_q)
                input_data = row["frm_data"]
                input_valid = row["frm_valid"]

        if row["reset"]:
            taps_i = [0] * tap_count
            taps_q = [0] * tap_count
        elif row["tap_write"] and row["tap_index"] < tap_count:
            value = fir.wrap(row["tap_data"], 12)
            if row["tap_is_q"]:
                taps_q[row["tap_index"]] = value
            else:
                taps_i[row["tap_index"]] = value

        triples = fir.decode_triples(input_data, input_valid)
        expected.append({
            "sym_zero": sum(t[0] << k for k, t in enumerate(triples)),
            "sym_sign": sum(t[1] << k for k, t in enumerate(triples)),
            "sym_mag3": sum(t[2] << k for k, t in enumerate(triples)),
            "fir_i": fir.pack(outputs[0], 16),
            "fir_q": fir.pack(outputs[1], 16),
            "tap_i": fir.pack(taps_i, 12),
            "tap_q": fir.pack(taps_q, 12),
            "tap3_i": fir.pack([fir.triple_tap(v) for v in taps_i], 14),
            "tap3_q": fir.pack([fir.triple_tap(v) for v in taps_q], 14),
        })
    return expected


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(build_dir, tap_count):
    if shutil.which("verilator") is None:
        raise RuntimeError("verilator is not on PATH")
    model_dir = build_dir / f"taps{tap_count}"
    command = [
        "verilator", "--binary", "--timing", "-O1", "--build-jobs", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        f"-GTAPS={tap_count}", "--top-module", "fir_unit_tb",
        "-Mdir", str(model_dir), "-o", "fir_unit_tb",
    ] + [str(path) for path in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return model_dir / "fir_unit_tb"


def write_stimulus(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(f"{row[name]:x}" for name in FIELDS) + "\n")


def read_results(path):
    results = []
    with open(path) as handle:
        for line in handle:
            values = [int(field, 16) for field in line.split()]
            results.append(dict(zip(RESULTS, values)))
    return results


def compare(expected, results):
    if len(results) != len(expected):
        print(f"FAIL: {len(results)} result lines for {len(expected)} cycles")
        return 1
    mismatches = 0
    for cycle, (want, got) in enumerate(zip(expected, results)):
        for name in RESULTS:
            if want[name] != got[name]:
                mismatches += 1
                if mismatches <= 10:
                    print(f"cycle {cycle} {name}: expected {want[name]:x} got {got[name]:x}")
    return mismatches


def run_case(build_dir, tap_count, seed, cycles):
    binary = build(build_dir, tap_count)
    rows = build_plan(tap_count, seed, cycles)
    stimulus_path = build_dir / f"stimulus_taps{tap_count}.txt"
    result_path = build_dir / f"result_taps{tap_count}.txt"
    write_stimulus(stimulus_path, rows)
    if result_path.exists():
        result_path.unlink()
    subprocess.run([str(binary), f"+stimulus={stimulus_path}", f"+result={result_path}"],
                   check=True, stdout=subprocess.DEVNULL)
    expected = expected_rows(rows, tap_count)
    mismatches = compare(expected, read_results(result_path))
    saturated = sum(1 for row in expected
                    for value in fir.unpack(row["fir_i"], 16, 8) + fir.unpack(row["fir_q"], 16, 8)
                    if value in (fir.OUT_MIN, fir.OUT_MAX))
    print(f"TAPS={tap_count}: {len(rows)} cycles, {saturated} saturated samples, {mismatches} mismatches")
    return mismatches == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, nargs="+", default=[15, 23, 31])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=2000)
    parser.add_argument("--build", type=pathlib.Path, default=DEFAULT_BUILD)
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    try:
        for tap_count in arguments.taps:
            if run_case(arguments.build, tap_count, arguments.seed, arguments.cycles):
                passed += 1
            else:
                failed += 1
    except (RuntimeError, OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL: bench could not run: {error}")
        return 2
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
