// The bound of the specification's section "Clock gating and arbitration bounds": a tile with a beat waiting
// at its result port is granted after at most 15 grants to other tiles. A grant is a new choice of the round
// robin (collect's start_new), counted in the cycle in which it raises the chosen tile's res_ready; the grant
// still out after a last beat, which takes the same tile's next element, is part of the grant before it, as
// the specification says. A tile waits while its res_valid is high and its res_ready low. The count of a tile
// restarts when it stops waiting and at reset, which discards the beats held in the ports.
module rr_bound_top
  import catshark_pkg::*;
(
  input logic                       core_clk,
  input logic                       rst,
  input logic [TILES-1:0]           tile_res_valid,
  input logic [TILES*RES_WIDTH-1:0] res_data
);

  localparam int TILE_BITS = $clog2(TILES);

  logic [TILES-1:0]     res_ready;
  logic [TILES-1:0]     res_valid;
  logic [TILES-1:0]     tile_res_ready;

  // the handshake registers of the wing stages
  always_ff @(posedge core_clk) begin
    if (rst) begin
      tile_res_ready <= '0;
      res_valid <= '0;
    end else begin
      tile_res_ready <= res_ready;
      res_valid <= tile_res_valid;
    end
  end
  logic [TILE_BITS-1:0] last_pick;
  logic                 start_new;
  logic [TILE_BITS-1:0] pick;

  collect_formal u_collect (
    .core_clk        (core_clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .meta_write      (1'b0),
    .meta_tile       ('0),
    .meta_data       ('0),
    .meta_exponent   ('0),
    .credit_return   (),
    .credit_tile     (),
    .beat_valid      (),
    .beat_last       (),
    .beat_index      (),
    .beat_data       (),
    .beat_meta       (),
    .beat_exponent   (),
    .state_last_pick (last_pick),
    .state_start_new (start_new),
    .state_pick      (pick)
  );

  // the run starts in reset; after that, reset is free
  logic first = 1'b1;

  always_ff @(posedge core_clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  logic [TILES-1:0] granted_new;
  logic [TILES-1:0] granted_out;
  logic [TILES-1:0] rise;
  logic [TILES-1:0] waiting;
  logic [4:0]       count [TILES];

  // a choice reaches the tiles two cycles after it is made
  assign rise = granted_out;
  assign waiting = tile_res_valid & ~tile_res_ready & {TILES{!rst}};

  always_ff @(posedge core_clk) begin
    granted_new <= (!rst && start_new) ? TILES'(1) << pick : '0;
    granted_out <= rst ? '0 : granted_new;
    for (int t = 0; t < TILES; t++) begin
      if (first || !waiting[t]) begin
        count[t] <= '0;
      end else if (|(rise & ~(TILES'(1) << t))) begin
        count[t] <= count[t] + 5'd1;
      end
    end
  end

  logic [4:0] total [TILES];
  logic [4:0] coming [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      // grants to other tiles while this one waits, this cycle's included
      total[t] = count[t] + 5'((|(rise & ~(TILES'(1) << t))) ? 1 : 0);
      coming[t] = 5'((|(granted_new & ~(TILES'(1) << t))) ? 1 : 0);
    end
  end

  always_comb begin
    if (!first) begin
      for (int t = 0; t < TILES; t++) begin
        if (waiting[t]) begin
          assert (total[t] <= 5'd15);
`ifndef BOUND_ONLY
          // induction: each grant counted moved the last pick one or more places on from this tile, in
          // cyclic order, without reaching it
          // (a tile whose own grant is on its way holds the last pick itself)
          if (!granted_new[t]) begin
            assert (total[t] + coming[t] <= 5'(TILE_BITS'(last_pick - TILE_BITS'(t))));
          end
`endif
        end
      end
      // one grant at a time
      assert ((tile_res_ready & (tile_res_ready - TILES'(1))) == '0);
    end
  end

endmodule
