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
      "rtl/catshark_pkg.sv",
      "rtl/back_end.sv",
      "rtl/catshark.sv",
      "rtl/chan_store.sv",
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
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/catshark_tile_func.sdc"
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
