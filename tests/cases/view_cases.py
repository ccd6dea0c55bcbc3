#!/usr/bin/env python3
"""Bad hand-off views for the pin order step

The case is a copy of the hand-off LEF abstract without the PIN block of
scan_en, written into the output folder.
"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    args = parser.parse_args()

    # Drop one pin from the abstract
    text = open(args.lef).read()
    cut, count = re.subn(r"^(\s*)PIN scan_en\s*\n.*?^\1END scan_en\s*\n", "", text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"View cases: {args.lef} has no PIN scan_en to drop")
    os.makedirs(args.output, exist_ok=True)
    path = os.path.join(args.output, "abstract_without_scan_en.lef")
    open(path, "w").write(cut)
    print(f"View cases: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
