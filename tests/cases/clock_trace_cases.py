#!/usr/bin/env python3
"""Netlists for the clock trace of an ECO's new flops

This script generates the inputs; none of them is committed. The stand-in
pair stands for an ECO that has not been laid out: from a good final netlist,
a base copy without 32 flops of the result order queue, which then count as
new, and an ECO copy with islands of spare cells added. The bad copies hang
the clock pin of the first new flop of a final netlist on a histogram bin's
gated clock, on the inverted clock at the root of the tree, on the fabric
clock port, or on a net that nothing drives.
"""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"\n[ \t]*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
STAND_IN_FLOPS = [f"u_engine_control.order[{entry}][{bit}]" for entry in range(8) for bit in range(23, 27)]
SPARE_ISLANDS = 3


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, match.group(1), match.group(2).lstrip("\\")


def new_wires(text, names):
    header = re.search(r"\n\s*(wire|input|output)\b", text)
    declarations = "".join(f"\n  wire {name} ;" for name in names)
    return text[:header.start()] + declarations + text[header.start():]


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)
    print(f"  wrote {path}")


def stand_in(text, out):
    # Drop the queue's flops from the base copy
    removed = []
    pieces = []
    position = 0
    for match, cell, name in instances(text):
        if cell.startswith("sg13g2_sdf") and any(name.startswith(flop + "$") for flop in STAND_IN_FLOPS):
            pieces.append(text[position:match.start()])
            position = match.end()
            removed.append(name)
    pieces.append(text[position:])
    if len(removed) != len(STAND_IN_FLOPS):
        sys.exit(f"found {len(removed)} of the {len(STAND_IN_FLOPS)} order queue flops")
    write(os.path.join(out, "base.v"), "".join(pieces))
    print(f"  {len(removed)} flops left out of the base, from {removed[0]} to {removed[-1]}")

    # Add spare islands with every input tied low and the outputs open
    islands = []
    wires = []
    for island in range(SPARE_ISLANDS):
        low = f"spare_{island}_low"
        wires.append(low)
        islands.append(f"\n  sg13g2_tielo spare_{island}_tie_0 (.L_LO({low}));"
                       f"\n  sg13g2_sdfrbpq_1 spare_{island}_flop (.CLK({low}), .D({low}), .RESET_B({low}), "
                       f".SCD({low}), .SCE({low}), .Q());"
                       f"\n  sg13g2_nand2_1 spare_{island}_nand2_0 (.A({low}), .B({low}), .Y());")
    end = text.rindex("endmodule")
    write(os.path.join(out, "eco.v"), new_wires(text[:end] + "".join(islands) + "\n" + text[end:], wires))
    print(f"  {SPARE_ISLANDS} spare islands added to the ECO copy")


def first_new_flop(text, base):
    known = {name for _, _, name in instances(base)}
    new = sorted(name for _, cell, name in instances(text)
                 if re.match(r"sg13g2_s?df", cell) and name not in known and not name.startswith("spare_"))
    if not new:
        sys.exit("the netlist has no flop that the base lacks")
    return new[0]


def rehang(text, flop, net):
    for match, cell, name in instances(text):
        if name == flop:
            block = match.group(0)
            changed = re.sub(r"(\.CLK\()\s*[^()]*?\s*(\))", lambda found: found.group(1) + net + found.group(2),
                             block, count=1)
            if changed == block:
                sys.exit(f"{flop} has no CLK pin")
            return text[:match.start()] + changed + text[match.end():]
    sys.exit(f"{flop} not found")


def bad(text, base, out):
    flop = first_new_flop(text, base)
    print(f"  the clock of {flop} is moved in each copy")

    # A histogram bin's gated clock
    gated = None
    for match, cell, name in instances(text):
        if cell == "sg13g2_slgcp_1" and name.startswith("u_angle_histogram."):
            found = re.search(r"\.GCLK\(\s*([^()]*?)\s*\)", match.group(0))
            if found:
                gated = found.group(1)
                print(f"  gated leaf: {gated}, the output of {name}")
                break
    if gated is None:
        sys.exit("no histogram clock gate with a connected output")
    gated = gated + " " if gated.startswith("\\") else gated
    write(os.path.join(out, "clock_trace_gated_leaf.v"), rehang(text, flop, gated))

    # The output of the inverter at the root of the core clock tree
    inverted = None
    for match, cell, name in instances(text):
        if cell.startswith("sg13g2_inv_") and re.search(r"\.A\(\s*core_clk\s*\)", match.group(0)):
            inverted = re.search(r"\.Y\(\s*([^()]*?)\s*\)", match.group(0)).group(1)
            print(f"  inverted clock: {inverted}, the output of {name}")
            break
    if inverted is None:
        sys.exit("no inverter on core_clk")
    write(os.path.join(out, "clock_trace_inverted.v"), rehang(text, flop, inverted))

    # The fabric clock port, and a net without a driver
    write(os.path.join(out, "clock_trace_other_port.v"), rehang(text, flop, "ahb_hclk"))
    write(os.path.join(out, "clock_trace_undriven.v"),
          new_wires(rehang(text, flop, "clock_case_undriven"), ["clock_case_undriven"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["stand_in", "bad"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--base", help="base netlist, which tells the new flops (bad)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.netlist).read()
    if args.case == "stand_in":
        stand_in(text, args.out)
    else:
        if not args.base:
            sys.exit("the bad copies need --base")
        bad(text, open(args.base).read(), args.out)


if __name__ == "__main__":
    main()
