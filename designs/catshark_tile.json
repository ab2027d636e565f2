{
  "top": "catshark_tile",
  "files": [
    "rtl/catshark_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_enumerator.sv",
    "rtl/tile_labels.sv",
    "rtl/tile_minimum.sv",
    "rtl/tile_operands.sv",
    "rtl/tile_result.sv",
    "rtl/tile_slice.sv",
    "rtl/catshark_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.67817, "target_ns": 0.67817}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/catshark_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
