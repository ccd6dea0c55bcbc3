#!/usr/bin/env python3
"""Bad copies of the patched RTL for the release equivalence check

Each case is one source file of release 2.1's patched copy with one edit,
written to a folder of its own under the output folder; none of them is
committed.
"""

import argparse
import os
import sys

# Case name, source file, text of the patched copy, its replacement
CASES = (
    ("entry_bit", "track_input.v",
     "entry[write_pointer] <= pin_data;",
     "entry[write_pointer] <= pin_data ^ (94'd1 << 17);"),
    ("entry_enable", "track_input.v",
     ".enable      (pin_valid),",
     ".enable      (accept),"),
    ("read_enable", "map_bank_port.v",
     ".enable      (read_pending),",
     ".enable      (read),"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rtl", help="folder of the patched RTL")
    parser.add_argument("out", help="output folder")
    args = parser.parse_args()

    for name, source, text, replacement in CASES:
        with open(os.path.join(args.rtl, source)) as handle:
            original = handle.read()

        # Make exactly one edit, so that the case differs from the patched copy in one place
        count = original.count(text)
        if count != 1:
            print(f"case {name}: '{text}' occurs {count} times in {source}, not once")
            sys.exit(1)
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, source), "w") as handle:
            handle.write(original.replace(text, replacement))
        print(f"case {name}: {source} with '{text}' as '{replacement}'")


if __name__ == "__main__":
    main()
