#!/usr/bin/env python3
"""Abstract pins against a reference abstract of another slot"""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from abstract_compare import DBU, read_abstract  # noqa: E402

EDGES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")
PRINTED = 5


def fail(message):
    sys.exit(f"Abstract pins: FAIL, {message}")


def read(path):
    # The shared reader exits with its own verdict line, so its reason is taken over under this check's name
    try:
        return read_abstract(path)
    except SystemExit as error:
        fail(str(error.code).removeprefix("Abstract compare: FAIL, "))
    except ValueError as error:
        fail(f"{path} is not read: {error}")


def um(value):
    return f"{value / DBU:g}"


def touched(shape, size):
    return [edge for edge, touches in (("north", shape.top == size[1]), ("east", shape.right == size[0]),
                                       ("south", shape.bottom == 0), ("west", shape.left == 0)) if touches]


def place(macro):
    """Edge and span along it of every signal pin, and what keeps a pin from having one"""
    places = {}
    problems = []
    for name, pin in macro["pins"].items():
        shapes = [shape for boxes in pin["shapes"].values() for shape in boxes]
        if not shapes:
            problems.append((name, "no shapes"))
            continue
        if pin["use"] in SUPPLY_USES:
            continue
        edges = {}
        for shape in shapes:
            for edge in touched(shape, macro["size"]):
                edges.setdefault(edge, []).append(shape)
        if len(edges) != 1:
            problems.append((name, f"touches {' and '.join(sorted(edges)) or 'no edge'}"))
            continue
        (edge, touching), = edges.items()
        spans = [(shape.left, shape.right) if edge in ("north", "south") else (shape.bottom, shape.top)
                 for shape in touching]
        places[name] = {"edge": edge, "low": min(low for low, _ in spans), "high": max(high for _, high in spans)}
    return places, problems


def rows(places):
    """Pins of each edge in their order along it, lowest coordinate first"""
    edges = {edge: [] for edge in EDGES}
    for name, where in places.items():
        edges[where["edge"]].append(name)
    for names in edges.values():
        names.sort(key=lambda name: (places[name]["low"] + places[name]["high"], name))
    return edges


def spacing(places, names):
    """Pitch and gap of each pair of neighbours along one edge"""
    pairs = []
    for first, second in zip(names, names[1:]):
        low, high = places[first], places[second]
        pitch = (high["low"] + high["high"] - low["low"] - low["high"]) / 2
        pairs.append((first, second, pitch, high["low"] - low["high"]))
    return pairs


def smallest(pairs):
    if not pairs:
        return None, None
    return min(pair[2] for pair in pairs), min(pair[3] for pair in pairs)


def shown(value):
    return "none" if value is None else f"{um(value)} um"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--report", help="file for the summary, every edge's order and every difference")
    args = parser.parse_args()

    print(f"Abstract pins: {args.lef} against {args.reference}")
    ours = read(args.lef)
    reference = read(args.reference)
    print(f"  read {len(ours['pins'])} pins here and {len(reference['pins'])} in the reference")
    summary = []

    def note(line):
        summary.append(line)
        print(f"  {line}")

    # Place the signal pins on their edges
    places, problems = place(ours)
    reference_places, reference_problems = place(reference)
    edges, reference_edges = rows(places), rows(reference_places)
    pairs = {edge: spacing(places, edges[edge]) for edge in EDGES}
    reference_pairs = {edge: spacing(reference_places, reference_edges[edge]) for edge in EDGES}

    # Summarize both, size and pitch unjudged
    note(f"size {um(ours['size'][0])} BY {um(ours['size'][1])} here, {um(reference['size'][0])} BY "
         f"{um(reference['size'][1])} in the reference (not judged)")
    for edge in EDGES:
        pitch, gap = smallest(pairs[edge])
        reference_pitch, reference_gap = smallest(reference_pairs[edge])
        note(f"{edge}: {len(edges[edge])} pins here, {len(reference_edges[edge])} in the reference, smallest pitch "
             f"{shown(pitch)} here and {shown(reference_pitch)} in the reference, smallest gap {shown(gap)} and "
             f"{shown(reference_gap)}")
    for macro, where in ((ours, "here"), (reference, "in the reference")):
        layers = Counter(layer for pin in macro["pins"].values() for layer in pin["shapes"])
        note(f"pins per layer {where}: {', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}")

    # Compare names, direction and use
    differences = {kind: [] for kind in ("names", "shapes", "edges", "layers", "directions", "uses", "order",
                                         "spacing", "supply_pins")}
    common = sorted(set(ours["pins"]) & set(reference["pins"]))
    differences["names"] += [f"{name}: missing here" for name in sorted(set(reference["pins"]) - set(ours["pins"]))]
    differences["names"] += [f"{name}: not in the reference" for name in sorted(set(ours["pins"]) -
                                                                                set(reference["pins"]))]
    for name in common:
        for key, kind in (("direction", "directions"), ("use", "uses")):
            pin, other = ours["pins"][name][key], reference["pins"][name][key]
            if pin != other:
                differences[kind].append(f"{name}: {key.upper()} {pin} here, {other} in the reference")

    # Compare shapes, edges and layers of the signal pins
    for problems_of, where in ((problems, "here"), (reference_problems, "in the reference")):
        for name, problem in problems_of:
            differences["shapes" if problem == "no shapes" else "edges"].append(f"{name}: {problem} {where}")
    supplies = {name for macro in (ours, reference) for name, pin in macro["pins"].items()
                if pin["use"] in SUPPLY_USES}
    signals = [name for name in common if name not in supplies]
    for name in signals:
        if name in places and name in reference_places and places[name]["edge"] != reference_places[name]["edge"]:
            differences["edges"].append(f"{name}: edge {places[name]['edge']} here, "
                                        f"{reference_places[name]['edge']} in the reference")
        layers = sorted(ours["pins"][name]["shapes"])
        reference_layers = sorted(reference["pins"][name]["shapes"])
        if layers != reference_layers:
            differences["layers"].append(f"{name}: layers {' '.join(layers) or 'none'} here, "
                                         f"{' '.join(reference_layers) or 'none'} in the reference")
    if not places or not reference_places:
        differences["edges"].append(f"no signal pin on an edge {'here' if not places else 'in the reference'}")

    # Compare each edge's order over the pins that both place on it
    for edge in EDGES:
        shared = set(edges[edge]) & set(reference_edges[edge])
        sequence = [name for name in edges[edge] if name in shared]
        reference_sequence = [name for name in reference_edges[edge] if name in shared]
        for index, (name, other) in enumerate(zip(sequence, reference_sequence)):
            if name != other:
                differences["order"].append(f"{edge} edge, place {index + 1} of {len(sequence)}: {name} here, "
                                            f"{other} in the reference")

    # Hold every neighbour to the reference's smallest pitch and gap on its edge
    for edge in EDGES:
        reference_pitch, reference_gap = smallest(reference_pairs[edge])
        if reference_pitch is None:
            continue
        for first, second, pitch, gap in pairs[edge]:
            if pitch < reference_pitch or gap < reference_gap:
                differences["spacing"].append(f"{edge} edge: {first} to {second} pitch {um(pitch)} um, gap "
                                              f"{um(gap)} um, the reference's smallest {um(reference_pitch)} um "
                                              f"and {um(reference_gap)} um")

    # Compare the supply pins by layer
    # A slot of another size has another number of straps at the same pitch, so the counts are only printed.
    counts = {}
    for name in sorted(supplies & set(common)):
        counts[name] = {layer: len(boxes) for layer, boxes in ours["pins"][name]["shapes"].items()}
        reference_counts = {layer: len(boxes) for layer, boxes in reference["pins"][name]["shapes"].items()}
        if set(counts[name]) != set(reference_counts):
            differences["supply_pins"].append(
                f"{name}: {', '.join(f'{count} on {layer}' for layer, count in sorted(counts[name].items()))} here, "
                f"{', '.join(f'{count} on {layer}' for layer, count in sorted(reference_counts.items()))} "
                f"in the reference")
    if not supplies:
        differences["supply_pins"].append("no POWER or GROUND pin in either abstract")

    # Report each kind
    shape_counts = {name: sum(count.values()) for name, count in counts.items()}
    summaries = {
        "names": f"{len(common)} pins in both",
        "shapes": "every pin with shapes",
        "edges": f"{len(signals)} signal and clock pins, each on one edge",
        "layers": f"{len(signals)} signal and clock pins",
        "directions": f"{len(common)} pins",
        "uses": f"{len(common)} pins",
        "order": f"{sum(len(names) for names in edges.values())} pins along {len(EDGES)} edges",
        "spacing": "neighbours against the reference's smallest pitch and gap of their edge",
        "supply_pins": ", ".join(f"{name} {count} shapes" for name, count in shape_counts.items()) or "none",
    }
    for kind, found in differences.items():
        print(f"  {'FAIL' if found else 'PASS'}  {kind}: {summaries[kind]}, {len(found)} differences")
        for difference in found[:PRINTED]:
            print(f"        {difference}")
        if len(found) > PRINTED:
            print(f"        and {len(found) - PRINTED} more{f' in {args.report}' if args.report else ''}")

    if args.report:
        with open(args.report, "w") as stream:
            stream.write(f"{args.lef} against {args.reference}\n")
            stream.writelines(f"{line}\n" for line in summary)
            for kind, found in differences.items():
                stream.write(f"{kind}: {'FAIL' if found else 'PASS'}\n")
                stream.writelines(f"  {difference}\n" for difference in found)
            for edge in EDGES:
                stream.write(f"{edge} edge here: {' '.join(edges[edge])}\n")
                stream.write(f"{edge} edge in the reference: {' '.join(reference_edges[edge])}\n")
    failed = [kind for kind, found in differences.items() if found]
    total = sum(len(found) for found in differences.values())
    print(f"Abstract pins: {'FAIL' if failed else 'PASS'}, {len(differences) - len(failed)} of {len(differences)} "
          f"items equal, {total} differences")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
