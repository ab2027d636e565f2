#!/usr/bin/env python3
"""Copy a flat gate netlist with some input pins of every instance of one cell tied low.

usage: tie_pins.py NETLIST OUT CELL PIN...

Each pin must be connected on every instance, as one net or bit or as a concatenation of them; the
pin's width is taken from the connection. The number of pins tied is printed.
"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip())
    source, target, cell, *pins = sys.argv[1:]
    text = open(source).read()

    starts = list(re.finditer(r"^\s*" + re.escape(cell) + r"\s+(\S+)\s*\(", text, re.M))
    if not starts:
        sys.exit(f"tie_pins: no instance of {cell} in {source}")

    pieces = []
    position = 0
    tied = 0
    for start in starts:
        end = text.index(");", start.end())
        statement = text[start.end():end]
        for pin in pins:
            connection = re.compile(r"\." + re.escape(pin) + r"\s*\(\s*(\{[^{}()]*\}|[^(){},\s]+(?:\s*\[\d+\])?)\s*\)")
            found = list(connection.finditer(statement))
            if len(found) != 1:
                sys.exit(f"tie_pins: {len(found)} connections of {pin} on {start.group(1)}")
            nets = found[0].group(1)
            width = len(nets.strip("{}").split(",")) if nets.startswith("{") else 1
            statement = statement[:found[0].start()] + f".{pin}({width}'b0)" + statement[found[0].end():]
            tied += 1
        pieces.append(text[position:start.end()] + statement)
        position = end
    pieces.append(text[position:])

    with open(target, "w") as handle:
        handle.write("".join(pieces))
    print(f"{tied} pins tied low on {len(starts)} instances of {cell}")


if __name__ == "__main__":
    main()
