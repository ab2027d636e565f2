module fe_order #(
  parameter int LATENCY = 48
) (
  input  logic                clk,
  input  logic [LATENCY:1]    phase,
  input  logic [15:0]         gain_sliced,
  input  logic [15:0]         gain_sliced_late,
  input  logic [15:0]         gain_enumerated,
  input  logic [1:0]          mod_sliced,
  input  logic [1:0]          mod_enumerated,
  input  logic [1:0]          mod_sliced_late,
  input  logic [1:0]          mod_enumerated_late,
  input  logic signed [17:0]  cross_real_early,
  input  logic signed [17:0]  cross_imag_early,
  input  logic signed [17:0]  cross_real_late,
  input  logic signed [17:0]  cross_imag_late,
  input  logic signed [19:0]  sliced_real,
  input  logic signed [19:0]  sliced_imag,
  input  logic signed [19:0]  enumerated_real,
  input  logic signed [19:0]  enumerated_imag,
  output logic signed [15:0]  q_real,
  output logic signed [15:0]  q_imag,
  output logic signed [15:0]  c_real,
  output logic signed [15:0]  c_imag,
  output logic signed [15:0]  e_real,
  output logic signed [15:0]  e_imag,
  output logic [39:0]         weight_g,
  output logic [39:0]         weight_s
);

  // schedule, in cycles after start
  localparam int RECIP_G_LOAD = 10;
  localparam int RECIP_G_DONE = 18;
  localparam int M1_FIRST = 16;
  localparam int M1_PRODUCT = M1_FIRST + 3;
  localparam int T_LOW = M1_FIRST + 9;
  localparam int S_DONE = 28;
  localparam int RECIP_S_LOAD = 31;
  localparam int RECIP_S_DONE = 39;
  localparam int S_COPY = 36;
  localparam int M2_FIRST = 25;
  localparam int M2_PRODUCT = M2_FIRST + 3;
  localparam int FIELD_COPY = 40;
  localparam int M3_FIRST = 39;
  localparam int M3_PRODUCT = M3_FIRST + 3;

  localparam logic [15:0] SQ [4] = '{16'd5793, 16'd12953, 16'd26545, 16'd53405};
  localparam logic [22:0] IN_HALF [4] = '{23'd4194304, 23'd838861, 23'd199729, 23'd49345};
  localparam logic [15:0] QR [16] = '{
    16'd4096, 16'd1832, 16'd894, 16'd444,
    16'd9159, 16'd4096, 16'd1999, 16'd993,
    16'd18770, 16'd8394, 16'd4096, 16'd2036,
    16'd37763, 16'd16888, 16'd8241, 16'd4096
  };

  logic [15:0]         recip_g;
  logic [3:0]          recip_g_shift;
  logic [15:0]         recip_g_q;
  logic [3:0]          recip_g_shift_q;
  logic [15:0]         recip_s;
  logic [3:0]          recip_s_shift;
  logic [15:0]         recip_s_q;
  logic [3:0]          recip_s_shift_q;

  logic signed [19:0]  m1_a;
  logic signed [17:0]  m1_b;
  logic signed [28:0]  m1_low;
  logic signed [28:0]  m1_high;
  logic signed [37:0]  m1_product;
  logic [33:0]         square_sum;
  logic signed [37:0]  post_value;
  logic [4:0]          post_shift;
  logic signed [23:0]  post_result;
  logic signed [23:0]  q0_real;
  logic signed [23:0]  q0_imag;
  logic signed [23:0]  c0_real;
  logic signed [23:0]  c0_imag;
  logic [32:0]         t_low;
  logic [49:0]         t_full;
  logic [4:0]          t_shift;
  logic [49:0]         t_shifted;
  logic [16:0]         t_sat;
  logic signed [17:0]  s_diff;
  logic [15:0]         s_value;
  logic [15:0]         s_late;

  logic signed [23:0]  m2_a;
  logic signed [17:0]  m2_b;
  logic signed [32:0]  m2_low;
  logic signed [32:0]  m2_high;
  logic signed [41:0]  m2_product;
  logic signed [41:0]  w_partial;
  logic signed [42:0]  w_sum;
  logic signed [19:0]  w_target;
  logic signed [29:0]  w_diff;
  logic signed [20:0]  w_result;
  logic signed [20:0]  w_real;
  logic signed [20:0]  w_imag;
  logic signed [15:0]  scale_result;
  logic signed [15:0]  q_real_t;
  logic signed [15:0]  q_imag_t;
  logic signed [15:0]  c_real_t;
  logic signed [15:0]  c_imag_t;

  logic signed [23:0]  m3_a;
  logic signed [16:0]  m3_b;
  logic signed [31:0]  m3_low;
  logic signed [32:0]  m3_high;
  logic signed [40:0]  m3_product;
  logic [4:0]          e_shift;
  logic signed [23:0]  e_result;
  logic signed [23:0]  e0_real;
  logic signed [23:0]  e0_imag;
  logic signed [15:0]  e_scaled;

  // reciprocal of the sliced gain
  fe_reciprocal u_recip_g (
    .clk      (clk),
    .value    (gain_sliced),
    .load     (phase[RECIP_G_LOAD]),
    .quotient (recip_g),
    .shift    (recip_g_shift)
  );

  always_ff @(posedge clk) begin
    if (phase[RECIP_G_DONE]) begin
      recip_g_q <= recip_g;
      recip_g_shift_q <= recip_g_shift;
    end
  end

  // first multiplier: |P|^2, q0, c and the Schur term
  always_comb begin
    m1_a = '0;
    m1_b = '0;
    // one-hot select: each operand is ANDed with its bit and the terms ORed, which
    // is defined for every pattern, the unknown state before reset included
    m1_a = m1_a | ({$bits(m1_a){phase[M1_FIRST]}} & 20'(cross_real_early));
    m1_b = m1_b | ({$bits(m1_b){phase[M1_FIRST]}} & cross_real_early);
    m1_a = m1_a | ({$bits(m1_a){phase[M1_FIRST+1]}} & 20'(cross_imag_early));
    m1_b = m1_b | ({$bits(m1_b){phase[M1_FIRST+1]}} & cross_imag_early);
    m1_a = m1_a | ({$bits(m1_a){phase[M1_FIRST+2]}} & 20'(cross_real_early));
    m1_b = m1_b | ({$bits(m1_b){phase[M1_FIRST+2]}} & $signed({2'b00, recip_g}));
    m1_a = m1_a | ({$bits(m1_a){phase[M1_FIRST+3]}} & 20'(cross_imag_early));
    m1_b = m1_b | ({$bits(m1_b){phase[M1_FIRST+3]}} & $signed({2'b00, recip_g_q}));
    m1_a = m1_a | ({$bits(m1_a){phase[M1_FIRST+4]}} & sliced_real);
    m1_b = m1_b | ({$bits(m1_b){phase[M1_FIRST+4]}} & $signed({2'b00, recip_g_q}));
    m1_a = m1_a | ({$bits(m1_a){phase[M1_FIRST+5]}} & sliced_imag);
    m1_b = m1_b | ({$bits(m1_b){phase[M1_FIRST+5]}} & $signed({2'b00, recip_g_q}));
    m1_a = m1_a | ({$bits(m1_a){phase[M1_FIRST+6]}} & $signed({3'b000, square_sum[16:0]}));
    m1_b = m1_b | ({$bits(m1_b){phase[M1_FIRST+6]}} & $signed({2'b00, recip_g_q}));
    m1_a = m1_a | ({$bits(m1_a){phase[M1_FIRST+7]}} & $signed({3'b000, square_sum[33:17]}));
    m1_b = m1_b | ({$bits(m1_b){phase[M1_FIRST+7]}} & $signed({2'b00, recip_g_q}));
  end

  fe_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (18)
  ) u_m1 (
    .clk  (clk),
    .a    (m1_a),
    .b    (m1_b),
    .low  (m1_low),
    .high (m1_high)
  );

  always_ff @(posedge clk) begin
    m1_product <= (38'(m1_high) <<< 9) + 38'(m1_low);
  end

  always_ff @(posedge clk) begin
    if (phase[M1_PRODUCT]) begin
      square_sum <= m1_product[33:0];
    end else if (phase[M1_PRODUCT+1]) begin
      square_sum <= square_sum + m1_product[33:0];
    end
  end

  // q0 takes 11 fraction bits and c takes 14
  assign post_value = m1_product;
  assign post_shift = ((phase[M1_PRODUCT+2] | phase[M1_PRODUCT+3]) ? 5'd20 : 5'd17)
                      - {1'b0, recip_g_shift_q};

  fe_scale #(
    .IN_WIDTH    (38),
    .OUT_WIDTH   (24),
    .SHIFT_WIDTH (5)
  ) u_post (
    .value  (post_value),
    .shift  (post_shift),
    .result (post_result)
  );

  always_ff @(posedge clk) begin
    if (phase[M1_PRODUCT+2]) begin
      q0_real <= post_result;
    end
    if (phase[M1_PRODUCT+3]) begin
      q0_imag <= post_result;
    end
    if (phase[M1_PRODUCT+4]) begin
      c0_real <= post_result;
    end
    if (phase[M1_PRODUCT+5]) begin
      c0_imag <= post_result;
    end
  end

  // Schur complement
  always_ff @(posedge clk) begin
    if (phase[T_LOW]) begin
      t_low <= m1_product[32:0];
    end
  end

  always_ff @(posedge clk) begin
    t_full <= {m1_product[32:0], 17'd0} + {17'd0, t_low};
    t_shift <= 5'd31 - {1'b0, recip_g_shift_q};
  end

  assign t_shifted = t_full >> t_shift;

  always_ff @(posedge clk) begin
    t_sat <= (|t_shifted[49:17]) ? 17'h1ffff : t_shifted[16:0];
  end

  assign s_diff = $signed({2'b00, gain_enumerated}) - $signed({1'b0, t_sat});

  always_ff @(posedge clk) begin
    if (phase[S_DONE]) begin
      if (s_diff[17]) begin
        s_value <= 16'd0;
      end else if (s_diff[16]) begin
        s_value <= 16'hffff;
      end else begin
        s_value <= s_diff[15:0];
      end
    end
    if (phase[S_COPY]) begin
      s_late <= s_value;
    end
  end

  // reciprocal of the Schur complement
  fe_reciprocal u_recip_s (
    .clk      (clk),
    .value    (s_value),
    .load     (phase[RECIP_S_LOAD]),
    .quotient (recip_s),
    .shift    (recip_s_shift)
  );

  always_ff @(posedge clk) begin
    if (phase[RECIP_S_DONE]) begin
      recip_s_q <= recip_s;
      recip_s_shift_q <= recip_s_shift;
    end
  end

  // second multiplier: cancellation products, Q and C
  always_comb begin
    m2_a = '0;
    m2_b = '0;
    // one-hot select: each operand is ANDed with its bit and the terms ORed, which
    // is defined for every pattern, the unknown state before reset included
    m2_a = m2_a | ({$bits(m2_a){phase[M2_FIRST]}} & c0_real);
    m2_b = m2_b | ({$bits(m2_b){phase[M2_FIRST]}} & cross_real_late);
    m2_a = m2_a | ({$bits(m2_a){phase[M2_FIRST+1]}} & c0_imag);
    m2_b = m2_b | ({$bits(m2_b){phase[M2_FIRST+1]}} & cross_imag_late);
    m2_a = m2_a | ({$bits(m2_a){phase[M2_FIRST+2]}} & c0_imag);
    m2_b = m2_b | ({$bits(m2_b){phase[M2_FIRST+2]}} & cross_real_late);
    m2_a = m2_a | ({$bits(m2_a){phase[M2_FIRST+3]}} & c0_real);
    m2_b = m2_b | ({$bits(m2_b){phase[M2_FIRST+3]}} & cross_imag_late);
    m2_a = m2_a | ({$bits(m2_a){phase[M2_FIRST+4]}} & q0_real);
    m2_b = m2_b | ({$bits(m2_b){phase[M2_FIRST+4]}} & $signed({2'b00, QR[{mod_sliced, mod_enumerated}]}));
    m2_a = m2_a | ({$bits(m2_a){phase[M2_FIRST+5]}} & q0_imag);
    m2_b = m2_b | ({$bits(m2_b){phase[M2_FIRST+5]}} & $signed({2'b00, QR[{mod_sliced, mod_enumerated}]}));
    m2_a = m2_a | ({$bits(m2_a){phase[M2_FIRST+6]}} & c0_real);
    m2_b = m2_b | ({$bits(m2_b){phase[M2_FIRST+6]}} & $signed({2'b00, SQ[mod_sliced]}));
    m2_a = m2_a | ({$bits(m2_a){phase[M2_FIRST+7]}} & c0_imag);
    m2_b = m2_b | ({$bits(m2_b){phase[M2_FIRST+7]}} & $signed({2'b00, SQ[mod_sliced]}));
  end

  fe_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (18)
  ) u_m2 (
    .clk  (clk),
    .a    (m2_a),
    .b    (m2_b),
    .low  (m2_low),
    .high (m2_high)
  );

  always_ff @(posedge clk) begin
    m2_product <= (42'(m2_high) <<< 9) + 42'(m2_low);
  end

  always_ff @(posedge clk) begin
    if (phase[M2_PRODUCT] | phase[M2_PRODUCT+2]) begin
      w_partial <= m2_product;
    end
    if (phase[M2_PRODUCT+1]) begin
      w_sum <= 43'(w_partial) + 43'(m2_product);
    end else if (phase[M2_PRODUCT+3]) begin
      w_sum <= 43'(w_partial) - 43'(m2_product);
    end
  end

  // the real sum is held one cycle so that both parts of w come late enough for the third multiplier
  assign w_target = phase[M2_PRODUCT+3] ? enumerated_real : enumerated_imag;
  assign w_diff = 30'(w_target) - 30'(w_sum >>> 14);
  assign w_result = ((&w_diff[29:20]) | ~(|w_diff[29:20])) ? w_diff[20:0]
                                                           : {w_diff[29], {20{~w_diff[29]}}};

  always_ff @(posedge clk) begin
    if (phase[M2_PRODUCT+3]) begin
      w_real <= w_result;
    end
    if (phase[M2_PRODUCT+4]) begin
      w_imag <= w_result;
    end
  end

  fe_scale #(
    .IN_WIDTH    (42),
    .OUT_WIDTH   (16),
    .SHIFT_WIDTH (5)
  ) u_scale_qc (
    .value  (m2_product),
    .shift  ((phase[M2_PRODUCT+4] | phase[M2_PRODUCT+5]) ? 5'd12 : 5'd20),
    .result (scale_result)
  );

  always_ff @(posedge clk) begin
    if (phase[M2_PRODUCT+4]) begin
      q_real_t <= scale_result;
    end
    if (phase[M2_PRODUCT+5]) begin
      q_imag_t <= scale_result;
    end
    if (phase[M2_PRODUCT+6]) begin
      c_real_t <= scale_result;
    end
    if (phase[M2_PRODUCT+7]) begin
      c_imag_t <= scale_result;
    end
    if (phase[FIELD_COPY]) begin
      q_real <= q_real_t;
      q_imag <= q_imag_t;
      c_real <= c_real_t;
      c_imag <= c_imag_t;
    end
  end

  // third multiplier: e, the weights and E
  always_comb begin
    m3_a = '0;
    m3_b = '0;
    // one-hot select: each operand is ANDed with its bit and the terms ORed, which
    // is defined for every pattern, the unknown state before reset included
    m3_a = m3_a | ({$bits(m3_a){phase[M3_FIRST]}} & 24'(w_real));
    m3_b = m3_b | ({$bits(m3_b){phase[M3_FIRST]}} & $signed({1'b0, recip_s}));
    m3_a = m3_a | ({$bits(m3_a){phase[M3_FIRST+1]}} & 24'(w_imag));
    m3_b = m3_b | ({$bits(m3_b){phase[M3_FIRST+1]}} & $signed({1'b0, recip_s_q}));
    m3_a = m3_a | ({$bits(m3_a){phase[M3_FIRST+2]}} & $signed({1'b0, IN_HALF[mod_sliced_late]}));
    m3_b = m3_b | ({$bits(m3_b){phase[M3_FIRST+2]}} & $signed({1'b0, gain_sliced_late}));
    m3_a = m3_a | ({$bits(m3_a){phase[M3_FIRST+3]}} & $signed({1'b0, IN_HALF[mod_enumerated_late]}));
    m3_b = m3_b | ({$bits(m3_b){phase[M3_FIRST+3]}} & $signed({1'b0, s_late}));
    m3_a = m3_a | ({$bits(m3_a){phase[M3_FIRST+4]}} & e0_real);
    m3_b = m3_b | ({$bits(m3_b){phase[M3_FIRST+4]}} & $signed({1'b0, SQ[mod_enumerated_late]}));
    m3_a = m3_a | ({$bits(m3_a){phase[M3_FIRST+5]}} & e0_imag);
    m3_b = m3_b | ({$bits(m3_b){phase[M3_FIRST+5]}} & $signed({1'b0, SQ[mod_enumerated_late]}));
  end

  fe_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (17)
  ) u_m3 (
    .clk  (clk),
    .a    (m3_a),
    .b    (m3_b),
    .low  (m3_low),
    .high (m3_high)
  );

  always_ff @(posedge clk) begin
    m3_product <= (41'(m3_high) <<< 8) + 41'(m3_low);
  end

  assign e_shift = 5'd17 - {1'b0, recip_s_shift_q};

  fe_scale #(
    .IN_WIDTH    (41),
    .OUT_WIDTH   (24),
    .SHIFT_WIDTH (5)
  ) u_post_e (
    .value  (m3_product),
    .shift  (e_shift),
    .result (e_result)
  );

  fe_scale #(
    .IN_WIDTH    (41),
    .OUT_WIDTH   (16),
    .SHIFT_WIDTH (5)
  ) u_scale_e (
    .value  (m3_product),
    .shift  (5'd20),
    .result (e_scaled)
  );

  always_ff @(posedge clk) begin
    if (phase[M3_PRODUCT]) begin
      e0_real <= e_result;
    end
    if (phase[M3_PRODUCT+1]) begin
      e0_imag <= e_result;
    end
    if (phase[M3_PRODUCT+2]) begin
      weight_g <= {m3_product[38:0], 1'b0};
    end
    if (phase[M3_PRODUCT+3]) begin
      weight_s <= {m3_product[38:0], 1'b0};
    end
    if (phase[M3_PRODUCT+4]) begin
      e_real <= e_scaled;
    end
    if (phase[M3_PRODUCT+5]) begin
      e_imag <= e_scaled;
    end
  end

endmodule
