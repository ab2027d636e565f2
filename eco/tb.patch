diff -ru a/tb/catshark_bench_pkg.sv b/tb/catshark_bench_pkg.sv
--- a/tb/catshark_bench_pkg.sv
+++ b/tb/catshark_bench_pkg.sv
@@ -13,7 +13,8 @@
   localparam logic [11:0] ADDR_ELEM_ZERO    = 12'h131;
 
   localparam logic [15:0] ID_MAGIC = 16'h4353;
-  localparam logic [7:0] ID_REVISION = 8'h01;
+  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam int COUNTER_MAX = 16'hFFFF;
 
   // chain timing in reg_clk cycles
   localparam int OWN_ACK_CYCLES = 3;
diff -ru a/tb/catshark_tb.sv b/tb/catshark_tb.sv
--- a/tb/catshark_tb.sv
+++ b/tb/catshark_tb.sv
@@ -64,6 +64,7 @@
   string test_name = "workload";
   string case_dir = "tests/cases";
   int unsigned seed = 1;
+  bit saturate = 0;
   real core_period = 0.67817;
   real reg_period = 4.06902;
 
@@ -225,10 +226,12 @@
 
   logic [31:0] neighbour_seed = '0;
 
+  // a neighbour in the same register reset takes no request before that reset has closed the chain, and
+  // chain_out_req starts random at gate level
   chain_neighbour u_east (
     .reg_clk (reg_clk),
     .seed    (neighbour_seed),
-    .req     (chain_out_req),
+    .req     (chain_out_req && reg_armed),
     .write   (chain_out_write),
     .addr    (chain_out_addr),
     .wdata   (chain_out_wdata),
@@ -338,6 +341,28 @@
   bit   scenario_done = 0;
   bit   scenario_request_sent = 0;
 
+  // own traffic of the counter checks, in which SCALE holds its reset value and every word is zero
+  localparam int DISCARD = 0;
+  localparam int ZERO = 1;
+  localparam int OWN_ENTRIES = 16;
+
+  bit   own_mode = 0;
+  bit   own_traffic = 0;
+  bit   discard_on = 0;
+  bit   zero_on = 0;
+  bit   discard_burst = 0;
+  bit   zero_burst = 0;
+  bit   chan_hold = 0;
+  int   elements_before_estimate = 0;
+  bit   own_written [OWN_ENTRIES];
+  bit   chan_is_discard = 0;
+  bit   elem_is_zero = 0;
+  bit   word_is_zero [$];
+  int   zeros_outstanding = 0;
+  realtime discard_times [$];
+  realtime zero_times [$];
+  string   reset_clear_outcomes [2] = '{"", ""};
+
   localparam int SCENARIO_NONE = 0;
   localparam int SCENARIO_CORE = 1;
   localparam int SCENARIO_REG = 2;
@@ -616,6 +641,12 @@
         llr_hold = random_range(llr_random, 0, llr_profile == 1 ? 6 : 40);
       end
     end
+
+    // llr_valid holds its random start until the first core reset has closed the port, so ready stays low
+    // and no word is taken before then. The draws above still run, so the stalls after the reset are unchanged.
+    if (!core_armed) begin
+      llr_ready <= 1'b0;
+    end
   endfunction
 
   // chan_ready may stay low for a colliding write only while no element holds its region
@@ -685,21 +716,160 @@
     end
 
     // words leave before new elements count
-    if (llr_fire) begin
-      take_word();
+    if (own_mode) begin
+      if (llr_fire) begin
+        own_take_word();
+      end
+      if (elem_fire) begin
+        own_take_element();
+      end
+      if (chan_fire) begin
+        own_take_estimate();
+      end
+      own_drive_estimate(chan_fire);
+      own_drive_element(elem_fire);
+    end else begin
+      if (llr_fire) begin
+        take_word();
+      end
+      if (elem_fire) begin
+        take_element();
+      end
+      check_estimate_wait(chan_fire);
+      if (chan_fire) begin
+        take_estimate();
+      end
+      drive_estimate(chan_fire);
+      drive_element(elem_fire);
+    end
+    drive_llr_ready();
+  end
+
+  // own traffic: estimates to blocks 0 to 3 of every region, unwritten entries first, and discards;
+  // elements of written entries and elements for zeros
+  function automatic void own_drive_estimate(bit fire);
+    int entry;
+    logic [8:0] block;
+    if (fire) begin
+      chan_gap = discard_burst ? 0 : draw_gap(chan_random, 1);
+    end
+    if (core_rst_n !== 1'b1) begin
+      if (core_since_fall > CLOSE_EDGES) begin
+        idle_estimate();
+      end
+      return;
+    end
+    if (chan_valid && !fire) begin
+      return;
+    end
+    if (chan_gap > 0 && !discard_burst) begin
+      chan_gap--;
+      idle_estimate();
+      return;
+    end
+    if (!own_traffic || chan_hold || (discard_burst && !discard_on)) begin
+      idle_estimate();
+      return;
+    end
+    entry = -1;
+    for (int i = 0; i < OWN_ENTRIES; i++) begin
+      if (!own_written[i]) begin
+        entry = i;
+        break;
+      end
+    end
+    if (discard_on && (discard_burst || random_range(chan_random, 0, 99) < 40)) begin
+      chan_is_discard = 1;
+      entry = random_range(chan_random, 0, OWN_ENTRIES - 1);
+      block = 9'(random_range(chan_random, 273, 511));
+    end else begin
+      chan_is_discard = 0;
+      if (entry < 0) begin
+        entry = random_range(chan_random, 0, OWN_ENTRIES - 1);
+      end
+      block = 9'(entry % 4);
+    end
+    chan_valid <= 1'b1;
+    chan_data <= random_wide(chan_random);
+    chan_carrier <= 1'(entry / 8);
+    chan_slot <= 1'((entry / 4) % 2);
+    chan_block <= block;
+  endfunction
+
+  function automatic void own_drive_element(bit fire);
+    int entry;
+    bit zero;
+    logic [255:0] data;
+    if (fire) begin
+      elem_gap = zero_burst ? 0 : draw_gap(elem_random, 1);
+    end
+    if (core_rst_n !== 1'b1) begin
+      if (core_since_fall > CLOSE_EDGES) begin
+        idle_element();
+      end
+      return;
+    end
+    if (elem_valid && !fire) begin
+      return;
+    end
+    if (elem_gap > 0 && !zero_burst) begin
+      elem_gap--;
+      idle_element();
+      return;
     end
-    if (elem_fire) begin
-      take_element();
+    zero = zero_on && (zero_burst || random_range(elem_random, 0, 99) < 30);
+    entry = random_range(elem_random, 0, OWN_ENTRIES - 1);
+    if (!own_traffic || (!zero && (zero_burst || !own_written[entry]))) begin
+      idle_element();
+      return;
     end
-    check_estimate_wait(chan_fire);
-    if (chan_fire) begin
-      take_estimate();
+    data = random_wide(elem_random);
+    elem_valid <= 1'b1;
+    elem_data <= data[127:0];
+    elem_carrier <= 1'(entry / 8);
+    elem_slot <= 1'((entry / 4) % 2);
+    elem_block <= zero ? 9'(random_range(elem_random, 273, 511)) : 9'(entry % 4);
+    elem_mod <= 4'(next_random(elem_random));
+    elem_first <= random_range(elem_random, 0, 9) == 0;
+    elem_is_zero = zero;
+  endfunction
+
+  function automatic void own_take_estimate();
+    if (chan_is_discard) begin
+      discard_times.push_back($realtime);
+    end else begin
+      own_written[4 * (2 * int'(chan_carrier) + int'(chan_slot)) + int'(chan_block)] = 1;
     end
+    elements_before_estimate = elements_accepted;
+    total_estimates++;
+  endfunction
 
-    drive_estimate(chan_fire);
-    drive_element(elem_fire);
-    drive_llr_ready();
-  end
+  function automatic void own_take_element();
+    word_is_zero.push_back(elem_is_zero);
+    if (elem_is_zero) begin
+      zero_times.push_back($realtime);
+      zeros_outstanding++;
+    end
+    elements_accepted++;
+    total_elements++;
+    if (elements_accepted - words_received > REORDER_DEPTH) begin
+      fail($sformatf("elem: accepted with %0d elements outstanding", elements_accepted - words_received - 1));
+    end
+  endfunction
+
+  function automatic void own_take_word();
+    if (llr_data !== '0) begin
+      mismatches++;
+      fail($sformatf("llr: word %h with SCALE at its reset value, expected zero", llr_data));
+    end
+    if (word_is_zero.size() == 0) begin
+      fail("llr: word with no element outstanding");
+    end else if (word_is_zero.pop_front()) begin
+      zeros_outstanding--;
+    end
+    words_received++;
+    total_words++;
+  endfunction
 
   always @(posedge reg_clk) begin
     reg_edge++;
@@ -750,6 +920,7 @@
   int             chain_entered = 0;
   int             chain_issued = 0;
   realtime        chain_entry_time = 0.0;
+  realtime        chain_done_time = 0.0;
 
   always @(posedge reg_clk) begin
     chain_result_t result;
@@ -769,6 +940,7 @@
         if (master_command.keep_result) begin
           chain_results.push_back(result);
         end
+        chain_done_time = $realtime;
         master_busy = 0;
       end
     end
@@ -791,8 +963,9 @@
     end
   end
 
-  task automatic chain_send(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
-                            input bit keep_result);
+  // the request is driven on the next rising edge and enters on the one after
+  function automatic int chain_queue(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
+                                     input bit keep_result);
     chain_command_t command;
     command.write = write;
     command.addr = addr;
@@ -802,9 +975,16 @@
     chain_issued++;
     command.number = chain_issued;
     chain_commands.push_back(command);
+    return command.number;
+  endfunction
+
+  task automatic chain_send(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
+                            input bit keep_result);
+    int number;
+    number = chain_queue(write, addr, wdata, keep_result);
 
     // return in the time step of the edge at which the request enters
-    while (chain_entered < command.number) begin
+    while (chain_entered < number) begin
       @(chain_entered);
     end
   endtask
@@ -903,6 +1083,9 @@
         fail($sformatf("%s: write to %h returned read data %h", where, addr, rdata));
       end
       check_latency(addr, latency, where);
+      if (addr == {4'd0, ADDR_DROPPED}) begin
+        dropped_expected = 0;
+      end
     end
     note_write(addr, value);
   endtask
@@ -1556,7 +1739,365 @@
     if (!core_kind && write && acked && readback !== second_value) begin
       fail($sformatf("%s: acknowledged write lost, register reads %h", where, readback));
     end
-    chain_read({4'd0, ADDR_DROPPED}, dropped_expected, {where, ": DROPPED"});
+    chain_read({4'd0, ADDR_DROPPED}, dropped_value(), {where, ": DROPPED"});
+  endtask
+
+  // counter clears
+  localparam int CLEAR_RESET = 10;
+  localparam int DROPPED_RESET = 64;
+
+  function automatic int dropped_value();
+    return dropped_expected > COUNTER_MAX ? COUNTER_MAX : dropped_expected;
+  endfunction
+
+  function automatic logic [15:0] counter_address(int counter);
+    return {4'd0, counter == DISCARD ? ADDR_CHAN_DISCARD : ADDR_ELEM_ZERO};
+  endfunction
+
+  function automatic string counter_name(int counter);
+    return counter == DISCARD ? "CHAN_DISCARD" : "ELEM_ZERO";
+  endfunction
+
+  function automatic int counted(int counter);
+    return counter == DISCARD ? discard_times.size() : zero_times.size();
+  endfunction
+
+  function automatic logic [31:0] counter_value(int count);
+    return count > COUNTER_MAX ? 32'(COUNTER_MAX) : 32'(count);
+  endfunction
+
+  // events transferred after a moment, which never falls on a core_clk edge at these periods
+  function automatic int counted_after(int counter, realtime moment);
+    int count;
+    count = 0;
+    if (counter == DISCARD) begin
+      foreach (discard_times[i]) begin
+        count += discard_times[i] > moment;
+      end
+    end else begin
+      foreach (zero_times[i]) begin
+        count += zero_times[i] > moment;
+      end
+    end
+    return count;
+  endfunction
+
+  // the bench keeps as many events as the counter now holds, the latest ones
+  function automatic void keep_latest(int counter, int count);
+    if (counter == DISCARD) begin
+      while (discard_times.size() > count) begin
+        void'(discard_times.pop_front());
+      end
+    end else begin
+      while (zero_times.size() > count) begin
+        void'(zero_times.pop_front());
+      end
+    end
+  endfunction
+
+  function automatic void allow_events(int counter, bit burst);
+    if (counter == DISCARD) begin
+      discard_on = 1;
+      discard_burst = burst;
+    end else begin
+      zero_on = 1;
+      zero_burst = burst;
+    end
+  endfunction
+
+  task automatic wait_events(input int counter, input int count);
+    while (counted(counter) < count) begin
+      @(negedge core_clk);
+    end
+  endtask
+
+  // no counted event offered or in flight, so that a read sees every event; a discarded estimate may
+  // wait behind an earlier one that waits on elements, so estimates pause until those elements have left
+  task automatic settle_events();
+    discard_on = 0;
+    zero_on = 0;
+    discard_burst = 0;
+    zero_burst = 0;
+    chan_hold = 1;
+    while (chan_valid || (elem_valid && elem_is_zero) || zeros_outstanding > 0
+           || words_received < elements_before_estimate) begin
+      @(negedge core_clk);
+    end
+    repeat (16) @(negedge core_clk);
+    chan_hold = 0;
+  endtask
+
+  task automatic own_drain();
+    own_traffic = 0;
+    settle_events();
+    while (chan_valid || elem_valid || words_received < elements_accepted) begin
+      @(negedge core_clk);
+    end
+  endtask
+
+  // a core reset clears the core counters and leaves SCALE at zero; the entries must be written again
+  function automatic void own_reset_state();
+    discard_times.delete();
+    zero_times.delete();
+    word_is_zero.delete();
+    zeros_outstanding = 0;
+    elements_accepted = 0;
+    words_received = 0;
+    elements_before_estimate = 0;
+    foreach (own_written[i]) begin
+      own_written[i] = 0;
+    end
+  endfunction
+
+  task automatic own_core_reset(input int length);
+    own_drain();
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    reset_pulses++;
+    own_reset_state();
+    #(length * reg_period * 1ns + 0.05ns);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    own_traffic = 1;
+  endtask
+
+  // events stop while the clear passes, so the count after it is exact
+  task automatic quiet_clear(input int counter, input string where);
+    settle_events();
+    if (counted(counter) == 0) begin
+      fail($sformatf("%s: no %s event before the clear", where, counter_name(counter)));
+    end
+    chain_read(counter_address(counter), counter_value(counted(counter)), {where, ": before the clear"});
+    chain_write(counter_address(counter), next_random(value_random), {where, ": clear"});
+    keep_latest(counter, 0);
+  endtask
+
+  task automatic clear_in_traffic(input int counter);
+    string where;
+    where = $sformatf("%s in traffic", counter_name(counter));
+    allow_events(counter, 1'b0);
+    wait_events(counter, 8);
+    quiet_clear(counter, where);
+    allow_events(counter, 1'b0);
+    wait_events(counter, 6);
+    settle_events();
+    chain_read(counter_address(counter), counter_value(counted(counter)), {where, ": after the clear"});
+  endtask
+
+  // an event on every edge the port allows while the clear passes; which edge the clear takes is not
+  // visible at the ports, so the count is held to the events that the read before the clear had not
+  // seen and to those transferred after the write's acknowledge
+  task automatic clear_in_stream(input int counter, input int offset);
+    string where;
+    int known;
+    int total;
+    int lowest;
+    int highest;
+    logic [31:0] earlier;
+    logic [31:0] later;
+    realtime acknowledged;
+
+    where = $sformatf("%s stream at offset %0d", counter_name(counter), offset);
+    known = counted(counter);
+    allow_events(counter, 1'b1);
+    wait_events(counter, known + 16);
+    repeat (offset) @(negedge core_clk);
+    chain_read_value(counter_address(counter), earlier, {where, ": before the clear"});
+    chain_write(counter_address(counter), next_random(value_random), {where, ": clear"});
+    acknowledged = chain_done_time;
+    repeat (48) @(negedge core_clk);
+    settle_events();
+    total = counted(counter);
+    chain_read_value(counter_address(counter), later, {where, ": after the clear"});
+
+    lowest = counted_after(counter, acknowledged);
+    highest = total - int'(earlier);
+    if (int'(earlier) <= known || int'(earlier) > total) begin
+      fail($sformatf("%s: read %0d before the clear, %0d events up to then and %0d by the end", where, earlier,
+                     known, total));
+    end else if (int'(later) < lowest || int'(later) > highest) begin
+      fail($sformatf("%s: reads %0d after the clear, expected %0d to %0d", where, later, lowest, highest));
+    end
+    $display("clear in a stream: %s, %0d after the clear, %0d to %0d allowed", where, later, lowest, highest);
+    keep_latest(counter, int'(later));
+  endtask
+
+  // DROPPED counts the requests of a long core reset, and its clear passes between them
+  task automatic dropped_clears();
+    own_drain();
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    reset_pulses++;
+    own_reset_state();
+    repeat (CLOSE_EDGES + 1) @(posedge reg_clk);
+    @(negedge reg_clk);
+
+    chain_expect_drop(1'b0, {4'd0, ADDR_CONTROL}, "DROPPED: core reset");
+    chain_expect_drop(1'b1, {4'd0, ADDR_SCALE}, "DROPPED: core reset");
+    chain_expect_drop(1'b0, {4'd0, ADDR_CHAN_DISCARD}, "DROPPED: core reset");
+    chain_read({4'd0, ADDR_DROPPED}, dropped_value(), "DROPPED: before the clear");
+    chain_write({4'd0, ADDR_DROPPED}, next_random(value_random), "DROPPED: clear in core reset");
+    chain_read({4'd0, ADDR_DROPPED}, '0, "DROPPED: after the clear");
+
+    // core-register clears are dropped and counted too
+    chain_expect_drop(1'b1, {4'd0, ADDR_CHAN_DISCARD}, "DROPPED: CHAN_DISCARD clear in core reset");
+    chain_expect_drop(1'b1, {4'd0, ADDR_ELEM_ZERO}, "DROPPED: ELEM_ZERO clear in core reset");
+    chain_read({4'd0, ADDR_DROPPED}, dropped_value(), "DROPPED: after two more drops");
+
+    if (saturate) begin
+      while (dropped_expected <= COUNTER_MAX + 1) begin
+        chain_expect_drop(dropped_expected % 2 == 0, {4'd0, ADDR_CINIT + 12'(dropped_expected % 8)},
+                          "DROPPED: saturation");
+      end
+      chain_read({4'd0, ADDR_DROPPED}, 32'(COUNTER_MAX), "DROPPED: saturated");
+      chain_write({4'd0, ADDR_DROPPED}, next_random(value_random), "DROPPED: clear at saturation");
+      chain_read({4'd0, ADDR_DROPPED}, '0, "DROPPED: after the clear at saturation");
+      chain_expect_drop(1'b0, {4'd0, ADDR_CONTROL}, "DROPPED: after saturation");
+      chain_read({4'd0, ADDR_DROPPED}, dropped_value(), "DROPPED: one drop after the clear at saturation");
+    end
+
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    own_traffic = 1;
+  endtask
+
+  // clears sent while the chain is closed must find no taker, and the core keeps counting
+  task automatic reg_reset_clears();
+    allow_events(DISCARD, 1'b0);
+    allow_events(ZERO, 1'b0);
+    wait_events(DISCARD, 4);
+    wait_events(ZERO, 4);
+    @(negedge reg_clk);
+    fork
+      reg_reset_pulse(DROPPED_RESET);
+    join_none
+    repeat (CLOSE_EDGES + 2) @(posedge reg_clk);
+    chain_expect_drop(1'b1, {4'd0, ADDR_CHAN_DISCARD}, "register reset: CHAN_DISCARD clear");
+    chain_expect_drop(1'b1, {4'd0, ADDR_ELEM_ZERO}, "register reset: ELEM_ZERO clear");
+    chain_expect_drop(1'b1, {4'd0, ADDR_DROPPED}, "register reset: DROPPED clear");
+    if (reg_rst_n === 1'b1) begin
+      fail("register reset: ended before the clears were sent");
+    end
+    after_reg_reset("register reset clears");
+    settle_events();
+    chain_read(counter_address(DISCARD), counter_value(counted(DISCARD)), "register reset: CHAN_DISCARD kept");
+    chain_read(counter_address(ZERO), counter_value(counted(ZERO)), "register reset: ELEM_ZERO kept");
+  endtask
+
+  // a clear that enters edges before or after the core reset pin rises; the bench sees from the
+  // acknowledge whether the instance took it, and events start as soon as the ports open
+  task automatic core_reset_clear(input int counter, input int entry);
+    string where;
+    bit acked;
+    logic [31:0] rdata;
+    int latency;
+    int lowest;
+    logic [31:0] value;
+    realtime answered;
+
+    where = $sformatf("%s clear entering on reg_clk edge %0d after the core reset pin rose", counter_name(counter),
+                      entry);
+    own_drain();
+    @(negedge reg_clk);
+    core_rst_n = 1'b0;
+    reset_pulses++;
+    own_reset_state();
+    for (int i = 1; i <= CLEAR_RESET || i <= CLEAR_RESET + entry - 2; i++) begin
+      @(negedge reg_clk);
+      if (i == CLEAR_RESET + entry - 2) begin
+        void'(chain_queue(1'b1, counter_address(counter), next_random(value_random), 1'b1));
+      end
+      if (i == CLEAR_RESET) begin
+        @(negedge core_clk);
+        core_rst_n = 1'b1;
+        own_traffic = 1;
+        allow_events(counter, 1'b0);
+      end
+    end
+    chain_wait(acked, rdata, latency);
+    answered = chain_done_time;
+    if (!acked) begin
+      dropped_expected++;
+    end
+    reset_clear_outcomes[counter] = {reset_clear_outcomes[counter], acked ? "t" : "d"};
+    if (entry <= 0 && acked) begin
+      fail($sformatf("%s: acknowledged during core reset", where));
+    end
+    repeat (24) @(posedge reg_clk);
+    settle_events();
+    chain_read_value(counter_address(counter), value, {where, ": count"});
+    lowest = acked ? counted_after(counter, answered) : counted(counter);
+    if (int'(value) < lowest || int'(value) > counted(counter)) begin
+      fail($sformatf("%s: reads %0d after a %s clear, expected %0d%s", where, value,
+                     acked ? "taken" : "dropped", counted(counter),
+                     acked ? $sformatf(" or down to %0d", lowest) : ""));
+    end
+    keep_latest(counter, int'(value));
+  endtask
+
+  task automatic saturation_clears();
+    llr_profile = 0;
+    allow_events(DISCARD, 1'b1);
+    allow_events(ZERO, 1'b1);
+    while (discard_on || zero_on) begin
+      @(negedge core_clk);
+      if (counted(DISCARD) > COUNTER_MAX + 1) begin
+        discard_on = 0;
+      end
+      if (counted(ZERO) > COUNTER_MAX + 1) begin
+        zero_on = 0;
+      end
+    end
+    llr_profile = 1;
+    for (int counter = DISCARD; counter <= ZERO; counter++) begin
+      quiet_clear(counter, $sformatf("%s at saturation", counter_name(counter)));
+      chain_read(counter_address(counter), '0, $sformatf("%s at saturation: after the clear",
+                                                         counter_name(counter)));
+      allow_events(counter, 1'b0);
+      wait_events(counter, 3);
+      settle_events();
+      chain_read(counter_address(counter), counter_value(counted(counter)),
+                 $sformatf("%s at saturation: events after the clear", counter_name(counter)));
+    end
+  endtask
+
+  task automatic counter_clears();
+    own_mode = 1;
+    llr_profile = 1;
+    own_core_reset(MIN_RESET);
+
+    clear_in_traffic(DISCARD);
+    clear_in_traffic(ZERO);
+    for (int offset = 0; offset < 8; offset++) begin
+      clear_in_stream(DISCARD, offset);
+      clear_in_stream(ZERO, offset);
+    end
+
+    dropped_clears();
+    reg_reset_clears();
+    for (int entry = -2; entry <= OPEN_EDGES; entry++) begin
+      core_reset_clear(DISCARD, entry);
+      core_reset_clear(ZERO, entry);
+    end
+    $display("clears entering on reg_clk edges -2 to %0d after the core reset pin rose (d dropped, t taken): %s %s, %s %s",
+             OPEN_EDGES, counter_name(DISCARD), reset_clear_outcomes[DISCARD], counter_name(ZERO),
+             reset_clear_outcomes[ZERO]);
+
+    // DROPPED cleared while the core runs
+    chain_read({4'd0, ADDR_DROPPED}, dropped_value(), "DROPPED in traffic: before the clear");
+    if (dropped_value() == 0) begin
+      fail("DROPPED in traffic: nothing to clear");
+    end
+    chain_write({4'd0, ADDR_DROPPED}, next_random(value_random), "DROPPED in traffic: clear");
+    chain_read({4'd0, ADDR_DROPPED}, '0, "DROPPED in traffic: after the clear");
+
+    if (saturate) begin
+      saturation_clears();
+    end
+    own_drain();
+    own_mode = 0;
+    $display("clear: %0d core resets, DROPPED %0d, saturation %s", reset_pulses, dropped_value(),
+             saturate ? "on" : "off");
   endtask
 
   // runs
@@ -1624,7 +2165,7 @@
       chain_read({4'd0, address}, expected_read({4'd0, address}), "chain: kept");
     end
 
-    // read-only counters
+    // counters, zero before any event
     chain_write({4'd0, ADDR_CHAN_DISCARD}, 32'h0000_FFFF, "chain: write CHAN_DISCARD");
     chain_read({4'd0, ADDR_CHAN_DISCARD}, '0, "chain: CHAN_DISCARD");
     chain_write({4'd0, ADDR_ELEM_ZERO}, 32'h0000_FFFF, "chain: write ELEM_ZERO");
@@ -1773,6 +2314,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("case_dir=%s", case_dir));
+    void'($value$plusargs("saturate=%d", saturate));
     chan_random = seed_stream(seed, 1);
     elem_random = seed_stream(seed, 2);
     llr_random = seed_stream(seed, 3);
@@ -1802,16 +2344,19 @@
         llr_profile = 0;
         use_probe = 1;
       end
-      "mixed", "lte2cw", "range", "full", "collide", "chain": ;
+      "mixed", "lte2cw", "range", "full", "collide", "chain", "clear": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
       end
     endcase
 
-    path = test_name == "core_reset" || test_name == "reg_reset" || test_name == "both_resets"
-           ? {case_dir, "/resets.txt"} : {case_dir, "/", test_name, ".txt"};
-    load_case(path);
+    // the clear run makes its own traffic
+    if (test_name != "clear") begin
+      path = test_name == "core_reset" || test_name == "reg_reset" || test_name == "both_resets"
+             ? {case_dir, "/resets.txt"} : {case_dir, "/", test_name, ".txt"};
+      load_case(path);
+    end
     if (error_count > 0) begin
       finish_run();
     end
@@ -1820,8 +2365,13 @@
     if (use_probe) begin
       watchdog_ns = watchdog_ns * 4.0 + 400000.0;
     end
-    if (test_name == "chain") begin
-      watchdog_ns = watchdog_ns + 100000.0;
+    if (test_name == "chain" || test_name == "clear") begin
+      watchdog_ns = watchdog_ns + 200000.0;
+    end
+
+    // 65,537 drops of 17 reg_clk cycles each and as many zero elements of 8 core_clk cycles
+    if (saturate) begin
+      watchdog_ns = watchdog_ns + (COUNTER_MAX + 2) * (20.0 * reg_period + 10.0 * core_period);
     end
     last_progress = $realtime;
 
@@ -1831,8 +2381,12 @@
     case (test_name)
       "chain": begin
         chain_checks();
+        counter_clears();
         run_case(0, 1'b1);
       end
+      "clear": begin
+        counter_clears();
+      end
       "full": begin
         llr_force_low = 1;
         run_case(0, 1'b0);
diff -ruN a/tb/formal/counter_clear.py b/tb/formal/counter_clear.py
--- /dev/null
+++ b/tb/formal/counter_clear.py
@@ -0,0 +1,183 @@
+#!/usr/bin/env python3
+import argparse
+import pathlib
+import re
+import shutil
+import subprocess
+import sys
+import time
+
+ROOT = pathlib.Path(__file__).resolve().parents[2]
+WRAPPER = pathlib.Path(__file__).resolve().parent / "counter_clear_top.sv"
+SUBMODULES = ["sync_bit.sv", "reset_sync.sv", "port_flag.sv"]
+
+CORE_PORTS = """  output logic [175:0] cfg_scale,
+  output logic         state_take_write,
+  output logic [5:0]   state_addr,
+  output logic [15:0]  state_chan_discard,
+  output logic [15:0]  state_elem_zero
+);"""
+
+CORE_STATE = """  assign state_take_write = state == ACCESS && write;
+  assign state_addr = addr;
+  assign state_chan_discard = chan_discard;
+  assign state_elem_zero = elem_zero;
+
+endmodule
+"""
+
+CHAIN_PORTS = """  input  logic [31:0] xfer_rdata,
+  output logic        state_rst,
+  output logic        state_claim_write,
+  output logic [11:0] state_offset,
+  output logic [1:0]  state_drops,
+  output logic [15:0] state_dropped
+);"""
+
+CHAIN_STATE = """  assign state_rst = rst;
+  assign state_claim_write = local_claim & west_write;
+  assign state_offset = offset;
+  assign state_drops = drops;
+  assign state_dropped = dropped;
+
+endmodule
+"""
+
+# the gated banks feed no counter, so the gate is a plain wire and its cell is never read
+CLOCK_GATE = """module clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  assign gated_clk = clk;
+
+endmodule
+"""
+
+CHAN_LOAD = "        chan_discard <= {15'd0, cnt_chan_discard};"
+ELEM_LOAD = "        elem_zero <= {15'd0, cnt_elem_zero};"
+DROPPED_LOAD = "      dropped <= {14'd0, drops};"
+CHAN_CLEAR = "      if (chan_discard_clear) begin"
+ELEM_CLEAR = "      if (elem_zero_clear) begin"
+DROPPED_CLEAR = "    end else if (dropped_clear) begin"
+
+# each bad copy: its file, the line it changes, the new line, and the assertions that must fail, no more and no fewer
+BAD = {
+    "b_chan_discard": ("core_regs.sv", CHAN_LOAD, "        chan_discard <= 16'd0;",
+                       {"chan_discard_clear", "chan_discard_clear_full"}),
+    "b_elem_zero": ("core_regs.sv", ELEM_LOAD, "        elem_zero <= 16'd0;",
+                    {"elem_zero_clear", "elem_zero_clear_full"}),
+    "c_chan_discard": ("core_regs.sv", CHAN_CLEAR, "      if (chan_discard_clear && chan_discard != 16'hffff) begin",
+                       {"chan_discard_clear_full"}),
+    "c_elem_zero": ("core_regs.sv", ELEM_CLEAR, "      if (elem_zero_clear && elem_zero != 16'hffff) begin",
+                    {"elem_zero_clear_full"}),
+    "c_dropped": ("reg_chain.sv", DROPPED_CLEAR, "    end else if (dropped_clear && dropped != 16'hffff) begin",
+                  {"dropped_clear_full"}),
+    "d_dropped": ("reg_chain.sv", DROPPED_LOAD, "      dropped <= 16'd0;", {"dropped_clear", "dropped_clear_full"}),
+}
+
+CLEARS = {"chan_discard_clear", "chan_discard_clear_full", "elem_zero_clear", "elem_zero_clear_full",
+          "dropped_clear", "dropped_clear_full"}
+
+
+def replace_once(text, old, new, what, source):
+    if text.count(old) != 1:
+        sys.exit(f"counter_clear: {what} not found once in {source}; the proof no longer matches the RTL")
+    return text.replace(old, new)
+
+
+def formal_copy(text, module, port_end, state, source):
+    text = replace_once(text, f"module {module} (", f"module {module}_formal (", "module name", source)
+    text = replace_once(text, port_end, state[0], "port list", source)
+    return replace_once(text, "endmodule", state[1], "end of module", source)
+
+
+def run(folder, rtl, change, depth, timeout):
+    """Writes and runs one check; returns the verdict and the assertions that failed."""
+    folder.mkdir(parents=True)
+    sources = {name: (rtl / name).read_text() for name in ["core_regs.sv", "reg_chain.sv"]}
+    if change:
+        name, old, new = change
+        sources[name] = replace_once(sources[name], old, new, "line of the bad copy", rtl / name)
+    (folder / "core_regs_formal.sv").write_text(
+        formal_copy(sources["core_regs.sv"], "core_regs", "  output logic [175:0] cfg_scale\n);",
+                    (CORE_PORTS, CORE_STATE), rtl / "core_regs.sv"))
+    (folder / "reg_chain_formal.sv").write_text(
+        formal_copy(sources["reg_chain.sv"], "reg_chain", "  input  logic [31:0] xfer_rdata\n);",
+                    (CHAIN_PORTS, CHAIN_STATE), rtl / "reg_chain.sv"))
+    (folder / "clock_gate_formal.sv").write_text(CLOCK_GATE)
+    for name in ["catshark_pkg.sv", *SUBMODULES]:
+        shutil.copy(rtl / name, folder / name)
+    shutil.copy(WRAPPER, folder / WRAPPER.name)
+    files = ["catshark_pkg.sv", *SUBMODULES, "clock_gate_formal.sv", "core_regs_formal.sv", "reg_chain_formal.sv",
+             WRAPPER.name]
+
+    # no initial values, so that the first step is any state of the registers and two steps cover every edge
+    listed = "\n".join(files)
+    (folder / "proof.sby").write_text(f"""[options]
+mode bmc
+depth {depth}
+
+[engines]
+smtbmc --keep-going yices
+
+[script]
+read_slang --top counter_clear_top --ignore-timing {" ".join(files)}
+prep -top counter_clear_top
+async2sync
+opt_clean
+
+[files]
+{listed}
+""")
+    try:
+        done = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
+                              timeout=timeout)
+    except subprocess.TimeoutExpired:
+        return "time-out", set()
+    except OSError as error:
+        return f"not run ({error})", set()
+    (folder / "sby.log").write_text(done.stdout + done.stderr)
+    verdict = re.findall(r"DONE \((\w+), rc=\d+\)", done.stdout)
+    failed = set(re.findall(r"Assert failed in counter_clear_top: (\w+)", done.stdout))
+    return (verdict[-1] if verdict else f"no verdict (exit {done.returncode})"), failed
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "formal" / "counter_clear")
+    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
+    parser.add_argument("--depth", type=int, default=2, help="steps of the bounded check")
+    parser.add_argument("--expect-fail", action="store_true",
+                        help="the RTL clears nothing: every clear must fail, and no bad copy is run")
+    parser.add_argument("--timeout", type=int, default=600)
+    args = parser.parse_args()
+    if args.out.exists():
+        shutil.rmtree(args.out)
+
+    start = time.monotonic()
+    verdict, failed = run(args.out / "rtl", args.rtl, None, args.depth, args.timeout)
+    print(f"{args.rtl}, bounded check of {args.depth} steps from any state: {verdict}"
+          f"{' on ' + ', '.join(sorted(failed)) if failed else ''} ({time.monotonic() - start:.1f} s)")
+    if args.expect_fail:
+        ok = verdict == "FAIL" and failed == CLEARS
+        print("COUNTER CLEAR CHECK FAILS, AS IT MUST" if ok else "COUNTER CLEAR CHECK DID NOT FAIL ON EVERY CLEAR")
+        sys.exit(0 if ok else 1)
+    ok = verdict == "PASS"
+
+    for name, (source, old, new, catchers) in BAD.items():
+        start = time.monotonic()
+        bad_verdict, bad_failed = run(args.out / name, args.rtl, (source, old, new), args.depth, args.timeout)
+        caught = bad_verdict == "FAIL" and bad_failed == catchers
+        print(f"bad copy {name}: {bad_verdict}{' on ' + ', '.join(sorted(bad_failed)) if bad_failed else ''} "
+              f"({time.monotonic() - start:.1f} s, {'caught' if caught else 'MISSED'})")
+        ok = ok and caught
+
+    print("COUNTER CLEAR PROOF PASS" if ok else "COUNTER CLEAR PROOF FAIL")
+    sys.exit(0 if ok else 1)
+
+
+if __name__ == "__main__":
+    main()
diff -ruN a/tb/formal/counter_clear_top.sv b/tb/formal/counter_clear_top.sv
--- /dev/null
+++ b/tb/formal/counter_clear_top.sv
@@ -0,0 +1,172 @@
+module counter_clear_top (
+  input logic         clk,
+  input logic         rst,
+  input logic         scan_en,
+  input logic         core_xfer_req,
+  input logic         core_xfer_write,
+  input logic [5:0]   core_xfer_addr,
+  input logic [30:0]  core_xfer_wdata,
+  input logic         cnt_chan_discard,
+  input logic         cnt_elem_zero,
+  input logic         reg_rst_n,
+  input logic         core_rst_n,
+  input logic         scan_mode,
+  input logic         chain_in_req,
+  input logic         chain_in_write,
+  input logic [15:0]  chain_in_addr,
+  input logic [31:0]  chain_in_wdata,
+  input logic         chain_ret_in_ack,
+  input logic [31:0]  chain_ret_in_rdata,
+  input logic         chain_xfer_ack,
+  input logic [31:0]  chain_xfer_rdata
+);
+
+  logic        take_write;
+  logic [5:0]  core_addr;
+  logic [15:0] chan_discard;
+  logic [15:0] elem_zero;
+  logic        chain_rst;
+  logic        claim_write;
+  logic [11:0] offset;
+  logic [1:0]  drops;
+  logic [15:0] dropped;
+
+  // both blocks on one clock, with every port free
+  core_regs_formal u_core_regs (
+    .core_clk           (clk),
+    .rst                (rst),
+    .scan_en            (scan_en),
+    .xfer_req           (core_xfer_req),
+    .xfer_write         (core_xfer_write),
+    .xfer_addr          (core_xfer_addr),
+    .xfer_wdata         (core_xfer_wdata),
+    .xfer_ack           (),
+    .xfer_rdata         (),
+    .cnt_chan_discard   (cnt_chan_discard),
+    .cnt_elem_zero      (cnt_elem_zero),
+    .cfg_two_codeword   (),
+    .cfg_cinit          (),
+    .cfg_scale          (),
+    .state_take_write   (take_write),
+    .state_addr         (core_addr),
+    .state_chan_discard (chan_discard),
+    .state_elem_zero    (elem_zero)
+  );
+
+  reg_chain_formal u_reg_chain (
+    .reg_clk             (clk),
+    .reg_rst_n           (reg_rst_n),
+    .core_rst_n          (core_rst_n),
+    .scan_mode           (scan_mode),
+    .chain_in_req        (chain_in_req),
+    .chain_in_write      (chain_in_write),
+    .chain_in_addr       (chain_in_addr),
+    .chain_in_wdata      (chain_in_wdata),
+    .chain_out_req       (),
+    .chain_out_write     (),
+    .chain_out_addr      (),
+    .chain_out_wdata     (),
+    .chain_ret_in_ack    (chain_ret_in_ack),
+    .chain_ret_in_rdata  (chain_ret_in_rdata),
+    .chain_ret_out_ack   (),
+    .chain_ret_out_rdata (),
+    .xfer_req            (),
+    .xfer_write          (),
+    .xfer_addr           (),
+    .xfer_wdata          (),
+    .xfer_ack            (chain_xfer_ack),
+    .xfer_rdata          (chain_xfer_rdata),
+    .state_rst           (chain_rst),
+    .state_claim_write   (claim_write),
+    .state_offset        (offset),
+    .state_drops         (drops),
+    .state_dropped       (dropped)
+  );
+
+  // clearing writes
+  logic chan_discard_write;
+  logic elem_zero_write;
+  logic dropped_write;
+
+  assign chan_discard_write = take_write && core_addr == 6'h30;
+  assign elem_zero_write = take_write && core_addr == 6'h31;
+  assign dropped_write = claim_write && offset == 12'h001;
+
+  // values of the edge before
+  logic        primed = 1'b0;
+  logic        rst_before;
+  logic        chan_discard_write_before;
+  logic        chan_discard_event_before;
+  logic [15:0] chan_discard_before;
+  logic        elem_zero_write_before;
+  logic        elem_zero_event_before;
+  logic [15:0] elem_zero_before;
+  logic        chain_rst_before;
+  logic        dropped_write_before;
+  logic [1:0]  drops_before;
+  logic [15:0] dropped_before;
+
+  always_ff @(posedge clk) begin
+    primed <= 1'b1;
+    rst_before <= rst;
+    chan_discard_write_before <= chan_discard_write;
+    chan_discard_event_before <= cnt_chan_discard;
+    chan_discard_before <= chan_discard;
+    elem_zero_write_before <= elem_zero_write;
+    elem_zero_event_before <= cnt_elem_zero;
+    elem_zero_before <= elem_zero;
+    chain_rst_before <= chain_rst;
+    dropped_write_before <= dropped_write;
+    drops_before <= drops;
+    dropped_before <= dropped;
+  end
+
+  // counts outside a clear
+  logic [15:0] chan_discard_counted;
+  logic [15:0] elem_zero_counted;
+  logic [16:0] dropped_sum;
+  logic [15:0] dropped_counted;
+
+  assign chan_discard_counted = (chan_discard_event_before && chan_discard_before != 16'hffff) ?
+                                chan_discard_before + 16'd1 : chan_discard_before;
+  assign elem_zero_counted = (elem_zero_event_before && elem_zero_before != 16'hffff) ?
+                             elem_zero_before + 16'd1 : elem_zero_before;
+  assign dropped_sum = 17'(dropped_before) + 17'(drops_before);
+  assign dropped_counted = dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
+
+  // each counter one edge later
+  always_comb begin
+    if (primed) begin
+      if (rst_before) begin
+        chan_discard_reset: assert (chan_discard == 16'd0);
+        elem_zero_reset: assert (elem_zero == 16'd0);
+      end else begin
+        if (chan_discard_write_before && chan_discard_before == 16'hffff) begin
+          chan_discard_clear_full: assert (chan_discard == 16'(chan_discard_event_before));
+        end else if (chan_discard_write_before) begin
+          chan_discard_clear: assert (chan_discard == 16'(chan_discard_event_before));
+        end else begin
+          chan_discard_count: assert (chan_discard == chan_discard_counted);
+        end
+        if (elem_zero_write_before && elem_zero_before == 16'hffff) begin
+          elem_zero_clear_full: assert (elem_zero == 16'(elem_zero_event_before));
+        end else if (elem_zero_write_before) begin
+          elem_zero_clear: assert (elem_zero == 16'(elem_zero_event_before));
+        end else begin
+          elem_zero_count: assert (elem_zero == elem_zero_counted);
+        end
+      end
+
+      if (chain_rst_before) begin
+        dropped_reset: assert (dropped == 16'd0);
+      end else if (dropped_write_before && dropped_before == 16'hffff) begin
+        dropped_clear_full: assert (dropped == 16'(drops_before));
+      end else if (dropped_write_before) begin
+        dropped_clear: assert (dropped == 16'(drops_before));
+      end else begin
+        dropped_count: assert (dropped == dropped_counted);
+      end
+    end
+  end
+
+endmodule
