#!/usr/bin/env python3
import argparse
import sys

from liberty_tables import Library

KINDS = ("setup", "hold", "recovery", "removal", "output_max", "output_min", "latency_max", "latency_min")
REQUIRED = ("setup", "hold", "output_max", "output_min", "latency_max", "latency_min")
NOT_COMPARED = {"min_pulse_width", "minimum_period"}
# the views' writer gives a recovery or removal check as a setup or hold arc
ASYNC_KINDS = {"setup": "recovery", "hold": "removal"}


def model_values(library, cell_name, slew, load):
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
             "input_net_transition": slew, "total_output_net_capacitance": load}
    values = {}
    cell = library.cell(cell_name)
    for pin in library.pins(cell):
        name = pin.args[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", name)
            if kind in NOT_COMPARED:
                continue
            if kind in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
                item = kind.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                # early times stand in the groups with an sdf_cond, late ones in those without
                item = "output_min" if "sdf_cond" in timing.attributes else "output_max"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                item = "latency_" + kind[:3]
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                raise ValueError(f"pin {name}: timing type {kind} is not compared")
            for edge, table_name in tables.items():
                tables_found = timing.find(table_name)
                if not tables_found:
                    continue
                key = (item, name, related, edge)
                if key in values:
                    raise ValueError(f"two {item} arcs for {name} {edge}")
                values[key] = library.value(tables_found[0], point)
    return values


def netlist_values(path):
    values = {}
    point = {}
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise ValueError(f"{path}:{number}: text after the end line")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "point" and len(fields) == 3:
                point[fields[1]] = float(fields[2])
            elif fields[0] in KINDS and len(fields) == 5:
                key = tuple(fields[:4])
                if key in values:
                    raise ValueError(f"{path}:{number}: {' '.join(key)} given twice")
                values[key] = float(fields[4])
            else:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not ended:
        raise ValueError(f"{path}: no end line, the run stopped early")
    if set(point) != {"slew", "load"}:
        raise ValueError(f"{path}: no operating point")
    if not values:
        raise ValueError(f"{path}: no figures")
    return point, values


def name_async_arcs(modelled, measured):
    for key in list(modelled):
        item, *rest = key
        alias = (ASYNC_KINDS.get(item), *rest)
        if alias in measured and key not in measured and alias not in modelled:
            modelled[alias] = modelled.pop(key)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, required=True, help="ps")
    parser.add_argument("--summary", help="tab-separated worst difference of each kind")
    parser.add_argument("--require", nargs="+", choices=KINDS, default=REQUIRED,
                        help="kinds that must have at least one compared arc")
    parser.add_argument("liberty")
    parser.add_argument("figures")
    options = parser.parse_args()

    try:
        point, measured = netlist_values(options.figures)
        modelled = model_values(Library(options.liberty), options.cell, point["slew"], point["load"])
        name_async_arcs(modelled, measured)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {options.corner}: cannot read: {error}")
        return 1

    failures = 0
    for key in sorted(set(measured) - set(modelled)):
        print(f"FAIL {options.corner} {' '.join(key)}: the netlist has a path, the model no arc")
        failures += 1
    for key in sorted(set(modelled) - set(measured)):
        print(f"FAIL {options.corner} {' '.join(key)}: the model has an arc, the netlist no path")
        failures += 1

    worst = {}
    for key in sorted(set(measured) & set(modelled)):
        difference = modelled[key] - measured[key]
        kind = key[0]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key, modelled[key], measured[key])
        if abs(difference) > options.limit:
            print(f"FAIL {options.corner} {' '.join(key)}: model {modelled[key]:.2f} ps, "
                  f"netlist {measured[key]:.2f} ps, {difference:+.2f} ps")
            failures += 1

    lines = []
    for kind in KINDS:
        if kind not in worst:
            if kind in options.require:
                print(f"FAIL {options.corner} {kind}: nothing compared")
                failures += 1
            continue
        difference, key, model, netlist = worst[kind]
        count = sum(1 for item in measured if item[0] == kind)
        print(f"{options.corner} {kind:12s} {count:4d} arcs, worst {difference:+7.2f} ps at {key[1]} {key[3]} "
              f"(model {model:.2f}, netlist {netlist:.2f})")
        lines.append(f"{options.corner}\t{kind}\t{count}\t{difference:.2f}\t{key[1]}\t{key[3]}\t{model:.2f}\t{netlist:.2f}")
    if options.summary:
        with open(options.summary, "w") as file:
            file.write("\n".join(lines) + "\n")

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"model check {options.corner}: {verdict}, {failures} misses, limit {options.limit:g} ps, "
          f"slew {point['slew']:g} ps, load {point['load']:g} fF")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
