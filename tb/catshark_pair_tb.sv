module catshark_pair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import catshark_bench_pkg::*;

  typedef enum int {
    MUST_ANSWER,
    MUST_DROP,
    MAY_ANSWER
  } expectation_t;

  typedef struct {
    bit          acked;
    logic [31:0] rdata;
    int          latency;
    int          seam_request;
    int          seam_ack;
    int          end_request;
    logic        end_write;
    logic [15:0] end_addr;
    logic [31:0] end_wdata;
  } trace_t;

  localparam int WEST = 0;
  localparam int EAST = 1;
  localparam int REGISTERS = 17;
  localparam int FORWARD_CYCLES = 2;
  localparam int CORE_NOMINAL_CYCLES = 7;
  localparam logic [31:0] ID_VALUE = {ID_MAGIC, 4'd0, 4'(catshark_pkg::SLICES), ID_REVISION};
  localparam real WATCHDOG_NS = 40000.0;
  localparam int KEPT [5] = '{0, 1, 8, 9, 16};

  // chain port edges for a reset pin that moves far from a rising edge of reg_clk
  localparam int PORT_CLOSE_EDGE = 3;
  localparam int PORT_OPEN_EDGE = 12;

  // latency classes
  localparam int OWN = 0;
  localparam int CORE = 1;
  localparam int UNMAPPED = 2;

  localparam real CORE_PERIOD = 0.67817;
  localparam real REG_PERIOD = 4.06902;

  // run options
  int unsigned seed = 1;
  string fault = "none";
  string sweep = "both";
  bit return_crossed = 0;
  int hop_of [2] = '{0, 1};

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [1:0] core_rst_n = 2'b11;
  logic [1:0] reg_rst_n = 2'b11;

  // core ports, idle
  logic         chan_valid = 1'b0;
  logic [255:0] chan_data = '0;
  logic         chan_carrier = 1'b0;
  logic         chan_slot = 1'b0;
  logic [8:0]   chan_block = '0;
  logic         elem_valid = 1'b0;
  logic [127:0] elem_data = '0;
  logic         elem_carrier = 1'b0;
  logic         elem_slot = 1'b0;
  logic [8:0]   elem_block = '0;
  logic [3:0]   elem_mod = '0;
  logic         elem_first = 1'b0;
  logic         llr_ready = 1'b1;
  logic [1:0]   chan_ready;
  logic [1:0]   elem_ready;
  logic [1:0]   llr_valid;
  logic [95:0]  llr_data [2];

  // scan, held off
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out [2];

  // master at the west pins of the row
  logic         chain_in_req = 1'b0;
  logic         chain_in_write = 1'b0;
  logic [15:0]  chain_in_addr = '0;
  logic [31:0]  chain_in_wdata = '0;
  logic         master_ack;
  logic [31:0]  master_rdata;

  // seam between the instances
  logic         seam_req;
  logic         seam_write;
  logic [15:0]  seam_addr;
  logic [31:0]  seam_wdata;
  logic         seam_ret_ack;
  logic [31:0]  seam_ret_rdata;
  logic         west_ret_in_ack;
  logic [31:0]  west_ret_in_rdata;
  logic         west_ret_out_ack;
  logic [31:0]  west_ret_out_rdata;

  // east end of the row, left open except while the row model further east answers
  logic         end_req;
  logic         end_write;
  logic [15:0]  end_addr;
  logic [31:0]  end_wdata;
  logic         east_ret_in_ack;
  logic [31:0]  east_ret_in_rdata;
  logic         far_ack;
  logic [31:0]  far_rdata;
  bit           far_row = 0;

  // the crossed variant feeds the master from the east instance and ties the west's return inputs low
  assign west_ret_in_ack = return_crossed ? 1'b0 : seam_ret_ack;
  assign west_ret_in_rdata = return_crossed ? '0 : seam_ret_rdata;
  assign master_ack = return_crossed ? seam_ret_ack : west_ret_out_ack;
  assign master_rdata = return_crossed ? seam_ret_rdata : west_ret_out_rdata;

  assign east_ret_in_ack = far_row ? far_ack : 1'b0;
  assign east_ret_in_rdata = far_row ? far_rdata : '0;

  catshark u_west (
    .core_clk            (core_clk),
    .reg_clk             (reg_clk),
    .core_rst_n          (core_rst_n[WEST]),
    .reg_rst_n           (reg_rst_n[WEST]),
    .chan_valid          (chan_valid),
    .chan_ready          (chan_ready[WEST]),
    .chan_data           (chan_data),
    .chan_carrier        (chan_carrier),
    .chan_slot           (chan_slot),
    .chan_block          (chan_block),
    .elem_valid          (elem_valid),
    .elem_ready          (elem_ready[WEST]),
    .elem_data           (elem_data),
    .elem_carrier        (elem_carrier),
    .elem_slot           (elem_slot),
    .elem_block          (elem_block),
    .elem_mod            (elem_mod),
    .elem_first          (elem_first),
    .llr_valid           (llr_valid[WEST]),
    .llr_ready           (llr_ready),
    .llr_data            (llr_data[WEST]),
    .chain_in_req        (chain_in_req),
    .chain_in_write      (chain_in_write),
    .chain_in_addr       (chain_in_addr),
    .chain_in_wdata      (chain_in_wdata),
    .chain_out_req       (seam_req),
    .chain_out_write     (seam_write),
    .chain_out_addr      (seam_addr),
    .chain_out_wdata     (seam_wdata),
    .chain_ret_in_ack    (west_ret_in_ack),
    .chain_ret_in_rdata  (west_ret_in_rdata),
    .chain_ret_out_ack   (west_ret_out_ack),
    .chain_ret_out_rdata (west_ret_out_rdata),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out[WEST])
  );

  catshark u_east (
    .core_clk            (core_clk),
    .reg_clk             (reg_clk),
    .core_rst_n          (core_rst_n[EAST]),
    .reg_rst_n           (reg_rst_n[EAST]),
    .chan_valid          (chan_valid),
    .chan_ready          (chan_ready[EAST]),
    .chan_data           (chan_data),
    .chan_carrier        (chan_carrier),
    .chan_slot           (chan_slot),
    .chan_block          (chan_block),
    .elem_valid          (elem_valid),
    .elem_ready          (elem_ready[EAST]),
    .elem_data           (elem_data),
    .elem_carrier        (elem_carrier),
    .elem_slot           (elem_slot),
    .elem_block          (elem_block),
    .elem_mod            (elem_mod),
    .elem_first          (elem_first),
    .llr_valid           (llr_valid[EAST]),
    .llr_ready           (llr_ready),
    .llr_data            (llr_data[EAST]),
    .chain_in_req        (seam_req),
    .chain_in_write      (seam_write),
    .chain_in_addr       (seam_addr),
    .chain_in_wdata      (seam_wdata),
    .chain_out_req       (end_req),
    .chain_out_write     (end_write),
    .chain_out_addr      (end_addr),
    .chain_out_wdata     (end_wdata),
    .chain_ret_in_ack    (east_ret_in_ack),
    .chain_ret_in_rdata  (east_ret_in_rdata),
    .chain_ret_out_ack   (seam_ret_ack),
    .chain_ret_out_rdata (seam_ret_rdata),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out[EAST])
  );

  // monitors
  logic armed = 1'b0;

  reset_monitor #(.COUNT(2), .NAME("west chain")) u_west_reset_monitor (
    .clk     (reg_clk),
    .rst_n   (reg_rst_n[WEST]),
    .armed   (armed),
    .closing ({seam_req, west_ret_out_ack}),
    .opening (2'b11)
  );

  reset_monitor #(.COUNT(2), .NAME("east chain")) u_east_reset_monitor (
    .clk     (reg_clk),
    .rst_n   (reg_rst_n[EAST]),
    .armed   (armed),
    .closing ({end_req, seam_ret_ack}),
    .opening (2'b11)
  );

  chain_monitor u_west_chain_monitor (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n[WEST]),
    .core_rst_n    (core_rst_n[WEST]),
    .armed         (armed),
    .in_req        (chain_in_req),
    .in_write      (chain_in_write),
    .in_addr       (chain_in_addr),
    .in_wdata      (chain_in_wdata),
    .out_req       (seam_req),
    .out_write     (seam_write),
    .out_addr      (seam_addr),
    .out_wdata     (seam_wdata),
    .ret_in_ack    (west_ret_in_ack),
    .ret_in_rdata  (west_ret_in_rdata),
    .ret_out_ack   (west_ret_out_ack),
    .ret_out_rdata (west_ret_out_rdata)
  );

  chain_monitor u_east_chain_monitor (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n[EAST]),
    .core_rst_n    (core_rst_n[EAST]),
    .armed         (armed),
    .in_req        (seam_req),
    .in_write      (seam_write),
    .in_addr       (seam_addr),
    .in_wdata      (seam_wdata),
    .out_req       (end_req),
    .out_write     (end_write),
    .out_addr      (end_addr),
    .out_wdata     (end_wdata),
    .ret_in_ack    (east_ret_in_ack),
    .ret_in_rdata  (east_ret_in_rdata),
    .ret_out_ack   (seam_ret_ack),
    .ret_out_rdata (seam_ret_rdata)
  );

  // further instances east of the row, for the port gate sweep only
  chain_neighbour u_far (
    .reg_clk (reg_clk),
    .seed    (seed),
    .req     (end_req & far_row),
    .write   (end_write),
    .addr    (end_addr),
    .wdata   (end_wdata),
    .ack     (far_ack),
    .rdata   (far_rdata)
  );

  // no element is sent, so no word may leave
  always @(posedge core_clk) begin
    if (armed && llr_valid !== 2'b00) begin
      fail($sformatf("llr: llr_valid %b with no element sent", llr_valid));
    end
  end

  // clocks
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0 * 1ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.1234ns);
    forever begin
      #(REG_PERIOD / 2.0 * 1ns);
      reg_clk = ~reg_clk;
    end
  end

  // bench state
  int unsigned random_state = 1;
  logic [31:0] mirror [2][REGISTERS];
  int dropped_expected [2] = '{0, 0};
  bit chain_open [2] = '{1, 1};
  int acks_seen = 0;
  int acks_taken = 0;
  bit finished = 0;
  int reg_edge = 0;
  int requests = 0;
  int timeouts = 0;
  int resets = 0;

  // measured figures: [hop][class] for the west pins, and the seam's own
  int latency_min [2][2];
  int latency_max [2][2];
  int latency_count [2][2];
  int east_min [2];
  int east_max [2];
  int forward_min = 1 << 20;
  int forward_max = -1;
  int row_min = 1 << 20;
  int row_max = -1;
  int return_min = 1 << 20;
  int return_max = -1;

  // every acknowledge at the west pins, for the master to account for
  always @(posedge reg_clk) begin
    reg_edge++;
    if (armed && master_ack === 1'b1) begin
      acks_seen++;
    end
  end

  function automatic logic [11:0] register_address(int index);
    if (index == 0) begin
      return ADDR_CONTROL;
    end else if (index < 9) begin
      return ADDR_CINIT + 12'(index - 1);
    end
    return ADDR_SCALE + 12'(index - 9);
  endfunction

  function automatic logic [31:0] register_mask(int index);
    if (index == 0) begin
      return 32'h0000_0003;
    end else if (index < 9) begin
      return 32'h7FFF_FFFF;
    end
    return 32'h003F_FFFF;
  endfunction

  function automatic int latency_class(logic [11:0] offset);
    if (offset == ADDR_ID || offset == ADDR_DROPPED) begin
      return OWN;
    end
    if (offset == ADDR_CONTROL || offset == ADDR_CHAN_DISCARD || offset == ADDR_ELEM_ZERO
        || (offset >= ADDR_CINIT && offset < ADDR_CINIT + 8)
        || (offset >= ADDR_SCALE && offset < ADDR_SCALE + 8)) begin
      return CORE;
    end
    return UNMAPPED;
  endfunction

  // string results by if, because a conditional of two literals pads the shorter one in some simulators
  function automatic string side_name(int side);
    if (side == WEST) begin
      return "west";
    end
    return "east";
  endfunction

  function automatic string direction(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string choose(bit condition, string yes, string no);
    if (condition) begin
      return yes;
    end
    return no;
  endfunction

  function automatic void check_stray_acks();
    if (acks_seen != acks_taken) begin
      fail($sformatf("master: %0d acknowledges with no request outstanding", acks_seen - acks_taken));
      acks_taken = acks_seen;
    end
  endfunction

  // request low, the other fields random while it is
  task automatic drop_request();
    chain_in_req = 1'b0;
    chain_in_write = next_random(random_state) % 2;
    chain_in_addr = next_random(random_state);
    chain_in_wdata = next_random(random_state);
  endtask

  // master: one request, watched at the west pins, at the seam and at the east end
  task automatic send(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output trace_t trace);
    int limit;

    limit = CORE_ACK_CYCLES + HOP_CYCLES * int'(addr[15:12]);
    trace.acked = 0;
    trace.rdata = '0;
    trace.latency = -1;
    trace.seam_request = -1;
    trace.seam_ack = -1;
    trace.end_request = -1;
    trace.end_write = 1'b0;
    trace.end_addr = '0;
    trace.end_wdata = '0;

    // driven and sampled on falling edges, because simulators order the processes of a rising edge differently.
    // the value seen at the ith falling edge after the request is the one that a flip-flop takes at edge i
    @(negedge reg_clk);
    check_stray_acks();
    if (master_ack !== 1'b0) begin
      fail($sformatf("master: acknowledge %b before request %h", master_ack, addr));
    end
    requests++;
    chain_in_req = 1'b1;
    chain_in_write = write;
    chain_in_addr = addr;
    chain_in_wdata = write ? wdata : next_random(random_state);

    // the east end is watched past the acknowledge of a hop-0 request
    for (int age = 1; age <= limit; age++) begin
      @(negedge reg_clk);
      if (age == 1) begin
        drop_request();
      end
      if (seam_req === 1'b1 && trace.seam_request < 0) begin
        trace.seam_request = age;
      end
      if (end_req === 1'b1 && trace.end_request < 0) begin
        trace.end_request = age;
        trace.end_write = end_write;
        trace.end_addr = end_addr;
        trace.end_wdata = end_wdata;
      end
      if (seam_ret_ack === 1'b1 && trace.seam_ack < 0) begin
        trace.seam_ack = age;
      end
      if (master_ack === 1'b1) begin
        if (trace.acked) begin
          fail($sformatf("master: second acknowledge for request %h", addr));
        end else begin
          trace.acked = 1;
          trace.rdata = master_rdata;
          trace.latency = age;
          acks_taken++;
        end
      end
      if (trace.acked && age > 2 * FORWARD_CYCLES) begin
        break;
      end
    end
    if (!trace.acked) begin
      timeouts++;
    end
  endtask

  // one access to one instance, checked against the expectation and the row's timing
  task automatic access(input int side, input bit write, input logic [11:0] offset, input logic [31:0] value,
                        input expectation_t expectation, input logic [31:0] expected, input string where,
                        output bit acked);
    trace_t trace;
    logic [15:0] addr;
    int hop;
    int kind;
    int east_cycles;
    string what;

    hop = hop_of[side];
    addr = {4'(hop), offset};
    kind = latency_class(offset);
    what = $sformatf("%s: %s %s %h", where, side_name(side), direction(write), addr);
    send(write, addr, value, trace);
    acked = trace.acked;

    if (expectation == MUST_ANSWER && !trace.acked) begin
      fail($sformatf("%s not acknowledged", what));
    end
    if (expectation == MUST_DROP && trace.acked) begin
      fail($sformatf("%s acknowledged after %0d cycles, expected no acknowledge", what, trace.latency));
    end
    if (trace.acked) begin
      if (write && trace.rdata !== '0) begin
        fail($sformatf("%s returned %h, expected zero", what, trace.rdata));
      end
      if (!write && trace.rdata !== expected) begin
        fail($sformatf("%s gave %h, expected %h", what, trace.rdata, expected));
      end
    end

    // timing and the seam, except for a request caught by a reset
    if (expectation == MAY_ANSWER) begin
      return;
    end
    if (trace.seam_request != (chain_open[WEST] ? FORWARD_CYCLES : -1)) begin
      fail($sformatf("%s: request at the seam after %0d cycles, expected %0d", what, trace.seam_request,
                     chain_open[WEST] ? FORWARD_CYCLES : -1));
    end
    if (trace.end_request != (chain_open[WEST] && chain_open[EAST] ? 2 * FORWARD_CYCLES : -1)) begin
      fail($sformatf("%s: request at the east end after %0d cycles, expected %0d", what, trace.end_request,
                     chain_open[WEST] && chain_open[EAST] ? 2 * FORWARD_CYCLES : -1));
    end else if (trace.end_request >= 0 && (trace.end_addr !== {4'(hop - 2), offset} || trace.end_write !== write
                                            || (write && trace.end_wdata !== value))) begin
      fail($sformatf("%s: request left the east end as write %b addr %h data %h", what, trace.end_write,
                     trace.end_addr, trace.end_wdata));
    end
    if (trace.seam_request >= 0) begin
      forward_min = trace.seam_request < forward_min ? trace.seam_request : forward_min;
      forward_max = trace.seam_request > forward_max ? trace.seam_request : forward_max;
    end
    if (trace.end_request >= 0 && trace.seam_request >= 0) begin
      row_min = trace.end_request - trace.seam_request < row_min ? trace.end_request - trace.seam_request : row_min;
      row_max = trace.end_request - trace.seam_request > row_max ? trace.end_request - trace.seam_request : row_max;
    end
    if (!trace.acked) begin
      return;
    end

    // the answer crosses the seam only when the east instance gave it
    if (side == EAST && trace.seam_ack != trace.latency - FORWARD_CYCLES) begin
      fail($sformatf("%s: acknowledge at the seam after %0d cycles, at the west pins after %0d", what,
                     trace.seam_ack, trace.latency));
    end
    if (side == WEST && trace.seam_ack >= 0) begin
      fail($sformatf("%s: acknowledge at the seam after %0d cycles, expected none", what, trace.seam_ack));
    end
    if (side == EAST && trace.seam_ack >= 0) begin
      return_min = trace.latency - trace.seam_ack < return_min ? trace.latency - trace.seam_ack : return_min;
      return_max = trace.latency - trace.seam_ack > return_max ? trace.latency - trace.seam_ack : return_max;
    end

    if (kind == OWN && trace.latency != OWN_ACK_CYCLES + HOP_CYCLES * hop) begin
      fail($sformatf("%s: acknowledge after %0d cycles, expected %0d", what, trace.latency,
                     OWN_ACK_CYCLES + HOP_CYCLES * hop));
    end
    if (kind == CORE && trace.latency != CORE_NOMINAL_CYCLES + HOP_CYCLES * hop) begin
      fail($sformatf("%s: acknowledge after %0d cycles, expected %0d", what, trace.latency,
                     CORE_NOMINAL_CYCLES + HOP_CYCLES * hop));
    end
    if (kind != UNMAPPED && side == hop && hop < 2) begin
      latency_min[hop][kind] = trace.latency < latency_min[hop][kind] ? trace.latency : latency_min[hop][kind];
      latency_max[hop][kind] = trace.latency > latency_max[hop][kind] ? trace.latency : latency_max[hop][kind];
      latency_count[hop][kind]++;
      if (side == EAST && trace.seam_ack >= 0 && trace.seam_request >= 0) begin
        east_cycles = trace.seam_ack - trace.seam_request;
        east_min[kind] = east_cycles < east_min[kind] ? east_cycles : east_min[kind];
        east_max[kind] = east_cycles > east_max[kind] ? east_cycles : east_max[kind];
      end
    end
  endtask

  task automatic read_expect(input int side, input logic [11:0] offset, input logic [31:0] expected,
                             input expectation_t expectation, input string where);
    bit acked;
    access(side, 1'b0, offset, '0, expectation, expected, where, acked);
  endtask

  task automatic write_register(input int side, input int index, input logic [31:0] value,
                                input expectation_t expectation, input string where);
    bit acked;
    access(side, 1'b1, register_address(index), value, expectation, '0, where, acked);
    if (acked) begin
      mirror[side][index] = value & register_mask(index);
    end
  endtask

  task automatic check_instance(input int side, input string where);
    read_expect(side, ADDR_ID, ID_VALUE, MUST_ANSWER, where);
    read_expect(side, ADDR_DROPPED, dropped_expected[side], MUST_ANSWER, where);
    foreach (KEPT[i]) begin
      read_expect(side, register_address(KEPT[i]), mirror[side][KEPT[i]], MUST_ANSWER, where);
    end
  endtask

  // power-up, both instances together
  task automatic power_up();
    foreach (mirror[i, j]) begin
      mirror[i][j] = '0;
    end
    for (int kind = 0; kind < 2; kind++) begin
      east_min[kind] = 1 << 20;
      east_max[kind] = -1;
    end
    for (int hop = 0; hop < 2; hop++) begin
      for (int kind = 0; kind < 2; kind++) begin
        latency_min[hop][kind] = 1 << 20;
        latency_max[hop][kind] = -1;
        latency_count[hop][kind] = 0;
      end
    end
    #(0.3ns);
    core_rst_n = 2'b00;
    reg_rst_n = 2'b00;
    repeat (CLOSE_EDGES + 1) @(posedge reg_clk);
    armed = 1'b1;
    #(12 * REG_PERIOD * 1ns);
    @(negedge core_clk);
    core_rst_n = 2'b11;
    reg_rst_n = 2'b11;
    repeat (OPEN_EDGES + 2) @(posedge reg_clk);
  endtask

  // reset values of both instances
  task automatic reset_values();
    for (int side = WEST; side <= EAST; side++) begin
      read_expect(side, ADDR_ID, ID_VALUE, MUST_ANSWER, "reset value");
      read_expect(side, ADDR_DROPPED, '0, MUST_ANSWER, "reset value");
      for (int index = 0; index < REGISTERS; index++) begin
        read_expect(side, register_address(index), '0, MUST_ANSWER, "reset value");
      end
      read_expect(side, ADDR_CHAN_DISCARD, '0, MUST_ANSWER, "reset value");
      read_expect(side, ADDR_ELEM_ZERO, '0, MUST_ANSWER, "reset value");
    end
  endtask

  // every register of both instances, written in turn and read back after both writes
  task automatic read_write();
    bit acked;
    for (int index = 0; index < REGISTERS; index++) begin
      write_register(WEST, index, next_random(random_state), MUST_ANSWER, "write");
      write_register(EAST, index, next_random(random_state), MUST_ANSWER, "write");
    end
    for (int index = 0; index < REGISTERS; index++) begin
      read_expect(WEST, register_address(index), mirror[WEST][index], MUST_ANSWER, "read back");
      read_expect(EAST, register_address(index), mirror[EAST][index], MUST_ANSWER, "read back");
    end

    // read-only and unmapped addresses
    for (int side = WEST; side <= EAST; side++) begin
      access(side, 1'b1, ADDR_ID, 32'hFFFF_FFFF, MUST_ANSWER, '0, "read-only", acked);
      access(side, 1'b1, ADDR_DROPPED, 32'hFFFF_FFFF, MUST_ANSWER, '0, "read-only", acked);
      access(side, 1'b1, ADDR_CHAN_DISCARD, 32'hFFFF_FFFF, MUST_ANSWER, '0, "read-only", acked);
      access(side, 1'b1, 12'h002, 32'hFFFF_FFFF, MUST_ANSWER, '0, "unmapped", acked);
      access(side, 1'b1, 12'h132, 32'hFFFF_FFFF, MUST_ANSWER, '0, "unmapped", acked);
      read_expect(side, ADDR_ID, ID_VALUE, MUST_ANSWER, "read-only");
      read_expect(side, ADDR_DROPPED, '0, MUST_ANSWER, "read-only");
      read_expect(side, ADDR_CHAN_DISCARD, '0, MUST_ANSWER, "read-only");
      read_expect(side, 12'h002, '0, MUST_ANSWER, "unmapped");
      read_expect(side, 12'h132, '0, MUST_ANSWER, "unmapped");
    end
  endtask

  // hop counts past the east end find no taker
  task automatic beyond_row();
    trace_t trace;
    int hops [3] = '{2, 3, 15};
    foreach (hops[i]) begin
      send(1'b0, {4'(hops[i]), ADDR_ID}, '0, trace);
      check_beyond(trace, 1'b0, {4'(hops[i]), ADDR_ID}, '0);
      send(1'b1, {4'(hops[i]), ADDR_CONTROL}, 32'h0000_0003, trace);
      check_beyond(trace, 1'b1, {4'(hops[i]), ADDR_CONTROL}, 32'h0000_0003);
      $display("hop %0d: left the east end as %h after %0d cycles, %s", hops[i], trace.end_addr, trace.end_request,
               choose(trace.acked, "acknowledged", "no acknowledge"));
    end
    check_instance(WEST, "beyond the row");
    check_instance(EAST, "beyond the row");
  endtask

  task automatic check_beyond(input trace_t trace, input bit write, input logic [15:0] addr,
                              input logic [31:0] value);
    string what;
    what = $sformatf("beyond the row: %s %h", direction(write), addr);
    if (trace.acked) begin
      fail($sformatf("%s acknowledged after %0d cycles, expected no acknowledge", what, trace.latency));
    end
    if (trace.seam_ack >= 0) begin
      fail($sformatf("%s: acknowledge at the seam after %0d cycles", what, trace.seam_ack));
    end
    if (trace.seam_request != FORWARD_CYCLES || trace.end_request != 2 * FORWARD_CYCLES) begin
      fail($sformatf("%s: request at the seam after %0d and at the east end after %0d cycles", what,
                     trace.seam_request, trace.end_request));
    end else if (trace.end_addr !== {addr[15:12] - 4'd2, addr[11:0]} || trace.end_write !== write
                 || (write && trace.end_wdata !== value)) begin
      fail($sformatf("%s: request left the east end as write %b addr %h data %h", what, trace.end_write,
                     trace.end_addr, trace.end_wdata));
    end
  endtask

  // a reset of one instance while requests run to it, through it and to the other
  task automatic reset_alone(input int target, input bit core_pin, input bit reg_pin);
    int other;
    bit acked;
    bit passes;
    string where;
    expectation_t in_flight;

    other = target == WEST ? EAST : WEST;
    where = $sformatf("%s %s", side_name(target), choose(core_pin && reg_pin, "both resets",
                                                          choose(core_pin, "core reset", "register reset")));
    resets++;
    $display("%s at %0.3f ns", where, $realtime);

    // a core-register read in flight as the pins fall, passing through the west instance when that one is reset
    fork
      begin
        wait (chain_in_req === 1'b1);
        @(posedge reg_clk);
        #(1ns);
        if (core_pin) begin
          core_rst_n[target] = 1'b0;
        end
        if (reg_pin) begin
          reg_rst_n[target] = 1'b0;
        end
      end
    join_none
    in_flight = target == WEST && !reg_pin ? MUST_ANSWER : MAY_ANSWER;
    access(EAST, 1'b0, register_address(12), '0, in_flight, mirror[EAST][12], {where, ": in flight"}, acked);
    if (target == EAST && !acked && !reg_pin) begin
      dropped_expected[EAST]++;
    end
    $display("%s: east core-register read in flight %s", where, choose(acked, "answered", "dropped"));
    repeat (CLOSE_EDGES + 1) @(posedge reg_clk);
    if (reg_pin) begin
      chain_open[target] = 0;
    end

    // during the reset
    passes = !(target == WEST && reg_pin);
    read_expect(target, ADDR_ID, ID_VALUE, reg_pin ? MUST_DROP : MUST_ANSWER, {where, ": own register"});
    read_expect(target, ADDR_CONTROL, mirror[target][0], MUST_DROP, {where, ": core register"});
    write_register(target, 3, next_random(random_state), MUST_DROP, {where, ": core register"});
    if (!reg_pin) begin
      dropped_expected[target] += 2;
      read_expect(target, ADDR_DROPPED, dropped_expected[target], MUST_ANSWER, {where, ": DROPPED"});
    end
    read_expect(other, ADDR_ID, ID_VALUE, passes ? MUST_ANSWER : MUST_DROP, {where, ": other instance"});
    read_expect(other, register_address(16), mirror[other][16], passes ? MUST_ANSWER : MUST_DROP,
                {where, ": other instance"});
    write_register(other, 5, next_random(random_state), passes ? MUST_ANSWER : MUST_DROP,
                   {where, ": other instance"});

    // release, and the first request on the edge after the chain opens
    if (core_pin) begin
      @(negedge core_clk);
    end else begin
      @(negedge reg_clk);
    end
    core_rst_n[target] = 1'b1;
    reg_rst_n[target] = 1'b1;
    repeat (OPEN_EDGES) @(posedge reg_clk);
    chain_open[target] = 1;
    if (reg_pin) begin
      dropped_expected[target] = 0;
    end
    if (core_pin) begin
      for (int index = 0; index < REGISTERS; index++) begin
        mirror[target][index] = '0;
      end
    end
    read_expect(target, core_pin ? ADDR_CONTROL : ADDR_DROPPED, core_pin ? mirror[target][0] : '0, MUST_ANSWER,
                {where, ": first request"});

    // after the reset
    check_instance(target, {where, ": after"});
    check_instance(other, {where, ": after"});
    read_expect(other, register_address(5), mirror[other][5], MUST_ANSWER, {where, ": after"});
    if (core_pin) begin
      foreach (KEPT[i]) begin
        write_register(target, KEPT[i], next_random(random_state), MUST_ANSWER, {where, ": refill"});
      end
    end
  endtask

  // one read and a register reset of one instance at a set offset from it. the pin moves on a falling edge,
  // so the later close and open edges that the interface allows a pin close to an edge do not apply
  task automatic gate_case(input int target, input int hop, input logic [11:0] offset, input int fall,
                           output bit acked);
    logic [15:0] addr;
    logic [31:0] expected;
    int rise;
    int start;
    int stop;
    int answers;
    logic out_req;
    logic ret_out_ack;
    string what;

    addr = {4'(hop), offset};
    rise = fall + MIN_RESET_REG_CYCLES;
    start = fall < 0 ? fall : 0;
    stop = rise + OPEN_EDGES + 1;
    if (stop < CORE_ACK_CYCLES + HOP_CYCLES * hop) begin
      stop = CORE_ACK_CYCLES + HOP_CYCLES * hop;
    end
    what = $sformatf("port gate: read %h, %s reg_rst_n falling at offset %0d", addr, side_name(target), fall);
    if (hop >= 2) begin
      expected = neighbour_default(hop - 1, offset);
    end else if (offset == ADDR_ID) begin
      expected = ID_VALUE;
    end else begin
      expected = mirror[hop][0];
    end
    answers = 0;

    @(negedge reg_clk);
    check_stray_acks();
    requests++;
    resets++;

    // cycle t is sampled at falling edge t, after rising edge t; the read enters on edge 1
    for (int t = start; t <= stop; t++) begin
      out_req = target == WEST ? seam_req : end_req;
      ret_out_ack = target == WEST ? west_ret_out_ack : seam_ret_ack;
      if (t >= fall + PORT_CLOSE_EDGE && t < rise + PORT_OPEN_EDGE && (out_req !== 1'b0 || ret_out_ack !== 1'b0))
      begin
        fail($sformatf("%s: chain_out_req %b chain_ret_out_ack %b %0d edges after the pin %s", what, out_req,
                       ret_out_ack, t <= rise ? t - fall : t - rise, choose(t <= rise, "fell", "rose")));
      end
      if (t >= 1 && master_ack === 1'b1) begin
        answers++;
        if (answers > 1) begin
          fail($sformatf("%s: second acknowledge", what));
        end else if (master_rdata !== expected) begin
          fail($sformatf("%s: gave %h, expected %h", what, master_rdata, expected));
        end
      end
      if (t == fall) begin
        reg_rst_n[target] = 1'b0;
      end
      if (t == rise) begin
        reg_rst_n[target] = 1'b1;
      end
      if (t == 0) begin
        chain_in_req = 1'b1;
        chain_in_write = 1'b0;
        chain_in_addr = addr;
        chain_in_wdata = next_random(random_state);
      end
      if (t == 1) begin
        drop_request();
      end
      @(negedge reg_clk);
    end
    acks_taken += answers;
    acked = answers > 0;
  endtask

  // port gate sweep of one instance: the reads that reach it, at hops 0 to 4 for the west instance and 1 to 4
  // for the east one
  task automatic port_gate(input int target);
    int hops [7] = '{0, 0, 1, 1, 2, 3, 4};
    logic [11:0] offsets [7] = '{ADDR_ID, ADDR_CONTROL, ADDR_ID, ADDR_CONTROL, ADDR_ID, ADDR_ID, ADDR_ID};
    int cases = 0;
    int answered = 0;
    bit acked;

    far_row = 1'b1;
    foreach (hops[i]) begin
      if (hops[i] < target) begin
        continue;
      end
      for (int fall = -3; fall <= 9; fall++) begin
        gate_case(target, hops[i], offsets[i], fall, acked);
        cases++;
        answered += acked;
      end
    end
    repeat (CORE_ACK_CYCLES) @(negedge reg_clk);
    far_row = 1'b0;
    dropped_expected[target] = 0;
    $display("GATE %0d %s register resets against reads at hops %0d to 4, %0d answered", cases, side_name(target),
             target, answered);
    check_instance(WEST, "port gate: after");
    check_instance(EAST, "port gate: after");
  endtask

  task automatic print_figures();
    string kinds [2] = '{"own register", "core register"};
    int figure [2] = '{OWN_ACK_CYCLES, CORE_NOMINAL_CYCLES};
    for (int hop = 0; hop < 2; hop++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (latency_count[hop][kind] == 0) begin
          fail($sformatf("latency: no acknowledged %s request at hop %0d", kinds[kind], hop));
        end else begin
          $display("LATENCY hop %0d %s: %0d to %0d reg_clk cycles over %0d requests, interface %0d", hop,
                   kinds[kind], latency_min[hop][kind], latency_max[hop][kind], latency_count[hop][kind],
                   figure[kind] + HOP_CYCLES * hop);
        end
      end
    end
    for (int kind = 0; kind < 2; kind++) begin
      if (east_max[kind] < 0) begin
        fail($sformatf("latency: no %s acknowledge seen at the seam", kinds[kind]));
      end else begin
        $display("SEAM east instance %s, its west pins to its acknowledge: %0d to %0d cycles, interface %0d",
                 kinds[kind], east_min[kind], east_max[kind], figure[kind]);
      end
    end
    if (forward_max < 0 || row_max < 0 || return_max < 0) begin
      fail("latency: forwarding or return not seen at the seam");
    end else begin
      $display("SEAM request west pins to seam: %0d to %0d cycles, seam to east end: %0d to %0d, interface %0d",
               forward_min, forward_max, row_min, row_max, FORWARD_CYCLES);
      $display("SEAM acknowledge seam to west pins: %0d to %0d cycles, interface %0d", return_min, return_max,
               FORWARD_CYCLES);
    end
    if (latency_count[0][OWN] > 0 && latency_count[1][OWN] > 0) begin
      $display("SEAM one hop adds %0d cycles (own registers, hop 1 minus hop 0), interface %0d",
               latency_min[1][OWN] - latency_min[0][OWN], HOP_CYCLES);
    end
  endtask

  task automatic finish_run();
    check_stray_acks();
    $display("pair: %0d requests, %0d timed out, %0d resets, %0d errors, %0d reg_clk cycles", requests, timeouts,
             resets, error_count, reg_edge);
    finished = 1;
    if (error_count == 0) begin
      $display("PAIR PASS");
    end else begin
      $display("PAIR FAIL");
    end
    $finish;
  endtask

  // the package stops a run after too many errors, which must still end in a verdict
  final begin
    if (!finished) begin
      $display("PAIR FAIL");
    end
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail($sformatf("watchdog: run longer than %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("sweep=%s", sweep));
    random_state = seed_stream(seed, 11);
    $display("pair run seed %0d fault %s sweep %s", seed, fault, sweep);
    if (sweep != "both" && sweep != "west" && sweep != "east") begin
      fail($sformatf("unknown sweep %s", sweep));
      finish_run();
    end
    case (fault)
      "none": ;
      "return_crossed": return_crossed = 1;
      "hop_swap": hop_of = '{1, 0};
      default: begin
        fail($sformatf("unknown fault %s", fault));
        finish_run();
      end
    endcase

    power_up();
    reset_values();
    read_write();
    beyond_row();
    for (int target = WEST; target <= EAST; target++) begin
      reset_alone(target, 1'b1, 1'b0);
      reset_alone(target, 1'b0, 1'b1);
      reset_alone(target, 1'b1, 1'b1);
    end
    if (sweep != "east") begin
      port_gate(WEST);
    end
    if (sweep != "west") begin
      port_gate(EAST);
    end
    print_figures();
    repeat (CORE_ACK_CYCLES) @(negedge reg_clk);
    finish_run();
  end

endmodule
