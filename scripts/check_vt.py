#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def def_cells(path):
    cells = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return cells
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"unparsed component line: {line.strip()}")
                cells.append(words[2])
    raise ValueError("no COMPONENTS section" if not inside else "COMPONENTS section not closed")


def netlist_cells(path):
    with open(path) as text:
        source = re.sub(r"/\*.*?\*/|//[^\n]*", "", text.read(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\w+)", source)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules; only a flat netlist of one module is counted")
    cells = []
    for statement in source.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not match:
            raise ValueError(f"unparsed statement: {' '.join(words)[:80]}")
        cells.append(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="flat netlist (.v) or DEF")
    parser.add_argument("--macro", action="append", help="a hardened block's cell, catshark_tile unless given")
    arguments = parser.parse_args()
    blocks = re.compile(r"^(%s|fakeram\w*)$" % "|".join(map(re.escape, arguments.macro or ["catshark_tile"])))

    try:
        if arguments.design.endswith(".def"):
            cells = def_cells(arguments.design)
        else:
            cells = netlist_cells(arguments.design)
    except (OSError, ValueError) as error:
        print(f"FAIL run: {arguments.design}: {error}")
        return 1

    counts = collections.Counter()
    physical = collections.Counter()
    macros = 0
    unknown = collections.Counter()
    for cell in cells:
        match = STANDARD.match(cell)
        if match and match.group(2) in FLAVOURS:
            flavour = FLAVOURS[match.group(2)]
            counts[flavour] += 1
            if PHYSICAL.match(match.group(1)):
                physical[flavour] += 1
        elif blocks.match(cell):
            macros += 1
        else:
            unknown[cell] += 1

    failures = 0
    print(f"check_vt: {arguments.design}")
    for cell, count in sorted(unknown.items()):
        print(f"FAIL vt: {count} cells of {cell}, whose threshold flavour is not known")
        failures += 1

    every = sum(counts.values())
    logic = every - sum(physical.values())
    if logic == 0:
        print("FAIL vt: no standard cells found")
        return 1
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"{flavour:4} {counts[flavour]:7d} cells, {physical[flavour]:6d} of them taps, fill or decap")
    print(f"macros {macros}")

    # taps and fill are LVT, so leaving them out gives the higher share
    share = 100.0 * (counts["SLVT"] - physical["SLVT"]) / logic
    overall = 100.0 * counts["SLVT"] / every
    text = f"SLVT {share:.1f}% of {logic} cells without taps, fill and decap ({overall:.1f}% of all {every}), limit {LIMIT_PCT:.0f}%"
    if share > LIMIT_PCT:
        print(f"FAIL vt: {text}")
        failures += 1
    else:
        print(f"pass vt: {text}")
    print(f"check_vt: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
