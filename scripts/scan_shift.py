#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
WINDOW = 256
PERIOD_NS = 5.0


class TraceError(Exception):
    pass


def trace_chains(module, blocks):
    loads = module.loads()
    assigned = {}
    for left, right in module.assigns:
        assigned.setdefault(right, []).append(left)
    outputs = {bit for name, (direction, width) in module.ports.items() if direction == "output"
               for bit in netlist.bits_of(name, width)}
    flop_count = sum(1 for instance in module.instances if SCAN_FLOP.match(instance.cell))

    # every chain end reachable from a net through buffers, inverters and assigns
    def ends(start):
        found = []
        seen = {start: 0}
        queue = [start]
        while queue:
            net = queue.pop()
            parity = seen[net]
            if net in outputs and net.startswith("scan_out"):
                found.append(("port", net, parity))
            following = [(bit, parity) for bit in assigned.get(net, [])]
            for instance, pin in loads.get(net, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif instance.cell in blocks and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), parity))
                elif pin == "A" and BUFFER.match(instance.cell):
                    following.append((instance.pins.get("Y"), parity))
                elif pin == "A" and INVERTER.match(instance.cell):
                    following.append((instance.pins.get("Y"), parity ^ 1))
            for bit, bit_parity in following:
                if bit is None:
                    continue
                if bit in seen:
                    if seen[bit] != bit_parity:
                        raise TraceError("net %s is reached with both polarities" % bit)
                    continue
                seen[bit] = bit_parity
                queue.append(bit)
        return found

    chains = {}
    inputs = [bit for name, (direction, width) in module.ports.items()
              if direction == "input" and name == "scan_in" for bit in netlist.bits_of(name, width)]
    for scan_in in sorted(inputs, key=lambda bit: int(re.search(r"\d+", bit).group())):
        chain = {"in": scan_in, "out": None, "length": 0, "inverted": 0, "flops": 0, "error": None, "members": []}
        chains[scan_in] = chain
        net = scan_in
        visited = set()
        try:
            while True:
                found = ends(net)
                if len(found) != 1:
                    names = ", ".join(describe(end) for end in found) or "nothing"
                    raise TraceError("net %s after %d stages reaches %s" % (net, chain["length"], names))
                kind, item, parity = found[0]
                chain["inverted"] ^= parity
                if kind == "port":
                    chain["out"] = item
                    break
                if kind == "flop":
                    if item.name in visited or len(visited) > flop_count:
                        raise TraceError("the chain loops at %s" % item.name)
                    visited.add(item.name)
                    chain["members"].append(item)
                    chain["length"] += 1
                    chain["flops"] += 1
                    chain["inverted"] ^= 1
                    net = item.pins.get("QN")
                else:
                    instance, pin = item
                    inner = blocks[instance.cell][pin]
                    chain["length"] += inner["length"]
                    chain["inverted"] ^= inner["inverted"]
                    net = instance.pins.get(inner["out"])
                if net is None:
                    raise TraceError("the chain stops at an unconnected output after %d stages" % chain["length"])
        except TraceError as error:
            chain["error"] = str(error)
    return chains


# a spare flip-flop stays off the chains: its name says so, and a tie cell holds every input
def spare_flops(module):
    tied = set()
    for instance in module.instances:
        if instance.cell.startswith("TIE"):
            tied.update(instance.pins.values())
    return sum(1 for instance in module.instances
               if SCAN_FLOP.match(instance.cell) and instance.name.lstrip("\\").startswith("spare_")
               and all(instance.pins.get(pin) in tied for pin in ("CLK", "D", "SE", "SI")))


def describe(end):
    kind, item, _ = end
    if kind == "port":
        return "port " + item
    if kind == "flop":
        return "flop " + item.name
    return "%s %s" % (item[0].name, item[1])


def layout_lengths(log, block_lengths):
    # chain lengths that the layout step printed when it stitched the chains
    expected = {}
    if log is None:
        return expected
    text = Path(log).read_text()
    match = re.search(r"^scan chains: ([\d ]+)$", text, re.M)
    if match:
        for index, length in enumerate(match.group(1).split()):
            expected["scan_in[%d]" % index] = int(length)
    match = re.search(r"^scan chains on core_clk \(([^)]*)\): ([\d ]+) top flops, then two tiles each$", text, re.M)
    if match:
        if block_lengths is None:
            raise SystemExit("the top's chains pass through tiles: give the tile's layout log too")
        tiles = 2 * sum(block_lengths.values())
        for name, length in zip(match.group(1).split(", "), match.group(2).split()):
            expected[name] = int(length) + tiles
    match = re.search(r"^scan chain on reg_clk: (\d+) flops$", text, re.M)
    if match:
        expected["scan_in[8]"] = int(match.group(1))
    if not expected:
        raise SystemExit("no chain lengths found in %s" % log)
    return expected


def parse_clocks(options):
    clocks = {}
    for option in options:
        clock, bits = option.split(":")
        for part in bits.split(","):
            first, _, last = part.partition("-")
            for bit in range(int(first), int(last or first) + 1):
                clocks["scan_in[%d]" % bit] = clock
    return clocks


def bench(module, chains, clocks, resets, path):
    names = sorted(chains, key=lambda bit: int(re.search(r"\d+", bit).group()))
    index = {name: position for position, name in enumerate(names)}
    domains = {}
    for name in names:
        domains.setdefault(clocks[name], []).append(name)
    cycles = {clock: max(chains[name]["expected"] for name in members) + WINDOW
              for clock, members in domains.items()}
    depth = max(cycles.values())

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append("  localparam int CHAINS = %d;" % len(names))
    lines.append("  localparam int DEPTH = %d;" % depth)
    lines.append("  localparam int WINDOW = %d;" % WINDOW)
    lines.append("")

    # ports
    for name, (direction, width) in module.ports.items():
        vector = "" if width is None else "[%d:%d] " % width
        kind = "logic" if direction == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, vector, name))
    lines.append("")
    connections = ",\n".join("    .%s(%s)" % (name, name) for name in module.ports)
    lines.append("  %s dut (\n%s\n  );" % (module.name, connections))
    lines.append("")

    # clocks at 200 MHz, the second a quarter period late
    for offset, clock in enumerate(domains):
        lines.append("  initial begin")
        lines.append("    %s = 1'b0;" % clock)
        lines.append("    #%.3f;" % (offset * PERIOD_NS / 4))
        lines.append("    forever #%.3f %s = ~%s;" % (PERIOD_NS / 2, clock, clock))
        lines.append("  end")
        lines.append("")

    # static inputs
    lines.append("  initial begin")
    for name, (direction, width) in module.ports.items():
        if direction != "input" or name in domains:
            continue
        value = "'1" if name in ("scan_en", "scan_mode") else "'0"
        if name in resets:
            value = resets[name]
        lines.append("    %s = %s;" % (name, value))
    lines.append("  end")
    lines.append("")

    lines.append("  logic sent [CHAINS][DEPTH];")
    lines.append("  logic seen [CHAINS][DEPTH];")
    lines.append("  int done;")
    lines.append("")
    lines.append("  function automatic logic [31:0] next_state(logic [31:0] state);")
    lines.append("    state ^= state << 13;")
    lines.append("    state ^= state >> 17;")
    lines.append("    state ^= state << 5;")
    lines.append("    return state;")
    lines.append("  endfunction")
    lines.append("")

    # shift: sample the outputs and drive the inputs on the falling edge
    for clock, members in domains.items():
        lines.append("  initial begin : shift_%s" % clock)
        lines.append("    logic [31:0] state [CHAINS];")
        lines.append("    for (int chain = 0; chain < CHAINS; chain++)")
        lines.append("      state[chain] = 32'h9e3779b9 * (chain + 1);")
        lines.append("    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles[clock])
        lines.append("      @(negedge %s);" % clock)
        for name in members:
            chain = index[name]
            lines.append("      seen[%d][cycle] = %s;" % (chain, chains[name]["out_port"]))
            lines.append("      state[%d] = next_state(state[%d]);" % (chain, chain))
            lines.append("      sent[%d][cycle] = state[%d][31];" % (chain, chain))
            lines.append("      %s = state[%d][31];" % (name, chain))
        lines.append("    end")
        lines.append("    done++;")
        lines.append("  end")
        lines.append("")

    lines.append("  function automatic int mismatches(int chain, int lag, logic flip, int first, int last);")
    lines.append("    int count = 0;")
    lines.append("    for (int cycle = first; cycle < last; cycle++)")
    lines.append("      if (seen[chain][cycle] !== (sent[chain][cycle - lag] ^ flip))")
    lines.append("        count++;")
    lines.append("    return count;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  int failures;")
    lines.append("")
    lines.append("  task automatic check(int chain, string name, int length, logic inverted, int last);")
    lines.append("    int wrong;")
    lines.append("    int found;")
    lines.append("    logic found_flip;")
    lines.append("    wrong = mismatches(chain, length, inverted, length, last);")
    lines.append("    found = -1;")
    lines.append("    found_flip = 1'b0;")
    lines.append("    for (int lag = 1; lag <= last - WINDOW && found < 0; lag++)")
    lines.append("      for (int flip = 0; flip < 2 && found < 0; flip++)")
    lines.append("        if (mismatches(chain, lag, flip[0], last - WINDOW, last) == 0) begin")
    lines.append("          found = lag;")
    lines.append("          found_flip = flip[0];")
    lines.append("        end")
    lines.append("    if (wrong == 0 && found == length && found_flip == inverted)")
    lines.append("      $display(\"PASS %s: %0d stages, %s\", name, found, inverted ? \"inverted\" : \"not inverted\");")
    lines.append("    else begin")
    lines.append("      failures++;")
    lines.append("      if (found < 0)")
    lines.append("        $display(\"FAIL %s: expected %0d stages (%s), the pattern never returns, %0d of %0d bits wrong\",")
    lines.append("                 name, length, inverted ? \"inverted\" : \"not inverted\", wrong, last - length);")
    lines.append("      else")
    lines.append("        $display(\"FAIL %s: expected %0d stages (%s), found %0d (%s), %0d of %0d bits wrong\",")
    lines.append("                 name, length, inverted ? \"inverted\" : \"not inverted\", found,")
    lines.append("                 found_flip ? \"inverted\" : \"not inverted\", wrong, last - length);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    wait (done == %d);" % len(domains))
    for name in names:
        chain = chains[name]
        label = "%s -> %s (%s)" % (name, chain["out_port"], clocks[name])
        lines.append("    check(%d, \"%s\", %d, 1'b%d, %d);" % (index[name], label, chain["expected"],
                                                          chain["expected_inverted"], cycles[clocks[name]]))
    lines.append("    if (failures == 0)")
    lines.append("      $display(\"SCAN SHIFT PASS\");")
    lines.append("    else")
    lines.append("      $error(\"SCAN SHIFT FAIL: %0d chains\", failures);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("// generated by scripts/scan_shift.py\n" + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="a hardened block traced first")
    parser.add_argument("--clock", action="append", required=True, help="clock:first-last of its scan_in bits")
    parser.add_argument("--reset", action="append", default=[], help="port=inactive value")
    parser.add_argument("--layout-log")
    parser.add_argument("--block-layout-log")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        modules.update(netlist.read(path))

    report = []
    failures = 0
    blocks = {}
    block_lengths = None
    for name in arguments.block:
        chains = trace_chains(modules[name], {})
        block_lengths = {}
        expected = layout_lengths(arguments.block_layout_log, None)
        blocks[name] = {}
        for scan_in, chain in chains.items():
            if chain["error"] or chain["out"] != scan_in.replace("in", "out"):
                raise SystemExit("FAIL %s %s: %s" % (name, scan_in, chain["error"] or "ends at " + str(chain["out"])))
            if scan_in in expected and expected[scan_in] != chain["length"]:
                raise SystemExit("FAIL %s %s: traced %d stages, the layout stitched %d"
                                 % (name, scan_in, chain["length"], expected[scan_in]))
            blocks[name][scan_in] = {"length": chain["length"], "inverted": chain["inverted"],
                                     "out": scan_in.replace("in", "out")}
            block_lengths[scan_in] = chain["length"]
            report.append("block %s %s -> %s: %d flops, %s" % (name, scan_in, chain["out"], chain["length"],
                                                              "inverted" if chain["inverted"] else "not inverted"))
        flops = sum(1 for instance in modules[name].instances if SCAN_FLOP.match(instance.cell))
        if flops != sum(block_lengths.values()):
            raise SystemExit("FAIL %s: %d scan flops, of which %d on chains" % (name, flops, sum(block_lengths.values())))

    top = modules[arguments.top]
    chains = trace_chains(top, blocks)
    expected = layout_lengths(arguments.layout_log, block_lengths)
    for scan_in, chain in chains.items():
        chain["out_port"] = scan_in.replace("in", "out")
        stitched = expected.get(scan_in)
        if chain["error"]:
            failures += 1
            report.append("FAIL trace %s: %s" % (scan_in, chain["error"]))
            if stitched is None:
                raise SystemExit("\n".join(report) + "\nno chain length to simulate against for " + scan_in)
            # simulate against the layout's figure; each scan flop inverts and the layout adds only buffers
            chain["expected"] = stitched
            chain["expected_inverted"] = stitched % 2
            continue
        chain["expected"] = chain["length"]
        chain["expected_inverted"] = chain["inverted"]
        line = "trace %s -> %s: %d stages (%d own flops), %s" % (scan_in, chain["out"], chain["length"], chain["flops"],
                                                                 "inverted" if chain["inverted"] else "not inverted")
        if chain["out"] != chain["out_port"]:
            failures += 1
            report.append("FAIL " + line + ", expected to end at " + chain["out_port"])
        elif stitched is not None and stitched != chain["length"]:
            failures += 1
            report.append("FAIL %s, the layout stitched %d" % (line, stitched))
        else:
            report.append(line + ("" if stitched is None else ", as stitched"))

    # every scan flop sits on some chain, spares aside
    flops = sum(1 for instance in top.instances if SCAN_FLOP.match(instance.cell))
    spares = spare_flops(top)
    chained = sum(chain["flops"] for chain in chains.values())
    if any(chain["error"] for chain in chains.values()):
        report.append("scan flops: %d, not all chains traced" % flops)
    elif chained != flops - spares:
        failures += 1
        report.append("FAIL scan flops: %d, of which %d on chains and %d spares" % (flops, chained, spares))
    else:
        report.append("scan flops: %d, all on chains but %d spares with every input tied" % (flops, spares))

    resets = dict(option.split("=") for option in arguments.reset)
    bench(top, chains, parse_clocks(arguments.clock), resets, arguments.bench)
    report.append("trace: %d failures" % failures)
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
