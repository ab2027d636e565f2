#!/usr/bin/env python3
import argparse
from pathlib import Path

CORE_PERIOD_NS = 0.67817
REG_PERIOD_NS = 4.069
RESET_REG_CYCLES = 8
CHECK_REG_CYCLES = 300

# the tile's rst is the top's core reset pipelined; at the shortest top reset it is high for
# 8 reg_clk periods of core_clk (48.0), one fewer where the phases fall badly
TILE_RESET_CYCLES = int(RESET_REG_CYCLES * REG_PERIOD_NS / CORE_PERIOD_NS) - 1
CHECK_CORE_CYCLES = 400

LEVELS = {
    "top": {
        "module": "catshark",
        "clocks": {"core_clk": CORE_PERIOD_NS, "reg_clk": REG_PERIOD_NS},
        "watched": {"core_clk": ["chan_ready", "elem_ready", "llr_valid"],
                    "reg_clk": ["chain_out_req", "chain_ret_out_ack"]},
        "resets": ["core_rst_n", "reg_rst_n"],
        "quiet": ["chan_valid", "elem_valid", "chain_in_req", "chain_ret_in_ack", "scan_en", "scan_mode", "scan_in"],
        "ready": ("llr_ready", "core_clk"),
    },
    "tile": {
        "module": "catshark_tile",
        "clocks": {"core_clk": CORE_PERIOD_NS},
        "watched": {"core_clk": ["res_valid"]},
        "resets": ["rst"],
        "quiet": ["op_valid", "scan_en", "scan_mode", "scan_in"],
        "ready": ("res_ready", "core_clk"),
    },
}

PORTS = {
    "top": """
  logic core_clk, reg_clk, core_rst_n, reg_rst_n;
  logic chan_valid, chan_carrier, chan_slot;
  logic [255:0] chan_data;
  logic [8:0] chan_block;
  logic elem_valid, elem_carrier, elem_slot, elem_first;
  logic [127:0] elem_data;
  logic [8:0] elem_block;
  logic [3:0] elem_mod;
  logic llr_ready;
  logic chain_in_req, chain_in_write, chain_ret_in_ack;
  logic [15:0] chain_in_addr;
  logic [31:0] chain_in_wdata, chain_ret_in_rdata;
  logic scan_en, scan_mode;
  logic [8:0] scan_in;
  wire chan_ready, elem_ready, llr_valid, chain_out_req, chain_out_write, chain_ret_out_ack;
  wire [95:0] llr_data;
  wire [15:0] chain_out_addr;
  wire [31:0] chain_out_wdata, chain_ret_out_rdata;
  wire [8:0] scan_out;

  {module} dut (.*);
""",
    "tile": """
  logic core_clk, rst, scan_en, scan_mode, op_valid, res_ready;
  logic [1:0] scan_in;
  logic [129:0] op_data;
  wire [1:0] scan_out;
  wire res_valid;
  wire [80:0] res_data;

  {module} dut (.*);
""",
}

DATA = {
    "top": ["chan_data", "chan_carrier", "chan_slot", "chan_block", "elem_data", "elem_carrier", "elem_slot",
            "elem_block", "elem_mod", "elem_first", "chain_in_write", "chain_in_addr", "chain_in_wdata",
            "chain_ret_in_rdata"],
    "tile": ["op_data"],
}


def bench(level, module):
    setting = LEVELS[level]
    lines = ["`timescale 1ns/1fs", "module xcheck_tb;", PORTS[level].format(module=module or setting["module"])]

    # clocks, the reg_clk edges clear of the core_clk edges
    for offset, (clock, period) in enumerate(setting["clocks"].items()):
        lines.append("  initial begin")
        lines.append("    %s = 1'b0;" % clock)
        lines.append("    #%.5f;" % (0.11 * offset))
        lines.append("    forever #%.5f %s = ~%s;" % (period / 2, clock, clock))
        lines.append("  end")
        lines.append("")

    # inputs: handshakes idle, data unknown, as the port rules allow while valid is low
    lines.append("  initial begin")
    for name in setting["quiet"]:
        lines.append("    %s = '0;" % name)
    for name in DATA[level]:
        lines.append("    %s = 'x;" % name)
    ready, ready_clock = setting["ready"]
    lines.append("    %s = 1'b0;" % ready)
    lines.append("  end")
    lines.append("")

    lines.append("  realtime reset_start;")
    lines.append("  realtime reset_end;")
    lines.append("  bit checking;")
    lines.append("  int failures;")
    lines.append("")

    # reset: released first, then asserted between edges for its shortest length
    lines.append("  initial begin")
    if level == "top":
        for name in setting["resets"]:
            lines.append("    %s = 1'b1;" % name)
        lines.append("    #(2 * %.5f + 0.3);" % REG_PERIOD_NS)
        lines.append("    reset_start = $realtime;")
        for name in setting["resets"]:
            lines.append("    %s = 1'b0;" % name)
        lines.append("    #(%d * %.5f);" % (RESET_REG_CYCLES, REG_PERIOD_NS))
        for name in setting["resets"]:
            lines.append("    %s = 1'b1;" % name)
    else:
        lines.append("    rst = 1'b0;")
        lines.append("    repeat (3) @(negedge core_clk);")
        lines.append("    reset_start = $realtime;")
        lines.append("    rst = 1'b1;")
        lines.append("    repeat (%d) @(negedge core_clk);" % TILE_RESET_CYCLES)
        lines.append("    rst = 1'b0;")
    lines.append("    reset_end = $realtime;")
    lines.append("    checking = 1'b1;")
    lines.append("  end")
    lines.append("")

    # ready low for the first half of the check, so that a flag without reset is not cleared by a
    # transfer, then a pseudo-random pattern
    cycles = CHECK_REG_CYCLES if level == "top" else CHECK_CORE_CYCLES
    span = "%d * %.5f" % (cycles, REG_PERIOD_NS if level == "top" else CORE_PERIOD_NS)
    lines.append("  initial begin")
    lines.append("    logic [15:0] pattern;")
    lines.append("    pattern = 16'hace1;")
    lines.append("    wait (checking);")
    lines.append("    #((%s) / 2);" % span)
    lines.append("    forever begin")
    lines.append("      @(negedge %s);" % ready_clock)
    lines.append("      pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};")
    lines.append("      %s = pattern[0];" % ready)
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    # first known sample of each output after the reset pin acted, and every sample after reset
    for clock, outputs in setting["watched"].items():
        for name in outputs:
            lines.append("  realtime %s_known;" % name)
            lines.append("  int %s_unknown;" % name)
            lines.append("  always @(negedge %s) begin" % clock)
            lines.append("    if ($isunknown(%s))" % name)
            lines.append("      %s_known = 0.0;" % name)
            lines.append("    else if (%s_known == 0.0 && reset_start > 0.0)" % name)
            lines.append("      %s_known = $realtime;" % name)
            lines.append("    if (checking && $isunknown(%s)) begin" % name)
            lines.append("      if (%s_unknown == 0)" % name)
            lines.append("        $display(\"FAIL %s is %%b at %%0.3f ns, %%0.3f ns after the reset ended\", %s, $realtime, "
                         "$realtime - reset_end);" % (name, name))
            lines.append("      %s_unknown++;" % name)
            lines.append("    end")
            lines.append("  end")
            lines.append("")

    lines.append("  initial begin")
    lines.append("    wait (checking);")
    lines.append("    #(%s);" % span)
    for clock, outputs in setting["watched"].items():
        for name in outputs:
            lines.append("    if (%s_unknown != 0) begin" % name)
            lines.append("      failures++;")
            lines.append("      $display(\"FAIL %s: unknown in %%0d %s samples after the reset\", %s_unknown);"
                         % (name, clock, name))
            lines.append("    end else")
            lines.append("      $display(\"PASS %s: known from %%0.3f ns after the reset started, value %%b at the end\", "
                         "%s_known - reset_start, %s);" % (name, name, name))
    lines.append("    $display(\"checked %%0.1f ns from the end of reset (%d %s cycles)\", $realtime - reset_end);"
                 % (cycles, "reg_clk" if level == "top" else "core_clk"))
    lines.append("    if (failures == 0)")
    lines.append("      $display(\"XCHECK PASS\");")
    lines.append("    else")
    lines.append("      $error(\"XCHECK FAIL: %0d outputs\", failures);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "// generated by scripts/xcheck.py\n" + "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("bench")
    parser.add_argument("--module", help="the level's module, when it is not release 1.0's")
    arguments = parser.parse_args()
    Path(arguments.bench).write_text(bench(arguments.level, arguments.module))


if __name__ == "__main__":
    main()
