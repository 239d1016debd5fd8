#!/usr/bin/env python3
# ============================================================================
# class_margins.py    Guard bands and hold margins by endpoint class
# ============================================================================
"""Reads the endpoint slacks that the flow writes at global route and after
extraction of the same netlist, and gives for each endpoint class the worst
amount by which global route read setup and hold better than extraction.
Those are the setup guard bands and the hold margins of the flow's settings.
Fails on a missing or unreadable file, a line it can't read, and on endpoint
sets that differ."""

import argparse
import math
import sys

HEADER = ["endpoint", "class", "setup_ps", "hold_ps"]


def fail(message):
    sys.exit(f"class_margins: {message}")


def read_slacks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}:1: header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: {len(fields)} fields")
        name, kind, setup, hold = fields
        values = []
        for text in (setup, hold):
            if text == "none":
                values.append(None)
                continue
            try:
                value = float(text)
            except ValueError:
                fail(f"{path}:{number}: '{text}' is not a slack")
            if not math.isfinite(value):
                fail(f"{path}:{number}: '{text}' is not a slack")
            values.append(value)
        if name in rows:
            fail(f"{path}:{number}: {name} is listed twice")
        rows[name] = (kind, values[0], values[1])
    if len(rows) < 1000:
        fail(f"{path}: only {len(rows)} endpoints")
    return rows


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grt", required=True, help="endpoint slacks at global route")
    parser.add_argument("--extracted", required=True, help="endpoint slacks after extraction")
    parser.add_argument("--hold-margin", type=float, default=6.0,
                        help="sign-off hold margin (ps) that the hold margins protect")
    parser.add_argument("--near", type=float, default=60.0,
                        help="extracted setup slack (ps) under which an endpoint counts as near")
    args = parser.parse_args()

    grt = read_slacks(args.grt)
    extracted = read_slacks(args.extracted)
    missing = sorted(set(grt) ^ set(extracted))
    if missing:
        fail(f"{len(missing)} endpoints are in one file only, first {missing[0]}")

    classes = {}
    for name, (kind, setup, hold) in grt.items():
        other_kind, other_setup, other_hold = extracted[name]
        if other_kind != kind:
            fail(f"{name} is {kind} at global route and {other_kind} after extraction")
        entry = classes.setdefault(kind, {"count": 0, "setup": [], "near": [], "hold": [],
                                          "worst_setup": math.inf, "worst_hold": math.inf})
        entry["count"] += 1
        if setup is not None and other_setup is not None:
            entry["setup"].append(setup - other_setup)
            if other_setup < args.near:
                entry["near"].append(setup - other_setup)
            entry["worst_setup"] = min(entry["worst_setup"], other_setup)
        if hold is not None and other_hold is not None:
            entry["hold"].append(hold - other_hold)
            entry["worst_hold"] = min(entry["worst_hold"], other_hold)

    print(f"{'class':<14} {'endpoints':>9}  {'setup: worst gap':>16} {'99%':>6} {'near':>6} "
          f"{'worst':>7}  {'hold: worst gap':>15} {'99%':>6} {'worst':>7}")
    bands = []
    margins = []
    for kind in sorted(classes):
        entry = classes[kind]
        if not entry["setup"] or not entry["hold"]:
            fail(f"class {kind} has no endpoint with both setup and hold slack")
        setup_gap = max(entry["setup"])
        near_gap = max(entry["near"]) if entry["near"] else math.nan
        hold_gap = max(entry["hold"])
        print(f"{kind:<14} {entry['count']:>9}  {setup_gap:>16.1f} {percentile(entry['setup'], 0.99):>6.1f} "
              f"{near_gap:>6.1f} {entry['worst_setup']:>7.1f}  {hold_gap:>15.1f} "
              f"{percentile(entry['hold'], 0.99):>6.1f} {entry['worst_hold']:>7.1f}")
        bands.append(f"{kind} {max(0.0, math.ceil(setup_gap)):g}")
        margins.append(f"{kind} {max(0.0, math.ceil(hold_gap)):g}")
    print("gaps are global route less extraction (ps); positive means global route read the endpoint better")
    print(f"setup guard bands (worst gap): {' '.join(bands)}")
    print(f"hold margins (worst gap, protecting {args.hold_margin:g} ps): {' '.join(margins)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
