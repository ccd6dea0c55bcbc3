#!/usr/bin/env python3
"""Pass-through structure check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402
import netlist  # noqa: E402

WIDTH = 144
CLOCK = "core_clk"
RESET = "core_rst_n"
OTHER_RESET = "ahb_hresetn"
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"


class Trace:
    def __init__(self, design):
        self.design = design
        self.cone_cache = {}

    def back(self, net):
        """Walk back through buffers and inverters: (source, inversions, buffers)"""
        inversions = 0
        buffers = 0
        for _ in range(256):
            driver = self.design.driver(net)
            if driver is None:
                return None, inversions, buffers
            instance, pin = driver
            if instance is None:
                return ("port", pin), inversions, buffers
            cell = self.design.cell_of(instance)
            polarity = cell.buffer_polarity()
            if polarity is None:
                return ("cell", instance, pin), inversions, buffers
            inversions += polarity
            buffers += 1
            net = self.design.pin_nets[instance][cell.inputs()[0]]
        raise netlist.ParseError(f"buffer chain without end at {net}")

    def sources(self, net, limit=64):
        """Ports and registers that reach a net through logic"""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > 4096:
                raise netlist.ParseError(f"the cone behind {net} is too large for a reset")
            if current.startswith("1'b"):
                found.add(("constant", current))
                continue
            driver = self.design.driver(current)
            if driver is None:
                found.add(("undriven", current))
                continue
            instance, pin = driver
            if instance is None:
                found.add(("port", pin))
                continue
            cell = self.design.cell_of(instance)
            if cell.kind == "logic":
                stack += [self.design.pin_nets[instance][name] for name in cell.inputs()
                          if name in self.design.pin_nets[instance]]
            else:
                found.add(("register", instance))
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file",
                        help="placed layout, whose stage 1 flops must stand in the core's south half and stage 2 "
                             "flops in its north half")
    args = parser.parse_args()

    print(f"Pass-through: pass_in[i] reaches pass_out[i] through exactly two flops, buffers and inverter pairs, "
          f"on {CLOCK} without a gate or enable, cleared by the core reset")
    for path in [args.netlist] + args.liberty + ([args.def_file] if args.def_file else []):
        if not os.path.isfile(path):
            sys.exit(f"Pass-through: FAIL, {path} not found")
    try:
        design = netlist.load(args.netlist, args.liberty)
    except (netlist.ParseError, OSError) as error:
        sys.exit(f"Pass-through: FAIL, {error}")
    print(f"  read {args.netlist}: {len(design.instances)} instances")
    trace = Trace(design)
    problems = []
    stages = {1: [], 2: []}

    def flop_checks(bit, stage, instance):
        cell = design.cell_of(instance)
        pins = design.pin_nets[instance]
        if cell.kind != "flop":
            problems.append(f"bit {bit}: stage {stage} is {instance} ({cell.name}), not a flop")
            return None
        group = cell.flop
        clock_pin = group.get("clocked_on", "").strip()
        if clock_pin not in pins:
            problems.append(f"bit {bit}: stage {stage} {instance} has no clock connection")
        else:
            source, inversions, buffers = trace.back(pins[clock_pin])
            if source != ("port", CLOCK) or inversions % 2:
                problems.append(f"bit {bit}: stage {stage} {instance} is clocked from {source}, "
                                f"not straight from {CLOCK} through buffers")
        if "preset" in group:
            problems.append(f"bit {bit}: stage {stage} {instance} has a preset")
        clear = group.get("clear", "")
        clear_pins = [name for name in cell.inputs() if name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", clear)]
        if not clear_pins:
            problems.append(f"bit {bit}: stage {stage} {instance} ({cell.name}) has no clear")
        for name in clear_pins:
            if name not in pins:
                problems.append(f"bit {bit}: stage {stage} {instance} has its clear {name} unconnected")
                continue
            found = trace.sources(pins[name])
            ports = {item[1] for item in found if item[0] == "port"}
            others = {item for item in found if item[0] not in ("port", "register")}
            registers = {item[1] for item in found if item[0] == "register"}
            if RESET not in ports or OTHER_RESET in ports or ports - {RESET, TEST_MODE} or others:
                problems.append(f"bit {bit}: stage {stage} {instance} is cleared from {sorted(found)}")
            for register in registers:
                register_cell = design.cell_of(register)
                register_clock = register_cell.flop.get("clocked_on", "") if register_cell.flop else ""
                source, _, _ = trace.back(design.pin_nets[register].get(register_clock, "")) \
                    if register_clock in design.pin_nets[register] else (None, 0, 0)
                if source != ("port", CLOCK):
                    problems.append(f"bit {bit}: the reset of {instance} comes through {register}, "
                                    f"which {CLOCK} does not clock")
        data = cell.data_pins()
        if len(data) != 1:
            problems.append(f"bit {bit}: stage {stage} {instance} loads {data}, not one data pin")
        for name, signal in cell.test_signals.items():
            if not signal.startswith("test_scan_enable") or name not in pins:
                continue
            source, inversions, _ = trace.back(pins[name])
            if source != ("port", SCAN_ENABLE) or inversions % 2 != signal.endswith("inverted"):
                problems.append(f"bit {bit}: stage {stage} {instance} takes its scan enable from {source}")
        return pins.get(data[0]) if data else None

    for bit in range(WIDTH):
        # Stage 2 behind the output
        port = f"pass_out[{bit}]"
        source, inversions, buffers = trace.back(design.net(port))
        if source is None or source[0] != "cell":
            problems.append(f"bit {bit}: {port} is driven by {source}, not a flop")
            continue
        stage2 = source[1]
        cell = design.cell_of(stage2)
        if cell.kind != "flop":
            problems.append(f"bit {bit}: {port} is driven through {stage2} ({cell.name}), not a flop")
            continue
        polarity = cell.output_polarity(source[2])
        if polarity is None or (inversions + polarity) % 2:
            problems.append(f"bit {bit}: {port} inverts {stage2}")
        stages[2].append((bit, stage2))
        data = flop_checks(bit, 2, stage2)
        if data is None:
            continue

        # Stage 1 behind stage 2
        source, inversions, buffers = trace.back(data)
        if source is None or source[0] != "cell":
            problems.append(f"bit {bit}: stage 2 {stage2} takes {source}, not a flop")
            continue
        stage1 = source[1]
        cell = design.cell_of(stage1)
        if cell.kind != "flop":
            problems.append(f"bit {bit}: stage 2 {stage2} takes its data through {stage1} ({cell.name}), not a flop")
            continue
        polarity = cell.output_polarity(source[2])
        if polarity is None or (inversions + polarity) % 2:
            problems.append(f"bit {bit}: stage 2 {stage2} takes an inverted copy of {stage1}")
        stages[1].append((bit, stage1))
        data = flop_checks(bit, 1, stage1)
        if data is None:
            continue

        # The input behind stage 1
        source, inversions, buffers = trace.back(data)
        if source != ("port", f"pass_in[{bit}]"):
            problems.append(f"bit {bit}: stage 1 {stage1} takes {source}, not pass_in[{bit}]")
        elif inversions % 2:
            problems.append(f"bit {bit}: stage 1 {stage1} takes pass_in[{bit}] inverted")

    # Hold each stage to its half of the core
    if args.def_file:
        try:
            design_layout = layout.Def(args.def_file)
        except (layout.ParseError, OSError) as error:
            sys.exit(f"Pass-through: FAIL, {error}")
        if not design_layout.rows:
            sys.exit(f"Pass-through: FAIL, {args.def_file} has no rows")
        bottom = min(row["y"] for row in design_layout.rows)
        heights = sorted({row["y"] for row in design_layout.rows})
        height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        top = max(row["y"] for row in design_layout.rows) + height
        middle = (bottom + top) / 2
        units = design_layout.units
        placed = {name.replace("\\", ""): component for name, component in design_layout.components.items()}
        print(f"  read {args.def_file}: the core's rows span {bottom / units:.2f} to {top / units:.2f} um, "
              f"middle {middle / units:.2f} um")
        for stage, half in ((1, "south"), (2, "north")):
            ys = []
            outside = 0
            for bit, instance in stages[stage]:
                component = placed.get(instance)
                if component is None or component.y is None:
                    problems.append(f"bit {bit}: stage {stage} {instance} is not placed in {args.def_file}")
                    continue
                ys.append(component.y)
                inside = component.y + height <= middle if half == "south" else component.y >= middle
                if not inside:
                    outside += 1
                    problems.append(f"bit {bit}: stage {stage} {instance} stands at y = {component.y / units:.2f} um, "
                                    f"outside the {half} half")
            if ys:
                print(f"  stage {stage}: {len(ys)} flops from y = {min(ys) / units:.2f} to {max(ys) / units:.2f} um, "
                      f"{len(ys) - outside} in the {half} half")

    for line in problems[:40]:
        print(f"  {line}")
    if problems:
        print(f"Pass-through: FAIL, {len(problems)} problems")
        return 1
    print(f"  {WIDTH} bits traced: two flops each, buffers and inverter pairs only, {CLOCK} ungated, core reset")
    print("Pass-through: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
