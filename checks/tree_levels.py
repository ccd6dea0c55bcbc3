#!/usr/bin/env python3
"""Reset and scan-enable tree levels"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import spare_list  # noqa: E402

MUX = re.compile(r"^sg13g2_mux2_\d+$")
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
SHOWN = 10

Stop = collections.namedtuple("Stop", "level instance pin path inversions")
Root = collections.namedtuple("Root", "label name net kind")


def constant(design, instance):
    """Value of a tie cell, or None for any other cell"""
    cell = design.cell_of(instance)
    if cell.kind != "logic" or cell.inputs() or len(cell.outputs()) != 1:
        return None
    value = cell.functions[cell.outputs()[0]].strip()
    return int(value) if value in ("0", "1") else None


def back(design, net, inverters=True):
    """Source of a net behind buffers, and inverters unless told not to: (kind, name) and the inversions"""
    inversions = 0
    for _ in range(256):
        if net is None:
            return ("open", None), inversions
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1]) ^ inversions % 2), inversions
        driver = design.driver(net)
        if driver is None:
            return ("undriven", net), inversions
        instance, pin = driver
        if instance is None:
            return ("port", pin), inversions
        cell = design.cell_of(instance)
        polarity = cell.buffer_polarity()
        if polarity is None or (polarity and not inverters):
            value = constant(design, instance)
            if value is not None:
                return ("constant", value ^ inversions % 2), inversions
            return ("cell", instance), inversions
        inversions += polarity
        net = design.pin_nets[instance].get(cell.inputs()[0])
    raise netlist.ParseError(f"buffer chain without end at {net}")


def describe(source):
    kind, name = source
    return {"constant": f"tied to {name}", "port": f"on the port {name}", "cell": f"driven by {name}",
            "open": "open", "undriven": f"on {name}, which nothing drives"}[kind]


def role(cell, pin):
    """Use of a sequential cell's input pin, and the inversions from an active-low root that keep it right"""
    group = cell.flop if cell.flop is not None else cell.latch
    if group is None:
        return ("clock gate " if cell.kind == "clock_gate" else "macro ") + pin, None
    for key in ("clear", "preset"):
        expression = group.get(key, "").replace(" ", "")
        if pin in NAME.findall(expression):
            return "reset", 0 if "!" + pin in expression or pin + "'" in expression else 1
    signal = cell.test_signals.get(pin, "")
    if signal.startswith("test_scan_enable"):
        return "scan enable", 1 if signal.endswith("inverted") else 0
    return ("clock" if pin in cell.clock_pins else "data"), None


def walk(design, net, spares):
    """Register pins, logic loads and spare cells on the tree below a net"""
    registers, logic, reached_spares = [], [], []
    stack = [(net, [], 0)]
    seen = set()
    while stack:
        net, path, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            stop = Stop(len(path), instance, pin, path, inversions)
            if instance is None:
                logic.append(stop._replace(instance=f"port {pin}"))
                continue
            if instance in spares:
                reached_spares.append(stop)
                continue
            cell = design.cell_of(instance)
            polarity = cell.buffer_polarity()
            output = design.pin_nets[instance].get(cell.outputs()[0]) if polarity is not None else None
            if output is not None:
                stack.append((output, path + [instance], inversions + polarity))
            elif cell.kind == "logic":
                logic.append(stop)
            elif cell.kind != "physical":
                registers.append(stop)
    return registers, logic, reached_spares


def synchronizer(design, net):
    """Flops behind a mux input, each loading the one before"""
    flops = []
    while len(flops) < 4:
        source, _ = back(design, net)
        if source[0] != "cell" or design.cell_of(source[1]).kind != "flop" or source[1] in flops:
            break
        flops.append(source[1])
        data = design.cell_of(source[1]).data_pins()
        if len(data) != 1:
            break
        net = design.pin_nets[source[1]].get(data[0])
    return flops


def find_roots(design, args, say, failures):
    # Take each reset's test-mode mux, with the port on a data input through buffers alone
    # A reset port also roots a tree of its own, to its synchronizer and to the flops that the RTL resets from the
    # pin, so those count as reached and their levels are held to the same limit.
    roots = []
    stages = set()
    for port in args.reset:
        if design.ports.get(port) != "input":
            failures.append(f"{port}: no such input port")
            continue
        muxes = []
        for name, instance in design.instances.items():
            pins = design.pin_nets[name]
            if MUX.match(instance.cell) and back(design, pins.get("S"))[0] == ("port", args.test_mode):
                muxes += [(name, data) for data in ("A0", "A1")
                          if back(design, pins.get(data), inverters=False)[0] == ("port", port)]
        if len(muxes) != 1:
            failures.append(f"{port}: {len(muxes)} test-mode muxes{''.join(f', {mux}' for mux, _ in muxes)}, "
                            f"one expected (sg13g2_mux2_* with {args.test_mode} on S and {port} on a data input "
                            f"through buffers)")
            continue
        mux, data = muxes[0]
        pins = design.pin_nets[mux]
        other = "A1" if data == "A0" else "A0"
        if (data == "A1") == bool(back(design, pins["S"])[1] % 2):
            failures.append(f"{port}: {mux} passes its {other} input, not {port}, while {args.test_mode} is high")
        found = synchronizer(design, pins.get(other))
        stages.update(found)
        origin = f"from {', '.join(found)}" if found else describe(back(design, pins.get(other))[0])
        say(f"  {port}: root {mux} ({design.instances[mux].cell}), {port} on {data}, {args.test_mode} on S, "
            f"{other} {origin}")
        roots.append(Root(port, mux, pins.get(design.cell_of(mux).outputs()[0]), "reset"))
        roots.append(Root(f"{port} port", f"port {port}", design.net(port), "reset"))

    # Take the scan-enable port itself
    if design.ports.get(args.scan_enable) != "input":
        failures.append(f"{args.scan_enable}: no such input port")
    else:
        roots.append(Root(args.scan_enable, f"port {args.scan_enable}", design.net(args.scan_enable), "scan enable"))
    return roots, stages


def count_levels(design, root, spares, scan_flops, stages, args, say, failures):
    registers, logic, reached_spares = walk(design, root.net, spares)
    label = root.label
    uses = collections.Counter(role(design.cell_of(stop.instance), stop.pin)[0] for stop in registers)
    histogram = collections.Counter(stop.level for stop in registers)
    say(f"  {label}: {len(registers)} register pins, {len(logic)} logic loads")
    say(f"  {label}: pins by use: {', '.join(f'{use} {count}' for use, count in sorted(uses.items()))}")
    say(f"  {label}: registers by level: {', '.join(f'{level}: {histogram[level]}' for level in sorted(histogram))}")
    for stop in sorted(logic, key=lambda stop: (stop.level, stop.instance)):
        cell = "" if stop.instance.startswith("port ") else f" ({design.instances[stop.instance].cell})"
        say(f"  {label}: logic load {stop.instance}{cell} pin {stop.pin} at level {stop.level}, not followed")
    failures += [f"{label}: reaches {stop.instance}/{stop.pin}, a spare not listed in use" for stop in reached_spares]

    # Check the tree and polarity of each pin
    for stop in registers:
        use, expected = role(design.cell_of(stop.instance), stop.pin)
        if expected is not None and use != root.kind:
            failures.append(f"{label}: reaches the {use} pin {stop.instance}/{stop.pin}")
        elif expected is not None and stop.inversions % 2 != expected:
            failures.append(f"{label}: {stop.instance}/{stop.pin} is reached inverted, the path inverts "
                            f"{stop.inversions} times")
        elif label.endswith(" port") and stop.instance in stages:
            continue
        elif label.endswith(" port") and stop.instance.split("$")[0] in args.port_reset:
            say(f"  {label}: {stop.instance}/{stop.pin} is reset from the port itself, as listed")
        elif label.endswith(" port"):
            failures.append(f"{label}: {stop.instance}/{stop.pin} is reset from the port itself, not through the "
                            f"test-mode mux, and not listed with --port-reset")

    # Judge the levels
    if root.kind == "scan enable" and not scan_flops:
        say(f"NOTE  {label}: no scan flop in the netlist (not scan-inserted), so no flop's scan enable to reach; "
            f"not failed")
    if not registers:
        if not label.endswith(" port") and not (root.kind == "scan enable" and not scan_flops):
            failures.append(f"{label}: {root.name} reaches no register")
        return registers
    deepest = min(registers, key=lambda stop: (-stop.level, stop.instance))
    say(f"  {label}: deepest {deepest.instance}/{deepest.pin} at level {deepest.level}: "
        f"{' -> '.join([root.name] + deepest.path + [deepest.instance + '/' + deepest.pin])}")
    over = sorted((stop for stop in registers if stop.level > args.max_levels),
                  key=lambda stop: (-stop.level, stop.instance))
    failures += [f"{label}: {stop.instance}/{stop.pin} at level {stop.level}, over {args.max_levels}"
                 for stop in over[:SHOWN]]
    if len(over) > SHOWN:
        failures.append(f"{label}: {len(over) - SHOWN} more register pins over {args.max_levels} levels")
    say(f"{'FAIL' if over else 'PASS'}  {label}: {len(registers)} register pins, levels {min(histogram)} to "
        f"{max(histogram)}, {len(over)} over the limit of {args.max_levels}")
    return registers


def measure(design, used, args, say, failures):
    # Sort out the spare flops, whose pins must hang on their own island's ties
    spares = {name for name in design.instances if spare_list.island(name) is not None and name not in used}
    spare_flops = sorted((name for name in spares if design.cell_of(name).kind == "flop"),
                         key=lambda name: (spare_list.island(name), name))
    for name in spare_flops:
        cell = design.cell_of(name)
        island = spare_list.island(name)
        loose = []
        for pin in cell.inputs():
            if role(cell, pin)[0] not in ("reset", "scan enable", "clock"):
                continue
            net = design.pin_nets[name].get(pin)
            driver = design.driver(net) if net else None
            if driver is None or driver[0] is None or spare_list.island(driver[0]) != island \
                    or constant(design, driver[0]) is None:
                loose.append(f"{pin} {describe(back(design, net)[0])}")
        if loose:
            failures.append(f"spare flop {name}: {', '.join(loose)}, not on a tie of island {island}; "
                            f"list it in use or tie it")
        else:
            say(f"  spare flop {name}: reset, scan enable and clock tied to its island's tie cells, "
                f"not a register of either tree")
    say(f"  {len(spares)} spare cells outside the list in use, {len(spare_flops)} of them flops")
    scan_flops = [name for name in design.instances if name not in spares and design.cell_of(name).kind == "flop"
                  and any(role(design.cell_of(name), pin)[0] == "scan enable" for pin in design.cell_of(name).inputs())]

    # Count the levels below each root
    roots, stages = find_roots(design, args, say, failures)
    reached = set()
    deepest = {}
    for root in roots:
        registers = count_levels(design, root, spares, scan_flops, stages, args, say, failures)
        reached.update((stop.instance, stop.pin) for stop in registers)
        deepest[root.label] = max((stop.level for stop in registers), default=None)

    # Check that every flop's reset comes from a root or a tie
    tied = 0
    loose = []
    for name in design.instances:
        cell = design.cell_of(name)
        if name in spares or cell.kind not in ("flop", "latch"):
            continue
        for pin in cell.inputs():
            use, expected = role(cell, pin)
            if use != "reset" or (name, pin) in reached:
                continue
            source, _ = back(design, design.pin_nets[name].get(pin))
            if source == ("constant", 1 - expected):
                tied += 1
            elif source[0] == "constant":
                loose.append(f"{name}/{pin} {describe(source)}, held in reset")
            else:
                loose.append(f"{name}/{pin} {describe(source)}, not on a reset root")
    say(f"  reset tied off: {tied} flops")
    failures += loose[:SHOWN]
    if len(loose) > SHOWN:
        failures.append(f"{len(loose) - SHOWN} more flops reset from elsewhere")

    # Check that every scan flop's scan enable comes from the scan-enable root
    unreached = []
    for name in scan_flops:
        cell = design.cell_of(name)
        for pin in cell.inputs():
            if role(cell, pin)[0] == "scan enable" and (name, pin) not in reached:
                source, _ = back(design, design.pin_nets[name].get(pin))
                unreached.append(f"scan flop {name}: {pin} {describe(source)}, not on {args.scan_enable}")
    say(f"  {len(scan_flops)} scan flops, spares aside, {len(scan_flops) - len(unreached)} on {args.scan_enable}")
    failures += unreached[:SHOWN]
    if len(unreached) > SHOWN:
        failures.append(f"{len(unreached) - SHOWN} more scan flops not on {args.scan_enable}")
    return deepest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reset", action="append", help="reset port, once for each (core_rst_n, ahb_hresetn)")
    parser.add_argument("--port-reset", action="append", default=[],
                        help="flop that the RTL resets from a reset port itself, without its synthesis suffix")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--max-levels", type=int, default=8)
    parser.add_argument("--used", help="list of spares in use, judged as logic")
    parser.add_argument("--report")
    args = parser.parse_args()
    args.reset = args.reset or ["core_rst_n", "ahb_hresetn"]
    lines = []
    failures = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    say(f"Tree levels: buffers and inverters from the test-mode mux of {' and '.join(args.reset)} and from the port "
        f"{args.scan_enable} to each register, at most {args.max_levels}")
    try:
        for path in [args.netlist] + args.liberty:
            if not os.path.isfile(path):
                raise OSError(f"{path} not found")
        design = netlist.load(args.netlist, args.liberty)
        say(f"  read {args.netlist}: {len(design.instances)} instances")
        used = set(spare_list.read(args.used)) if args.used else set()
        if args.used:
            say(f"  read {args.used}: {len(used)} spares in use, judged as logic")
            failures += [f"listed spare {name} is not in the netlist" for name in sorted(used - set(design.instances))]
        if not any(signal.startswith("test_scan_enable") for cell in design.cells.values()
                   for signal in cell.test_signals.values()):
            raise netlist.ParseError("the Liberty files mark no scan-enable pin, so no scan flop can be found")
        deepest = measure(design, used, args, say, failures)
    except (netlist.ParseError, spare_list.ListError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        say(f"FAIL  {failure}")
    if failures:
        say(f"Tree levels: FAIL, {len(failures)} problem{'s' if len(failures) > 1 else ''}")
    else:
        levels = ", ".join(f"{label} {'no register' if level is None else level}" for label, level in deepest.items())
        say(f"Tree levels: PASS, deepest levels {levels}, limit {args.max_levels}")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
