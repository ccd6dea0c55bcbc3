#!/usr/bin/env python3
"""Worst paths by class"""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

MAP_BANKS = "u_map_?_bank?.u_sram"
HIT_BUFFERS = "u_hit_buffer?.u_sram"
WRITE_PINS = ["A_ADDR*", "A_DIN*", "A_BM*", "A_MEN", "A_WEN", "A_REN"]
CONTROL_PINS = ["A_MEN", "A_WEN", "A_REN"]
CORNERS = (("setup", "slow", "max"), ("hold", "fast", "min"))
LONG_WIRE_UM = 100
SHORT_PATH_NS = 0.05


def fail(message):
    sys.exit(f"Path classes: FAIL, {message}")


def pins(instances, names):
    return " ".join(f"pin:{instances}/{name}" for name in names)


def unit(name):
    return f"data:{name}.*/D"


# Why the constraints or the RTL leave a class without a path, printed where none is found
NO_PATH_NOTES = {
    "hit_mask": "the hit buffers' write masks are tied high",
    "sram_test": "the test pins are tied low and A_DLY high",
    "scan_out": "the functional constraints set a false path to the chain ends",
    "test_in": "case analysis holds scan_en and test_mode low",
    "reset_in": "the constraints set no hold check from the reset inputs",
    "fabric_to_core": "the constraints set no hold check across the bridge",
    "core_to_fabric": "the constraints set no hold check across the bridge",
}

# Classes timed with the clocks together, against the bounds of the register bridge
CROSSINGS = ("fabric_to_core", "core_to_fabric")


def path_classes(lanes):
    """(id, title, from, through, to) of every class, in report order"""
    lane_of = {bank: bank % lanes for bank in range(4)}
    lane = "u_map_builder.g_lane[{}].u_lane"
    classes = [("all", "every path", "-", "-", "-")]

    # SRAM read data to its capture flops
    classes += [
        ("read_a", "map buffer A read (north)", "-", pins("u_map_a_bank?.u_sram", ["A_DOUT*"]), "data:*/D"),
        ("read_b", "map buffer B read (south)", "-", pins("u_map_b_bank?.u_sram", ["A_DOUT*"]), "data:*/D"),
        ("read_hit", "hit buffer read", "-", pins(HIT_BUFFERS, ["A_DOUT*"]), "data:*/D"),
    ]

    # SRAM inputs by pin group
    for prefix, title, instances in (("map", "map bank", MAP_BANKS), ("hit", "hit buffer", HIT_BUFFERS)):
        classes += [
            (f"{prefix}_address", f"{title} address", "-", "-", pins(instances, ["A_ADDR*"])),
            (f"{prefix}_data", f"{title} write data", "-", "-", pins(instances, ["A_DIN*"])),
            (f"{prefix}_mask", f"{title} write mask", "-", "-", pins(instances, ["A_BM*"])),
            (f"{prefix}_control", f"{title} enables", "-", "-", pins(instances, CONTROL_PINS)),
        ]
    classes.append(("sram_test", "SRAM test and delay pins", "-", "-", pins("*.u_sram", ["A_BIST_*", "A_DLY"])))

    # Map builder: front end, lanes and their map writes
    classes += [
        ("builder_in", "into the map builder", "reg:* reg!u_map_builder.*", "-",
         "data:u_map_builder.*/D gate:u_map_builder.*"),
        ("builder_front", "builder front end", "reg:u_map_builder.*", "-",
         "data:u_map_builder.*/D data!u_map_builder.g_lane*"),
        ("builder_feed", "front end to lanes", "reg:u_map_builder.* reg!u_map_builder.g_lane*", "-",
         "data:u_map_builder.g_lane*/D gate:u_map_builder.g_lane*"),
    ]
    for index in range(lanes):
        name = lane.format(index)
        classes.append((f"lane{index}", f"lane {index} inside", f"reg:{name}.*", "-",
                        f"data:{name}.*/D gate:{name}.*"))
    for index in range(lanes):
        banks = [bank for bank in range(4) if lane_of[bank] == index]
        if not banks:
            fail(f"lane {index} of {lanes} writes no map bank")
        ends = " ".join(pins(f"u_map_{buffer}_bank{bank}.u_sram", WRITE_PINS) for bank in banks for buffer in "ab")
        written = ", ".join(f"A{bank} B{bank}" for bank in banks)
        classes.append((f"write{index}", f"lane {index} map write ({written})", f"reg:{lane.format(index)}.*", "-",
                        ends))

    # Units, from any register to the unit's registers and clock gates
    for name, title, gated in (
            ("u_ring_setup", "ring setup", False),
            ("u_lookup_crossbar", "lookup crossbar", True),
            ("u_peak_finder", "peak finder", True),
            ("u_engine_control", "engine control", False),
            ("u_config_registers", "config registers", True),
            ("u_track_input", "track input", False),
            ("u_hit_input", "hit input", False),
            ("u_hit_replay", "hit replay", False),
            ("u_result_output", "result output", False),
            ("u_ahb_bridge", "register bridge, fabric side", False)):
        ends = unit(name) + (f" gate:{name}.*" if gated else "")
        classes.append((name[2:], title, "reg:*", "-", ends))
    classes += [
        ("bins", "histogram bin update", "reg:*", "-",
         "data:u_angle_histogram.counters*/D gate:u_angle_histogram.counters*"),
        ("histogram_index", "histogram index", "reg:*", "-",
         "data:u_angle_histogram.*/D data!u_angle_histogram.counters*"),
        ("bank_ports", "bank port registers", "reg:*", "-", "data:u_map_?_port?.*/D"),
        ("pass_stage", "pass-through stage 1 to 2", "reg:u_pass_through.stage1*", "-",
         "data:u_pass_through.stage2*/D"),
        ("reset_sync", "reset synchronizers", "reg:*", "-", "data:u_*_reset_sync.*/D"),
        ("scan_links", "scan data pins (chain links)", "reg:*", "-", "data:*/SCD"),
        ("gates", "every clock gate enable", "-", "-", "gate:*"),
    ]

    # Port groups in and out
    classes += [
        ("track_in", "track_* in", "port:track_valid port:track_data*", "-", "-"),
        ("track_out", "track_* out", "-", "-", "port:track_ready"),
        ("pass_in", "pass_in in", "port:pass_in*", "-", "-"),
        ("pass_out", "pass_out out", "-", "-", "port:pass_out*"),
        ("result_in", "result_* in", "port:result_ready", "-", "-"),
        ("result_out", "result_* out", "-", "-", "port:result_valid port:result_data*"),
        ("hit_in", "hit_* in", "port:hit_valid port:hit_data* port:hit_keep* port:hit_first port:hit_last "
         "port:hit_event*", "-", "-"),
        ("hit_out", "hit_* out", "-", "-", "port:hit_ready"),
        ("ahb_in", "ahb_* in", "port:ahb_* port!ahb_hclk port!ahb_hresetn", "-", "-"),
        ("ahb_out", "ahb_* out", "-", "-", "port:ahb_*"),
        ("scan_in", "scan_in in", "port:scan_in*", "-", "-"),
        ("scan_out", "scan_out out", "-", "-", "port:scan_out*"),
        ("test_in", "scan_en, test_mode in", "port:scan_en port:test_mode", "-", "-"),
    ]

    # Resets
    classes += [
        ("reset_in", "reset inputs", "port:core_rst_n port:ahb_hresetn", "-", "-"),
        ("core_reset", "core reset recovery/removal", "reg:u_core_reset_sync.*", "-", "async:*"),
        ("fabric_reset", "fabric reset recovery/removal", "reg:u_ahb_reset_sync.*", "-", "async:*"),
    ]

    # Register bridge crossings
    classes += [
        ("fabric_to_core", "bridge crossings, fabric to core", "clock:ahb_hclk", "-", "clock:core_clk"),
        ("core_to_fabric", "bridge crossings, core to fabric", "clock:core_clk", "-", "clock:ahb_hclk"),
    ]
    return classes


def run_corner(args, classes_file, check, corner, delay):
    """Run the timer at one corner and return its raw records and run time"""
    output = os.path.join(args.work, f"{corner}.txt")
    log = os.path.join(args.work, f"{corner}.log")
    if os.path.exists(output):
        os.remove(output)
    env = dict(os.environ, PATHS_LIBS=" ".join(getattr(args, f"{corner}_liberty")), PATHS_DB=args.database,
               PATHS_SDC=args.sdc, PATHS_CORNER=corner, PATHS_DELAY=delay, PATHS_CLASSES=classes_file,
               PATHS_WORK=os.path.join(args.work, "spef"), PATHS_OUT=output)
    if args.placed:
        env.update(PATHS_MODE="placed", PATHS_RC=args.rc, PATHS_SRAM_LEAD=args.sram_lead,
                   PATHS_GATE_LATENCY=args.gate_latency)
    else:
        env.update(PATHS_MODE="routed", PATHS_SPEF=args.spef, PATHS_CAP_SCALE=args.capacitance[corner])
    print(f"Path classes: {check} at the {corner} corner, log in {log}", flush=True)
    began = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(args.timer) + [os.path.join(HERE, "path_classes.tcl")], env=env,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - began
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("Path classes: FAIL"):
            fail(f"{corner} corner: {line[len('Path classes: FAIL, '):]}")
    errors = [line for line in text.splitlines() if re.match(r"\s*(Error|\[ERROR)", line)]
    if status != 0 or errors or not os.path.exists(output):
        fail(f"the timer stopped at the {corner} corner (exit {status}): {errors[0] if errors else 'see ' + log}")
    warnings = [line for line in text.splitlines() if re.match(r"\s*(Warning|\[WARNING)", line)]
    return parse(output, corner, delay), seconds, warnings


PATH_KEYS = ("slack", "arrival", "required", "margin", "capture", "capture_edge", "crpr", "launch", "role", "group",
             "path_delay", "output_delay", "start", "start_kind", "start_clock", "end", "end_kind", "end_clock")


def parse(path, corner, delay):
    """{class: record} from the timer's output, each line checked"""
    records = {}
    current = None
    done = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if done is not None:
                raise ValueError("a line after the last")
            if kind == "corner" and number == 1:
                if fields[1:] != [corner, delay]:
                    raise ValueError(f"the timer ran {' '.join(fields[1:])}, not {corner} {delay}")
            elif kind == "class" and len(fields) == 7:
                current = {"status": None, "points": [],
                           "counts": dict(zip(("starts", "starts_constant", "through", "ends", "ends_constant"),
                                              map(int, fields[2:])))}
                records[fields[1]] = current
            elif kind in ("path", "unconstrained", "none") and current is not None \
                    and records.get(fields[1]) is current and current["status"] is None:
                current["status"] = kind
                if kind == "path":
                    values = dict(field.split("=", 1) for field in fields[2:] if "=" in field)
                    if sorted(values) != sorted(PATH_KEYS) or len(fields) != len(PATH_KEYS) + 2:
                        raise ValueError("the path lacks or repeats a field")
                    current.update(values)
                elif kind == "unconstrained" and len(fields) == 4:
                    current["start"], current["end"] = fields[2:]
                elif kind != "none" or len(fields) != 2:
                    raise ValueError("cannot read it")
            elif kind == "point" and len(fields) == 11 and current is not None and current["status"] == "path" \
                    and records.get(fields[1]) is current:
                pin, instance, cell, role, direction = fields[2:7]
                arrival, x, y = map(float, fields[7:10])
                if int(fields[10]) < 0:
                    raise ValueError("a negative fanout")
                current["points"].append({"pin": pin, "instance": instance, "cell": cell, "kind": role,
                                          "direction": direction, "arrival": arrival, "x": x, "y": y,
                                          "fanout": int(fields[10])})
            elif kind == "done" and len(fields) == 2:
                done = int(fields[1])
            else:
                raise ValueError("cannot read it")
        except ValueError as error:
            fail(f"{path}:{number}: {error}: '{line[:200]}'")
    if done is None:
        fail(f"{path} ends before its last line")
    if done != len(records):
        fail(f"{path} counts {done} classes and holds {len(records)}")
    for name, record in records.items():
        if record["status"] is None:
            fail(f"{path}: no result for {name}")
        if record["status"] == "path":
            if not record["points"]:
                fail(f"{path}: the path of {name} has no pins")
            try:
                for key in PATH_KEYS[:8]:
                    float(record[key])
            except ValueError:
                fail(f"{path}: the path of {name} has a figure that is not a number")
    return records


def analyse(record, check):
    """Delays, stages, distances and the limiting term of one path"""
    points = record["points"]
    number = {key: float(record[key]) for key in ("slack", "arrival", "required", "margin", "capture", "crpr",
                                                  "launch")}
    start, last = points[0], points[-1]
    from_port = record["start_kind"] == "port"
    head = 0.0 if from_port else start["arrival"] - number["launch"]
    stages = [{"instance": start["instance"], "cell": start["cell"], "kind": start["kind"], "cell_delay": head,
               "delay": head, "fanout": start["fanout"], "length": 0.0}]
    cell = wire = walk = 0.0
    counts = {"logic": 0, "repeater": 0}
    for before, point in zip(points, points[1:]):
        step = point["arrival"] - before["arrival"]
        hop = abs(point["x"] - before["x"]) + abs(point["y"] - before["y"])
        walk += hop
        if point["direction"] == "output" and point["kind"] != "port":
            counts["repeater" if point["kind"] == "repeater" else "logic"] += 1
            stages.append({"instance": point["instance"], "cell": point["cell"], "kind": point["kind"],
                           "cell_delay": step, "delay": step, "fanout": point["fanout"], "length": 0.0})
        else:
            wire += step
            stages[-1]["delay"] += step
            stages[-1]["length"] += hop
    cell = sum(stage["cell_delay"] for stage in stages)
    data = last["arrival"] - (start["arrival"] if from_port else number["launch"])
    if abs(cell + wire - data) > 0.002:
        fail(f"{record['start']} -> {record['end']}: cell and wire delay add up to {cell + wire:.3f} ns, "
             f"not {data:.3f} ns")
    if abs(last["arrival"] - number["arrival"]) > 0.002:
        fail(f"{record['end']}: the last pin arrives at {last['arrival']:.3f} ns, the path at {number['arrival']:.3f}")
    longest = max(stages, key=lambda stage: stage["delay"])

    # Split the cell delay into logic and distance
    # A buffer or inverter, or any cell that drives a wire of LONG_WIRE_UM or
    # more, is there for the distance; the macro's own access time is apart.
    logic = distance = 0.0
    for stage in stages:
        if stage["kind"] in ("macro", "port"):
            continue
        if stage["kind"] == "repeater" or stage["length"] >= LONG_WIRE_UM:
            distance += stage["cell_delay"]
        else:
            logic += stage["cell_delay"]
    distance += wire

    # The largest term names the limit
    terms = {}
    if check == "setup":
        if from_port:
            terms["port budget"] = start["arrival"] - number["capture"]
        if record["end_kind"] == "port":
            terms["port budget"] = number["margin"]
        if record["start_kind"] == "macro":
            terms["macro clock-to-output"] = head
        if record["end_kind"] == "macro":
            terms["macro setup time"] = number["margin"]
        terms["logic depth"] = logic
        terms["distance"] = distance
        if not from_port and record["path_delay"] == "0":
            terms["clock skew"] = number["launch"] - number["capture"]
        limit = max(terms, key=terms.get)
    else:
        terms["macro hold time" if record["end_kind"] == "macro" else "hold time"] = number["margin"]
        if not from_port and record["path_delay"] == "0":
            terms["clock skew"] = number["capture"] - number["launch"]
        limit = max(terms, key=terms.get)
        if from_port or record["end_kind"] == "port":
            limit = "port budget"
        elif terms[limit] <= SHORT_PATH_NS:
            limit = "short path"
    return {**number, "data": data, "cell": cell, "wire": wire, "logic": logic, "distance": distance,
            "counts": counts, "longest": longest, "span": abs(last["x"] - start["x"]) + abs(last["y"] - start["y"]),
            "walk": walk, "limit": limit, "terms": terms}


def no_path(record):
    """Why a class has no timed path"""
    counts = record["counts"]
    if record["status"] == "unconstrained":
        return "unconstrained (false path)"
    if counts["starts"] and counts["starts_constant"] == counts["starts"]:
        return "no path, starts constant"
    if counts["ends"] and counts["ends_constant"] == counts["ends"]:
        return "no path, pins tied"
    return "no path"


def table(classes, results):
    header = (f"{'class':<34} {'slack':>7} {'data':>6} {'cell':>6} {'wire':>6} {'stages':>6} {'longest':>7} "
              f"{'stage cell':<31} {'fo':>3} {'span':>6}  limit")
    lines = [header, "-" * len(header)]
    for name, title, *_ in classes:
        record = results[name]
        if record["status"] != "path":
            lines.append(f"{title:<34} {'-':>7} {'':>6} {'':>6} {'':>6} {'':>6} {'':>7} {'':<31} {'':>3} {'':>6}  "
                         f"{no_path(record)}")
            continue
        figures = record["figures"]
        stages = f"{figures['counts']['logic']}+{figures['counts']['repeater']}"
        longest = figures["longest"]
        lines.append(f"{title:<34} {figures['slack']:>7.3f} {figures['data']:>6.3f} {figures['cell']:>6.3f} "
                     f"{figures['wire']:>6.3f} {stages:>6} {longest['delay']:>7.3f} {longest['cell'][:31]:<31} "
                     f"{longest['fanout']:>3} {figures['span']:>6.0f}  {figures['limit']}")
    return lines


def coverage(classes, results):
    """Which classes hold the worst path of the whole block"""
    overall = results["all"]
    if overall["status"] != "path":
        fail("the block has no timed path")
    worst = overall["figures"]["slack"]
    holders = [title for name, title, *_ in classes[1:] if name not in CROSSINGS
               and results[name]["status"] == "path" and abs(results[name]["figures"]["slack"] - worst) < 0.0005]
    if not holders:
        return [f"The worst path of the block ({worst:.3f} ns) falls in no class."]
    return [f"The worst path of the block ({worst:.3f} ns) is the worst of: {', '.join(holders)}."]


def details(classes, results, corners):
    lines = []
    for name, title, *_ in classes:
        lines.append(title)
        note = NO_PATH_NOTES.get(name)
        for check, corner, _ in corners:
            record = results[check][name]
            counts = record["counts"]
            if record["status"] == "unconstrained":
                lines.append(f"  {check:<5}  {record['start']} -> {record['end']}, unconstrained"
                             + (f", as {note}" if note else ""))
                continue
            if record["status"] == "none":
                sides = "; ".join("any " + word if not counts[key] else
                                  f"{counts[key]} {word}s, {counts[key + '_constant']} constant"
                                  for key, word in (("starts", "start"), ("ends", "end")))
                lines.append(f"  {check:<5}  {no_path(record)} ({sides})" + (f", as {note}" if note else ""))
                continue
            figures = record["figures"]
            terms = ", ".join(f"{term} {value:.3f}" for term, value in figures["terms"].items())
            lines.append(f"  {check:<5}  {record['start']} ({record['start_clock']}) -> {record['end']} "
                         f"({record['end_clock']}), {record['role']}, group {record['group']}")
            lines.append(f"         launch {figures['launch']:.3f}, capture {figures['capture']:.3f}, "
                         f"margin {figures['margin']:.3f}, longest stage {figures['longest']['instance']}, "
                         f"{figures['walk']:.0f} um along the path")
            lines.append(f"         terms: {terms}")
    return lines


def number(text, what):
    """A setting in ns, which must be given and be a finite number"""
    if text is None or not text.strip():
        fail(f"no {what} given, in ns")
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{what} '{text}' is not a number of ns")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="final database of the router, or the placed one")
    parser.add_argument("--placed", action="store_true",
                        help="time the placed database before the clock tree: setup only, estimated wires, "
                             "ideal clocks with the planned SRAM lead and clock gate latency")
    parser.add_argument("--spef", help="nominal parasitics of the final layout (routed database)")
    parser.add_argument("--rc", help="layer and wire RC settings for the placement estimate (placed database)")
    parser.add_argument("--sram-lead", help="SRAM clock lead in ns, set as minus the lead on every A_CLK pin "
                                            "(placed database)")
    parser.add_argument("--gate-latency", help="clock latency in ns of every clock gate's clock pin against the "
                                               "registers (placed database)")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--lanes", type=int, required=True, help="builder lanes of the grade")
    parser.add_argument("--grade", required=True, help="grade named in the report")
    parser.add_argument("--timer", required=True, help="command that runs a timing script on the database")
    parser.add_argument("--slow-liberty", nargs="+", required=True, help="slow corner views, SRAMs included")
    parser.add_argument("--fast-liberty", nargs="+", default=[],
                        help="fast corner views, SRAMs included (routed database)")
    parser.add_argument("--capacitance", nargs=2, metavar="SCALE",
                        help="capacitance scale of the slow and of the fast corner (routed database)")
    parser.add_argument("--class", dest="extra", nargs=4, action="append", default=[],
                        metavar=("NAME", "FROM", "THROUGH", "TO"),
                        help="a further class, with selectors as kind:pattern, or - for any")
    parser.add_argument("--work", required=True, help="folder for the class list, logs and raw results")
    parser.add_argument("--report", required=True, help="text report to write")
    args = parser.parse_args()
    if os.path.exists(args.report):
        os.remove(args.report)

    # Check the inputs of the mode
    if args.placed:
        if args.spef:
            fail("the placed database is timed with estimated wires and takes no SPEF")
        if not args.rc:
            fail("the placed database needs the RC settings (--rc)")
        lead = number(args.sram_lead, "SRAM clock lead")
        if lead < 0:
            fail(f"SRAM clock lead {args.sram_lead} is negative; give the lead, which is set as minus the lead")
        number(args.gate_latency, "clock gate latency")
        corners = CORNERS[:1]
        inputs = [args.database, args.rc, args.sdc] + args.slow_liberty
    else:
        if not args.spef or not args.fast_liberty or not args.capacitance:
            fail("the routed database needs --spef, --fast-liberty and --capacitance")
        args.capacitance = dict(zip(("slow", "fast"), args.capacitance))
        corners = CORNERS
        inputs = [args.database, args.spef, args.sdc] + args.slow_liberty + args.fast_liberty
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    if args.lanes < 1:
        fail(f"the grade has {args.lanes} lanes")

    # Write the class list for the timer
    classes = path_classes(args.lanes)
    classes += [(name, name, start, through, end) for name, start, through, end in args.extra]
    names = [name for name, *_ in classes]
    if len(set(names)) != len(names) or any(not re.fullmatch(r"\w+", name) for name in names):
        fail("class names must be single words, each used once")
    os.makedirs(args.work, exist_ok=True)
    classes_file = os.path.join(args.work, "classes.txt")
    with open(classes_file, "w") as stream:
        for name, _, start, through, end in classes:
            clocks = "across" if name in CROSSINGS else "inside"
            stream.write(f"{name}\t{start}\t{through}\t{end}\t{clocks}\n")
    print(f"Path classes: {len(classes)} classes of the {args.grade} grade ({args.lanes} lanes)"
          + (", placed database, setup only" if args.placed else ""))

    # Time setup at the slow corner and hold at the fast one, a session each
    results = {}
    seconds = {}
    warnings = {}
    for check, corner, delay in corners:
        records, seconds[corner], warnings[corner] = run_corner(args, classes_file, check, corner, delay)
        missing = [name for name, *_ in classes if name not in records]
        extra = [name for name in records if name not in {entry[0] for entry in classes}]
        if missing or extra:
            fail(f"{corner} corner: classes missing {missing[:3]}, unknown {extra[:3]}")
        for record in records.values():
            if record["status"] == "path":
                record["figures"] = analyse(record, check)
        results[check] = records
        print(f"  {corner}: {sum(record['status'] == 'path' for record in records.values())} of {len(records)} "
              f"classes with a path, {seconds[corner]:.0f} s")

    # Write the report
    lines = [f"Worst paths by class, cherenkov_engine, grade {args.grade} ({args.lanes} lanes)", ""]
    if args.placed:
        lines += [
            f"Database:    {args.database}, placed, before the clock tree",
            f"Parasitics:  estimated from the placement with {args.rc}",
            f"Constraints: {args.sdc}, functional mode, ideal clocks, core period "
            f"{os.environ.get('CORE_PERIOD', '-')} ns",
            f"Clock plan:  every SRAM clock pin (A_CLK) at -{args.sram_lead} ns, the grade's SRAM clock lead, every",
            f"             clock gate's clock pin at {args.gate_latency} ns, the registers behind the gates at 0",
            f"Timer run:   setup at slow {seconds['slow']:.0f} s, {len(warnings['slow'])} timer warnings",
            "Left out:    hold, which means little with ideal clocks before the tree",
        ]
    else:
        lines += [
            f"Database:    {args.database}",
            f"Parasitics:  {args.spef}, capacitance scaled by {args.capacitance['slow']} at slow and "
            f"{args.capacitance['fast']} at fast",
            f"Constraints: {args.sdc}, functional mode, propagated clocks",
            f"Timer runs:  setup at slow {seconds['slow']:.0f} s, hold at fast {seconds['fast']:.0f} s, "
            "one corner a session,",
            f"             {len(warnings['slow'])} and {len(warnings['fast'])} timer warnings",
        ]
    lines += [
        "Crossings:   the paths between core_clk and ahb_hclk (the register bridge crossings) fall in the two",
        "             bridge classes only, timed against the constraints' bounds; for every other class the",
        "             two clocks are set asynchronous as clock groups",
    ]
    for _, corner, _ in corners:
        lines += [f"Timer warning at {corner}: {warning.strip()}" for warning in warnings[corner]]
    lines += [
        "",
        "Times are in ns and distances in um. Data is the delay from the launching clock pin, or from the input",
        "pin, to the end pin, split into cell and wire delay. Stages counts logic cells and buffers or inverters",
        "(logic+buffers). The longest stage is one cell with the wire that it drives, fo is that cell's fanout,",
        "and span is the Manhattan distance from the start pin to the end pin.",
        "",
        "The limit is the largest of the terms listed for each class under Start and end points. For setup these",
        "are the macro's clock-to-output, the port budget (input delay past the capture clock, or output delay),",
        "the macro's setup time, the logic depth (delay of logic cells), the distance (delay of buffers, of cells",
        f"that drive {LONG_WIRE_UM} um of wire or more, and of the wires) and the clock skew (launch less capture",
        "latency). For hold they are the hold time and the clock skew (capture less launch latency). A port class",
        "is limited by its port budget, and a path whose terms stay at or under "
        f"{SHORT_PATH_NS} ns is a short path, whose",
        "slack is the launching register's clock-to-output and the few cells after it.",
        "",
    ]
    for check, corner, _ in corners:
        title = f"{check.capitalize()}, {corner} corner" + (", placed, ideal clocks" if args.placed else "")
        lines += [title, ""] + table(classes, results[check]) + [""] + coverage(classes, results[check]) + [""]
    lines += ["Start and end points", ""] + details(classes, results, corners)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    worst = {check: min((record["figures"]["slack"] for name, record in results[check].items()
                         if record["status"] == "path" and name not in CROSSINGS), default=None)
             for check, _, _ in corners}
    print(f"Path classes: report in {args.report}, "
          + ", ".join(f"worst {check} {value:.3f} ns" for check, value in worst.items()))


if __name__ == "__main__":
    main()
