#!/usr/bin/env python3
"""Sign-off folders for the power breakdown"""

import argparse
import json
import os
import re
import shutil
import sys

FOREIGN = "foreign_buffer\tsg13g2_buf_1\t1e-06\t1e-06\t1e-09\t2.001e-06\n"
REPAIR_BUFFER = re.compile(r"(\n\s*sg13g2_buf_\d+\s+)(rebuffer\d+)(\s*\()")
STRAY = "stray_buffer"


def folder(out, name, report, instances):
    """A sign-off folder with its own report.json and instance table"""
    path = os.path.join(out, name)
    os.makedirs(os.path.join(path, "power"))
    with open(os.path.join(path, "report.json"), "w") as stream:
        json.dump(report, stream, indent=1)
    with open(os.path.join(path, "power", "instances.tsv"), "w") as stream:
        stream.writelines(instances)
    print(f"  {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="good sign-off folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut-line", type=int, required=True, help="line of the instance table to cut")
    parser.add_argument("--netlist", required=True, help="good final netlist")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    table_path = os.path.join(args.signoff, "power", "instances.tsv")
    for path in (report_path, table_path, args.netlist):
        if not os.path.isfile(path):
            sys.exit(f"Power cases: {path} not found")
    report = json.load(open(report_path))
    lines = open(table_path).readlines()
    if lines and not lines[-1].endswith("\n"):
        lines[-1] += "\n"
    if "macro_power_mw" not in report.get("figures", {}) or len(lines) <= args.cut_line:
        sys.exit(f"Power cases: {args.signoff} has no macro figure or fewer than {args.cut_line} table lines")
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    print(f"Power cases from {args.signoff}:")

    # Drop the macro figure
    bad = json.loads(json.dumps(report))
    del bad["figures"]["macro_power_mw"]
    folder(args.out, "no_macro_figure", bad, lines)

    # Cut one line after its third column
    cut = list(lines)
    cut[args.cut_line - 1] = "\t".join(cut[args.cut_line - 1].split("\t")[:3]) + "\n"
    folder(args.out, "cut_line", report, cut)

    # Add an instance that no netlist holds
    folder(args.out, "foreign_instance", report, lines + [FOREIGN])

    # Rename a repair buffer of the netlist to a name that no row takes
    text = open(args.netlist).read()
    match = REPAIR_BUFFER.search(text)
    if not match:
        sys.exit(f"Power cases: {args.netlist} has no repair buffer to rename")
    path = os.path.join(args.out, "stray_name.v")
    with open(path, "w") as stream:
        stream.write(text[:match.start(2)] + STRAY + text[match.end(2):])
    print(f"  {path}, {match.group(2)} renamed {STRAY}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
