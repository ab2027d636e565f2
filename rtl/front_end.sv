module front_end (
  input  logic                 core_clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic [255:0]         chan,
  input  logic [127:0]         y,
  input  logic [3:0]           mod,
  input  catshark_pkg::elem_meta_t           meta,
  output logic                 done,
  output logic [catshark_pkg::OP_WIDTH-1:0]  beat_a,
  output logic [catshark_pkg::OP_WIDTH-1:0]  beat_b,
  output logic [catshark_pkg::EXP_WIDTH-1:0] exponent,
  output catshark_pkg::elem_meta_t           meta_out
);

  localparam int LATENCY = 48;
  localparam int GRAM_FIRST = 1;
  localparam int G11_READY = 5;
  localparam int NORM_FIRST = 7;
  localparam int CROSS_COPY = 15;
  localparam int CROSS_LATE_COPY = 23;
  localparam int SAMPLE_COPY = 17;
  localparam int SAMPLE_LATE_COPY = 25;
  localparam int WEIGHT_MAX = 46;

  typedef struct packed {
    catshark_pkg::elem_meta_t meta;
    logic [3:0]  mod;
    logic [4:0]  shift;
    logic [15:0] gain_one;
    logic [15:0] gain_two;
  } context_t;

  logic                 gated_clk;
  logic [LATENCY:1]     phase;
  logic                 busy;

  logic signed [34:0]   gram_sum;
  logic [33:0]          g11_q;
  logic [33:0]          g22_q;
  logic [33:0]          diagonal_or;
  logic [4:0]           norm_shift;
  logic [4:0]           norm_shift_q;
  logic [15:0]          gain_one;
  logic [15:0]          gain_two;
  logic signed [34:0]   gram_shifted;
  logic signed [19:0]   gram_sat;

  logic signed [17:0]   cross_real;
  logic signed [17:0]   cross_imag;
  logic signed [17:0]   cross_real_early;
  logic signed [17:0]   cross_imag_early;
  logic signed [17:0]   cross_real_late;
  logic signed [17:0]   cross_imag_late;
  logic signed [19:0]   sample [4];
  logic signed [19:0]   sample_early [4];
  logic signed [19:0]   sample_late [4];

  context_t             stage [6];

  logic signed [15:0]   field_a [6];
  logic signed [15:0]   field_b [6];
  logic [39:0]          weight_a_g;
  logic [39:0]          weight_a_s;
  logic [39:0]          weight_b_g;
  logic [39:0]          weight_b_s;
  logic [39:0]          weight_or;
  logic [4:0]           weight_shift;
  logic [15:0]          out_a_g;
  logic [15:0]          out_a_s;
  logic [15:0]          out_b_g;
  logic [15:0]          out_b_s;

  function automatic logic [5:0] bit_length(input logic [39:0] value);
    bit_length = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  // clock gate and schedule
  assign busy = |phase;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[LATENCY-1:1], start};
    end
  end

  assign done = phase[LATENCY];

  // element context, copied every 8 cycles
  always_ff @(posedge gated_clk) begin
    if (start) begin
      stage[0].meta <= meta;
      stage[0].mod <= mod;
    end
    for (int j = 1; j < 6; j++) begin
      if (phase[catshark_pkg::FE_INTERVAL*j]) begin
        stage[j] <= stage[j-1];
        if (j == 1) begin
          stage[j].shift <= norm_shift_q;
          stage[j].gain_one <= gain_one;
          stage[j].gain_two <= gain_two;
        end
      end
    end
  end

  // Gram matrix and matched filter
  fe_gram u_gram (
    .clk     (gated_clk),
    .capture (start),
    .chan    (chan),
    .y       (y),
    .select  (phase[GRAM_FIRST+7:GRAM_FIRST]),
    .negate  (phase[GRAM_FIRST+3] | phase[GRAM_FIRST+5] | phase[GRAM_FIRST+7]),
    .sum     (gram_sum)
  );

  // normalization
  assign diagonal_or = g11_q | gram_sum[33:0];

  always_comb begin
    norm_shift = 5'd0;
    for (int i = 16; i < 34; i++) begin
      if (diagonal_or[i]) begin
        norm_shift = 5'(i - 15);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase[G11_READY]) begin
      g11_q <= gram_sum[33:0];
    end
    if (phase[G11_READY+1]) begin
      g22_q <= gram_sum[33:0];
      norm_shift_q <= norm_shift;
    end
  end

  assign gram_shifted = gram_sum >>> norm_shift_q;
  assign gram_sat = ((&gram_shifted[34:19]) | ~(|gram_shifted[34:19])) ? gram_shifted[19:0]
                                                                       : {gram_shifted[34], {19{~gram_shifted[34]}}};

  always_ff @(posedge gated_clk) begin
    if (phase[NORM_FIRST]) begin
      gain_one <= 16'(g11_q >> norm_shift_q);
      gain_two <= 16'(g22_q >> norm_shift_q);
      cross_real <= gram_shifted[17:0];
    end
    if (phase[NORM_FIRST+1]) begin
      cross_imag <= gram_shifted[17:0];
    end
    for (int i = 0; i < 4; i++) begin
      if (phase[NORM_FIRST+2+i]) begin
        sample[i] <= gram_sat;
      end
    end
  end

  // A held value is copied before it is 8 cycles old, because the next start may come 8 cycles later and
  // overwrite it. Each shared unit is used by one element within 8 consecutive cycles for the same reason.
  always_ff @(posedge gated_clk) begin
    if (phase[CROSS_COPY]) begin
      cross_real_early <= cross_real;
      cross_imag_early <= cross_imag;
    end
    if (phase[CROSS_LATE_COPY]) begin
      cross_real_late <= cross_real_early;
      cross_imag_late <= cross_imag_early;
    end
    if (phase[SAMPLE_COPY]) begin
      sample_early <= sample;
    end
    if (phase[SAMPLE_LATE_COPY]) begin
      sample_late <= sample_early;
    end
  end

  // order A slices layer 1, order B slices layer 2 with conj(p)
  fe_order #(
    .LATENCY (LATENCY)
  ) u_order_a (
    .clk                 (gated_clk),
    .phase               (phase),
    .gain_sliced         (gain_one),
    .gain_sliced_late    (stage[5].gain_one),
    .gain_enumerated     (stage[3].gain_two),
    .mod_sliced          (stage[3].mod[1:0]),
    .mod_enumerated      (stage[3].mod[3:2]),
    .mod_sliced_late     (stage[5].mod[1:0]),
    .mod_enumerated_late (stage[5].mod[3:2]),
    .cross_real_early    (cross_real_early),
    .cross_imag_early    (cross_imag_early),
    .cross_real_late     (cross_real_late),
    .cross_imag_late     (cross_imag_late),
    .sliced_real         (sample_early[0]),
    .sliced_imag         (sample_early[1]),
    .enumerated_real     (sample_late[2]),
    .enumerated_imag     (sample_late[3]),
    .q_real              (field_a[0]),
    .q_imag              (field_a[1]),
    .c_real              (field_a[2]),
    .c_imag              (field_a[3]),
    .e_real              (field_a[4]),
    .e_imag              (field_a[5]),
    .weight_g            (weight_a_g),
    .weight_s            (weight_a_s)
  );

  fe_order #(
    .LATENCY (LATENCY)
  ) u_order_b (
    .clk                 (gated_clk),
    .phase               (phase),
    .gain_sliced         (gain_two),
    .gain_sliced_late    (stage[5].gain_two),
    .gain_enumerated     (stage[3].gain_one),
    .mod_sliced          (stage[3].mod[3:2]),
    .mod_enumerated      (stage[3].mod[1:0]),
    .mod_sliced_late     (stage[5].mod[3:2]),
    .mod_enumerated_late (stage[5].mod[1:0]),
    .cross_real_early    (cross_real_early),
    .cross_imag_early    (-cross_imag_early),
    .cross_real_late     (cross_real_late),
    .cross_imag_late     (-cross_imag_late),
    .sliced_real         (sample_early[2]),
    .sliced_imag         (sample_early[3]),
    .enumerated_real     (sample_late[0]),
    .enumerated_imag     (sample_late[1]),
    .q_real              (field_b[0]),
    .q_imag              (field_b[1]),
    .c_real              (field_b[2]),
    .c_imag              (field_b[3]),
    .e_real              (field_b[4]),
    .e_imag              (field_b[5]),
    .weight_g            (weight_b_g),
    .weight_s            (weight_b_s)
  );

  // element exponent
  assign weight_or = weight_a_g | weight_a_s | weight_b_g | weight_b_s;

  always_ff @(posedge gated_clk) begin
    weight_shift <= (bit_length(weight_or) > 6'd16) ? 5'(bit_length(weight_or) - 6'd16) : 5'd0;
    if (phase[WEIGHT_MAX+1]) begin
      out_a_g <= 16'(weight_a_g >> weight_shift);
      out_a_s <= 16'(weight_a_s >> weight_shift);
      out_b_g <= 16'(weight_b_g >> weight_shift);
      out_b_s <= 16'(weight_b_s >> weight_shift);
      exponent <= 6'({1'b0, stage[5].shift} + {1'b0, weight_shift} - 6'd24);
    end
  end

  assign beat_a = {stage[5].mod[1:0], field_a[5], field_a[4], field_a[3], field_a[2], field_a[1], field_a[0],
                   out_a_s, out_a_g};
  assign beat_b = {stage[5].mod[3:2], field_b[5], field_b[4], field_b[3], field_b[2], field_b[1], field_b[0],
                   out_b_s, out_b_g};
  assign meta_out = stage[5].meta;

endmodule
