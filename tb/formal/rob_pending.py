#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys

import sby_job

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl" / "reorder_buffer.sv"
PACKAGE = ROOT / "rtl" / "catshark_pkg.sv"
WRAPPER = pathlib.Path(__file__).resolve().parent / "rob_pending_top.sv"

QUEUE_WRITE = """      if (!pending[0] || (write_go && !pending[1])) begin
        pending_slot[0] <= word_slot;
        pending_data[0] <= word_data;
      end else begin
        pending_slot[1] <= word_slot;
        pending_data[1] <= word_data;
      end"""

VARIANTS = {
    # the sign-off's drawn mutant: the else branch's write of pending_slot takes word_valid alone as its enable
    "drawn": """      if (!pending[0] || (write_go && !pending[1])) begin
        pending_slot[0] <= word_slot;
        pending_data[0] <= word_data;
      end else begin
        pending_data[1] <= word_data;
      end
      pending_slot[1] <= word_slot;""",
    "condition": """      if (1'b1) begin
        pending_slot[0] <= word_slot;
        pending_data[0] <= word_data;
      end else begin
        pending_slot[1] <= word_slot;
        pending_data[1] <= word_data;
      end""",
}

PORTS = """  output logic                  rob_pop,
  output logic [1:0]            sram_enable,
  output logic [1:0]            sram_write,
  output logic [15:0]           sram_address,
  output logic [95:0]           sram_wdata,
  input  logic [191:0]          sram_rdata,
  output logic [926:0]          state_kept,
  output logic [1:0]            state_pending,
  output logic [104:0]          state_entry_0,
  output logic [104:0]          state_entry_1
);"""

# the macros ignore the address while disabled and the data while not writing
PINS = """  assign sram_enable = bank_enable;
  assign sram_write = bank_write;
  assign sram_address = {address[1] & {8{bank_enable[1]}}, address[0] & {8{bank_enable[0]}}};
  assign sram_wdata = pending_data[0] & {96{|bank_write}};
  assign read_data[0] = sram_rdata[95:0];
  assign read_data[1] = sram_rdata[191:96];

"""

STATE = """  assign state_kept = {written, head, head_plus, head_ready, read_bank, reading, stored, queue_read,
                       queue_write, llr_valid_raw, rob_pop, queue[0], queue[1], queue[2], llr_data, pending};
  assign state_pending = pending;
  assign state_entry_0 = {pending_slot[0], pending_data[0]};
  assign state_entry_1 = {pending_slot[1], pending_data[1]};

endmodule
"""

PIN_GATE = """  always_ff @(posedge pin_clk) begin
    llr_data <= queue_out;
  end"""

# the gate latches its enable while the clock is low, so the register loads as one with that enable
PIN_ENABLE = """  always_ff @(posedge core_clk) begin
    if ((load && from_queue) | rst) begin
      llr_data <= queue_out;
    end
  end"""


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"rob_pending: {what} not found once in {RTL.name}; the proof no longer matches the RTL")
    return text.replace(old, new)


def buffer(name, queue_write):
    """The buffer under a new module name, its SRAMs and pin gate replaced by ports and an enable."""
    text = RTL.read_text()
    text = replace_once(text, "module reorder_buffer", f"module {name}", "module name")
    text = replace_once(text, "  output logic                  rob_pop\n);", PORTS, "port list")
    start, end = text.find("  sram_256x64 u_rob_ram_lo_0 ("), text.find("  // output queue.")
    if start < 0 or end < start:
        sys.exit(f"rob_pending: SRAM instances not found in {RTL.name}")
    text = text[:start] + PINS + text[end:]
    gate = re.search(r"  clock_gate u_pin_gate \(.*?\);\n", text, re.S)
    if not gate:
        sys.exit(f"rob_pending: pin gate not found in {RTL.name}")
    text = text[:gate.start()] + text[gate.end():]
    text = replace_once(text, PIN_GATE, PIN_ENABLE, "pin register")
    text = replace_once(text, QUEUE_WRITE, queue_write, "write-queue entry choice")
    text = re.sub(r"`ifndef SYNTHESIS.*?`endif\n", "", text, flags=re.S)
    return replace_once(text, "endmodule", STATE, "end of module")


def job(folder, name, mode, depth, strengthen):
    folder.mkdir(parents=True)
    (folder / "rob_gold.sv").write_text(buffer("rob_gold", QUEUE_WRITE))
    (folder / "rob_mutant.sv").write_text(buffer("rob_mutant", VARIANTS[name]))
    shutil.copy(WRAPPER, folder / "rob_pending_top.sv")
    return sby_job.run(folder, "rob_pending_top", mode, depth, PACKAGE,
                       ["rob_gold.sv", "rob_mutant.sv", "rob_pending_top.sv"],
                       "" if strengthen else " -D PORTS_ONLY", timeout=1800)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "formal" / "rob_pending")
    args = parser.parse_args()
    if args.out.exists():
        shutil.rmtree(args.out)
    drawn = job(args.out / "drawn", "drawn", "prove", 3, True)
    condition = job(args.out / "condition", "condition", "bmc", 12, False)
    print(f"drawn mutant, k-induction: {drawn} (PASS wanted)")
    print(f"every word to entry 0, bounded check: {condition} (FAIL wanted)")
    ok = drawn == "PASS" and condition == "FAIL"
    print("ROB PROOF PASS" if ok else "ROB PROOF FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
