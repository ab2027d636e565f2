module catshark_tile (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         op_valid,
  input  logic [129:0] op_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [80:0]  res_data
);

  localparam int K = catshark_pkg::SLICES;
  localparam int STAGES = 8;

  // chains are stitched in layout
  assign scan_out = 2'b00;

  // scan_mode and scan_in only matter once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = scan_mode ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  // operand entries
  logic [1:0]         full;
  logic               release_valid;
  logic               result_entry;
  logic [1:0]         enum_modulation1;
  logic [1:0]         enum_modulation2;
  logic [1:0]         levels_modulation;
  logic signed [15:0] er;
  logic signed [15:0] ej;
  logic signed [15:0] qr;
  logic signed [15:0] qj;
  logic signed [15:0] cr;
  logic signed [15:0] cj;
  logic [1:0]         slice_modulation;
  logic [1:0]         slice_modulation1;
  logic [15:0]        g;
  logic [15:0]        s;
  logic [1:0]         result_modulation1;
  logic [1:0]         result_modulation2;

  // group tags, stage 0 is the enumerator
  logic       stage_valid [STAGES + 1];
  logic       stage_entry [STAGES + 1];
  logic       stage_order [STAGES + 1];
  logic       stage_first [STAGES + 1];
  logic       stage_last [STAGES + 1];
  logic [7:0] group_base;
  logic       element_taken;

  // clock gates
  logic slice_busy;
  logic slice_clk;
  logic minimum_clk;

  always_comb begin
    slice_busy = 1'b0;
    for (int i = 0; i < STAGES; i++) begin
      slice_busy = slice_busy | stage_valid[i];
    end
  end

  clock_gate u_slice_gate (
    .clk         (core_clk),
    .enable      (slice_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  clock_gate u_minimum_gate (
    .clk         (core_clk),
    .enable      (stage_valid[STAGES] | rst),
    .test_enable (scan_en),
    .gated_clk   (minimum_clk)
  );

  tile_operands u_operands (
    .clk                (core_clk),
    .rst                (rst),
    .stage_clk          (slice_clk),
    .op_valid           (op_valid),
    .op_data            (op_data),
    .release_valid      (release_valid),
    .release_entry      (result_entry),
    .full               (full),
    .enum_entry         (stage_entry[0]),
    .enum_modulation1   (enum_modulation1),
    .enum_modulation2   (enum_modulation2),
    .levels_entry       (stage_entry[0]),
    .levels_order       (stage_order[0]),
    .levels_modulation  (levels_modulation),
    .qr                 (qr),
    .qj                 (qj),
    .cancel_entry       (stage_entry[1]),
    .cancel_order       (stage_order[1]),
    .cr                 (cr),
    .cj                 (cj),
    .er                 (er),
    .ej                 (ej),
    .slice_entry        (stage_entry[2]),
    .slice_order        (stage_order[2]),
    .slice_modulation   (slice_modulation),
    .slice_modulation1  (slice_modulation1),
    .weight_entry       (stage_entry[4]),
    .weight_order       (stage_order[4]),
    .g                  (g),
    .s                  (s),
    .result_entry       (result_entry),
    .result_modulation1 (result_modulation1),
    .result_modulation2 (result_modulation2)
  );

  tile_enumerator u_enumerator (
    .clk           (core_clk),
    .rst           (rst),
    .full          (full),
    .modulation1   (enum_modulation1),
    .modulation2   (enum_modulation2),
    .element_taken (element_taken),
    .valid         (stage_valid[0]),
    .entry         (stage_entry[0]),
    .order         (stage_order[0]),
    .base          (group_base),
    .first         (stage_first[0]),
    .last          (stage_last[0])
  );

  // tag pipeline
  always_ff @(posedge core_clk) begin
    if (rst) begin
      for (int i = 1; i <= STAGES; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 1; i <= STAGES; i++) begin
        stage_valid[i] <= stage_valid[i - 1];
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    for (int i = 1; i <= STAGES; i++) begin
      stage_entry[i] <= stage_entry[i - 1];
      stage_order[i] <= stage_order[i - 1];
      stage_first[i] <= stage_first[i - 1];
      stage_last[i] <= stage_last[i - 1];
    end
  end

  // slices, then the minimum unit's own input stage
  logic [19:0] distance [K];
  logic [15:0] label [K];

  for (genvar k = 0; k < K; k++) begin : g_slice
    tile_slice #(
      .INDEX (k)
    ) u_slice (
      .clk               (slice_clk),
      .group_base        (group_base),
      .enum_modulation   (levels_modulation),
      .qr                (qr),
      .qj                (qj),
      .cr                (cr),
      .cj                (cj),
      .er                (er),
      .ej                (ej),
      .order             (stage_order[3]),
      .slice_modulation  (slice_modulation),
      .layer1_modulation (slice_modulation1),
      .g                 (g),
      .s                 (s),
      .distance          (distance[k]),
      .label             (label[k])
    );
  end

  // minima and result
  logic [19:0] minimum [16][2];

  tile_minimum #(
    .K (K)
  ) u_minimum (
    .stage_clk      (slice_clk),
    .clk            (minimum_clk),
    .group_valid    (stage_valid[STAGES - 1]),
    .group_distance (distance),
    .group_label    (label),
    .first          (stage_valid[STAGES] && stage_first[STAGES]),
    .minimum        (minimum)
  );

  tile_result u_result (
    .clk           (core_clk),
    .rst           (rst),
    .group_valid   (stage_valid[STAGES]),
    .group_first   (stage_first[STAGES]),
    .group_last    (stage_last[STAGES]),
    .group_entry   (stage_entry[STAGES]),
    .minimum       (minimum),
    .entry         (result_entry),
    .modulation1   (result_modulation1),
    .modulation2   (result_modulation2),
    .release_valid (release_valid),
    .element_taken (element_taken),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

endmodule
