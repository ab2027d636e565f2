module elem_input
  import catshark_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         elem_valid,
  input  logic [127:0] elem_data,
  input  logic         elem_carrier,
  input  logic         elem_slot,
  input  logic [8:0]   elem_block,
  input  logic [3:0]   elem_mod,
  input  logic         elem_first,
  output logic         elem_ready_raw,

  input  logic [1:0]   cfg_two_codeword,
  input  logic [247:0] cfg_cinit,
  input  logic         rob_pop,

  input  logic         write_done,
  input  logic [1:0]   write_pending,
  output logic         accepted,
  output logic [1:0]   accepted_region,
  output logic         accepted_reads,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_y,
  output elem_meta_t   out_meta,
  output logic         out_parity,
  output logic [2:0]   out_pair,
  output logic [7:0]   out_addr,
  output logic [1:0]   out_ahead,

  output logic         cnt_elem_zero
);

  localparam int BLOCKS = 273;
  localparam int ROB_DEPTH = 512;

  function automatic logic [1:0] ahead_after(logic [1:0] ahead, logic done);
    return (done && ahead != 2'd0) ? ahead - 2'd1 : ahead;
  endfunction

  // skid buffer
  logic [1:0]   skid_valid;
  logic         write_index;
  logic         read_index;
  logic         last_index;
  logic         taken;
  logic         skid_pop;
  logic [1:0]   skid_count;
  logic [1:0]   skid_capture;
  logic [1:0]   skid_clk;

  logic [127:0] skid_data [2];
  logic         skid_carrier [2];
  logic         skid_slot [2];
  logic [8:0]   skid_block [2];
  logic [3:0]   skid_mod [2];
  logic         skid_first [2];
  logic [1:0]   skid_ahead [2];

  assign taken = elem_valid & elem_ready_raw;
  assign skid_count = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};

  // the free entry takes the port every cycle the port is open, so the data flops see no port logic
  assign skid_capture[0] = elem_ready_raw & (write_index == 1'b0);
  assign skid_capture[1] = elem_ready_raw & (write_index == 1'b1);

  for (genvar e = 0; e < 2; e++) begin : g_skid
    clock_gate u_skid_gate (
      .clk         (core_clk),
      .enable      (skid_capture[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[e])
    );

    logic [127:0] data;
    logic         carrier;
    logic         slot;
    logic [8:0]   block;
    logic [3:0]   mod;
    logic         first;

    always_ff @(posedge skid_clk[e]) begin
      data <= elem_data;
      carrier <= elem_carrier;
      slot <= elem_slot;
      block <= elem_block;
      mod <= elem_mod;
      first <= elem_first;
    end

    assign skid_data[e] = data;
    assign skid_carrier[e] = carrier;
    assign skid_slot[e] = slot;
    assign skid_block[e] = block;
    assign skid_mod[e] = mod;
    assign skid_first[e] = first;
  end

  // acceptance is applied one edge late, in step with the channel store; ahead counts the estimates
  // accepted before the element that are not yet written, and saturates because later estimates
  // count down too
  logic [1:0] ahead_start;
  logic       head_fresh;
  logic [1:0] head_ahead;

  assign ahead_start = write_pending - {1'b0, write_done};
  assign head_fresh = accepted & (last_index == read_index);
  assign head_ahead = head_fresh ? ahead_start : ahead_after(skid_ahead[read_index], write_done);

  assign accepted_region = {skid_carrier[last_index], skid_slot[last_index]};
  assign accepted_reads = skid_block[last_index] < 9'(BLOCKS);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      skid_valid <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      last_index <= 1'b0;
      accepted <= 1'b0;
      skid_ahead[0] <= '0;
      skid_ahead[1] <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (taken && write_index == 1'(e)) begin
          skid_valid[e] <= 1'b1;
        end else if (skid_pop && read_index == 1'(e)) begin
          skid_valid[e] <= 1'b0;
        end
        if (accepted && last_index == 1'(e)) begin
          skid_ahead[e] <= ahead_start;
        end else begin
          skid_ahead[e] <= ahead_after(skid_ahead[e], write_done);
        end
      end
      if (taken) begin
        write_index <= ~write_index;
        last_index <= write_index;
      end
      if (skid_pop) begin
        read_index <= ~read_index;
      end
      accepted <= taken;
    end
  end

  // reorder slots outstanding; a word that left frees its slot one edge late
  logic       popped;
  logic [9:0] outstanding;
  logic [9:0] outstanding_next;

  assign outstanding_next = outstanding + {9'd0, accepted} - {9'd0, popped};

  // ready counts an acceptance on every open edge, so it needs no port input; it may close one
  // cycle early when the port was idle
  logic [2:0] skid_bound;
  logic [10:0] slot_bound;

  assign skid_bound = {1'b0, skid_count} + {2'b00, elem_ready_raw} - {2'b00, skid_pop};
  assign slot_bound = {1'b0, outstanding_next} + {10'd0, elem_ready_raw};

  always_ff @(posedge core_clk) begin
    if (rst) begin
      popped <= 1'b0;
      outstanding <= '0;
      elem_ready_raw <= 1'b0;
    end else begin
      popped <= rob_pop;
      outstanding <= outstanding_next;
      elem_ready_raw <= (skid_bound <= 3'd1) && (slot_bound < 11'(ROB_DEPTH));
    end
  end

  // tag stage
  logic         tag_valid;
  logic         tag_ready;
  logic         tag_clk;
  logic         tag_move;
  logic [127:0] tag_y;
  logic         tag_carrier;
  logic         tag_slot;
  logic         tag_zero;
  logic [3:0]   tag_mod;
  logic         tag_first;
  logic [2:0]   tag_pair;
  logic [7:0]   tag_addr;
  logic [30:0]  tag_restart_0;
  logic [30:0]  tag_restart_1;
  logic [1:0]   tag_ahead;

  assign tag_move = tag_valid & out_ready;
  assign tag_ready = ~tag_valid | out_ready;
  assign skid_pop = skid_valid[read_index] & tag_ready;

  // entry = region * 320 + block is split as region * 256 + (region * 64 + block), and the second
  // part stays below 512 for a block below 273, so its bit 8 carries into the pair
  logic         head_carrier;
  logic         head_slot;
  logic [8:0]   head_block;
  logic [1:0]   head_region;
  logic [8:0]   head_offset;
  logic [30:0]  head_cinit_0;
  logic [30:0]  head_cinit_1;
  logic [30:0]  head_restart_0;
  logic [30:0]  head_restart_1;

  assign head_carrier = skid_carrier[read_index];
  assign head_slot = skid_slot[read_index];
  assign head_block = skid_block[read_index];
  assign head_region = {head_carrier, head_slot};
  assign head_offset = {1'b0, head_region, 6'd0} + head_block;

  // the c_init words of the coming head are selected a cycle ahead, to keep the head index out of
  // the jump matrices' path. The words of the port's region and of the queued entry's region are
  // looked up side by side, and the port's valid only chooses between them at the end, so that it
  // reaches the 62 flip-flops through one multiplexer
  logic         coming_index;
  logic         coming_bypass;
  logic         queued_carrier;
  logic         queued_slot;
  logic [30:0]  port_cinit_0;
  logic [30:0]  port_cinit_1;
  logic [30:0]  queued_cinit_0;
  logic [30:0]  queued_cinit_1;

  assign coming_index = skid_pop ? ~read_index : read_index;
  assign coming_bypass = taken && write_index == coming_index;
  assign queued_carrier = skid_carrier[coming_index];
  assign queued_slot = skid_slot[coming_index];
  assign port_cinit_0 = cfg_cinit[31 * {elem_carrier, 1'b0, elem_slot} +: 31];
  assign port_cinit_1 = cfg_cinit[31 * {elem_carrier, 1'b1, elem_slot} +: 31];
  assign queued_cinit_0 = cfg_cinit[31 * {queued_carrier, 1'b0, queued_slot} +: 31];
  assign queued_cinit_1 = cfg_cinit[31 * {queued_carrier, 1'b1, queued_slot} +: 31];

  always_ff @(posedge core_clk) begin
    head_cinit_0 <= coming_bypass ? port_cinit_0 : queued_cinit_0;
    head_cinit_1 <= coming_bypass ? port_cinit_1 : queued_cinit_1;
  end

  gold_jump u_jump_0 (
    .cinit (head_cinit_0),
    .x2    (head_restart_0)
  );

  gold_jump u_jump_1 (
    .cinit (head_cinit_1),
    .x2    (head_restart_1)
  );

  clock_gate u_tag_gate (
    .clk         (core_clk),
    .enable      (skid_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_y <= skid_data[read_index];
    tag_carrier <= head_carrier;
    tag_slot <= head_slot;
    tag_zero <= head_block >= 9'(BLOCKS);
    tag_mod <= skid_mod[read_index];
    tag_first <= skid_first[read_index];
    tag_pair <= 3'({1'b0, head_region} + {2'b00, head_offset[8]});
    tag_addr <= head_offset[7:0];
    tag_restart_0 <= head_restart_0;
    tag_restart_1 <= head_restart_1;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
      tag_ahead <= '0;
    end else begin
      if (skid_pop) begin
        tag_valid <= 1'b1;
      end else if (tag_move) begin
        tag_valid <= 1'b0;
      end
      tag_ahead <= skid_pop ? head_ahead : ahead_after(tag_ahead, write_done);
    end
  end

  // scrambling mask and reorder slot
  logic [15:0]           mask;
  logic [SLOT_WIDTH-1:0] next_slot;

  descrambler u_descrambler (
    .core_clk     (core_clk),
    .rst          (rst),
    .advance      (tag_move),
    .carrier      (tag_carrier),
    .first        (tag_first),
    .two_codeword (cfg_two_codeword[tag_carrier]),
    .modulation   (tag_mod),
    .restart_0    (tag_restart_0),
    .restart_1    (tag_restart_1),
    .mask         (mask)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      next_slot <= '0;
      cnt_elem_zero <= 1'b0;
    end else begin
      if (tag_move) begin
        next_slot <= next_slot + 1'b1;
      end
      cnt_elem_zero <= tag_move & tag_zero;
    end
  end

  assign out_valid = tag_valid;
  assign out_y = tag_y;
  assign out_meta.zero = tag_zero;
  assign out_meta.carrier = tag_carrier;
  assign out_meta.modulation = tag_mod;
  assign out_meta.mask = mask;
  assign out_meta.slot = next_slot;
  assign out_parity = tag_slot;
  assign out_pair = tag_pair;
  assign out_addr = tag_addr;
  assign out_ahead = tag_ahead;

endmodule
