#!/usr/bin/env python3
"""Bad layouts for the rule, clock tree, utilization and instance checks

Each case is a copy of a good routed DEF with one edit, written into the
output folder. The cell sizes come from the cell LEF that is given.
"""

import argparse
import os
import re
import sys

STAGES = 8


def sections(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def statements(lines, start, end):
    """Index ranges of the items of a DEF section"""
    items = []
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        items.append((first, index + 1))
        index += 1
    return items


def set_count(lines, name, delta):
    start, _ = sections(lines, name)
    count = int(lines[start].split()[1])
    lines[start] = f"{name} {count + delta} ;\n"


def macro_sizes(lef):
    sizes = {}
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) == 2:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = float(words[1])
    return sizes


def write(path, lines):
    with open(path, "w") as stream:
        stream.writelines(lines)
    print(f"  wrote {path}")


def clock_wire_on_metal2(lines, out):
    # A clock tree net gets a 20 um Metal2 wire beside its first point
    start, end = sections(lines, "NETS")
    for first, last in statements(lines, start, end):
        header = "".join(lines[first:last])
        if "USE CLOCK" not in header or "NONDEFAULTRULE" not in header:
            continue
        for index in range(first, last):
            match = re.search(r"\+ ROUTED \S+(?: TAPER)? \( (-?\d+) (-?\d+)", lines[index])
            if match:
                x, y = int(match.group(1)), int(match.group(2))
                lines.insert(index + 1, f"      NEW Metal2 ( {x} {y} ) ( {x + 20000} * )\n")
                print(f"  clock net {lines[first].split()[1]}: Metal2 wire from ({x}, {y})")
                return write(os.path.join(out, "rule_clock_on_metal2.def"), lines)
    sys.exit("no routed clock net with a non-default rule")


def wire_on_reserved_track(lines, out):
    # A signal net gets a 50 um Metal5 wire on the reserved track nearest its own Metal5 wire
    track = next(line for line in lines if line.startswith("TRACKS Y") and "LAYER Metal5" in line).split()
    origin, step = int(track[2]), int(track[6])
    start, end = sections(lines, "NETS")
    for first, last in statements(lines, start, end):
        header = "".join(lines[first:last])
        if "USE CLOCK" in header or "USE POWER" in header or "USE GROUND" in header:
            continue
        for index in range(first, last):
            match = re.search(r"(?:NEW|ROUTED) Metal5 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)", lines[index])
            if match:
                x, y = int(match.group(1)), int(match.group(2))
                reserved = origin + 4 * step * round((y - origin) / (4 * step))
                lines.insert(index + 1, f"      NEW Metal5 ( {x} {reserved} ) ( {x + 50000} * )\n")
                print(f"  net {lines[first].split()[1]}: Metal5 wire on the reserved track y = {reserved}")
                return write(os.path.join(out, "rule_wire_on_reserved_track.def"), lines)
    sys.exit("no signal net with a horizontal Metal5 wire")


def padded_cells_abutted(lines, out, sizes, units):
    # Two scan flops of one master, the second moved against the right side of the first
    start, end = sections(lines, "COMPONENTS")
    flops = []
    for first, last in statements(lines, start, end):
        text = "".join(lines[first:last])
        match = re.match(r"\s*- (\S+) (sg13g2_sdfrbpq_1)\s.*\+ PLACED \( (-?\d+) (-?\d+) \) (\w+)", text, re.S)
        if match:
            flops.append((first, last, match))
        if len(flops) == 2:
            break
    if len(flops) < 2:
        sys.exit("fewer than two placed sg13g2_sdfrbpq_1 flops")
    (first, last, left), (second, second_last, right) = flops
    x = int(left.group(3)) + round(sizes[left.group(2)] * units)
    y = int(left.group(4))
    lines[second:second_last] = [f"    - {right.group(1)} {right.group(2)} + PLACED ( {x} {y} ) {left.group(5)} ;\n"] + \
        [""] * (second_last - second - 1)
    print(f"  {right.group(1)} moved against {left.group(1)} at ({x}, {y})")
    write(os.path.join(out, "rule_padded_cells_abutted.def"), lines)


def clock_delay_chain(lines, out, clock):
    # One register clock pin of the clock is moved behind eight delay cells on its leaf net
    start, end = sections(lines, "COMPONENTS")
    masters = {}
    places = {}
    for first, last in statements(lines, start, end):
        text = "".join(lines[first:last])
        match = re.match(r"\s*- (\S+) (\S+)(.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+))?", text, re.S)
        if match:
            masters[match.group(1)] = match.group(2)
            if match.group(4):
                places[match.group(1)] = (int(match.group(4)), int(match.group(5)))
    net_start, net_end = sections(lines, "NETS")
    for first, last in statements(lines, net_start, net_end):
        text = "".join(lines[first:last])
        if "USE CLOCK" not in text or clock not in lines[first].split()[1]:
            continue
        match = next((found for found in re.finditer(r"\( (\S+) CLK \)", text)
                      if re.match(r"sg13g2_s?dfrbp", masters.get(found.group(1), ""))), None)
        if not match:
            continue
        flop = match.group(1)
        leaf = lines[first].split()[1]
        for index in range(first, last):
            lines[index] = lines[index].replace(f"( {flop} CLK )", "( skew_case_delay_0 A )")
        x, y = places[flop]
        components = [f"    - skew_case_delay_{stage} sg13g2_dlygate4sd3_1 + PLACED ( {x} {y} ) N ;\n"
                      for stage in range(STAGES)]
        nets = [f"    - skew_case_net_{stage} ( skew_case_delay_{stage} X ) "
                f"( {'skew_case_delay_' + str(stage + 1) + ' A' if stage < STAGES - 1 else flop + ' CLK'} ) + USE CLOCK ;\n"
                for stage in range(STAGES)]
        lines[net_end:net_end] = nets
        lines[end:end] = components
        set_count(lines, "COMPONENTS", STAGES)
        set_count(lines, "NETS", STAGES)
        print(f"  {flop} CLK moved from {leaf} behind {STAGES} delay cells")
        return write(os.path.join(out, "clock_delay_chain.def"), lines)
    sys.exit("no clock net with a flop clock pin")


def no_srams(lines, out):
    # The SRAMs are left out of the components
    start, end = sections(lines, "COMPONENTS")
    removed = 0
    for first, last in reversed(statements(lines, start, end)):
        if re.match(r"\s*- \S+ RM_IHPSG13_", lines[first]):
            del lines[first:last]
            removed += 1
    set_count(lines, "COMPONENTS", -removed)
    print(f"  {removed} SRAMs removed")
    write(os.path.join(out, "placed_no_srams.def"), lines)


def truncated(lines, out):
    # The file stops halfway through its components
    start, end = sections(lines, "COMPONENTS")
    write(os.path.join(out, "truncated.def"), lines[:(start + end) // 2])


def pass_stage_south(lines, out):
    # Stage 2 of pass-through bit 5 moved to the core's lowest row, in the south half
    pattern = re.compile(r"^(\s*-\s+u_pass_through\.stage2\\\[5\\\]\S*\s+\S+.*\+\s+PLACED\s+\(\s*-?\d+\s+)(-?\d+)")
    bottom = str(min(int(line.split()[4]) for line in lines if line.startswith("ROW ")))
    moved = 0
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = line[:match.start(2)] + bottom + line[match.end(2):]
            moved += 1
    if moved != 1:
        sys.exit(f"found {moved} placed stage 2 flops of bit 5, not one")
    write(os.path.join(out, "pass_stage_south.def"), lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["rules", "clock", "outline", "pass_halves"])
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--cell-lef")
    parser.add_argument("--clock", default="core_clk", help="part of the name of the leaf net to delay")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.def_file).readlines()
    units = int(next(line for line in text if line.startswith("UNITS")).split()[3])
    if args.case == "rules":
        if not args.cell_lef:
            sys.exit("the rule cases need --cell-lef")
        clock_wire_on_metal2(list(text), args.out)
        wire_on_reserved_track(list(text), args.out)
        padded_cells_abutted(list(text), args.out, macro_sizes(args.cell_lef), units)
    elif args.case == "clock":
        clock_delay_chain(list(text), args.out, args.clock)
    elif args.case == "pass_halves":
        pass_stage_south(list(text), args.out)
    else:
        no_srams(list(text), args.out)
        truncated(list(text), args.out)


if __name__ == "__main__":
    main()
