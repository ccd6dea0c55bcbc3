#!/usr/bin/env python3
"""Placed instance count"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

PLANNED = 44400
TOLERANCE = 0.05
ESTIMATE = 33000
SRAMS = 10


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--planned", type=int, default=PLANNED)
    args = parser.parse_args()
    planned = args.planned

    print(f"Instance count: placed instances within {100 * TOLERANCE:.0f}% of the planned {planned:,}, {SRAMS} SRAMs")
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"Instance count: FAIL, {path} not found")
    try:
        lef = layout.Lef(args.lef)
        design = layout.Def(args.def_file)
    except (layout.ParseError, OSError) as error:
        sys.exit(f"Instance count: FAIL, {error}")
    print(f"  read {args.def_file}")

    # Count by class, fill apart
    counts = {"cells": 0, "fill": 0, "srams": 0, "unplaced": 0}
    for component in design.components.values():
        macro = lef.macros.get(component.master)
        if macro is None:
            sys.exit(f"Instance count: FAIL, no LEF view of {component.master}")
        if component.status not in ("PLACED", "FIXED", "COVER"):
            counts["unplaced"] += 1
        macro_class = macro.macro_class or ""
        if macro_class == "CORE SPACER":
            counts["fill"] += 1
        elif macro_class.startswith("BLOCK"):
            counts["srams"] += 1
        else:
            counts["cells"] += 1
    instances = counts["cells"] + counts["srams"]
    distance = instances - planned
    estimate = instances - ESTIMATE
    print(f"  LANES {args.lanes}")
    print(f"  {instances} instances ({counts['cells']} cells and {counts['srams']} SRAMs), "
          f"{counts['fill']} fill cells not counted")
    print(f"  distance from the planned {planned:,}: {distance:+d} ({100.0 * distance / planned:+.1f}%)")
    print(f"  distance from the requirements' estimate of {ESTIMATE:,}: {estimate:+d} "
          f"({100.0 * estimate / ESTIMATE:+.1f}%), for information")
    failures = []
    if counts["unplaced"] or counts["srams"] != SRAMS:
        failures.append(f"{counts['unplaced']} unplaced, {counts['srams']} SRAMs")
    if abs(distance) > TOLERANCE * planned:
        failures.append(f"{instances} instances lie {100.0 * distance / planned:+.1f}% from the planned {planned:,}")
    if failures:
        print(f"Instance count: FAIL, {'; '.join(failures)}")
        return 1
    print("Instance count: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
