#!/usr/bin/env python3
import argparse
import re
import sys

# request pins enter west and leave east; the return path runs the other way
PAIRS = [("chain_in_", "chain_out_", "west", "east"), ("chain_ret_in_", "chain_ret_out_", "east", "west")]
BITS = {
    "chain_in_": ["req", "write"] + [f"addr[{bit}]" for bit in range(16)] + [f"wdata[{bit}]" for bit in range(32)],
    "chain_ret_in_": ["ack"] + [f"rdata[{bit}]" for bit in range(32)],
}

# DEF orientation as a map of a shape's offset from the pin's placement point
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    with open(path) as text:
        source = text.read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", source)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", source, re.M | re.S)
    if not die or not section:
        raise ValueError("no DIEAREA or PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"unparsed pin entry: {' '.join(words)[:80]}")
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layers and not place:
                raise ValueError(f"pin {words[1]} is not placed")
            for layer, *corners in layers:
                x, y, turn = int(place.group(1)), int(place.group(2)), place.group(3)
                if turn not in TURNS:
                    raise ValueError(f"pin {words[1]} has orientation {turn}")
                points = [TURNS[turn](int(corners[0]), int(corners[1])), TURNS[turn](int(corners[2]), int(corners[3]))]
                xs = sorted(x + point[0] for point in points)
                ys = sorted(y + point[1] for point in points)
                shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        pins[words[1]] = shapes
    return tuple(map(int, die.groups())), pins


def edge_view(shapes, edge, die):
    """Each shape as layer, depth into the die and span along the edge, or None if it leaves the edge."""
    left, bottom, right, top = die
    view = []
    for layer, x0, y0, x1, y1 in shapes:
        if edge == "west" and x0 == left:
            view.append((layer, x1 - x0, y0 - bottom, y1 - bottom))
        elif edge == "east" and x1 == right:
            view.append((layer, x1 - x0, y0 - bottom, y1 - bottom))
        else:
            return None
    return sorted(view)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF of the top")
    arguments = parser.parse_args()

    try:
        die, pins = read_pins(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL run: {arguments.def_file}: {error}")
        return 1

    print(f"check_chain_pins: {arguments.def_file}")
    failures = 0
    matched = set()
    for inner, outer, inner_edge, outer_edge in PAIRS:
        good = 0
        for bit in BITS[inner]:
            names = (inner + bit, outer + bit)
            edges = (inner_edge, outer_edge)
            if inner == "chain_ret_in_":
                names, edges = names[::-1], edges[::-1]
            west_name, east_name = names
            missing = [name for name in names if not pins.get(name)]
            if missing:
                print(f"FAIL chain_pins: {', '.join(missing)} missing or without a shape")
                failures += 1
                continue
            matched.update(names)
            west = edge_view(pins[west_name], "west", die)
            east = edge_view(pins[east_name], "east", die)
            if west is None or east is None:
                stray = west_name if west is None else east_name
                print(f"FAIL chain_pins: {stray} does not lie on the {'west' if west is None else 'east'} edge")
                failures += 1
            elif west != east:
                print(f"FAIL chain_pins: {west_name} {west} and {east_name} {east} differ (layer, depth, span in dbu)")
                failures += 1
            else:
                good += 1
        print(f"{'pass' if good == len(BITS[inner]) else 'FAIL'} chain_pins: {good} of {len(BITS[inner])} "
              f"{inner}* pins matched by {outer}* on the opposite edge")

    for name in sorted(pins):
        if name.startswith("chain_") and name not in matched:
            print(f"FAIL chain_pins: {name} is no chain pin of the interface")
            failures += 1
    print(f"check_chain_pins: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
