#!/usr/bin/env python3
"""Proof of the derivative's grant bound: a tile with a beat waiting is granted after at most 15 grants to others,
counted at the tiles, behind the wing stages' handshake registers.

The released proof (tb/formal/rr_bound.py) runs on the derivative's collect (make k4-sources), whose capture
enable is the ready that returns from the stage, with the wrapper of this folder, which models the stage's
handshake registers. Its fixed-priority bad input first breaks the bound at step 65.
"""
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "tb" / "formal"))
import rr_bound  # noqa: E402

DERIVED = ROOT / "build" / "catshark_k4" / "src" / "rtl"
rr_bound.COLLECT = DERIVED / "collect.sv"
rr_bound.ROUND_ROBIN = DERIVED / "issue_round_robin.sv"
rr_bound.PACKAGE = DERIVED / "catshark_pkg.sv"
rr_bound.WRAPPER = HERE / "rr_bound_stage_top.sv"
rr_bound.CAPTURE_ENABLE = rr_bound.CAPTURE_ENABLE.replace("res_ready[t] | rst", "ready_returning[t] | rst")

if __name__ == "__main__":
    rr_bound.main()
