#!/usr/bin/env python3
"""Placement picture"""

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import clock_network  # noqa: E402
import layout  # noqa: E402
import layout_geometry  # noqa: E402
import netlist  # noqa: E402

# RTL units in the order of the data flow, with their colors
UNITS = [
    ("track_input", "#1f5fb4"),
    ("ring_setup", "#17becf"),
    ("map_builder", "#2ca02c"),
    ("builder_lane0", "#005a00"),
    ("builder_lane1", "#a0d400"),
    ("builder_lane2", "#00a08a"),
    ("builder_lane3", "#6b5a2f"),
    ("map_bank_port", "#b8b814"),
    ("hit_input", "#8e5fc4"),
    ("hit_replay", "#e377c2"),
    ("lookup_crossbar", "#8c564b"),
    ("angle_histogram", "#d62728"),
    ("peak_finder", "#ff7f0e"),
    ("result_output", "#f2c14e"),
    ("engine_control", "#9ec5ee"),
    ("config_registers", "#98df8a"),
    ("ahb_bridge", "#c5b0d5"),
    ("reset_sync", "#c49c94"),
    ("pass_through", "#ffe400"),
]
OTHERS = [
    ("clock tree", "#3c3c3c"),
    ("repair and port buffers", "#b4b4b4"),
    ("tie cells", "#707070"),
]
ECO = [
    ("ECO patch", "#ff00ff"),
    ("spare island", "#000000"),
    ("spare in use", "#00b000"),
]
FLOW_COLOR = "#2020ff"
MACRO_COLOR = "#000000"
MACRO_FILL = "#f0f0f0"
TRUNK_COLOR = "#000000"
TEXT_COLOR = "#000000"
LABEL_BACKGROUND = "#ffffff"

# Sizes in pixels of the picture
PIN_MARK = 7
ECO_MARK = 4
ISLAND_MARK = 7
LEGEND_GAP = 16
SWATCH = 11

# Data flow, from label to label
FLOW = [
    ("track", "track_input"), ("track_input", "ring_setup"), ("ring_setup", "map_builder"),
    ("hits", "hit_input"), ("hit_input", "hit_replay"), ("hit_replay", "lookup_crossbar"),
    ("lookup_crossbar", "angle_histogram"), ("angle_histogram", "peak_finder"), ("peak_finder", "result_output"),
    ("result_output", "result"), ("pass_in", "pass_through"), ("pass_through", "pass_out"),
]

# Port groups and the unit whose color their marks take
PORT_GROUPS = [
    (r"^track_", "track", "track_input"),
    (r"^pass_in\[", "pass_in", "pass_through"),
    (r"^pass_out\[", "pass_out", "pass_through"),
    (r"^result_", "result", "result_output"),
    (r"^hit_", "hits", "hit_input"),
    (r"^ahb_h(clk|resetn)$", None, "clock tree"),
    (r"^ahb_", "AHB", "ahb_bridge"),
    (r"^core_clk$", None, "clock tree"),
    (r"^core_rst_n$", None, "reset_sync"),
    (r"^(scan_|test_mode)", "test", "repair and port buffers"),
]


def unit_of(name):
    """RTL unit from the leading part of an instance name, or None for a name without hierarchy"""
    top = name.replace("\\", "").split(".")[0].split("/")[0]
    if not top.startswith("u_") or top == name.replace("\\", ""):
        return None
    unit = top[2:]
    lane = re.match(r"u_map_builder\.g_lane\[(\d+)\]", name.replace("\\", ""))
    if lane:
        return f"builder_lane{lane.group(1)}"
    unit = re.sub(r"^map_[ab]_port\d+$", "map_bank_port", unit)
    unit = re.sub(r"^(core|ahb)_reset_sync$", "reset_sync", unit)
    if re.fullmatch(r"map_[ab]_bank\d+|hit_buffer\d+", unit):
        return None
    return unit


def macro_label(name):
    match = re.match(r"u_map_([ab])_bank(\d+)", name)
    if match:
        return f"map bank {match.group(1).upper()}{match.group(2)}"
    match = re.match(r"u_hit_buffer(\d+)", name)
    if match:
        return f"hit buffer {match.group(1)}"
    return name.split(".")[0]


def hex_color(text):
    return int(text.lstrip("#"), 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", default=["core_clk", "ahb_hclk"])
    parser.add_argument("--image", nargs=2, action="append", required=True, metavar=("FILE", "WIDTH"))
    parser.add_argument("--eco-base", metavar="DEF")
    parser.add_argument("--used", metavar="LIST", help="spare cells in use, one name a line")
    parser.add_argument("--placed", action="store_true", help="draw a placement before routing, without the clock trunk")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef + args.liberty + ([args.eco_base] if args.eco_base else []):
        if not os.path.isfile(path):
            sys.exit(f"Placement picture: {path} not found")
    try:
        lef = layout.Lef(args.lef)
        cells = netlist.read_liberty(args.liberty)
        design = layout.Def(args.def_file)
        networks = clock_network.trace(design, cells, args.ports)
        base = layout.Def(args.eco_base) if args.eco_base else None
    except (layout.ParseError, netlist.ParseError, clock_network.TraceError, OSError) as error:
        sys.exit(f"Placement picture: {error}")
    print(f"Placement picture: {args.def_file}, {len(design.components)} components, {len(design.nets)} nets")

    # Sort the components into units and neutral groups
    colors = dict(UNITS + OTHERS)
    clock_cells = set()
    for record in networks.values():
        clock_cells.update(record["buffers"])
    group = {}
    macros = []
    flat = []
    for name, component in design.components.items():
        master = lef.macros.get(component.master)
        if master is None:
            sys.exit(f"Placement picture: no LEF view of {component.master} ({name})")
        if component.x is None:
            sys.exit(f"Placement picture: {name} is not placed")
        if master.macro_class and master.macro_class.startswith("BLOCK"):
            macros.append((name, component, master))
        elif re.match(r"sg13g2_(fill|decap)", component.master):
            continue
        elif re.match(r"sg13g2_tie(lo|hi)", component.master):
            group[name] = "tie cells"
        elif name in clock_cells and unit_of(name) is None:
            group[name] = "clock tree"
        elif unit_of(name) is not None:
            group[name] = unit_of(name)
        elif re.fullmatch(r"_\d+_", name):
            flat.append(name)
        else:
            group[name] = "repair and port buffers"

    # Give each cell without a hierarchical name the unit of its neighbours
    # Synthesis flattens the design, so only flops, clock gates and some nets keep the unit in their names. A
    # cell takes the unit of the hierarchical net that it drives, or else the most common unit among its
    # neighbours, found outward from the named cells one step at a time. Clock nets take no part.
    owner = {name: unit_of(name) for name in group if unit_of(name) is not None}
    neighbours = collections.defaultdict(list)
    for net in design.nets.values():
        if net.name in networks or net.use in ("POWER", "GROUND"):
            continue
        members = [instance for instance, pin in net.connections if instance != "PIN"]
        for instance, pin in net.connections:
            if instance in design.components and re.fullmatch(r"_\d+_", instance):
                cell = cells.get(design.components[instance].master)
                if cell is not None and cell.directions.get(pin) == "output" and unit_of(net.name) is not None:
                    owner.setdefault(instance, unit_of(net.name))
        for instance in members:
            neighbours[instance].extend(other for other in members if other != instance)
    order = {unit: index for index, (unit, color) in enumerate(UNITS)}
    steps = 0
    while True:
        found = {}
        for name in neighbours:
            if name in owner or name not in design.components:
                continue
            votes = collections.Counter(owner[other] for other in neighbours[name] if other in owner)
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], order.get(unit, len(order))))
        if not found:
            break
        owner.update(found)
        steps += 1
    unassigned = 0
    for name in flat:
        if name in owner:
            group[name] = owner[name]
        else:
            group[name] = "repair and port buffers"
            unassigned += 1

    # Mark what the ECO added to its base: the patch's cells, and the spare cells by island
    # This comes after the units are given, so the patch's new flops still lend their unit to their neighbours.
    islands = collections.defaultdict(list)
    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip() and not line.startswith("#")}
        missing = sorted(name for name in used if name not in design.components)
        if missing:
            sys.exit(f"Placement picture: spares in use not in the layout: {', '.join(missing[:5])}")
        print(f"  {len(used)} spare cells in use from {args.used}")
    if base is not None:
        colors.update(ECO)
        removed = sum(1 for name in base.components if name not in design.components and
                      not re.match(r"sg13g2_(fill|decap)", base.components[name].master))
        for name in sorted(group):
            if name in base.components:
                continue
            spare = re.match(r"spare_(\d+)_", name)
            if spare:
                group[name] = "spare in use" if name in used else "spare island"
                islands[int(spare.group(1))].append(name)
            else:
                group[name] = "ECO patch"
        patch = sum(1 for value in group.values() if value == "ECO patch")
        print(f"  against {args.eco_base}: {patch} patch cells added, {removed} cells removed, "
              f"{len(islands)} spare islands")
        if not patch:
            sys.exit("Placement picture: no cell differs from the ECO base; check the base DEF")
    unknown = sorted({value for value in group.values() if value not in colors})
    if unknown:
        sys.exit(f"Placement picture: no color for the units {', '.join(unknown)}")
    counts = collections.Counter(group.values())
    print(f"  {len(flat)} cells without a hierarchical name, {len(flat) - unassigned} given a unit in {steps} steps, "
          f"{unassigned} left grey")
    for unit, color in UNITS + OTHERS + ECO:
        if counts[unit] or not (unit.startswith("builder_lane") or unit in dict(ECO)):
            print(f"  {unit}: {counts[unit]} cells")

    # Clock trunk: every clock net from a clock pin to the last buffer level
    trunk = {name for name, record in networks.items() if record["tree"] or record["level"] == 0}
    try:
        geometry = layout_geometry.Geometry(args.def_file, args.lef, lef.routing_layers())
    except RuntimeError as error:
        sys.exit(f"Placement picture: the layout reader stopped: {error}")
    trunk_wires = []
    for layer, shapes in geometry.wires.items():
        for net, box, width in shapes:
            if net in trunk:
                trunk_wires.append(box)
    print(f"  clock trunk: {len(trunk)} nets, {len(trunk_wires)} wire pieces")
    if not trunk_wires and not args.placed:
        sys.exit("Placement picture: the clock trunk has no wires; the layout is not routed")

    for path, width_text in args.image:
        draw(design, lef, group, islands, macros, trunk_wires, path, int(width_text))
    return 0


class Labels:
    """Text boxes placed so far, for labels that must not overlap"""

    def __init__(self, boxes=None):
        self.boxes = list(boxes or [])

    def free(self, box):
        return not any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                       for other in self.boxes)

    def take(self, box):
        self.boxes.append(box)


def draw(design, lef, group, islands, macros, trunk_wires, path, width):
    die_x0, die_y0, die_x1, die_y1 = design.die
    units = design.units
    large = width >= 1200
    font_size, char_px, text_px = (2, 10.5, 14) if large else (0, 7.6, 11)
    row_px = text_px + 4
    present = set(group.values())
    entries = [(key, color) for key, color in UNITS + OTHERS if key in present or key in dict(OTHERS)] + [
        ("SRAM macro", None), ("clock trunk", None),
        ("pins", None), ("data flow", None)] + [(key, color) for key, color in ECO if key in present]
    legend_text = max(len(key) for key, color in entries) * char_px
    entry_px = SWATCH + 6 + legend_text + 12
    side_labels = [label for pattern, label, unit in PORT_GROUPS if label]
    side_px = PIN_MARK + 6 + max(len(label) for label in side_labels) * char_px + 6
    top_px = PIN_MARK + 6 + text_px + 6

    # Scale the die into what the margins and the legend leave
    if large:
        columns = 1
        step = (die_x1 - die_x0) / (width - 2 * side_px - LEGEND_GAP - entry_px)
    else:
        columns = 3
        step = (die_x1 - die_x0) / (width - 2 * side_px)
    rows = -(-len(entries) // columns)
    die_rows = (die_y1 - die_y0) / step
    if large:
        height = round(max(die_rows + 2 * top_px, rows * row_px + 2 * top_px))
    else:
        height = round(die_rows + 2 * top_px + (rows + 0.5) * row_px + LEGEND_GAP)
    scene_x0 = die_x0 - side_px * step
    scene_x1 = scene_x0 + width * step
    scene_y1 = die_y1 + top_px * step
    scene_y0 = scene_y1 - height * step

    picture = db.Layout()
    picture.dbu = 1.0 / units
    top = picture.create_cell("placement")
    layers = {}
    styles = []
    labels = Labels()
    anchors = {}

    def layer(key, fill, frame=None, line=1):
        if key not in layers:
            layers[key] = picture.layer(len(layers) + 1, 0)
            styles.append((layers[key], fill, frame or fill, line))
        return layers[key]

    def box(key, x0, y0, x1, y1):
        top.shapes(layers[key]).insert(db.Box(round(x0), round(y0), round(x1), round(y1)))

    def extent(string, x, y, anchor):
        half_w = (len(string) * char_px / 2 + 3) * step
        half_h = (text_px / 2 + 2) * step
        middle = {"left": x + half_w, "center": x, "right": x - half_w}[anchor]
        return (middle - half_w, y - half_h, middle + half_w, y + half_h)

    def text(string, x, y, anchor="center", background=False, movable=False):
        bound = extent(string, x, y, anchor)
        if movable:
            # Step away from labels already placed, down and up in turn
            shift = 0
            for attempt in range(1, 40):
                if labels.free(bound):
                    break
                shift = (attempt + 1) // 2 * (1 if attempt % 2 else -1) * (text_px + 4) * step
                bound = extent(string, x, y - shift, anchor)
            y -= shift
        labels.take(bound)
        anchors.setdefault(string, bound)
        if background:
            box("label background", *bound)
        label = db.Text(string, db.Trans(db.Point(round((bound[0] + bound[2]) / 2), round(y))))
        label.halign = 1
        label.valign = 1
        top.shapes(layers["text"]).insert(label)

    # Drawing order, from the bottom
    layer("macro", MACRO_FILL, MACRO_COLOR, 2)
    for key, color in UNITS + OTHERS:
        layer(key, color)
    layer("die", None, "#000000", 1)
    layer("trunk", TRUNK_COLOR)
    layer("flow", FLOW_COLOR, LABEL_BACKGROUND)
    if islands:
        layer("island frame", LABEL_BACKGROUND, dict(ECO)["spare island"], 2)
        layer("used frame", LABEL_BACKGROUND, dict(ECO)["spare in use"], 4)
    for key, color in ECO:
        if key in present:
            layer(key, color)
    layer("label background", LABEL_BACKGROUND)
    layer("text", TEXT_COLOR)

    # SRAMs, outlined and labelled
    for name, component, master in macros:
        flipped = component.orient in ("E", "W", "FE", "FW")
        x1 = component.x + round((master.height if flipped else master.width) * units)
        y1 = component.y + round((master.width if flipped else master.height) * units)
        box("macro", component.x, component.y, x1, y1)
        text(macro_label(name), (component.x + x1) / 2, (component.y + y1) / 2)

    # Cells, filled by unit
    places = collections.defaultdict(list)
    outlines = {}
    for name, key in group.items():
        component = design.components[name]
        master = lef.macros[component.master]
        flipped = component.orient in ("E", "W", "FE", "FW")
        x1 = component.x + round((master.height if flipped else master.width) * units)
        y1 = component.y + round((master.width if flipped else master.height) * units)
        outlines[name] = (component.x, component.y, x1, y1)
        if key in dict(ECO):
            continue
        box(key, component.x, component.y, x1, y1)
        places[key].append(((component.x + x1) / 2, (component.y + y1) / 2))
    box("die", die_x0, die_y0, die_x1, die_y1)

    # Clock trunk, at least a pixel wide
    line = (1.5 if large else 1.0) * step
    for wire in trunk_wires:
        cx, cy = wire.center().x, wire.center().y
        half_x = max(wire.width(), line) / 2
        half_y = max(wire.height(), line) / 2
        box("trunk", cx - half_x, cy - half_y, cx + half_x, cy + half_y)

    # Pins, as marks outside their edge
    marks = collections.defaultdict(list)
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        key, label = "repair and port buffers", None
        for pattern, group_label, unit in PORT_GROUPS:
            if re.search(pattern, name):
                key, label = unit, group_label
                break
        layer_name, x0, y0, x1, y1 = pin["shapes"][0]
        gaps = {"west": x0 - die_x0, "east": die_x1 - x1, "south": y0 - die_y0, "north": die_y1 - y1}
        edge = min(gaps, key=gaps.get)
        reach = PIN_MARK * step
        if edge in ("south", "north"):
            middle = (x0 + x1) / 2
            half = max(x1 - x0, step) / 2
            base = die_y0 if edge == "south" else die_y1
            outward = -reach if edge == "south" else reach
            box(key, middle - half, min(base, base + outward), middle + half, max(base, base + outward))
        else:
            middle = (y0 + y1) / 2
            half = max(y1 - y0, step) / 2
            base = die_x0 if edge == "west" else die_x1
            outward = -reach if edge == "west" else reach
            box(key, min(base, base + outward), middle - half, max(base, base + outward), middle + half)
        if label:
            marks[(label, edge)].append(middle)

    # Port group names beyond the marks, each beside the group's own stretch of edge
    offset = (PIN_MARK + 4) * step
    for (label, edge), along in sorted(marks.items(), key=lambda item: -len(item[1])):
        along.sort()
        middle = along[len(along) // 2]
        if edge in ("south", "north"):
            y = die_y0 - offset - text_px / 2 * step if edge == "south" else die_y1 + offset + text_px / 2 * step
            bound = extent(label, middle, y, "center")
            if not labels.free(bound):
                candidates = []
                for anchor, start in (("right", along[0] - 3 * step), ("left", along[-1] + 3 * step)):
                    x = start
                    candidate = extent(label, x, y, anchor)
                    while not labels.free(candidate):
                        blocking = [other for other in labels.boxes if not Labels([other]).free(candidate)]
                        x = (min(other[0] for other in blocking) - 2 * step if anchor == "right"
                             else max(other[2] for other in blocking) + 2 * step)
                        candidate = extent(label, x, y, anchor)
                    candidates.append(candidate)
                bound = min(candidates, key=lambda candidate: abs((candidate[0] + candidate[2]) / 2 - middle))
            text(label, (bound[0] + bound[2]) / 2, y)
        elif edge == "west":
            text(label, die_x0 - offset, middle, "right")
        else:
            text(label, die_x1 + offset, middle, "left")

    # Unit names at the middle of their cells
    for key, color in UNITS:
        if key in ("map_bank_port", "reset_sync") or not places[key]:
            continue
        xs = sorted(x for x, y in places[key])
        ys = sorted(y for x, y in places[key])
        text(key, xs[len(xs) // 2], ys[len(ys) // 2], background=True, movable=True)

    # Data flow arrows between the labels, clear of both
    def arrow(x0, y0, x1, y1):
        length = ((x1 - x0) ** 2 + (y1 - y0) ** 2) ** 0.5
        ux, uy = (x1 - x0) / length, (y1 - y0) / length
        nx, ny = -uy, ux
        shaft, head, head_width = 2 * step, 11 * step, 5.5 * step
        bx, by = x1 - ux * head, y1 - uy * head
        points = [(x0 + nx * shaft, y0 + ny * shaft), (bx + nx * shaft, by + ny * shaft),
                  (bx + nx * head_width, by + ny * head_width), (x1, y1),
                  (bx - nx * head_width, by - ny * head_width), (bx - nx * shaft, by - ny * shaft),
                  (x0 - nx * shaft, y0 - ny * shaft)]
        polygon = db.Polygon([db.Point(round(x), round(y)) for x, y in points])
        top.shapes(layers["flow"]).insert(polygon)

    def clear(bound, dx, dy):
        half_w, half_h = (bound[2] - bound[0]) / 2 + 3 * step, (bound[3] - bound[1]) / 2 + 3 * step
        return min(half_w / abs(dx) if dx else float("inf"), half_h / abs(dy) if dy else float("inf"))

    for start, end in FLOW:
        if start not in anchors or end not in anchors:
            continue
        a, b = anchors[start], anchors[end]
        ax, ay = (a[0] + a[2]) / 2, (a[1] + a[3]) / 2
        bx, by = (b[0] + b[2]) / 2, (b[1] + b[3]) / 2
        dx, dy = bx - ax, by - ay
        t0, t1 = clear(a, dx, dy), 1 - clear(b, dx, dy)
        if t1 - t0 > 0.02:
            arrow(ax + dx * t0, ay + dy * t0, ax + dx * t1, ay + dy * t1)

    # Patch cells over the trunk and arrows, each at least a few pixels wide so that the small picture shows them
    mark = ECO_MARK * step
    taken = Labels(labels.boxes)
    for name, key in group.items():
        if key == "ECO patch":
            x0, y0, x1, y1 = outlines[name]
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            half_x, half_y = max(x1 - x0, mark) / 2, max(y1 - y0, mark) / 2
            box(key, cx - half_x, cy - half_y, cx + half_x, cy + half_y)
            taken.take((cx - half_x, cy - half_y, cx + half_x, cy + half_y))

    # Spare islands, each as its cells on a framed white box with its number beside it
    # The white box keeps the frame from vanishing among the trunk's wires. A number keeps a few pixels from other
    # labels and from the patch, since the font runs wider than the estimate.
    def padded(bound):
        return (bound[0] - 4 * step, bound[1] - step, bound[2] + 4 * step, bound[3] + step)

    for island, names in sorted(islands.items()):
        for name in names:
            box(group[name], *outlines[name])
        x0 = min(outlines[name][0] for name in names)
        y0 = min(outlines[name][1] for name in names)
        x1 = max(outlines[name][2] for name in names)
        y1 = max(outlines[name][3] for name in names)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        half_x = max(x1 - x0 + 4 * step, ISLAND_MARK * step) / 2
        half_y = max(y1 - y0 + 4 * step, ISLAND_MARK * step) / 2
        frame = "used frame" if any(group[name] == "spare in use" for name in names) else "island frame"
        box(frame, cx - half_x, cy - half_y, cx + half_x, cy + half_y)
        number = str(island)
        sides = []
        for gap in (2 * step, 8 * step, 14 * step, 20 * step):
            sides += [(cx + half_x + gap, cy, "left"), (cx - half_x - gap, cy, "right"),
                      (cx, cy + half_y + gap + (text_px / 2 + 2) * step, "center"),
                      (cx, cy - half_y - gap - (text_px / 2 + 2) * step, "center")]
        x, y, anchor = next((side for side in sides if taken.free(padded(extent(number, *side)))), sides[0])
        text(number, x, y, anchor, background=True)
        taken.take(padded(extent(number, x, y, anchor)))
        taken.take((cx - half_x, cy - half_y, cx + half_x, cy + half_y))

    # Legend
    swatch = SWATCH * step
    if large:
        left = die_x1 + (side_px + LEGEND_GAP) * step
        first = die_y1 - row_px / 2 * step
    else:
        left = die_x0
        first = die_y0 - (top_px + LEGEND_GAP + row_px / 2) * step
    for index, (key, color) in enumerate(entries):
        x = left + index // rows * entry_px * step
        y = first - index % rows * row_px * step
        if key == "SRAM macro":
            box("macro", x, y - swatch / 2, x + swatch, y + swatch / 2)
        elif key == "clock trunk":
            box("trunk", x, y - line, x + swatch, y + line)
        elif key == "data flow":
            arrow(x, y, x + swatch + 2 * step, y)
        elif key == "pins":
            box("track_input", x + swatch / 2 - step, y - swatch / 2, x + swatch / 2 + step, y + swatch / 2)
        elif key in ("spare island", "spare in use"):
            box("island frame" if key == "spare island" else "used frame", x, y - swatch / 2, x + swatch, y + swatch / 2)
            box(key, x + swatch / 4, y - swatch / 4, x + 3 * swatch / 4, y + swatch / 4)
        else:
            box(key, x, y - swatch / 2, x + swatch, y + swatch / 2)
        text(key, x + swatch + 4 * step, y, "left")

    # Render with the layout viewer
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", str(font_size))
    index = view.show_layout(picture, False)
    view.clear_layers()
    for number, fill, frame, line_width in styles:
        node = lay.LayerPropertiesNode()
        info = picture.get_info(number)
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.frame_color = hex_color(frame)
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = hex_color(fill)
            node.dither_pattern = 0
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    target = db.DBox(scene_x0 / units, scene_y0 / units, scene_x1 / units, scene_y1 / units)
    view.save_image_with_options(path, width, height, 0, 1, 0, target, False)
    print(f"Placement picture: {path}, {width} x {height} pixels, {step / units:.3f} um a pixel")


if __name__ == "__main__":
    sys.exit(main())
