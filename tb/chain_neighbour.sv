module chain_neighbour (
  input  logic        reg_clk,
  input  logic [31:0] seed,
  input  logic        req,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import catshark_bench_pkg::*;

  // three instances east of the design, claiming a count of 0, 1 and 2 on arrival at the first
  logic [31:0] registers [int];
  int unsigned random_state = 0;
  int edge_count = 0;
  bit pending = 0;
  int due = 0;
  logic [31:0] pending_rdata = '0;

  initial begin
    ack = 1'b0;
    rdata = '0;
  end

  always @(posedge reg_clk) begin
    int hop;
    int latency;
    int key;

    edge_count++;
    if (random_state == 0) begin
      random_state = seed_stream(seed, 7);
    end

    if (req === 1'b1 && addr[15:12] <= 4'd2) begin
      if (pending) begin
        fail("chain neighbour: second request before the first was answered");
      end
      hop = int'(addr[15:12]) + 1;
      key = hop * 4096 + int'(addr[11:0]);
      latency = is_core_address(addr[11:0]) ? random_range(random_state, OWN_ACK_CYCLES, CORE_ACK_CYCLES)
                                             : OWN_ACK_CYCLES;
      pending = 1;
      due = edge_count + latency + HOP_CYCLES * (hop - 1);
      if (write === 1'b1) begin
        registers[key] = wdata;
        pending_rdata = '0;
      end else if (registers.exists(key)) begin
        pending_rdata = registers[key];
      end else begin
        pending_rdata = neighbour_default(hop, addr[11:0]);
      end
    end

    if (pending && due == edge_count + 1) begin
      ack <= 1'b1;
      rdata <= pending_rdata;
      pending = 0;
    end else begin
      ack <= 1'b0;
      rdata <= '0;
    end
  end

endmodule
