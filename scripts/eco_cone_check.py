#!/usr/bin/env python3
"""Every register of release 1.0 keeps its name in the ECO netlist, and every one outside the plan its fan-in."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from eco_cones import Design, lef_directions  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="1.0's final netlist")
    parser.add_argument("--after", required=True, help="the ECO's final netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="registers of the ECO plan")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    before = Design(args.before, directions)
    after = Design(args.after, directions)
    old = {name: instance for name, instance in before.registers().items()}
    new = {name: instance for name, instance in after.registers().items()}

    def planned(name):
        return name in args.registers or re.sub(r"\[\d+\]$", "", name) in args.registers

    failures = []
    renamed = [name for name in old if name not in new]
    if renamed:
        failures.append("%d registers of 1.0 are missing, e.g. %s" % (len(renamed), renamed[0]))
    for name, instance in old.items():
        if name in new and new[name].name != instance.name:
            failures.append("register %s is %s, was %s" % (name, new[name].name, instance.name))
    added = sorted(name for name in new if name not in old and not name.startswith("spare_"))
    if added:
        failures.append("%d registers are new, e.g. %s" % (len(added), added[0]))

    kept = changed = 0
    differing = []
    for name, instance in sorted(old.items()):
        if name not in new:
            continue
        same = before.signature(instance.pins["D"]) == after.signature(new[name].pins["D"])
        if planned(name):
            changed += 0 if same else 1
        elif same:
            kept += 1
        else:
            differing.append(name)
    if differing:
        failures.append("%d registers outside the plan have another fan-in, e.g. %s" % (len(differing), differing[0]))

    spares = sum(1 for name in new if name.startswith("spare_"))
    print("registers of 1.0: %d; outside the plan with the same fan-in: %d; in the plan with a new fan-in: %d; "
          "spare flip-flops: %d" % (len(old), kept, changed, spares))
    for line in failures:
        print("FAIL " + line)
    if failures:
        sys.exit(1)
    print("PASS: every register of 1.0 keeps its name, and every one outside the plan its fan-in")


if __name__ == "__main__":
    main()
