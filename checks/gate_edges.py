#!/usr/bin/env python3
"""Clock gate edge count over the engine's idle window"""

import argparse
import re
import sys

WINDOW = re.compile(r"^GATE_WINDOW (\S+)\.u_gate_window settle (\d+) cycles (\d+) window (\d+) stretches (\d+) "
                    r"after (\d+)$")
STRETCH = re.compile(r"^GATE_WINDOW_STRETCH (\d+) (\d+) (\d+)$")
EDGES = re.compile(r"^GATE_EDGES (\S+)\.u_gate_probe window (\d+) run (\d+)$")


def read_gates(path):
    gates = []
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if line and not line.startswith("#"):
                gates.append(line)
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gates", required=True, help="list of gate instances below the engine's top")
    parser.add_argument("--log", required=True, help="output of the bench run with the monitor")
    parser.add_argument("--exit-status", type=int, required=True, help="exit status of the bench run")
    parser.add_argument("--min-window", type=int, required=True, help="fewest idle cycles in the window")
    parser.add_argument("--min-after", type=int, required=True,
                        help="fewest idle cycles in the window after the first track transfer")
    parser.add_argument("--report", required=True, help="edge counts of every clock gate in the design")
    args = parser.parse_args()

    gates = read_gates(args.gates)
    problems = []
    if not gates:
        problems.append(f"{args.gates} lists no gate")
    duplicates = sorted({gate for gate in gates if gates.count(gate) > 1})
    if duplicates:
        problems.append(f"{args.gates} lists {', '.join(duplicates)} more than once")

    # Read the run
    window = None
    stretches = []
    edges = {}
    verdict = None
    unparsed = []
    with open(args.log, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("BENCH "):
                verdict = line
            if not line.startswith("GATE_"):
                continue
            if match := WINDOW.match(line):
                window = match
            elif match := STRETCH.match(line):
                stretches.append(tuple(int(value) for value in match.groups()))
            elif match := EDGES.match(line):
                edges[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            else:
                unparsed.append(line)

    print(f"Gate edges: {len(gates)} gates from {args.gates}, run log {args.log}")
    if args.exit_status != 0:
        problems.append(f"the run exited with {args.exit_status}")
    if verdict != "BENCH PASS":
        problems.append(f"the run ended with {verdict or 'no verdict'}, not BENCH PASS")
    for line in unparsed:
        problems.append(f"unparsed monitor line '{line}'")
    if window is None:
        problems.append("the monitor gave no window summary, so the run did not finish")
        for problem in problems:
            print(f"FAIL  {problem}")
        print(f"Gate edges: FAIL, {'; '.join(problems)}")
        return 1

    # Describe the window
    top, settle, cycles, window_cycles, stretch_count, after_cycles = \
        window.group(1), *(int(value) for value in window.groups()[1:])
    print(f"Gate edges: run of {cycles} core cycles; window after {settle} edges of IDLE with no track taken, "
          f"{window_cycles} cycles in {stretch_count} stretches, {after_cycles} of them after the first track")
    for start, length, tracks in stretches:
        print(f"  window cycles {start} to {start + length - 1} ({length}), after {tracks} tracks taken")
    if len(stretches) != stretch_count or sum(length for _, length, _ in stretches) != window_cycles:
        problems.append(f"the stretches printed add up to {sum(length for _, length, _ in stretches)} cycles in "
                        f"{len(stretches)} stretches, not {window_cycles} in {stretch_count}")
    if window_cycles < args.min_window:
        problems.append(f"the window holds {window_cycles} idle cycles, fewer than {args.min_window}")
    if after_cycles < args.min_after:
        problems.append(f"the window holds {after_cycles} idle cycles after the first track, fewer than "
                        f"{args.min_after}")

    # Judge each listed gate
    prefix = top + "."
    found = {path[len(prefix):]: counts for path, counts in edges.items() if path.startswith(prefix)}
    open_gates = []
    missing = []
    for gate in gates:
        if gate not in found:
            missing.append(gate)
            print(f"FAIL  {gate}: not found in the design")
            continue
        window_edges, run_edges = found[gate]
        if window_edges:
            open_gates.append(gate)
            print(f"FAIL  {gate}: open, {window_edges} edges in the window of {window_cycles} idle cycles, "
                  f"{run_edges} in the run of {cycles} cycles")
        else:
            print(f"PASS  {gate}: 0 edges in the window, {run_edges} in the run of {cycles} cycles")
    others = sorted(set(found) - set(gates))
    print(f"Gate edges: {len(others)} other clock gates of the design counted in {args.report}, not judged")

    with open(args.report, "w") as report:
        report.write(f"Clock gate edges, run of {cycles} core cycles, window of {window_cycles} idle cycles\n")
        report.write(f"{'gate':60s} {'listed':>6s} {'window':>8s} {'run':>8s}\n")
        for gate in sorted(found):
            window_edges, run_edges = found[gate]
            report.write(f"{gate:60s} {'yes' if gate in gates else 'no':>6s} {window_edges:8d} {run_edges:8d}\n")

    # Verdict
    for problem in problems:
        print(f"FAIL  {problem}")
    if missing:
        problems.append(f"{len(missing)} of {len(gates)} gates not found ({', '.join(missing)})")
    if open_gates:
        problems.append(f"{len(open_gates)} of {len(gates)} gates open over {window_cycles} idle cycles "
                        f"({', '.join(open_gates)})")
    if problems:
        print(f"Gate edges: FAIL, {'; '.join(problems)}")
        return 1
    print(f"Gate edges: PASS, {len(gates)} gates closed over {window_cycles} idle cycles")
    return 0

if __name__ == "__main__":
    sys.exit(main())
