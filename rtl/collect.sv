module collect
  import catshark_pkg::*;
#(
  localparam int TILE_BITS = $clog2(TILES)
) (
  input  logic                        core_clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [TILES-1:0]            res_valid,
  output logic [TILES-1:0]            res_ready,
  input  logic [TILES*RES_WIDTH-1:0]  res_data,

  input  logic                        meta_write,
  input  logic [TILE_BITS-1:0]        meta_tile,
  input  elem_meta_t                  meta_data,
  input  logic [EXP_WIDTH-1:0]        meta_exponent,

  output logic                        credit_return,
  output logic [TILE_BITS-1:0]        credit_tile,

  output logic                        beat_valid,
  output logic                        beat_last,
  output logic [1:0]                  beat_index,
  output logic [4*DIFF_WIDTH-1:0]     beat_data,
  output elem_meta_t                  beat_meta,
  output logic [EXP_WIDTH-1:0]        beat_exponent
);

  localparam int META_WIDTH = $bits(elem_meta_t) + EXP_WIDTH;

  // result ports, registered at the spine
  logic [TILES-1:0]     valid_seen;
  logic [TILES-1:0]     granted;
  logic [RES_WIDTH-1:0] captured [TILES];
  logic [TILES-1:0]     capture_clk;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      valid_seen <= '0;
      granted <= '0;
    end else begin
      valid_seen <= res_valid;
      granted <= res_ready;
    end
  end

  // each tile's beat register loads only in its granted cycles
  for (genvar t = 0; t < TILES; t++) begin : g_capture
    clock_gate u_capture_gate (
      .clk         (core_clk),
      .enable      (res_ready[t] | rst),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[t])
    );

    logic [RES_WIDTH-1:0] beat;

    always_ff @(posedge capture_clk[t]) begin
      beat <= res_data[RES_WIDTH*t +: RES_WIDTH];
    end

    assign captured[t] = beat;
  end

  // metadata of each tile, in issue order
  logic [META_WIDTH-1:0] meta_store [TILES][2];
  logic [TILES-1:0]      write_side;
  logic [TILES-1:0]      read_side;

  always_ff @(posedge core_clk) begin
    if (meta_write) begin
      meta_store[meta_tile][write_side[meta_tile]] <= {meta_data, meta_exponent};
    end
  end

  // beat taken on the last edge
  logic [TILES-1:0]      taken;
  logic                  taken_any;
  logic [TILE_BITS-1:0]  taken_tile;
  logic [RES_WIDTH-1:0]  taken_beat;
  logic [META_WIDTH-1:0] taken_meta;
  logic                  taken_last;

  assign taken = granted & valid_seen;
  assign taken_any = |taken;
  assign taken_last = taken_beat[RES_WIDTH-1];

  always_comb begin
    taken_tile = '0;
    taken_beat = '0;
    taken_meta = '0;
    for (int t = 0; t < TILES; t++) begin
      if (taken[t]) begin
        taken_tile = taken_tile | TILE_BITS'(t);
        taken_beat = taken_beat | captured[t];
        taken_meta = taken_meta | meta_store[t][read_side[t]];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_side <= '0;
      read_side <= '0;
    end else begin
      if (meta_write) begin
        write_side[meta_tile] <= !write_side[meta_tile];
      end
      if (taken_any && taken_last) begin
        read_side[taken_tile] <= !read_side[taken_tile];
      end
    end
  end

  // grant for the next cycle. A tile keeps the grant until its last beat has
  // been seen, one cycle after the edge that took it. A further grant is then
  // still out, and no other tile is granted until its outcome is known,
  // because it may carry the first beat of the tile's next element.
  logic                 open;
  logic                 open_now;
  logic [TILE_BITS-1:0] owner;
  logic [TILE_BITS-1:0] owner_now;
  logic [TILES-1:0]     eligible;
  logic [TILE_BITS-1:0] last_pick;
  logic [TILE_BITS-1:0] pick;
  logic                 pick_found;
  logic                 start_new;

  assign open_now = taken_any ? !taken_last : open;
  assign owner_now = taken_any ? taken_tile : owner;

  // a tile seen valid and not granted on the last edge still holds its beat
  assign eligible = valid_seen & ~granted;

  issue_round_robin #(
    .N (TILES)
  ) u_round_robin (
    .request (eligible),
    .last    (last_pick),
    .pick    (pick),
    .found   (pick_found)
  );

  assign start_new = !open_now && !(|res_ready) && pick_found;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      res_ready <= '0;
      open <= 1'b0;
      owner <= '0;
      last_pick <= TILE_BITS'(TILES - 1);
    end else begin
      for (int t = 0; t < TILES; t++) begin
        res_ready[t] <= (open_now && owner_now == TILE_BITS'(t)) || (start_new && pick == TILE_BITS'(t));
      end
      open <= open_now || start_new;
      if (start_new) begin
        owner <= pick;
        last_pick <= pick;
      end else begin
        owner <= owner_now;
      end
    end
  end

  // beat stage
  logic [1:0] count;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      count <= '0;
      beat_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (taken_any) begin
        count <= taken_last ? 2'd0 : count + 2'd1;
      end
      beat_valid <= taken_any;
      credit_return <= taken_any && taken_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (taken_any) begin
      beat_last <= taken_last;
      beat_index <= count;
      beat_data <= taken_beat[RES_WIDTH-2:0];
      {beat_meta, beat_exponent} <= taken_meta;
      credit_tile <= taken_tile;
    end
  end

`ifndef SYNTHESIS
  // the checks start with the first reset, since the flip-flops may start in any state
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // beats of one element never interleave with another tile's
  property one_owner;
    @(posedge core_clk) disable iff (rst || !checks_armed) taken_any && open |-> taken_tile == owner;
  endproperty

  property one_grant;
    @(posedge core_clk) disable iff (rst || !checks_armed) $onehot0(res_ready);
  endproperty

  assert property (one_owner);
  assert property (one_grant);
`endif

endmodule
