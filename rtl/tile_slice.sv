module tile_slice #(
  parameter int INDEX = 0
) (
  input  logic               clk,

  input  logic [7:0]         group_base,
  input  logic [1:0]         enum_modulation,

  input  logic signed [15:0] qr,
  input  logic signed [15:0] qj,

  input  logic signed [15:0] cr,
  input  logic signed [15:0] cj,
  input  logic signed [15:0] er,
  input  logic signed [15:0] ej,

  input  logic               order,
  input  logic [1:0]         slice_modulation,
  input  logic [1:0]         layer1_modulation,

  input  logic [15:0]        g,
  input  logic [15:0]        s,

  output logic [19:0]        distance,
  output logic [15:0]        label
);

  // candidate to levels
  logic [7:0]        point;
  logic [3:0]        index_r;
  logic [3:0]        index_j;
  logic [3:0]        level_top;
  logic signed [4:0] level_r;
  logic signed [4:0] level_j;
  logic [3:0]        enum_bits_r;
  logic [3:0]        enum_bits_j;

  assign point = group_base | 8'(INDEX);
  assign level_top = 4'((2 << enum_modulation) - 1);
  assign index_r = point[3:0] & level_top;
  assign index_j = 4'(point >> ({1'b0, enum_modulation} + 3'd1)) & level_top;
  assign level_r = 5'($signed({1'b0, index_r, 1'b0}) - $signed({2'b0, level_top}));
  assign level_j = 5'($signed({1'b0, index_j, 1'b0}) - $signed({2'b0, level_top}));

  tile_labels u_enum_labels_r (
    .level      (level_r),
    .modulation (enum_modulation),
    .bits       (enum_bits_r)
  );

  tile_labels u_enum_labels_j (
    .level      (level_j),
    .modulation (enum_modulation),
    .bits       (enum_bits_j)
  );

  logic signed [4:0] s1_level_r;
  logic signed [4:0] s1_level_j;
  logic [7:0]        s1_enum_bits;

  always_ff @(posedge clk) begin
    s1_level_r <= level_r;
    s1_level_j <= level_j;
    s1_enum_bits <= interleave(enum_bits_r, enum_bits_j);
  end

  // interference products
  logic signed [21:0] s2_cross_r;
  logic signed [21:0] s2_cross_j;
  logic signed [4:0]  s2_level_r;
  logic signed [4:0]  s2_level_j;
  logic [7:0]         s2_enum_bits;

  always_ff @(posedge clk) begin
    s2_cross_r <= 22'(qr) * 22'(s1_level_r) - 22'(qj) * 22'(s1_level_j);
    s2_cross_j <= 22'(qr) * 22'(s1_level_j) + 22'(qj) * 22'(s1_level_r);
    s2_level_r <= s1_level_r;
    s2_level_j <= s1_level_j;
    s2_enum_bits <= s1_enum_bits;
  end

  // interference cancel
  logic signed [16:0] offset_r;
  logic signed [16:0] offset_j;
  logic signed [16:0] s3_target_r;
  logic signed [16:0] s3_target_j;
  logic signed [10:0] s3_delta_r;
  logic signed [10:0] s3_delta_j;
  logic [7:0]         s3_enum_bits;

  assign offset_r = 17'(s2_level_r) * 17'sd64 - 17'(er);
  assign offset_j = 17'(s2_level_j) * 17'sd64 - 17'(ej);

  always_ff @(posedge clk) begin
    s3_target_r <= 17'(cr) - 17'(s2_cross_r >>> 5);
    s3_target_j <= 17'(cj) - 17'(s2_cross_j >>> 5);
    s3_delta_r <= saturate11(offset_r);
    s3_delta_j <= saturate11(offset_j);
    s3_enum_bits <= s2_enum_bits;
  end

  // slice
  logic signed [4:0]  sliced_r;
  logic signed [4:0]  sliced_j;
  logic signed [16:0] residual_r;
  logic signed [16:0] residual_j;
  logic [3:0]         slice_bits_r;
  logic [3:0]         slice_bits_j;
  logic [7:0]         slice_bits;
  logic [7:0]         layer1_bits;
  logic [7:0]         layer2_bits;

  assign sliced_r = nearest(s3_target_r[16:7], slice_modulation);
  assign sliced_j = nearest(s3_target_j[16:7], slice_modulation);
  assign residual_r = s3_target_r - 17'(sliced_r) * 17'sd64;
  assign residual_j = s3_target_j - 17'(sliced_j) * 17'sd64;

  tile_labels u_slice_labels_r (
    .level      (sliced_r),
    .modulation (slice_modulation),
    .bits       (slice_bits_r)
  );

  tile_labels u_slice_labels_j (
    .level      (sliced_j),
    .modulation (slice_modulation),
    .bits       (slice_bits_j)
  );

  assign slice_bits = interleave(slice_bits_r, slice_bits_j);
  assign layer1_bits = order ? s3_enum_bits : slice_bits;
  assign layer2_bits = order ? slice_bits : s3_enum_bits;

  logic signed [10:0] s4_error_r;
  logic signed [10:0] s4_error_j;
  logic signed [10:0] s4_delta_r;
  logic signed [10:0] s4_delta_j;
  logic [15:0]        s4_label;

  always_ff @(posedge clk) begin
    s4_error_r <= saturate11(residual_r);
    s4_error_j <= saturate11(residual_j);
    s4_delta_r <= s3_delta_r;
    s4_delta_j <= s3_delta_j;
    s4_label <= place_layers(layer1_bits, layer2_bits, layer1_modulation);
  end

  // squares
  logic [21:0] s5_error_energy;
  logic [21:0] s5_delta_energy;
  logic [15:0] s5_label;

  always_ff @(posedge clk) begin
    s5_error_energy <= 22'(s4_error_r * s4_error_r) + 22'(s4_error_j * s4_error_j);
    s5_delta_energy <= 22'(s4_delta_r * s4_delta_r) + 22'(s4_delta_j * s4_delta_j);
    s5_label <= s4_label;
  end

  // weights, each energy split at bit 11
  logic [26:0] s6_error_low;
  logic [26:0] s6_error_high;
  logic [26:0] s6_delta_low;
  logic [26:0] s6_delta_high;
  logic [15:0] s6_label;

  always_ff @(posedge clk) begin
    s6_error_low <= 27'(g) * 27'(s5_error_energy[10:0]);
    s6_error_high <= 27'(g) * 27'(s5_error_energy[21:11]);
    s6_delta_low <= 27'(s) * 27'(s5_delta_energy[10:0]);
    s6_delta_high <= 27'(s) * 27'(s5_delta_energy[21:11]);
    s6_label <= s5_label;
  end

  // sum and saturate
  logic [26:0] scaled;

  assign scaled = 27'(((39'(s6_error_high) << 11) + (39'(s6_delta_high) << 11)
                       + 39'(s6_error_low) + 39'(s6_delta_low)) >> 12);

  always_ff @(posedge clk) begin
    distance <= (scaled > 27'hfffff) ? 20'hfffff : scaled[19:0];
    label <= s6_label;
  end

  function automatic logic signed [10:0] saturate11(input logic signed [16:0] value);
    if (value > 17'sd1023) begin
      return 11'sd1023;
    end
    if (value < -17'sd1024) begin
      return -11'sd1024;
    end
    return value[10:0];
  endfunction

  // nearest odd level, clamped to the constellation
  function automatic logic signed [4:0] nearest(input logic signed [9:0] step, input logic [1:0] modulation);
    logic signed [9:0] half;
    half = 10'sd1 <<< modulation;
    if (step >= half) begin
      return 5'((half <<< 1) - 10'sd1);
    end
    if (step < -half) begin
      return 5'(10'sd1 - (half <<< 1));
    end
    return 5'((step <<< 1) + 10'sd1);
  endfunction

  function automatic logic [7:0] interleave(input logic [3:0] bits_r, input logic [3:0] bits_j);
    for (int k = 0; k < 4; k++) begin
      interleave[2 * k] = bits_r[k];
      interleave[2 * k + 1] = bits_j[k];
    end
  endfunction

  function automatic logic [15:0] place_layers(input logic [7:0] layer1, input logic [7:0] layer2,
                                               input logic [1:0] modulation1);
    logic [7:0] kept;
    kept = layer1 & 8'((4 << (2 * modulation1)) - 1);
    return {8'd0, kept} | ({8'd0, layer2} << (2 * (int'(modulation1) + 1)));
  endfunction

endmodule
