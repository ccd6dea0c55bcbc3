#!/usr/bin/env python3
"""Shift-mode figures of a sign-off run, read from its timing reports

Prints, for the shift mode, the worst setup path at each corner, the worst hold path at each corner, and the worst
setup path from an input port other than the resets, from the paths that sign-off's setup.rpt and hold.rpt list.
It reads only what those reports list (the worst paths of each path group), so a port path that no group lists is
not seen. Usage: shift_paths.py SIGNOFF_OUT_DIR [LABEL]
"""

import os
import re
import sys

RESETS = ("core_rst_n", "ahb_hresetn")


def paths(report):
    """(slack, start, end, start is an input port) of every path that a report lists"""
    found = []
    start = end = None
    port = False
    for line in open(report):
        match = re.match(r"Startpoint: (\S+)", line)
        if match:
            start = match.group(1)
            port = "(input port" in line
            continue
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
            continue
        match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if start is None or end is None:
                sys.exit(f"shift_paths: FAIL, a slack in {report} without its start and end")
            found.append((float(match.group(1)), start, end, port))
            start = end = None
    if not found:
        sys.exit(f"shift_paths: FAIL, no path in {report}")
    return found


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folder = os.path.join(sys.argv[1], "timing", "shift")
    label = sys.argv[2] if len(sys.argv) == 3 else sys.argv[1]
    if not os.path.isdir(folder):
        sys.exit(f"shift_paths: FAIL, {folder} not found")
    corners = sorted(os.listdir(folder))
    if not corners:
        sys.exit(f"shift_paths: FAIL, no corner in {folder}")
    worst = {}
    for corner in corners:
        for check in ("setup", "hold"):
            report = os.path.join(folder, corner, f"{check}.rpt")
            if not os.path.isfile(report):
                sys.exit(f"shift_paths: FAIL, {report} not found")
            listed = paths(report)
            slack, start, end, _ = min(listed)
            print(f"{label} shift {check:5s} {corner:16s} {slack:+8.4f} ns  {start} -> {end}")
            worst.setdefault(check, []).append((slack, corner, start, end))
            if check == "setup":
                ports = [item for item in listed if item[3] and item[1] not in RESETS]
                if ports:
                    slack, start, end, _ = min(ports)
                    worst.setdefault("port setup", []).append((slack, corner, start, end))
    for check in ("setup", "hold", "port setup"):
        if check not in worst:
            print(f"{label} shift worst {check}: none listed")
            continue
        slack, corner, start, end = min(worst[check])
        print(f"{label} shift worst {check}: {slack:+.4f} ns at {corner}, {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
