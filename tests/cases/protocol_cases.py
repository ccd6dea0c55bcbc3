#!/usr/bin/env python3
"""Bad shift cycles of the hand-off's test protocol and shift constraints"""

import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"Protocol cases: {message}")


def edit(text, pattern, replacement, what):
    edited, count = re.subn(pattern, replacement, text)
    if count == 0:
        fail(f"nothing to edit for {what}")
    return edited


def write(output, name, text, note):
    path = os.path.join(output, name)
    open(path, "w").write(text)
    print(f"Protocol cases: wrote {path}, {note}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("protocol", help="good STIL protocol")
    parser.add_argument("shift_sdc", help="shift constraints as written by the hand-off")
    parser.add_argument("output")
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    protocol = open(args.protocol).read()
    constraints = open(args.shift_sdc).read()

    # The cycle of release 1.1: inputs at 0, strobe at 25, clocks high from 30 ns to the end
    pulse = r"(\"clocks\" \{ P \{ )[^}]*(\})"
    short = edit(protocol, pulse, r"\1'0ns' D; '30ns' U; '40ns' D; \2", "the clock pulse")
    short = edit(short, r"'[0-9.]+ns' (D/U)", r"'0ns' \1", "the force times")
    short = edit(short, r"'[0-9.]+ns' (L/H/X)", r"'25ns' \1", "the strobe time")
    write(args.output, "protocol_short_pulse.stil", short, "clocks high for 10 ns from 30 ns")

    # The cycle of releases 1.1 to 1.3: clocks high from 0 to 20 ns, inputs forced at 10 ns, strobe at 35 ns
    old = edit(protocol, pulse, r"\1'0ns' U; '20ns' D; \2", "the clock pulse")
    old = edit(old, r"'[0-9.]+ns' (D/U)", r"'10ns' \1", "the force times")
    old = edit(old, r"'[0-9.]+ns' (L/H/X)", r"'35ns' \1", "the strobe time")
    write(args.output, "protocol_old_order.stil", old, "pulse, force, strobe as in releases 1.1 to 1.3")

    # Strobe 25 ns into the cycle, after the clocks' rising edge
    late = edit(protocol, r"'[0-9.]+ns' (L/H/X)", r"'25ns' \1", "the strobe time")
    write(args.output, "protocol_late_strobe.stil", late, "outputs strobed at 25 ns")

    # Force with the rising edge
    edge = edit(protocol, r"'[0-9.]+ns' (D/U)", r"'20ns' \1", "the force times")
    write(args.output, "protocol_force_at_edge.stil", edge, "inputs forced at 20 ns")

    # A core capture that pulses the fabric clock too
    both = edit(protocol, r'("capture_core_clk" \{[^}]*?"ahb_hclk" = )0;', r"\1P;", "the core capture's fabric clock")
    write(args.output, "protocol_both_clocks.stil", both, "capture_core_clk pulses both clocks")

    # Fabric clock high for the first quarter period in the constraints
    quarter = edit(constraints, r"(create_clock -name ahb_hclk -period ([0-9.]+)) -waveform \{[^}]*\}",
                   lambda match: f"{match.group(1)} -waveform {{0.0000 {float(match.group(2)) / 4:.4f}}}",
                   "the fabric clock")
    write(args.output, "shift_quarter_fabric_clock.sdc", quarter, "ahb_hclk high for the first quarter period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
