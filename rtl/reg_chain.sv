module reg_chain (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic        chain_in_req,
  input  logic        chain_in_write,
  input  logic [15:0] chain_in_addr,
  input  logic [31:0] chain_in_wdata,
  output logic        chain_out_req,
  output logic        chain_out_write,
  output logic [15:0] chain_out_addr,
  output logic [31:0] chain_out_wdata,

  input  logic        chain_ret_in_ack,
  input  logic [31:0] chain_ret_in_rdata,
  output logic        chain_ret_out_ack,
  output logic [31:0] chain_ret_out_rdata,

  output logic        xfer_req,
  output logic        xfer_write,
  output logic [5:0]  xfer_addr,
  output logic [30:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4353_0001 | (32'(catshark_pkg::SLICES) << 8);

  logic        rst_sync;
  logic        rst;
  logic        open;
  logic        core_rst;

  logic        west_req;
  logic        west_write;
  logic [15:0] west_addr;
  logic [31:0] west_wdata;
  logic        east_req;

  logic [3:0]  hop;
  logic [11:0] offset;
  logic        claim;
  logic        core_register;
  logic        local_claim;
  logic        core_request;
  logic [31:0] local_rdata;

  logic        ack_seen;
  logic        pending;
  logic        busy;
  logic        core_done;
  logic [1:0]  drops;
  logic [16:0] dropped_sum;
  logic [15:0] dropped;

  logic        reply_ack;
  logic [31:0] reply_rdata;
  logic        ret_east_ack;
  logic [31:0] ret_east_rdata;
  logic        ret_west_ack;
  logic [31:0] ret_west_rdata;

  // resets and port flag
  reset_sync u_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst_sync)
  );

  reset_sync u_core_reset_sync (
    .clk       (reg_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  port_flag u_port_flag (
    .clk  (reg_clk),
    .rst  (rst_sync),
    .open (open)
  );

  always_ff @(posedge reg_clk) begin
    rst <= rst_sync;
  end

  // west registers
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      west_req <= 1'b0;
    end else begin
      west_req <= chain_in_req & open;
    end
    west_write <= chain_in_write;
    west_addr <= chain_in_addr;
    west_wdata <= chain_in_wdata;
  end

  // east registers
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      east_req <= 1'b0;
    end else begin
      east_req <= west_req;
    end
    chain_out_write <= west_write;
    chain_out_addr <= {west_addr[15:12] - 4'd1, west_addr[11:0]};
    chain_out_wdata <= west_wdata;
  end

  assign chain_out_req = east_req & open;

  // hop and address decode
  assign hop = west_addr[15:12];
  assign offset = west_addr[11:0];
  assign claim = west_req & (hop == 4'd0);

  always_comb begin
    core_register = 1'b0;
    if (offset == 12'h100 || offset == 12'h130 || offset == 12'h131) begin
      core_register = 1'b1;
    end
    if (offset[11:3] == 9'h022 || offset[11:3] == 9'h024) begin
      core_register = 1'b1;
    end
  end

  assign local_claim = claim & ~core_register;
  assign core_request = claim & core_register;

  always_comb begin
    local_rdata = 32'd0;
    if (!west_write && offset == 12'h000) begin
      local_rdata = ID_VALUE;
    end
    if (!west_write && offset == 12'h001) begin
      local_rdata = {16'd0, dropped};
    end
  end

  // core register handshake
  sync_bit u_ack_sync (
    .clk (reg_clk),
    .d   (xfer_ack),
    .q   (ack_seen)
  );

  assign busy = pending | xfer_req;

  // a request waits in pending until the previous acknowledge has fallen, and
  // its fields are set a cycle ahead of req so that they settle before the core
  // can sample them. after a reg reset cuts a request short, the minimum reset
  // length lets the core finish its acknowledge before a new request is raised.
  always_ff @(posedge reg_clk) begin
    if (rst || core_rst) begin
      pending <= 1'b0;
      xfer_req <= 1'b0;
    end else begin
      if (core_request && !busy) begin
        pending <= 1'b1;
      end
      if (pending && !ack_seen) begin
        pending <= 1'b0;
        xfer_req <= 1'b1;
      end
      if (xfer_req && ack_seen) begin
        xfer_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (core_request && !busy) begin
      xfer_write <= west_write;
      xfer_addr <= west_addr[5:0];
      xfer_wdata <= west_wdata[30:0];
    end
  end

  assign core_done = xfer_req & ack_seen & ~core_rst;

  // dropped requests
  assign drops = {1'b0, core_rst & core_request} + {1'b0, core_rst & busy};
  assign dropped_sum = {1'b0, dropped} + {15'd0, drops};

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      dropped <= 16'd0;
    end else if (dropped_sum[16]) begin
      dropped <= 16'hffff;
    end else begin
      dropped <= dropped_sum[15:0];
    end
  end

  // own reply
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      reply_ack <= 1'b0;
    end else begin
      reply_ack <= local_claim | core_done;
    end
    if (local_claim) begin
      reply_rdata <= local_rdata;
    end else if (core_done) begin
      reply_rdata <= xfer_rdata;
    end else begin
      reply_rdata <= 32'd0;
    end
  end

  // return path
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      ret_east_ack <= 1'b0;
      ret_west_ack <= 1'b0;
    end else begin
      ret_east_ack <= chain_ret_in_ack;
      ret_west_ack <= ret_east_ack | reply_ack;
    end
    ret_east_rdata <= chain_ret_in_rdata;
    ret_west_rdata <= ret_east_rdata | reply_rdata;
  end

  assign chain_ret_out_ack = ret_west_ack & open;
  assign chain_ret_out_rdata = ret_west_rdata;

endmodule
