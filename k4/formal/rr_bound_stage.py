#!/usr/bin/env python3
"""Proof of the derivative's grant bound: a tile with a beat waiting is granted after at most 15 grants to others,
counted at the tiles, behind the wing stages' handshake registers.

The script derives a copy of collect from the derivative's collect.sv (make k4-sources) in which each tile's capture clock gate becomes the
enable that it latches and the round robin's last pick and choice are ports, and proves the bound of rr_bound_stage_top.sv by k-induction
with SymbiYosys. The same set-up with a fixed-priority choice in place of the round robin must end in a
counterexample of a bounded check. It passes only when both verdicts are as expected.
"""
import argparse
import pathlib
import re
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "tb" / "formal"))
import sby_job  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
DERIVED = ROOT / "build" / "catshark_k4" / "src" / "rtl"
COLLECT = DERIVED / "collect.sv"
ROUND_ROBIN = DERIVED / "issue_round_robin.sv"
PACKAGE = DERIVED / "catshark_pkg.sv"
WRAPPER = pathlib.Path(__file__).resolve().parent / "rr_bound_stage_top.sv"

PORT_END = "  output logic [EXP_WIDTH-1:0]        beat_exponent\n);"
PORT_LAST = """  output logic [EXP_WIDTH-1:0]        beat_exponent,
  output logic [TILE_BITS-1:0]        state_last_pick,
  output logic                        state_start_new,
  output logic [TILE_BITS-1:0]        state_pick
);"""

CAPTURE = """    always_ff @(posedge capture_clk[t]) begin
      beat <= res_data[RES_WIDTH*t +: RES_WIDTH];
    end"""

# the gate latches its enable while the clock is low, so the register loads as one with that enable
CAPTURE_ENABLE = """    always_ff @(posedge core_clk) begin
      if (ready_returning[t] | rst) begin
        beat <= res_data[RES_WIDTH*t +: RES_WIDTH];
      end
    end"""

CHOICE = "  assign pick = |above ? first_above : first_any;"

# the bad input: the lowest requesting tile always wins
BAD = {
    "fixed": (CHOICE, "  assign pick = first_any;"),
}


def replace_once(text, old, new, what, source):
    if text.count(old) != 1:
        sys.exit(f"rr_bound: {what} not found once in {source.name}; the proof no longer matches the RTL")
    return text.replace(old, new)


def collect(arbiter):
    """collect under the name collect_formal, its capture gates replaced by enables, the round robin's state and choice ports."""
    text = COLLECT.read_text()
    text = replace_once(text, "module collect\n", "module collect_formal\n", "module name", COLLECT)
    text = replace_once(text, PORT_END, PORT_LAST, "port list", COLLECT)
    gate = re.search(r"    clock_gate u_capture_gate \(.*?\);\n", text, re.S)
    if not gate:
        sys.exit(f"rr_bound: capture gate not found in {COLLECT.name}")
    text = text[:gate.start()] + text[gate.end():]
    text = replace_once(text, CAPTURE, CAPTURE_ENABLE, "capture register", COLLECT)
    text = replace_once(text, "  issue_round_robin #(", f"  {arbiter} #(", "round robin", COLLECT)
    text = re.sub(r"`ifndef SYNTHESIS.*?`endif\n", "", text, flags=re.S)
    return replace_once(text, "endmodule", "  assign state_last_pick = last_pick;\n  assign state_start_new = start_new;\n  assign state_pick = pick;\n\nendmodule", "end of module",
                        COLLECT)


def bad_arbiter(name):
    old, new = BAD[name]
    text = ROUND_ROBIN.read_text()
    text = replace_once(text, "module issue_round_robin", f"module issue_round_robin_{name}", "module name",
                        ROUND_ROBIN)
    return replace_once(text, old, new, f"line changed by {name}", ROUND_ROBIN)


def job(folder, arbiter, mode, depth, bound_only):
    folder.mkdir(parents=True)
    (folder / "collect_formal.sv").write_text(collect(arbiter))
    for name in BAD:
        (folder / f"issue_round_robin_{name}.sv").write_text(bad_arbiter(name))
    shutil.copy(ROUND_ROBIN, folder / "issue_round_robin.sv")
    shutil.copy(WRAPPER, folder / "rr_bound_stage_top.sv")
    files = ["issue_round_robin.sv", *(f"issue_round_robin_{name}.sv" for name in BAD), "collect_formal.sv",
             "rr_bound_stage_top.sv"]
    return sby_job.run(folder, "rr_bound_stage_top", mode, depth, PACKAGE, files,
                       " -D BOUND_ONLY" if bound_only else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "formal" / "rr_bound_stage")
    parser.add_argument("--depth", type=int, default=8, help="k of the induction")
    parser.add_argument("--bad-depth", type=int, default=72, help="steps of the bad input's bounded check; the fixed priority first breaks the bound at step 65")
    args = parser.parse_args()
    if args.out.exists():
        shutil.rmtree(args.out)
    rtl = job(args.out / "rtl", "issue_round_robin", "prove", args.depth, False)
    bad = {name: job(args.out / name, f"issue_round_robin_{name}", "bmc", args.bad_depth, True) for name in BAD}
    print(f"round robin of the RTL, k-induction: {rtl} (PASS wanted)")
    print(f"fixed priority, bounded check: {bad['fixed']} (FAIL wanted)")
    ok = rtl == "PASS" and all(verdict == "FAIL" for verdict in bad.values())
    print("GRANT BOUND PROOF PASS" if ok else "GRANT BOUND PROOF FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
