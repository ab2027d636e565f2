// assertion and release both reach the domain on a clock edge: the cleared pair
// holds the reset while the clock is stopped, and the two plain stages keep a
// late edge of the pin from reaching only some of the domain's flip-flops
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic clear_n;
  logic [1:0] held;
  logic [1:0] aligned;

  assign clear_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      held <= 2'b00;
    end else begin
      held <= {held[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    aligned <= {aligned[0], held[1]};
  end

  assign rst = ~aligned[1];

endmodule
