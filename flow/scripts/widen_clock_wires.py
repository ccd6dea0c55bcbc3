#!/usr/bin/env python3
"""Clock wire widening"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import layout  # noqa: E402

BIN = 5000
SEGMENT = re.compile(r"(ROUTED|NEW) (\S+) TAPER ((?:\( [^)]* \) ?)+)$")
PATCH = re.compile(r"(ROUTED|NEW) (\S+) TAPER \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
BLOCKAGE = re.compile(r"- LAYER (\S+)(?: \+ [A-Z]+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def distance(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return (dx * dx + dy * dy) ** 0.5


class Index:
    """Boxes by grid square, for neighbour queries"""

    def __init__(self):
        self.squares = {}

    def add(self, box, owner):
        for x in range(box[0] // BIN, box[2] // BIN + 1):
            for y in range(box[1] // BIN, box[3] // BIN + 1):
                self.squares.setdefault((x, y), []).append((box, owner))

    def near(self, box, reach):
        seen = set()
        for x in range((box[0] - reach) // BIN, (box[2] + reach) // BIN + 1):
            for y in range((box[1] - reach) // BIN, (box[3] + reach) // BIN + 1):
                for entry in self.squares.get((x, y), []):
                    if id(entry) not in seen:
                        seen.add(id(entry))
                        yield entry


def read_rules(lines):
    """Width and spacing of each layer of each non-default rule"""
    rules = {}
    name = None
    inside = False
    for line in lines:
        text = line.strip()
        if text.startswith("NONDEFAULTRULES"):
            inside = True
        elif text.startswith("END NONDEFAULTRULES"):
            break
        elif inside and text.startswith("- "):
            name = text.split()[1]
            rules[name] = {}
        elif inside and name and text.startswith("+ LAYER"):
            words = text.split()
            values = dict(zip(words[3::2], words[4::2]))
            rules[name][words[2]] = (int(values["WIDTH"]), int(values["SPACING"]))
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", default=["Metal4", "Metal5"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"Clock wires: widen tapered clock wires on {' and '.join(args.layers)} where the rule's spacing is free")
    try:
        import layout_geometry
        lef = layout.Lef(args.lef)
        design = layout.Def(args.def_file)
        geometry = layout_geometry.Geometry(args.def_file, args.lef, args.layers)
    except (layout.ParseError, OSError, ImportError, RuntimeError) as error:
        sys.exit(f"Clock wires: FAIL, {error}")
    with open(args.def_file) as stream:
        lines = stream.readlines()
    rules = read_rules(lines)
    own_spacing = {layer: round(lef.layer(layer).min_spacing() * design.units) for layer in args.layers}
    print(f"  read {args.def_file}: {len(design.nets)} nets, rules {', '.join(rules) or 'none'}")

    # Collect what a widened wire must keep clear of
    obstacles = {layer: Index() for layer in args.layers}
    own = {layer: {} for layer in args.layers}
    for layer in args.layers:
        for net, box, width in geometry.wires[layer]:
            entry = (box.left, box.bottom, box.right, box.top)
            obstacles[layer].add(entry, net)
            own[layer].setdefault(net, []).append(entry)
        for box in geometry.vias[layer]:
            obstacles[layer].add((box.left, box.bottom, box.right, box.top), None)
    for name, pin in design.pins.items():
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer in obstacles:
                obstacles[layer].add((x0, y0, x1, y1), pin["net"] or name)
    blockages = 0
    for line in lines:
        match = BLOCKAGE.search(line)
        if match and match.group(1) in obstacles:
            x0, y0, x1, y1 = (int(value) for value in match.group(2, 3, 4, 5))
            obstacles[match.group(1)].add((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "")
            blockages += 1
    macros = 0
    for component in design.components.values():
        macro = lef.macros.get(component.master)
        if macro is not None and (macro.macro_class or "").startswith("BLOCK") and "Metal4" in obstacles:
            x0, y0, x1, y1 = layout.transform_box(component, macro, (0, 0, macro.width, macro.height))
            units = design.units
            box = (round(component.x + x0 * units), round(component.y + y0 * units),
                   round(component.x + x1 * units), round(component.y + y1 * units))
            obstacles["Metal4"].add(box, "")
            macros += 1
    print(f"  {blockages} routing blockages and {macros} macros kept clear")

    # Widen each tapered segment whose widened shape keeps the rule's spacing
    net = None
    rule = None
    widened = 0
    kept = 0
    output = []
    inside = False
    for line in lines:
        text = line.strip()
        if text.startswith("NETS"):
            inside = True
        elif text.startswith("END NETS"):
            inside = False
        if inside and text.startswith("- "):
            net = text.split()[1]
            rule = design.nets[net].rule if net in design.nets else None
        match = SEGMENT.search(text) if inside and rule in rules else None
        if match and match.group(2) in obstacles and match.group(2) in rules[rule]:
            layer = match.group(2)
            points = POINT.findall(match.group(3))
            if len(points) == 2 and "*" not in points[0]:
                x0, y0 = int(points[0][0]), int(points[0][1])
                x1 = x0 if points[1][0] == "*" else int(points[1][0])
                y1 = y0 if points[1][1] == "*" else int(points[1][1])
                width, spacing = rules[rule][layer]
                half = width // 2
                box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                clear = True
                for other, owner in obstacles[layer].near(box, spacing):
                    gap = distance(box, other)
                    if gap >= spacing:
                        continue
                    # Wires of the net itself merge with the widened wire, and so do its vias that it touches.
                    # A via of the net that the widened wire does not touch keeps the kit's spacing, since a via
                    # enclosure beside a widened wire leaves a notch (M4.b).
                    via = owner is None and any(distance(wire, other) == 0 for wire in own[layer].get(net, []))
                    if owner == net or (via and (gap == 0 or gap >= own_spacing[layer])):
                        continue
                    clear = False
                    break
                if clear:
                    obstacles[layer].add(box, net)
                    line = line.replace(f"{layer} TAPER ", f"{layer} ", 1)
                    widened += 1
                else:
                    kept += 1
        output.append(line)

    # Drop tapered patches that lie inside a wide wire of their net
    # The router leaves narrow patches at the ends of tapered wires. Once the wire is widened they add no metal,
    # but a check that measures each shape would read them as narrow wires.
    wide = {layer: {} for layer in args.layers}
    for layer in args.layers:
        for entries in obstacles[layer].squares.values():
            for box, owner in entries:
                record = design.nets.get(owner) if owner else None
                if record is None or record.rule not in rules or layer not in rules[record.rule]:
                    continue
                if min(box[2] - box[0], box[3] - box[1]) >= rules[record.rule][layer][0]:
                    wide[layer].setdefault(owner, set()).add(box)
    dropped = 0
    result = []
    promote = False
    net = None
    rule = None
    inside = False
    for line in output:
        text = line.strip()
        if text.startswith("NETS"):
            inside = True
        elif text.startswith("END NETS"):
            inside = False
        if inside and text.startswith("- "):
            net = text.split()[1]
            rule = design.nets[net].rule if net in design.nets else None
            promote = False
        match = PATCH.search(text) if inside and rule in rules else None
        if match and match.group(2) in wide:
            layer = match.group(2)
            x, y = int(match.group(3)), int(match.group(4))
            dx0, dy0, dx1, dy1 = (int(value) for value in match.group(5, 6, 7, 8))
            box = (x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1))
            if any(other[0] <= box[0] and other[1] <= box[1] and other[2] >= box[2] and other[3] >= box[3]
                   for other in wide[layer].get(net, ())):
                dropped += 1
                promote = promote or match.group(1) == "ROUTED"
                if text.endswith(";"):
                    result.append(" " * (len(line) - len(line.lstrip())) + ";\n")
                continue
        if promote and text.startswith("NEW "):
            line = line.replace("NEW ", "+ ROUTED ", 1)
            promote = False
        result.append(line)
    output = result

    with open(args.out, "w") as stream:
        stream.writelines(output)
    print(f"  {widened} tapered clock wires widened, {kept} left narrow for want of space")
    print(f"  {dropped} tapered patches inside a wide wire of their net dropped")
    print(f"  wrote {args.out}")
    print("Clock wires: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
