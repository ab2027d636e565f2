module llr_unit
  import catshark_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [175:0]            cfg_scale,

  input  logic                    beat_valid,
  input  logic                    beat_last,
  input  logic [1:0]              beat_index,
  input  logic [4*DIFF_WIDTH-1:0] beat_data,
  input  elem_meta_t              beat_meta,
  input  logic [EXP_WIDTH-1:0]    beat_exponent,

  output logic                    word_valid,
  output logic [SLOT_WIDTH-1:0]   word_slot,
  output logic [95:0]             word_data
);

  localparam int LANES = 4;
  localparam int STAGES = 7;

  // pipeline control, on the gated clock like the rest
  logic                  gated_clk;
  logic [STAGES:1]       valid;
  logic [STAGES:1]       last;
  logic [1:0]            index [STAGES:1];
  logic [SLOT_WIDTH-1:0] slot [STAGES:1];

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (beat_valid | (|valid) | word_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], beat_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    last[1] <= beat_last;
    index[1] <= beat_index;
    slot[1] <= beat_meta.slot;
    for (int s = 2; s <= STAGES; s++) begin
      last[s] <= last[s-1];
      index[s] <= index[s-1];
      slot[s] <= slot[s-1];
    end
  end

  // stage 1: scale of the position's layer, magnitude of the difference
  logic [19:0]       magnitude_1 [LANES][2];
  logic [15:0]       mantissa_1 [LANES];
  logic [5:0]        shift_1 [LANES];
  logic [5:0]        exponent_1;
  logic [LANES-1:0]  negative_1;
  logic [LANES-1:0]  active_1;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [3:0]         position;
      logic [4:0]         count_1;
      logic [4:0]         count_total;
      logic [1:0]         modulation;
      logic [21:0]        scale;
      logic signed [19:0] difference;

      position = {beat_index, 2'(i)};
      count_1 = 5'({beat_meta.modulation[1:0], 1'b0}) + 5'd2;
      count_total = count_1 + 5'({beat_meta.modulation[3:2], 1'b0}) + 5'd2;
      modulation = 5'(position) < count_1 ? beat_meta.modulation[1:0] : beat_meta.modulation[3:2];
      scale = cfg_scale[22 * {beat_meta.carrier, modulation} +: 22];
      difference = beat_data[DIFF_WIDTH*i +: DIFF_WIDTH];

      for (int copy = 0; copy < 2; copy++) begin
        magnitude_1[i][copy] <= difference < 0 ? 20'(-difference) : 20'(difference);
      end
      mantissa_1[i] <= scale[15:0];
      shift_1[i] <= scale[21:16];
      negative_1[i] <= difference[19] ^ beat_meta.mask[position];
      active_1[i] <= !beat_meta.zero && 5'(position) < count_total;
    end
    exponent_1 <= beat_exponent;
  end

  // stages 2 to 5: the product as a tree of two-input sums, from eight
  // products of two mantissa bits each; two copies of the magnitude keep its
  // fan-out low. With r = h - X the rule is q = floor(|P| 2^(1-r)) and an LLR
  // magnitude of min((q + 1) / 2, 31), which covers the exact left shift for
  // r <= 0 and the rounding for r > 0 alike.
  logic [21:0]      pair_2 [LANES][8];
  logic [23:0]      quad_3 [LANES][4];
  logic [27:0]      half_4 [LANES][2];
  logic [35:0]      product_5 [LANES];
  logic [LANES-1:0] right_2;
  logic [5:0]       amount_2 [LANES];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic signed [7:0] right_distance;
      logic signed [7:0] left_distance;

      for (int part = 0; part < 8; part++) begin
        pair_2[i][part] <= (mantissa_1[i][2*part] ? 22'(magnitude_1[i][part/4]) : 22'd0)
                         + (mantissa_1[i][2*part+1] ? {1'b0, magnitude_1[i][part/4], 1'b0} : 22'd0);
      end

      // right by r - 1 for r >= 1, where 36 and above clear the 35-bit
      // product, else left by 1 - r, where 7 and above saturate it
      right_distance = $signed({2'b00, shift_1[i]}) - 8'(signed'(exponent_1)) - 8'sd1;
      left_distance = 8'(signed'(exponent_1)) - $signed({2'b00, shift_1[i]}) + 8'sd1;
      right_2[i] <= !right_distance[7];
      if (!right_distance[7]) begin
        amount_2[i] <= right_distance > 8'sd36 ? 6'd36 : right_distance[5:0];
      end else begin
        amount_2[i] <= left_distance > 8'sd7 ? 6'd7 : left_distance[5:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int part = 0; part < 4; part++) begin
        quad_3[i][part] <= 24'(pair_2[i][2*part]) + {pair_2[i][2*part+1], 2'b00};
      end
      for (int part = 0; part < 2; part++) begin
        half_4[i][part] <= 28'(quad_3[i][2*part]) + {quad_3[i][2*part+1], 4'b0000};
      end
      product_5[i] <= 36'(half_4[i][0]) + {half_4[i][1], 8'b0};
    end
  end

  // shift controls and signs, alongside
  logic [LANES-1:0] right_5;
  logic [5:0]       amount_5 [LANES];
  logic [LANES-1:0] negative_5;
  logic [LANES-1:0] active_5;
  logic [LANES-1:0] right_delay [3:4];
  logic [5:0]       amount_delay [3:4][LANES];
  logic [LANES-1:0] negative_delay [2:4];
  logic [LANES-1:0] active_delay [2:4];

  always_ff @(posedge gated_clk) begin
    negative_delay[2] <= negative_1;
    active_delay[2] <= active_1;
    right_delay[3] <= right_2;
    amount_delay[3] <= amount_2;
    negative_delay[3] <= negative_delay[2];
    active_delay[3] <= active_delay[2];
    right_delay[4] <= right_delay[3];
    amount_delay[4] <= amount_delay[3];
    negative_delay[4] <= negative_delay[3];
    active_delay[4] <= active_delay[3];
    right_5 <= right_delay[4];
    amount_5 <= amount_delay[4];
    negative_5 <= negative_delay[4];
    active_5 <= active_delay[4];
  end

  // stage 6: shift by whole bytes; only 13 bits can stay below saturation
  // after a final right shift of up to 7
  logic [12:0]      coarse_6 [LANES];
  logic [LANES-1:0] high_6;
  logic [LANES-1:0] right_6;
  logic [2:0]       amount_6 [LANES];
  logic [LANES-1:0] negative_6;
  logic [LANES-1:0] active_6;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [35:0] shifted;

      shifted = right_5[i] ? product_5[i] >> {amount_5[i][5:3], 3'b000} : product_5[i];
      coarse_6[i] <= shifted[12:0];
      high_6[i] <= |shifted[35:13];
      amount_6[i] <= amount_5[i][2:0];
    end
    right_6 <= right_5;
    negative_6 <= negative_5;
    active_6 <= active_5;
  end

  // stage 7: final shift and saturation to q <= 63
  logic [5:0]       quotient_7 [LANES];
  logic [LANES-1:0] negative_7;
  logic [LANES-1:0] active_7;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [12:0] right_value;
      logic [12:0] left_value;
      logic        saturate;
      logic [5:0]  quotient;

      right_value = coarse_6[i] >> amount_6[i];
      left_value = coarse_6[i] << amount_6[i];
      if (right_6[i]) begin
        saturate = high_6[i] || |right_value[12:6];
        quotient = right_value[5:0];
      end else begin
        saturate = high_6[i] || |coarse_6[i][12:6] || |left_value[12:6];
        quotient = left_value[5:0];
      end
      quotient_7[i] <= saturate ? 6'd63 : quotient;
    end
    negative_7 <= negative_6;
    active_7 <= active_6;
  end

  // stage 8: rounding, sign and packing
  logic [23:0] lanes_8;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [5:0] rounded;
      logic [5:0] level;

      rounded = quotient_7[i] >= 6'd61 ? 6'd31 : 6'((7'(quotient_7[i]) + 7'd1) >> 1);
      level = negative_7[i] ? -rounded : rounded;
      lanes_8[6*i +: 6] = active_7[i] ? level : 6'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= valid[STAGES] && last[STAGES];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid[STAGES]) begin
      for (int k = 0; k < 4; k++) begin
        if (index[STAGES] == 2'(k)) begin
          word_data[24*k +: 24] <= lanes_8;
        end else if (index[STAGES] == 2'd0) begin
          word_data[24*k +: 24] <= '0;
        end
      end
      word_slot <= slot[STAGES];
    end
  end

endmodule
