#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

CELL_NAME = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+\\?\S+\s*\((\s*\))?")
TOKEN = re.compile(r"\s*(\(|\)|!|\*|\+|\^|&|\||[A-Za-z_][A-Za-z0-9_]*|[01])")


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def groups(text, kind):
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        end = block_end(text, match.end() - 1)
        yield match.group(1).strip().strip('"'), text[match.end():end - 1]


def own_text(body):
    # attributes of this group alone, without those of nested groups
    flat = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            flat.append(char)
    return "".join(flat)


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, own_text(body))
    return match.group(1).strip() if match else None


def expression(text):
    # liberty operators to verilog; anything unexpected stops the generator
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError("unparsed function %r" % text)
        tokens.append(match.group(1))
        position = match.end()
    mapped = {"!": "~", "*": "&", "+": "|", "^": "^", "&": "&", "|": "|", "(": "(", ")": ")",
              "0": "1'b0", "1": "1'b1"}
    return " ".join(mapped.get(token, token) for token in tokens)


def cell_model(name, body):
    pins = []
    for pin_name, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin_name, direction, attribute(pin_body, "function"), attribute(pin_body, "state_function")))

    lines = ["module %s (" % name]
    lines.append(",\n".join("  %s %s" % (direction, pin) for pin, direction, _, _ in pins))
    lines.append(");")

    gate = attribute(body, "clock_gating_integrated_cell")
    flops = list(groups(body, "ff"))
    latches = list(groups(body, "latch"))
    if latches:
        raise ValueError("%s: latch cells are not modelled" % name)

    if gate:
        if gate != "latch_posedge_precontrol":
            raise ValueError("%s: clock gate %s is not modelled" % (name, gate))
        inputs = [pin for pin, direction, _, _ in pins if direction == "input" and pin != "CLK"]
        lines.append("  reg IQ;")
        lines.append("  always @(*)")
        lines.append("    if (!CLK)")
        lines.append("      IQ = %s;" % " | ".join(inputs))

    for state, flop_body in flops:
        state_name, inverse_name = [part.strip() for part in state.split(",")]
        clocked_on = attribute(flop_body, "clocked_on")
        next_state = attribute(flop_body, "next_state")
        clear = attribute(flop_body, "clear")
        preset = attribute(flop_body, "preset")
        both = attribute(flop_body, "clear_preset_var1")
        lines.append("  reg %s;" % state_name)
        lines.append("  wire %s = ~%s;" % (inverse_name, state_name))
        events = ["posedge (%s)" % expression(clocked_on)]
        branches = []
        if clear and preset:
            if both not in ("L", "H"):
                raise ValueError("%s: clear and preset together give %s" % (name, both))
            first = ("clear", clear, "1'b0") if both == "L" else ("preset", preset, "1'b1")
            second = ("preset", preset, "1'b1") if both == "L" else ("clear", clear, "1'b0")
            branches = [first, second]
        elif clear:
            branches = [("clear", clear, "1'b0")]
        elif preset:
            branches = [("preset", preset, "1'b1")]
        for kind, condition, _ in branches:
            lines.append("  wire %s_%s = %s;" % (state_name, kind, expression(condition)))
            events.append("posedge %s_%s" % (state_name, kind))
        lines.append("  always @(%s)" % " or ".join(events))
        keyword = "if"
        for kind, _, value in branches:
            lines.append("    %s (%s_%s)" % (keyword, state_name, kind))
            lines.append("      %s <= %s;" % (state_name, value))
            keyword = "else if"
        if branches:
            lines.append("    else")
            lines.append("      %s <= %s;" % (state_name, expression(next_state)))
        else:
            lines.append("    %s <= %s;" % (state_name, expression(next_state)))

    for pin, direction, function, state_function in pins:
        if direction != "output":
            continue
        function = function or state_function
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(function)))

    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("netlists", nargs="+", type=Path)
    arguments = parser.parse_args()

    wanted = set()
    connected = set()
    for netlist in arguments.netlists:
        for name, empty in CELL_NAME.findall(netlist.read_text()):
            wanted.add(name)
            if not empty:
                connected.add(name)

    models = {}
    for liberty in arguments.liberty:
        text = read_text(liberty)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in models:
                end = block_end(text, match.end() - 1)
                models[name] = cell_model(name, text[match.end():end - 1])

    # fill, decap and tap cells have no liberty and no pins in the netlist
    for name in sorted(wanted - connected - set(models)):
        models[name] = "module %s ();\nendmodule\n" % name

    missing = sorted(wanted - set(models))
    if missing:
        sys.exit("no liberty cell for: " + " ".join(missing))

    with open(arguments.output, "w") as handle:
        handle.write("// generated by scripts/cell_models.py from the kit's Liberty; not for the repository\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(models):
            handle.write(models[name])
    print("%d cell models written to %s" % (len(models), arguments.output))


if __name__ == "__main__":
    main()
