{
  "top": "catshark",
  "files": [
    "rtl/catshark_pkg.sv",
    "rtl/back_end.sv",
    "rtl/catshark.sv",
    "rtl/catshark_tile.sv",
    "rtl/chan_store.sv",
    "rtl/clock_gate.sv",
    "rtl/collect.sv",
    "rtl/core_regs.sv",
    "rtl/core_reset.sv",
    "rtl/descrambler.sv",
    "rtl/elem_input.sv",
    "rtl/elem_queue.sv",
    "rtl/fe_gram.sv",
    "rtl/fe_multiplier.sv",
    "rtl/fe_order.sv",
    "rtl/fe_reciprocal.sv",
    "rtl/fe_scale.sv",
    "rtl/feed.sv",
    "rtl/front_end.sv",
    "rtl/gold_jump.sv",
    "rtl/issue.sv",
    "rtl/issue_round_robin.sv",
    "rtl/llr_unit.sv",
    "rtl/port_flag.sv",
    "rtl/reg_chain.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_bit.sv",
    "rtl/tile_enumerator.sv",
    "rtl/tile_labels.sv",
    "rtl/tile_minimum.sv",
    "rtl/tile_operands.sv",
    "rtl/tile_result.sv",
    "rtl/tile_slice.sv"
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
      "tb/catshark_bench_pkg.sv",
      "tb/chain_monitor.sv",
      "tb/chain_neighbour.sv",
      "tb/handshake_monitor.sv",
      "tb/reset_monitor.sv",
      "tb/catshark_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=1",
      "+test=lte2cw +seed=1",
      "+test=pingpong +seed=1",
      "+test=range +seed=1",
      "+test=full +seed=1",
      "+test=collide +seed=1",
      "+test=chain +seed=1",
      "+test=core_reset +seed=1",
      "+test=reg_reset +seed=1",
      "+test=both_resets +seed=1",
      "+test=stalls +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/catshark_model.py",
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
