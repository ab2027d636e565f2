#!/usr/bin/env python3
"""Fan-in cones of the ECO's registers in the patched netlist, written as Tcl lists for the layout ECO."""
import argparse
import hashlib
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def base_name(name):
    return SUFFIX.sub("", name.lstrip("\\"))


def is_logic(cell):
    return bool(CELL.search(cell)) and not SEQUENTIAL.match(cell)


def direction(directions, cell, pin):
    table = directions.get(cell)
    if table is None:
        raise SystemExit("no LEF for cell %s" % cell)
    bus = re.sub(r"\[\d+\]$", "", pin)
    found = table.get(pin, table.get(bus))
    if found is None:
        raise SystemExit("no direction for %s/%s" % (cell, pin))
    return found


class Design:
    def __init__(self, path, directions):
        modules = netlist.read(path)
        if len(modules) != 1:
            raise SystemExit("%s: expected one flat module, found %d" % (path, len(modules)))
        self.module = next(iter(modules.values()))
        if self.module.assigns:
            raise SystemExit("%s: assign statements are not handled" % path)
        self.driver = {}
        self.instances = {}
        for instance in self.module.instances:
            name = instance.name.lstrip("\\")
            self.instances[name] = instance
            for pin, net in instance.pins.items():
                if direction(directions, instance.cell, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit("net %s has two drivers" % net)
                    self.driver[net] = (instance, pin)
        for port, (kind, width) in self.module.ports.items():
            if kind == "input":
                for bit in netlist.bits_of(port, width):
                    self.driver[bit] = ("port", bit)
        self.directions = directions
        self.memo = {}

    def registers(self):
        return {base_name(name): instance for name, instance in self.instances.items()
                if SEQUENTIAL.match(instance.cell) and not instance.cell.startswith("ICG")}

    def boundary(self, net):
        if net.startswith("1'b"):
            return ("const", net[3:])
        source = self.driver.get(net)
        if source is None:
            raise SystemExit("net %s has no driver" % net)
        instance, pin = source
        if instance == "port":
            return ("port", pin)
        if is_logic(instance.cell):
            return None
        if SEQUENTIAL.match(instance.cell):
            return ("register", base_name(instance.name), pin)
        return ("macro", instance.name.lstrip("\\"), pin)

    def inputs(self, instance):
        return [(pin, net) for pin, net in sorted(instance.pins.items())
                if direction(self.directions, instance.cell, pin) == "INPUT"]

    def signature(self, net):
        # structure of a net's fan-in down to registers, ports and macros, without cell names
        if net in self.memo:
            return self.memo[net]
        edge = self.boundary(net)
        if edge is not None:
            text = repr(edge)
        else:
            instance, pin = self.driver[net]
            self.memo[net] = "loop"
            parts = [instance.cell, pin] + ["%s=%s" % (p, self.signature(n)) for p, n in self.inputs(instance)]
            text = hashlib.sha1(" ".join(parts).encode()).hexdigest()
        self.memo[net] = text
        return text

    def cone(self, nets):
        cells = {}
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.boundary(net) is not None:
                continue
            instance, _ = self.driver[net]
            name = instance.name.lstrip("\\")
            if name in cells:
                continue
            cells[name] = instance
            stack.extend(n for _, n in self.inputs(instance))
        return cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="1.0's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="registers of the ECO plan, by RTL name; a bus name takes every bit")
    parser.add_argument("--tcl", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old = Design(args.old, directions)
    new = Design(args.new, directions)
    old_registers = old.registers()
    new_registers = new.registers()

    # registers whose synthesized fan-in differs between the releases
    differing = []
    for name, instance in sorted(new_registers.items()):
        if name not in old_registers:
            raise SystemExit("register %s is new; the ECO adds no register" % name)
        if new.signature(instance.pins["D"]) != old.signature(old_registers[name].pins["D"]):
            differing.append(name)
    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        raise SystemExit("registers gone from the patched netlist: %s" % " ".join(missing[:20]))

    planned = []
    for name in sorted(new_registers):
        bus = re.sub(r"\[\d+\]$", "", name)
        if name in args.registers or bus in args.registers:
            planned.append(name)
    unmatched = [pattern for pattern in args.registers
                 if not any(name == pattern or re.sub(r"\[\d+\]$", "", name) == pattern for name in planned)]
    if unmatched:
        raise SystemExit("plan names no register of the netlist: %s" % " ".join(unmatched))
    unplanned = sorted(set(differing) - set(planned))

    cells = new.cone([new_registers[name].pins["D"] for name in planned])
    internal = set()
    for instance in cells.values():
        for pin, net in instance.pins.items():
            if direction(directions, instance.cell, pin) == "OUTPUT":
                internal.add(net)

    def endpoint(net):
        if net in internal:
            return "net " + tcl_word("eco_" + net.lstrip("\\"))
        return " ".join(tcl_word(part) for part in new.boundary(net))

    lines = ["# written by scripts/eco_cones.py from %s" % args.new, "set eco_cells {"]
    for name, instance in sorted(cells.items()):
        pins = " ".join("{%s %s}" % (tcl_word(pin), endpoint(net)) for pin, net in sorted(instance.pins.items())
                        if net is not None)
        lines.append("  {%s %s {%s}}" % (tcl_word("eco_" + name), instance.cell, pins))
    lines.append("}")
    lines.append("set eco_registers {")
    for name in planned:
        lines.append("  {%s {%s}}" % (tcl_word(name), endpoint(new_registers[name].pins["D"])))
    lines.append("}")
    args.tcl.write_text("\n".join(lines) + "\n")

    report = [
        "registers in the patched netlist: %d" % len(new_registers),
        "registers whose synthesized fan-in differs from 1.0's: %d" % len(differing),
        "registers in the ECO plan: %d" % len(planned),
        "differing registers outside the plan: %d (synthesis restructures them, and the ECO keeps 1.0's)"
        % len(unplanned),
    ]
    report += ["planned registers with the same fan-in as 1.0: %d" % len(set(planned) - set(differing))]
    report += ["  " + name for name in sorted(set(planned) - set(differing))]
    report += ["cells in the planned cones: %d" % len(cells)]
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
