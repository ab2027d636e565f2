#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import scan_shift  # noqa: E402


def set_pin(text, instance, pin, net):
    start = re.search(re.escape(instance.cell) + r"\s+" + re.escape(instance.name) + r"\s*\(", text)
    if not start:
        raise SystemExit("instance %s not found" % instance.name)
    end = text.index(");", start.end())
    statement = text[start.end():end]
    changed, count = re.subn(r"\.%s\(([^()]*)\)" % pin, ".%s(%s)" % (pin, net), statement)
    if count != 1:
        raise SystemExit("pin %s of %s not found" % (pin, instance.name))
    return text[:start.end()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", required=True, help="scan_in bit of the chain")
    parser.add_argument("--kind", choices=["cut", "bypass"], required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    module = netlist.read(arguments.netlist)[arguments.top]
    chains = scan_shift.trace_chains(module, {})
    members = chains[arguments.chain]["members"]
    if not members:
        raise SystemExit("no own flops on %s" % arguments.chain)
    middle = members[len(members) // 2]
    text = Path(arguments.netlist).read_text()

    # cut: the middle flop's scan input is left open; bypass: its successor takes the same scan input,
    # so the middle flop drops out of the chain
    if arguments.kind == "cut":
        text = set_pin(text, middle, "SI", "")
        print("%s: scan input of %s left open" % (arguments.chain, middle.name))
    else:
        following = members[len(members) // 2 + 1]
        text = set_pin(text, following, "SI", middle.pins["SI"])
        print("%s: %s bypassed, %s takes its scan input" % (arguments.chain, middle.name, following.name))
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
