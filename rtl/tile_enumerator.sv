module tile_enumerator (
  input  logic       clk,
  input  logic       rst,

  input  logic [1:0] full,
  input  logic [1:0] modulation1,
  input  logic [1:0] modulation2,
  input  logic       element_taken,

  output logic       valid,
  output logic       entry,
  output logic       order,
  output logic [7:0] base,
  output logic       first,
  output logic       last
);

  localparam int K = catshark_pkg::SLICES;

  logic [8:0] points;
  logic       order_done;
  logic       next_entry;
  logic       start;
  logic [1:0] outstanding;

  assign points = 9'd4 << (2 * (order ? int'(modulation1) : int'(modulation2)));
  assign order_done = 9'(base) == points - 9'(K);
  assign first = valid && !order && base == 8'd0;
  assign last = valid && order && order_done;

  // a new element waits until the one before the current element has left the result register
  assign next_entry = valid ? !entry : entry;
  assign start = full[next_entry] && outstanding <= 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      entry <= 1'b0;
    end else if (!valid || last) begin
      valid <= start;
      entry <= next_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!valid || last) begin
      order <= 1'b0;
      base <= 8'd0;
    end else if (order_done) begin
      order <= 1'b1;
      base <= 8'd0;
    end else begin
      base <= base + 8'(K);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + 2'(first) - 2'(element_taken);
    end
  end

endmodule
