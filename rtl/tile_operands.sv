module tile_operands (
  input  logic               clk,
  input  logic               rst,
  input  logic               stage_clk,

  input  logic               op_valid,
  input  logic [129:0]       op_data,

  input  logic               release_valid,
  input  logic               release_entry,
  output logic [1:0]         full,

  input  logic               enum_entry,
  output logic [1:0]         enum_modulation1,
  output logic [1:0]         enum_modulation2,

  input  logic               levels_entry,
  input  logic               levels_order,
  output logic [1:0]         levels_modulation,
  output logic signed [15:0] qr,
  output logic signed [15:0] qj,

  input  logic               cancel_entry,
  input  logic               cancel_order,
  output logic signed [15:0] cr,
  output logic signed [15:0] cj,
  output logic signed [15:0] er,
  output logic signed [15:0] ej,

  input  logic               slice_entry,
  input  logic               slice_order,
  output logic [1:0]         slice_modulation,
  output logic [1:0]         slice_modulation1,

  input  logic               weight_entry,
  input  logic               weight_order,
  output logic [15:0]        g,
  output logic [15:0]        s,

  input  logic               result_entry,
  output logic [1:0]         result_modulation1,
  output logic [1:0]         result_modulation2
);

  // input register
  logic         in_valid;
  logic [129:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= op_valid;
    end
    in_data <= op_data;
  end

  // entries, filled beat A then beat B
  logic         fill_entry;
  logic         fill_second;
  logic [129:0] beat_a [2];
  logic [129:0] beat_b [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_entry <= 1'b0;
      fill_second <= 1'b0;
      full <= 2'b00;
    end else begin
      if (in_valid) begin
        fill_second <= !fill_second;
        if (fill_second) begin
          fill_entry <= !fill_entry;
        end
      end
      for (int e = 0; e < 2; e++) begin
        if (in_valid && fill_second && fill_entry == 1'(e)) begin
          full[e] <= 1'b1;
        end else if (release_valid && release_entry == 1'(e)) begin
          full[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (in_valid && !fill_second && fill_entry == 1'(e)) begin
        beat_a[e] <= in_data;
      end
      if (in_valid && fill_second && fill_entry == 1'(e)) begin
        beat_b[e] <= in_data;
      end
    end
  end

  // operands of each stage, registered a stage ahead of their use
  assign enum_modulation1 = beat_a[enum_entry][129:128];
  assign enum_modulation2 = beat_b[enum_entry][129:128];
  assign levels_modulation = levels_order ? beat_a[levels_entry][129:128] : beat_b[levels_entry][129:128];

  logic [129:0] levels_beat;
  logic [129:0] cancel_beat;
  logic [129:0] slice_beat;
  logic [129:0] weight_beat;

  assign levels_beat = levels_order ? beat_b[levels_entry] : beat_a[levels_entry];
  assign cancel_beat = cancel_order ? beat_b[cancel_entry] : beat_a[cancel_entry];
  assign slice_beat = slice_order ? beat_b[slice_entry] : beat_a[slice_entry];
  assign weight_beat = weight_order ? beat_b[weight_entry] : beat_a[weight_entry];

  always_ff @(posedge stage_clk) begin
    qr <= levels_beat[47:32];
    qj <= levels_beat[63:48];
    cr <= cancel_beat[79:64];
    cj <= cancel_beat[95:80];
    er <= cancel_beat[111:96];
    ej <= cancel_beat[127:112];
    slice_modulation <= slice_beat[129:128];
    slice_modulation1 <= beat_a[slice_entry][129:128];
    g <= weight_beat[15:0];
    s <= weight_beat[31:16];
  end

  assign result_modulation1 = beat_a[result_entry][129:128];
  assign result_modulation2 = beat_b[result_entry][129:128];

  // fields that no stage reads
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_fields;
  assign unused_fields = ^{levels_beat[129:128], levels_beat[31:0], levels_beat[127:64], cancel_beat[129:128],
                           cancel_beat[63:0], slice_beat[127:0], weight_beat[129:32]};
  /* verilator lint_on UNUSEDSIGNAL */

`ifndef SYNTHESIS
  // the checks start with the first reset, since the flip-flops may start in any state
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // the issue credits keep a third element out while both entries are held
  property no_overwrite;
    @(posedge clk) disable iff (rst || !checks_armed) in_valid && !fill_second |-> !full[fill_entry];
  endproperty

  assert property (no_overwrite);
`endif

endmodule
