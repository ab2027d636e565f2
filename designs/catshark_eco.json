{
  "top": "catshark",
  "files": [
    "build/catshark_eco/src/rtl/catshark_pkg.sv",
    "build/catshark_eco/src/rtl/back_end.sv",
    "build/catshark_eco/src/rtl/catshark.sv",
    "build/catshark_eco/src/rtl/catshark_tile.sv",
    "build/catshark_eco/src/rtl/chan_store.sv",
    "build/catshark_eco/src/rtl/clock_gate.sv",
    "build/catshark_eco/src/rtl/collect.sv",
    "build/catshark_eco/src/rtl/core_regs.sv",
    "build/catshark_eco/src/rtl/core_reset.sv",
    "build/catshark_eco/src/rtl/descrambler.sv",
    "build/catshark_eco/src/rtl/elem_input.sv",
    "build/catshark_eco/src/rtl/elem_queue.sv",
    "build/catshark_eco/src/rtl/fe_gram.sv",
    "build/catshark_eco/src/rtl/fe_multiplier.sv",
    "build/catshark_eco/src/rtl/fe_order.sv",
    "build/catshark_eco/src/rtl/fe_reciprocal.sv",
    "build/catshark_eco/src/rtl/fe_scale.sv",
    "build/catshark_eco/src/rtl/feed.sv",
    "build/catshark_eco/src/rtl/front_end.sv",
    "build/catshark_eco/src/rtl/gold_jump.sv",
    "build/catshark_eco/src/rtl/issue.sv",
    "build/catshark_eco/src/rtl/issue_round_robin.sv",
    "build/catshark_eco/src/rtl/llr_unit.sv",
    "build/catshark_eco/src/rtl/port_flag.sv",
    "build/catshark_eco/src/rtl/reg_chain.sv",
    "build/catshark_eco/src/rtl/reorder_buffer.sv",
    "build/catshark_eco/src/rtl/reset_sync.sv",
    "build/catshark_eco/src/rtl/sram_256x128.sv",
    "build/catshark_eco/src/rtl/sram_256x32.sv",
    "build/catshark_eco/src/rtl/sram_256x64.sv",
    "build/catshark_eco/src/rtl/sync_bit.sv",
    "build/catshark_eco/src/rtl/tile_enumerator.sv",
    "build/catshark_eco/src/rtl/tile_labels.sv",
    "build/catshark_eco/src/rtl/tile_minimum.sv",
    "build/catshark_eco/src/rtl/tile_operands.sv",
    "build/catshark_eco/src/rtl/tile_result.sv",
    "build/catshark_eco/src/rtl/tile_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.67817,
      "target_ns": 0.67817
    },
    {
      "port": "reg_clk",
      "period_ns": 4.06902,
      "target_ns": 4.06902
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "catshark_tb",
    "files": [
      "build/catshark_eco/src/tb/catshark_bench_pkg.sv",
      "build/catshark_eco/src/tb/chain_monitor.sv",
      "build/catshark_eco/src/tb/chain_neighbour.sv",
      "build/catshark_eco/src/tb/handshake_monitor.sv",
      "build/catshark_eco/src/tb/reset_monitor.sv",
      "build/catshark_eco/src/tb/catshark_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/catshark_eco/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1 +case_dir=build/catshark_eco/src/tests/cases",
      "+test=mixed +seed=1 +case_dir=build/catshark_eco/src/tests/cases",
      "+test=lte2cw +seed=1 +case_dir=build/catshark_eco/src/tests/cases",
      "+test=pingpong +seed=1 +case_dir=build/catshark_eco/src/tests/cases",
      "+test=range +seed=1 +case_dir=build/catshark_eco/src/tests/cases",
      "+test=full +seed=1 +case_dir=build/catshark_eco/src/tests/cases",
      "+test=collide +seed=1 +case_dir=build/catshark_eco/src/tests/cases",
      "+test=chain +seed=1 +case_dir=build/catshark_eco/src/tests/cases",
      "+test=core_reset +seed=1 +case_dir=build/catshark_eco/src/tests/cases",
      "+test=reg_reset +seed=1 +case_dir=build/catshark_eco/src/tests/cases",
      "+test=both_resets +seed=1 +case_dir=build/catshark_eco/src/tests/cases",
      "+test=stalls +seed=1 +case_dir=build/catshark_eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/catshark_eco/src/model/catshark_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "catshark_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/catshark_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_element_times_slices",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
