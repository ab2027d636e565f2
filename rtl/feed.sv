module feed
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

  input  logic         chan_valid,
  input  logic [255:0] chan_data,
  input  logic         chan_carrier,
  input  logic         chan_slot,
  input  logic [8:0]   chan_block,
  output logic         chan_ready_raw,

  input  logic [1:0]   cfg_two_codeword,
  input  logic [247:0] cfg_cinit,
  input  logic         iss_can_start,
  input  logic         rob_pop,

  output logic         fe_start,
  output logic [255:0] fe_chan,
  output logic [127:0] fe_y,
  output logic [3:0]   fe_mod,
  output elem_meta_t   fe_meta,

  output logic         cnt_chan_discard,
  output logic         cnt_elem_zero
);

  logic         write_done;
  logic [1:0]   write_pending;
  logic         accepted;
  logic [1:0]   accepted_region;
  logic         accepted_reads;

  logic         next_valid;
  logic         next_ready;
  logic [127:0] next_y;
  elem_meta_t   next_meta;
  logic         next_parity;
  logic [2:0]   next_pair;
  logic [7:0]   next_addr;
  logic [1:0]   next_ahead;

  elem_input u_elem_input (
    .core_clk         (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .elem_valid       (elem_valid),
    .elem_data        (elem_data),
    .elem_carrier     (elem_carrier),
    .elem_slot        (elem_slot),
    .elem_block       (elem_block),
    .elem_mod         (elem_mod),
    .elem_first       (elem_first),
    .elem_ready_raw   (elem_ready_raw),
    .cfg_two_codeword (cfg_two_codeword),
    .cfg_cinit        (cfg_cinit),
    .rob_pop          (rob_pop),
    .write_done       (write_done),
    .write_pending    (write_pending),
    .accepted         (accepted),
    .accepted_region  (accepted_region),
    .accepted_reads   (accepted_reads),
    .out_valid        (next_valid),
    .out_ready        (next_ready),
    .out_y            (next_y),
    .out_meta         (next_meta),
    .out_parity       (next_parity),
    .out_pair         (next_pair),
    .out_addr         (next_addr),
    .out_ahead        (next_ahead),
    .cnt_elem_zero    (cnt_elem_zero)
  );

  chan_store u_chan_store (
    .core_clk         (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .chan_valid       (chan_valid),
    .chan_data        (chan_data),
    .chan_carrier     (chan_carrier),
    .chan_slot        (chan_slot),
    .chan_block       (chan_block),
    .chan_ready_raw   (chan_ready_raw),
    .write_done       (write_done),
    .write_pending    (write_pending),
    .accepted         (accepted),
    .accepted_region  (accepted_region),
    .accepted_reads   (accepted_reads),
    .in_valid         (next_valid),
    .in_ready         (next_ready),
    .in_y             (next_y),
    .in_meta          (next_meta),
    .in_parity        (next_parity),
    .in_pair          (next_pair),
    .in_addr          (next_addr),
    .in_ahead         (next_ahead),
    .iss_can_start    (iss_can_start),
    .fe_start         (fe_start),
    .fe_chan          (fe_chan),
    .fe_y             (fe_y),
    .fe_mod           (fe_mod),
    .fe_meta          (fe_meta),
    .cnt_chan_discard (cnt_chan_discard)
  );

endmodule
