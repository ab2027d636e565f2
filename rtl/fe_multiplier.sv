module fe_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  localparam int LOW_WIDTH = B_WIDTH / 2,
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH
) (
  input  logic                                  clk,
  input  logic signed [A_WIDTH-1:0]             a,
  input  logic signed [B_WIDTH-1:0]             b,
  output logic signed [A_WIDTH+LOW_WIDTH-1:0]   low,
  output logic signed [A_WIDTH+HIGH_WIDTH-1:0]  high
);

  logic signed [A_WIDTH-1:0]           a_q;
  logic signed [B_WIDTH-1:0]           b_q;
  logic signed [LOW_WIDTH:0]           b_low;
  logic signed [HIGH_WIDTH-1:0]        b_high;
  logic signed [A_WIDTH+LOW_WIDTH-1:0] low_full;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_full;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // the low half of b is unsigned, the high half carries the sign
  assign b_low = $signed({1'b0, b_q[LOW_WIDTH-1:0]});
  assign b_high = b_q[B_WIDTH-1:LOW_WIDTH];
  assign low_full = a_q * b_low;
  assign high_full = a_q * b_high;

  always_ff @(posedge clk) begin
    low <= low_full;
    high <= high_full;
  end

endmodule
