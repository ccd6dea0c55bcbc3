"""Functional patch from the routed netlist to the netlist of the changed RTL"""

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))

import netlist as netlists  # noqa: E402

# Random patterns per net, as one integer
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# Plain flops of synthesis and their scan versions in the layout
SCAN_MASTERS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
                "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}


def fail(message):
    print(f"ECO patch: FAIL  {message}")
    sys.exit(1)


def pattern(key):
    """Repeatable random pattern for a source"""
    words = []
    counter = 0
    while len(words) * 256 < PATTERNS:
        words.append(hashlib.sha256(f"{key}/{counter}".encode()).digest())
        counter += 1
    return int.from_bytes(b"".join(words), "little") & MASK


def compile_function(text):
    """Liberty function as a Python expression over pin names"""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    if "'" in expression:
        raise netlists.ParseError(f"function {text} not understood")
    return compile(expression, text, "eval")


class Evaluator:
    """Patterns of every net of a netlist, with flops, macros, clock gates and ports as sources"""

    def __init__(self, design, constants):
        self.design = design
        self.values = {}
        self.functions = {}
        for net in ("1'b0", "1'b1"):
            self.values[net] = 0 if net == "1'b0" else MASK
        for port, direction in design.ports.items():
            if direction == "input":
                net = design.net(port)
                self.values[net] = MASK if constants.get(port) == 1 else 0 if port in constants else pattern(port)
        for name, instance in design.instances.items():
            cell = design.cells[instance.cell]
            if cell.kind in ("flop", "latch", "macro", "clock_gate"):
                for pin in cell.outputs():
                    net = design.pin_nets[name].get(pin)
                    if net is not None:
                        self.values[net] = pattern(f"{name}/{pin}")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.design.driver(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance is None:
                self.values[current] = pattern(pin)
                stack.pop()
                continue
            cell = self.design.cell_of(instance)
            if cell.kind != "logic":
                fail(f"net {current} is driven by {instance} ({cell.name}), which is not logic")
            inputs = {name: self.design.pin_nets[instance].get(name, "1'b0") for name in cell.inputs()}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell.name, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(cell.functions[pin])
            scope = {name: self.values[net] for name, net in inputs.items()}
            scope["MASK"] = MASK
            self.values[current] = eval(self.functions[key], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def odb_net(design, net):
    """The database's name of a net: bits of declared buses keep their brackets, other names escape them"""
    match = re.match(r"(.+)\[(\d+)\]$", net)
    if match and match.group(1) in design.buses:
        return net
    return net.replace("[", "\\[").replace("]", "\\]")


def odb_instance(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final netlist of the routed layout")
    parser.add_argument("--target", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = int(value)

    # Read both netlists
    cells = netlists.read_liberty(args.liberty)
    base = netlists.Netlist(args.base)
    base.bind(cells)
    target = netlists.Netlist(args.target)
    target.bind(cells)
    print(f"ECO patch: base {args.base}, {len(base.instances)} instances")
    print(f"ECO patch: target {args.target}, {len(target.instances)} instances")
    base_values = Evaluator(base, constants)
    target_values = Evaluator(target, constants)

    # Index the base's logic nets by pattern
    by_pattern = {}
    for net in list(base.drivers):
        value = base_values.value(net)
        by_pattern.setdefault(value, []).append(net)

    # Registers whose next state or control differs, and new ones
    changed = []
    new = []
    for name, instance in sorted(target.instances.items()):
        cell = target.cells[instance.cell]
        if cell.kind not in ("flop", "latch"):
            continue
        if name not in base.instances:
            new.append(name)
            continue
        base_cell = base.cell_of(name)
        differs = []
        for pin in cell.inputs():
            target_net = target.pin_nets[name].get(pin, "1'b0")
            base_net = base.pin_nets[name].get(pin, "1'b0")
            if pin in cell.clock_pins:
                continue
            if target_values.value(target_net) != base_values.value(base_net):
                differs.append(pin)
        if base_cell.kind != "flop" or differs:
            changed.append((name, differs))
    removed = [name for name, instance in base.instances.items()
               if base.cells[instance.cell].kind in ("flop", "latch") and name not in target.instances]
    for name in removed:
        print(f"ECO patch: register {name} is gone from the target")
    if removed:
        fail(f"{len(removed)} registers of the layout are not in the target; this patch only adds and changes registers")
    for name, pins in changed:
        if pins != ["D"]:
            fail(f"register {name} differs at {', '.join(pins)}; only a data input may change")
    print(f"ECO patch: {len(changed)} changed registers, {len(new)} new registers")

    # Copy the cones that have no equal net in the layout
    # A target net whose pattern matches a layout net is taken from there, and the nets that the new registers
    # drive count as sources, so every copied gate computes something that the layout lacks.
    new_flop_outputs = {}
    for name in new:
        cell = target.cell_of(name)
        for pin in cell.outputs():
            net = target.pin_nets[name].get(pin)
            if net is not None:
                new_flop_outputs[net] = (name, pin)
    mapping = {}
    new_cells = []
    connections = []
    counter = [0]

    def net_for(net):
        if net in mapping:
            return mapping[net]
        if net in new_flop_outputs:
            mapping[net] = ("new", "eco_" + odb_net(target, net))
            return mapping[net]
        value = target_values.value(net)
        if value in by_pattern:
            mapping[net] = ("base", [odb_net(base, candidate) for candidate in by_pattern[value]])
            return mapping[net]
        driver = target.driver(net)
        if driver is None or driver[0] is None:
            fail(f"target net {net} has no equal in the layout and no gate to copy")
        instance, pin = driver
        cell = target.cell_of(instance)
        if cell.kind != "logic":
            fail(f"target net {net} comes from {instance} ({cell.name}), which has no equal in the layout")
        counter[0] += 1
        gate = f"eco_seg_{counter[0]}"
        output = f"eco_seg_net_{counter[0]}"
        mapping[net] = ("new", output)
        new_cells.append((gate, cell.name))
        connections.append((gate, pin, "new", output))
        for input_pin in cell.inputs():
            source = target.pin_nets[instance].get(input_pin, "1'b0")
            kind, value = net_for(source)
            connections.append((gate, input_pin, kind, value))
        return mapping[net]

    rewired = []
    for name, pins in changed:
        for pin in pins:
            kind, value = net_for(target.pin_nets[name][pin])
            rewired.append((odb_instance(name), pin, kind, value, odb_net(base, base.pin_nets[name][pin])))
    flops = []
    for name in new:
        cell = target.cell_of(name)
        master = SCAN_MASTERS.get(cell.name)
        if master is None:
            fail(f"new register {name} is a {cell.name}, which has no scan version here")
        flops.append((odb_instance(name), master))
        for pin in cell.inputs():
            if pin in cell.clock_pins:
                continue
            kind, value = net_for(target.pin_nets[name].get(pin, "1'b0"))
            connections.append((odb_instance(name), pin, kind, value))
        for pin in cell.outputs():
            net = target.pin_nets[name].get(pin)
            if net is not None and target.loads.get(net):
                connections.append((odb_instance(name), pin, "new", net_for(net)[1]))
    constants_used = sorted({value for _, _, kind, value in connections if kind == "base" and value[0].startswith("1'b")})
    if constants_used:
        fail(f"the patch reads constants {constants_used}; tie them in the target netlist")

    # Estimate of the patch's size: its cells, and the nets on their pins in the target
    estimate_nets = set()
    for net, (kind, value) in mapping.items():
        if kind == "new" or kind == "base":
            estimate_nets.add(net)
    for name, _ in changed:
        estimate_nets.add(target.pin_nets[name]["D"])
    for name in new:
        for pin, net in target.pin_nets[name].items():
            if pin not in target.cell_of(name).clock_pins:
                estimate_nets.add(net)
    # The layout adds what synthesis does not show: a leaf buffer for every eight new registers on a branch net,
    # their leaf nets, a scan input and a scan output net for each register, and a scan enable net for every eight.
    leaves = -(-len(new) // 8)
    estimate_cells = len(new_cells) + len(new) + leaves
    estimate_net_count = len(estimate_nets) + 2 * len(new) + 3 * leaves
    print(f"ECO patch: estimate {estimate_cells} cells ({len(new_cells)} gates, {len(new)} registers, {leaves} leaf "
          f"buffers) and {estimate_net_count} nets ({len(estimate_nets)} in the target, {2 * len(new)} scan, "
          f"{3 * leaves} clock and scan enable)")

    # Report
    masters = {}
    for _, master in new_cells:
        masters[master] = masters.get(master, 0) + 1
    with open(args.report, "w") as stream:
        stream.write(f"Estimate: {estimate_cells} cells and {estimate_net_count} nets\n")
        stream.write(f"Changed registers: {len(changed)}\n")
        for name, pins in changed:
            stream.write(f"  {name} ({', '.join(pins)})\n")
        stream.write(f"New registers: {len(new)}\n")
        for name in new:
            stream.write(f"  {name}\n")
        stream.write(f"New gates: {len(new_cells)}\n")
        for master, count in sorted(masters.items()):
            stream.write(f"  {count:4d} {master}\n")
        shared = sorted({tuple(value) for _, _, kind, value in connections + [(a, b, c, d) for a, b, c, d, _ in rewired]
                         if kind == "base"})
        stream.write(f"Layout nets read by the patch: {len(shared)} (each with its equal nets)\n")
        for group in shared:
            stream.write(f"  {' '.join(group[:4])}{' ...' if len(group) > 4 else ''}\n")
    print(f"ECO patch: {len(new_cells)} new gates, {len(new)} new registers, {len(rewired)} rewired inputs")

    # Patch for the layout script
    # Every field is braced, so that the database's escaped brackets reach the script as they are.
    def record(*fields):
        return " ".join("{" + field + "}" for field in fields)

    def nets_of(kind, value):
        return record(*(value if kind == "base" else [value]))

    with open(args.tcl, "w") as stream:
        stream.write("# Generated by flow/scripts/eco_patch.py from the routed netlist and the target netlist\n")
        stream.write("set eco_gates {\n" + "".join(f"  {{{record(name, master)}}}\n" for name, master in new_cells) + "}\n")
        stream.write("set eco_flops {\n" + "".join(f"  {{{record(name, master)}}}\n" for name, master in flops) + "}\n")
        stream.write("set eco_connections {\n" + "".join(
            f"  {{{record(instance, pin, kind, nets_of(kind, value))}}}\n" for instance, pin, kind, value in connections) + "}\n")
        stream.write("set eco_rewired {\n" + "".join(
            f"  {{{record(instance, pin, old, kind, nets_of(kind, value))}}}\n"
            for instance, pin, kind, value, old in rewired) + "}\n")

if __name__ == "__main__":
    main()
