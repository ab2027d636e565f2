module gold_jump (
  input  logic [30:0] cinit,
  output logic [30:0] x2
);

  localparam int NC = 1600;

  // row i selects the c_init bits whose sum is x2(NC + i)
  function automatic logic [30:0][30:0] jump_rows();
    logic [30:0][30:0] window;
    logic [30:0]       feedback;
    for (int i = 0; i < 31; i++) begin
      window[i] = 31'(1) << i;
    end
    for (int step = 0; step < NC; step++) begin
      feedback = window[0] ^ window[1] ^ window[2] ^ window[3];
      for (int i = 0; i < 30; i++) begin
        window[i] = window[i + 1];
      end
      window[30] = feedback;
    end
    return window;
  endfunction

  localparam logic [30:0][30:0] ROWS = jump_rows();

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      x2[i] = ^(cinit & ROWS[i]);
    end
  end

endmodule
