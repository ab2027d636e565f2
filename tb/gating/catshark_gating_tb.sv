module gating_monitor #(
  parameter int TILE = 0
) (
  input logic        core_clk,
  input logic        rst,
  input logic        op_valid,
  input logic        res_valid,
  input logic        res_ready,
  input logic        res_last,
  input logic        slice_clk,
  input logic        minimum_clk,
  output int         slice_edges,
  output int         minimum_edges,
  output int         idle_cycles
);

  import catshark_bench_pkg::*;

  // beats in, last beats out; two beats make an element
  int  beats = 0;
  int  results = 0;
  bit  idle = 1'b0;
  bit  reset_seen = 1'b0;

  initial begin
    slice_edges = 0;
    minimum_edges = 0;
    idle_cycles = 0;
  end

  // every gate is open during reset, so counting starts with the first edge after it
  always @(posedge core_clk) begin
    if (rst === 1'b1) begin
      beats <= 0;
      results <= 0;
      reset_seen <= 1'b1;
      idle <= 1'b0;
    end else begin
      if (op_valid === 1'b1) begin
        beats <= beats + 1;
      end
      if (res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1) begin
        results <= results + 1;
      end
      idle <= reset_seen && beats == 2 * results && op_valid !== 1'b1
              && !(res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1);
      if (idle) begin
        idle_cycles <= idle_cycles + 1;
      end
    end
  end

  // idle holds the state of the cycle that the edge ends
  always @(posedge slice_clk) begin
    if (idle && rst !== 1'b1) begin
      slice_edges++;
      if (slice_edges <= 2) begin
        fail($sformatf("gating: tile %0d slice clock rose while the tile held no element", TILE));
      end
    end
  end

  always @(posedge minimum_clk) begin
    if (idle && rst !== 1'b1) begin
      minimum_edges++;
      if (minimum_edges <= 2) begin
        fail($sformatf("gating: tile %0d minimum clock rose while the tile held no element", TILE));
      end
    end
  end

endmodule

module catshark_gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  catshark_tb u_bench ();

  int slice_edges [16];
  int minimum_edges [16];
  int idle_cycles [16];

`define GATING_MONITOR(n) \
  gating_monitor #(.TILE(n)) u_monitor_``n ( \
    .core_clk      (u_bench.core_clk), \
    .rst           (u_bench.dut.u_tile_``n.rst), \
    .op_valid      (u_bench.dut.u_tile_``n.op_valid), \
    .res_valid     (u_bench.dut.u_tile_``n.res_valid), \
    .res_ready     (u_bench.dut.u_tile_``n.res_ready), \
    .res_last      (u_bench.dut.u_tile_``n.res_data[80]), \
    .slice_clk     (u_bench.dut.u_tile_``n.slice_clk), \
    .minimum_clk   (u_bench.dut.u_tile_``n.minimum_clk), \
    .slice_edges   (slice_edges[n]), \
    .minimum_edges (minimum_edges[n]), \
    .idle_cycles   (idle_cycles[n]) \
  );

  `GATING_MONITOR(0)
  `GATING_MONITOR(1)
  `GATING_MONITOR(2)
  `GATING_MONITOR(3)
  `GATING_MONITOR(4)
  `GATING_MONITOR(5)
  `GATING_MONITOR(6)
  `GATING_MONITOR(7)
  `GATING_MONITOR(8)
  `GATING_MONITOR(9)
  `GATING_MONITOR(10)
  `GATING_MONITOR(11)
  `GATING_MONITOR(12)
  `GATING_MONITOR(13)
  `GATING_MONITOR(14)
  `GATING_MONITOR(15)

  // the bench prints its verdict before $finish; a tile that was never idle has checked nothing
  final begin
    int fewest;
    int edges;
    fewest = idle_cycles[0];
    edges = 0;
    for (int t = 0; t < 16; t++) begin
      edges += slice_edges[t] + minimum_edges[t];
      if (idle_cycles[t] < fewest) begin
        fewest = idle_cycles[t];
      end
    end
    $display("gating: %0d gated edges while idle, fewest idle cycles in a tile %0d", edges, fewest);
    if (edges == 0 && fewest > 0) begin
      $display("GATING PASS");
    end else begin
      $display("GATING FAIL");
    end
  end

endmodule
