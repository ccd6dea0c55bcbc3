#!/usr/bin/env python3
"""Hand-off abstract against the final layout"""

import argparse
import re
import sys

import klayout.db as db

ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "E": db.Trans.R270, "W": db.Trans.R90,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FE": db.Trans.M45, "FW": db.Trans.M135}


def fail(message):
    sys.exit(f"Abstract: FAIL, {message}")


def read_abstract(path, dbu):
    """SIZE, pins and obstructions of the one macro in the abstract"""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if size is None:
        fail(f"{path} has no SIZE")
    macro = {"size": (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu)), "pins": {}, "obs": {}}
    for name, body in re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", text, re.M | re.S):
        pin = {"direction": None, "use": None, "antenna": set(), "rects": {}}
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0].startswith("ANTENNA"):
                pin["antenna"].add(words[0])
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = db.Box(*[round(float(value) * dbu) for value in words[1:5]])
                pin["rects"].setdefault(layer, []).append(box)
        macro["pins"][name] = pin
    obs = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", text, re.M | re.S)
    if obs is None:
        fail(f"{path} has no OBS")
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
            macro["obs"].setdefault(layer, db.Region())
        elif words and words[0] == "RECT":
            macro["obs"][layer].insert(db.Box(*[round(float(value) * dbu) for value in words[1:5]]))
    return macro


def read_layout(path):
    """Die, pins and the number of instance pins on each pin's net, from the DEF"""
    die = None
    pins = {}
    loads = {}
    section = None
    statement = ""
    for line in open(path):
        if die is None and line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.Box(*numbers[:4])
            continue
        if re.match(r"^(PINS|NETS)\s", line):
            section = line.split()[0]
            continue
        if re.match(r"^END (PINS|NETS)", line):
            section = None
            continue
        if section is None:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        if section == "PINS":
            name = re.match(r"\s*-\s+(\S+)", text).group(1)
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            use = re.search(r"\+ USE (\w+)", text)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if place is None:
                fail(f"{path}: pin {name} is not placed")
            trans = db.Trans(ORIENTATIONS[place.group(3)], int(place.group(1)), int(place.group(2)))
            rects = {}
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                rects.setdefault(layer, []).append(trans * db.Box(int(x0), int(y0), int(x1), int(y1)))
            pins[name] = {"direction": direction.group(1) if direction else None,
                          "use": use.group(1) if use else "SIGNAL", "rects": rects}
        elif "( PIN " in text:
            connections = text.split(" + ")[0]
            ports = re.findall(r"\( PIN (\S+) \)", connections)
            others = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections)) - len(ports)
            for port in ports:
                loads[port] = others
    if die is None:
        fail(f"{path} has no DIEAREA")
    return die, pins, loads


def layer_rule(tech, layer, key):
    text = open(tech).read()
    block = re.search(r"^LAYER %s\s*$(.*?)^END %s\s*$" % (re.escape(layer), re.escape(layer)), text, re.M | re.S)
    if block is None:
        fail(f"{tech} has no layer {layer}")
    value = re.search(r"^\s*%s\s+([0-9.]+)" % key, block.group(1), re.M | re.S)
    if value is None:
        fail(f"{tech}: layer {layer} has no {key}")
    return float(value.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", required=True, dest="layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--blocked", nargs="+", required=True, help="layers blocked over the whole die")
    parser.add_argument("--tracks", required=True, help="layer with corridors along the reserved tracks")
    parser.add_argument("--supply", required=True, help="layer of the supply straps")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, declared USE CLOCK")
    args = parser.parse_args()

    dbu = 1000
    results = []

    def report(item, ok, text):
        results.append(ok)
        print(f"  {'PASS' if ok else 'FAIL'}  {item}: {text}")

    print(f"Abstract: {args.lef} against {args.layout}")
    macro = read_abstract(args.lef, dbu)
    die, pins, loads = read_layout(args.layout)
    print(f"  read {len(macro['pins'])} abstract pins, {len(pins)} layout pins, die {die.width() / dbu:.2f} x "
          f"{die.height() / dbu:.2f} um")

    # Size
    report("size", macro["size"] == (die.width(), die.height()) and die.left == 0 and die.bottom == 0,
           f"SIZE {macro['size'][0] / dbu:.3f} BY {macro['size'][1] / dbu:.3f}, die {die}")

    # Pins as placed
    # The layout marks its clock ports USE SIGNAL, so the abstract's clock ports are held to USE CLOCK instead.
    wrong = []
    off_edge = []
    for name, pin in pins.items():
        ours = macro["pins"].get(name)
        if ours is None:
            wrong.append(f"{name} missing")
            continue
        use = "CLOCK" if name in args.clocks else pin["use"]
        if ours["direction"] != pin["direction"] or ours["use"] != use:
            wrong.append(f"{name} {ours['direction']} {ours['use']} for {pin['direction']} {use}")
        for layer in set(pin["rects"]) | set(ours["rects"]):
            if sorted(map(str, pin["rects"].get(layer, []))) != sorted(map(str, ours["rects"].get(layer, []))):
                wrong.append(f"{name} on {layer}")
        if pin["use"] == "SIGNAL" and not any(box.left == die.left or box.right == die.right or
                                              box.bottom == die.bottom or box.top == die.top
                                              for boxes in pin["rects"].values() for box in boxes):
            off_edge.append(name)
    extra = sorted(set(macro["pins"]) - set(pins))
    report("pins", not wrong and not extra,
           f"{len(pins)} pins on their layers and places" if not wrong and not extra
           else f"{len(wrong)} differ ({', '.join(wrong[:5])}), {len(extra)} not in the layout ({', '.join(extra[:5])})")
    report("pin_edges", not off_edge, f"{len(off_edge)} signal pins off the die edge {' '.join(off_edge[:5])}")

    # Clock pins
    uses = {clock: macro["pins"][clock]["use"] if clock in macro["pins"] else "missing" for clock in args.clocks}
    others = sorted(name for name, pin in macro["pins"].items() if pin["use"] == "CLOCK" and name not in args.clocks)
    report("clock_pins", all(use == "CLOCK" for use in uses.values()) and not others,
           f"{', '.join(f'{clock} {use}' for clock, use in uses.items())}, "
           f"{len(others)} other pins USE CLOCK {' '.join(others[:5])}")

    # Supply pins
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    layers = {layer for pin in supplies.values() for layer in pin["rects"]}
    straps = sum(len(boxes) for pin in supplies.values() for boxes in pin["rects"].values())
    report("supply_pins", len(supplies) >= 2 and layers == {args.supply} and
           {pin["use"] for pin in supplies.values()} == {"POWER", "GROUND"},
           f"{', '.join(sorted(supplies))} with {straps} rectangles on {', '.join(sorted(layers))}")

    # Antenna data
    missing = []
    unloaded = []
    for name, pin in macro["pins"].items():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        if pin["direction"] == "INPUT":
            if loads.get(name, 0) == 0:
                unloaded.append(name)
            elif "ANTENNAGATEAREA" not in pin["antenna"]:
                missing.append(name)
        elif pin["direction"] == "OUTPUT" and "ANTENNADIFFAREA" not in pin["antenna"]:
            missing.append(name)
    signals = sum(1 for pin in macro["pins"].values() if pin["use"] in ("SIGNAL", "CLOCK"))
    report("antenna", not missing, f"{signals - len(unloaded) - len(missing)} of {signals} signal pins with gate "
           f"or diffusion area, {len(missing)} without {' '.join(missing[:5])}")
    if unloaded:
        print(f"        {len(unloaded)} inputs reach no cell in the layout and carry no gate area: "
              f"{' '.join(unloaded)}")

    # Obstructions
    whole = db.Region(die)
    expected = set(args.blocked) | {args.tracks, args.supply}
    outside = [layer for layer, region in macro["obs"].items() if not (region - whole).is_empty()]
    report("obs_layers", set(macro["obs"]) == expected and not outside,
           f"OBS on {' '.join(sorted(macro['obs']))}, outside the die on {len(outside)} layers")
    for layer in args.blocked:
        open_area = whole - macro["obs"].get(layer, db.Region())
        report(f"obs_{layer}", open_area.is_empty(), f"{open_area.area() / dbu ** 2:.3f} um2 open")

    # Corridors along the reserved tracks, each a chip wire of the kit's width with its minimum spacing on both sides
    width = layer_rule(args.tech_lef, args.tracks, "WIDTH")
    spacing = layer_rule(args.tech_lef, args.tracks, r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?")
    corridor = round((width + 2 * spacing) * dbu)
    open_area = (whole - macro["obs"].get(args.tracks, db.Region())).merged()
    pieces = [piece.bbox() for piece in open_area.each()]
    odd = [box for box in pieces if box.height() != corridor or box.width() <= box.height()]
    report(f"obs_{args.tracks}", pieces != [] and not odd,
           f"{len(pieces)} open corridors of {corridor / dbu:.3f} um, {len(odd)} other openings "
           f"{' '.join(str(box) for box in odd[:3])}")

    # The supply layer open over the straps and their spacing alone
    spacing = round(layer_rule(args.tech_lef, args.supply, "SPACING") * dbu)
    strap_region = db.Region()
    for pin in supplies.values():
        for box in pin["rects"].get(args.supply, []):
            strap_region.insert(box.enlarged(spacing, spacing))
    strap_region = strap_region.merged() & whole
    open_area = whole - macro["obs"].get(args.supply, db.Region())
    covered = macro["obs"].get(args.supply, db.Region()) & db.Region([box for pin in supplies.values()
                                                                      for box in pin["rects"].get(args.supply, [])])
    difference = open_area ^ strap_region
    report(f"obs_{args.supply}", difference.is_empty() and covered.is_empty(),
           f"open over {strap_region.count()} straps and {spacing / dbu:.2f} um beside them, "
           f"{difference.area() / dbu ** 2:.3f} um2 otherwise, {covered.area() / dbu ** 2:.3f} um2 of strap covered")

    failed = results.count(False)
    print(f"Abstract: {'PASS' if not failed else 'FAIL'}, {len(results) - failed} of {len(results)} items passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
