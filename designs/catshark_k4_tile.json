{
  "top": "catshark_k4_tile",
  "files": [
    "build/catshark_k4/src/rtl/catshark_pkg.sv",
    "build/catshark_k4/src/rtl/clock_gate.sv",
    "build/catshark_k4/src/rtl/tile_enumerator.sv",
    "build/catshark_k4/src/rtl/tile_labels.sv",
    "build/catshark_k4/src/rtl/tile_minimum.sv",
    "build/catshark_k4/src/rtl/tile_operands.sv",
    "build/catshark_k4/src/rtl/tile_result.sv",
    "build/catshark_k4/src/rtl/tile_slice.sv",
    "build/catshark_k4/src/rtl/catshark_k4_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.67817,
      "target_ns": 0.67817
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "catshark_tb",
    "files": [
      "build/catshark_k4/src/rtl/catshark_pkg.sv",
      "build/catshark_k4/src/rtl/back_end.sv",
      "build/catshark_k4/src/rtl/catshark_k4.sv",
      "build/catshark_k4/src/rtl/chan_store.sv",
      "build/catshark_k4/src/rtl/collect.sv",
      "build/catshark_k4/src/rtl/core_regs.sv",
      "build/catshark_k4/src/rtl/core_reset.sv",
      "build/catshark_k4/src/rtl/descrambler.sv",
      "build/catshark_k4/src/rtl/elem_input.sv",
      "build/catshark_k4/src/rtl/elem_queue.sv",
      "build/catshark_k4/src/rtl/fe_gram.sv",
      "build/catshark_k4/src/rtl/fe_multiplier.sv",
      "build/catshark_k4/src/rtl/fe_order.sv",
      "build/catshark_k4/src/rtl/fe_reciprocal.sv",
      "build/catshark_k4/src/rtl/fe_scale.sv",
      "build/catshark_k4/src/rtl/feed.sv",
      "build/catshark_k4/src/rtl/front_end.sv",
      "build/catshark_k4/src/rtl/gold_jump.sv",
      "build/catshark_k4/src/rtl/issue.sv",
      "build/catshark_k4/src/rtl/issue_round_robin.sv",
      "build/catshark_k4/src/rtl/llr_unit.sv",
      "build/catshark_k4/src/rtl/port_flag.sv",
      "build/catshark_k4/src/rtl/reg_chain.sv",
      "build/catshark_k4/src/rtl/reorder_buffer.sv",
      "build/catshark_k4/src/rtl/reset_sync.sv",
      "build/catshark_k4/src/rtl/sram_256x128.sv",
      "build/catshark_k4/src/rtl/sram_256x32.sv",
      "build/catshark_k4/src/rtl/sram_256x64.sv",
      "build/catshark_k4/src/rtl/sync_bit.sv",
      "build/catshark_k4/src/rtl/wing_stage.sv",
      "build/catshark_k4/src/tb/catshark_bench_pkg.sv",
      "build/catshark_k4/src/tb/chain_monitor.sv",
      "build/catshark_k4/src/tb/chain_neighbour.sv",
      "build/catshark_k4/src/tb/handshake_monitor.sv",
      "build/catshark_k4/src/tb/reset_monitor.sv",
      "build/catshark_k4/src/tb/catshark_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/catshark_k4/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1 +case_dir=build/catshark_k4/src/tests/cases",
      "+test=mixed +seed=1 +case_dir=build/catshark_k4/src/tests/cases",
      "+test=lte2cw +seed=1 +case_dir=build/catshark_k4/src/tests/cases",
      "+test=pingpong +seed=1 +case_dir=build/catshark_k4/src/tests/cases",
      "+test=range +seed=1 +case_dir=build/catshark_k4/src/tests/cases",
      "+test=full +seed=1 +case_dir=build/catshark_k4/src/tests/cases",
      "+test=collide +seed=1 +case_dir=build/catshark_k4/src/tests/cases",
      "+test=chain +seed=1 +case_dir=build/catshark_k4/src/tests/cases",
      "+test=core_reset +seed=1 +case_dir=build/catshark_k4/src/tests/cases",
      "+test=reg_reset +seed=1 +case_dir=build/catshark_k4/src/tests/cases",
      "+test=both_resets +seed=1 +case_dir=build/catshark_k4/src/tests/cases",
      "+test=stalls +seed=1 +case_dir=build/catshark_k4/src/tests/cases"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/spec.rst",
  "model": "build/catshark_k4/src/model/catshark_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "k4/catshark_k4_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
