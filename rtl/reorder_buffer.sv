module reorder_buffer
  import catshark_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  word_valid,
  input  logic [SLOT_WIDTH-1:0] word_slot,
  input  logic [95:0]           word_data,

  output logic                  llr_valid_raw,
  input  logic                  llr_ready,
  output logic [95:0]           llr_data,
  output logic                  rob_pop
);

  localparam int ENTRIES = 1 << SLOT_WIDTH;
  localparam int QUEUE = 3;

  // write queue; a read of the same bank goes first and the word waits here
  logic [1:0]            pending;
  logic [SLOT_WIDTH-1:0] pending_slot [2];
  logic [95:0]           pending_data [2];
  logic                  write_go;
  logic                  read_go;
  logic [SLOT_WIDTH-1:0] head;

  assign write_go = pending[0] && !(read_go && head[0] == pending_slot[0][0]);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      case ({word_valid, write_go})
        2'b10: pending <= {pending[0], 1'b1};
        2'b01: pending <= {1'b0, pending[1]};
        default: pending <= pending;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_go) begin
      pending_slot[0] <= pending_slot[1];
      pending_data[0] <= pending_data[1];
    end
    if (word_valid) begin
      if (!pending[0] || (write_go && !pending[1])) begin
        pending_slot[0] <= word_slot;
        pending_data[0] <= word_data;
      end else begin
        pending_slot[1] <= word_slot;
        pending_data[1] <= word_data;
      end
    end
  end

  // written flags and the head
  logic [ENTRIES-1:0]    written;
  logic [SLOT_WIDTH-1:0] head_plus;
  logic                  head_ready;
  logic                  head_ready_next;
  logic                  reading;
  logic [1:0]            stored;
  logic [2:0]            occupancy;

  assign occupancy = 3'(llr_valid_raw) + 3'(stored) + 3'(reading);
  assign read_go = head_ready && occupancy <= 3'(QUEUE);

  always_comb begin
    if (read_go) begin
      head_ready_next = written[head_plus] || (write_go && pending_slot[0] == head_plus);
    end else begin
      head_ready_next = written[head] || (write_go && pending_slot[0] == head);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      written <= '0;
      head <= '0;
      head_plus <= SLOT_WIDTH'(1);
      head_ready <= 1'b0;
    end else begin
      if (write_go) begin
        written[pending_slot[0]] <= 1'b1;
      end
      if (read_go) begin
        written[head] <= 1'b0;
        head <= head_plus;
        head_plus <= head_plus + SLOT_WIDTH'(1);
      end
      head_ready <= head_ready_next;
    end
  end

  // banks by slot parity
  logic [95:0] read_data [2];
  logic        read_bank;

  logic [1:0] bank_write;
  logic [1:0] bank_enable;
  logic [7:0] address [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = write_go && pending_slot[0][0] == 1'(b);
      bank_enable[b] = bank_write[b] || (read_go && head[0] == 1'(b));
      address[b] = bank_write[b] ? pending_slot[0][SLOT_WIDTH-1:1] : head[SLOT_WIDTH-1:1];
    end
  end

  sram_256x64 u_rob_ram_lo_0 (
    .clk    (core_clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (address[0]),
    .wdata  (pending_data[0][63:0]),
    .rdata  (read_data[0][63:0])
  );

  sram_256x32 u_rob_ram_hi_0 (
    .clk    (core_clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (address[0]),
    .wdata  (pending_data[0][95:64]),
    .rdata  (read_data[0][95:64])
  );

  sram_256x64 u_rob_ram_lo_1 (
    .clk    (core_clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (address[1]),
    .wdata  (pending_data[0][63:0]),
    .rdata  (read_data[1][63:0])
  );

  sram_256x32 u_rob_ram_hi_1 (
    .clk    (core_clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (address[1]),
    .wdata  (pending_data[0][95:64]),
    .rdata  (read_data[1][95:64])
  );

  // output queue. Every word read goes through the queue, so that llr_ready
  // reaches only the pin register and the read side of the queue.
  logic [95:0] queue [QUEUE];
  logic [95:0] queue_out;
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic        load;
  logic        from_queue;
  logic [1:0]  stored_kept;
  logic [1:0]  stored_sent;
  logic        pin_clk;

  assign load = !llr_valid_raw || llr_ready;
  assign from_queue = stored != 2'd0;
  assign stored_kept = stored + 2'(reading);
  assign stored_sent = stored_kept - 2'(from_queue);

  // the pin register is loaded through its own gate to keep the fan-out of
  // llr_ready small, since that input arrives late
  clock_gate u_pin_gate (
    .clk         (core_clk),
    .enable      ((load && from_queue) | rst),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      reading <= 1'b0;
      stored <= '0;
      queue_read <= '0;
      queue_write <= '0;
      llr_valid_raw <= 1'b0;
      rob_pop <= 1'b0;
    end else begin
      reading <= read_go;
      stored <= load ? stored_sent : stored_kept;
      if (reading) begin
        queue_write <= queue_write == 2'(QUEUE - 1) ? 2'd0 : queue_write + 2'd1;
      end
      if (load && from_queue) begin
        queue_read <= queue_read == 2'(QUEUE - 1) ? 2'd0 : queue_read + 2'd1;
      end
      if (load) begin
        llr_valid_raw <= from_queue;
      end
      rob_pop <= llr_valid_raw && llr_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    read_bank <= head[0];
    // the pointers count 0 to QUEUE - 1 only; each entry is written and read by
    // an explicit compare, so that no index falls outside the queue
    for (int i = 0; i < QUEUE; i++) begin
      if (reading && queue_write == 2'(i)) begin
        queue[i] <= read_data[read_bank];
      end
    end
  end

  always_comb begin
    queue_out = queue[QUEUE - 1];
    for (int i = 0; i < QUEUE - 1; i++) begin
      if (queue_read == 2'(i)) begin
        queue_out = queue[i];
      end
    end
  end

  always_ff @(posedge pin_clk) begin
    llr_data <= queue_out;
  end

`ifndef SYNTHESIS
  // the checks start with the first reset, since the flip-flops may start in any state
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  property no_write_overflow;
    @(posedge core_clk) disable iff (rst || !checks_armed) word_valid |-> !pending[1] || write_go;
  endproperty

  property no_queue_overflow;
    @(posedge core_clk) disable iff (rst || !checks_armed) reading |-> stored != 2'(QUEUE);
  endproperty

  assert property (no_write_overflow);
  assert property (no_queue_overflow);
`endif

endmodule
