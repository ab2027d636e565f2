package catshark_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_DROPPED      = 12'h001;
  localparam logic [11:0] ADDR_CONTROL      = 12'h100;
  localparam logic [11:0] ADDR_CINIT        = 12'h110;
  localparam logic [11:0] ADDR_SCALE        = 12'h120;
  localparam logic [11:0] ADDR_CHAN_DISCARD = 12'h130;
  localparam logic [11:0] ADDR_ELEM_ZERO    = 12'h131;

  localparam logic [15:0] ID_MAGIC = 16'h4353;
  localparam logic [7:0] ID_REVISION = 8'h01;

  // chain timing in reg_clk cycles
  localparam int OWN_ACK_CYCLES = 3;
  localparam int CORE_ACK_CYCLES = 16;
  localparam int HOP_CYCLES = 4;

  // resets
  localparam int CLOSE_EDGES = 4;
  localparam int OPEN_EDGES = 13;
  localparam int MIN_RESET_REG_CYCLES = 8;

  localparam int MAX_ERRORS = 25;

  int error_count = 0;

  // $finish takes effect at the end of the time step, so later calls stay quiet
  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    end
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // xorshift32, so that a seed gives the same stimulus in every simulator
  function automatic int unsigned next_random(ref int unsigned state);
    int unsigned x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state = x;
    return x;
  endfunction

  function automatic int unsigned seed_stream(int unsigned seed, int unsigned stream);
    int unsigned state;
    state = (seed * 32'h9E3779B9) ^ (stream * 32'h85EBCA6B) ^ 32'h2545F491;
    if (state == 0) begin
      state = 32'h1;
    end
    void'(next_random(state));
    void'(next_random(state));
    return state;
  endfunction

  // uniform in lo .. hi
  function automatic int random_range(ref int unsigned state, input int lo, input int hi);
    int unsigned value;
    value = next_random(state);
    return lo + int'(value % (hi - lo + 1));
  endfunction

  function automatic bit is_core_address(logic [11:0] address);
    return address >= 12'h100;
  endfunction

  // reset value of a register the neighbour model never wrote
  function automatic logic [31:0] neighbour_default(int hop, logic [11:0] address);
    return {8'hE0 | 8'(hop), 12'h000, address};
  endfunction

endpackage
