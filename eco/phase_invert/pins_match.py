#!/usr/bin/env python3
# ============================================================================
# pins_match.py    ECO abstract against the released lane's pins
# ============================================================================
"""Compares the size and every PIN block (direction, use, layers and shapes)
of two LEF abstracts of dpc_lane. Fails on any difference, on a file that is
missing or holds no pin, and on a line inside a PIN block that it can't read."""

import argparse
import re
import sys

KNOWN = re.compile(r"^(DIRECTION|USE|SHAPE|PORT|LAYER|RECT|POLYGON|END|ANTENNA\w*)\b")


def read_abstract(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        sys.exit(f"pins_match: {error}")
    size = None
    pins = {}
    current = None
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        if current is None:
            match = re.match(r"^SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if match:
                size = (match.group(1), match.group(2))
            match = re.match(r"^PIN\s+(\S+)", line)
            if match:
                current = match.group(1)
                pins[current] = []
            continue
        if line == f"END {current}":
            current = None
            continue
        if not KNOWN.match(line):
            sys.exit(f"pins_match: {path}:{number}: unread line in PIN {current}: {line}")
        pins[current].append(" ".join(line.split()))
    if current is not None:
        sys.exit(f"pins_match: {path}: PIN {current} does not end")
    if not pins:
        sys.exit(f"pins_match: {path} holds no pin")
    if size is None:
        sys.exit(f"pins_match: {path} has no SIZE")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the released lane's LEF")
    parser.add_argument("--eco", required=True, help="the ECO's LEF")
    args = parser.parse_args()

    base_size, base_pins = read_abstract(args.base)
    eco_size, eco_pins = read_abstract(args.eco)
    faults = []
    if base_size != eco_size:
        faults.append(f"size {' x '.join(eco_size)}, released {' x '.join(base_size)}")
    for name in sorted(set(base_pins) - set(eco_pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(eco_pins) - set(base_pins)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(base_pins) & set(eco_pins)):
        if base_pins[name] != eco_pins[name]:
            faults.append(f"pin {name} differs")
    for fault in faults[:20]:
        print(f"pins_match: {fault}")
    if faults:
        print(f"pins_match: FAIL, {len(faults)} differences")
        return 1
    print(f"pins_match: PASS, {len(eco_pins)} pins and the size equal the released abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
