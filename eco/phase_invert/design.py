#!/usr/bin/env python3
# ============================================================================
# design.py    Points the patched copy's design.json at the copy's own files
# ============================================================================
"""Rewrites the RTL, bench, bench data and model paths of a copied
design.json so that they name the files under the copy. The specification,
the flow and the constraints stay the frozen design's. Fails if a named file
is missing from the copy."""

import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/", "tests/", "model/")


def moved(path, copy):
    if any(path.startswith(prefix) for prefix in COPIED):
        return os.path.join(copy, path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="the copy's folder, relative to the project's root")
    parser.add_argument("--design", required=True, help="the copy's design.json, rewritten in place")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, args.copy) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.copy) for path in bench["files"]]
    bench["data"] = [moved(path, args.copy) for path in bench["data"]]
    design["model"] = moved(design["model"], args.copy)

    named = design["files"] + bench["files"] + bench["data"] + [design["model"]]
    missing = [path for path in named if not os.path.exists(path)]
    if missing:
        sys.exit("design.py: missing in the copy: " + ", ".join(missing))
    unmoved = [path for path in named if not path.startswith(args.copy)]
    if unmoved:
        sys.exit("design.py: not in the copy: " + ", ".join(unmoved))

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design.py: {len(named)} paths point into {args.copy}")


if __name__ == "__main__":
    main()
