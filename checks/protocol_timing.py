#!/usr/bin/env python3
"""Cycles of the test protocol against the shift constraints"""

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


def statements(body, path, what):
    """W, V and Shift statements of a procedure or macro, in order: [("W", table) | ("V", {name: text}) |
    ("Shift", [...])]"""
    found = []
    position = 0
    while True:
        match = re.compile(r"\s*(W|V|Shift)\b\s*").match(body, position)
        if match is None:
            if body[position:].strip():
                raise ReadError(f"{path}: '{body[position:].strip()[:40]}' in {what} is not read "
                                f"(W, V and Shift are)")
            return found
        if match.group(1) == "W":
            table = re.compile(r'"([^"]+)"\s*;').match(body, match.end())
            if table is None:
                raise ReadError(f"{path}: a W in {what} names no table")
            found.append(("W", table.group(1)))
            position = table.end()
            continue
        inner, position = braced(body, match.start(), f"{match.group(1)} in {what}")
        if match.group(1) == "Shift":
            found.append(("Shift", statements(inner, path, f"the Shift of {what}")))
            continue
        assigned = {}
        cleaned = re.sub(r'"([^"]+)"\s*=\s*([^;]+);', "", inner)
        if cleaned.strip():
            raise ReadError(f"{path}: '{cleaned.strip()[:40]}' in a V of {what} is not read")
        for name, value in re.findall(r'"([^"]+)"\s*=\s*([^;]+);', inner):
            assigned[name] = re.sub(r"\s+", "", value)
        found.append(("V", assigned))


def read_protocol(path):
    """Signals, groups, chains, waveform tables, and the cycles of every procedure and macro of a STIL file"""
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

    # Every waveform table: its period and each signal's events by waveform character
    timing = named_block(text, "Timing", what=path)
    tables = {}
    for match in re.finditer(r'\bWaveformTable\s+"([^"]+)"\s*\{', timing):
        table, _ = braced(timing, match.start(), f"WaveformTable {match.group(1)}")
        period = re.search(r"\bPeriod\s+'([^']+)'\s*;", table)
        if period is None:
            raise ReadError(f"{path}: WaveformTable {match.group(1)} has no Period")
        waveforms = {}
        body = named_block(table, "Waveforms", what=f"{path} WaveformTable {match.group(1)}")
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
                        if character in waveforms.get(member, {}):
                            raise ReadError(f"{path}: WaveformTable {match.group(1)} defines {character} of "
                                            f"{member} twice")
                        waveforms.setdefault(member, {})[character] = steps
        tables[match.group(1)] = {"period": read_time(period.group(1), path), "waveforms": waveforms}
    if not tables:
        raise ReadError(f"{path} has no WaveformTable")

    # Cycles of every procedure and macro, each with the table in force and its characters by signal
    blocks = {}
    for keyword in ("Procedures", "MacroDefs"):
        if not re.search(r"\b%s\s*\{" % keyword, text):
            continue
        body = named_block(text, keyword, what=path)
        position = 0
        while True:
            entry = re.compile(r'\s*"([^"]+)"\s*\{').match(body, position)
            if entry is None:
                if body[position:].strip():
                    raise ReadError(f"{path}: '{body[position:].strip()[:40]}' in {keyword} is not read")
                break
            inner, position = braced(body, entry.start(), f"{keyword} {entry.group(1)}")
            blocks[entry.group(1)] = statements(inner, path, entry.group(1))
    for name in ("load_unload", "test_setup"):
        if name not in blocks:
            raise ReadError(f"{path} has no {name}")
    cycles = {}
    for name, found in blocks.items():
        table = None
        listed = []

        def walk(items, shift):
            nonlocal table
            for kind, value in items:
                if kind == "W":
                    if value not in tables:
                        raise ReadError(f"{path}: {name} names WaveformTable {value}, which Timing does not define")
                    table = value
                elif kind == "Shift":
                    walk(value, True)
                else:
                    if table is None:
                        raise ReadError(f"{path}: a V of {name} comes before any W")
                    characters = {}
                    for target, text_value in value.items():
                        members = groups.get(target, [target])
                        if target not in groups and target not in signals:
                            raise ReadError(f"{path}: a V of {name} gives {target}, which is no signal or group")
                        if len(text_value) != len(members):
                            raise ReadError(f"{path}: a V of {name} gives {target} {len(text_value)} characters for "
                                            f"{len(members)} signals")
                        characters.update(zip(members, text_value))
                    listed.append({"table": table, "characters": characters, "shift": shift})
        walk(found, False)
        cycles[name] = listed
    if not any(cycle["shift"] for cycle in cycles["load_unload"]):
        raise ReadError(f"{path}: load_unload has no Shift with a V")
    return {"signals": signals, "groups": groups, "group_kinds": group_kinds, "chains": chains, "tables": tables,
            "cycles": cycles}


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

    print(f"Protocol timing: every cycle of {args.protocol} against {args.shift_sdc}, with the registers' clock "
          f"up to {args.insertion_limit:g} ns after the pin")
    for path in (args.protocol, args.shift_sdc):
        if not os.path.isfile(path):
            sys.exit(f"Protocol timing: FAIL, {path} not found")
    try:
        protocol = read_protocol(args.protocol)
        clocks, budgets = read_constraints(args.shift_sdc)
    except (ReadError, OSError, ValueError) as error:
        sys.exit(f"Protocol timing: FAIL, {error}")
    chains = protocol["chains"]
    signals = protocol["signals"]
    tables = protocol["tables"]
    cycles = protocol["cycles"]
    used_tables = sorted({cycle["table"] for listed in cycles.values() for cycle in listed})

    # Budgets by the port of their clock
    ports_of = {clock["name"]: port for port, clock in clocks.items()}
    budgets = {key: {(ports_of.get(clock, clock), edge): value for (clock, edge), value in entry.items()}
               for key, entry in budgets.items()}
    print(f"  read {len(signals)} signals, {len(chains)} chains, {len(tables)} waveform tables "
          f"({', '.join(sorted(tables))}) and {sum(map(len, cycles.values()))} cycles in {len(cycles)} procedures "
          f"and macros; {len(clocks)} clocks and {len(budgets)} port delays")
    problems = []

    def judge(ok, text):
        print(f"  {'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            problems.append(text)

    def listed(names, most=4):
        names = sorted(names)
        return " ".join(names[:most]) + (f" and {len(names) - most} more" if len(names) > most else "")

    # Every port of the constraints in Signals, with its direction
    named = {port: "In" for port in clocks} | {port: "In" if kind == "input" else "Out"
                                               for kind, port in budgets}
    missing = [port for port in named if port not in signals]
    turned = [port for port, direction in named.items() if port in signals and signals[port] != direction]
    judge(not missing and not turned, f"Signals: {len(signals)} signals, {len(named) - len(missing)} of the "
                                      f"{len(named)} ports that the constraints time"
                                      f"{'; missing ' + listed(missing) if missing else ''}"
                                      f"{'; other direction ' + listed(turned) if turned else ''}")

    # Clock waveforms of every table against the constraints
    chain_clocks = list(dict.fromkeys(chain["clock"] for chain in chains))
    clock_signals = [name for name in signals if name in clocks]
    for clock in chain_clocks:
        if clock not in clocks:
            judge(False, f"{clock}: the shift constraints define no clock on it")
    edges = {}
    for name in used_tables:
        table = tables[name]
        period = table["period"]
        edges[name] = {}
        for clock in clock_signals:
            pulses = {character: steps for character, steps in table["waveforms"].get(clock, {}).items()
                      if any(event == "U" for _, event in steps)}
            if len(pulses) != 1:
                judge(False, f"{clock}: WaveformTable {name} gives it {len(pulses)} pulse waveforms, not one")
                continue
            character, steps = next(iter(pulses.items()))
            try:
                rise, fall = clock_edges(steps, period, clock)
            except ReadError as error:
                judge(False, f"{clock}: {error}")
                continue
            edges[name][clock] = {"rise": rise, "fall": fall, "pulse": character}
            wanted = clocks[clock]
            same = abs(period - wanted["period"]) < TOLERANCE_NS and same_time(rise, wanted["rise"], period) and \
                same_time(fall, wanted["fall"], period)
            judge(same, f"{clock}: period {period:g} ns, rise {rise:g} ns, fall {fall:g} ns in the protocol "
                        f"({name}); period {wanted['period']:g} ns, rise {wanted['rise']:g} ns, fall "
                        f"{wanted['fall']:g} ns in the constraints")

    # Force and strobe before the clocks' rising edge, and the force before the strobe, in every table
    for name in used_tables:
        if not edges[name]:
            continue
        rise = min(edge["rise"] for edge in edges[name].values())
        forces = {}
        strobes = {}
        for signal, characters in tables[name]["waveforms"].items():
            if signal in clocks:
                continue
            for steps in characters.values():
                for time, event in steps:
                    if event in DRIVE_EVENTS:
                        forces.setdefault(time, set()).add(signal)
                    elif event in STROBE_EVENTS:
                        strobes.setdefault(time, set()).add(signal)
        for kind, events in (("forced", forces), ("strobed", strobes)):
            late = {time: names for time, names in events.items() if time >= rise - TOLERANCE_NS}
            for time, names in sorted(late.items()):
                judge(False, f"WaveformTable {name}: {len(names)} signals {kind} at {time:g} ns, at or after the "
                             f"clocks' rising edge at {rise:g} ns ({listed(names)})")
            if events and not late:
                judge(True, f"WaveformTable {name}: every signal {kind} at "
                            f"{', '.join(f'{time:g}' for time in sorted(events))} ns, before the clocks' rising edge "
                            f"at {rise:g} ns")
            if not events:
                judge(False, f"WaveformTable {name}: no signal is {kind}")
        if forces and strobes:
            judge(max(forces) < min(strobes), f"WaveformTable {name}: last force at {max(forces):g} ns, first strobe "
                                              f"at {min(strobes):g} ns")

    # Clocks in each cycle: a capture pulses one clock and holds the others at 0
    def pulsed(cycle):
        table = tables[cycle["table"]]
        found = []
        for clock in clock_signals:
            character = cycle["characters"].get(clock)
            steps = table["waveforms"].get(clock, {}).get(character) if character else None
            if character is not None and steps is None:
                raise ReadError(f"{clock} takes {character}, which WaveformTable {cycle['table']} does not define")
            if steps and any(event == "U" for _, event in steps):
                found.append(clock)
        return found

    captures = {name: listed_cycles for name, listed_cycles in cycles.items() if name.startswith("capture")}
    captured = {}
    for name, listed_cycles in sorted(captures.items()):
        try:
            clocks_of = [pulsed(cycle) for cycle in listed_cycles]
        except ReadError as error:
            judge(False, f"{name}: {error}")
            continue
        if len(listed_cycles) != 1:
            judge(False, f"{name}: {len(listed_cycles)} cycles, not one")
            continue
        cycle = listed_cycles[0]
        held = [clock for clock in clock_signals if clock not in clocks_of[0]]
        open_clocks = [clock for clock in held if cycle["characters"].get(clock) is None]
        judge(len(clocks_of[0]) == 1 and not open_clocks,
              f"{name}: pulses {' and '.join(clocks_of[0]) or 'no clock'}"
              f"{', holds ' + ' and '.join(held) + ' at 0' if held and not open_clocks else ''}"
              f"{', leaves ' + ' and '.join(open_clocks) + ' unset' if open_clocks else ''}")
        if len(clocks_of[0]) == 1:
            captured.setdefault(clocks_of[0][0], []).append(name)
        inputs = [signal for signal, direction in signals.items() if direction == "In" and signal not in clocks]
        outputs = [signal for signal, direction in signals.items() if direction == "Out"]
        unforced = [signal for signal in inputs if signal not in cycle["characters"]]
        unmeasured = [signal for signal in outputs if signal not in cycle["characters"]]
        judge(not unforced and not unmeasured,
              f"{name}: forces {len(inputs) - len(unforced)} of {len(inputs)} inputs and measures "
              f"{len(outputs) - len(unmeasured)} of {len(outputs)} outputs"
              f"{'; not forced ' + listed(unforced) if unforced else ''}"
              f"{'; not measured ' + listed(unmeasured) if unmeasured else ''}")
    for clock in chain_clocks:
        judge(clock in captured, f"{clock}: captured alone by {', '.join(captured.get(clock, [])) or 'no procedure'}")
    try:
        shift_clocks = sorted({clock for cycle in cycles["load_unload"] if cycle["shift"] for clock in pulsed(cycle)})
        print(f"  load_unload shifts with {' and '.join(shift_clocks) or 'no clock'} pulsed; no chain crosses between "
              f"clocks")
    except ReadError as error:
        judge(False, f"load_unload: {error}")

    # Ports held to a budget
    # A signal that every cycle sets to one value (test_mode, the resets) changes only in test_setup with the clocks
    # stopped and is not held to a budget.
    values = {}
    for listed_cycles in cycles.values():
        for cycle in listed_cycles:
            for signal, character in cycle["characters"].items():
                values.setdefault(signal, set()).add(character)
    held = sorted(signal for signal, direction in signals.items() if direction == "In" and signal not in clocks
                  and values.get(signal) and values[signal] <= {"0", "1"} and len(values[signal]) == 1)

    # Each chain's ends timed on its own clock
    for chain in chains:
        for kind, port in (("input", chain["in"]), ("output", chain["out"])):
            if (chain["clock"], "rise") not in budgets.get((kind, port), {}):
                judge(False, f"{port}: the constraints give it no {kind} delay on {chain['clock']}, which "
                             f"shifts {chain['name']}")

    # Force and strobe times of every table, each against the protocol's own edge of every clock that times the port
    for table_name in used_tables:
        table = tables[table_name]
        period = table["period"]
        table_edges = edges[table_name]
        results = {}
        for signal, direction in sorted(signals.items()):
            if signal in clocks or signal in held:
                continue
            kind = "input" if direction == "In" else "output"
            wanted = DRIVE_EVENTS if kind == "input" else STROBE_EVENTS
            events = sorted({time for steps in table["waveforms"].get(signal, {}).values()
                             for time, event in steps if event in wanted})
            windows = sorted((key, value) for key, value in budgets.get((kind, signal), {}).items()
                             if key[0] in table_edges)
            if not events:
                judge(False, f"{signal}: WaveformTable {table_name} {'forces' if kind == 'input' else 'strobes'} "
                             f"it at no time")
                continue
            if not windows:
                judge(False, f"{signal}: the constraints give it no {kind} delay on a clock whose waveform was read")
                continue
            if kind == "output" and any(character in table["waveforms"].get(signal, {}) for character in "lht"):
                judge(False, f"{signal}: window strobes are not read")
                continue
            for time in events:
                for (clock, edge), value in windows:
                    if "min" not in value or "max" not in value:
                        judge(False, f"{signal}: the constraints give it no {'max' if 'min' in value else 'min'} "
                                     f"{kind} delay on {clock}")
                        continue

                    # An input may change from min to max after the registers' clock, and an output is needed
                    # from max before the next edge to min after it. The registers' clock trails the pin by up to
                    # the insertion limit, which moves the early end of both windows later.
                    launch = table_edges[clock][edge]
                    if kind == "input":
                        after = (time - launch) % period
                        low, high = value["min"] + args.insertion_limit, value["max"]
                        verb = "forced"
                    else:
                        after = (time - launch) % period or period
                        low, high = period - value["max"] + args.insertion_limit, period + value["min"]
                        verb = "strobed"
                    ok = low - TOLERANCE_NS <= after <= high + TOLERANCE_NS
                    key = (ok, verb, time, clock, edge, after, low, high)
                    results.setdefault(key, []).append(signal)
        for (ok, verb, time, clock, edge, after, low, high), names in sorted(results.items(), key=lambda item: (
                item[0][0], item[0][1], item[0][3], item[0][2])):
            if ok:
                judge(True, f"{len(names)} {'inputs' if verb == 'forced' else 'outputs'} {verb} at {time:g} ns: "
                            f"{after:g} ns after {clock} {edge}s, window {low:g} to {high:g} ns")
            else:
                for signal in names:
                    judge(False, f"{signal} {verb} at {time:g} ns: {after:g} ns after {clock} {edge}s, window "
                                 f"{low:g} to {high:g} ns")
    print(f"  not held to a budget: {' '.join(held) or 'none'}; every cycle gives them one value, which changes "
          f"only in test_setup with the clocks stopped")

    if problems:
        print(f"Protocol timing: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    print(f"Protocol timing: PASS, {len(used_tables)} waveform table{'s' if len(used_tables) > 1 else ''} as "
          f"constrained, force and strobe before the pulse, {len(captured)} clocks each captured alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
