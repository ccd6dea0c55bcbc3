#!/usr/bin/env python3
"""Scan shift simulation against the hand-off chain description"""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import protocol_timing  # noqa: E402
import spare_list  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SPARE_PREFIX = "spare_"
CORE_CLOCK = "core_clk"
FABRIC_CLOCK = "ahb_hclk"
CAPTURE_BUSES = ("pass_in", "ahb_haddr")
CAPTURE_DEPTH = 6


class DescriptionError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_scan_def(path):
    """Chains of a DEF SCANCHAINS section: [{name, in, out, flops: [(flop, in pin, out pin)]}]"""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    section = re.search(r"\bSCANCHAINS\s+(\d+)\s*;(.*?)\bEND\s+SCANCHAINS\b", text, re.S)
    if section is None:
        raise DescriptionError(f"{path} has no SCANCHAINS section")
    if not re.search(r"\bEND\s+DESIGN\b", text[section.end():]):
        raise DescriptionError(f"{path} has no END DESIGN")
    chains = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        tokens = statement.split()
        if tokens[0] != "-" or len(tokens) < 2:
            raise DescriptionError(f"{path}: a chain does not start with '- name': {' '.join(tokens[:4])}")
        chain = {"name": tokens[1], "in": None, "out": None, "flops": None}
        parts = " ".join(tokens[2:]).split("+")
        if parts[0].strip():
            raise DescriptionError(f"{path}: chain {chain['name']}: '{parts[0].strip()}' before its first '+'")
        for part in parts[1:]:
            words = part.split()
            if not words:
                raise DescriptionError(f"{path}: chain {chain['name']} has an empty '+'")
            keyword = words[0]
            if keyword == "PARTITION" and len(words) in (2, 4) and (len(words) == 2 or words[2] == "MAXBITS"):
                continue
            if keyword in ("START", "STOP") and len(words) == 3 and words[1] == "PIN":
                side = "in" if keyword == "START" else "out"
                if chain[side] is not None:
                    raise DescriptionError(f"{path}: chain {chain['name']} has two {keyword}s")
                chain[side] = words[2]
            elif keyword == "ORDERED":
                if chain["flops"] is not None:
                    raise DescriptionError(f"{path}: chain {chain['name']} has more than one ORDERED list, "
                                           f"so its order is not whole")
                body = " ".join(words[1:])
                entries = re.findall(r"(\S+)\s+\(\s*IN\s+(\S+)\s*\)\s+\(\s*OUT\s+(\S+)\s*\)", body)
                rebuilt = " ".join(f"{flop} ( IN {pin_in} ) ( OUT {pin_out} )" for flop, pin_in, pin_out in entries)
                if re.sub(r"\s+", "", rebuilt) != re.sub(r"\s+", "", body):
                    raise DescriptionError(f"{path}: chain {chain['name']} has an ORDERED entry without IN and OUT "
                                           f"pins, or another word")
                chain["flops"] = [(unescape(flop), pin_in, pin_out) for flop, pin_in, pin_out in entries]
            else:
                raise DescriptionError(f"{path}: chain {chain['name']}: '+ {' '.join(words[:3])}' is not read "
                                       f"(START PIN, STOP PIN, ORDERED and PARTITION are)")
        for side, keyword in (("in", "START PIN"), ("out", "STOP PIN"), ("flops", "ORDERED list")):
            if chain[side] is None:
                raise DescriptionError(f"{path}: chain {chain['name']} has no {keyword}")
        chains.append(chain)
    if len(chains) != int(section.group(1)):
        raise DescriptionError(f"{path} announces {section.group(1)} chains and lists {len(chains)}")
    return chains


def read_protocol(path):
    """ScanChain blocks of a STIL test protocol by name: {length, in, out, clock, inverted}"""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    if not re.match(r"\s*STIL\s+1\.0\s*;", text):
        raise DescriptionError(f"{path} does not start with STIL 1.0")
    structures = re.search(r"\bScanStructures\s*\{((?:[^{}]*\{[^{}]*\})*[^{}]*)\}", text)
    if structures is None:
        raise DescriptionError(f"{path} has no ScanStructures block")
    for block in ("load_unload", "test_setup"):
        if f'"{block}"' not in text:
            raise DescriptionError(f"{path} has no {block} procedure")
    if not re.search(r"\bShift\s*\{", text):
        raise DescriptionError(f"{path} has no Shift in load_unload")
    chains = {}
    for name, body in re.findall(r'ScanChain\s+"([^"]+)"\s*\{([^{}]*)\}', structures.group(1)):
        fields = dict(re.findall(r'(\w+)\s+"?([^";]+?)"?\s*;', body))
        for key in ("ScanLength", "ScanIn", "ScanOut", "ScanMasterClock"):
            if key not in fields:
                raise DescriptionError(f"{path}: ScanChain {name} has no {key}")
        chains[name] = {"length": int(fields["ScanLength"]), "in": fields["ScanIn"], "out": fields["ScanOut"],
                        "clock": fields["ScanMasterClock"], "inverted": int(fields.get("ScanInversion", "0"))}
    if not chains:
        raise DescriptionError(f"{path} lists no ScanChain")
    return chains


def read_cycle(path, captures):
    """Times of the shift cycle, the clocks that Shift pulses, and the clocks that each capture procedure pulses"""
    try:
        protocol = protocol_timing.read_protocol(path)
    except (protocol_timing.ReadError, OSError, ValueError) as error:
        raise DescriptionError(str(error))
    tables = protocol["tables"]

    def pulses(cycle):
        table = tables[cycle["table"]]
        found = set()
        for clock in (CORE_CLOCK, FABRIC_CLOCK):
            character = cycle["characters"].get(clock)
            steps = table["waveforms"].get(clock, {}).get(character) if character else None
            if character is not None and steps is None:
                raise DescriptionError(f"{path}: {clock} takes {character}, which WaveformTable {cycle['table']} does "
                                       f"not define")
            if steps and any(event == "U" for _, event in steps):
                found.add(clock)
        return found

    shifts = [cycle for cycle in protocol["cycles"]["load_unload"] if cycle["shift"]]
    if len(shifts) != 1:
        raise DescriptionError(f"{path}: the Shift of load_unload has {len(shifts)} cycles, not one")
    shift = shifts[0]
    table = tables[shift["table"]]
    signals = table["waveforms"]

    def times(names, wanted, what):
        found = sorted({time for name in names for steps in signals.get(name, {}).values()
                        for time, event in steps if event in wanted})
        if len(found) != 1:
            raise DescriptionError(f"{path}: WaveformTable {shift['table']} {what} at {found or 'no time'}, not at "
                                   f"one time")
        return found[0]

    scan_inputs = [chain["in"] for chain in protocol["chains"]]
    scan_outputs = [chain["out"] for chain in protocol["chains"]]
    force = times(scan_inputs + [chain["enable"] for chain in protocol["chains"] if chain["enable"]], "DUN",
                  "forces the scan inputs")
    strobe = times(scan_outputs, "LHT", "strobes the scan outputs")
    edges = {}
    for clock in (CORE_CLOCK, FABRIC_CLOCK):
        waveform = [steps for steps in signals.get(clock, {}).values() if any(event == "U" for _, event in steps)]
        if len(waveform) != 1:
            raise DescriptionError(f"{path}: WaveformTable {shift['table']} gives {clock} {len(waveform)} pulse "
                                   f"waveforms, not one")
        try:
            edges[clock] = protocol_timing.clock_edges(waveform[0], table["period"], clock)
        except protocol_timing.ReadError as error:
            raise DescriptionError(f"{path}: {error}")
    if edges[CORE_CLOCK] != edges[FABRIC_CLOCK]:
        raise DescriptionError(f"{path}: the clocks pulse at {edges}, and the bench pulses them together")
    rise, fall = edges[CORE_CLOCK]
    capture_clocks = {}
    for clock, _ in captures:
        name = f"capture_{clock}"
        listed = protocol["cycles"].get(name)
        if listed is None or len(listed) != 1:
            raise DescriptionError(f"{path}: no capture procedure {name} of one cycle")
        if listed[0]["table"] != shift["table"]:
            raise DescriptionError(f"{path}: {name} uses WaveformTable {listed[0]['table']}, the Shift "
                                   f"{shift['table']}")
        capture_clocks[clock] = pulses(listed[0])
    return {"period": table["period"], "force": force, "strobe": strobe, "rise": rise, "fall": fall,
            "shift": pulses(shift), "captures": capture_clocks}


def capture_flop(design, port, clock, places):
    """Nearest chained flop clocked from clock whose data pin the port reaches through logic: (flop, path parity)"""
    frontier = [(design.net(port), 0, [])]
    seen = set()
    for _ in range(CAPTURE_DEPTH):
        found = []
        onward = []
        for net, parity, path in frontier:
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads.get(net, []):
                if instance is None:
                    continue
                cell = design.cell_of(instance)
                if cell.kind == "flop":
                    if pin in cell.data_pins() and clock_port(design, instance) == clock and instance in places:
                        found.append((instance, parity, path))
                elif cell.kind == "logic" and len(cell.outputs()) == 1:
                    polarity = cell.buffer_polarity()
                    output = design.pin_nets[instance].get(cell.outputs()[0])
                    step = None if parity is None or polarity is None else parity + polarity
                    onward.append((output, step, path + [instance]))
        if found:
            return sorted(found, key=lambda item: item[0])[0]
        frontier = onward
    return None


def reach(design, net, targets):
    """Scan inputs and output ports that a net reaches through buffers and inverters: [(instance, pin, parity)]"""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in design.loads.get(current, []):
            if instance is None:
                if pin in targets:
                    found.append((None, pin, parity))
                continue
            cell = design.cell_of(instance)
            if cell.test_signals.get(pin) == "test_scan_in":
                found.append((instance, pin, parity))
            elif cell.buffer_polarity() is not None:
                output = design.pin_nets[instance].get(cell.outputs()[0])
                if output is not None:
                    stack.append((output, parity + cell.buffer_polarity()))
    return found


def trace_chain(design, scan_in, scan_outputs):
    """Follow a scan input from flop to flop to a scan output: (flops, out port, inversions, problem)"""
    net = design.net(scan_in)
    flops = []
    inversions = 0
    visited = set()
    while True:
        found = reach(design, net, scan_outputs)
        if len(found) != 1:
            where = flops[-1] if flops else scan_in
            what = "nothing" if not found else ", ".join(item[0] or item[1] for item in found)
            return flops, None, inversions, f"after {where} the chain reaches {what}"
        instance, pin, parity = found[0]
        inversions += parity
        if instance is None:
            return flops, pin, inversions, None
        if instance in visited:
            return flops, None, inversions, f"the chain loops at {instance}"
        visited.add(instance)
        flops.append(instance)
        cell = design.cell_of(instance)
        outputs = [name for name, signal in cell.test_signals.items() if signal.startswith("test_scan_out")
                   and name in design.pin_nets[instance]]
        onward = [name for name in outputs if reach(design, design.pin_nets[instance][name], scan_outputs)]
        if len(onward) != 1:
            return flops, None, inversions, f"{instance} continues from {len(onward)} scan outputs"
        if cell.test_signals[onward[0]].endswith("inverted"):
            inversions += 1
        net = design.pin_nets[instance][onward[0]]


def clock_port(design, instance):
    """Port behind a flop's clock pin through buffers, inverters and clock gates, or None"""
    cell = design.cell_of(instance)
    if len(cell.clock_pins) != 1:
        return None
    net = design.pin_nets[instance].get(next(iter(cell.clock_pins)))
    inverted = 0
    for _ in range(64):
        driver = design.driver(net) if net is not None else None
        if driver is None:
            return None
        source, pin = driver
        if source is None:
            return pin if inverted % 2 == 0 else f"inverted {pin}"
        cell = design.cell_of(source)
        if cell.buffer_polarity() is not None:
            inverted += cell.buffer_polarity()
            net = design.pin_nets[source].get(cell.inputs()[0])
        elif cell.kind == "clock_gate" and len(cell.clock_pins) == 1:
            net = design.pin_nets[source].get(next(iter(cell.clock_pins)))
        else:
            return None
    return None


def path_parity(design, net, instance, pin, scan_outputs):
    """Inversions from a net to a flop's scan input, or None where the net does not reach it"""
    for found, found_pin, parity in reach(design, net, scan_outputs):
        if found == instance and found_pin == pin:
            return parity % 2
    return None


def port_index(name, bus):
    match = re.fullmatch(r"%s\[(\d+)\]" % bus, name)
    return int(match.group(1)) if match else None


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def check_structure(design, chains, protocol, scan_inputs, scan_outputs, used):
    """Hold the description to the netlist: ([problems], [per-flop parities], [chain inversions])"""
    problems = []
    parities = []
    inversions = []

    # Ends
    starts = [chain["in"] for chain in chains]
    stops = [chain["out"] for chain in chains]
    for ends, ports, side in ((starts, scan_inputs, "START"), (stops, scan_outputs, "STOP")):
        if sorted(ends) != sorted(ports):
            problems.append(f"the {side} pins {' '.join(sorted(set(ends) ^ set(ports)))} differ from the netlist's "
                            f"scan ports, or one is listed twice")

    # Every scan flop in exactly one chain, spare flops aside
    # A listed spare flop is in use and counts as a logic flop.
    scan_flops = {name for name, instance in design.instances.items()
                  if "test_scan_in" in design.cells[instance.cell].test_signals.values()}
    places = {}
    for chain in chains:
        for flop, _, _ in chain["flops"]:
            places.setdefault(flop, []).append(chain["name"])
    spares = sorted(flop for flop in scan_flops if flop.startswith(SPARE_PREFIX) and flop not in (used or set()))
    if used is not None:
        absent = sorted(name for name in used if name not in design.instances)
        listed = sorted(name for name in used if name in scan_flops)
        print(f"  {len(used)} spares listed in use, {len(listed)} of them scan flops counted as logic flops"
              f"{': ' + ' '.join(listed[:3]) if listed else ''}{' and more' if len(listed) > 3 else ''}")
        if absent:
            problems.append(f"{len(absent)} listed spares not in the netlist: {' '.join(absent[:3])}")
    twice = sorted(flop for flop, names in places.items() if len(names) > 1)
    unknown = sorted(flop for flop in places if flop not in scan_flops)
    missing = sorted(scan_flops - set(places) - set(spares))
    print(f"  {len(scan_flops)} scan flops in the netlist, {sum(map(len, places.values()))} chain places in the "
          f"description, {len(missing)} flops in no chain, {len(twice)} in more than one, {len(unknown)} not scan "
          f"flops of the netlist")
    for flops, text in ((missing, "in no chain"), (twice, "in more than one chain"),
                        (unknown, "not a scan flop of the netlist")):
        if flops:
            problems.append(f"{len(flops)} flops {text}: {' '.join(flops[:3])}")

    # Skip the spare flops, which are kept unclocked and out of every chain for later metal-only changes. A stitched
    # spare would change the chain lengths and a clocked one would load the clock tree, so either is a problem.
    print(f"  {len(spares)} spare flops ({SPARE_PREFIX}*) skipped: kept for later metal-only changes, neither clocked "
          f"nor stitched, since a stitched spare would change the chain lengths and a clocked one would load the "
          f"clock tree")
    stitched = [flop for flop in spares if flop in places]
    clocked = [flop for flop in spares if clock_port(design, flop) is not None]
    for flops, text in ((stitched, "in a chain"), (clocked, "clocked from a clock port")):
        if flops:
            problems.append(f"{len(flops)} spare flops {text}: {' '.join(flops[:3])}")

    # Each chain against the netlist's own links
    for chain in chains:
        name = chain["name"]
        flops = chain["flops"]
        for flop, pin_in, pin_out in flops:
            if flop not in scan_flops:
                continue
            signals = design.cell_of(flop).test_signals
            if signals.get(pin_in) != "test_scan_in" or not signals.get(pin_out, "").startswith("test_scan_out"):
                problems.append(f"{name}: {flop} is listed with IN {pin_in} OUT {pin_out}, which are not its scan "
                                f"input and output")
        traced, stop, traced_inversions, problem = trace_chain(design, chain["in"], set(scan_outputs))
        listed = [flop for flop, _, _ in flops]
        if problem:
            problems.append(f"{name}: the netlist's chain from {chain['in']} is broken, {problem}")
        elif stop != chain["out"]:
            problems.append(f"{name}: the netlist's chain from {chain['in']} ends at {stop}, the description at "
                            f"{chain['out']}")
        if len(traced) != len(listed) and not problem:
            problems.append(f"{name}: the description lists {len(listed)} flops, the netlist links {len(traced)}")
        for place, (ours, theirs) in enumerate(zip(listed, traced)):
            if ours != theirs:
                problems.append(f"{name}: place {place} lists {ours}, the netlist links {theirs}")
                break
        print(f"  {name}: {chain['in']} to {chain['out']}, {len(listed)} flops listed, {len(traced)} linked in the "
              f"netlist{', ' + problem if problem else ''}")

        # Inversions along the listed order, for the bench
        net = design.net(chain["in"])
        inverted = 0
        for flop, pin_in, pin_out in flops:
            parity = path_parity(design, net, flop, pin_in, set(scan_outputs)) if net is not None else None
            inverted += parity or 0
            signal = design.cell_of(flop).test_signals.get(pin_out, "") if flop in design.instances else ""
            inverted += 1 if signal.endswith("inverted") else 0
            parities.append(inverted % 2)
            net = design.pin_nets.get(flop, {}).get(pin_out)
        last = [parity for found, pin, parity in reach(design, net, set(scan_outputs)) if pin == chain["out"]] \
            if net is not None else []
        inversions.append((inverted + (last[0] if last else 0)) % 2)

        # The test protocol's chain
        if protocol is not None:
            entry = protocol.get(name)
            clocks = sorted({str(clock_port(design, flop)) for flop in listed if flop in design.instances})
            if entry is None:
                problems.append(f"{name}: no ScanChain of that name in the protocol")
            else:
                wrong = [f"{key} {entry[key]} for {value}" for key, value in
                         (("length", len(listed)), ("in", chain["in"]), ("out", chain["out"]),
                          ("inverted", inversions[-1])) if entry[key] != value]
                if clocks != [entry["clock"]]:
                    wrong.append(f"ScanMasterClock {entry['clock']}, the flops are clocked from {' '.join(clocks)}")
                if wrong:
                    problems.append(f"{name}: the protocol gives {', '.join(wrong)}")
    if protocol is not None:
        extra = sorted(set(protocol) - {chain["name"] for chain in chains})
        if extra:
            problems.append(f"the protocol lists chains that the scan DEF does not: {' '.join(extra)}")
    return problems, parities, inversions


def write_bench_parameters(work, chains, parities, inversions, cycle, captures):
    flops = [flop for chain in chains for flop in chain["flops"]]
    offsets = []
    total = 0
    for chain in chains:
        offsets.append(total)
        total += len(chain["flops"])

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(os.path.join(work, "scan_shift_chains.svh"), "w") as stream:
        stream.write(f"localparam int CHAINS = {len(chains)};\n")
        stream.write(f"localparam int FLOPS = {total};\n")
        stream.write(f"localparam int LENGTHS [CHAINS] = {array(len(chain['flops']) for chain in chains)};\n")
        stream.write(f"localparam int OFFSETS [CHAINS] = {array(offsets)};\n")
        stream.write(f"localparam int IN_PORT [CHAINS] = "
                     f"{array(port_index(chain['in'], 'scan_in') for chain in chains)};\n")
        stream.write(f"localparam int OUT_PORT [CHAINS] = "
                     f"{array(port_index(chain['out'], 'scan_out') for chain in chains)};\n")
        stream.write(f"localparam bit INVERTED [CHAINS] = {array(inversions)};\n")
        stream.write(f"localparam bit PARITY [FLOPS] = {array(parities)};\n")
        stream.write(f"localparam bit CHAIN_CORE [CHAINS] = "
                     f"{array(int(chain['clock'] == CORE_CLOCK) for chain in chains)};\n")
        for name in ("period", "force", "strobe", "rise", "fall"):
            stream.write(f"localparam real {name.upper()}_NS = {cycle[name]:.3f};\n")
        stream.write(f"localparam bit SHIFT_CORE = {int(CORE_CLOCK in cycle['shift'])};\n")
        stream.write(f"localparam bit SHIFT_FABRIC = {int(FABRIC_CLOCK in cycle['shift'])};\n")
        stream.write(f"localparam int CAPTURES = {len(captures)};\n")
        stream.write(f"localparam bit CAPTURE_CORE [CAPTURES] = "
                     f"{array(int(CORE_CLOCK in cycle['captures'][item['clock']]) for item in captures)};\n")
        stream.write(f"localparam bit CAPTURE_FABRIC [CAPTURES] = "
                     f"{array(int(FABRIC_CLOCK in cycle['captures'][item['clock']]) for item in captures)};\n")
        stream.write(f"localparam bit CAPTURE_ON_CORE [CAPTURES] = "
                     f"{array(int(item['clock'] == CORE_CLOCK) for item in captures)};\n")
        stream.write(f"localparam int CAPTURE_CHAIN [CAPTURES] = {array(item['chain'] for item in captures)};\n")
        stream.write(f"localparam int CAPTURE_FLOP [CAPTURES] = {array(item['index'] for item in captures)};\n")
    with open(os.path.join(work, "scan_shift_probes.svh"), "w") as stream:
        for index, (flop, _, pin_out) in enumerate(flops):
            stream.write(f"assign probes[{index}] = dut.{verilog_name(flop)}.{pin_out};\n")

    # The cycle's events in the protocol's order of time; at one time the clock edge goes first, as a race would
    events = sorted([(cycle["rise"], 0, "rise", "begin core_clk = pulse_core; ahb_hclk = pulse_fabric; end"),
                     (cycle["fall"], 1, "fall", "begin core_clk = 1'b0; ahb_hclk = 1'b0; end"),
                     (cycle["force"], 2, "force", "force_inputs();"),
                     (cycle["strobe"], 3, "strobe", "strobe_outputs();")])
    with open(os.path.join(work, "scan_shift_cycle.svh"), "w") as stream:
        now = 0.0
        for time, _, _, action in events:
            stream.write(f"#{time - now:.3f}; {action}\n")
            now = time
        stream.write(f"#{cycle['period'] - now:.3f};\n")
    return [f"{label} at {time:g} ns" for time, _, label, _ in events]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="timing views whose cells are traced")
    parser.add_argument("--model-liberty", required=True, help="Liberty file that the cell models are made from")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the SRAMs")
    parser.add_argument("--scan-def", required=True, help="chain description of the hand-off")
    parser.add_argument("--protocol", required=True,
                        help="test protocol of the hand-off, whose chains must agree and whose cycle is simulated")
    parser.add_argument("--capture", action="append", default=[], metavar="CLOCK:PORT",
                        help="a capture of the clock's procedure in which the port, forced in that cycle, must reach "
                             "the nearest chained flop of that clock")
    parser.add_argument("--used", help="list of spares in use, whose flops count as logic flops")
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    print("Scan shift: each chain of the scan DEF against the netlist's links, a pattern through every chain with "
          "each flop and scan_out followed, and a capture for each clock, in the protocol's cycle")
    captures = []
    for text in args.capture:
        clock, _, port = text.partition(":")
        if clock not in (CORE_CLOCK, FABRIC_CLOCK) or not re.fullmatch(r"(%s)\[\d+\]" % "|".join(CAPTURE_BUSES), port):
            sys.exit(f"Scan shift: FAIL, the capture {text} is not a clock of the bench and a bit of "
                     f"{' or '.join(CAPTURE_BUSES)}, the inputs that the bench forces in a capture")
        captures.append({"clock": clock, "port": port})
    if not captures:
        sys.exit("Scan shift: FAIL, no capture is given")
    for path in [args.netlist, args.model_liberty, args.scan_def] + args.liberty + args.models + \
            ([args.protocol] if args.protocol else []):
        if not os.path.isfile(path):
            sys.exit(f"Scan shift: FAIL, {path} not found")
    try:
        chains = read_scan_def(args.scan_def)
        protocol = read_protocol(args.protocol)
        cycle = read_cycle(args.protocol, [(item["clock"], item["port"]) for item in captures])
        design = netlist.load(args.netlist, args.liberty)
        used = set(spare_list.read(args.used)) if args.used else None
    except (DescriptionError, netlist.ParseError, spare_list.ListError, OSError, ValueError) as error:
        sys.exit(f"Scan shift: FAIL, {error}")
    print(f"  read {args.scan_def}: {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops"
          f"{f'; {args.protocol}: {len(protocol)} chains' if protocol else ''}")
    print(f"  read {args.netlist}: {len(design.instances)} instances")
    print(f"  the protocol's cycle: {cycle['period']:g} ns, force at {cycle['force']:g} ns, strobe at "
          f"{cycle['strobe']:g} ns, clocks high from {cycle['rise']:g} to {cycle['fall']:g} ns; Shift pulses "
          f"{' and '.join(sorted(cycle['shift'])) or 'no clock'}; "
          + "; ".join(f"capture_{clock} pulses {' and '.join(sorted(pulsed)) or 'no clock'}"
                      for clock, pulsed in cycle["captures"].items()))
    scan_inputs = sorted(port for port in design.ports if port_index(port, "scan_in") is not None)
    scan_outputs = sorted(port for port in design.ports if port_index(port, "scan_out") is not None)
    if not scan_inputs or len(scan_inputs) != len(scan_outputs):
        sys.exit(f"Scan shift: FAIL, the netlist has {len(scan_inputs)} scan_in and {len(scan_outputs)} scan_out bits")

    # Hold the description to the netlist
    problems, parities, inversions = check_structure(design, chains, protocol, scan_inputs, scan_outputs, used)
    absent = [(chain["name"], flop) for chain in chains for flop, _, _ in chain["flops"]
              if flop not in design.instances]
    unpaired = [chain["name"] for chain in chains if port_index(chain["in"], "scan_in") is None or
                port_index(chain["out"], "scan_out") is None]
    if absent or unpaired:
        for problem in problems:
            print(f"  {problem}")
        sys.exit(f"Scan shift: FAIL, {len(absent)} listed flops are not in the netlist and {len(unpaired)} chains "
                 f"do not run between scan ports, so the shift cannot be simulated")

    # Make the cell models and the bench parameters
    os.makedirs(args.work, exist_ok=True)
    cells = os.path.join(args.work, "cells.v")
    command = [args.yosys, "-q", "-p",
               f"read_liberty -ignore_miss_func {args.model_liberty}; write_verilog -noattr {cells}"]
    if subprocess.run(command).returncode != 0 or not os.path.isfile(cells):
        sys.exit("Scan shift: FAIL, the cell models could not be made from Liberty")
    places = {}
    for chain in chains:
        chain["clock"] = clock_port(design, chain["flops"][0][0]) if chain["flops"] else None
        if chain["clock"] not in (CORE_CLOCK, FABRIC_CLOCK):
            sys.exit(f"Scan shift: FAIL, {chain['name']} is clocked from {chain['clock']}, which the bench does not "
                     f"drive")
    for chain_index, chain in enumerate(chains):
        for place, (flop, _, pin_out) in enumerate(chain["flops"]):
            places[flop] = (chain_index, place, pin_out)
    offsets = [sum(len(chain["flops"]) for chain in chains[:index]) for index in range(len(chains))]
    for item in captures:
        found = capture_flop(design, item["port"], item["clock"], places)
        if found is None:
            sys.exit(f"Scan shift: FAIL, {item['port']} reaches no chained flop of {item['clock']} within "
                     f"{CAPTURE_DEPTH} cells")
        flop, path_parity, path = found
        chain_index, place, pin_out = places[flop]
        index = offsets[chain_index] + place
        out_inverted = 1 if design.cell_of(flop).test_signals.get(pin_out, "").endswith("inverted") else 0
        item.update({"flop": flop, "chain": chain_index, "place": place, "index": index,
                     "state_expected": None if path_parity is None else (path_parity + out_inverted) % 2,
                     "expected": None if path_parity is None else
                     (path_parity + parities[index] + out_inverted + inversions[chain_index]) % 2})
        print(f"  capture_{item['clock']}: {item['port']} reaches {flop} (chain {chain_index} place {place}) through "
              f"{len(path)} cells{', parity ' + str(path_parity) if path_parity is not None else ', not all buffers'}")
    order = write_bench_parameters(args.work, chains, parities, inversions, cycle, captures)
    print(f"  each cycle applies {', '.join(order)} in that order")

    # Build and run the simulation
    build = os.path.join(args.work, "obj")
    sources = [cells, os.path.join(HERE, "scan_shift_cells.v")] + args.models + \
        [args.netlist, os.path.join(HERE, "scan_shift_tb.sv")]
    command = [args.verilator, "--binary", "--timing", "-j", args.threads, "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "+define+FUNCTIONAL", f"-I{args.work}", "--Mdir", build, "-o", "scan_shift_tb"] + sources
    print(f"  building the simulation in {build}")
    log_path = os.path.join(args.work, "build.log")
    with open(log_path, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"Scan shift: FAIL, the simulation did not build (see {log_path})")
    command = [os.path.join(build, "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    print(f"  running {shlex.join(command)}")
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    reported = {}
    done = False
    for line in result.stdout.splitlines():
        match = re.match(r"scan_shift: chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+) "
                         r"best (-?\d+) followed (\d+) wrong_flops (\d+) first_flop (-?\d+)", line)
        if match:
            index, length, compared, mismatches, first, best, followed, wrong, first_flop = \
                (int(value) for value in match.groups())
            chain = chains[index]
            reported[index] = True
            status = "PASS" if mismatches == 0 and compared > 0 and wrong == 0 and followed > 0 else "FAIL"
            detail = f", first at cycle {first}, best match after {best} cycles" if mismatches else ""
            place = f", first at place {first_flop} ({chain['flops'][first_flop][0]})" if wrong else ""
            print(f"  {status}  chain {index} ({chain['name']}, {chain['in']} to {chain['out']}): {length} flops, "
                  f"{compared} bits at {chain['out']}, {mismatches} wrong{detail}; {followed} flop samples, "
                  f"{wrong} flops off their place{place}")
            if status == "FAIL":
                problems.append(f"{chain['name']}: {mismatches} of {compared} bits wrong at {chain['out']}, "
                                f"{wrong} of {length} flops off their place in the shift")
        elif line.startswith("scan_shift: capture "):
            match = re.match(r"scan_shift: capture (\d+) state (\d) (\d) unloaded (\d) (\d) other_compared (\d+) "
                             r"other_wrong (\d+)$", line)
            if match is None:
                sys.exit(f"Scan shift: FAIL, the line '{line}' is not read")
            index, state_zero, state_one, zero, one, other_compared, other_wrong = (int(value) for value in
                                                                                    match.groups())
            item = captures[index]
            item["reported"] = True
            others = [chain["name"] for chain in chains
                      if (chain["clock"] == CORE_CLOCK) != (item["clock"] == CORE_CLOCK)]

            # The flop's state after the capture cycle and its bit in the unload must each follow the forced value,
            # and equal it through the path's known inversions
            def follows(first, second, expected):
                return second == first ^ 1 and (expected is None or first == expected)

            ok_state = follows(state_zero, state_one, item["state_expected"])
            ok_unload = follows(zero, one, item["expected"])
            held = other_wrong == 0 and (other_compared > 0 or not others)
            status = "PASS" if ok_state and ok_unload and held else "FAIL"

            def expected_text(expected):
                return "" if expected is None else f" (expected {expected} then {expected ^ 1})"
            print(f"  {status}  capture_{item['clock']}: {item['port']} forced to 0 then 1 in the capture cycle; "
                  f"{item['flop']} held {state_zero} then {state_one} after it{expected_text(item['state_expected'])} "
                  f"and unloaded as {zero} then {one}{expected_text(item['expected'])}; {other_compared} bits of the "
                  f"other clock's chains ({' '.join(others) or 'none'}) unloaded as loaded, {other_wrong} wrong")
            if status == "FAIL":
                problems.append(f"capture_{item['clock']}: {item['flop']} held {state_zero} then {state_one} and "
                                f"unloaded as {zero} then {one} for {item['port']} at 0 then 1, {other_wrong} bits of "
                                f"the other clock's chains changed")
        elif line.startswith("scan_shift: shifting"):
            print(f"  {line[len('scan_shift: '):]}")
        elif line == "scan_shift: done":
            done = True
    if result.returncode != 0 or not done or sorted(reported) != list(range(len(chains))) or \
            not all(item.get("reported") for item in captures):
        sys.exit(f"Scan shift: FAIL, the simulation ended early (exit {result.returncode}, "
                 f"{len(reported)} chains reported)")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"Scan shift: FAIL, {len(problems)} problems")
        return 1
    spares = sum(1 for name in design.instances if name.startswith(SPARE_PREFIX) and name not in (used or set())
                 and "test_scan_in" in design.cell_of(name).test_signals.values())
    print(f"Scan shift: PASS, {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops followed, "
          f"{len(captures)} captures, {spares} spare flops skipped, in the protocol's cycle; its timing rests on "
          f"sign-off's shift-mode analysis of the same waveform, since no pattern tool is installed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
