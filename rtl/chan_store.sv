module chan_store
  import catshark_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         chan_valid,
  input  logic [255:0] chan_data,
  input  logic         chan_carrier,
  input  logic         chan_slot,
  input  logic [8:0]   chan_block,
  output logic         chan_ready_raw,

  output logic         write_done,
  output logic [1:0]   write_pending,
  input  logic         accepted,
  input  logic [1:0]   accepted_region,
  input  logic         accepted_reads,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_y,
  input  elem_meta_t   in_meta,
  input  logic         in_parity,
  input  logic [2:0]   in_pair,
  input  logic [7:0]   in_addr,
  input  logic [1:0]   in_ahead,

  input  logic         iss_can_start,
  output logic         fe_start,
  output logic [255:0] fe_chan,
  output logic [127:0] fe_y,
  output logic [3:0]   fe_mod,
  output elem_meta_t   fe_meta,

  output logic         cnt_chan_discard
);

  localparam int BLOCKS = 273;
  localparam int PAIRS = 5;

  // skid buffer
  logic [1:0]   skid_valid;
  logic         write_index;
  logic         read_index;
  logic         last_index;
  logic         chan_accepted;
  logic         taken;
  logic [1:0]   skid_count;
  logic [1:0]   skid_capture;
  logic [1:0]   skid_clk;

  logic [255:0] skid_data [2];
  logic         skid_carrier [2];
  logic         skid_slot [2];
  logic [8:0]   skid_block [2];

  assign taken = chan_valid & chan_ready_raw;
  assign skid_count = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};

  // the free entry takes the port every cycle the port is open, so the data flops see no port logic
  assign skid_capture[0] = chan_ready_raw & (write_index == 1'b0);
  assign skid_capture[1] = chan_ready_raw & (write_index == 1'b1);

  for (genvar e = 0; e < 2; e++) begin : g_skid
    clock_gate u_skid_gate (
      .clk         (core_clk),
      .enable      (skid_capture[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[e])
    );

    logic [255:0] data;
    logic         carrier;
    logic         slot;
    logic [8:0]   block;

    always_ff @(posedge skid_clk[e]) begin
      data <= chan_data;
      carrier <= chan_carrier;
      slot <= chan_slot;
      block <= chan_block;
    end

    assign skid_data[e] = data;
    assign skid_carrier[e] = carrier;
    assign skid_slot[e] = slot;
    assign skid_block[e] = block;
  end

  // element reads
  logic         queue_valid;
  logic         queue_pop;
  logic [127:0] queue_y;
  elem_meta_t   queue_meta;
  logic         queue_parity;
  logic [2:0]   queue_pair;
  logic [7:0]   queue_addr;
  logic [1:0]   queue_ahead;
  logic         read_go;
  logic         read_issue;
  logic [1:0]   read_region;
  logic [3:0]   read_of_region;

  // pending reads by region; a read is counted one edge late, which holds a waiting estimate one
  // cycle longer and keeps the queue head out of the counters' path
  logic [3:0]   pending [4];
  logic [3:0]   pending_next [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      pending_next[r] = pending[r] + 4'(accepted && accepted_reads && accepted_region == 2'(r))
                        - 4'(read_of_region[r]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_of_region <= '0;
      for (int r = 0; r < 4; r++) begin
        pending[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        read_of_region[r] <= read_issue && read_region == 2'(r);
        pending[r] <= pending_next[r];
      end
    end
  end

  // write order: an estimate takes its region's pending count on the edge after its acceptance,
  // together with the element accepted on the same edge, and counts it down as those elements read.
  // Every wait is on a transfer accepted earlier (an estimate on earlier elements of its region and on
  // the estimate ahead of it, an element on earlier estimates and on the element ahead of it), so the
  // oldest unfinished transfer never waits and the two ports cannot deadlock.
  logic [3:0]   skid_wait [2];
  logic [2:0]   skid_pair [2];
  logic [7:0]   skid_addr [2];
  logic         skid_discard [2];
  logic [1:0]   skid_region [2];
  logic [8:0]   last_offset;

  assign skid_region[0] = {skid_carrier[0], skid_slot[0]};
  assign skid_region[1] = {skid_carrier[1], skid_slot[1]};
  assign last_offset = {1'b0, skid_region[last_index], 6'd0} + skid_block[last_index];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      skid_wait[0] <= '0;
      skid_wait[1] <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (chan_accepted && last_index == 1'(e)) begin
          skid_wait[e] <= pending_next[skid_region[e]];
        end else begin
          skid_wait[e] <= skid_wait[e] - 4'(read_of_region[skid_region[e]]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (chan_accepted) begin
      skid_pair[last_index] <= 3'({1'b0, skid_region[last_index]} + {2'b00, last_offset[8]});
      skid_addr[last_index] <= last_offset[7:0];
      skid_discard[last_index] <= skid_block[last_index] >= 9'(BLOCKS);
    end
  end

  // write from the head; a read of the same pair goes first
  logic         head_fresh;
  logic         head_valid;
  logic         collide;
  logic         ram_write;

  assign head_fresh = chan_accepted & (last_index == read_index);
  assign head_valid = skid_valid[read_index];
  assign collide = read_issue & (queue_pair == skid_pair[read_index]);
  assign write_done = head_valid & ~head_fresh & (skid_discard[read_index] | (skid_wait[read_index] == 4'd0 & ~collide));
  assign ram_write = write_done & ~skid_discard[read_index];

  logic [2:0]   chan_bound;

  assign chan_bound = {1'b0, skid_count} + {2'b00, chan_ready_raw} - {2'b00, write_done};

  always_ff @(posedge core_clk) begin
    if (rst) begin
      skid_valid <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      last_index <= 1'b0;
      chan_accepted <= 1'b0;
      write_pending <= '0;
      chan_ready_raw <= 1'b0;
      cnt_chan_discard <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (taken && write_index == 1'(e)) begin
          skid_valid[e] <= 1'b1;
        end else if (write_done && read_index == 1'(e)) begin
          skid_valid[e] <= 1'b0;
        end
      end
      if (taken) begin
        write_index <= ~write_index;
        last_index <= write_index;
      end
      if (write_done) begin
        read_index <= ~read_index;
      end
      chan_accepted <= taken;
      write_pending <= write_pending + {1'b0, chan_accepted} - {1'b0, write_done};
      chan_ready_raw <= chan_bound <= 3'd1;
      cnt_chan_discard <= write_done & skid_discard[read_index];
    end
  end

  // element queue
  elem_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .core_clk    (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_y        (in_y),
    .in_meta     (in_meta),
    .in_parity   (in_parity),
    .in_pair     (in_pair),
    .in_addr     (in_addr),
    .in_ahead    (in_ahead),
    .write_done  (write_done),
    .head_valid  (queue_valid),
    .head_pop    (queue_pop),
    .head_y      (queue_y),
    .head_meta   (queue_meta),
    .head_parity (queue_parity),
    .head_pair   (queue_pair),
    .head_addr   (queue_addr),
    .head_ahead  (queue_ahead)
  );

  // read for the queue head once the output register is empty; the head leaves the queue on the
  // next edge with the read data
  logic         in_flight;
  logic         out_valid;

  assign read_go = queue_valid & ~in_flight & ~out_valid & (queue_meta.zero | (queue_ahead == 2'd0));
  assign read_issue = read_go & ~queue_meta.zero;
  assign read_region = {queue_meta.carrier, queue_parity};
  assign queue_pop = in_flight;

  // channel pairs
  logic [PAIRS-1:0]       ram_enable;
  logic [PAIRS-1:0]       ram_write_pair;
  logic [PAIRS-1:0][7:0]  ram_addr;
  logic [PAIRS-1:0][255:0] ram_rdata;
  logic [255:0]           write_data;

  assign write_data = skid_data[read_index];

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      ram_write_pair[k] = ram_write && skid_pair[read_index] == 3'(k);
      ram_enable[k] = (read_issue && queue_pair == 3'(k)) || ram_write_pair[k];
      ram_addr[k] = (read_issue && queue_pair == 3'(k)) ? queue_addr : skid_addr[read_index];
    end
  end

  sram_256x128 u_chan_ram_0 (
    .clk   (core_clk),
    .enable(ram_enable[0]),
    .write (ram_write_pair[0]),
    .addr  (ram_addr[0]),
    .wdata (write_data[127:0]),
    .rdata (ram_rdata[0][127:0])
  );

  sram_256x128 u_chan_ram_1 (
    .clk   (core_clk),
    .enable(ram_enable[0]),
    .write (ram_write_pair[0]),
    .addr  (ram_addr[0]),
    .wdata (write_data[255:128]),
    .rdata (ram_rdata[0][255:128])
  );

  sram_256x128 u_chan_ram_2 (
    .clk   (core_clk),
    .enable(ram_enable[1]),
    .write (ram_write_pair[1]),
    .addr  (ram_addr[1]),
    .wdata (write_data[127:0]),
    .rdata (ram_rdata[1][127:0])
  );

  sram_256x128 u_chan_ram_3 (
    .clk   (core_clk),
    .enable(ram_enable[1]),
    .write (ram_write_pair[1]),
    .addr  (ram_addr[1]),
    .wdata (write_data[255:128]),
    .rdata (ram_rdata[1][255:128])
  );

  sram_256x128 u_chan_ram_4 (
    .clk   (core_clk),
    .enable(ram_enable[2]),
    .write (ram_write_pair[2]),
    .addr  (ram_addr[2]),
    .wdata (write_data[127:0]),
    .rdata (ram_rdata[2][127:0])
  );

  sram_256x128 u_chan_ram_5 (
    .clk   (core_clk),
    .enable(ram_enable[2]),
    .write (ram_write_pair[2]),
    .addr  (ram_addr[2]),
    .wdata (write_data[255:128]),
    .rdata (ram_rdata[2][255:128])
  );

  sram_256x128 u_chan_ram_6 (
    .clk   (core_clk),
    .enable(ram_enable[3]),
    .write (ram_write_pair[3]),
    .addr  (ram_addr[3]),
    .wdata (write_data[127:0]),
    .rdata (ram_rdata[3][127:0])
  );

  sram_256x128 u_chan_ram_7 (
    .clk   (core_clk),
    .enable(ram_enable[3]),
    .write (ram_write_pair[3]),
    .addr  (ram_addr[3]),
    .wdata (write_data[255:128]),
    .rdata (ram_rdata[3][255:128])
  );

  sram_256x128 u_chan_ram_8 (
    .clk   (core_clk),
    .enable(ram_enable[4]),
    .write (ram_write_pair[4]),
    .addr  (ram_addr[4]),
    .wdata (write_data[127:0]),
    .rdata (ram_rdata[4][127:0])
  );

  sram_256x128 u_chan_ram_9 (
    .clk   (core_clk),
    .enable(ram_enable[4]),
    .write (ram_write_pair[4]),
    .addr  (ram_addr[4]),
    .wdata (write_data[255:128]),
    .rdata (ram_rdata[4][255:128])
  );

  // output register
  logic         out_clk;
  logic [255:0] read_data;
  logic [2:0]   gap;

  // the macros' output is unknown after an idle cycle, so it is taken only in the cycle after the read
  always_comb begin
    read_data = '0;
    for (int k = 0; k < PAIRS; k++) begin
      if (queue_pair == 3'(k)) begin
        read_data = ram_rdata[k];
      end
    end
    if (queue_meta.zero) begin
      read_data = '0;
    end
  end

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (in_flight | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    fe_chan <= read_data;
    fe_y <= queue_y;
    fe_mod <= queue_meta.modulation;
    fe_meta <= queue_meta;
  end

  assign fe_start = out_valid & iss_can_start & (gap == 3'd0);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      in_flight <= 1'b0;
      out_valid <= 1'b0;
      gap <= '0;
    end else begin
      in_flight <= read_go;
      if (in_flight) begin
        out_valid <= 1'b1;
      end else if (fe_start) begin
        out_valid <= 1'b0;
      end
      if (fe_start) begin
        gap <= 3'(FE_INTERVAL - 1);
      end else if (gap != 3'd0) begin
        gap <= gap - 3'd1;
      end
    end
  end

endmodule
