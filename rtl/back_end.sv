module back_end
  import catshark_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       fe_start,
  input  logic                       fe_done,
  input  logic [OP_WIDTH-1:0]        beat_a,
  input  logic [OP_WIDTH-1:0]        beat_b,
  input  logic [EXP_WIDTH-1:0]       exponent,
  input  elem_meta_t                 meta_out,
  output logic                       iss_can_start,

  output logic [TILES-1:0]           op_valid,
  output logic [OP_WIDTH-1:0]        op_data_west,
  output logic [OP_WIDTH-1:0]        op_data_east,
  input  logic [TILES-1:0]           res_valid,
  output logic [TILES-1:0]           res_ready,
  input  logic [TILES*RES_WIDTH-1:0] res_data,

  input  logic                       llr_ready,
  output logic                       llr_valid_raw,
  output logic [95:0]                llr_data,
  output logic                       rob_pop,

  input  logic [175:0]               cfg_scale
);

  localparam int TILE_BITS = $clog2(TILES);

  logic                     meta_write;
  logic [TILE_BITS-1:0]     meta_tile;
  elem_meta_t               meta_data;
  logic [EXP_WIDTH-1:0]     meta_exponent;
  logic                     credit_return;
  logic [TILE_BITS-1:0]     credit_tile;

  logic                     beat_valid;
  logic                     beat_last;
  logic [1:0]               beat_index;
  logic [4*DIFF_WIDTH-1:0]  beat_data;
  elem_meta_t               beat_meta;
  logic [EXP_WIDTH-1:0]     beat_exponent;

  logic                     word_valid;
  logic [SLOT_WIDTH-1:0]    word_slot;
  logic [95:0]              word_data;

  issue u_issue (
    .core_clk      (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .fe_start      (fe_start),
    .fe_done       (fe_done),
    .beat_a        (beat_a),
    .beat_b        (beat_b),
    .exponent      (exponent),
    .meta_out      (meta_out),
    .iss_can_start (iss_can_start),
    .op_valid      (op_valid),
    .op_data_west  (op_data_west),
    .op_data_east  (op_data_east),
    .meta_write    (meta_write),
    .meta_tile     (meta_tile),
    .meta_data     (meta_data),
    .meta_exponent (meta_exponent),
    .credit_return (credit_return),
    .credit_tile   (credit_tile)
  );

  collect u_collect (
    .core_clk      (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .meta_write    (meta_write),
    .meta_tile     (meta_tile),
    .meta_data     (meta_data),
    .meta_exponent (meta_exponent),
    .credit_return (credit_return),
    .credit_tile   (credit_tile),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_meta     (beat_meta),
    .beat_exponent (beat_exponent)
  );

  llr_unit u_llr_unit (
    .core_clk      (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg_scale     (cfg_scale),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_meta     (beat_meta),
    .beat_exponent (beat_exponent),
    .word_valid    (word_valid),
    .word_slot     (word_slot),
    .word_data     (word_data)
  );

  reorder_buffer u_reorder_buffer (
    .core_clk      (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_slot     (word_slot),
    .word_data     (word_data),
    .llr_valid_raw (llr_valid_raw),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .rob_pop       (rob_pop)
  );

endmodule
