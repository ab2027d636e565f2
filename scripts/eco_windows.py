#!/usr/bin/env python3
"""Windows of the die that an ECO changed (cells added, removed or moved, fill included, and the wiring of
every net whose routing differs), and how many of them the deck's runs on the ECO layout covered."""
import argparse
import hashlib
import re
import sys

from drc_windows import read_map

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def statements(path, section):
    """Yields the statements of a DEF section, each as one string without its closing ';'."""
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            current.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(current)[:-1].strip()
                current = []
    if not inside:
        raise ValueError(f"{path}: no {section} section")
    raise ValueError(f"{path}: {section} is not closed")


def units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")


def components(path):
    placed = {}
    for text in statements(path, "COMPONENTS"):
        fields = text.split()
        match = POINT.search(text)
        if fields[0] != "-" or not match:
            raise ValueError(f"{path}: unread component '{text[:80]}'")
        placed[fields[1]] = (fields[2], int(match.group(1)), int(match.group(2)))
    return placed


def nets(path):
    """Each net's name with a digest of its statement, and its statement kept only on request later."""
    digests = {}
    for text in statements(path, "NETS"):
        fields = text.split()
        if fields[0] != "-":
            raise ValueError(f"{path}: unread net '{text[:80]}'")
        digests[fields[1]] = hashlib.sha1(text.encode()).digest()
    return digests


def wiring_points(path, names):
    """The points of the routing of the named nets, '*' taken as the previous point's value."""
    points = []
    for text in statements(path, "NETS"):
        fields = text.split(maxsplit=2)
        if fields[1] not in names or "+ ROUTED" not in text:
            continue
        last = (0, 0)
        for x, y in POINT.findall(text[text.index("+ ROUTED"):]):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(last)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--after", required=True, help="DEF of the ECO layout")
    parser.add_argument("--size", type=float, required=True, help="window pitch in um")
    parser.add_argument("--die", type=float, nargs=2, required=True, help="die width and height in um")
    parser.add_argument("--covered", required=True, help="map of the windows that the deck covered, as "
                        "scripts/drc_windows.py writes it")
    arguments = parser.parse_args()

    columns = round(arguments.die[0] / arguments.size)
    rows = round(arguments.die[1] / arguments.size)
    try:
        covered = read_map(arguments.covered, columns, rows)
        scale = units(arguments.after)
        if units(arguments.before) != scale:
            raise ValueError("the two DEFs have different units")
        before = components(arguments.before)
        after = components(arguments.after)
        before_nets = nets(arguments.before)
        after_nets = nets(arguments.after)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # changed cells
    changed_cells = [after[name] for name in after if before.get(name) != after[name]]
    changed_cells += [before[name] for name in before if name not in after]
    changed_nets = {name for name in after_nets if before_nets.get(name) != after_nets[name]}
    changed_nets |= set(before_nets) - set(after_nets)
    points = [(x, y) for _, x, y in changed_cells]
    points += wiring_points(arguments.before, changed_nets) + wiring_points(arguments.after, changed_nets)

    touched = set()
    for x, y in points:
        column = int(x / scale // arguments.size)
        row = int(y / scale // arguments.size)
        if not (0 <= column < columns and 0 <= row < rows):
            print(f"FAIL: point ({x / scale:.3f}, {y / scale:.3f}) um lies outside the die")
            return 1
        touched.add((column, row))

    seen = touched & covered
    print(f"cells added, removed or moved (fill included): {len(changed_cells)}")
    print(f"nets whose routing differs: {len(changed_nets)}")
    print(f"windows changed: {len(touched)} of {columns * rows}")
    print(f"changed windows that the deck covered: {len(seen)} of {len(touched)} "
          f"({100.0 * len(seen) / max(len(touched), 1):.1f}%)")
    print("map: '#' changed and covered, 'o' changed and not covered, '+' covered only, north at the top")
    for row in range(rows - 1, -1, -1):
        line = ""
        for column in range(columns):
            cell = (column, row)
            line += "#" if cell in seen else "o" if cell in touched else "+" if cell in covered else "."
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
