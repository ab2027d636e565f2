module chain_monitor (
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        core_rst_n,
  input logic        armed,
  input logic        in_req,
  input logic        in_write,
  input logic [15:0] in_addr,
  input logic [31:0] in_wdata,
  input logic        out_req,
  input logic        out_write,
  input logic [15:0] out_addr,
  input logic [31:0] out_wdata,
  input logic        ret_in_ack,
  input logic [31:0] ret_in_rdata,
  input logic        ret_out_ack,
  input logic [31:0] ret_out_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import catshark_bench_pkg::*;

  int edge_count = 0;
  int reg_since_fall = 0;
  int reg_since_rise = OPEN_EDGES + 1;
  int core_since_fall = 0;
  int core_fall_edge = -1000;
  bit unsettled;

  // requests and returns in the two registers of the instance
  bit          forward_valid [2] = '{0, 0};
  bit          forward_optional [2] = '{0, 0};
  logic        forward_write [2] = '{0, 0};
  logic [15:0] forward_addr [2] = '{0, 0};
  logic [31:0] forward_wdata [2] = '{0, 0};
  bit          return_valid [2] = '{0, 0};
  bit          return_optional [2] = '{0, 0};
  logic [31:0] return_rdata [2] = '{0, 0};

  // request claimed by this instance
  bit          own_pending = 0;
  int          own_entry = 0;
  bit          own_core = 0;
  bit          own_must_drop = 0;
  logic [15:0] own_addr = '0;

  always @(posedge reg_clk) begin
    edge_count++;

    if (reg_rst_n === 1'b0) begin
      reg_since_fall++;
      reg_since_rise = 0;
    end else begin
      reg_since_fall = 0;
      if (reg_since_rise <= OPEN_EDGES) begin
        reg_since_rise++;
      end
    end
    unsettled = reg_rst_n !== 1'b1 || reg_since_rise <= OPEN_EDGES;

    if (core_rst_n === 1'b0) begin
      if (core_since_fall == 0) begin
        core_fall_edge = edge_count;
      end
      core_since_fall++;
    end else begin
      core_since_fall = 0;
    end

    if (own_pending) begin
      if (edge_count - own_entry > CORE_ACK_CYCLES) begin
        own_pending = 0;
      end
    end

    // forwarded request, two cycles after it entered
    if (armed) begin
      if (out_req === 1'b1) begin
        if (!forward_valid[1]) begin
          fail($sformatf("chain: request on chain_out_* with none entering two cycles before (addr %h)", out_addr));
        end else if (out_write !== forward_write[1] || out_addr !== forward_addr[1]
                     || (forward_write[1] && out_wdata !== forward_wdata[1])) begin
          fail($sformatf("chain: forwarded request write %b addr %h data %h, expected write %b addr %h data %h",
                         out_write, out_addr, out_wdata, forward_write[1], forward_addr[1], forward_wdata[1]));
        end
      end else if (forward_valid[1] && !forward_optional[1] && !unsettled) begin
        fail($sformatf("chain: request addr %h entered but did not leave on chain_out_* two cycles later",
                       forward_addr[1]));
      end
    end

    // acknowledges from the east or from this instance
    if (armed) begin
      if (ret_out_ack === 1'b1) begin
        if (return_valid[1]) begin
          if (ret_out_rdata !== return_rdata[1]) begin
            fail($sformatf("chain: returned read data %h, expected %h from chain_ret_in_*", ret_out_rdata,
                           return_rdata[1]));
          end
          if (own_pending && !own_must_drop) begin
            fail("chain: own acknowledge merged with one from chain_ret_in_*");
          end
        end else if (own_pending && own_must_drop) begin
          fail($sformatf("chain: acknowledge for core register %h that entered during core reset", own_addr));
          own_pending = 0;
        end else if (own_pending) begin
          if (own_core && core_fall_edge >= own_entry && edge_count - core_fall_edge + 1 > CLOSE_EDGES) begin
            fail($sformatf("chain: acknowledge for core register %h %0d reg_clk edges after core reset",
                           own_addr, edge_count - core_fall_edge + 1));
          end
          own_pending = 0;
        end else begin
          fail($sformatf("chain: unexpected acknowledge (rdata %h)", ret_out_rdata));
        end
      end else if (return_valid[1] && !return_optional[1] && !unsettled) begin
        fail("chain: acknowledge on chain_ret_in_* did not leave on chain_ret_out_* two cycles later");
      end
    end

    forward_valid[1] = forward_valid[0];
    forward_optional[1] = forward_optional[0] || unsettled;
    forward_write[1] = forward_write[0];
    forward_addr[1] = forward_addr[0];
    forward_wdata[1] = forward_wdata[0];
    forward_valid[0] = in_req === 1'b1;
    forward_optional[0] = unsettled;
    forward_write[0] = in_write;
    forward_addr[0] = {in_addr[15:12] - 4'd1, in_addr[11:0]};
    forward_wdata[0] = in_wdata;

    return_valid[1] = return_valid[0];
    return_optional[1] = return_optional[0] || unsettled;
    return_rdata[1] = return_rdata[0];
    return_valid[0] = ret_in_ack === 1'b1;
    return_optional[0] = unsettled;
    return_rdata[0] = ret_in_rdata;

    // a request to hop 0 is claimed here, unless the chain is in reset
    if (in_req === 1'b1 && in_addr[15:12] == 4'd0 && reg_rst_n === 1'b1) begin
      own_pending = 1;
      own_entry = edge_count;
      own_addr = in_addr;
      own_core = is_core_address(in_addr[11:0]);
      own_must_drop = own_core && core_rst_n === 1'b0 && core_since_fall > CLOSE_EDGES;
    end
  end

endmodule
