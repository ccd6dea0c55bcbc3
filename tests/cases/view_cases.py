#!/usr/bin/env python3
"""Bad hand-off views"""

import argparse
import os
import re
import sys

SHIFT_NS = 0.5
TRACK_UM = 0.42
STRAP_CUT_UM = 0.1


def fail(message):
    sys.exit(f"View cases: {message}")


def pin_group(text, name):
    """Start and end of a Liberty pin group"""
    pin = re.search(r"\n\s*pin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if pin is None:
        fail(f"no pin {name} in the timing model")
    depth = 1
    index = pin.end()
    while depth:
        if index == len(text):
            fail(f"pin {name} is not closed")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return pin.start(), pin.end(), index


def abstract_cases(lef, output):
    text = open(lef).read()

    # Drop one pin, for the pin order step
    cut, count = re.subn(r"^(\s*)PIN scan_en\s*\n.*?^\1END scan_en\s*\n", "", text, count=1, flags=re.M | re.S)
    if count != 1:
        fail(f"{lef} has no PIN scan_en to drop")
    path = os.path.join(output, "abstract_without_scan_en.lef")
    open(path, "w").write(cut)
    print(f"View cases: wrote {path}")

    # Move one pin a track along its edge
    pin = re.search(r"^(\s*)PIN hit_valid\s*\n.*?^\1END hit_valid\s*\n", text, re.M | re.S)
    if pin is None:
        fail(f"{lef} has no PIN hit_valid")

    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT {x0:g} {y0 + TRACK_UM:g} {x1:g} {y1 + TRACK_UM:g} ;"

    moved = re.sub(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", move, pin.group(0))
    path = os.path.join(output, "abstract_pin_moved.lef")
    open(path, "w").write(text[:pin.start()] + moved + text[pin.end():])
    print(f"View cases: wrote {path}, hit_valid {TRACK_UM} um higher")

    # Block the top layer whole, straps and all, as the stock abstract does
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    obs = re.search(r"^(\s*)LAYER TopMetal1 ;\n(?:\s*RECT[^\n]*\n)+", text[text.index("\n  OBS"):], re.M)
    if size is None or obs is None:
        fail(f"{lef} has no SIZE or no TopMetal1 obstruction")
    start = text.index("\n  OBS") + obs.start()
    block = f"{obs.group(1)}LAYER TopMetal1 ;\n{obs.group(1)}  RECT 0 0 {size.group(1)} {size.group(2)} ;\n"
    path = os.path.join(output, "abstract_straps_blocked.lef")
    open(path, "w").write(text[:start] + block + text[start + len(obs.group(0)):])
    print(f"View cases: wrote {path}")

    # Move hit_valid a track, narrow the first VDD strap and close the first Metal5 corridor, for the comparison
    vdd = re.search(r"^(\s*)PIN VDD\s*\n.*?^\1END VDD\s*\n", text, re.M | re.S)
    strap = re.search(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", vdd.group(0)) if vdd else None
    obs_start = text.index("\n  OBS")
    metal5 = re.search(r"^\s*LAYER Metal5\b[^\n]*\n((?:\s*RECT[^\n]*\n)+)", text[obs_start:], re.M)
    if strap is None or metal5 is None:
        fail(f"{lef} has no VDD strap or no Metal5 obstruction")
    x0, y0, x1, y1 = (float(value) for value in strap.groups())
    narrowed = f"RECT {x0 + STRAP_CUT_UM:g} {y0:g} {x1 - STRAP_CUT_UM:g} {y1:g} ;"
    rows = [[float(value) for value in row.split()[1:5]] for row in metal5.group(1).strip().split("\n")[:2]]
    closing = f"      RECT {rows[0][0]:g} {rows[0][3]:g} {rows[0][2]:g} {rows[1][1]:g} ;\n"
    changed = text[:obs_start + metal5.end()] + closing + text[obs_start + metal5.end():]
    changed = changed.replace(vdd.group(0), vdd.group(0).replace(strap.group(0), narrowed, 1), 1)
    pin = re.search(r"^(\s*)PIN hit_valid\s*\n.*?^\1END hit_valid\s*\n", changed, re.M | re.S)
    moved = re.sub(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", move, pin.group(0))
    changed = changed[:pin.start()] + moved + changed[pin.end():]
    path = os.path.join(output, "abstract_slot_changed.lef")
    open(path, "w").write(changed)
    print(f"View cases: wrote {path}, hit_valid {TRACK_UM} um higher, a VDD strap {2 * STRAP_CUT_UM:g} um narrower, "
          f"a Metal5 corridor closed")

    # Declare core_clk a signal pin again
    pin = re.search(r"^(\s*)PIN core_clk\s*\n.*?^\1END core_clk\s*\n", text, re.M | re.S)
    if pin is None or "USE CLOCK ;" not in pin.group(0):
        fail(f"{lef} has no PIN core_clk with USE CLOCK")
    signal = pin.group(0).replace("USE CLOCK ;", "USE SIGNAL ;", 1)
    path = os.path.join(output, "abstract_clock_as_signal.lef")
    open(path, "w").write(text[:pin.start()] + signal + text[pin.end():])
    print(f"View cases: wrote {path}")


def liberty_cases(liberty, output):
    """Cases for the comparison of the timing models with the block"""
    text = open(liberty).read()

    # Lengthen the setup arc of one input
    start, body_start, end = pin_group(text, "hit_data[3]")
    body = text[body_start:end]
    arc = re.search(r"timing\(\)\s*\{[^{}]*timing_type\s*:\s*setup_rising;", body)
    if arc is None:
        fail("hit_data[3] has no setup arc")
    arc_end = body_start + arc.start() + len(re.match(r".*?\n      \}", body[arc.start():], re.S).group(0))
    arc_text = text[body_start + arc.start():arc_end]

    def shift(match):
        numbers = [f"{float(value) + SHIFT_NS:.5f}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'

    edited, count = re.subn(r"\"([-0-9.eE,]+)\"", shift, arc_text)
    if count == 0:
        fail("the setup arc of hit_data[3] has no table rows")
    path = os.path.join(output, "model_setup_edited.lib")
    open(path, "w").write(text[:body_start + arc.start()] + edited + text[arc_end:])
    print(f"View cases: wrote {path}, {count} table rows of the hit_data[3] setup arc {SHIFT_NS} ns longer")

    # Drop one pin
    start, _, end = pin_group(text, "scan_en")
    path = os.path.join(output, "model_without_scan_en.lib")
    open(path, "w").write(text[:start] + text[end:])
    print(f"View cases: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["abstract", "liberty"])
    parser.add_argument("view")
    parser.add_argument("output")
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    if args.kind == "abstract":
        abstract_cases(args.view, args.output)
    else:
        liberty_cases(args.view, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
