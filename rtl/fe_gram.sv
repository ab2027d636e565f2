module fe_gram (
  input  logic                clk,
  input  logic                capture,
  input  logic [255:0]        chan,
  input  logic [127:0]        y,
  input  logic [7:0]          select,
  input  logic                negate,
  output logic signed [34:0]  sum
);

  logic [255:0] chan_q;
  logic [127:0] y_q;

  logic signed [15:0] layer_one_real [4];
  logic signed [15:0] layer_one_imag [4];
  logic signed [15:0] layer_two_real [4];
  logic signed [15:0] layer_two_imag [4];
  logic signed [15:0] sample_real [4];
  logic signed [15:0] sample_imag [4];

  logic signed [15:0] even_a [4];
  logic signed [15:0] even_b [4];
  logic signed [15:0] odd_a [4];
  logic signed [15:0] odd_right [4];
  logic signed [16:0] odd_b [4];

  logic signed [23:0] even_low [4];
  logic signed [23:0] even_high [4];
  logic signed [23:0] odd_low [4];
  logic signed [24:0] odd_high [4];

  logic signed [32:0] antenna_sum [4];
  logic signed [34:0] total;

  // element hold
  always_ff @(posedge clk) begin
    if (capture) begin
      chan_q <= chan;
      y_q <= y;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_antenna
    assign layer_one_real[r] = chan_q[64*r+15:64*r];
    assign layer_one_imag[r] = chan_q[64*r+31:64*r+16];
    assign layer_two_real[r] = chan_q[64*r+47:64*r+32];
    assign layer_two_imag[r] = chan_q[64*r+63:64*r+48];
    assign sample_real[r] = y_q[32*r+15:32*r];
    assign sample_imag[r] = y_q[32*r+31:32*r+16];

    // operands by sum: g11, g22, g12R, g12J, u1R, u1J, u2R, u2J
    always_comb begin
      even_a[r] = '0;
      even_b[r] = '0;
      odd_a[r] = '0;
      odd_right[r] = '0;
      // one-hot select: each operand is ANDed with its bit and the terms ORed, which
      // is defined for every pattern, the unknown state before reset included
      even_a[r] = even_a[r] | ({$bits(even_a[r]){select[0]}} & layer_one_real[r]);
      even_b[r] = even_b[r] | ({$bits(even_b[r]){select[0]}} & layer_one_real[r]);
      odd_a[r] = odd_a[r] | ({$bits(odd_a[r]){select[0]}} & layer_one_imag[r]);
      odd_right[r] = odd_right[r] | ({$bits(odd_right[r]){select[0]}} & layer_one_imag[r]);
      even_a[r] = even_a[r] | ({$bits(even_a[r]){select[1]}} & layer_two_real[r]);
      even_b[r] = even_b[r] | ({$bits(even_b[r]){select[1]}} & layer_two_real[r]);
      odd_a[r] = odd_a[r] | ({$bits(odd_a[r]){select[1]}} & layer_two_imag[r]);
      odd_right[r] = odd_right[r] | ({$bits(odd_right[r]){select[1]}} & layer_two_imag[r]);
      even_a[r] = even_a[r] | ({$bits(even_a[r]){select[2]}} & layer_one_real[r]);
      even_b[r] = even_b[r] | ({$bits(even_b[r]){select[2]}} & layer_two_real[r]);
      odd_a[r] = odd_a[r] | ({$bits(odd_a[r]){select[2]}} & layer_one_imag[r]);
      odd_right[r] = odd_right[r] | ({$bits(odd_right[r]){select[2]}} & layer_two_imag[r]);
      even_a[r] = even_a[r] | ({$bits(even_a[r]){select[3]}} & layer_one_real[r]);
      even_b[r] = even_b[r] | ({$bits(even_b[r]){select[3]}} & layer_two_imag[r]);
      odd_a[r] = odd_a[r] | ({$bits(odd_a[r]){select[3]}} & layer_one_imag[r]);
      odd_right[r] = odd_right[r] | ({$bits(odd_right[r]){select[3]}} & layer_two_real[r]);
      even_a[r] = even_a[r] | ({$bits(even_a[r]){select[4]}} & layer_one_real[r]);
      even_b[r] = even_b[r] | ({$bits(even_b[r]){select[4]}} & sample_real[r]);
      odd_a[r] = odd_a[r] | ({$bits(odd_a[r]){select[4]}} & layer_one_imag[r]);
      odd_right[r] = odd_right[r] | ({$bits(odd_right[r]){select[4]}} & sample_imag[r]);
      even_a[r] = even_a[r] | ({$bits(even_a[r]){select[5]}} & layer_one_real[r]);
      even_b[r] = even_b[r] | ({$bits(even_b[r]){select[5]}} & sample_imag[r]);
      odd_a[r] = odd_a[r] | ({$bits(odd_a[r]){select[5]}} & layer_one_imag[r]);
      odd_right[r] = odd_right[r] | ({$bits(odd_right[r]){select[5]}} & sample_real[r]);
      even_a[r] = even_a[r] | ({$bits(even_a[r]){select[6]}} & layer_two_real[r]);
      even_b[r] = even_b[r] | ({$bits(even_b[r]){select[6]}} & sample_real[r]);
      odd_a[r] = odd_a[r] | ({$bits(odd_a[r]){select[6]}} & layer_two_imag[r]);
      odd_right[r] = odd_right[r] | ({$bits(odd_right[r]){select[6]}} & sample_imag[r]);
      even_a[r] = even_a[r] | ({$bits(even_a[r]){select[7]}} & layer_two_real[r]);
      even_b[r] = even_b[r] | ({$bits(even_b[r]){select[7]}} & sample_imag[r]);
      odd_a[r] = odd_a[r] | ({$bits(odd_a[r]){select[7]}} & layer_two_imag[r]);
      odd_right[r] = odd_right[r] | ({$bits(odd_right[r]){select[7]}} & sample_real[r]);
    end

    // the odd product is subtracted in the imaginary sums
    assign odd_b[r] = negate ? -17'(odd_right[r]) : 17'(odd_right[r]);

    fe_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_even (
      .clk  (clk),
      .a    (even_a[r]),
      .b    (even_b[r]),
      .low  (even_low[r]),
      .high (even_high[r])
    );

    fe_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (17)
    ) u_odd (
      .clk  (clk),
      .a    (odd_a[r]),
      .b    (odd_b[r]),
      .low  (odd_low[r]),
      .high (odd_high[r])
    );

    always_ff @(posedge clk) begin
      antenna_sum[r] <= (33'(even_high[r]) <<< 8) + 33'(even_low[r])
                        + (33'(odd_high[r]) <<< 8) + 33'(odd_low[r]);
    end
  end

  assign total = 35'(antenna_sum[0]) + 35'(antenna_sum[1]) + 35'(antenna_sum[2]) + 35'(antenna_sum[3]);

  always_ff @(posedge clk) begin
    sum <= total;
  end

endmodule
