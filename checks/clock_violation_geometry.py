#!/usr/bin/env python3
"""Clock routing violations by geometry"""

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

BIN = 5000
STACK_LAYERS = ("Metal2", "Metal3", "Metal4")
CUT_BELOW = {"Metal2": "Metal1", "Metal3": "Metal2", "Metal4": "Metal3", "Metal5": "Metal4", "TopMetal1": "Metal5"}
FIXED_KINDS = ("power wire", "power via", "obstruction", "pin", "reservation")

STEP = re.compile(r"net (\S+): (Metal\d|TopMetal\d) shape of ([\d.]+) um at \((-?[\d.]+), (-?[\d.]+)\) away from a cell pin$")
NARROW = re.compile(r"net (\S+): (Metal\d|TopMetal\d) wire ([\d.]+) um wide at \((-?[\d.]+), (-?[\d.]+)\), ([\d.]+) needed$")
CLOSE = re.compile(r"net (\S+): (Metal\d|TopMetal\d) ([\d.]+) um from (.+) at \((-?[\d.]+), (-?[\d.]+)\), ([\d.]+) needed$")
UNROUTED = re.compile(r"net (\S+): no wiring in the database$")


class InputError(Exception):
    pass


def distance(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".") if value % 10 else f"{value / 1000:.2f}"


def rect_text(box):
    return f"({um(box[0])}, {um(box[1])})-({um(box[2])}, {um(box[3])})"


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


# Rule report

def read_report(path):
    violations = []
    total = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if text.startswith(("rule ", "design ", "clock nets up to the last buffer level ")):
                continue
            if text.startswith("violations "):
                total = int(text.split()[1])
                continue
            if not text.startswith("violation "):
                raise InputError(f"{path}:{number}: '{text}' not understood")
            body = text[len("violation "):]
            match = STEP.match(body)
            if match:
                violations.append({"kind": "step" if match.group(2) in ("Metal2", "Metal3") else "layer",
                                   "net": match.group(1), "layer": match.group(2),
                                   "length": float(match.group(3)),
                                   "x": float(match.group(4)), "y": float(match.group(5)), "line": body})
                continue
            match = NARROW.match(body)
            if match:
                violations.append({"kind": "narrow", "net": match.group(1), "layer": match.group(2),
                                   "width": float(match.group(3)), "x": float(match.group(4)),
                                   "y": float(match.group(5)), "line": body})
                continue
            match = CLOSE.match(body) or UNROUTED.match(body)
            if match:
                raise InputError(f"{path}:{number}: a violation of a kind that this table does not explain: '{body}'")
            raise InputError(f"{path}:{number}: '{text}' not understood")
    if total is None:
        raise InputError(f"{path}: no 'violations' count line, the report is cut short")
    if total != len(violations):
        raise InputError(f"{path}: {len(violations)} violation lines, the count line says {total}")
    return violations


# Views

def read_lef_extras(paths):
    """Obstructions of each macro and the metal of each fixed via, in um"""
    obstructions = defaultdict(list)
    vias = {}
    for path in paths:
        with open(path) as stream:
            lines = [line.split("#")[0].strip() for line in stream]
        macro = None
        via = None
        in_obs = False
        layer = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0].upper() == "VIA" and len(words) > 1 and macro is None:
                via = words[1]
                vias[via] = defaultdict(list)
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via):
                if words[1] == macro:
                    macro = None
                else:
                    via = None
                in_obs = False
            elif words[0] == "OBS" and macro:
                in_obs = True
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and (in_obs or via):
                values = [float(value) for value in words[1:] if value not in (";", "MASK")]
                if words[1] == "MASK":
                    values = values[1:]
                x0, y0, x1, y1 = values[:4]
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if in_obs:
                    obstructions[macro].append((layer, box))
                else:
                    vias[via][layer].append(box)
    return obstructions, vias


def via_boxes(def_path, lef_vias, routing):
    """Metal of every via, in DEF units relative to its origin, by via name and routing layer"""
    table = {}
    for name, layers in lef_vias.items():
        table[name] = {layer: [tuple(round(value * 1000) for value in box) for box in boxes]
                       for layer, boxes in layers.items() if layer in routing}
    with open(def_path) as stream:
        inside = False
        buffer = ""
        for line in stream:
            text = line.strip()
            if text.startswith("VIAS "):
                inside = True
                continue
            if text.startswith("END VIAS"):
                break
            if not inside:
                continue
            buffer += " " + text
            if not text.endswith(";"):
                continue
            words = buffer.split()
            buffer = ""
            name = words[1]
            fields = {}
            key = None
            for word in words[2:]:
                if word == "+":
                    key = None
                elif key is None:
                    key = word
                    fields[key] = []
                elif word != ";":
                    fields[key].append(word)
            if "VIARULE" not in fields or "ORIGIN" in fields or "OFFSET" in fields or "PATTERN" in fields:
                raise InputError(f"{def_path}: via {name} is not a plain via rule array")
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            table[name] = {bottom: [(-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)],
                           top: [(-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]}
    return table


def read_via_places(def_path, via_names):
    """Every via of the regular and special nets: (net, name, x, y, special)"""
    places = []
    section = None
    statement = []
    with open(def_path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                    section = text.split()[0]
                continue
            if text.startswith("END NETS") or text.startswith("END SPECIALNETS"):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            net = words[1]
            special = section == "SPECIALNETS"
            last = None
            index = 2
            routing = False
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                    routing = True
                    last = None
                elif routing and word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if len(values) >= 2 and re.fullmatch(r"-?\d+|\*", values[0]):
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        last = (x, y)
                    index = end
                elif routing and word == "RECT":
                    index = words.index(")", index)
                elif routing and word in via_names and last is not None:
                    count_x = count_y = 1
                    step_x = step_y = 0
                    if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        if words[index + 1] != "N":
                            raise InputError(f"{def_path}: via {word} of {net} is turned {words[index + 1]}")
                        index += 1
                    if index + 1 < len(words) and words[index + 1] == "DO":
                        count_x, count_y = int(words[index + 2]), int(words[index + 4])
                        step_x, step_y = int(words[index + 6]), int(words[index + 7])
                        index += 7
                    for column in range(count_x):
                        for row in range(count_y):
                            places.append((net, word, last[0] + column * step_x, last[1] + row * step_y, special))
                index += 1
    return places


def read_reservations(def_path):
    boxes = []
    pattern = re.compile(r"- LAYER (\S+)(?: \+ [A-Z]+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as stream:
        inside = False
        for line in stream:
            if line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = pattern.search(line)
                if not match:
                    raise InputError(f"{def_path}: blockage '{line.strip()}' not understood")
                x0, y0, x1, y1 = (int(value) for value in match.group(2, 3, 4, 5))
                boxes.append((match.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    if not boxes:
        raise InputError(f"{def_path}: no routing blockages, so the Metal5 reservations are unknown")
    return boxes


def read_access_points(path):
    pins = {}
    current = None
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "stored":
                stored = words[1] == "1"
            elif words[0] == "pin" and len(words) == 8:
                net, instance, pin, master, orient = words[1:6]
                current = {"net": net, "instance": instance, "pin": pin, "master": master, "orient": orient,
                           "origin": (int(words[6]), int(words[7])), "points": []}
                pins[(instance, pin)] = current
            elif words[0] == "ap" and len(words) == 7 and current is not None:
                current["points"].append({"offset": (int(words[1]), int(words[2])), "layer": words[3],
                                          "types": (words[4], words[5]), "preferred": words[6] == "1"})
            elif words[0] == "end":
                ended = True
            else:
                raise InputError(f"{path}:{number}: '{line.strip()}' not understood")
    if not ended:
        raise InputError(f"{path}: no end line, the file is cut short")
    return pins, stored


# Shapes by place

class Index:
    def __init__(self, wanted):
        self.wanted = wanted
        self.squares = defaultdict(list)

    def add(self, layer, box, net, kind):
        entry = (layer, box, net, kind)
        for x in range(box[0] // BIN, box[2] // BIN + 1):
            for y in range(box[1] // BIN, box[3] // BIN + 1):
                if (layer, x, y) in self.wanted:
                    self.squares[(layer, x, y)].append(entry)

    def near(self, layer, box, reach):
        seen = set()
        for x in range((box[0] - reach) // BIN, (box[2] + reach) // BIN + 1):
            for y in range((box[1] - reach) // BIN, (box[3] + reach) // BIN + 1):
                for entry in self.squares.get((layer, x, y), []):
                    if id(entry) in seen:
                        continue
                    seen.add(id(entry))
                    gap = distance(box, entry[1])
                    if gap < reach:
                        yield entry, gap


def want(wanted, layer, box, reach):
    for x in range((box[0] - reach) // BIN, (box[2] + reach) // BIN + 1):
        for y in range((box[1] - reach) // BIN, (box[3] + reach) // BIN + 1):
            wanted.add((layer, x, y))


def on_track(value, pattern):
    start, count, step = pattern
    return value >= start and (value - start) % step == 0 and (value - start) // step < count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reservations", required=True, help="DEF that still holds the Metal5 reservations")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--access-points", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    print("Clock violation geometry: each clock routing violation against the shapes around it")
    for path in [args.def_file, args.reservations, args.report, args.access_points] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"Clock violation geometry: FAIL, {path} not found")
    try:
        import layout_geometry
        violations = read_report(args.report)
        print(f"  read {args.report}: {len(violations)} violations")
        lef = layout.Lef(args.lef)
        obstructions, lef_vias = read_lef_extras(args.lef)
        design = layout.Def(args.def_file)
        print(f"  read {args.def_file}: {len(design.components)} components, {len(design.nets)} nets")
        routing = lef.routing_layers()
        vias = via_boxes(args.def_file, lef_vias, routing)
        places = read_via_places(args.def_file, set(vias))
        print(f"  {len(places)} vias placed")
        reservations = read_reservations(args.reservations)
        print(f"  read {args.reservations}: {len(reservations)} routing blockages")
        access, stored = read_access_points(args.access_points)
        print(f"  read {args.access_points}: {len(access)} ruled pins, "
              f"{sum(len(pin['points']) for pin in access.values())} access points "
              f"({'stored in the database' if stored else 'found by the router on the loaded database'})")
    except (layout.ParseError, InputError, OSError, ImportError, KeyError, ValueError) as error:
        sys.exit(f"Clock violation geometry: FAIL, {error}")
    units = design.units
    if units != 1000:
        sys.exit(f"Clock violation geometry: FAIL, {units} DEF units to the um, 1000 expected")

    # Tracks and rule values
    tracks = {}
    for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
        axis = "X" if lef.layer(layer).direction == "VERTICAL" else "Y"
        tracks[layer] = (axis, design.track_pattern(layer, axis))
    for layer in ("Metal2", "Metal4"):
        if tracks[layer][0] != "X":
            sys.exit(f"Clock violation geometry: FAIL, {layer} is not vertical")
    spacing = {layer: round(2 * lef.layer(layer).min_spacing() * units) for layer in routing}
    width = {layer: round(2 * lef.layer(layer).width * units) for layer in routing}
    same_grid = tracks["Metal2"][1] == tracks["Metal4"][1]
    print(f"  Metal2 tracks x {tracks['Metal2'][1]}, Metal4 tracks x {tracks['Metal4'][1]}"
          f"{', the same grid' if same_grid else ''}; doubled spacing "
          + ", ".join(f"{layer} {spacing[layer] / units:.2f}" for layer in STACK_LAYERS + ("Metal5",)))
    site = design.site_width()

    # Ruled pins and their access points
    ruled_nets = {name for name, net in design.nets.items() if net.rule}
    ruled_pins = []
    for name in sorted(ruled_nets):
        for instance, pin in design.nets[name].connections:
            if instance != "PIN":
                ruled_pins.append((name, instance, pin))
    missing = [key for key in ((instance, pin) for _, instance, pin in ruled_pins) if key not in access]
    if missing:
        sys.exit(f"Clock violation geometry: FAIL, no access points listed for {len(missing)} ruled pins, "
                 f"such as {missing[0][0]}/{missing[0][1]}")
    pin_shapes = {}
    for net, instance, pin in ruled_pins:
        component = design.components[instance]
        shapes = [box for box in layout.pin_boxes(design, lef, instance, pin)]
        pin_shapes[(instance, pin)] = shapes
        record = access[(instance, pin)]
        if record["origin"] != (component.x, component.y):
            sys.exit(f"Clock violation geometry: FAIL, {instance} is at {record['origin']} in the database "
                     f"and at ({component.x}, {component.y}) in the DEF")
        for point in record["points"]:
            x, y = component.x + point["offset"][0], component.y + point["offset"][1]
            point["at"] = (x, y)
            if not any(layer == point["layer"] and x0 <= x <= x1 and y0 <= y <= y1
                       for layer, x0, y0, x1, y1 in shapes):
                sys.exit(f"Clock violation geometry: FAIL, access point ({x}, {y}) of {instance}/{pin} "
                         f"lies outside the pin")
            point["m2"] = on_track(x, tracks["Metal2"][1])
            point["m4"] = on_track(x, tracks["Metal4"][1])
        if component.x % site:
            sys.exit(f"Clock violation geometry: FAIL, {instance} is off the site grid")

    # Straight stack above an access point
    # The pads are those of the vias that the router uses most at clock pins, and the Metal4 wire is double width
    # and one row high, centred on the point.
    via_use = Counter(name for net, name, x, y, special in places if net in ruled_nets)
    stack_vias = {}
    for bottom in ("Metal1", "Metal2", "Metal3"):
        names = [name for name, count in via_use.most_common() if bottom in vias[name]
                 and routing.index(bottom) + 1 < len(routing) and routing[routing.index(bottom) + 1] in vias[name]]
        if not names:
            sys.exit(f"Clock violation geometry: FAIL, no via from {bottom} on the clock nets")
        stack_vias[bottom] = names[0]
    row_height = round(lef.macros[next(iter(access.values()))["master"]].height * units)
    print(f"  straight stack of {', '.join(stack_vias.values())} and a {width['Metal4'] / units:.2f} um Metal4 wire "
          f"{row_height / units:.2f} um long")

    def stack_regions(x, y):
        regions = defaultdict(list)
        for bottom, name in stack_vias.items():
            for layer, boxes in vias[name].items():
                if layer in STACK_LAYERS:
                    for box in boxes:
                        regions[layer].append((x + box[0], y + box[1], x + box[2], y + box[3]))
        half = width["Metal4"] // 2
        regions["Metal4"].append((x - half, y - row_height // 2, x + half, y + row_height // 2))
        return regions

    # Areas that the questions look at
    wanted = set()
    for net, instance, pin in ruled_pins:
        for point in access[(instance, pin)]["points"]:
            for layer, boxes in stack_regions(*point["at"]).items():
                for box in boxes:
                    want(wanted, layer, box, spacing[layer])
    for violation in violations:
        x, y = round(violation["x"] * units), round(violation["y"] * units)
        for layer in ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
            want(wanted, layer, (x - 60000, y - 60000, x + 60000, y + 60000), 0)

    # Collect the shapes there
    index = Index(wanted)
    geometry = layout_geometry.Geometry(args.def_file, args.lef, routing)
    wires = defaultdict(list)
    for layer, shapes in geometry.wires.items():
        for net, box, drawn in shapes:
            entry = (box.left, box.bottom, box.right, box.top)
            special = net in ("VDD", "VSS") or (net in design.nets and design.nets[net].use in ("POWER", "GROUND"))
            index.add(layer, entry, net, "power wire" if special else "wire")
            wires[(net, layer)].append((entry, drawn))
    via_count = 0
    for net, name, x, y, special in places:
        for layer, boxes in vias[name].items():
            for box in boxes:
                index.add(layer, (x + box[0], y + box[1], x + box[2], y + box[3]), net, "power via" if special else "via")
                via_count += 1
    for name, pin in design.pins.items():
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            index.add(layer, (x0, y0, x1, y1), pin["net"] or name, "pin")
    macro_shapes = 0
    for name, component in design.components.items():
        macro = lef.macros.get(component.master)
        if macro is None or not (macro.macro_class or "").startswith("BLOCK"):
            continue
        for layer, box in obstructions.get(component.master, []):
            x0, y0, x1, y1 = layout.transform_box(component, macro, box)
            index.add(layer, (round(component.x + x0 * units), round(component.y + y0 * units),
                              round(component.x + x1 * units), round(component.y + y1 * units)), name, "obstruction")
            macro_shapes += 1
        for pin_name in macro.pins:
            for layer, x0, y0, x1, y1 in layout.pin_boxes(design, lef, name, pin_name):
                index.add(layer, (x0, y0, x1, y1), f"{name}/{pin_name}", "pin")
                macro_shapes += 1
    for layer, box in reservations:
        index.add(layer, box, "", "reservation")
    print(f"  indexed {sum(len(shapes) for shapes in geometry.wires.values())} wires, {via_count} via pads, "
          f"{macro_shapes} macro shapes and {len(reservations)} reservations")

    def occupants(net, regions, kinds=None):
        found = {}
        for layer, boxes in regions.items():
            for box in boxes:
                for (other_layer, other, other_net, kind), gap in index.near(layer, box, spacing[layer]):
                    if other_net == net or (kinds and kind not in kinds):
                        continue
                    key = (other_layer, other, other_net, kind)
                    if key not in found or gap < found[key]:
                        found[key] = gap
        return sorted(found.items(), key=lambda item: (STACK_LAYERS.index(item[0][0]) if item[0][0] in STACK_LAYERS
                                                       else 9, item[1]))

    def describe(entry, gap):
        layer, box, net, kind = entry
        owner = "Metal5 reservation" if kind == "reservation" else f"{net} {kind}"
        return f"{owner} {layer} {rect_text(box)} at {gap / units:.3f}"

    # Census of the ruled pins
    census = []
    for net, instance, pin in ruled_pins:
        record = access[(instance, pin)]
        tracked = [point for point in record["points"] if point["m4"]]
        free_fixed = 0
        free_all = 0
        for point in tracked:
            regions = stack_regions(*point["at"])
            point["fixed"] = occupants(net, regions, FIXED_KINDS)
            point["all"] = occupants(net, regions)
            free_fixed += not point["fixed"]
            free_all += not point["all"]
        census.append({"net": net, "instance": instance, "pin": pin, "master": record["master"],
                       "orient": record["orient"], "points": len(record["points"]), "on_track": len(tracked),
                       "free_fixed": free_fixed, "free_all": free_all})

    # Steps at cell pins
    own_vias = defaultdict(list)
    for net, name, x, y, special in places:
        if not special:
            bottom = next(layer for layer in routing if layer in vias[name])
            own_vias[(net, bottom)].append((x, y, name))
    rows = []
    for number, violation in enumerate(violations, 1):
        violation["number"] = number
        net, layer = violation["net"], violation["layer"]
        x, y = round(violation["x"] * units), round(violation["y"] * units)
        matches = [(box, drawn) for box, drawn in wires.get((net, layer), [])
                   if abs(box[0] - x) <= 5 and abs(box[1] - y) <= 5]
        if violation["kind"] == "narrow":
            matches = [(box, drawn) for box, drawn in matches
                       if abs(min(box[2] - box[0], box[3] - box[1]) - violation["width"] * units) <= 5]
        if not matches:
            sys.exit(f"Clock violation geometry: FAIL, no {layer} shape of {net} at ({violation['x']}, "
                     f"{violation['y']}) in {args.def_file}")
        box = matches[0][0]
        violation["box"] = box
        if violation["kind"] == "step":
            rows.append(step_row(violation, box, design, access, pin_shapes, own_vias, tracks, occupants,
                                 describe, stack_regions, units))
        elif violation["kind"] == "narrow":
            rows.append(narrow_row(violation, box, index, spacing, width, units, describe))
        else:
            rows.append(layer_row(violation, box, index, spacing, width, units, describe, own_vias))
        print(f"  {number:2d} {violation['kind']:6s} {net} {layer}: {rows[-1]['cause']}")

    write_outputs(args, rows, census, access, lef, pin_shapes, design, tracks, site, units, stack_vias,
                  row_height, spacing, width, stored, same_grid, ruled_nets)
    print(f"Clock violation geometry: done, {len(rows)} violations explained in {args.out}")
    return 0


def served_pin(net, box, design, pin_shapes):
    best = None
    for instance, pin in design.nets[net].connections:
        if instance == "PIN":
            continue
        for layer, x0, y0, x1, y1 in pin_shapes[(instance, pin)]:
            gap = distance(box, (x0, y0, x1, y1))
            if best is None or gap < best[0]:
                best = (gap, instance, pin)
    if best is None:
        raise InputError(f"net {net} has no cell pin")
    return best


def step_row(violation, box, design, access, pin_shapes, own_vias, tracks, occupants, describe, stack_regions, units):
    net = violation["net"]
    gap, instance, pin = served_pin(net, box, design, pin_shapes)
    record = access[(instance, pin)]
    shapes = pin_shapes[(instance, pin)]
    metal1 = [(x0, y0, x1, y1) for layer, x0, y0, x1, y1 in shapes if layer == "Metal1"]
    points = record["points"]
    tracked = [point for point in points if point["m4"]]

    # Find the stack that the router made
    landing = [(x, y, name) for x, y, name in own_vias.get((net, "Metal1"), [])
               if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in metal1)]
    if not landing:
        raise InputError(f"no Via1 of {net} on {instance}/{pin}")
    via1 = min(landing, key=lambda place: distance((place[0], place[1]) * 2, box))
    reached = min(own_vias.get((net, "Metal3"), []), default=None,
                  key=lambda place: abs(place[0] - via1[0]) + abs(place[1] - via1[1]))
    if reached is None or abs(reached[0] - via1[0]) + abs(reached[1] - via1[1]) > 10000:
        raise InputError(f"no Via3 of {net} near {instance}/{pin}")
    via2 = [place for place in own_vias.get((net, "Metal2"), [])
            if abs(place[0] - via1[0]) + abs(place[1] - via1[1]) <= 10000]
    step_x = reached[0] - via1[0]
    step_y = reached[1] - via1[1]
    m4_start = tracks["Metal4"][1]
    track_index = (reached[0] - m4_start[0]) // m4_start[2]

    # Look at the straight stack above the access point that the router took
    used = next((point for point in points if point["at"] == (via1[0], via1[1])), None)
    straight = occupants(net, stack_regions(via1[0], via1[1]))
    fixed = [item for item in straight if item[0][3] in FIXED_KINDS]
    xs = sorted({point["at"][0] for point in points})
    tracked_xs = sorted({point["at"][0] for point in tracked})
    free_fixed = sum(1 for point in tracked if not point["fixed"])
    free_all = sum(1 for point in tracked if not point["all"])
    blockers = Counter(entry[2] or "Metal5 reservation" for entry, _ in straight if entry[0] == "Metal4")
    if not tracked:
        cause = "no access point under a Metal4 track"
    elif fixed:
        cause = "fixed shape in the straight path: " + ", ".join(sorted({f"{entry[3]} {entry[2] or ''} {entry[0]}".strip()
                                                                          for entry, _ in fixed}))
    elif blockers:
        cause = "Metal4 near the straight path taken by " + ", ".join(name for name, _ in blockers.most_common(3))
    else:
        lower = Counter(entry[2] for entry, _ in straight)
        cause = ("Metal2/Metal3 near the straight path taken by " + ", ".join(name for name, _ in lower.most_common(3))
                 if lower else "straight path clear as routed")
    return {
        "number": violation["number"], "kind": "step", "net": net, "violation": violation["line"],
        "shape": f"{violation['layer']} {rect_text(box)}",
        "cell": instance, "master": record["master"], "orient": {"R0": "N", "MX": "FS"}.get(record["orient"], record["orient"]),
        "pin": pin, "pin_shapes": "; ".join(rect_text(shape) for shape in metal1),
        "access": f"{len(points)} points at x {', '.join(um(x) for x in xs)}",
        "on_tracks": (f"Metal2 and Metal4: {len(tracked)} points at x {', '.join(um(x) for x in tracked_xs)}; "
                      f"{free_fixed} with no fixed shape near the straight stack, {free_all} with nothing near it")
        if tracked else "none under a Metal2 or Metal4 track",
        "used": f"Via1 at ({um(via1[0])}, {um(via1[1])}){'' if used else ', not an access point of the router'}"
                f", {'on' if used and used['m4'] else 'off'} the Metal2/Metal4 tracks",
        "reached": f"Metal4 track {track_index} at x {um(reached[0])} (Via3 at y {um(reached[1])}), "
                   f"stepped {um(abs(step_x))} um {'east' if step_x > 0 else 'west' if step_x < 0 else 'in x'} "
                   f"and {um(abs(step_y))} um {'north' if step_y > 0 else 'south' if step_y < 0 else 'in y'}, "
                   f"{len(via2)} Via2",
        "step_x": step_x, "step_y": step_y, "via1": via1, "on_track": bool(used and used["m4"]),
        "occupants": [describe(entry, gap) for entry, gap in straight],
        "occupant_entries": straight,
        "cause": cause,
    }


def narrow_row(violation, box, index, spacing, width, units, describe):
    layer = violation["layer"]
    net = violation["net"]
    # Widen about the centre line, and lengthen each end by as much, since a wire ends half its width past its end point
    drawn = min(box[2] - box[0], box[3] - box[1])
    wide = grow(box, (width[layer] - drawn) // 2)
    near = []
    breaks = []
    for entry, gap in sorted(index.near(layer, box, spacing[layer]), key=lambda item: item[1]):
        other_layer, other, other_net, kind = entry
        if other_net == net:
            continue
        after = distance(wide, other)
        near.append(f"{describe(entry, gap)}, {after / units:.3f} um when widened"
                    + (" (breaks)" if after < spacing[layer] else ""))
        if after < spacing[layer]:
            breaks.append(entry)
    for entry, after in index.near(layer, wide, spacing[layer]):
        if entry[2] != net and distance(box, entry[1]) >= spacing[layer]:
            near.append(f"{describe(entry, distance(box, entry[1]))}, {after / units:.3f} um when widened (breaks)")
            breaks.append(entry)
    names = Counter("Metal5 reservation" if entry[3] == "reservation" else f"{entry[2]} {entry[3]}" for entry in breaks)
    cause = ("widening breaks spacing to " + ", ".join(names)) if breaks else "widening would keep the spacing"
    return {"number": violation["number"], "kind": "narrow", "net": net, "violation": violation["line"],
            "shape": f"{layer} {rect_text(box)}, {um(drawn)} um wide", "occupants": near, "cause": cause,
            "breaks": breaks}


def layer_row(violation, box, index, spacing, width, units, describe, own_vias):
    layer = violation["layer"]
    net = violation["net"]
    vertical = (box[3] - box[1]) > (box[2] - box[0])
    centre = (box[0] + box[2]) // 2 if vertical else (box[1] + box[3]) // 2
    detour = "Metal4" if vertical else "Metal5"
    half = width[detour] // 2
    corridor = ((centre - half, box[1], centre + half, box[3]) if vertical
                else (box[0], centre - half, box[2], centre + half))
    near = []
    blocking = Counter()
    for entry, gap in sorted(index.near(detour, corridor, spacing[detour]), key=lambda item: item[1]):
        if entry[2] == net:
            continue
        near.append(describe(entry, gap))
        blocking[f"{entry[2] or 'Metal5 reservation'} {entry[3]}"] += 1
    ends = [(x, y, name) for x, y, name in own_vias.get((net, "Metal5"), [])
            if box[0] - 2000 <= x <= box[2] + 2000 and box[1] - 2000 <= y <= box[3] + 2000]
    cause = (f"a {'vertical' if vertical else 'horizontal'} {detour} run from {len(ends)} TopVia1 ends is blocked by "
             + ", ".join(f"{name} ({count})" for name, count in blocking.most_common(4))) if blocking else \
        f"nothing within the doubled spacing of a {detour} run along it"
    return {"number": violation["number"], "kind": "layer", "net": net, "violation": violation["line"],
            "shape": f"{layer} {rect_text(box)}", "occupants": near, "cause": cause,
            "ends": [f"{name} at ({um(x)}, {um(y)})" for x, y, name in ends]}


# Outputs

def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(value) for value in widths)}")
    lines.append("")
    for row in [header] + rows:
        for position, cell in enumerate(row):
            text = cell if isinstance(cell, list) else [str(cell)]
            text = [line for line in text if line != ""] or [""]
            prefix = "   * - " if position == 0 else "     - "
            if len(text) == 1:
                lines.append(prefix + text[0])
            else:
                lines.append(prefix + "| " + text[0])
                lines += ["       | " + line for line in text[1:]]
    return lines + [""]


def write_outputs(args, rows, census, access, lef, pin_shapes, design, tracks, site, units, stack_vias, row_height,
                  spacing, width, stored, same_grid, ruled_nets):
    os.makedirs(args.out, exist_ok=True)
    run = f" of run ``{args.run}``" if args.run else ""
    text = []

    # Classes
    driver = {}
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for name in ruled_nets:
        for instance, pin in design.nets[name].connections:
            if instance == "PIN":
                continue
            direction = lef.macros[design.components[instance].master].pins[pin].direction
            if direction == "OUTPUT":
                driver[name] = instance
                outputs[instance].add(name)
            else:
                inputs[instance].add(name)

    def subtree(cell, net):
        """True where net enters or leaves cell, or leaves a cell that cell drives"""
        if net in outputs[cell] or net in inputs[cell]:
            return True
        source = driver.get(net)
        return source is not None and bool(inputs[source] & outputs[cell])

    def owner_class(net, cell=None):
        if net in ruled_nets and cell and subtree(cell, net):
            return "ruled clock net of the cell's own branch"
        if net in ruled_nets:
            return "ruled clock net"
        if net in design.nets and design.nets[net].use == "CLOCK":
            return "leaf clock net"
        if "pass" in (net or ""):
            return "pass-through bus"
        return "signal net"

    steps = [row for row in rows if row["kind"] == "step"]
    for row in steps:
        x = row["via1"][0]
        entries = row["occupant_entries"]
        fixed = [entry for entry, _ in entries if entry[3] in FIXED_KINDS]
        above = [entry for entry, _ in entries if entry[0] == "Metal4" and entry[3] not in FIXED_KINDS
                 and entry[1][0] <= x <= entry[1][2]]
        beside = [entry for entry, _ in entries if entry[0] == "Metal4" and entry[3] not in FIXED_KINDS
                  and entry not in above]
        lower = [entry for entry, _ in entries if entry[0] in ("Metal2", "Metal3") and entry[3] not in FIXED_KINDS]
        if fixed:
            row["class"] = "power via stack next to the stack"
        elif above:
            row["class"] = f"Metal4 track above the pin taken by a {owner_class(above[0][2], row['cell'])}"
        elif beside:
            row["class"] = f"neighbouring Metal4 track used by a {owner_class(beside[0][2], row['cell'])}"
        elif lower:
            row["class"] = "Metal2 or Metal3 wire of another net beside the stack"
        else:
            row["class"] = "nothing near the straight stack"
        row["pass"] = any("pass" in (entry[2] or "") for entry, _ in entries)
    classes = Counter(row["class"] for row in steps)
    pins = {(row["cell"], row["pin"]) for row in steps}
    gates = [row for row in steps if "u_angle_histogram" in row["cell"]]
    text += [f"Summary{run}", "-" * 40, ""]
    table = [["Metal2 and Metal3 steps", str(len(steps)), f"{len(pins)} pins; Via1 on a Metal4 track at "
              f"{sum(1 for row in steps if row['on_track'])}, off it at {sum(1 for row in steps if not row['on_track'])}; "
              f"{len(gates)} at the histogram's bin clock gates, {sum(1 for row in gates if row['pass'])} of them "
              f"with a pass-through wire near the straight stack"]]
    for name, count in classes.most_common():
        table.append([f"   {name}", str(count), ", ".join(str(row["number"]) for row in steps if row["class"] == name)])
    narrow = [row for row in rows if row["kind"] == "narrow"]
    reasons = Counter(row["cause"] for row in narrow)
    table.append(["narrow Metal4 and Metal5", str(len(narrow)), ""])
    for name, count in reasons.most_common():
        table.append([f"   {name}", str(count), ", ".join(str(row["number"]) for row in narrow if row["cause"] == name)])
    for row in rows:
        if row["kind"] == "layer":
            table.append([f"{row['shape'].split()[0]} shape", "1", row["cause"]])
    text += rst_table(["class", "violations", "which"], table)

    # Steps
    text += [f"Metal2 and Metal3 steps at cell pins{run}", "-" * 40, ""]
    table = []
    for row in steps:
        table.append([str(row["number"]), f"``{row['net']}``", row["shape"],
                      [f"``{row['cell']}``", f"{row['master']} {row['orient']}, pin {row['pin']}"],
                      row["pin_shapes"], [row["access"], row["on_tracks"]], row["used"], row["reached"],
                      row["occupants"] or ["none"], row["class"]])
    text += rst_table(["no.", "net", "step shape", "cell and pin", "pin on Metal1", "access points",
                       "Via1", "stack reached", "near the straight stack (owner, kind, layer, rectangle, um)",
                       "reading"], table)

    # Narrow wires
    text += [f"Narrow Metal4 and Metal5 wires{run}", "-" * 40, ""]
    table = [[str(row["number"]), f"``{row['net']}``", row["shape"], row["occupants"] or ["none"], row["cause"]]
             for row in rows if row["kind"] == "narrow"]
    text += rst_table(["no.", "net", "wire", "within the doubled spacing (owner, kind, layer, rectangle, um)",
                       "reading"], table)

    # Other layers
    text += [f"Clock wire off Metal4 and Metal5{run}", "-" * 40, ""]
    table = [[str(row["number"]), f"``{row['net']}``", row["shape"], row["ends"] or ["none"],
              row["occupants"] or ["none"], row["cause"]] for row in rows if row["kind"] == "layer"]
    text += rst_table(["no.", "net", "shape", "ends", "in the way of the same run on the clock layers", "reading"],
                      table)

    # Masters
    text += ["Clock-cell masters on the site grid", "-" * 40, ""]
    masters = defaultdict(lambda: {"N": set(), "FS": set(), "count": Counter(), "shapes": None})
    for key, record in access.items():
        orient = {"R0": "N", "MX": "FS"}.get(record["orient"], record["orient"])
        entry = masters[(record["master"], record["pin"])]
        entry["count"][orient] += 1
        for point in record["points"]:
            entry[orient].add(point["offset"][0])
        if entry["shapes"] is None:
            macro = lef.macros[record["master"]]
            entry["shapes"] = [f"{layer} ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})"
                               for layer, x0, y0, x1, y1 in macro.pins[record["pin"]].shapes]
    start, _, step = tracks["Metal4"][1]
    table = []
    for (master, pin), entry in sorted(masters.items()):
        cells = [master, pin, entry["shapes"]]
        for orient in ("N", "FS"):
            offsets = sorted(entry[orient])
            on = [um(x) for x in offsets if (x - start) % step == 0]
            off = [um(x) for x in offsets if (x - start) % step]
            cells.append([f"{entry['count'][orient]} pins", f"on track: {', '.join(on) or 'none'}",
                          f"between tracks: {', '.join(off) or 'none'}"] if entry["count"][orient] else ["none placed"])
        table.append(cells)
    text += [f"Offsets are access point x positions from the cell's left edge, in um. Every cell sits on the "
             f"{site / units:.2f} um site grid, whose origin is a Metal4 track, so an offset that is a multiple of "
             f"{step / units:.2f} um is under a Metal2 and a Metal4 track wherever the cell is placed.", ""]
    text += rst_table(["master", "pin", "pin shapes (um, cell frame)", "N", "FS"], table)

    # Census
    total = len(census)
    tracked = sum(1 for row in census if row["on_track"])
    free_fixed = sum(1 for row in census if row["free_fixed"])
    free_all = sum(1 for row in census if row["free_all"])
    by_master = defaultdict(lambda: [0, 0, 0, 0])
    for row in census:
        counts = by_master[(row["master"], row["pin"])]
        counts[0] += 1
        counts[1] += row["on_track"] > 0
        counts[2] += row["free_fixed"] > 0
        counts[3] += row["free_all"] > 0
    text += ["Ruled pins with a free straight stack", "-" * 40, ""]
    text += [f"Of {total} pins on ruled nets, {tracked} have an access point under a Metal4 track, {free_fixed} have "
             f"one whose straight stack keeps the doubled spacing from every fixed shape (power wires and vias, "
             f"obstructions, pins and the Metal5 reservations), and {free_all} have one that also keeps it from "
             f"every other net's wire as routed.", ""]
    text += rst_table(["master", "pin", "pins", "under a Metal4 track", "free of fixed shapes", "free as routed"],
                      [[master, pin] + [str(value) for value in counts] for (master, pin), counts in
                       sorted(by_master.items())])

    text += ["Method", "-" * 40, ""]
    text += [f"Access points are the router's own, {'read from the database' if stored else 'found by its pin access step on the final database, which holds none since it was read back from DEF'}. "
             f"The straight stack is {', '.join(stack_vias.values())} at the access point and a "
             f"{width['Metal4'] / units:.2f} um wide Metal4 wire {row_height / units:.2f} um long "
             f"centred on it; a shape is near it when it lies closer than "
             + ", ".join(f"{spacing[layer] / units:.2f} um on {layer}" for layer in STACK_LAYERS)
             + f". Metal2 and Metal4 tracks {'share one grid' if same_grid else 'lie on different grids'}.", ""]

    with open(os.path.join(args.out, "table.rst"), "w") as stream:
        stream.write("\n".join(text))

    # CSV files
    with open(os.path.join(args.out, "table.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["number", "kind", "net", "shape", "cell", "master", "orientation", "pin", "pin shapes",
                         "access points", "on tracks", "via1", "reached", "near", "class", "reading", "report line"])
        for row in rows:
            writer.writerow([row["number"], row["kind"], row["net"], row["shape"], row.get("cell", ""),
                             row.get("master", ""), row.get("orient", ""), row.get("pin", ""),
                             row.get("pin_shapes", ""), row.get("access", ""), row.get("on_tracks", ""),
                             row.get("used", ""), row.get("reached", ""), " | ".join(row["occupants"]),
                             row.get("class", ""), row["cause"], row["violation"]])
    with open(os.path.join(args.out, "census.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "instance", "pin", "master", "orientation", "access points", "under Metal4 tracks",
                         "free of fixed shapes", "free as routed"])
        for row in census:
            writer.writerow([row["net"], row["instance"], row["pin"], row["master"], row["orient"], row["points"],
                             row["on_track"], row["free_fixed"], row["free_all"]])
    print(f"  ruled pins: {total}, {tracked} under a Metal4 track, {free_fixed} free of fixed shapes, "
          f"{free_all} free as routed")
    print(f"  wrote {os.path.join(args.out, 'table.rst')}, table.csv and census.csv")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"Clock violation geometry: FAIL, {error}")
