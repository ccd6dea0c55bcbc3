#!/usr/bin/env python3
"""Bad netlists and chain descriptions for the structural and simulation checks

Each case is written from a good flat netlist into the output folder. The
edits are plain text edits of single instances, so that the rest of the
netlist stays as the flow wrote it.
"""

import argparse
import os
import re
import sys


def instance_block(text, pattern, by_name=True):
    """Start and end of the first instance whose name, or else whose text, matches the pattern"""
    for match in re.finditer(r"\n\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        subject = match.group(2).lstrip("\\") + " " if by_name else match.group(0)
        if re.search(pattern, subject):
            return match.start(), match.end(), match.group(0)
    sys.exit(f"no instance matches {pattern}")


def connection(block, pin):
    match = re.search(r"\.%s\(\s*([^()]*?)\s*\)" % pin, block)
    if not match:
        sys.exit(f"pin {pin} not found in {block[:80]}")
    net = match.group(1)
    return net + " " if net.startswith("\\") else net


def replace_pin(block, pin, net):
    return re.sub(r"(\.%s\()\s*[^()]*?\s*(\))" % pin, lambda match: match.group(1) + net + match.group(2), block, count=1)


def new_wires(text, names):
    header = re.search(r"\n\s*(wire|input|output)\b", text)
    declarations = "".join(f"\n  wire {name} ;" for name in names)
    return text[:header.start()] + declarations + text[header.start():]


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)
    print(f"  wrote {path}")


def reset_x(text, out):
    # The track_ready flop without reset, holding its own value
    start, end, block = instance_block(text, r"\.Q\(\s*track_ready\s*\)", by_name=False)
    block = replace_pin(block, "RESET_B", "1'b1")
    block = replace_pin(block, "D", "track_ready")
    write(os.path.join(out, "reset_x_unreset_ready.v"), text[:start] + block + text[end:])


def pass_through(text, out):
    # Bit 17: an AND gate with scan_en between the stages
    start, end, block = instance_block(text, r"u_pass_through\.stage2\[17\]")
    data = connection(block, "D")
    block = replace_pin(block, "D", "pass_case_gated")
    gate = f"\n  sg13g2_and2_1 pass_case_gate (.A({data}), .B(scan_en), .X(pass_case_gated));"
    case = new_wires(text[:start] + block + gate + text[end:], ["pass_case_gated"])
    write(os.path.join(out, "pass_through_gated_bit.v"), case)

    # Bit 100: the first stage never cleared
    start, end, block = instance_block(text, r"u_pass_through\.stage1\[100\]")
    block = replace_pin(block, "RESET_B", "1'b1")
    write(os.path.join(out, "pass_through_uncleared_bit.v"), text[:start] + block + text[end:])


def hit_latency(text, out):
    # A register stage behind every read data bit of map bank A0
    start, end, block = instance_block(text, r"u_map_a_bank0\.u_sram")
    match = re.search(r"\.A_DOUT\(\s*\{(.*?)\}\s*\)", block, re.S)
    if not match:
        sys.exit("the read data of u_map_a_bank0.u_sram is not a concatenation")
    nets = [net.strip() for net in match.group(1).split(",")]
    late = [f"hit_case_early_{index}" for index in range(len(nets))]
    block = block[:match.start(1)] + ", ".join(late) + block[match.end(1):]
    flops = "".join(f"\n  sg13g2_dfrbpq_1 hit_case_stage_{index} (.CLK(core_clk), .D({early}), "
                    f".RESET_B(1'b1), .Q({net} ));" for index, (early, net) in enumerate(zip(late, nets)))
    case = new_wires(text[:start] + block + flops + text[end:], late)
    write(os.path.join(out, "hit_latency_extra_stage.v"), case)


def chain_lines(scan_def, chain):
    """Start and end of a chain's ORDERED lines in a scan DEF, and its flop names"""
    lines = scan_def.split("\n")
    start = next((index for index, line in enumerate(lines) if line.strip() == f"- chain_{chain}"), None)
    if start is None:
        sys.exit(f"the scan DEF has no chain_{chain}")
    first = next(index for index in range(start, len(lines)) if lines[index].strip() == "+ ORDERED") + 1
    last = next(index for index in range(first, len(lines)) if lines[index].strip().startswith("+ STOP"))
    names = [lines[index].split()[0] for index in range(first, last)]
    if len(names) < 10:
        sys.exit(f"chain_{chain} is too short to edit")
    return lines, first, last, names


def scan_shift(text, out, scan_def):
    # Chain 3 skips one flop in its middle: the next flop takes the scan input of the skipped one
    _, _, _, names = chain_lines(open(scan_def).read(), 3)
    middle = len(names) // 2
    skipped, following = names[middle], names[middle + 1]
    _, _, skipped_block = instance_block(text, re.escape(skipped.replace("\\", "")) + r"\s")
    start, end, block = instance_block(text, re.escape(following.replace("\\", "")) + r"\s")
    block = replace_pin(block, "SCD", connection(skipped_block, "SCD"))
    write(os.path.join(out, "scan_shift_skipped_flop.v"), text[:start] + block + text[end:])


def scan_def(scan_def, out):
    # Chain 5 with two neighbouring flops in its middle swapped
    lines, first, _, names = chain_lines(open(scan_def).read(), 5)
    middle = first + len(names) // 2
    swapped = lines[:middle] + [lines[middle + 1], lines[middle]] + lines[middle + 2:]
    write(os.path.join(out, "scan_def_swapped.def"), "\n".join(swapped))

    # Chain 7 one flop short, the flop in its middle left out
    lines, first, _, names = chain_lines(open(scan_def).read(), 7)
    middle = first + len(names) // 2
    write(os.path.join(out, "scan_def_short.def"), "\n".join(lines[:middle] + lines[middle + 1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["reset_x", "pass_through", "hit_latency", "scan_shift", "scan_def"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--scan-def")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.netlist).read()
    if args.case == "reset_x":
        reset_x(text, args.out)
    elif args.case == "pass_through":
        pass_through(text, args.out)
    elif args.case == "hit_latency":
        hit_latency(text, args.out)
    else:
        if not args.scan_def:
            sys.exit("the scan cases need --scan-def")
        if args.case == "scan_shift":
            scan_shift(text, args.out, args.scan_def)
        else:
            scan_def(args.scan_def, args.out)


if __name__ == "__main__":
    main()
