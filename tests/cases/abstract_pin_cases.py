#!/usr/bin/env python3
"""Abstracts of a smaller slot with the same pins"""

import argparse
import math
import os
import re
import sys

COMPACT_SIZE_UM = (2175.0, 1359.0)
GRID_NM = 10
SWAPPED = ("pass_in[4]", "pass_in[5]")
RELAYERED = ("hit_valid", "Metal3", "Metal4")
MOVED_EDGE = "track_valid"
DROPPED = "scan_en"
CLOSER = ("hit_data[0]", "hit_data[1]")
CLOSER_UM = 0.4
TRIM_UM = 0.1
OFF_EDGE = "hit_last"
OFF_EDGE_UM = 2.0
TWO_EDGES = ("hit_first", 500.0)
SHAPELESS = "result_valid"
REDIRECTED = ("track_ready", "OUTPUT", "INPUT")
REUSED = ("core_clk", "CLOCK", "SIGNAL")
STRAPS = "VDD"
RECT = re.compile(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;")
PIN = r"^([ \t]*)PIN (%s)[ \t]*\n.*?^\1END \2[ \t]*\n"


def fail(message):
    sys.exit(f"Abstract pin cases: {message}")


def nm(value):
    return round(float(value) * 1000)


def um(value):
    return f"{value / 1000:.3f}"


def rect(x0, y0, x1, y1):
    return f"RECT {um(x0)} {um(y0)} {um(x1)} {um(y1)} ;"


def on_grid(value):
    return GRID_NM * math.ceil(value / GRID_NM)


def pin_block(text, name):
    block = re.search(PIN % re.escape(name), text, re.M | re.S)
    if block is None:
        fail(f"no PIN {name}")
    return block


def rects(block):
    return [[nm(value) for value in match.groups()] for match in RECT.finditer(block)]


def edge_of(box, size):
    edges = [edge for edge, touches in (("north", box[3] == size[1]), ("east", box[2] == size[0]),
                                        ("south", box[1] == 0), ("west", box[0] == 0)) if touches]
    return edges[0] if len(edges) == 1 else None


def signal_rows(text, size):
    """Each signal pin's edge and span along it, and the rows of every edge in order"""
    pins = {}
    for block in re.finditer(PIN % r"\S+", text, re.M | re.S):
        name = block.group(2)
        if re.search(r"^\s*USE (POWER|GROUND)\s*;", block.group(0), re.M):
            continue
        boxes = rects(block.group(0))
        edges = {edge_of(box, size) for box in boxes}
        if len(edges) != 1 or None in edges:
            fail(f"pin {name} does not touch exactly one edge")
        edge = edges.pop()
        axis = 0 if edge in ("north", "south") else 1
        pins[name] = {"edge": edge, "low": min(box[axis] for box in boxes), "high": max(box[axis + 2] for box in boxes)}
    rows = {}
    for name, pin in pins.items():
        rows.setdefault(pin["edge"], []).append(name)
    for names in rows.values():
        names.sort(key=lambda name: pins[name]["low"] + pins[name]["high"])
    return pins, rows


def compact(text, size, new_size):
    """Die, straps and obstructions scaled, and each edge's pins moved along it at no less than its spacing"""
    pins, rows = signal_rows(text, size)
    moves = {}
    for edge, names in rows.items():
        axis = 0 if edge in ("north", "south") else 1
        ratio = new_size[axis] / size[axis]
        centers = [(pins[name]["low"] + pins[name]["high"]) / 2 for name in names]
        widths = [pins[name]["high"] - pins[name]["low"] for name in names]
        pitches = [second - first for first, second in zip(centers, centers[1:])]
        gaps = [pins[second]["low"] - pins[first]["high"] for first, second in zip(names, names[1:])]
        least_pitch, least_gap = min(pitches, default=0), min(gaps, default=0)
        new_centers = [on_grid(centers[0] * ratio)]
        for index, pitch in enumerate(pitches):
            least = max(least_pitch, least_gap + (widths[index] + widths[index + 1]) / 2)
            new_centers.append(on_grid(new_centers[-1] + max(least, pitch * ratio)))
        if new_centers[0] - widths[0] / 2 <= 0 or new_centers[-1] + widths[-1] / 2 >= new_size[axis]:
            fail(f"the {edge} edge's {len(names)} pins do not fit along {um(new_size[axis])} um")
        across = {"north": (0, new_size[1] - size[1]), "east": (new_size[0] - size[0], 0)}.get(edge, (0, 0))
        for name, old, new in zip(names, centers, new_centers):
            along = round(new - old)
            moves[name] = (along + across[0], across[1]) if axis == 0 else (across[0], along + across[1])

    def scaled(match):
        x0, y0, x1, y1 = (nm(value) for value in match.groups())
        return rect(*(on_grid(value * new_size[index % 2] / size[index % 2] - GRID_NM / 2)
                      for index, value in enumerate((x0, y0, x1, y1))))

    def moved_pin(block):
        name = block.group(2)
        if name not in moves:
            return RECT.sub(scaled, block.group(0))
        dx, dy = moves[name]
        return RECT.sub(lambda match: rect(*(nm(value) + (dx, dy)[index % 2]
                                             for index, value in enumerate(match.groups()))), block.group(0))

    body = re.sub(PIN % r"\S+", moved_pin, text, flags=re.M | re.S)
    obs = re.search(r"^  OBS\s*\n.*?^  END[ \t]*\n", body, re.M | re.S)
    if obs is None:
        fail("no OBS")
    body = body[:obs.start()] + RECT.sub(scaled, obs.group(0)) + body[obs.end():]
    size_line = f"SIZE {um(new_size[0])} BY {um(new_size[1])} ;"
    body, count = re.subn(r"^([ \t]*)SIZE\s+[0-9.]+\s+BY\s+[0-9.]+\s*;", lambda match: match.group(1) + size_line,
                          body, count=1, flags=re.M)
    if count != 1:
        fail("no SIZE")
    return body, pins, rows


def write(output, name, text, what):
    path = os.path.join(output, name)
    open(path, "w").write(text)
    print(f"Abstract pin cases: wrote {path}, {what}")


def replace_pin(text, name, change):
    block = pin_block(text, name)
    return text[:block.start()] + change(block.group(0)) + text[block.end():]


def stretch(text, name, edge, low, high):
    """One pin with the ends of its shapes along its edge moved by low and high nm"""
    axis = 0 if edge in ("north", "south") else 1

    def change(match):
        box = [nm(value) for value in match.groups()]
        box[axis] += low
        box[axis + 2] += high
        return rect(*box)

    return replace_pin(text, name, lambda block: RECT.sub(change, block))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--size", nargs=2, type=float, default=COMPACT_SIZE_UM, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    text = open(args.lef).read()
    size_line = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if size_line is None:
        fail(f"{args.lef} has no SIZE")
    size = (nm(size_line.group(1)), nm(size_line.group(2)))
    new_size = (nm(args.size[0]), nm(args.size[1]))
    os.makedirs(args.output, exist_ok=True)

    # Shrink the slot with every pin kept
    base, pins, rows = compact(text, size, new_size)
    write(args.output, "abstract_compact.lef", base,
          f"SIZE {um(new_size[0])} BY {um(new_size[1])}, {len(pins)} signal pins moved along their edges, "
          f"supply straps and obstructions scaled with the die")
    _, compact_rows = signal_rows(base, new_size)
    if compact_rows != rows:
        fail("the compact copy changed an edge's order")

    # Swap the places of two neighbours on one edge
    first, second = SWAPPED
    edge = pins[first]["edge"]
    if pins[second]["edge"] != edge or abs(rows[edge].index(first) - rows[edge].index(second)) != 1:
        fail(f"{first} and {second} are not neighbours on one edge")
    ports = {name: re.search(r"^\s*PORT\s*\n.*^\s*END[ \t]*\n", pin_block(base, name).group(0), re.M | re.S)
             for name in SWAPPED}
    swapped = replace_pin(base, first, lambda block: block.replace(ports[first].group(0), ports[second].group(0)))
    swapped = replace_pin(swapped, second, lambda block: block.replace(ports[second].group(0), ports[first].group(0)))
    write(args.output, "abstract_pins_swapped.lef", swapped, f"{first} and {second} swapped on the {edge} edge")

    # Put one pin on another layer
    name, layer, other = RELAYERED
    relayered = replace_pin(base, name, lambda block: block.replace(f"LAYER {layer} ;", f"LAYER {other} ;"))
    if relayered == base:
        fail(f"{name} has no shape on {layer}")
    write(args.output, "abstract_pin_layer.lef", relayered, f"{name} on {other} for {layer}")

    # Move one south pin to the north edge at the same x
    name = MOVED_EDGE
    if pins[name]["edge"] != "south":
        fail(f"{name} is not a south pin")
    moved = replace_pin(base, name, lambda block: RECT.sub(
        lambda match: rect(nm(match.group(1)), new_size[1] - (nm(match.group(4)) - nm(match.group(2))),
                           nm(match.group(3)), new_size[1]), block))
    write(args.output, "abstract_pin_other_edge.lef", moved, f"{name} moved from the south to the north edge")

    # Drop one pin
    dropped = replace_pin(base, DROPPED, lambda block: "")
    write(args.output, f"abstract_without_{DROPPED}.lef", dropped, f"PIN {DROPPED} removed")

    # Bring two neighbours closer than the edge's smallest pitch and gap
    first, second = CLOSER
    edge = pins[first]["edge"]
    if pins[second]["edge"] != edge or rows[edge].index(second) != rows[edge].index(first) + 1:
        fail(f"{second} does not follow {first} on one edge")
    shift = nm(CLOSER_UM)
    closer = stretch(base, second, edge, -shift, -shift)
    write(args.output, "abstract_pins_closer.lef", closer, f"{second} {CLOSER_UM} um closer to {first}")

    # Trim the second pin at its far end, so that only the pitch falls short
    trim = nm(TRIM_UM)
    trimmed = stretch(base, second, edge, 0, -trim)
    write(args.output, "abstract_pin_trimmed.lef", trimmed, f"{second} {TRIM_UM} um shorter away from {first}")

    # Widen the second pin on both ends, so that only the gap falls short
    widened = stretch(base, second, edge, -trim, trim)
    write(args.output, "abstract_pin_widened.lef", widened, f"{second} {TRIM_UM} um longer at each end")

    # Move one pin off its edge into the die
    if pins[OFF_EDGE]["edge"] != "west":
        fail(f"{OFF_EDGE} is not a west pin")
    inward = nm(OFF_EDGE_UM)
    off_edge = replace_pin(base, OFF_EDGE, lambda block: RECT.sub(
        lambda match: rect(nm(match.group(1)) + inward, nm(match.group(2)), nm(match.group(3)) + inward,
                           nm(match.group(4))), block))
    write(args.output, "abstract_pin_off_edge.lef", off_edge, f"{OFF_EDGE} {OFF_EDGE_UM} um inside the west edge")

    # Give one west pin a second shape on the south edge
    name, x = TWO_EDGES
    if pins[name]["edge"] != "west":
        fail(f"{name} is not a west pin")
    block = pin_block(base, name).group(0)
    shape = RECT.search(block)
    extra = f"{shape.group(0)}\n        {rect(nm(x), 0, nm(x) + 200, 1000)}"
    two_edges = replace_pin(base, name, lambda block: block.replace(shape.group(0), extra, 1))
    write(args.output, "abstract_pin_two_edges.lef", two_edges, f"{name} with a second shape on the south edge")

    # Remove one pin's ports
    shapeless = replace_pin(base, SHAPELESS, lambda block: re.sub(r"^\s*PORT\s*\n.*^\s*END[ \t]*\n", "", block,
                                                                  flags=re.M | re.S))
    write(args.output, "abstract_pin_without_shapes.lef", shapeless, f"{SHAPELESS} without a port")

    # Turn one output into an input and the core clock into a signal pin
    name, direction, other = REDIRECTED
    kinds = replace_pin(base, name, lambda block: block.replace(f"DIRECTION {direction} ;", f"DIRECTION {other} ;"))
    clock, use, other_use = REUSED
    kinds = replace_pin(kinds, clock, lambda block: block.replace(f"USE {use} ;", f"USE {other_use} ;"))
    if kinds.count(f"DIRECTION {other} ;") != base.count(f"DIRECTION {other} ;") + 1 or \
            kinds.count(f"USE {other_use} ;") != base.count(f"USE {other_use} ;") + 1:
        fail(f"{name} is no {direction} or {clock} is not USE {use}")
    write(args.output, "abstract_pin_kinds.lef", kinds, f"{name} DIRECTION {other}, {clock} USE {other_use}")

    # Move one supply pin's straps to another layer
    block = pin_block(base, STRAPS).group(0)
    if "LAYER TopMetal1 ;" not in block:
        fail(f"{STRAPS} has no strap on TopMetal1")
    moved = replace_pin(base, STRAPS, lambda block: block.replace("LAYER TopMetal1 ;", "LAYER Metal5 ;"))
    write(args.output, "abstract_straps_on_metal5.lef", moved, f"{STRAPS} straps on Metal5")

    # Remove every pin
    pinless = re.sub(PIN % r"\S+", "", base, flags=re.M | re.S)
    write(args.output, "abstract_without_pins.lef", pinless, "every PIN removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
