#!/usr/bin/env python3
# ============================================================================
# class_margins.py    Guard bands and hold margins by endpoint class
# ============================================================================
"""Reads the endpoint slacks that the flow writes at global route and after
extraction of the same netlist, and gives for each endpoint class the worst
amount by which global route read setup and hold better than extraction.
Only endpoints near their limit count, that is those with a setup or hold
slack under a bound at either stage, since a gap elsewhere can't take an
endpoint below its margin. Those worst gaps are the setup guard bands and
the hold margins of the flow's settings. Several runs may be given, as
pairs of --grt and --extracted in the same order: a class's gaps are then
those of every run, its 90th percentile the largest of the runs', and a
register's gap its worst in any run. Fails on a missing or unreadable file,
a line it can't read, on unpaired files and on endpoint sets that differ
within a run."""

import argparse
import math
import sys

HEADER = ["endpoint", "class", "setup_ps", "hold_ps"]
PIN_KINDS = ("data", "scan")


def pin_kind_of(name):
    return "scan" if name.endswith("/SI") else "data"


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
    parser.add_argument("--grt", required=True, action="append",
                        help="endpoint slacks at global route (once for each run)")
    parser.add_argument("--extracted", required=True, action="append",
                        help="endpoint slacks after extraction (once for each run, in the same order)")
    parser.add_argument("--hold-margin", type=float, default=6.0,
                        help="sign-off hold margin (ps) that the hold margins protect")
    parser.add_argument("--near", type=float, default=60.0,
                        help="setup slack (ps) at either stage under which an endpoint counts")
    parser.add_argument("--near-hold", type=float, default=50.0,
                        help="hold slack (ps) at either stage under which an endpoint counts")
    parser.add_argument("--write-register-margins", metavar="FILE",
                        help="write each register whose worst hold gap, on its data pins or on its scan-in "
                             "pin, exceeds its class's 90th percentile for that kind of pin, with that gap "
                             "plus --guard")
    parser.add_argument("--guard", type=float, default=2.0, help="ps added to a register's own gap")
    parser.add_argument("--source", default="", help="with --write-register-margins, the run measured")
    args = parser.parse_args()

    if len(args.grt) != len(args.extracted):
        fail(f"{len(args.grt)} global-route files against {len(args.extracted)} extracted ones")
    classes = {}
    for run, (grt_path, extracted_path) in enumerate(zip(args.grt, args.extracted)):
        add_run(classes, run, read_slacks(grt_path), read_slacks(extracted_path), args)
    report(classes, args)
    return 0


def add_run(classes, run, grt, extracted, args):
    missing = sorted(set(grt) ^ set(extracted))
    if missing:
        fail(f"{len(missing)} endpoints are in one file only, first {missing[0]}")
    for name, (kind, setup, hold) in grt.items():
        other_kind, other_setup, other_hold = extracted[name]
        if other_kind != kind:
            fail(f"{name} is {kind} at global route and {other_kind} after extraction")
        entry = classes.setdefault(kind, {"count": {}, "setup": [], "hold": [], "hold_data": {},
                                          "hold_scan": {}, "registers": {},
                                          "worst_setup": math.inf, "worst_hold": math.inf})
        entry["count"][run] = entry["count"].get(run, 0) + 1
        if setup is not None and other_setup is not None:
            if min(setup, other_setup) < args.near:
                entry["setup"].append(setup - other_setup)
            entry["worst_setup"] = min(entry["worst_setup"], other_setup)
        if hold is not None and other_hold is not None:
            if min(hold, other_hold) < args.near_hold:
                entry["hold"].append(hold - other_hold)
                # A scan-in pin's path is the chain's own wire from the
                # previous flop, so scan-in and data pins are kept apart
                pin_kind = pin_kind_of(name)
                entry["hold_" + pin_kind].setdefault(run, []).append(hold - other_hold)
                # A port endpoint has no clock pin of its own to carry a margin
                if "/" in name:
                    key = (name.rsplit("/", 1)[0], pin_kind)
                    entry["registers"][key] = max(entry["registers"].get(key, -math.inf), hold - other_hold)
            entry["worst_hold"] = min(entry["worst_hold"], other_hold)


def report(classes, args):
    print(f"{'class':<14} {'endpoints':>9}  {'setup: near':>11} {'worst gap':>9} {'worst':>7}  "
          f"{'hold: near':>10} {'worst gap':>9} {'worst':>7}")
    bands = []
    margins = []
    for kind in sorted(classes):
        entry = classes[kind]
        setup_gap = max(entry["setup"]) if entry["setup"] else math.nan
        hold_gap = max(entry["hold"]) if entry["hold"] else math.nan
        print(f"{kind:<14} {max(entry['count'].values()):>9}  {len(entry['setup']):>11} {setup_gap:>9.1f} "
              f"{entry['worst_setup']:>7.1f}  {len(entry['hold']):>10} {hold_gap:>9.1f} {entry['worst_hold']:>7.1f}")
        if entry["setup"]:
            bands.append(f"{kind} {max(0.0, math.ceil(setup_gap)):g}")
        if entry["hold"]:
            margins.append(f"{kind} {max(0.0, math.ceil(hold_gap)):g}")
    print(f"gaps are global route less extraction (ps) over endpoints with setup under {args.near:g} ps or hold "
          f"under {args.near_hold:g} ps at either stage; positive means global route read the endpoint better")
    print(f"setup guard bands (worst gap): {' '.join(bands)}")
    print(f"hold margins (worst gap, protecting {args.hold_margin:g} ps): {' '.join(margins)}")

    # By register: the class's 90th percentile, apart for data and scan-in
    # pins, and the registers above it
    listed = []
    for pin_kind in PIN_KINDS:
        tenths = []
        for kind in sorted(classes):
            entry = classes[kind]
            gaps = entry["hold_" + pin_kind]
            if not gaps or not entry["registers"]:
                continue
            floor = math.ceil(max(0.0, max(percentile(run_gaps, 0.90) for run_gaps in gaps.values()))
                              + args.guard)
            tenths.append(f"{kind} {floor:g}")
            for (register, register_kind), gap in sorted(entry["registers"].items()):
                margin = math.ceil(max(0.0, gap) + args.guard)
                if register_kind == pin_kind and margin > floor:
                    listed.append((register, pin_kind, margin))
        count = sum(1 for item in listed if item[1] == pin_kind)
        print(f"hold margins of {pin_kind} pins by class (90th percentile plus {args.guard:g} ps): "
              f"{' '.join(tenths)}; {count} registers above it")
    if args.write_register_margins:
        with open(args.write_register_margins, "w") as handle:
            handle.write(f"# Hold margin (ps), worst hold gap plus {args.guard:g} ps, of each register whose\n")
            handle.write("# data pins (D and others) or scan-in pin are above their class's 90th\n")
            handle.write(f"# percentile, measured on {args.source or 'the given stages'}.\n")
            handle.write("# Generated by scripts/class_margins.py --write-register-margins; do not edit.\n")
            for register, pin_kind, margin in listed:
                handle.write(f"{register} {pin_kind} {margin:g}\n")
        print(f"wrote {len(listed)} registers to {args.write_register_margins}")


if __name__ == "__main__":
    sys.exit(main())
