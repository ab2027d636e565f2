module issue
  import catshark_pkg::*;
#(
  localparam int TILE_BITS = $clog2(TILES)
) (
  input  logic                 core_clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 fe_start,
  input  logic                 fe_done,
  input  logic [OP_WIDTH-1:0]  beat_a,
  input  logic [OP_WIDTH-1:0]  beat_b,
  input  logic [EXP_WIDTH-1:0] exponent,
  input  elem_meta_t           meta_out,
  output logic                 iss_can_start,

  output logic [TILES-1:0]     op_valid,
  output logic [OP_WIDTH-1:0]  op_data_west,
  output logic [OP_WIDTH-1:0]  op_data_east,

  output logic                 meta_write,
  output logic [TILE_BITS-1:0] meta_tile,
  output elem_meta_t           meta_data,
  output logic [EXP_WIDTH-1:0] meta_exponent,

  input  logic                 credit_return,
  input  logic [TILE_BITS-1:0] credit_tile
);

  localparam int CREDITS = 2;
  localparam int COUNT_BITS = $clog2(CREDITS * TILES + 1);

  // credits held by each tile
  logic [1:0]           held [TILES];
  logic [TILES-1:0]     has_credit;
  logic [TILE_BITS-1:0] next_tile;
  logic                 next_found;
  logic [TILE_BITS-1:0] last_tile;
  logic [TILE_BITS-1:0] pick;
  logic                 pick_found;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      has_credit[t] = held[t] != 2'(CREDITS);
    end
  end

  issue_round_robin #(
    .N (TILES)
  ) u_round_robin (
    .request (has_credit),
    .last    (last_tile),
    .pick    (pick),
    .found   (pick_found)
  );

  // the choice is one cycle old when used, which is safe because issues are at
  // least 8 cycles apart and returns only add credits
  always_ff @(posedge core_clk) begin
    if (rst) begin
      next_tile <= '0;
      next_found <= 1'b0;
      last_tile <= TILE_BITS'(TILES - 1);
    end else begin
      next_tile <= pick;
      next_found <= pick_found;
      if (fe_done) begin
        last_tile <= next_tile;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (rst) begin
        held[t] <= '0;
      end else begin
        case ({fe_done && next_tile == TILE_BITS'(t), credit_return && credit_tile == TILE_BITS'(t)})
          2'b10: held[t] <= held[t] + 2'd1;
          2'b01: held[t] <= held[t] - 2'd1;
          default: held[t] <= held[t];
        endcase
      end
    end
  end

  // start window for the front end; fe_done takes one from each side, so the
  // comparison leaves it out
  logic [COUNT_BITS-1:0] free_credits;
  logic [COUNT_BITS-1:0] free_next;
  logic [COUNT_BITS-1:0] in_front;
  logic [COUNT_BITS-1:0] in_front_next;

  assign free_next = free_credits - COUNT_BITS'(fe_done) + COUNT_BITS'(credit_return);
  assign in_front_next = in_front + COUNT_BITS'(fe_start) - COUNT_BITS'(fe_done);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      free_credits <= COUNT_BITS'(CREDITS * TILES);
      in_front <= '0;
      iss_can_start <= 1'b0;
    end else begin
      free_credits <= free_next;
      in_front <= in_front_next;
      iss_can_start <= free_credits + COUNT_BITS'(credit_return) > in_front + COUNT_BITS'(fe_start);
    end
  end

  // done beats, behind a gate that opens once per element
  logic                 hold_clk;
  logic [OP_WIDTH-1:0]  hold_a;
  logic [OP_WIDTH-1:0]  hold_b;
  logic                 send_a;
  logic                 send_b;
  logic [TILE_BITS-1:0] send_tile;

  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (fe_done | rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_a <= beat_a;
    hold_b <= beat_b;
    meta_data <= meta_out;
    meta_exponent <= exponent;
    send_tile <= next_tile;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      send_a <= 1'b0;
      send_b <= 1'b0;
    end else begin
      send_a <= fe_done;
      send_b <= send_a;
    end
  end

  assign meta_write = send_a;
  assign meta_tile = send_tile;

  // operand buses, nothing but wire from here to the tiles
  always_ff @(posedge core_clk) begin
    if (rst) begin
      op_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        op_valid[t] <= (send_a || send_b) && send_tile == TILE_BITS'(t);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if ((send_a || send_b) && send_tile < TILE_BITS'(TILES / 2)) begin
      op_data_west <= send_a ? hold_a : hold_b;
    end
    if ((send_a || send_b) && send_tile >= TILE_BITS'(TILES / 2)) begin
      op_data_east <= send_a ? hold_a : hold_b;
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

  // the start window guarantees a free credit for every finished element
  property credit_at_done;
    @(posedge core_clk) disable iff (rst || !checks_armed) fe_done |-> next_found;
  endproperty

  property done_apart;
    @(posedge core_clk) disable iff (rst || !checks_armed) fe_done |-> !send_a && !send_b;
  endproperty

  property start_in_window;
    @(posedge core_clk) disable iff (rst || !checks_armed) fe_start |-> iss_can_start;
  endproperty

  assert property (credit_at_done);
  assert property (done_apart);
  assert property (start_in_window);
`endif

endmodule
