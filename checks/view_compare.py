#!/usr/bin/env python3
"""Timing model against the block"""

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    sys.exit(f"View compare: FAIL, {message}")


def ports_of(netlist, top):
    """Ports and their ranges from the module header of the netlist"""
    text = open(netlist).read()
    module = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if module is None:
        fail(f"{netlist} has no module {top}")
    names = [name.strip() for name in module.group(1).split(",")]
    declared = {name: (direction, width or "") for direction, width, name in
                re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(2), re.M)}
    missing = [name for name in names if name not in declared]
    if missing:
        fail(f"{netlist}: ports without a declaration: {', '.join(missing[:5])}")
    return [(name, *declared[name]) for name in names]


def write_wrapper(path, top, instance, ports):
    lines = [f"module {top}_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {top} {instance} ({connections});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def run_side(args, side, timer, libs, output, netlist=None, top=None):
    """Port slacks of one side, as {port: (direction, max, min)}"""
    env = dict(os.environ, COMPARE_SIDE=side, COMPARE_LIBS=" ".join(libs), COMPARE_DB=args.database,
               COMPARE_NETLIST=netlist or "", COMPARE_TOP=top or "", COMPARE_SPEF=args.spef, COMPARE_SDC=args.sdc,
               COMPARE_OUT=output, COMPARE_INSTANCE=args.instance)
    log = output + ".log"
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(timer) + [os.path.join(HERE, "view_compare.tcl")], env=env, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    errors = [line for line in text.splitlines() if re.match(r"\s*(Error|\[ERROR)", line)]
    if status != 0 or errors or not os.path.exists(output):
        fail(f"the timer stopped on the {side} (exit {status}): {errors[0] if errors else 'see ' + log}")
    warnings = [line for line in text.splitlines() if re.match(r"\s*(Warning|\[WARNING)", line)]
    own = [line for line in warnings if "view_compare.tcl" in line]
    if own:
        fail(f"the {side} session warned on its own script: {own[0].strip()}")
    slacks = {}
    for number, line in enumerate(open(output), 1):
        fields = line.split()
        if len(fields) == 2 and fields[1] == "supply" and side == "block":
            continue
        if len(fields) == 2 and fields[1] in ("clock", "missing"):
            slacks[fields[0]] = (fields[1], None, None)
            continue
        if len(fields) != 6 or fields[1] not in ("input", "output") or fields[2] != "max" or fields[4] != "min":
            fail(f"{output} line {number} unparsed: {line.strip()}")
        values = []
        for field in (fields[3], fields[5]):
            if field == "none":
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                fail(f"{output} line {number} unparsed: {line.strip()}")
        slacks[fields[0]] = (fields[1], *values)
    return slacks, warnings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="Liberty view of the block")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro views of the corner")
    parser.add_argument("--netlist", required=True, help="netlist of the block, for its ports")
    parser.add_argument("--database", required=True, help="final database of the block")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--model-timer", required=True, help="command that runs a timing script on the model")
    parser.add_argument("--block-timer", required=True, help="command that runs a timing script on the database")
    args = parser.parse_args()

    for path in [args.model, args.netlist, args.database, args.spef, args.sdc] + args.liberty:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    os.makedirs(args.work, exist_ok=True)
    print(f"View compare: {args.model} against the block at {args.corner}, tolerance {args.tolerance_ps:.1f} ps")

    # Time the model in a wrapper of its own ports
    ports = ports_of(args.netlist, args.top)
    wrapper = os.path.join(args.work, f"{args.top}_wrapper.v")
    write_wrapper(wrapper, args.top, args.instance, ports)
    print(f"  wrapper {wrapper}: {len(ports)} ports")
    model, model_warnings = run_side(args, "model", args.model_timer, [args.model],
                                     os.path.join(args.work, f"model_{args.corner}.txt"), wrapper, f"{args.top}_wrapper")
    print(f"  model: {len(model)} ports timed, {len(model_warnings)} timer warnings")

    # Time the block from its database and parasitics
    block, block_warnings = run_side(args, "block", args.block_timer, args.liberty,
                                     os.path.join(args.work, f"block_{args.corner}.txt"))
    print(f"  block: {len(block)} ports timed, {len(block_warnings)} timer warnings")

    # Compare port by port
    problems = []
    rows = []
    untimed = []
    clocks = []
    for name in sorted(set(block) | set(model)):
        if name not in model or model[name][0] == "missing":
            problems.append(f"{name}: no pin in the model")
            continue
        if name not in block:
            problems.append(f"{name}: a pin of the model that the block lacks")
            continue
        if block[name][0] == "clock" or model[name][0] == "clock":
            if block[name][0] != model[name][0]:
                problems.append(f"{name}: a clock on one side only")
            clocks.append(name)
            continue
        direction = block[name][0]
        timed = False
        for index, kind in ((1, "setup" if direction == "input" else "max"), (2, "hold" if direction == "input" else "min")):
            ours, theirs = block[name][index], model[name][index]
            if ours is None and theirs is None:
                continue
            timed = True
            if ours is None or theirs is None:
                problems.append(f"{name} {kind}: timed on the {'model' if ours is None else 'block'} only")
                continue
            difference = (theirs - ours) * 1000.0
            rows.append((abs(difference), name, kind, ours, theirs, difference))
            if abs(difference) > args.tolerance_ps:
                problems.append(f"{name} {kind}: block {ours:.4f} ns, model {theirs:.4f} ns, "
                                f"{difference:+.1f} ps")
        if not timed:
            untimed.append(name)
    if not rows:
        problems.append("no port slack to compare")

    # Write the report
    rows.sort(reverse=True)
    compared = len({row[1] for row in rows})
    worst = rows[0] if rows else None
    lines = [f"View compare at {args.corner}: {args.model} against the block",
             f"  block {args.database}, constraints {args.sdc}, parasitics {args.spef}",
             f"  ports compared: {compared} ({len(rows)} slacks), clocks {len(clocks)}, "
             f"untimed on both sides {len(untimed)}",
             f"  tolerance: {args.tolerance_ps:.1f} ps"]
    if worst:
        lines.append(f"  worst difference: {worst[5]:+.1f} ps at {worst[1]} {worst[2]} "
                     f"(block {worst[3]:.4f} ns, model {worst[4]:.4f} ns)")
    if untimed:
        lines.append(f"  untimed on both sides: {' '.join(untimed)}")
    lines.append("  largest differences:")
    for row in rows[:10]:
        lines.append(f"    {row[1]} {row[2]}: block {row[3]:.4f} ns, model {row[4]:.4f} ns, {row[5]:+.1f} ps")
    for warning in sorted(set(model_warnings))[:5]:
        lines.append(f"  model timer: {warning.strip()}")
    for warning in sorted(set(block_warnings))[:5]:
        lines.append(f"  block timer: {warning.strip()}")
    for problem in problems:
        lines.append(f"  problem {problem}")
    lines.append(f"View compare at {args.corner}: {'FAIL' if problems else 'PASS'}, "
                 f"{len(problems)} problems")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    print(f"  report {args.report}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
