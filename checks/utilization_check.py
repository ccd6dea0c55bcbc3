#!/usr/bin/env python3
"""Core utilization and outline check"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

TARGET = 52.0
TOLERANCE = 4.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.001


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--planned", type=float, default=TARGET,
                        help="the grade's planned core utilization in percent")
    parser.add_argument("--frozen-outline", required=True,
                        help="die width and height in um as 'W H', or 'none' before the outline is frozen")
    args = parser.parse_args()
    target = args.planned

    print(f"Utilization: core utilization {target:.0f}% +/- {TOLERANCE:.0f} points, "
          f"die at {ASPECT}:1, outline as frozen")
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"Utilization: FAIL, {path} not found")
    try:
        lef = layout.Lef(args.lef)
        design = layout.Def(args.def_file)
    except (layout.ParseError, OSError) as error:
        sys.exit(f"Utilization: FAIL, {error}")
    units = design.units
    print(f"  read {args.def_file}: {len(design.components)} components")

    # Take the core as the rows' extent
    if not design.rows:
        sys.exit("Utilization: FAIL, the DEF has no rows")
    row_heights = {}
    for row in design.rows:
        row_heights[row["y"]] = row
    heights = sorted(row_heights)
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else None
    if row_height is None:
        sys.exit("Utilization: FAIL, fewer than two rows")
    core_x0 = min(row["x"] for row in design.rows)
    core_x1 = max(row["x"] + row["count"] * row["step"] for row in design.rows)
    core_y0 = min(heights)
    core_y1 = max(heights) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2
    die_x0, die_y0, die_x1, die_y1 = design.die
    die_width, die_height = (die_x1 - die_x0) / units, (die_y1 - die_y0) / units

    # Add up cells and macros, fill left out
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        macro = lef.macros.get(component.master)
        if macro is None:
            sys.exit(f"Utilization: FAIL, no LEF view of {component.master}")
        if component.status not in ("PLACED", "FIXED", "COVER"):
            sys.exit(f"Utilization: FAIL, {component.name} is not placed")
        macro_class = macro.macro_class or ""
        if macro_class == "CORE SPACER":
            continue
        area = macro.width * macro.height
        if macro_class.startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    aspect = die_width / die_height
    failures = []

    ok = abs(utilization - target) <= TOLERANCE
    failures += [] if ok else ["utilization"]
    print(f"  {'PASS' if ok else 'FAIL'}  utilization {utilization:.1f}% (cells {cell_area:.0f} um2, "
          f"SRAMs {macro_area:.0f} um2, core {core_area:.0f} um2)")
    ok = abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE
    failures += [] if ok else ["aspect"]
    print(f"  {'PASS' if ok else 'FAIL'}  die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.4f}; "
          f"core {(core_x1 - core_x0) / units:.2f} x {(core_y1 - core_y0) / units:.2f} um")
    if args.frozen_outline == "none":
        print(f"  ----  outline {die_width:.2f} x {die_height:.2f} um not checked: no frozen outline given")
    else:
        try:
            width, height = (float(value) for value in args.frozen_outline.split())
        except ValueError:
            sys.exit(f"Utilization: FAIL, frozen outline '{args.frozen_outline}' not understood")
        ok = abs(die_width - width) < 0.005 and abs(die_height - height) < 0.005
        failures += [] if ok else ["outline"]
        print(f"  {'PASS' if ok else 'FAIL'}  outline {die_width:.2f} x {die_height:.2f} um, frozen {width:.2f} x {height:.2f}")

    if failures:
        print(f"Utilization: FAIL, {', '.join(failures)}")
        return 1
    print("Utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
