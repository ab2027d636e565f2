module tile_result (
  input  logic        clk,
  input  logic        rst,

  input  logic        group_valid,
  input  logic        group_first,
  input  logic        group_last,
  input  logic        group_entry,
  input  logic [19:0] minimum [16][2],

  output logic        entry,
  input  logic [1:0]  modulation1,
  input  logic [1:0]  modulation2,
  output logic        release_valid,
  output logic        element_taken,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [80:0] res_data
);

  // minima of a finished element wait here until the staging register is free
  logic done;
  logic stored;
  logic capture;
  logic move;
  logic res_last;

  assign capture = done && !stored;
  assign move = stored && (!res_valid || res_ready);
  assign release_valid = capture;
  assign element_taken = res_valid && res_ready && res_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else if (group_valid && group_last) begin
      done <= 1'b1;
    end else if (capture) begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && group_last) begin
      entry <= group_entry;
    end
  end

  // bit differences, zero above the element's last position
  logic [3:0]  positions;
  logic [2:0]  count;
  logic [19:0] difference [16];

  assign positions = 4'(2 * (int'(modulation1) + int'(modulation2) + 2) - 1);
  assign count = 3'((int'(modulation1) + int'(modulation2) + 3) / 2);

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      logic signed [20:0] delta;
      delta = $signed({1'b0, minimum[n][1]}) - $signed({1'b0, minimum[n][0]});
      if (4'(n) > positions) begin
        difference[n] = '0;
      end else if (delta > 21'sd524287) begin
        difference[n] = 20'h7ffff;
      end else if (delta < -21'sd524288) begin
        difference[n] = 20'h80000;
      end else begin
        difference[n] = delta[19:0];
      end
    end
  end

  // staging register, then the output register that res_ready enables
  logic [79:0] beat [4];
  logic [1:0]  index;
  logic [1:0]  final_index;
  logic [79:0] out_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 1'b0;
    end else if (capture) begin
      stored <= 1'b1;
    end else if (move && index == final_index) begin
      stored <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int k = 0; k < 4; k++) begin
        beat[k] <= {difference[4 * k + 3], difference[4 * k + 2], difference[4 * k + 1], difference[4 * k]};
      end
      index <= 2'd0;
      final_index <= 2'(count - 3'd1);
    end else if (move) begin
      index <= index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (move) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      out_data <= beat[index];
      res_last <= index == final_index;
    end
  end

  assign res_data = {res_last, out_data};

`ifndef SYNTHESIS
  // the checks start with the first reset, since the flip-flops may start in any state
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // the start rule in the enumerator keeps the next element off the minima until they are taken
  property no_lost_minima;
    @(posedge clk) disable iff (rst || !checks_armed) group_valid && group_first && done |-> capture;
  endproperty

  assert property (no_lost_minima);
`endif

endmodule
