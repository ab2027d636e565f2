#!/usr/bin/env python3
"""Cell counts of the top: synthesis by unit, and the cells that placement adds by net class."""
import argparse
import collections
import pathlib
import re
import sys

MACROS = ("catshark_tile", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def unit_of(name, depth):
    parts = name.lstrip("\\").split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else ".".join(parts[:-1]) or "(top)"


def synth_cells(path):
    cells = {}
    pattern = re.compile(r"^\s+(\w+_ASAP7_75t_\w+|" + "|".join(MACROS) + r")\s+(\\\S+|\w+)\s*\(", re.M)
    for master, name in pattern.findall(pathlib.Path(path).read_text()):
        cells[name.lstrip("\\")] = master
    if not cells:
        raise ValueError(f"no cell instances read from {path}")
    return cells


def def_design(path):
    text = pathlib.Path(path).read_text()
    try:
        components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
        nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    except ValueError:
        raise ValueError(f"{path} has no COMPONENTS or NETS section")
    masters = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
        masters[name.replace("\\", "")] = master
    connections = []
    for block in nets.split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            continue
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
        connections.append((head.group(1), pins))
    if not masters or not connections:
        raise ValueError(f"no components or nets read from {path}")
    return masters, connections


OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def is_output(inst, pin, masters):
    if inst == "PIN":
        return False
    master = masters.get(inst, "")
    if master == "catshark_tile":
        return pin.startswith(("res_valid", "res_data", "scan_out"))
    if master in MACROS:
        return pin.startswith("rd_out")
    return pin in OUTPUTS


def pin_class(inst, pin, masters):
    if inst == "PIN":
        return "block ports"
    master = masters.get(inst, "")
    if master == "catshark_tile":
        if pin.startswith(("op_data", "op_valid")):
            return "tile operand bus"
        if pin.startswith(("res_data", "res_valid", "res_ready")):
            return "tile result bus"
        return "tile scan, reset and clock"
    if master in MACROS:
        return "SRAM pins"
    return None


CLASS_ORDER = ["tile operand bus", "tile result bus", "tile scan, reset and clock", "SRAM pins", "block ports", "other"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth")
    parser.add_argument("placed")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--instances", help="file for the class of each added cell, a line each")
    args = parser.parse_args()

    synth = synth_cells(args.synth)
    masters, connections = def_design(args.placed)
    added = {name for name, master in masters.items()
             if name not in synth and master not in MACROS and not master.startswith(PHYSICAL)}

    # synthesis names registers and clock gates by their unit and the logic by number; a numbered
    # cell goes to the unit of the named cells that it drives, through placement's buffers
    drivers = {}
    sinks = collections.defaultdict(list)
    for net, pins in connections:
        for inst, pin in pins:
            if is_output(inst, pin, masters):
                drivers.setdefault(inst, []).append(net)
            else:
                sinks[net].append((inst, pin))
    units = collections.Counter()
    unplaced = 0
    for name, master in synth.items():
        if master in MACROS:
            continue
        if "." in name:
            units[unit_of(name, args.depth)] += 1
            continue
        if name not in masters:
            units["(rewritten by placement)"] += 1
            continue
        found = collections.Counter()
        frontier = list(drivers.get(name, []))
        seen = set(frontier)
        while frontier and not found:
            following = []
            for net in frontier:
                for inst, pin in sinks[net]:
                    if inst == "PIN":
                        found["(block ports)"] += 1
                    elif masters.get(inst) == "catshark_tile":
                        found["(tile inputs)"] += 1
                    elif masters.get(inst) in MACROS:
                        found["(SRAM inputs)"] += 1
                    elif inst in added or "." not in inst:
                        for out in drivers.get(inst, []):
                            if out not in seen:
                                seen.add(out)
                                following.append(out)
                    else:
                        found[unit_of(inst, args.depth)] += 1
            frontier = following
        if found:
            units[found.most_common(1)[0][0]] += 1
        else:
            unplaced += 1
            units["(drives no named cell)"] += 1
    print(f"synthesis: {sum(units.values())} standard cells and {sum(1 for m in synth.values() if m in MACROS)} macros")
    for unit, count in units.most_common():
        print(f"unit\t{unit}\t{count}")

    print(f"placement: {len(masters)} instances, {len(added)} added to the synthesized netlist")

    # nets joined through added cells form one tree; its pins on other cells say what it serves
    parent = {}

    def find(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    cell_nets = collections.defaultdict(list)
    for net, pins in connections:
        find(net)
        for inst, pin in pins:
            if inst in added:
                cell_nets[inst].append(net)
    for inst, nets in cell_nets.items():
        for net in nets[1:]:
            parent[find(net)] = find(nets[0])
    tree_classes = collections.defaultdict(set)
    for net, pins in connections:
        for inst, pin in pins:
            kind = pin_class(inst, pin, masters)
            if kind:
                tree_classes[find(net)].add(kind)

    table = collections.defaultdict(collections.Counter)
    listing = []
    for inst in sorted(added):
        nets = cell_nets.get(inst)
        if not nets:
            print(f"FAIL: added cell {inst} is on no net")
            return 1
        kinds = tree_classes.get(find(nets[0]), set())
        kind = next((k for k in CLASS_ORDER if k in kinds), "other")
        cause = re.sub(r"\d+$", "", inst) or inst
        table[kind][cause] += 1
        listing.append(f"{kind}\t{inst}\n")
    if args.instances:
        pathlib.Path(args.instances).write_text("".join(listing))
    for kind in CLASS_ORDER:
        if table[kind]:
            causes = ", ".join(f"{cause} {count}" for cause, count in table[kind].most_common())
            print(f"added\t{kind}\t{sum(table[kind].values())}\t{causes}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
