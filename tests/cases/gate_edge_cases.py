#!/usr/bin/env python3
"""Bad RTL copies for the clock gate edge check

This script generates the inputs, each a copy of the patched RTL folder with
one clock gate changed, in OUT/NAME/rtl; none of them is committed. An open
case ties the gate's enable to 1'b1, and a renamed case gives the gate
instance another name. The edit is made in the module that instantiates the
gate, so every instance of that module carries it. Each gate must be one of
the check's list.
"""

import argparse
import os
import re
import shutil
import sys


def read_gates(path):
    with open(path) as lines:
        return [line.strip() for line in lines if line.strip() and not line.startswith("#")]


def instance_span(text, leaf):
    """Start and end of the one clock_gate instance named leaf, its port list included"""
    matches = list(re.finditer(rf"\bclock_gate\s+{re.escape(leaf)}\s*\(", text))
    if len(matches) != 1:
        return None
    start = matches[0].start()
    end = text.index(");", matches[0].end()) + 2
    return start, end


def enable_span(text, start, end):
    """Span of the expression inside .enable (...) between start and end"""
    match = re.compile(r"\.enable\s*\(").search(text, start, end)
    if match is None:
        return None
    depth = 1
    index = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        index += 1
    return match.end(), index - 1


def make_case(source, out, name, gate, kind):
    leaf = gate.split(".")[-1]
    folder = os.path.join(out, name, "rtl")
    shutil.copytree(source, folder)

    # Find the module that instantiates the gate
    hits = []
    for file_name in sorted(name for name in os.listdir(folder) if name.endswith(".v")):
        path = os.path.join(folder, file_name)
        with open(path) as handle:
            text = handle.read()
        span = instance_span(text, leaf)
        if span:
            hits.append((path, text, span))
    if len(hits) != 1:
        sys.exit(f"{name}: {len(hits)} files instantiate clock_gate {leaf}, expected 1")
    path, text, (start, end) = hits[0]

    # Change the copy
    if kind == "open":
        inner = enable_span(text, start, end)
        if inner is None:
            sys.exit(f"{name}: {leaf} in {path} has no .enable connection")
        old = text[inner[0]:inner[1]]
        text = text[:inner[0]] + "1'b1" + text[inner[1]:]
        change = f"enable ({old}) tied to 1'b1"
    else:
        instance = text[start:end]
        text = text[:start] + instance.replace(leaf, leaf.replace("_gate", "_clock_gate"), 1) + text[end:]
        change = f"renamed {leaf.replace('_gate', '_clock_gate')}"
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{name}: {gate} in {os.path.basename(path)}, {change}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="patched RTL folder")
    parser.add_argument("--gates", required=True, help="gate list of the check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--open", action="append", default=[], metavar="NAME=GATE")
    parser.add_argument("--rename", action="append", default=[], metavar="NAME=GATE")
    args = parser.parse_args()

    gates = read_gates(args.gates)
    os.makedirs(args.out, exist_ok=True)
    for kind, cases in (("open", args.open), ("rename", args.rename)):
        for case in cases:
            name, gate = case.split("=", 1)
            if gate not in gates:
                sys.exit(f"{name}: {gate} is not in {args.gates}")
            make_case(args.rtl, args.out, name, gate, kind)


if __name__ == "__main__":
    main()
