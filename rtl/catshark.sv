module catshark (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic         chan_valid,
  output logic         chan_ready,
  input  logic [255:0] chan_data,
  input  logic         chan_carrier,
  input  logic         chan_slot,
  input  logic [8:0]   chan_block,

  input  logic         elem_valid,
  output logic         elem_ready,
  input  logic [127:0] elem_data,
  input  logic         elem_carrier,
  input  logic         elem_slot,
  input  logic [8:0]   elem_block,
  input  logic [3:0]   elem_mod,
  input  logic         elem_first,

  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [95:0]  llr_data,

  input  logic         chain_in_req,
  input  logic         chain_in_write,
  input  logic [15:0]  chain_in_addr,
  input  logic [31:0]  chain_in_wdata,
  output logic         chain_out_req,
  output logic         chain_out_write,
  output logic [15:0]  chain_out_addr,
  output logic [31:0]  chain_out_wdata,
  input  logic         chain_ret_in_ack,
  input  logic [31:0]  chain_ret_in_rdata,
  output logic         chain_ret_out_ack,
  output logic [31:0]  chain_ret_out_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import catshark_pkg::*;

  logic                      core_open;
  logic                      rst_feed;
  logic                      rst_front;
  logic                      rst_back;
  logic                      rst_regs;
  logic [TILES-1:0]          rst_tile;

  logic                      elem_ready_raw;
  logic                      chan_ready_raw;
  logic                      llr_valid_raw;

  logic [1:0]                cfg_two_codeword;
  logic [247:0]              cfg_cinit;
  logic [175:0]              cfg_scale;
  logic                      cnt_chan_discard;
  logic                      cnt_elem_zero;

  logic                      iss_can_start;
  logic                      rob_pop;
  logic                      fe_start;
  logic [255:0]              fe_chan;
  logic [127:0]              fe_y;
  logic [3:0]                fe_mod;
  elem_meta_t                fe_meta;

  logic                      fe_done;
  logic [OP_WIDTH-1:0]       beat_a;
  logic [OP_WIDTH-1:0]       beat_b;
  logic [EXP_WIDTH-1:0]      exponent;
  elem_meta_t                meta_out;

  logic [TILES-1:0]          op_valid;
  logic [OP_WIDTH-1:0]       op_data_west;
  logic [OP_WIDTH-1:0]       op_data_east;
  logic [TILES-1:0]          res_valid;
  logic [TILES-1:0]          res_ready;
  logic [TILES*RES_WIDTH-1:0] res_data;
  logic [2*TILES-1:0]        tile_scan_unused;

  logic                      xfer_req;
  logic                      xfer_write;
  logic [5:0]                xfer_addr;
  logic [30:0]               xfer_wdata;
  logic                      xfer_ack;
  logic [31:0]               xfer_rdata;

  logic                      scan_unused;

  // core reset and port flag
  core_reset u_core_reset (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .open       (core_open),
    .rst_feed   (rst_feed),
    .rst_front  (rst_front),
    .rst_back   (rst_back),
    .rst_regs   (rst_regs),
    .rst_tile   (rst_tile)
  );

  // core ports; the units see a transfer only where the pins do, because they
  // leave reset some cycles before the ports open
  assign chan_ready = chan_ready_raw & core_open;
  assign elem_ready = elem_ready_raw & core_open;
  assign llr_valid = llr_valid_raw & core_open;

  // element input and channel store
  feed u_feed (
    .core_clk         (core_clk),
    .rst              (rst_feed),
    .scan_en          (scan_en),
    .elem_valid       (elem_valid & core_open),
    .elem_ready_raw   (elem_ready_raw),
    .elem_data        (elem_data),
    .elem_carrier     (elem_carrier),
    .elem_slot        (elem_slot),
    .elem_block       (elem_block),
    .elem_mod         (elem_mod),
    .elem_first       (elem_first),
    .chan_valid       (chan_valid & core_open),
    .chan_ready_raw   (chan_ready_raw),
    .chan_data        (chan_data),
    .chan_carrier     (chan_carrier),
    .chan_slot        (chan_slot),
    .chan_block       (chan_block),
    .cfg_two_codeword (cfg_two_codeword),
    .cfg_cinit        (cfg_cinit),
    .iss_can_start    (iss_can_start),
    .rob_pop          (rob_pop),
    .fe_start         (fe_start),
    .fe_chan          (fe_chan),
    .fe_y             (fe_y),
    .fe_mod           (fe_mod),
    .fe_meta          (fe_meta),
    .cnt_chan_discard (cnt_chan_discard),
    .cnt_elem_zero    (cnt_elem_zero)
  );

  // front end
  front_end u_front_end (
    .core_clk (core_clk),
    .rst      (rst_front),
    .scan_en  (scan_en),
    .start    (fe_start),
    .chan     (fe_chan),
    .y        (fe_y),
    .mod      (fe_mod),
    .meta     (fe_meta),
    .done     (fe_done),
    .beat_a   (beat_a),
    .beat_b   (beat_b),
    .exponent (exponent),
    .meta_out (meta_out)
  );

  // issue, collect, LLR and reorder buffer
  back_end u_back_end (
    .core_clk      (core_clk),
    .rst           (rst_back),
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
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .llr_ready     (llr_ready & core_open),
    .llr_valid_raw (llr_valid_raw),
    .llr_data      (llr_data),
    .rob_pop       (rob_pop),
    .cfg_scale     (cfg_scale)
  );

  // tiles, 0 to 7 in the west wing and 8 to 15 in the east
  catshark_tile u_tile_0 (
    .core_clk  (core_clk),
    .rst       (rst_tile[0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[1:0]),
    .op_valid  (op_valid[0]),
    .op_data   (op_data_west),
    .res_valid (res_valid[0]),
    .res_ready (res_ready[0]),
    .res_data  (res_data[80:0])
  );

  catshark_tile u_tile_1 (
    .core_clk  (core_clk),
    .rst       (rst_tile[1]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[3:2]),
    .op_valid  (op_valid[1]),
    .op_data   (op_data_west),
    .res_valid (res_valid[1]),
    .res_ready (res_ready[1]),
    .res_data  (res_data[161:81])
  );

  catshark_tile u_tile_2 (
    .core_clk  (core_clk),
    .rst       (rst_tile[2]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[5:4]),
    .op_valid  (op_valid[2]),
    .op_data   (op_data_west),
    .res_valid (res_valid[2]),
    .res_ready (res_ready[2]),
    .res_data  (res_data[242:162])
  );

  catshark_tile u_tile_3 (
    .core_clk  (core_clk),
    .rst       (rst_tile[3]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[7:6]),
    .op_valid  (op_valid[3]),
    .op_data   (op_data_west),
    .res_valid (res_valid[3]),
    .res_ready (res_ready[3]),
    .res_data  (res_data[323:243])
  );

  catshark_tile u_tile_4 (
    .core_clk  (core_clk),
    .rst       (rst_tile[4]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[9:8]),
    .op_valid  (op_valid[4]),
    .op_data   (op_data_west),
    .res_valid (res_valid[4]),
    .res_ready (res_ready[4]),
    .res_data  (res_data[404:324])
  );

  catshark_tile u_tile_5 (
    .core_clk  (core_clk),
    .rst       (rst_tile[5]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[11:10]),
    .op_valid  (op_valid[5]),
    .op_data   (op_data_west),
    .res_valid (res_valid[5]),
    .res_ready (res_ready[5]),
    .res_data  (res_data[485:405])
  );

  catshark_tile u_tile_6 (
    .core_clk  (core_clk),
    .rst       (rst_tile[6]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[13:12]),
    .op_valid  (op_valid[6]),
    .op_data   (op_data_west),
    .res_valid (res_valid[6]),
    .res_ready (res_ready[6]),
    .res_data  (res_data[566:486])
  );

  catshark_tile u_tile_7 (
    .core_clk  (core_clk),
    .rst       (rst_tile[7]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[15:14]),
    .op_valid  (op_valid[7]),
    .op_data   (op_data_west),
    .res_valid (res_valid[7]),
    .res_ready (res_ready[7]),
    .res_data  (res_data[647:567])
  );

  catshark_tile u_tile_8 (
    .core_clk  (core_clk),
    .rst       (rst_tile[8]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[17:16]),
    .op_valid  (op_valid[8]),
    .op_data   (op_data_east),
    .res_valid (res_valid[8]),
    .res_ready (res_ready[8]),
    .res_data  (res_data[728:648])
  );

  catshark_tile u_tile_9 (
    .core_clk  (core_clk),
    .rst       (rst_tile[9]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[19:18]),
    .op_valid  (op_valid[9]),
    .op_data   (op_data_east),
    .res_valid (res_valid[9]),
    .res_ready (res_ready[9]),
    .res_data  (res_data[809:729])
  );

  catshark_tile u_tile_10 (
    .core_clk  (core_clk),
    .rst       (rst_tile[10]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[21:20]),
    .op_valid  (op_valid[10]),
    .op_data   (op_data_east),
    .res_valid (res_valid[10]),
    .res_ready (res_ready[10]),
    .res_data  (res_data[890:810])
  );

  catshark_tile u_tile_11 (
    .core_clk  (core_clk),
    .rst       (rst_tile[11]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[23:22]),
    .op_valid  (op_valid[11]),
    .op_data   (op_data_east),
    .res_valid (res_valid[11]),
    .res_ready (res_ready[11]),
    .res_data  (res_data[971:891])
  );

  catshark_tile u_tile_12 (
    .core_clk  (core_clk),
    .rst       (rst_tile[12]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[25:24]),
    .op_valid  (op_valid[12]),
    .op_data   (op_data_east),
    .res_valid (res_valid[12]),
    .res_ready (res_ready[12]),
    .res_data  (res_data[1052:972])
  );

  catshark_tile u_tile_13 (
    .core_clk  (core_clk),
    .rst       (rst_tile[13]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[27:26]),
    .op_valid  (op_valid[13]),
    .op_data   (op_data_east),
    .res_valid (res_valid[13]),
    .res_ready (res_ready[13]),
    .res_data  (res_data[1133:1053])
  );

  catshark_tile u_tile_14 (
    .core_clk  (core_clk),
    .rst       (rst_tile[14]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[29:28]),
    .op_valid  (op_valid[14]),
    .op_data   (op_data_east),
    .res_valid (res_valid[14]),
    .res_ready (res_ready[14]),
    .res_data  (res_data[1214:1134])
  );

  catshark_tile u_tile_15 (
    .core_clk  (core_clk),
    .rst       (rst_tile[15]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (2'b00),
    .scan_out  (tile_scan_unused[31:30]),
    .op_valid  (op_valid[15]),
    .op_data   (op_data_east),
    .res_valid (res_valid[15]),
    .res_ready (res_ready[15]),
    .res_data  (res_data[1295:1215])
  );

  // register chain and core registers
  reg_chain u_reg_chain (
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .core_rst_n          (core_rst_n),
    .scan_mode           (scan_mode),
    .chain_in_req        (chain_in_req),
    .chain_in_write      (chain_in_write),
    .chain_in_addr       (chain_in_addr),
    .chain_in_wdata      (chain_in_wdata),
    .chain_out_req       (chain_out_req),
    .chain_out_write     (chain_out_write),
    .chain_out_addr      (chain_out_addr),
    .chain_out_wdata     (chain_out_wdata),
    .chain_ret_in_ack    (chain_ret_in_ack),
    .chain_ret_in_rdata  (chain_ret_in_rdata),
    .chain_ret_out_ack   (chain_ret_out_ack),
    .chain_ret_out_rdata (chain_ret_out_rdata),
    .xfer_req            (xfer_req),
    .xfer_write          (xfer_write),
    .xfer_addr           (xfer_addr),
    .xfer_wdata          (xfer_wdata),
    .xfer_ack            (xfer_ack),
    .xfer_rdata          (xfer_rdata)
  );

  core_regs u_core_regs (
    .core_clk         (core_clk),
    .rst              (rst_regs),
    .scan_en          (scan_en),
    .xfer_req         (xfer_req),
    .xfer_write       (xfer_write),
    .xfer_addr        (xfer_addr),
    .xfer_wdata       (xfer_wdata),
    .xfer_ack         (xfer_ack),
    .xfer_rdata       (xfer_rdata),
    .cnt_chan_discard (cnt_chan_discard),
    .cnt_elem_zero    (cnt_elem_zero),
    .cfg_two_codeword (cfg_two_codeword),
    .cfg_cinit        (cfg_cinit),
    .cfg_scale        (cfg_scale)
  );

  // scan chains are stitched in layout
  assign scan_out = 9'd0;
  assign scan_unused = &{1'b0, scan_in, tile_scan_unused};

endmodule
