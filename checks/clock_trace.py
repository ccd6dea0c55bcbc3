#!/usr/bin/env python3
"""Clock trace of the flops that an ECO adds"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT = 64


def describe(cell):
    if cell.kind == "clock_gate":
        return "a clock gate"
    if cell.kind == "logic":
        return "logic"
    return f"a {cell.kind}"


def trace(design, flop, port):
    """Walk back from a flop's clock pin to the port: (leaf net, buffers, inverters, problem)"""
    cell = design.cell_of(flop)
    if len(cell.clock_pins) != 1:
        return None, 0, 0, f"{cell.name} has {len(cell.clock_pins)} clock pins"
    pin = next(iter(cell.clock_pins))
    leaf = design.pin_nets[flop].get(pin)
    if leaf is None:
        return None, 0, 0, f"{pin} is not connected"
    net = leaf
    buffers = 0
    inverters = 0
    for _ in range(LIMIT):
        if net.startswith("1'b"):
            return leaf, buffers, inverters, f"reaches the constant {net}"
        try:
            driver = design.driver(net)
        except netlist.ParseError as error:
            return leaf, buffers, inverters, str(error)
        if driver is None:
            return leaf, buffers, inverters, f"reaches {net}, which nothing drives"
        source, output = driver
        if source is None:
            if output != port:
                return leaf, buffers, inverters, f"reaches the port {output}, not {port}"
            # Accept inverters in pairs, since the clock tree's root is a pair of inverters on every core_clk flop.
            if inverters % 2:
                return leaf, buffers, inverters, (f"reaches {port} inverted, through an odd count of inverters "
                                                  f"({inverters})")
            return leaf, buffers, inverters, None
        driver_cell = design.cell_of(source)
        polarity = driver_cell.buffer_polarity() if driver_cell.kind == "logic" else None
        if polarity is None:
            return leaf, buffers, inverters, f"passes {source} ({driver_cell.name}, {describe(driver_cell)}) on {net}"
        buffers += 1 - polarity
        inverters += polarity
        net = design.pin_nets[source].get(driver_cell.inputs()[0])
        if net is None:
            return leaf, buffers, inverters, f"reaches the open input of {source}"
    return leaf, buffers, inverters, f"passes more than {LIMIT} buffers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist after the ECO")
    parser.add_argument("--base-netlist", required=True, help="final netlist that the ECO started from")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--expected", type=int, required=True, help="number of flops that the ECO adds")
    parser.add_argument("--port", default="core_clk")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    print(f"Clock trace: each flop that the base netlist lacks, spare cells aside, from its clock pin back to "
          f"{args.port} through buffers and inverter pairs only")
    for path in [args.netlist, args.base_netlist] + args.liberty:
        if not os.path.isfile(path):
            sys.exit(f"Clock trace: FAIL, {path} not found")
    try:
        cells = netlist.read_liberty(args.liberty)
        design = netlist.Netlist(args.netlist)
        design.bind(cells)
        base = netlist.Netlist(args.base_netlist)
    except (netlist.ParseError, OSError, ValueError) as error:
        sys.exit(f"Clock trace: FAIL, {error}")
    print(f"  read {args.netlist}: {len(design.instances)} instances")
    print(f"  read {args.base_netlist}: {len(base.instances)} instances")
    if args.port not in design.ports:
        sys.exit(f"Clock trace: FAIL, the netlist has no port {args.port}")

    # Sort the flops into old, new and spare
    flops = sorted(name for name, instance in design.instances.items() if cells[instance.cell].kind == "flop")
    spares = [name for name in flops if name.startswith(args.spare_prefix)]
    new = [name for name in flops if name not in base.instances and not name.startswith(args.spare_prefix)]
    gone = [name for name in base.instances if name not in design.instances]
    print(f"  {len(flops)} flops, {len(new)} new, {len(spares)} spare flops ({args.spare_prefix}*) left out, "
          f"{len(gone)} base instances no longer in the netlist")

    # Trace each new flop
    problems = []
    leaves = collections.OrderedDict()
    depths = collections.Counter()
    for flop in new:
        leaf, buffers, inverters, problem = trace(design, flop, args.port)
        if problem:
            problems.append(f"{flop}: clock {problem}")
            print(f"  FAIL  {flop}: leaf {leaf}, {buffers} buffers and {inverters} inverters, then {problem}")
            continue
        depth = (buffers, inverters)
        depths[depth] += 1
        leaves.setdefault(leaf, []).append((flop, depth))
        print(f"  PASS  {flop}: leaf {leaf}, {buffers} buffers and {inverters} inverters to {args.port}")

    # Summarize the leaves and depths
    if leaves:
        print(f"  {len(leaves)} leaf nets carry the new flops:")
        for leaf, entries in leaves.items():
            sinks = sum(1 for instance, pin in design.loads.get(leaf, [])
                        if instance is not None and pin in design.cell_of(instance).clock_pins)
            buffers, inverters = entries[0][1]
            print(f"    {leaf}: {len(entries)} new flops of {sinks} clock pins, {buffers} buffers and {inverters} "
                  f"inverters")
        print("  depth: " + ", ".join(f"{buffers} buffers and {inverters} inverters on {count} flops"
                                      for (buffers, inverters), count in sorted(depths.items())))

    # Count against the ECO's own
    if not new:
        problems.append(f"no new flop to trace, {args.expected} expected; the netlist may be the base itself")
    elif len(new) != args.expected:
        problems.append(f"{len(new)} new flops, {args.expected} expected")
    if problems:
        for problem in problems:
            print(f"  problem {problem}")
        print(f"Clock trace: FAIL, {len(problems)} problems")
        return 1
    levels = [sum(depth) for depth in depths]
    print(f"Clock trace: PASS, {len(new)} new flops, each on {args.port} through {min(levels)} to {max(levels)} "
          f"buffers and inverters, {len(leaves)} leaf nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
