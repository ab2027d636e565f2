module core_regs (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         xfer_req,
  input  logic         xfer_write,
  input  logic [5:0]   xfer_addr,
  input  logic [30:0]  xfer_wdata,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,

  input  logic         cnt_chan_discard,
  input  logic         cnt_elem_zero,

  output logic [1:0]   cfg_two_codeword,
  output logic [247:0] cfg_cinit,
  output logic [175:0] cfg_scale
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    READY,
    ACCESS,
    DONE
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        write;
  logic [5:0]  addr;
  logic [30:0] wdata;
  logic [31:0] rdata;

  logic        control_write;
  logic [7:0]  cinit_write;
  logic [7:0]  scale_write;
  logic        control_clk;
  logic [7:0]  cinit_clk;
  logic [7:0]  scale_clk;

  logic [1:0]  control;
  logic [30:0] cinit [8];
  logic [21:0] scale [8];
  logic [15:0] chan_discard;
  logic [15:0] elem_zero;

  sync_bit u_req_sync (
    .clk (core_clk),
    .d   (xfer_req),
    .q   (req_seen)
  );

  // after reset a request is taken only once req has been seen low, so that a
  // request from before the reset is never answered
  always_ff @(posedge core_clk) begin
    if (rst) begin
      state <= WAIT_LOW;
      xfer_ack <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_seen) begin
            state <= READY;
          end
        end
        READY: begin
          if (req_seen) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= DONE;
          xfer_ack <= 1'b1;
        end
        default: begin
          if (!req_seen) begin
            state <= READY;
            xfer_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == READY && req_seen) begin
      write <= xfer_write;
      addr <= xfer_addr;
      wdata <= xfer_wdata;
    end
  end

  // write strobes
  always_comb begin
    control_write = 1'b0;
    cinit_write = 8'd0;
    scale_write = 8'd0;
    if (state == ACCESS && write) begin
      control_write = (addr == 6'h00);
      cinit_write[addr[2:0]] = (addr[5:3] == 3'd2);
      scale_write[addr[2:0]] = (addr[5:3] == 3'd4);
    end
  end

  // register banks, clocked only on their own write or reset
  clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (control_write | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      control <= 2'd0;
    end else begin
      control <= wdata[1:0];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_bank
    clock_gate u_cinit_gate (
      .clk         (core_clk),
      .enable      (cinit_write[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (cinit_clk[i])
    );

    clock_gate u_scale_gate (
      .clk         (core_clk),
      .enable      (scale_write[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (scale_clk[i])
    );

    logic [30:0] cinit_value;
    logic [21:0] scale_value;

    always_ff @(posedge cinit_clk[i]) begin
      if (rst) begin
        cinit_value <= 31'd0;
      end else begin
        cinit_value <= wdata;
      end
    end

    always_ff @(posedge scale_clk[i]) begin
      if (rst) begin
        scale_value <= 22'd0;
      end else begin
        scale_value <= wdata[21:0];
      end
    end

    assign cinit[i] = cinit_value;
    assign scale[i] = scale_value;

    assign cfg_cinit[31*i +: 31] = cinit[i];
    assign cfg_scale[22*i +: 22] = scale[i];
  end

  assign cfg_two_codeword = control;

  // status counters
  always_ff @(posedge core_clk) begin
    if (rst) begin
      chan_discard <= 16'd0;
      elem_zero <= 16'd0;
    end else begin
      if (cnt_chan_discard && chan_discard != 16'hffff) begin
        chan_discard <= chan_discard + 16'd1;
      end
      if (cnt_elem_zero && elem_zero != 16'hffff) begin
        elem_zero <= elem_zero + 16'd1;
      end
    end
  end

  // read data, zero for a write
  always_comb begin
    rdata = 32'd0;
    case (addr[5:3])
      3'd0: rdata = (addr[2:0] == 3'd0) ? {30'd0, control} : 32'd0;
      3'd2: rdata = {1'b0, cinit[addr[2:0]]};
      3'd4: rdata = {10'd0, scale[addr[2:0]]};
      3'd6: begin
        if (addr[2:0] == 3'd0) begin
          rdata = {16'd0, chan_discard};
        end
        if (addr[2:0] == 3'd1) begin
          rdata = {16'd0, elem_zero};
        end
      end
      default: rdata = 32'd0;
    endcase
    if (write) begin
      rdata = 32'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == ACCESS) begin
      xfer_rdata <= rdata;
    end
  end

endmodule
