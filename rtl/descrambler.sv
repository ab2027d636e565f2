module descrambler (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        carrier,
  input  logic        first,
  input  logic        two_codeword,
  input  logic [3:0]  modulation,
  input  logic [30:0] restart_0,
  input  logic [30:0] restart_1,
  output logic [15:0] mask
);

  localparam int NC = 1600;

  function automatic logic [30:0] x1_step(logic [30:0] state, int steps);
    for (int t = 0; t < steps; t++) begin
      state = {state[0] ^ state[3], state[30:1]};
    end
    return state;
  endfunction

  function automatic logic [30:0] x2_step(logic [30:0] state, int steps);
    for (int t = 0; t < steps; t++) begin
      state = {state[0] ^ state[1] ^ state[2] ^ state[3], state[30:1]};
    end
    return state;
  endfunction

  localparam logic [30:0] X1_START = x1_step(31'd1, NC);

  // window registers, indexed [carrier][codeword]; bit i holds x(B + NC + i)
  logic [1:0][1:0][30:0] x1_state;
  logic [1:0][1:0][30:0] x2_state;

  // windows of this element
  logic [1:0][30:0] x1_now;
  logic [1:0][30:0] x2_now;

  always_comb begin
    x1_now[0] = first ? X1_START : x1_state[carrier][0];
    x1_now[1] = first ? X1_START : x1_state[carrier][1];
    x2_now[0] = first ? restart_0 : x2_state[carrier][0];
    x2_now[1] = first ? restart_1 : x2_state[carrier][1];
  end

  // bits per layer
  logic [4:0] bits_1;
  logic [4:0] bits_2;
  logic [4:0] bits_all;

  assign bits_1 = {2'b00, modulation[1:0], 1'b0} + 5'd2;
  assign bits_2 = {2'b00, modulation[3:2], 1'b0} + 5'd2;
  assign bits_all = bits_1 + bits_2;

  // mask
  logic [15:0] chips_0;
  logic [15:0] chips_1;
  logic [15:0] span_1;
  logic [15:0] span_2;
  logic [15:0] span_all;

  assign chips_0 = x1_now[0][15:0] ^ x2_now[0][15:0];
  assign chips_1 = x1_now[1][15:0] ^ x2_now[1][15:0];
  assign span_1 = 16'((17'd1 << bits_1) - 17'd1);
  assign span_2 = 16'((17'd1 << bits_2) - 17'd1);
  assign span_all = 16'((17'd1 << bits_all) - 17'd1);

  always_comb begin
    if (two_codeword) begin
      mask = (chips_0 & span_1) | ((chips_1 & span_2) << bits_1);
    end else begin
      mask = chips_0 & span_all;
    end
  end

  // advance by 2 to 16 bits
  logic [7:0][30:0] x1_options_0;
  logic [7:0][30:0] x2_options_0;
  logic [3:0][30:0] x1_options_1;
  logic [3:0][30:0] x2_options_1;

  for (genvar k = 0; k < 8; k++) begin : g_steps_0
    assign x1_options_0[k] = x1_step(x1_now[0], 2 * k + 2);
    assign x2_options_0[k] = x2_step(x2_now[0], 2 * k + 2);
  end

  for (genvar k = 0; k < 4; k++) begin : g_steps_1
    assign x1_options_1[k] = x1_step(x1_now[1], 2 * k + 2);
    assign x2_options_1[k] = x2_step(x2_now[1], 2 * k + 2);
  end

  logic [2:0] choice_0;
  logic [1:0] choice_1;

  assign choice_0 = two_codeword ? {1'b0, modulation[1:0]} : 3'(bits_all[4:1] - 4'd1);
  assign choice_1 = modulation[3:2];

  // codeword 1 stands still with one codeword
  always_ff @(posedge core_clk) begin
    if (rst) begin
      for (int c = 0; c < 2; c++) begin
        for (int q = 0; q < 2; q++) begin
          x1_state[c][q] <= X1_START;
          x2_state[c][q] <= '0;
        end
      end
    end else if (advance) begin
      x1_state[carrier][0] <= x1_options_0[choice_0];
      x2_state[carrier][0] <= x2_options_0[choice_0];
      x1_state[carrier][1] <= two_codeword ? x1_options_1[choice_1] : x1_now[1];
      x2_state[carrier][1] <= two_codeword ? x2_options_1[choice_1] : x2_now[1];
    end
  end

endmodule
