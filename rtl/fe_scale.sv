module fe_scale #(
  parameter int IN_WIDTH = 32,
  parameter int OUT_WIDTH = 16,
  parameter int SHIFT_WIDTH = 5
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  input  logic [SHIFT_WIDTH-1:0]      shift,
  output logic signed [OUT_WIDTH-1:0] result
);

  logic signed [IN_WIDTH-1:0]     shifted;
  logic [IN_WIDTH-OUT_WIDTH:0]    upper;
  logic                           fits;

  assign shifted = value >>> shift;
  assign upper = shifted[IN_WIDTH-1:OUT_WIDTH-1];
  assign fits = (&upper) | ~(|upper);

  always_comb begin
    if (fits) begin
      result = shifted[OUT_WIDTH-1:0];
    end else begin
      result = {shifted[IN_WIDTH-1], {(OUT_WIDTH-1){~shifted[IN_WIDTH-1]}}};
    end
  end

endmodule
