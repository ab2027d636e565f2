module reset_monitor #(
  parameter int COUNT = 1,
  parameter string NAME = "domain"
) (
  input logic             clk,
  input logic             rst_n,
  input logic             armed,
  input logic [COUNT-1:0] closing,
  input logic [COUNT-1:0] opening
);

  timeunit 1ns;
  timeprecision 1ps;

  import catshark_bench_pkg::*;

  int since_fall = 0;
  int since_rise = 0;
  logic [COUNT-1:0] opened = '0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      since_fall++;
      since_rise = 0;
    end else begin
      if (since_fall > 0) begin
        since_rise = 1;
        opened = '0;
      end else if (since_rise > 0) begin
        since_rise++;
      end
      since_fall = 0;
    end

    if (armed && $isunknown(closing)) begin
      fail($sformatf("%s: handshake output unknown (%b)", NAME, closing));
    end

    // closed from the fifth edge after the pin falls
    if (since_fall > CLOSE_EDGES && closing !== '0) begin
      fail($sformatf("%s: port still open %0d edges after the reset pin fell (%b)", NAME, since_fall, closing));
    end

    // open again within the opening edges after the pin rises
    if (since_rise > 0 && since_rise <= OPEN_EDGES + 1) begin
      for (int i = 0; i < COUNT; i++) begin
        if (opening[i] === 1'b1) begin
          opened[i] = 1'b1;
        end
      end
      if (since_rise == OPEN_EDGES + 1 && opened !== '1) begin
        fail($sformatf("%s: ports not open %0d edges after the reset ended (%b)", NAME, OPEN_EDGES, opened));
      end
    end
  end

endmodule
