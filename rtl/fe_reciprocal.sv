module fe_reciprocal (
  input  logic        clk,
  input  logic [15:0] value,
  input  logic        load,
  output logic [15:0] quotient,
  output logic [3:0]  shift
);

  logic [15:0] nonzero;
  logic [3:0]  zeros;
  logic [15:0] divisor_norm;
  logic [3:0]  shift_norm;
  logic [15:0] divisor_pre;
  logic [17:0] triple_pre;
  logic [3:0]  shift_pre;
  logic [15:0] divisor_q;
  logic [17:0] triple_q;
  logic [15:0] remainder_q;
  logic [15:0] divisor;
  logic [17:0] triple;
  logic [15:0] remainder;
  logic [17:0] partial;
  // bits 17:16 of a difference are zero whenever it is taken as the remainder
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] diff_one;
  logic [18:0] diff_two;
  logic [18:0] diff_three;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [15:0] remainder_next;

  // normalize
  assign nonzero = (value == 16'd0) ? 16'd1 : value;

  always_comb begin
    zeros = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (nonzero[i]) begin
        zeros = 4'(15 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    divisor_norm <= nonzero << zeros;
    shift_norm <= zeros;
  end

  // three times the divisor
  always_ff @(posedge clk) begin
    divisor_pre <= divisor_norm;
    triple_pre <= {2'b00, divisor_norm} + {1'b0, divisor_norm, 1'b0};
    shift_pre <= shift_norm;
  end

  // radix-4 restoring steps, the first one taken in the load cycle
  assign divisor = load ? divisor_pre : divisor_q;
  assign triple = load ? triple_pre : triple_q;
  assign remainder = load ? 16'h7fff : remainder_q;
  assign partial = {remainder, 2'b11};
  assign diff_one = {1'b0, partial} - {3'b000, divisor};
  assign diff_two = {1'b0, partial} - {2'b00, divisor, 1'b0};
  assign diff_three = {1'b0, partial} - {1'b0, triple};

  always_comb begin
    if (!diff_three[18]) begin
      digit = 2'd3;
      remainder_next = diff_three[15:0];
    end else if (!diff_two[18]) begin
      digit = 2'd2;
      remainder_next = diff_two[15:0];
    end else if (!diff_one[18]) begin
      digit = 2'd1;
      remainder_next = diff_one[15:0];
    end else begin
      digit = 2'd0;
      remainder_next = partial[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      divisor_q <= divisor_pre;
      triple_q <= triple_pre;
      shift <= shift_pre;
    end
    remainder_q <= remainder_next;
    quotient <= {quotient[13:0], digit};
  end

endmodule
