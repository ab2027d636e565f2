module port_flag #(
  parameter int OPEN_DELAY = 8
) (
  input  logic clk,
  input  logic rst,
  output logic open
);

  localparam int COUNT_WIDTH = $clog2(OPEN_DELAY);

  logic [COUNT_WIDTH-1:0] count;

  // close on the first edge that sees the reset, open a fixed time after it ends
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      open <= 1'b0;
    end else if (!open) begin
      count <= count + 1'b1;
      open <= (count == COUNT_WIDTH'(OPEN_DELAY - 1));
    end
  end

endmodule
