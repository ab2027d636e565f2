#!/usr/bin/env python3
"""Copy a gate netlist with one instance of a cell changed to another cell of the same pins.

usage: swap_cell.py NETLIST OUT FROM_CELL TO_CELL [INDEX]

INDEX counts the instances of FROM_CELL in the file from 0 (default 0). The changed instance is
printed.
"""

import re
import sys


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__.strip())
    source, target, old, new = sys.argv[1:5]
    index = int(sys.argv[5]) if len(sys.argv) == 6 else 0
    text = open(source).read()

    instances = list(re.finditer(r"^(\s*)" + re.escape(old) + r"(\s+)(\S+)(\s*\()", text, re.M))
    if index >= len(instances):
        sys.exit(f"swap_cell: {source} has {len(instances)} instances of {old}")
    match = instances[index]
    text = text[:match.start()] + match.group(1) + new + match.group(2) + match.group(3) + match.group(4) \
        + text[match.end():]

    with open(target, "w") as handle:
        handle.write(text)
    print(f"{match.group(3)}: {old} -> {new}")


if __name__ == "__main__":
    main()
