#!/usr/bin/env python3
"""Abstract against a reference abstract of the same slot"""

import argparse
import re
import sys

import klayout.db as db

DBU = 1000
PIN_WORDS = ("DIRECTION", "USE", "SHAPE", "PORT", "END")
PRINTED = 200


def fail(message):
    sys.exit(f"Abstract compare: FAIL, {message}")


def box(words, path, line):
    if len(words) != 6 or words[5] != ";":
        fail(f"{path}: '{line.strip()}' is not read")
    return db.Box(*[round(float(value) * DBU) for value in words[1:5]])


def read_abstract(path):
    """Size, pins with their shapes by layer, and obstructions by layer of the one macro"""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(str(error))
    macros = [line for line in lines if re.match(r"^MACRO\s", line)]
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    macro = {"size": None, "pins": {}, "obs": {}, "obs_options": {}}
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        index += 1
        if words[:1] == ["SIZE"]:
            match = re.match(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
            if match is None:
                fail(f"{path}: '{line.strip()}' is not read")
            macro["size"] = (round(float(match.group(1)) * DBU), round(float(match.group(2)) * DBU))
        elif words[:1] == ["ORIGIN"] and re.sub(r"[\s0.;]", "", " ".join(words[1:])):
            fail(f"{path}: '{line.strip()}' is not read, only an origin at 0 0")
        elif words[:1] == ["PIN"]:
            name = words[1]
            pin = {"direction": None, "use": None, "shapes": {}}
            layer = None
            in_port = False
            while True:
                if index == len(lines):
                    fail(f"{path}: pin {name} is not closed")
                line = lines[index]
                words = line.split()
                index += 1
                if not words or words[0].startswith("ANTENNA") or words[0].startswith("#"):
                    continue
                if words == ["END", name]:
                    break
                if in_port:
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and layer is not None:
                        pin["shapes"].setdefault(layer, []).append(box(words, path, line))
                    elif words == ["END"]:
                        in_port = False
                    else:
                        fail(f"{path}: pin {name}: '{line.strip()}' is not read")
                elif words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words == ["PORT"]:
                    in_port = True
                elif words[0] not in PIN_WORDS:
                    fail(f"{path}: pin {name}: '{line.strip()}' is not read")
            if name in macro["pins"]:
                fail(f"{path} has pin {name} twice")
            macro["pins"][name] = pin
        elif words == ["OBS"]:
            layer = None
            while True:
                if index == len(lines):
                    fail(f"{path}: OBS is not closed")
                line = lines[index]
                words = line.split()
                index += 1
                if not words:
                    continue
                if words == ["END"]:
                    break
                if words[0] == "LAYER":
                    layer = words[1]
                    macro["obs"].setdefault(layer, db.Region())
                    macro["obs_options"][layer] = " ".join(word for word in words[2:] if word != ";")
                elif words[0] == "RECT" and layer is not None:
                    macro["obs"][layer].insert(box(words, path, line))
                else:
                    fail(f"{path}: OBS: '{line.strip()}' is not read")
    if macro["size"] is None:
        fail(f"{path} has no SIZE")
    if not macro["pins"]:
        fail(f"{path} has no pins")
    return macro


def described(shapes, size):
    """Shapes in um, each with the die edge that it touches"""
    words = []
    for shape in shapes:
        sides = [side for side, touches in (("south", shape.bottom == 0), ("north", shape.top == size[1]),
                                            ("west", shape.left == 0), ("east", shape.right == size[0])) if touches]
        words.append(f"{um(shape)}{' on the ' + '/'.join(sides) + ' edge' if sides else ''}")
    return ", ".join(words) or "nothing"


def um(shape):
    return f"({shape.left / DBU:g} {shape.bottom / DBU:g}) ({shape.right / DBU:g} {shape.top / DBU:g})"


def compare_pins(ours, reference, names):
    differences = []
    for name in names:
        pin, other = ours["pins"].get(name), reference["pins"].get(name)
        if pin is None or other is None:
            differences.append(f"{name}: {'missing here' if pin is None else 'not in the reference'}")
            continue
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                differences.append(f"{name}: {key.upper()} {pin[key]}, the reference {other[key]}")
        for layer in sorted(set(pin["shapes"]) | set(other["shapes"])):
            here = {str(shape): shape for shape in pin["shapes"].get(layer, [])}
            there = {str(shape): shape for shape in other["shapes"].get(layer, [])}
            if sorted(map(str, pin["shapes"].get(layer, []))) != sorted(map(str, other["shapes"].get(layer, []))):
                ours_only = [here[key] for key in sorted(set(here) - set(there))]
                theirs_only = [there[key] for key in sorted(set(there) - set(here))]
                differences.append(f"{name} on {layer}: {described(ours_only, ours['size'])} here only, "
                                   f"{described(theirs_only, reference['size'])} in the reference only")
    return differences


def openings(macro, layer):
    whole = db.Region(db.Box(0, 0, *macro["size"]))
    return (whole - macro["obs"].get(layer, db.Region())).merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--tracks", required=True, help="layer whose obstruction opens along the reserved tracks")
    parser.add_argument("--report", help="file for the full list of differences")
    args = parser.parse_args()

    print(f"Abstract compare: {args.lef} against {args.reference}")
    ours = read_abstract(args.lef)
    reference = read_abstract(args.reference)
    supplies = {name for macro in (ours, reference) for name, pin in macro["pins"].items()
                if pin["use"] in ("POWER", "GROUND")}
    signals = sorted((set(ours["pins"]) | set(reference["pins"])) - supplies)
    print(f"  read {len(ours['pins'])} pins here and {len(reference['pins'])} in the reference")
    items = []

    def report(item, differences, summary):
        items.append((item, differences))
        print(f"  {'FAIL' if differences else 'PASS'}  {item}: {summary}")
        for difference in differences[:PRINTED]:
            print(f"        {difference}")
        if len(differences) > PRINTED:
            print(f"        and {len(differences) - PRINTED} more{f' in {args.report}' if args.report else ''}")

    # Size
    size = [] if ours["size"] == reference["size"] else \
        [f"SIZE {ours['size'][0] / DBU:g} BY {ours['size'][1] / DBU:g}, the reference "
         f"{reference['size'][0] / DBU:g} BY {reference['size'][1] / DBU:g}"]
    report("size", size, f"{ours['size'][0] / DBU:g} BY {ours['size'][1] / DBU:g} here")

    # Signal and clock pins, then the supply pins
    differences = compare_pins(ours, reference, signals)
    report("pins", differences, f"{len(signals)} signal and clock pins, {len(differences)} differences")
    differences = compare_pins(ours, reference, sorted(supplies))
    straps = {name: sum(len(boxes) for boxes in ours["pins"][name]["shapes"].values())
              for name in sorted(supplies) if name in ours["pins"]}
    layers = sorted({layer for name in supplies if name in ours["pins"] for layer in ours["pins"][name]["shapes"]})
    report("supply_pins", differences if supplies else ["no POWER or GROUND pin in either abstract"],
           f"{', '.join(f'{name} {count} shapes' for name, count in straps.items())} on {' '.join(layers)}, "
           f"{len(differences)} differences")

    # Openings of the reserved tracks' layer
    here, there = openings(ours, args.tracks), openings(reference, args.tracks)
    differences = [f"open here only: {um(piece.bbox())}" for piece in (here - there).merged().each()]
    differences += [f"open in the reference only: {um(piece.bbox())}" for piece in (there - here).merged().each()]
    for macro, where in ((ours, "here"), (reference, "in the reference")):
        if args.tracks not in macro["obs"]:
            differences.insert(0, f"no {args.tracks} obstruction {where}")
    options = [ours["obs_options"].get(args.tracks), reference["obs_options"].get(args.tracks)]
    if options[0] != options[1]:
        differences.insert(0, f"LAYER {args.tracks} {options[0]}, the reference LAYER {args.tracks} {options[1]}")
    report(f"openings_{args.tracks}", differences,
           f"{here.count()} openings here, {there.count()} in the reference, {len(differences)} differences")

    if args.report:
        with open(args.report, "w") as stream:
            for item, differences in items:
                stream.write(f"{item}: {'FAIL' if differences else 'PASS'}\n")
                stream.writelines(f"  {difference}\n" for difference in differences)
    failed = [item for item, differences in items if differences]
    total = sum(len(differences) for _, differences in items)
    print(f"Abstract compare: {'FAIL' if failed else 'PASS'}, {len(items) - len(failed)} of {len(items)} items "
          f"equal, {total} differences")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
