#!/usr/bin/env python3
import argparse
import sys


def read_figures(path):
    figures = []
    notes = []
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise ValueError(f"{path}:{number}: text after the end line")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "figure" and len(fields) == 6 and fields[1] in ("min", "max"):
                _, sense, name, value, limit, detail = fields
                figures.append((name, sense, float(value), float(limit), detail))
            elif fields[0] == "info" and len(fields) == 4:
                notes.append(tuple(fields[1:]))
            else:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not ended:
        raise ValueError(f"{path}: no end line, the run stopped early")
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--require", nargs="*", default=[], help="figures that must be present")
    parser.add_argument("figures")
    options = parser.parse_args()

    try:
        figures, notes = read_figures(options.figures)
    except (OSError, ValueError) as error:
        print(f"FAIL {options.name}: cannot read: {error}")
        return 1

    failures = 0
    names = {figure[0] for figure in figures}
    for name in options.require:
        if name not in names:
            print(f"FAIL {options.name} {name}: no such figure in {options.figures}")
            failures += 1
    for name, sense, value, limit, detail in figures:
        met = value >= limit if sense == "min" else value <= limit
        bound = ">=" if sense == "min" else "<="
        verdict = "pass" if met else "FAIL"
        print(f"{verdict} {options.name} {name}: {value:g} (limit {bound} {limit:g}) {detail}")
        failures += 0 if met else 1
    for name, value, detail in notes:
        print(f"info {options.name} {name}: {value} {detail}")
    print(f"{options.name}: {'PASS' if failures == 0 else 'FAIL'}, {failures} misses")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
