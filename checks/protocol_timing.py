#!/usr/bin/env python3
"""Shift cycle of the test protocol against the shift constraints"""

import argparse
import os
import re
import sys

TOLERANCE_NS = 0.001
DRIVE_EVENTS = set("DUN")
STROBE_EVENTS = set("LHT")


class ReadError(Exception):
    pass


def braced(text, start, what):
    """Text inside the brace that opens at or after start, and the index after its close"""
    opening = text.find("{", start)
    if opening < 0:
        raise ReadError(f"{what} has no opening brace")
    depth = 0
    quote = None
    for index in range(opening, len(text)):
        character = text[index]
        if quote:
            quote = None if character == quote else quote
        elif character in "\"'":
            quote = character
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index], index + 1
    raise ReadError(f"{what} is not closed")


def named_block(text, keyword, name=None, what=""):
    pattern = (r"\b%s\s*" % keyword if keyword else "") + (f'"{re.escape(name)}"' if name else "") + r"\s*\{"
    match = re.search(pattern, text)
    if match is None:
        raise ReadError(f"{what} has no {keyword}{f' {name}' if name else ''} block")
    return braced(text, match.start(), f"{keyword} {name or ''}".strip())[0]


def read_time(value, path):
    match = re.fullmatch(r"\s*(-?[0-9.]+)\s*ns\s*", value)
    if match is None:
        raise ReadError(f"{path}: the time '{value}' is not read (only plain ns values are)")
    return float(match.group(1))


def read_protocol(path):
    """Signals, groups, chains, the shift vector's waveform characters and the shift WaveformTable of a STIL file"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if not re.match(r"\s*STIL\s+1\.0\s*;", text):
        raise ReadError(f"{path} does not start with STIL 1.0")

    # Signals and groups
    signals = dict(re.findall(r'"([^"]+)"\s+(In|Out|InOut)\s*;', named_block(text, "Signals", what=path)))
    groups = {}
    group_kinds = {}
    for name, members, attributes in re.findall(r'"([^"]+)"\s*=\s*\'([^\']*)\'\s*(?:\{([^}]*)\}|;)',
                                                named_block(text, "SignalGroups", what=path)):
        groups[name] = re.findall(r'"([^"]+)"', members)
        group_kinds[name] = set(re.findall(r"\b(ScanIn|ScanOut)\b", attributes or ""))
    for name, members in groups.items():
        unknown = [member for member in members if member not in signals]
        if unknown:
            raise ReadError(f"{path}: group {name} holds {' '.join(unknown)}, which Signals does not declare")

    # Chains
    chains = []
    for name, body in re.findall(r'ScanChain\s+"([^"]+)"\s*\{([^{}]*)\}',
                                 named_block(text, "ScanStructures", what=path)):
        fields = dict(re.findall(r'(\w+)\s+"?([^";]+?)"?\s*;', body))
        for key in ("ScanIn", "ScanOut", "ScanMasterClock"):
            if key not in fields:
                raise ReadError(f"{path}: ScanChain {name} has no {key}")
        chains.append({"name": name, "in": fields["ScanIn"], "out": fields["ScanOut"],
                       "clock": fields["ScanMasterClock"], "enable": fields.get("ScanEnable")})
    if not chains:
        raise ReadError(f"{path} lists no ScanChain")

    # The shift vector of load_unload and its WaveformTable
    load_unload = named_block(named_block(text, "Procedures", what=path), "", "load_unload", path)
    table_name = re.search(r'\bW\s+"([^"]+)"\s*;', load_unload)
    if table_name is None:
        raise ReadError(f"{path}: load_unload names no WaveformTable")
    vector = re.search(r"\bV\s*\{([^{}]*)\}", named_block(load_unload, "Shift", what=f"{path} load_unload"))
    if vector is None:
        raise ReadError(f"{path}: the Shift of load_unload has no V")
    shift = {}
    for name, value in re.findall(r'"([^"]+)"\s*=\s*([^;]+);', vector.group(1)):
        members = groups.get(name, [name])
        value = re.sub(r"\s+", "", value)
        if len(value) != len(members):
            raise ReadError(f"{path}: the shift vector gives {name} {len(value)} characters for {len(members)} signals")
        shift.update(zip(members, value))

    table = named_block(named_block(text, "Timing", what=path), "WaveformTable", table_name.group(1), path)
    period = re.search(r"\bPeriod\s+'([^']+)'\s*;", table)
    if period is None:
        raise ReadError(f"{path}: WaveformTable {table_name.group(1)} has no Period")
    waveforms = {}
    body = named_block(table, "Waveforms", what=f"{path} WaveformTable {table_name.group(1)}")
    position = 0
    while True:
        entry = re.compile(r'\s*"([^"]+)"\s*\{').match(body, position)
        if entry is None:
            if body[position:].strip():
                raise ReadError(f"{path}: '{body[position:].strip()[:40]}' in Waveforms is not read")
            break
        inner, position = braced(body, entry.start(), f"waveform of {entry.group(1)}")
        definitions = re.findall(r"(\w+)\s*\{([^{}]*)\}", inner)
        if re.sub(r"(\w+)\s*\{([^{}]*)\}", "", inner).strip() or not definitions:
            raise ReadError(f"{path}: the waveform of {entry.group(1)} is not read")
        for characters, events in definitions:
            timed = re.findall(r"'([^']+)'\s*([^;']+);", events)
            if re.sub(r"'([^']+)'\s*([^;']+);", "", events).strip() or not timed:
                raise ReadError(f"{path}: the events '{events.strip()}' of {entry.group(1)} are not read")
            for index, character in enumerate(characters):
                steps = []
                for time, event in timed:
                    choices = event.strip().split("/")
                    if len(choices) not in (1, len(characters)):
                        raise ReadError(f"{path}: {entry.group(1)} gives {len(choices)} events for "
                                        f"{len(characters)} waveform characters")
                    steps.append((read_time(time, path), choices[index if len(choices) > 1 else 0]))
                for member in groups.get(entry.group(1), [entry.group(1)]):
                    waveforms.setdefault(member, {})[character] = steps
    return {"signals": signals, "groups": groups, "group_kinds": group_kinds, "chains": chains, "shift": shift,
            "table": table_name.group(1), "period": read_time(period.group(1), path), "waveforms": waveforms}


def tcl_words(line):
    """Words of one Tcl command, with braces and brackets kept whole"""
    words = []
    word = ""
    depth = 0
    for character in line:
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth != 0:
        raise ReadError(f"unbalanced braces in '{line[:60]}'")
    return words + ([word] if word else [])


def object_names(word, command):
    match = re.fullmatch(r"\[%s\s+(?:\{([^{}]*)\}|([^\s{}\[\]$]+))\]" % command, word)
    if match is None:
        return None
    return (match.group(1) or match.group(2)).split()


def read_constraints(path):
    """Clock waveforms by port and scan budgets: {(kind, port): {(clock, edge): {min, max}}}"""
    clocks = {}
    budgets = {}
    lines = open(path).read().replace("\\\n", " ").splitlines()
    for number, line in enumerate(lines, 1):
        command = line.split()[0] if line.split() else ""
        if command not in ("create_clock", "set_input_delay", "set_output_delay"):
            continue
        try:
            words = tcl_words(line)
        except ReadError as error:
            raise ReadError(f"{path} line {number}: {error}")
        options = {}
        index = 1
        flags = {"-add", "-add_delay", "-min", "-max", "-rise", "-fall", "-clock_fall", "-network_latency_included",
                 "-source_latency_included"}
        valued = {"-name", "-period", "-waveform", "-clock", "-reference_pin", "-comment"}
        value = None
        while index < len(words) - 1:
            word = words[index]
            if word in flags:
                options[word] = True
            elif word in valued and index + 1 < len(words) - 1:
                options[word] = words[index + 1]
                index += 1
            elif command != "create_clock" and value is None and re.fullmatch(r"-?[0-9.]+", word):
                value = float(word)
            else:
                raise ReadError(f"{path} line {number}: '{word}' in {command} is not read")
            index += 1
        ports = object_names(words[-1], "get_ports")
        if ports is None:
            raise ReadError(f"{path} line {number}: the {command} target '{words[-1]}' is not read")

        if command == "create_clock":
            if "-period" not in options or len(ports) != 1:
                raise ReadError(f"{path} line {number}: create_clock without a period or one port")
            period = float(options["-period"])
            edges = [float(edge) for edge in options["-waveform"].strip("{}").split()] \
                if "-waveform" in options else [0.0, period / 2]
            if len(edges) != 2:
                raise ReadError(f"{path} line {number}: a waveform of {len(edges)} edges is not read")
            clocks[ports[0]] = {"name": options.get("-name", ports[0]), "period": period, "rise": edges[0],
                                "fall": edges[1]}
            continue

        if value is None:
            raise ReadError(f"{path} line {number}: {command} without a delay")
        if "-clock" not in options:
            continue
        clock = object_names(options["-clock"], "get_clocks")
        clock = clock[0] if clock and len(clock) == 1 else options["-clock"]
        if re.search(r"[\[\]{}$]", clock):
            raise ReadError(f"{path} line {number}: the clock '{clock}' is not read")
        edge = "fall" if options.get("-clock_fall") else "rise"
        bounds = [bound for bound in ("min", "max") if options.get(f"-{bound}")] or ["min", "max"]
        for port in ports:
            entry = budgets.setdefault((command[4:-6], port), {}).setdefault((clock, edge), {})
            for bound in bounds:
                pick = min if bound == "min" else max
                entry[bound] = pick(entry.get(bound, value), value)
    if not clocks:
        raise ReadError(f"{path} defines no clock")
    return clocks, budgets


def clock_edges(steps, period, name):
    """Rise and fall times of a clock's waveform within one cycle"""
    steps = sorted(steps)
    state = steps[-1][1]
    rises, falls = [], []
    for time, event in steps:
        if event not in "DU":
            raise ReadError(f"{name} takes the event {event}, not D or U")
        if not 0 <= time <= period:
            raise ReadError(f"{name} has an event at {time:g} ns, outside the {period:g} ns cycle")
        if event != state:
            (rises if event == "U" else falls).append(time)
        state = event
    if len(rises) != 1 or len(falls) != 1:
        raise ReadError(f"{name} rises {len(rises)} and falls {len(falls)} times in a cycle")
    return rises[0], falls[0]


def same_time(first, second, period):
    difference = (first - second) % period
    return min(difference, period - difference) < TOLERANCE_NS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--protocol", required=True, help="STIL test protocol of the hand-off")
    parser.add_argument("--shift-sdc", required=True, help="shift constraints as written by the hand-off")
    parser.add_argument("--insertion-limit", type=float, required=True,
                        help="most that the registers' clock trails the clock pin, in ns")
    args = parser.parse_args()

    print(f"Protocol timing: the shift cycle of {args.protocol} against {args.shift_sdc}, with the registers' clock "
          f"up to {args.insertion_limit:g} ns after the pin")
    for path in (args.protocol, args.shift_sdc):
        if not os.path.isfile(path):
            sys.exit(f"Protocol timing: FAIL, {path} not found")
    try:
        protocol = read_protocol(args.protocol)
        clocks, budgets = read_constraints(args.shift_sdc)
    except (ReadError, OSError, ValueError) as error:
        sys.exit(f"Protocol timing: FAIL, {error}")
    period = protocol["period"]
    chains = protocol["chains"]

    # Budgets by the port of their clock
    ports_of = {clock["name"]: port for port, clock in clocks.items()}
    budgets = {key: {(ports_of.get(clock, clock), edge): value for (clock, edge), value in entry.items()}
               for key, entry in budgets.items()}
    print(f"  read {len(chains)} chains and WaveformTable {protocol['table']} of {period:g} ns; "
          f"{len(clocks)} clocks and {len(budgets)} port delays")
    problems = []

    def judge(ok, text):
        print(f"  {'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            problems.append(text)

    # Clock waveforms
    edges = {}
    for clock in dict.fromkeys(chain["clock"] for chain in chains):
        character = protocol["shift"].get(clock)
        steps = protocol["waveforms"].get(clock, {}).get(character)
        if clock not in clocks:
            judge(False, f"{clock}: the shift constraints define no clock on it")
            continue
        if steps is None:
            judge(False, f"{clock}: the shift vector gives it no waveform ({character or 'no character'})")
            continue
        try:
            rise, fall = clock_edges(steps, period, clock)
        except ReadError as error:
            judge(False, f"{clock}: {error}")
            continue
        edges[clock] = {"rise": rise, "fall": fall}
        wanted = clocks[clock]
        same = abs(period - wanted["period"]) < TOLERANCE_NS and same_time(rise, wanted["rise"], period) and \
            same_time(fall, wanted["fall"], period)
        judge(same, f"{clock}: period {period:g} ns, rise {rise:g} ns, fall {fall:g} ns in the protocol; period "
                    f"{wanted['period']:g} ns, rise {wanted['rise']:g} ns, fall {wanted['fall']:g} ns in the "
                    f"constraints")

    # Ports held to a budget
    kinds = protocol["group_kinds"]
    scan_inputs = {member for name, members in protocol["groups"].items() if "ScanIn" in kinds[name]
                   for member in members} | {chain["in"] for chain in chains}
    scan_outputs = {member for name, members in protocol["groups"].items() if "ScanOut" in kinds[name]
                    for member in members} | {chain["out"] for chain in chains}
    enables = {chain["enable"] for chain in chains if chain["enable"]}
    held = sorted(name for name, direction in protocol["signals"].items() if direction == "In" and
                  name not in scan_inputs | enables | {chain["clock"] for chain in chains})

    # Each chain's ends timed on its own clock
    for chain in chains:
        for kind, port in (("input", chain["in"]), ("output", chain["out"])):
            if (chain["clock"], "rise") not in budgets.get((kind, port), {}):
                judge(False, f"{port}: the constraints give it no {kind} delay on {chain['clock']}, which "
                             f"shifts {chain['name']}")

    def times(port, wanted):
        return sorted({time for steps in protocol["waveforms"].get(port, {}).values()
                       for time, event in steps if event in wanted})

    # Force and strobe times, each against the protocol's own edge of every clock that times the port
    for kind, ports in (("input", sorted(scan_inputs | enables)), ("output", sorted(scan_outputs))):
        for port in ports:
            events = times(port, DRIVE_EVENTS if kind == "input" else STROBE_EVENTS)
            windows = sorted((key, value) for key, value in budgets.get((kind, port), {}).items()
                             if key[0] in edges)
            if not events:
                judge(False, f"{port}: the protocol {'forces' if kind == 'input' else 'strobes'} it at no time")
                continue
            if not windows:
                judge(False, f"{port}: the constraints give it no {kind} delay on a scan clock whose waveform "
                             f"was read")
                continue
            if kind == "output" and any(character in protocol["waveforms"].get(port, {}) for character in "lht"):
                judge(False, f"{port}: window strobes are not read")
                continue
            for time in events:
                for (clock, edge), value in windows:
                    if "min" not in value or "max" not in value:
                        judge(False, f"{port}: the constraints give it no {'max' if 'min' in value else 'min'} "
                                     f"{kind} delay on {clock}")
                        continue

                    # An input may change from min to max after the registers' clock, and an output is needed
                    # from max before the next edge to min after it. The registers' clock trails the pin by up to
                    # the insertion limit, which moves the early end of both windows later.
                    launch = edges[clock][edge]
                    if kind == "input":
                        after = (time - launch) % period
                        low, high = value["min"] + args.insertion_limit, value["max"]
                        verb = "forced"
                    else:
                        after = (time - launch) % period or period
                        low, high = period - value["max"] + args.insertion_limit, period + value["min"]
                        verb = "strobed"
                    judge(low - TOLERANCE_NS <= after <= high + TOLERANCE_NS,
                          f"{port} {verb} at {time:g} ns: {after:g} ns after {clock} {edge}s, window "
                          f"{low:g} to {high:g} ns")
    print(f"  not held to a budget: {' '.join(held) or 'none'}; they change only with the clocks stopped")

    if problems:
        print(f"Protocol timing: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    print(f"Protocol timing: PASS, {len(edges)} clocks as constrained, {len(scan_inputs | enables)} inputs and "
          f"{len(scan_outputs)} outputs inside their budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
