module handshake_monitor #(
  parameter int WIDTH = 1,
  parameter string NAME = "port",
  parameter bit READY_FROM_DUT = 1'b1
) (
  input logic             clk,
  input logic             armed,
  input logic             excused,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] data
);

  timeunit 1ns;
  timeprecision 1ps;

  import catshark_bench_pkg::*;

  logic             held = 1'b0;
  logic [WIDTH-1:0] held_data = '0;
  realtime          last_edge = -1.0;
  logic             dut_control;

  assign dut_control = READY_FROM_DUT ? ready : valid;

  always @(posedge clk) begin
    last_edge = $realtime;

    if (armed && $isunknown({valid, ready})) begin
      fail($sformatf("%s: valid or ready unknown (valid %b ready %b)", NAME, valid, ready));
    end

    // held word must stay until it transfers
    if (armed && held && !excused) begin
      if (valid !== 1'b1) begin
        fail($sformatf("%s: valid fell without a transfer", NAME));
      end else if (data !== held_data) begin
        fail($sformatf("%s: data changed while waiting for ready", NAME));
      end
    end

    if (armed && valid === 1'b1 && $isunknown(data)) begin
      fail($sformatf("%s: data unknown while valid", NAME));
    end

    held = valid === 1'b1 && ready !== 1'b1;
    held_data = data;
  end

  // the DUT's handshake output may only move on a rising edge of its clock
  always @(dut_control) begin
    if (armed && $realtime != last_edge) begin
      fail($sformatf("%s: %s changed at %0.3f ns, away from a clock edge", NAME,
                     READY_FROM_DUT ? "ready" : "valid", $realtime));
    end
  end

endmodule
