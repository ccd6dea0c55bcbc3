#!/usr/bin/env python3
"""Netlists for the reset and scan-enable tree levels"""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"\n[ \t]*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\w+$")
LEAF_LOADS = 64
CHAIN = 9
SPARE_ISLAND = 99


def parse(text):
    """Cell, pins and span of every instance, and the pins on each net"""
    instances = {}
    connections = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        instances[name] = (match.group(1), pins, match.span())
        for pin, net in pins.items():
            connections.setdefault(net, []).append((name, pin))
    return instances, connections


def verilog(net):
    return net + " " if net.startswith("\\") else net


def rewrite(text, instances, changes, removed=(), added=""):
    """The netlist with pins moved to other nets, instances dropped and new ones put before endmodule"""
    pieces = []
    position = 0
    for name in sorted(set(changes) | set(removed), key=lambda name: instances[name][2][0]):
        start, end = instances[name][2]
        block = text[start:end]
        for pin, net in changes.get(name, {}).items():
            block = re.sub(r"(\.%s\()\s*[^()]*?\s*(\))" % pin,
                           lambda found: found.group(1) + verilog(net) + found.group(2), block, count=1)
        pieces += [text[position:start], "" if name in removed else block]
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    end = text.rindex("endmodule")
    return text[:end] + added + text[end:]


def new_wires(text, names):
    header = re.search(r"\n\s*(wire|input|output)\b", text)
    return text[:header.start()] + "".join(f"\n  wire {name} ;" for name in names) + text[header.start():]


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)
    print(f"  wrote {path}")


def core_mux(instances, connections):
    """The mux with core_rst_n on A1 through buffers, and its output net"""
    for name, (cell, pins, _) in instances.items():
        if not cell.startswith("sg13g2_mux2_"):
            continue
        net = pins.get("A1")
        for _ in range(64):
            drivers = [other for other, pin in connections.get(net, [])
                       if pin == "X" and BUFFER.match(instances[other][0])]
            if not drivers:
                break
            net = instances[drivers[0]][1]["A"]
        if net == "core_rst_n":
            return name, pins["X"]
    sys.exit("no mux with core_rst_n on A1")


def tree_loads(instances, connections, root, driver):
    """Every pin below a root net through buffers and inverter pairs, and the buffers and inverters passed"""
    loads = []
    passed = []
    stack = [(root, driver, 0)]
    while stack:
        net, source, inversions = stack.pop()
        for name, pin in connections.get(net, []):
            if (name, pin) == source:
                continue
            cell = instances[name][0]
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = "X" if BUFFER.match(cell) else "Y"
                passed.append(name)
                stack.append((instances[name][1][output], (name, output), inversions + bool(INVERTER.match(cell))))
            elif inversions % 2:
                sys.exit(f"{name}/{pin} is inverted below {root}; only trees of inverter pairs can be rebuilt")
            else:
                loads.append((name, pin))
    return sorted(loads), passed


def shallow(text):
    # Rebuild the core reset and the scan-enable trees as one level of buffers
    instances, connections = parse(text)
    mux, mux_output = core_mux(instances, connections)
    changes = {}
    removed = []
    added = []
    wires = []
    trees = {}
    for tag, root, driver in (("reset", mux_output, (mux, "X")), ("scan", "scan_en", None)):
        loads, passed = tree_loads(instances, connections, root, driver)
        trees[tag] = loads
        removed += passed
        for index in range(0, len(loads), LEAF_LOADS):
            leaf = f"tree_case_{tag}_{index // LEAF_LOADS}"
            wires.append(leaf + "_net")
            added.append(f"  sg13g2_buf_8 {leaf} (.A({verilog(root)}), .X({leaf}_net));\n")
            for name, pin in loads[index:index + LEAF_LOADS]:
                changes.setdefault(name, {})[pin] = leaf + "_net"
        print(f"  {tag} tree below {root}: {len(passed)} buffers and inverters taken out, {len(loads)} pins on "
              f"{len(range(0, len(loads), LEAF_LOADS))} new buffers")
    text = new_wires(rewrite(text, instances, changes, removed, "".join(added)), wires)
    return text, mux_output, trees


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.netlist).read()
    if re.search(r"\bspare_%d_" % SPARE_ISLAND, text):
        sys.exit(f"the netlist already has a spare island {SPARE_ISLAND}")

    # Good netlist with shallow trees
    text, mux_output, trees = shallow(text)
    write(os.path.join(args.out, "tree_shallow.v"), text)
    instances, _ = parse(text)

    # Chains of buffers from the core reset mux to one flop's reset, one over the limit and one at it
    flop = next((name for name, pin in trees["reset"] if pin == "RESET_B"), None)
    if flop is None:
        sys.exit("no flop reset on the core reset tree")
    for case, length in (("tree_deep_reset", CHAIN), ("tree_limit_reset", CHAIN - 1)):
        chain = [f"tree_case_chain_{index}" for index in range(length)]
        inputs = [mux_output] + [f"{name}_net" for name in chain[:-1]]
        added = "".join(f"  sg13g2_buf_1 {name} (.A({verilog(net)}), .X({name}_net));\n"
                        for name, net in zip(chain, inputs))
        edited = rewrite(text, instances, {flop: {"RESET_B": chain[-1] + "_net"}}, added=added)
        write(os.path.join(args.out, f"{case}.v"), new_wires(edited, [f"{name}_net" for name in chain]))
        print(f"  {length} buffers from the core reset mux to {flop}/RESET_B")
    write(os.path.join(args.out, "tree_deep_reset.txt"), flop + "\n")

    # One scan flop's scan enable tied low
    flop = next((name for name, pin in trees["scan"] if pin == "SCE" and instances[name][0].startswith("sg13g2_sdf")),
                None)
    if flop is None:
        sys.exit("no scan flop on the scan-enable tree")
    added = "  sg13g2_tielo tree_case_tie (.L_LO(tree_case_low));\n"
    case = rewrite(text, instances, {flop: {"SCE": "tree_case_low"}}, added=added)
    write(os.path.join(args.out, "tree_scan_tied.v"), new_wires(case, ["tree_case_low"]))
    write(os.path.join(args.out, "tree_scan_tied.txt"), flop + "\n")
    print(f"  {flop}/SCE tied low")

    # A spare island with its flop on the island's tie, and the same flop on core_clk
    low = f"spare_{SPARE_ISLAND}_low"
    island = (f"  sg13g2_tielo spare_{SPARE_ISLAND}_tie_0 (.L_LO({low}));\n"
              f"  sg13g2_sdfrbpq_1 spare_{SPARE_ISLAND}_flop (.CLK({low}), .D({low}), .RESET_B({low}), .SCD({low}), "
              f".SCE({low}), .Q());\n"
              f"  sg13g2_buf_1 spare_{SPARE_ISLAND}_buf_0 (.A({low}), .X());\n")
    write(os.path.join(args.out, "tree_spare_flop.v"), new_wires(rewrite(text, instances, {}, added=island), [low]))
    clocked = island.replace(f".CLK({low})", ".CLK(core_clk)")
    write(os.path.join(args.out, "tree_spare_clocked.v"), new_wires(rewrite(text, instances, {}, added=clocked), [low]))

    # One flop's reset on a logic net
    flop = [name for name, pin in trees["reset"] if pin == "RESET_B"][1]
    gate = next(name for name, (cell, pins, _) in instances.items() if cell == "sg13g2_nand2_1" and pins.get("Y"))
    case = rewrite(text, instances, {flop: {"RESET_B": instances[gate][1]["Y"]}})
    write(os.path.join(args.out, "tree_reset_elsewhere.v"), case)
    write(os.path.join(args.out, "tree_reset_elsewhere.txt"), f"{flop}/RESET_B driven by {gate}\n")
    print(f"  {flop}/RESET_B on the output of {gate}")

    # One flop's reset behind an inverter on the core reset mux
    flop = [name for name, pin in trees["reset"] if pin == "RESET_B"][2]
    added = f"  sg13g2_inv_1 tree_case_inverter (.A({verilog(mux_output)}), .Y(tree_case_inverted));\n"
    case = rewrite(text, instances, {flop: {"RESET_B": "tree_case_inverted"}}, added=added)
    write(os.path.join(args.out, "tree_reset_inverted.v"), new_wires(case, ["tree_case_inverted"]))
    write(os.path.join(args.out, "tree_reset_inverted.txt"), flop + "\n")

    # One flop's reset on the core reset port, past the mux
    flop = [name for name, pin in trees["reset"] if pin == "RESET_B"][3]
    case = rewrite(text, instances, {flop: {"RESET_B": "core_rst_n"}})
    write(os.path.join(args.out, "tree_reset_port.v"), case)
    write(os.path.join(args.out, "tree_reset_port.txt"), flop + "\n")

    # A cell that no library has, and a netlist cut short
    write(os.path.join(args.out, "tree_unknown_cell.v"), text.replace("sg13g2_tielo ", "sg13g2_tiezero ", 1))
    write(os.path.join(args.out, "tree_truncated.v"), text[:len(text) // 2])

    # The core reset mux with its select tied, so that no root is found
    mux = next(name for name, (cell, pins, _) in instances.items() if pins.get("X") == mux_output)
    added = "  sg13g2_tielo tree_case_select_tie (.L_LO(tree_case_select));\n"
    case = rewrite(text, instances, {mux: {"S": "tree_case_select"}}, added=added)
    write(os.path.join(args.out, "tree_no_root.v"), new_wires(case, ["tree_case_select"]))


if __name__ == "__main__":
    main()
