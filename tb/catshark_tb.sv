module catshark_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import catshark_bench_pkg::*;

  typedef struct {
    int           line;
    int           carrier;
    int           slot;
    int           block;
    logic [255:0] data;
    int           elem_needed;
  } chan_record_t;

  typedef struct {
    int           line;
    int           carrier;
    int           slot;
    int           block;
    logic [3:0]   modulation;
    logic         first;
    logic [127:0] data;
    int           chan_needed;
  } elem_record_t;

  typedef struct {
    int          line;
    logic [95:0] data;
  } llr_record_t;

  typedef struct {
    byte         kind;
    int          line;
    logic [15:0] addr;
    logic [31:0] value;
    int          chan_end;
    int          elem_end;
    int          llr_end;
  } step_t;

  typedef struct {
    int line;
    int first_step;
    int end_step;
    int chan_start;
    int chan_end;
    int elem_start;
    int elem_end;
    int llr_start;
    int llr_end;
  } section_t;

  localparam int REORDER_DEPTH = 512;
  localparam int MIN_RESET = MIN_RESET_REG_CYCLES;
  localparam int LONG_RESET = 24;
  localparam int PHASE_AFTER_ELEMENTS = 12;
  localparam int COLLIDE_LOW_CYCLES = 4;
  localparam int COLLIDE_SETTLE_CYCLES = 16;
  localparam logic [15:0] SCRATCH_REGISTER = {4'd0, ADDR_CINIT + 12'd7};

  // run options
  string test_name = "workload";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  real core_period = 0.67817;
  real reg_period = 4.06902;

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // north ports
  logic         chan_valid = 1'b0;
  logic         chan_ready;
  logic [255:0] chan_data = '0;
  logic         chan_carrier = 1'b0;
  logic         chan_slot = 1'b0;
  logic [8:0]   chan_block = '0;
  logic         elem_valid = 1'b0;
  logic         elem_ready;
  logic [127:0] elem_data = '0;
  logic         elem_carrier = 1'b0;
  logic         elem_slot = 1'b0;
  logic [8:0]   elem_block = '0;
  logic [3:0]   elem_mod = '0;
  logic         elem_first = 1'b0;

  // south port
  logic         llr_valid;
  logic         llr_ready = 1'b0;
  logic [95:0]  llr_data;

  // register chain
  logic         chain_in_req = 1'b0;
  logic         chain_in_write = 1'b0;
  logic [15:0]  chain_in_addr = '0;
  logic [31:0]  chain_in_wdata = '0;
  logic         chain_out_req;
  logic         chain_out_write;
  logic [15:0]  chain_out_addr;
  logic [31:0]  chain_out_wdata;
  logic         chain_ret_in_ack;
  logic [31:0]  chain_ret_in_rdata;
  logic         chain_ret_out_ack;
  logic [31:0]  chain_ret_out_rdata;

  // scan, held off
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  catshark dut (
    .core_clk            (core_clk),
    .reg_clk             (reg_clk),
    .core_rst_n          (core_rst_n),
    .reg_rst_n           (reg_rst_n),
    .chan_valid          (chan_valid),
    .chan_ready          (chan_ready),
    .chan_data           (chan_data),
    .chan_carrier        (chan_carrier),
    .chan_slot           (chan_slot),
    .chan_block          (chan_block),
    .elem_valid          (elem_valid),
    .elem_ready          (elem_ready),
    .elem_data           (elem_data),
    .elem_carrier        (elem_carrier),
    .elem_slot           (elem_slot),
    .elem_block          (elem_block),
    .elem_mod            (elem_mod),
    .elem_first          (elem_first),
    .llr_valid           (llr_valid),
    .llr_ready           (llr_ready),
    .llr_data            (llr_data),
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
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // monitors
  logic core_armed = 1'b0;
  logic reg_armed = 1'b0;
  logic core_excused;

  assign core_excused = !core_rst_n;

  handshake_monitor #(.WIDTH(268), .NAME("chan"), .READY_FROM_DUT(1'b1)) u_chan_monitor (
    .clk     (core_clk),
    .armed   (core_armed),
    .excused (core_excused),
    .valid   (chan_valid),
    .ready   (chan_ready),
    .data    ({chan_data, chan_carrier, chan_slot, chan_block, 1'b0})
  );

  handshake_monitor #(.WIDTH(144), .NAME("elem"), .READY_FROM_DUT(1'b1)) u_elem_monitor (
    .clk     (core_clk),
    .armed   (core_armed),
    .excused (core_excused),
    .valid   (elem_valid),
    .ready   (elem_ready),
    .data    ({elem_data, elem_carrier, elem_slot, elem_block, elem_mod, elem_first})
  );

  handshake_monitor #(.WIDTH(96), .NAME("llr"), .READY_FROM_DUT(1'b0)) u_llr_monitor (
    .clk     (core_clk),
    .armed   (core_armed),
    .excused (core_excused),
    .valid   (llr_valid),
    .ready   (llr_ready),
    .data    (llr_data)
  );

  reset_monitor #(.COUNT(3), .NAME("core ports")) u_core_reset_monitor (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .armed   (core_armed),
    .closing ({chan_ready, elem_ready, llr_valid}),
    .opening ({chan_ready, elem_ready, 1'b1})
  );

  reset_monitor #(.COUNT(2), .NAME("chain")) u_reg_reset_monitor (
    .clk     (reg_clk),
    .rst_n   (reg_rst_n),
    .armed   (reg_armed),
    .closing ({chain_out_req, chain_ret_out_ack}),
    .opening (2'b11)
  );

  chain_monitor u_chain_monitor (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .core_rst_n    (core_rst_n),
    .armed         (reg_armed),
    .in_req        (chain_in_req),
    .in_write      (chain_in_write),
    .in_addr       (chain_in_addr),
    .in_wdata      (chain_in_wdata),
    .out_req       (chain_out_req),
    .out_write     (chain_out_write),
    .out_addr      (chain_out_addr),
    .out_wdata     (chain_out_wdata),
    .ret_in_ack    (chain_ret_in_ack),
    .ret_in_rdata  (chain_ret_in_rdata),
    .ret_out_ack   (chain_ret_out_ack),
    .ret_out_rdata (chain_ret_out_rdata)
  );

  logic [31:0] neighbour_seed = '0;

  chain_neighbour u_east (
    .reg_clk (reg_clk),
    .seed    (neighbour_seed),
    .req     (chain_out_req),
    .write   (chain_out_write),
    .addr    (chain_out_addr),
    .wdata   (chain_out_wdata),
    .ack     (chain_ret_in_ack),
    .rdata   (chain_ret_in_rdata)
  );

  // case contents
  chan_record_t chan_records [$];
  elem_record_t elem_records [$];
  llr_record_t  llr_records [$];
  step_t        steps [$];
  section_t     sections [$];
  int           chain_lines = 0;

  // random streams
  int unsigned chan_random = 1;
  int unsigned elem_random = 1;
  int unsigned llr_random = 1;
  int unsigned idle_random = 1;
  int unsigned chain_random = 1;
  int unsigned value_random = 1;

  // stall profiles: 0 none, 1 light, 2 heavy
  int chan_profile = 1;
  int elem_profile = 1;
  int llr_profile = 1;

  // core-side state
  bit   core_run = 0;
  int   core_cycle = 0;
  int   core_since_fall = 0;
  int   core_since_rise = 1 << 20;
  int   chan_index = 0;
  int   chan_limit = 0;
  int   elem_index = 0;
  int   elem_limit = 0;
  int   llr_index = 0;
  int   llr_section_end = 0;
  int   chan_gap = 0;
  int   elem_gap = 0;
  int   llr_hold = 0;
  bit   llr_force_low = 0;
  int   elements_accepted = 0;
  int   words_received = 0;
  int   section_elements = 0;
  int   last_elem_fire = -1;
  int   elem_blocked_run = 0;
  bit   elem_presenting_probe = 0;
  bit   probe_pending = 0;
  int   probe_words = 0;
  elem_record_t probe;
  int   word_cycles [$];
  int   mismatches = 0;
  int   total_words = 0;
  int   total_elements = 0;
  int   total_estimates = 0;
  int   elem_total [int];
  int   elem_done [int];

  // estimate wait bound
  int   region_last_seq [4] = '{-1, -1, -1, -1};
  int   chan_release_max = -1;
  int   chan_free_since = -1;
  int   chan_low_run = 0;
  int   collide_checked = 0;
  int   collide_low = 0;
  int   collide_longest = 0;

  // reg-side state
  int   reg_edge = 0;
  int   reg_since_fall = 0;
  int   reg_since_rise = 1 << 20;
  int   core_rise_reg_edges = 1 << 20;
  int   dropped_expected = 0;
  int   chain_requests = 0;
  int   chain_timeouts = 0;
  logic [31:0] core_mirror [int];
  logic [31:0] east_mirror [int];

  realtime last_progress = 0.0;
  real  watchdog_ns = 0.0;
  bit   section_aborted = 0;
  int   current_section = 0;
  int   reset_pulses = 0;
  bit   full_done = 0;
  bit   pingpong_stalled = 0;
  int   pingpong_boundary = -1;
  int   force_start = 0;
  bit   use_probe = 0;
  bit   offset_pulse_done = 0;
  bit   offset_pulse_started = 0;

  // turns: word times against the first turn
  bit   turns = 0;
  bit   turn_active = 0;
  int   turn_count = 0;
  int   turn_origin = -1;
  int   turn_words = 0;
  int   turn_reference [$];
  int   turn_mismatches = 0;

  // scenario hook in the element phases
  int   scenario_kind = 0;
  int   scenario_phase = 0;
  bit   scenario_long = 0;
  bit   scenario_done = 0;
  bit   scenario_request_sent = 0;

  localparam int SCENARIO_NONE = 0;
  localparam int SCENARIO_CORE = 1;
  localparam int SCENARIO_REG = 2;
  localparam int SCENARIO_BOTH = 3;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0 * 1ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.1234ns);
    forever begin
      #(reg_period / 2.0 * 1ns);
      reg_clk = ~reg_clk;
    end
  end

  // random draws
  function automatic int draw_gap(ref int unsigned state, input int profile);
    int roll;
    if (profile == 0 || turn_active) begin
      return 0;
    end
    roll = random_range(state, 0, 99);
    if (profile == 1) begin
      if (roll < 60) begin
        return 0;
      end else if (roll < 90) begin
        return random_range(state, 1, 4);
      end
      return random_range(state, 5, 20);
    end
    if (roll < 30) begin
      return 0;
    end else if (roll < 70) begin
      return random_range(state, 1, 8);
    end
    return random_range(state, 9, 60);
  endfunction

  function automatic logic [255:0] random_wide(ref int unsigned state);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = next_random(state);
    end
    return value;
  endfunction

  function automatic int region_of(int carrier, int slot);
    return 2 * carrier + (slot % 2);
  endfunction

  function automatic int slot_key(int carrier, int slot);
    return carrier * (1 << 24) + slot;
  endfunction

  // core-side transfers
  function automatic void take_word();
    if (probe_words > 0) begin
      if (llr_data !== '0) begin
        fail($sformatf("llr: word after reset for an element with SCALE zero is %h, expected zero", llr_data));
      end
      probe_words--;
    end else if (llr_index >= llr_section_end) begin
      fail($sformatf("llr: extra word %h", llr_data));
    end else begin
      if (llr_data !== llr_records[llr_index].data) begin
        mismatches++;
        fail($sformatf("llr: word %0d (line %0d) is %h, expected %h", llr_index,
                       llr_records[llr_index].line, llr_data, llr_records[llr_index].data));
      end
      llr_index++;
    end
    if (words_received >= elements_accepted) begin
      fail("llr: word with no element outstanding");
    end
    words_received++;
    total_words++;
    word_cycles.push_back(core_cycle);
    if (turn_active) begin
      turn_word();
    end
  endfunction

  // word times count from the acceptance of the turn's first element
  function automatic void turn_word();
    int offset;
    offset = core_cycle - turn_origin;
    if (turn_count == 1) begin
      turn_reference.push_back(offset);
    end else if (turn_words >= turn_reference.size() || offset != turn_reference[turn_words]) begin
      turn_mismatches++;
      if (turn_mismatches <= 4) begin
        fail($sformatf("turn %0d: word %0d left %0d cycles after the turn's first element, %s", turn_count,
                       turn_words, offset, turn_words >= turn_reference.size() ? "beyond the first turn's words"
                       : $sformatf("%0d in the first turn", turn_reference[turn_words])));
      end
    end
    turn_words++;
  endfunction

  function automatic void close_turn();
    if (turn_active && turn_count > 1 && turn_words != turn_reference.size()) begin
      fail($sformatf("turn %0d: %0d words, %0d in the first turn", turn_count, turn_words, turn_reference.size()));
    end
    turn_active = 0;
  endfunction

  function automatic void take_element();
    int carrier;
    int slot;
    if (elem_presenting_probe) begin
      carrier = probe.carrier;
      slot = probe.slot;
      probe_pending = 0;
      probe_words++;
    end else begin
      carrier = elem_records[elem_index].carrier;
      slot = elem_records[elem_index].slot;
      if (elem_done.exists(slot_key(carrier, slot))) begin
        elem_done[slot_key(carrier, slot)]++;
      end else begin
        elem_done[slot_key(carrier, slot)] = 1;
      end
      elem_index++;
      section_elements++;
    end
    elements_accepted++;
    total_elements++;
    if (turn_active && turn_origin < 0) begin
      turn_origin = core_cycle;
    end
    if (elements_accepted - words_received > REORDER_DEPTH) begin
      fail($sformatf("elem: accepted with %0d elements outstanding", elements_accepted - words_received - 1));
    end
    region_last_seq[region_of(carrier, slot)] = elements_accepted - 1;
    last_elem_fire = core_cycle;
  endfunction

  function automatic void take_estimate();
    chan_record_t record;
    int region;
    record = chan_records[chan_index];

    // the bench's own stimulus must keep the port rule
    foreach (elem_total[key]) begin
      if (key / (1 << 24) == record.carrier && key % (1 << 24) <= record.slot - 2) begin
        if (!elem_done.exists(key) || elem_done[key] != elem_total[key]) begin
          fail($sformatf("stimulus: estimate for slot %0d of carrier %0d (line %0d) sent before slot %0d ended",
                         record.slot, record.carrier, record.line, key % (1 << 24)));
        end
      end
    end

    region = region_of(record.carrier, record.slot);
    if (region_last_seq[region] > chan_release_max) begin
      chan_release_max = region_last_seq[region];
    end
    chan_index++;
    total_estimates++;
  endfunction

  function automatic void idle_estimate();
    chan_valid <= 1'b0;
    if (chan_valid) begin
      chan_data <= random_wide(idle_random);
      chan_carrier <= next_random(idle_random) % 2;
      chan_slot <= next_random(idle_random) % 2;
      chan_block <= next_random(idle_random) % 512;
    end
  endfunction

  function automatic void idle_element();
    elem_valid <= 1'b0;
    if (elem_valid) begin
      elem_data <= random_wide(idle_random);
      elem_carrier <= next_random(idle_random) % 2;
      elem_slot <= next_random(idle_random) % 2;
      elem_block <= next_random(idle_random) % 512;
      elem_mod <= next_random(idle_random) % 16;
      elem_first <= next_random(idle_random) % 2;
    end
  endfunction

  function automatic void present_element(elem_record_t record, bit is_probe);
    elem_valid <= 1'b1;
    elem_data <= record.data;
    elem_carrier <= record.carrier[0];
    elem_slot <= record.slot[0];
    elem_block <= record.block[8:0];
    elem_mod <= record.modulation;
    elem_first <= record.first;
    elem_presenting_probe = is_probe;
  endfunction

  function automatic void drive_estimate(bit fire);
    chan_record_t record;
    if (fire) begin
      chan_gap = draw_gap(chan_random, chan_profile);
    end
    if (core_rst_n !== 1'b1) begin
      if (core_since_fall > CLOSE_EDGES) begin
        idle_estimate();
      end
      return;
    end
    if (chan_valid && !fire) begin
      return;
    end
    if (chan_gap > 0) begin
      chan_gap--;
      idle_estimate();
      return;
    end
    if (core_run && chan_index < chan_limit && elem_index >= chan_records[chan_index].elem_needed) begin
      record = chan_records[chan_index];
      chan_valid <= 1'b1;
      chan_data <= record.data;
      chan_carrier <= record.carrier[0];
      chan_slot <= record.slot[0];
      chan_block <= record.block[8:0];
    end else begin
      idle_estimate();
    end
  endfunction

  function automatic void drive_element(bit fire);
    if (fire) begin
      elem_gap = draw_gap(elem_random, elem_profile);
    end
    if (core_rst_n !== 1'b1) begin
      if (core_since_fall > CLOSE_EDGES) begin
        idle_element();
      end
      return;
    end
    if (elem_valid && !fire) begin
      return;
    end
    if (probe_pending && chan_index > probe.chan_needed) begin
      present_element(probe, 1'b1);
      return;
    end
    if (elem_gap > 0) begin
      elem_gap--;
      idle_element();
      return;
    end
    if (core_run && elem_index < elem_limit && chan_index >= elem_records[elem_index].chan_needed) begin
      present_element(elem_records[elem_index], 1'b0);
    end else begin
      idle_element();
    end
  endfunction

  function automatic void drive_llr_ready();
    if (llr_force_low) begin
      llr_ready <= 1'b0;
    end else if (llr_profile == 0 || turn_active) begin
      llr_ready <= 1'b1;
    end else if (llr_hold > 0) begin
      llr_hold--;
    end else if (random_range(llr_random, 0, 99) < 70) begin
      llr_ready <= 1'b1;
      llr_hold = random_range(llr_random, 0, llr_profile == 1 ? 24 : 12);
    end else begin
      llr_ready <= 1'b0;
      if (llr_profile == 2 && random_range(llr_random, 0, 99) < 15) begin
        llr_hold = random_range(llr_random, 40, 300);
      end else begin
        llr_hold = random_range(llr_random, 0, llr_profile == 1 ? 6 : 40);
      end
    end
  endfunction

  // chan_ready may stay low for a colliding write only while no element holds its region
  function automatic void check_estimate_wait(bit fire);
    bit settled;
    if (words_received <= chan_release_max) begin
      chan_free_since = -1;
    end else if (chan_free_since < 0) begin
      chan_free_since = core_cycle;
    end
    settled = core_rst_n === 1'b1 && core_since_rise > OPEN_EDGES + 1;
    if (!chan_valid || !settled || chan_free_since < 0 || core_cycle - chan_free_since < COLLIDE_SETTLE_CYCLES
        || words_received <= region_last_seq[region_of(chan_records[chan_index].carrier,
                                                        chan_records[chan_index].slot)]) begin
      chan_low_run = 0;
      return;
    end
    collide_checked++;
    if (!fire) begin
      chan_low_run++;
      collide_low++;
      if (chan_low_run > collide_longest) begin
        collide_longest = chan_low_run;
      end
      if (chan_low_run == COLLIDE_LOW_CYCLES + 1) begin
        fail($sformatf("chan: ready low for more than %0d cycles on estimate line %0d, which waits on no element",
                       COLLIDE_LOW_CYCLES, chan_records[chan_index].line));
      end
    end else begin
      chan_low_run = 0;
    end
  endfunction

  always @(posedge core_clk) begin
    bit chan_fire;
    bit elem_fire;
    bit llr_fire;

    core_cycle++;
    if (core_rst_n !== 1'b1) begin
      core_since_fall++;
      core_since_rise = 0;
    end else begin
      if (core_since_fall > 0) begin
        core_since_rise = 0;
      end
      if (core_since_rise < (1 << 20)) begin
        core_since_rise++;
      end
      core_since_fall = 0;
    end
    if (core_since_fall > CLOSE_EDGES) begin
      core_armed <= 1'b1;
    end

    chan_fire = chan_valid && chan_ready === 1'b1;
    elem_fire = elem_valid && elem_ready === 1'b1;
    llr_fire = llr_valid === 1'b1 && llr_ready;
    if (chan_fire || elem_fire || llr_fire) begin
      last_progress = $realtime;
    end

    if (elem_valid && elem_ready !== 1'b1) begin
      elem_blocked_run++;
    end else begin
      elem_blocked_run = 0;
    end

    // words leave before new elements count
    if (llr_fire) begin
      take_word();
    end
    if (elem_fire) begin
      take_element();
    end
    check_estimate_wait(chan_fire);
    if (chan_fire) begin
      take_estimate();
    end

    drive_estimate(chan_fire);
    drive_element(elem_fire);
    drive_llr_ready();
  end

  always @(posedge reg_clk) begin
    reg_edge++;
    if (reg_rst_n !== 1'b1) begin
      reg_since_fall++;
      reg_since_rise = 0;
      dropped_expected = 0;
    end else begin
      if (reg_since_rise < (1 << 20)) begin
        reg_since_rise++;
      end
      reg_since_fall = 0;
    end
    if (reg_since_fall > CLOSE_EDGES) begin
      reg_armed <= 1'b1;
    end
    if (core_rst_n !== 1'b1) begin
      core_rise_reg_edges = 0;
    end else if (core_rise_reg_edges < (1 << 20)) begin
      core_rise_reg_edges++;
    end
    if (chain_in_req || chain_ret_out_ack === 1'b1) begin
      last_progress = $realtime;
    end
  end

  // chain master, driving the west pins from queued requests
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    int          timeout;
    bit          keep_result;
    int          number;
  } chain_command_t;

  typedef struct {
    bit          acked;
    logic [31:0] rdata;
    int          latency;
  } chain_result_t;

  chain_command_t chain_commands [$];
  chain_result_t  chain_results [$];
  bit             master_busy = 0;
  chain_command_t master_command;
  int             master_age = 0;
  int             chain_entered = 0;
  int             chain_issued = 0;
  realtime        chain_entry_time = 0.0;

  always @(posedge reg_clk) begin
    chain_result_t result;

    if (master_busy) begin
      master_age++;
      if (master_age == 0) begin
        chain_entry_time = $realtime;
        chain_entered = master_command.number;
      end else if (chain_ret_out_ack === 1'b1 || master_age >= master_command.timeout) begin
        result.acked = chain_ret_out_ack === 1'b1;
        result.rdata = chain_ret_out_rdata;
        result.latency = master_age;
        if (!result.acked) begin
          chain_timeouts++;
        end
        if (master_command.keep_result) begin
          chain_results.push_back(result);
        end
        master_busy = 0;
      end
    end

    // the next request may enter on the edge after an acknowledge
    if (!master_busy && chain_commands.size() > 0) begin
      master_command = chain_commands.pop_front();
      master_busy = 1;
      master_age = -1;
      chain_requests++;
      chain_in_req <= 1'b1;
      chain_in_write <= master_command.write;
      chain_in_addr <= master_command.addr;
      chain_in_wdata <= master_command.write ? master_command.wdata : next_random(chain_random);
    end else begin
      chain_in_req <= 1'b0;
      chain_in_write <= next_random(chain_random) % 2;
      chain_in_addr <= next_random(chain_random);
      chain_in_wdata <= next_random(chain_random);
    end
  end

  task automatic chain_send(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input bit keep_result);
    chain_command_t command;
    command.write = write;
    command.addr = addr;
    command.wdata = wdata;
    command.timeout = chain_timeout(addr);
    command.keep_result = keep_result;
    chain_issued++;
    command.number = chain_issued;
    chain_commands.push_back(command);

    // return in the time step of the edge at which the request enters
    while (chain_entered < command.number) begin
      @(chain_entered);
    end
  endtask

  task automatic chain_wait(output bit acked, output logic [31:0] rdata, output int latency);
    chain_result_t result;
    while (chain_results.size() == 0) begin
      @(negedge reg_clk);
    end
    result = chain_results.pop_front();
    acked = result.acked;
    rdata = result.rdata;
    latency = result.latency;
  endtask

  function automatic int chain_timeout(logic [15:0] addr);
    return CORE_ACK_CYCLES + HOP_CYCLES * int'(addr[15:12]);
  endfunction

  // waits for the chain, and for the core too when the register is the core's; a request queued after edge
  // OPEN_EDGES - 1 is driven on the opening edge and enters on the one after it
  task automatic chain_wait_open(logic [15:0] addr);
    while (reg_rst_n !== 1'b1 || reg_since_rise < OPEN_EDGES - 1
           || (addr[15:12] == 4'd0 && is_core_address(addr[11:0])
               && (core_rst_n !== 1'b1 || core_rise_reg_edges <= OPEN_EDGES))) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic chain_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output bit acked, output logic [31:0] rdata, output int latency);
    chain_send(write, addr, wdata, 1'b1);
    chain_wait(acked, rdata, latency);
    if (!acked && addr[15:12] == 4'd0 && is_core_address(addr[11:0]) && reg_rst_n === 1'b1
        && reg_since_rise > chain_timeout(addr) + 2) begin
      dropped_expected++;
    end
  endtask

  function automatic logic [31:0] register_mask(logic [11:0] address);
    if (address == ADDR_CONTROL) begin
      return 32'h0000_0003;
    end else if (address >= ADDR_CINIT && address < ADDR_CINIT + 8) begin
      return 32'h7FFF_FFFF;
    end else if (address >= ADDR_SCALE && address < ADDR_SCALE + 8) begin
      return 32'h003F_FFFF;
    end
    return '0;
  endfunction

  function automatic void note_write(logic [15:0] addr, logic [31:0] value);
    int key;
    if (addr[15:12] == 4'd0) begin
      if (register_mask(addr[11:0]) != '0) begin
        core_mirror[int'(addr[11:0])] = value & register_mask(addr[11:0]);
      end
    end else begin
      key = int'(addr[15:12]) * 4096 + int'(addr[11:0]);
      east_mirror[key] = value;
    end
  endfunction

  function automatic logic [31:0] expected_read(logic [15:0] addr);
    int key;
    if (addr[15:12] == 4'd0) begin
      if (core_mirror.exists(int'(addr[11:0]))) begin
        return core_mirror[int'(addr[11:0])];
      end
      return '0;
    end
    key = int'(addr[15:12]) * 4096 + int'(addr[11:0]);
    if (east_mirror.exists(key)) begin
      return east_mirror[key];
    end
    return neighbour_default(int'(addr[15:12]), addr[11:0]);
  endfunction

  function automatic void check_latency(logic [15:0] addr, int latency, string where);
    if (addr[15:12] == 4'd0 && (addr[11:0] == ADDR_ID || addr[11:0] == ADDR_DROPPED)
        && latency != OWN_ACK_CYCLES) begin
      fail($sformatf("%s: acknowledge for register %h after %0d reg_clk cycles, expected %0d", where, addr,
                     latency, OWN_ACK_CYCLES));
    end
  endfunction

  task automatic chain_write(input logic [15:0] addr, input logic [31:0] value, input string where);
    bit acked;
    logic [31:0] rdata;
    int latency;
    chain_wait_open(addr);
    chain_access(1'b1, addr, value, acked, rdata, latency);
    if (!acked) begin
      fail($sformatf("%s: write of %h to %h not acknowledged", where, value, addr));
    end else begin
      if (rdata !== '0) begin
        fail($sformatf("%s: write to %h returned read data %h", where, addr, rdata));
      end
      check_latency(addr, latency, where);
    end
    note_write(addr, value);
  endtask

  task automatic chain_read(input logic [15:0] addr, input logic [31:0] expected, input string where);
    bit acked;
    logic [31:0] rdata;
    int latency;
    chain_wait_open(addr);
    chain_access(1'b0, addr, '0, acked, rdata, latency);
    if (!acked) begin
      fail($sformatf("%s: read of %h not acknowledged", where, addr));
    end else begin
      if (rdata !== expected) begin
        fail($sformatf("%s: read of %h gave %h, expected %h", where, addr, rdata, expected));
      end
      check_latency(addr, latency, where);
    end
  endtask

  task automatic chain_read_value(input logic [15:0] addr, output logic [31:0] rdata, input string where);
    bit acked;
    int latency;
    chain_wait_open(addr);
    chain_access(1'b0, addr, '0, acked, rdata, latency);
    if (!acked) begin
      fail($sformatf("%s: read of %h not acknowledged", where, addr));
    end else begin
      check_latency(addr, latency, where);
    end
  endtask

  // a request that must find no taker
  task automatic chain_expect_drop(input bit write, input logic [15:0] addr, input string where);
    bit acked;
    logic [31:0] rdata;
    int latency;
    chain_access(write, addr, next_random(value_random), acked, rdata, latency);
    if (acked) begin
      fail($sformatf("%s: request to %h acknowledged, expected no acknowledge", where, addr));
    end
  endtask

  // case file
  function automatic bit is_hex(string token);
    for (int i = 0; i < token.len(); i++) begin
      if (!((token[i] >= "0" && token[i] <= "9") || (token[i] >= "a" && token[i] <= "f")
            || (token[i] >= "A" && token[i] <= "F"))) begin
        return 0;
      end
    end
    return token.len() > 0;
  endfunction

  function automatic void open_section(int line);
    section_t section;
    section.line = line;
    section.first_step = steps.size();
    section.end_step = steps.size();
    section.chan_start = chan_records.size();
    section.chan_end = chan_records.size();
    section.elem_start = elem_records.size();
    section.elem_end = elem_records.size();
    section.llr_start = llr_records.size();
    section.llr_end = llr_records.size();
    sections.push_back(section);
  endfunction

  function automatic void close_section();
    int last;
    last = sections.size() - 1;
    sections[last].end_step = steps.size();
    sections[last].chan_end = chan_records.size();
    sections[last].elem_end = elem_records.size();
    sections[last].llr_end = llr_records.size();
  endfunction

  function automatic void add_to_phase(int line);
    step_t step;
    if (steps.size() == sections[sections.size() - 1].first_step || steps[steps.size() - 1].kind != "P") begin
      step.kind = "P";
      step.line = line;
      step.addr = '0;
      step.value = '0;
      steps.push_back(step);
    end
    steps[steps.size() - 1].chan_end = chan_records.size();
    steps[steps.size() - 1].elem_end = elem_records.size();
    steps[steps.size() - 1].llr_end = llr_records.size();
  endfunction

  function automatic void split_words(string text, ref string words [$]);
    int start;
    words.delete();
    start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        if (start >= 0) begin
          words.push_back(text.substr(start, i - 1));
        end
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  // a decimal field, or -1 when the word is not one
  function automatic int decimal(string word);
    int value;
    if (word.len() == 0 || word.len() > 7) begin
      return -1;
    end
    value = 0;
    for (int i = 0; i < word.len(); i++) begin
      if (word[i] < "0" || word[i] > "9") begin
        return -1;
      end
      value = value * 10 + int'(word[i] - "0");
    end
    return value;
  endfunction

  function automatic bit parse_line(string text, int line);
    string words [$];
    int carrier;
    int slot;
    int block;
    int first;
    chan_record_t chan;
    elem_record_t elem;
    llr_record_t llr;
    step_t step;

    split_words(text, words);
    if (words.size() == 0 || words[0].len() != 1) begin
      return 0;
    end
    case (words[0])
      "S": begin
        if (words.size() != 1) begin
          return 0;
        end
        if (steps.size() != sections[sections.size() - 1].first_step) begin
          close_section();
          open_section(line);
        end
      end
      "B": begin
        if (words.size() != 1) begin
          return 0;
        end
        step.kind = "B";
        step.line = line;
        steps.push_back(step);
      end
      "W", "Q": begin
        if (words.size() != 3 || words[1].len() != 4 || words[2].len() != 8 || !is_hex(words[1])
            || !is_hex(words[2])) begin
          return 0;
        end
        step.kind = words[0][0];
        step.line = line;
        void'($sscanf(words[1], "%h", step.addr));
        void'($sscanf(words[2], "%h", step.value));
        steps.push_back(step);
        chain_lines++;
      end
      "C": begin
        if (words.size() != 5 || words[4].len() != 64 || !is_hex(words[4])) begin
          return 0;
        end
        carrier = decimal(words[1]);
        slot = decimal(words[2]);
        block = decimal(words[3]);
        if (carrier < 0 || carrier > 1 || slot < 0 || block < 0 || block > 511) begin
          return 0;
        end
        chan.line = line;
        chan.carrier = carrier;
        chan.slot = slot;
        chan.block = block;
        void'($sscanf(words[4], "%h", chan.data));
        chan.elem_needed = 0;
        chan_records.push_back(chan);
        add_to_phase(line);
      end
      "E": begin
        if (words.size() != 7 || words[4].len() != 1 || !is_hex(words[4]) || words[6].len() != 32
            || !is_hex(words[6])) begin
          return 0;
        end
        carrier = decimal(words[1]);
        slot = decimal(words[2]);
        block = decimal(words[3]);
        first = decimal(words[5]);
        if (carrier < 0 || carrier > 1 || slot < 0 || block < 0 || block > 511 || first < 0 || first > 1) begin
          return 0;
        end
        elem.line = line;
        elem.carrier = carrier;
        elem.slot = slot;
        elem.block = block;
        void'($sscanf(words[4], "%h", elem.modulation));
        elem.first = first[0];
        void'($sscanf(words[6], "%h", elem.data));
        elem.chan_needed = chan_records.size();
        elem_records.push_back(elem);
        add_to_phase(line);
      end
      "L": begin
        if (words.size() != 2 || words[1].len() != 24 || !is_hex(words[1])) begin
          return 0;
        end
        llr.line = line;
        void'($sscanf(words[1], "%h", llr.data));
        llr_records.push_back(llr);
        add_to_phase(line);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // estimates for slot n + 2 wait for every element of slot n of the section
  function automatic void link_section(int k);
    int last_index [int];
    int needed;
    for (int e = sections[k].elem_start; e < sections[k].elem_end; e++) begin
      last_index[slot_key(elem_records[e].carrier, elem_records[e].slot)] = e;
    end
    for (int c = sections[k].chan_start; c < sections[k].chan_end; c++) begin
      needed = 0;
      foreach (last_index[key]) begin
        if (key / (1 << 24) == chan_records[c].carrier && key % (1 << 24) <= chan_records[c].slot - 2
            && last_index[key] + 1 > needed) begin
          needed = last_index[key] + 1;
        end
      end
      chan_records[c].elem_needed = needed;
      if (needed > 0 && elem_records[needed - 1].chan_needed > c) begin
        fail($sformatf("case breaks the port rule: estimate at line %0d precedes element at line %0d of slot %0d",
                       chan_records[c].line, elem_records[needed - 1].line, elem_records[needed - 1].slot));
      end
    end
    if (sections[k].llr_end - sections[k].llr_start != sections[k].elem_end - sections[k].elem_start) begin
      fail($sformatf("case section at line %0d has %0d elements and %0d expected words", sections[k].line,
                     sections[k].elem_end - sections[k].elem_start, sections[k].llr_end - sections[k].llr_start));
    end
  endfunction

  task automatic load_case(input string path);
    int fd;
    int line;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", path));
      finish_run();
    end
    line = 0;
    open_section(1);
    while ($fgets(text, fd) != 0) begin
      line++;
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r"
                                || text[text.len() - 1] == " ")) begin
        text = text.substr(0, text.len() - 2);
      end
      if (text.len() == 0 || text[0] == "#") begin
        continue;
      end
      if (!parse_line(text, line)) begin
        fail($sformatf("%s line %0d: cannot parse '%s'", path, line, text));
      end
    end
    $fclose(fd);
    close_section();
    for (int k = 0; k < sections.size(); k++) begin
      link_section(k);
    end
    if (elem_records.size() == 0 && chain_lines == 0) begin
      fail($sformatf("case file %s holds no records", path));
    end
    $display("case %s: %0d sections, %0d estimates, %0d elements, %0d words, %0d register accesses", path,
             sections.size(), chan_records.size(), elem_records.size(), llr_records.size(), chain_lines);
  endtask

  // sections
  task automatic setup_idle();
    core_run = 0;
    chan_limit = chan_index;
    elem_limit = elem_index;
    llr_section_end = llr_index;
    elements_accepted = 0;
    words_received = 0;
    section_elements = 0;
    probe_pending = 0;
    probe_words = 0;
    region_last_seq = '{-1, -1, -1, -1};
    chan_release_max = -1;
    elem_total.delete();
    elem_done.delete();
    core_mirror.delete();
  endtask

  task automatic setup_section(input int k, input bit with_probe);
    int key;
    int first_elem;
    chan_index = sections[k].chan_start;
    elem_index = sections[k].elem_start;
    llr_index = sections[k].llr_start;
    setup_idle();
    llr_section_end = sections[k].llr_end;
    for (int e = sections[k].elem_start; e < sections[k].elem_end; e++) begin
      key = slot_key(elem_records[e].carrier, elem_records[e].slot);
      if (elem_total.exists(key)) begin
        elem_total[key]++;
      end else begin
        elem_total[key] = 1;
      end
    end

    // estimates start at once, elements after the section's register writes
    for (int s = sections[k].first_step; s < sections[k].end_step; s++) begin
      if (steps[s].kind == "P") begin
        chan_limit = steps[s].chan_end;
        break;
      end
    end

    // an element with SCALE still zero must give a zero word; it reads the entry of the first estimate, because
    // the SRAMs keep their contents through a core reset
    first_elem = -1;
    if (sections[k].chan_start < sections[k].chan_end) begin
      for (int e = sections[k].elem_start; e < sections[k].elem_end; e++) begin
        if (elem_records[e].carrier == chan_records[sections[k].chan_start].carrier) begin
          first_elem = e;
          break;
        end
      end
    end
    if (with_probe && first_elem >= 0 && elem_records[first_elem].first
        && chan_records[sections[k].chan_start].block < 273) begin
      probe.line = 0;
      probe.carrier = chan_records[sections[k].chan_start].carrier;
      probe.slot = chan_records[sections[k].chan_start].slot;
      probe.block = chan_records[sections[k].chan_start].block;
      probe.modulation = 4'h0;
      probe.first = 1'b1;
      probe.data = random_wide(value_random);
      probe.chan_needed = sections[k].chan_start;
      probe_pending = 1;
    end
    current_section = k;
    section_aborted = 0;
    core_run = 1;
  endtask

  // a pulse from the current time, after which a negative next leaves the ports idle
  task automatic core_reset_pulse(input int length, input bit both, input int next);
    core_rst_n = 1'b0;
    if (both) begin
      reg_rst_n = 1'b0;
    end
    reset_pulses++;
    #(length * reg_period * 1ns + 0.05ns);
    @(negedge core_clk);
    if (next >= 0) begin
      setup_section(next, use_probe);
    end else begin
      setup_idle();
    end
    core_rst_n = 1'b1;
    if (both) begin
      reg_rst_n = 1'b1;
    end
  endtask

  task automatic reg_reset_pulse(input int length);
    reg_rst_n = 1'b0;
    #(length * reg_period * 1ns + 0.05ns);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  function automatic bit phase_done(step_t step);
    return chan_index >= step.chan_end && elem_index >= step.elem_end && llr_index >= step.llr_end
           && !probe_pending && probe_words == 0;
  endfunction

  task automatic run_section(input int k);
    step_t step;
    string where;

    section_aborted = 0;
    while (probe_pending || probe_words > 0) begin
      @(negedge core_clk);
    end

    turns = test_name == "mixed" && k > 0 && k == sections.size() - 1;
    for (int s = sections[k].first_step; s < sections[k].end_step; s++) begin
      step = steps[s];
      where = $sformatf("line %0d", step.line);
      case (step.kind)
        "P": begin
          chan_limit = step.chan_end;
          elem_limit = step.elem_end;
          if (turns && step.elem_end > elem_index) begin
            open_turn();
          end
          while (!phase_done(step)) begin
            @(negedge core_clk);
            phase_hooks(k);
            if (section_aborted) begin
              turn_active = 0;
              return;
            end
          end
          close_turn();
        end
        "W": chain_write(step.addr, step.value, where);
        "Q": chain_read(step.addr, step.value, where);
        default: ;
      endcase
    end
    while (llr_index < sections[k].llr_end) begin
      @(negedge core_clk);
    end
    if (turns) begin
      if (turn_count < 16) begin
        fail($sformatf("turns: %0d phases with elements in the last section, 16 needed", turn_count));
      end
      $display("turns: %0d of %0d words each, %0d words off the first turn", turn_count, turn_reference.size(),
               turn_mismatches);
    end
  endtask

  // each phase with elements is a turn, run with no gaps and llr_ready high
  task automatic open_turn();
    turn_count++;
    turn_origin = -1;
    turn_words = 0;
    chan_gap = 0;
    elem_gap = 0;
    llr_hold = 0;
    turn_active = 1;
  endtask

  task automatic phase_hooks(input int k);
    if (test_name == "full") begin
      full_hook();
    end else if (test_name == "pingpong") begin
      pingpong_hook(k);
    end
    if (scenario_kind != SCENARIO_NONE && !scenario_done) begin
      scenario_hook(k);
    end
  endtask

  // full: hold llr_ready low until the reorder buffer is full and elem_ready has fallen
  task automatic full_hook();
    if (full_done) begin
      return;
    end
    if (elements_accepted - words_received == REORDER_DEPTH && elem_blocked_run >= 64) begin
      $display("full: %0d elements outstanding, elem_ready low for %0d cycles at %0.1f ns", REORDER_DEPTH,
               elem_blocked_run, $realtime);
      full_done = 1;
      llr_force_low = 0;
    end else if (elem_blocked_run >= 256) begin
      fail($sformatf("full: element port stalled with only %0d elements outstanding",
                     elements_accepted - words_received));
      full_done = 1;
      llr_force_low = 0;
    end else if (elem_index >= elem_limit && elem_limit == elem_records.size()) begin
      fail("full: case ended before the reorder buffer was full");
      full_done = 1;
      llr_force_low = 0;
    end
  endtask

  // pingpong: hold llr_ready low from the section start until well past the first slot boundary
  task automatic pingpong_hook(input int k);
    if (pingpong_boundary < 0) begin
      return;
    end
    if (!pingpong_stalled) begin
      pingpong_stalled = 1;
      llr_force_low = 1;
      force_start = core_cycle;
      return;
    end
    if (llr_force_low && (elem_index > pingpong_boundary + 64 || elem_index >= sections[k].elem_end
                          || (elements_accepted - words_received == REORDER_DEPTH && elem_blocked_run >= 64)
                          || core_cycle - force_start > 6000)) begin
      if (elem_index <= pingpong_boundary) begin
        fail("pingpong: stall ended before the slot boundary");
      end
      $display("pingpong: llr_ready low for %0d cycles, %0d elements outstanding, boundary at element %0d",
               core_cycle - force_start, elements_accepted - words_received, pingpong_boundary);
      llr_force_low = 0;
      pingpong_boundary = -1;
    end
  endtask

  function automatic string scenario_name(int kind);
    case (kind)
      SCENARIO_CORE: return "core";
      SCENARIO_REG: return "register";
      default: return "both";
    endcase
  endfunction

  task automatic scenario_hook(input int k);
    if (section_elements < PHASE_AFTER_ELEMENTS || elem_index + 4 > sections[k].elem_end) begin
      return;
    end

    // a core register read in flight when the reset falls
    if (scenario_kind != SCENARIO_CORE && !scenario_request_sent) begin
      scenario_request_sent = 1;
      chain_wait_open({4'd0, ADDR_CONTROL});
      chain_send(1'b0, {4'd0, ADDR_CONTROL}, '0, 1'b0);
      @(negedge core_clk);
    end
    if (last_elem_fire != core_cycle) begin
      return;
    end
    if (scenario_phase > 0) begin
      repeat (scenario_phase) @(posedge core_clk);
      @(negedge core_clk);
    end
    if (elem_valid !== 1'b1) begin
      return;
    end

    scenario_done = 1;
    $display("reset (%s) at %0.3f ns, %0d cycles after an element transfer, %0d reg_clk cycles long",
             scenario_name(scenario_kind), $realtime, scenario_phase, scenario_long ? LONG_RESET : MIN_RESET);
    case (scenario_kind)
      SCENARIO_CORE: begin
        core_reset_pulse(scenario_long ? LONG_RESET : MIN_RESET, 1'b0, (k + 1) % sections.size());
        section_aborted = 1;
      end
      SCENARIO_BOTH: begin
        core_reset_pulse(scenario_long ? LONG_RESET : MIN_RESET, 1'b1, (k + 1) % sections.size());
        section_aborted = 1;
        after_reg_reset("both resets");
        chain_read({4'd0, ADDR_CONTROL}, '0, "both resets: CONTROL");
      end
      SCENARIO_REG: begin
        fork
          reg_reset_pulse(scenario_long ? LONG_RESET : MIN_RESET);
        join_none
        repeat (CLOSE_EDGES + 2) @(posedge reg_clk);
        if (scenario_long) begin
          chain_expect_drop(1'b0, {4'd1, ADDR_ID}, "register reset: hop 1 during reset");
        end
        after_reg_reset("register reset");
        chain_read({4'd0, ADDR_CONTROL}, expected_read({4'd0, ADDR_CONTROL}), "register reset: CONTROL kept");
      end
      default: ;
    endcase
  endtask

  // the first request after the chain opens must be answered
  task automatic after_reg_reset(input string where);
    while (reg_rst_n !== 1'b1) begin
      @(posedge reg_clk);
    end
    chain_read({4'd0, ADDR_DROPPED}, '0, {where, ": DROPPED"});
    chain_read({4'd1, ADDR_ID}, expected_read({4'd1, ADDR_ID}), {where, ": hop 1"});
  endtask

  // a reset at one core-cycle offset from a core register access, then a request to hop 1
  task automatic register_offset(input bit core_kind, input bit write, input int offset, input bit long_reset);
    bit acked;
    logic [31:0] rdata;
    int latency;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] readback;
    string where;

    where = $sformatf("%s reset at offset %0d of a %s", scenario_name(core_kind ? SCENARIO_CORE : SCENARIO_REG),
                      offset, write ? "write" : "read");
    first_value = next_random(value_random) & 32'h7FFF_FFFF;
    second_value = next_random(value_random) & 32'h7FFF_FFFF;
    chain_write(SCRATCH_REGISTER, first_value, {where, ": setup"});

    chain_send(write, SCRATCH_REGISTER, second_value, 1'b1);
    offset_pulse_done = 0;
    offset_pulse_started = 0;
    fork
      begin
        #((offset + 0.25) * core_period * 1ns);
        offset_pulse_started = 1;
        if (core_kind) begin
          core_reset_pulse(long_reset ? LONG_RESET : MIN_RESET, 1'b0, -1);
        end else begin
          reg_reset_pulse(long_reset ? LONG_RESET : MIN_RESET);
        end
        offset_pulse_done = 1;
      end
    join_none

    chain_wait(acked, rdata, latency);
    if (acked) begin
      if (write && rdata !== '0) begin
        fail($sformatf("%s: write returned %h", where, rdata));
      end
      if (!write && rdata !== first_value) begin
        fail($sformatf("%s: read gave %h, expected %h", where, rdata, first_value));
      end
    end else if (core_kind) begin
      dropped_expected++;
    end
    while (!offset_pulse_started) begin
      @(negedge reg_clk);
    end

    // then hop 1, which only the eastern neighbour may answer
    if (core_kind) begin
      chain_read({4'd1, ADDR_SCALE}, expected_read({4'd1, ADDR_SCALE}), {where, ": hop 1"});
      if (core_rst_n !== 1'b1 && core_since_fall > 4 * CLOSE_EDGES) begin
        chain_expect_drop(1'b0, SCRATCH_REGISTER, {where, ": core request during reset"});
      end
    end else if (long_reset) begin
      while (reg_rst_n === 1'b0 && reg_since_fall <= CLOSE_EDGES) begin
        @(posedge reg_clk);
      end
      if (reg_rst_n === 1'b0 && reg_since_fall < LONG_RESET - 4) begin
        chain_expect_drop(1'b0, {4'd1, ADDR_SCALE}, {where, ": hop 1 during reset"});
      end
    end

    while (!offset_pulse_done) begin
      @(posedge reg_clk);
    end
    if (!core_kind) begin
      after_reg_reset(where);
    end
    chain_read_value(SCRATCH_REGISTER, readback, {where, ": read back"});
    if (core_kind && readback !== '0) begin
      fail($sformatf("%s: register reads %h after core reset, expected 0", where, readback));
    end
    if (!core_kind && readback !== first_value && !(write && readback === second_value)) begin
      fail($sformatf("%s: register reads %h, expected %h%s", where, readback, first_value,
                     write ? $sformatf(" or %h", second_value) : ""));
    end
    if (!core_kind && write && acked && readback !== second_value) begin
      fail($sformatf("%s: acknowledged write lost, register reads %h", where, readback));
    end
    chain_read({4'd0, ADDR_DROPPED}, dropped_expected, {where, ": DROPPED"});
  endtask

  // runs
  task automatic power_up();
    #(0.3ns);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(12 * reg_period * 1ns);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    while (reg_since_rise <= OPEN_EDGES || core_since_rise <= OPEN_EDGES + 1) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic check_id(input bit print_figure);
    logic [31:0] id;
    chain_read_value({4'd0, ADDR_ID}, id, "ID");
    if (id[31:16] !== ID_MAGIC || id[15:12] !== 4'd0 || id[7:0] !== ID_REVISION
        || (id[11:8] !== 4'd2 && id[11:8] !== 4'd4)) begin
      fail($sformatf("ID reads %h", id));
    end
    if (print_figure) begin
      $display("FIGURE slices %0d", id[11:8]);
    end
  endtask

  task automatic run_case(input int first_section, input bit reset_first);
    for (int k = first_section; k < sections.size(); k++) begin
      if (k > first_section || reset_first) begin
        @(negedge core_clk);
        core_reset_pulse(MIN_RESET, 1'b0, k);
      end else begin
        @(negedge core_clk);
        setup_section(k, 1'b0);
      end
      run_section(k);
    end
  endtask

  task automatic chain_checks();
    logic [31:0] value;
    logic [11:0] unmapped [6] = '{12'h002, 12'h0FF, 12'h118, 12'h128, 12'h132, 12'hFFF};

    chain_read({4'd0, ADDR_DROPPED}, '0, "chain: DROPPED");
    chain_write({4'd0, ADDR_ID}, 32'hFFFF_FFFF, "chain: write ID");
    check_id(1'b0);
    chain_write({4'd0, ADDR_DROPPED}, 32'hFFFF_FFFF, "chain: write DROPPED");
    chain_read({4'd0, ADDR_DROPPED}, '0, "chain: DROPPED after write");

    // read/write core registers, bits not listed read zero
    for (int a = 0; a < 17; a++) begin
      logic [11:0] address;
      address = a == 0 ? ADDR_CONTROL : a < 9 ? ADDR_CINIT + 12'(a - 1) : ADDR_SCALE + 12'(a - 9);
      chain_write({4'd0, address}, 32'hFFFF_FFFF, "chain: all ones");
      chain_read({4'd0, address}, register_mask(address), "chain: all ones");
      value = next_random(value_random);
      chain_write({4'd0, address}, value, "chain: random value");
      chain_read({4'd0, address}, value & register_mask(address), "chain: random value");
    end
    for (int a = 0; a < 17; a++) begin
      logic [11:0] address;
      address = a == 0 ? ADDR_CONTROL : a < 9 ? ADDR_CINIT + 12'(a - 1) : ADDR_SCALE + 12'(a - 9);
      chain_read({4'd0, address}, expected_read({4'd0, address}), "chain: kept");
    end

    // read-only counters
    chain_write({4'd0, ADDR_CHAN_DISCARD}, 32'h0000_FFFF, "chain: write CHAN_DISCARD");
    chain_read({4'd0, ADDR_CHAN_DISCARD}, '0, "chain: CHAN_DISCARD");
    chain_write({4'd0, ADDR_ELEM_ZERO}, 32'h0000_FFFF, "chain: write ELEM_ZERO");
    chain_read({4'd0, ADDR_ELEM_ZERO}, '0, "chain: ELEM_ZERO");

    foreach (unmapped[i]) begin
      chain_write({4'd0, unmapped[i]}, 32'hFFFF_FFFF, "chain: unmapped");
      chain_read({4'd0, unmapped[i]}, '0, "chain: unmapped");
    end

    // the eastern neighbours answer hops 1 to 3, nobody the rest
    for (int hop = 1; hop <= 3; hop++) begin
      chain_read({4'(hop), ADDR_ID}, expected_read({4'(hop), ADDR_ID}), "chain: east");
      value = next_random(value_random);
      chain_write({4'(hop), ADDR_SCALE}, value, "chain: east");
      chain_read({4'(hop), ADDR_SCALE}, value, "chain: east");
      chain_write({4'(hop), 12'h023}, ~value, "chain: east");
      chain_read({4'(hop), 12'h023}, ~value, "chain: east");
    end
    for (int hop = 4; hop < 16; hop += 5) begin
      chain_expect_drop(1'b0, {4'(hop), ADDR_ID}, "chain: no instance at this hop");
      chain_expect_drop(1'b1, {4'(hop), ADDR_CONTROL}, "chain: no instance at this hop");
    end
    chain_read({4'd0, ADDR_DROPPED}, '0, "chain: DROPPED at the end");
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  task automatic drain_and_finish();
    llr_profile = 0;
    core_run = 0;
    repeat (200) @(posedge core_clk);
    if (llr_index != llr_section_end) begin
      fail($sformatf("llr: %0d words missing", llr_section_end - llr_index));
    end
    if (chan_valid || elem_valid) begin
      fail("stimulus left a transfer pending");
    end
    $display("run %s seed %0d: %0d estimates, %0d elements, %0d words, %0d mismatches", test_name, seed,
             total_estimates, total_elements, total_words, mismatches);
    $display("chain: %0d requests, %0d timed out, %0d resets", chain_requests, chain_timeouts, reset_pulses);
    $display("chan_ready bound checked on %0d cycles, %0d low, longest %0d", collide_checked, collide_low,
             collide_longest);
    finish_run();
  endtask

  task automatic figure_cycles_per_element();
    int first;
    int last;
    int shortest;
    int longest;
    real value;
    if (word_cycles.size() < 16) begin
      fail("workload: too few words for cycles_per_element");
      return;
    end
    // the tiles finish in groups of 16 words, so the window spans whole groups
    first = word_cycles.size() / 4;
    last = first + 16 * ((word_cycles.size() / 2) / 16);
    value = real'(word_cycles[last] - word_cycles[first]) / real'(last - first);
    shortest = word_cycles[first + 1] - word_cycles[first];
    longest = shortest;
    for (int i = first + 1; i < last; i++) begin
      if (word_cycles[i + 1] - word_cycles[i] < shortest) begin
        shortest = word_cycles[i + 1] - word_cycles[i];
      end
      if (word_cycles[i + 1] - word_cycles[i] > longest) begin
        longest = word_cycles[i + 1] - word_cycles[i];
      end
    end
    $display("workload: words %0d to %0d, %0d to %0d cycles apart", first, last, shortest, longest);
    $display("FIGURE cycles_per_element %0.3f", value);
  endtask

  bit section_fresh = 0;
  int last_section = 0;

  // one scenario per section, and a core reset moves on to the next section
  task automatic reset_scenarios(input int kind, input int count);
    int k;
    int attempts;
    k = 0;
    section_fresh = 0;
    for (int i = 0; i < count; i++) begin
      scenario_kind = kind;
      scenario_phase = i % 8;
      scenario_long = i >= 8 || (kind == SCENARIO_REG && i % 2 == 1);
      scenario_done = 0;
      scenario_request_sent = 0;
      attempts = 0;
      while (!scenario_done) begin
        if (attempts > 2 * sections.size()) begin
          fail("resets: no section long enough for a reset in mid-traffic");
          finish_run();
        end
        if (!section_fresh) begin
          @(negedge core_clk);
          core_reset_pulse(MIN_RESET, 1'b0, k);
        end
        run_section(k);
        section_fresh = section_aborted;
        section_aborted = 0;
        k = (k + 1) % sections.size();
        attempts++;
      end
    end
    scenario_kind = SCENARIO_NONE;

    // the section set up by the last reset runs to its end
    if (section_fresh) begin
      run_section(k);
      k = (k + 1) % sections.size();
    end
    last_section = k;
  endtask

  // watchdog
  initial begin
    while (watchdog_ns == 0.0) begin
      #(100ns);
    end
    forever begin
      #(1000ns);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run longer than %0.0f ns (section %0d, estimate %0d, element %0d, word %0d)",
                       watchdog_ns, current_section, chan_index, elem_index, llr_index));
        finish_run();
      end
      if ($realtime - last_progress > 20000.0) begin
        fail($sformatf("watchdog: no transfer for 20 us (section %0d, estimate %0d, element %0d, word %0d)",
                       current_section, chan_index, elem_index, llr_index));
        finish_run();
      end
    end
  end

  initial begin
    string path;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    chan_random = seed_stream(seed, 1);
    elem_random = seed_stream(seed, 2);
    llr_random = seed_stream(seed, 3);
    idle_random = seed_stream(seed, 4);
    chain_random = seed_stream(seed, 5);
    value_random = seed_stream(seed, 6);
    neighbour_seed = seed;

    case (test_name)
      "workload": begin
        chan_profile = 0;
        elem_profile = 0;
        llr_profile = 0;
      end
      "pingpong": begin
        chan_profile = 0;
        elem_profile = 0;
      end
      "stalls": begin
        chan_profile = 2;
        elem_profile = 2;
        llr_profile = 2;
      end
      "core_reset", "reg_reset", "both_resets": begin
        chan_profile = 0;
        elem_profile = 0;
        llr_profile = 0;
        use_probe = 1;
      end
      "mixed", "lte2cw", "range", "full", "collide", "chain": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    path = test_name == "core_reset" || test_name == "reg_reset" || test_name == "both_resets"
           ? {case_dir, "/resets.txt"} : {case_dir, "/", test_name, ".txt"};
    load_case(path);
    if (error_count > 0) begin
      finish_run();
    end
    watchdog_ns = 20000.0 + (chan_records.size() + elem_records.size()) * 60.0 * core_period
                  + chain_lines * 80.0 * reg_period;
    if (use_probe) begin
      watchdog_ns = watchdog_ns * 4.0 + 400000.0;
    end
    if (test_name == "chain") begin
      watchdog_ns = watchdog_ns + 100000.0;
    end
    last_progress = $realtime;

    power_up();
    check_id(test_name == "workload");

    case (test_name)
      "chain": begin
        chain_checks();
        run_case(0, 1'b1);
      end
      "full": begin
        llr_force_low = 1;
        run_case(0, 1'b0);
        if (!full_done) begin
          fail("full: the reorder buffer never filled");
        end
      end
      "pingpong": begin
        for (int e = sections[0].elem_start + 1; e < sections[0].elem_end; e++) begin
          if (elem_records[e].first && elem_records[e].carrier == elem_records[sections[0].elem_start].carrier) begin
            pingpong_boundary = e;
            break;
          end
        end
        if (pingpong_boundary < 0) begin
          fail("pingpong: the first section has no slot boundary");
        end
        run_case(0, 1'b0);
        if (pingpong_boundary >= 0) begin
          fail("pingpong: the long stall did not happen");
        end
      end
      "collide": begin
        run_case(0, 1'b0);
        if (collide_checked == 0) begin
          fail("collide: no estimate was offered while its region was free");
        end
      end
      "core_reset": begin
        reset_scenarios(SCENARIO_CORE, 16);
        for (int offset = 0; offset < 48; offset++) begin
          register_offset(1'b1, 1'b1, offset, offset % 2 == 1);
          register_offset(1'b1, 1'b0, offset, offset % 2 == 0);
        end
        final_section();
      end
      "reg_reset": begin
        reset_scenarios(SCENARIO_REG, 8);
        for (int offset = 0; offset < 48; offset++) begin
          register_offset(1'b0, 1'b1, offset, offset % 2 == 1);
          register_offset(1'b0, 1'b0, offset, offset % 2 == 0);
        end
        final_section();
      end
      "both_resets": begin
        reset_scenarios(SCENARIO_BOTH, 10);
        final_section();
      end
      default: begin
        run_case(0, 1'b0);
      end
    endcase

    if (test_name == "workload") begin
      figure_cycles_per_element();
    end
    drain_and_finish();
  end

  // the last section runs to its end with random stalls
  task automatic final_section();
    chan_profile = 1;
    elem_profile = 1;
    llr_profile = 1;
    while (core_run && (chan_valid || elem_valid || probe_pending || probe_words > 0)) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    core_reset_pulse(MIN_RESET, 1'b0, last_section);
    run_section(last_section);
  endtask

endmodule
