diff -ruN a/tb/catshark_tb.sv b/tb/catshark_tb.sv
--- a/tb/catshark_tb.sv
+++ b/tb/catshark_tb.sv
@@ -341,6 +341,22 @@
   bit   scenario_done = 0;
   bit   scenario_request_sent = 0;
 
+  // register writes sent after a phase's last acceptance, before its words have left
+  bit   flight_required = 0;
+  bit   flight_section = 0;
+  int   flight_end = -1;
+  int   words_due = 0;
+  bit   prompt_armed = 0;
+  bit   prompt_sent = 0;
+  int   prompt_chan_end = 0;
+  int   prompt_elem_end = 0;
+  logic [15:0] prompt_addr = '0;
+  logic [31:0] prompt_value = '0;
+  int   flight_writes = 0;
+  int   section_writes = 0;
+  int   flight_least = 0;
+  int   flight_most = 0;
+
   // own traffic of the counter checks, in which SCALE holds its reset value and every word is zero
   localparam int DISCARD = 0;
   localparam int ZERO = 1;
@@ -388,7 +404,7 @@
   // random draws
   function automatic int draw_gap(ref int unsigned state, input int profile);
     int roll;
-    if (profile == 0 || turn_active) begin
+    if (profile == 0 || turn_active || flight_section) begin
       return 0;
     end
     roll = random_range(state, 0, 99);
@@ -626,7 +642,7 @@
   function automatic void drive_llr_ready();
     if (llr_force_low) begin
       llr_ready <= 1'b0;
-    end else if (llr_profile == 0 || turn_active) begin
+    end else if (llr_profile == 0 || turn_active || flight_section) begin
       llr_ready <= 1'b1;
     end else if (llr_hold > 0) begin
       llr_hold--;
@@ -739,6 +755,9 @@
       if (chan_fire) begin
         take_estimate();
       end
+      if (prompt_armed && chan_index >= prompt_chan_end && elem_index >= prompt_elem_end) begin
+        prompt_write();
+      end
       drive_estimate(chan_fire);
       drive_element(elem_fire);
     end
@@ -921,11 +940,14 @@
   int             chain_issued = 0;
   realtime        chain_entry_time = 0.0;
   realtime        chain_done_time = 0.0;
+  realtime        prompt_time = -1.0;
 
+  // a write driven at an acceptance edge that falls on this time step enters on the next rising edge, since the
+  // design samples the pins before the nonblocking update, whichever of the two processes runs first
   always @(posedge reg_clk) begin
     chain_result_t result;
 
-    if (master_busy) begin
+    if (master_busy && $realtime != prompt_time) begin
       master_age++;
       if (master_age == 0) begin
         chain_entry_time = $realtime;
@@ -955,7 +977,7 @@
       chain_in_write <= master_command.write;
       chain_in_addr <= master_command.addr;
       chain_in_wdata <= master_command.write ? master_command.wdata : next_random(chain_random);
-    end else begin
+    end else if ($realtime != prompt_time) begin
       chain_in_req <= 1'b0;
       chain_in_write <= next_random(chain_random) % 2;
       chain_in_addr <= next_random(chain_random);
@@ -963,6 +985,32 @@
     end
   end
 
+  // a write driven on the acceptance edge of a phase's last transfer, so that it enters on the first rising
+  // edge of reg_clk after it
+  function automatic void prompt_write();
+    prompt_armed = 0;
+    if (master_busy || chain_commands.size() > 0) begin
+      fail("in flight: the chain master was busy at the last acceptance");
+      return;
+    end
+    chain_issued++;
+    chain_requests++;
+    master_command.write = 1'b1;
+    master_command.addr = prompt_addr;
+    master_command.wdata = prompt_value;
+    master_command.timeout = chain_timeout(prompt_addr);
+    master_command.keep_result = 1'b1;
+    master_command.number = chain_issued;
+    master_busy = 1;
+    master_age = -1;
+    prompt_time = $realtime;
+    prompt_sent = 1;
+    chain_in_req <= 1'b1;
+    chain_in_write <= 1'b1;
+    chain_in_addr <= prompt_addr;
+    chain_in_wdata <= prompt_value;
+  endfunction
+
   // the request is driven on the next rising edge and enters on the one after
   function automatic int chain_queue(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                      input bit keep_result);
@@ -1090,6 +1138,20 @@
     note_write(addr, value);
   endtask
 
+  // the checks of chain_write for a request that is already on its way
+  task automatic chain_write_sent(input logic [15:0] addr, input logic [31:0] value, input string where);
+    bit acked;
+    logic [31:0] rdata;
+    int latency;
+    chain_wait(acked, rdata, latency);
+    if (!acked) begin
+      fail($sformatf("%s: write of %h to %h not acknowledged", where, value, addr));
+    end else if (rdata !== '0) begin
+      fail($sformatf("%s: write to %h returned read data %h", where, addr, rdata));
+    end
+    note_write(addr, value);
+  endtask
+
   task automatic chain_read(input logic [15:0] addr, input logic [31:0] expected, input string where);
     bit acked;
     logic [31:0] rdata;
@@ -1476,15 +1538,40 @@
            && !probe_pending && probe_words == 0;
   endfunction
 
+  function automatic bit phase_accepted(step_t step);
+    return chan_index >= step.chan_end && elem_index >= step.elem_end;
+  endfunction
+
   task automatic run_section(input int k);
     step_t step;
     string where;
+    bit early;
 
     section_aborted = 0;
+    flight_end = -1;
+    words_due = sections[k].llr_start;
     while (probe_pending || probe_words > 0) begin
       @(negedge core_clk);
     end
 
+    // a section with writes in flight runs without gaps and with llr_ready high
+    flight_section = 0;
+    for (int s = sections[k].first_step; s + 1 < sections[k].end_step; s++) begin
+      if (steps[s].kind == "P" && steps[s + 1].kind == "W") begin
+        flight_section = 1;
+      end
+    end
+    if (flight_section) begin
+      chan_gap = 0;
+      elem_gap = 0;
+      llr_hold = 0;
+      section_writes = 0;
+      flight_least = 1 << 30;
+      flight_most = 0;
+    end else if (flight_required && k > 0) begin
+      fail($sformatf("in flight: section at line %0d holds no write after traffic", sections[k].line));
+    end
+
     turns = test_name == "mixed" && k > 0 && k == sections.size() - 1;
     for (int s = sections[k].first_step; s < sections[k].end_step; s++) begin
       step = steps[s];
@@ -1496,7 +1583,16 @@
           if (turns && step.elem_end > elem_index) begin
             open_turn();
           end
-          while (!phase_done(step)) begin
+          early = flight_section && s + 1 < sections[k].end_step && steps[s + 1].kind == "W";
+          if (early) begin
+            prompt_addr = steps[s + 1].addr;
+            prompt_value = steps[s + 1].value;
+            prompt_chan_end = step.chan_end;
+            prompt_elem_end = step.elem_end;
+            prompt_sent = 0;
+            prompt_armed = 1;
+          end
+          while (early ? prompt_armed || !phase_accepted(step) : !phase_done(step)) begin
             @(negedge core_clk);
             phase_hooks(k);
             if (section_aborted) begin
@@ -1505,8 +1601,36 @@
             end
           end
           close_turn();
+          flight_end = early ? step.llr_end : -1;
+          words_due = step.llr_end;
+        end
+        "W": begin
+          if (prompt_sent) begin
+            prompt_sent = 0;
+            chain_write_sent(step.addr, step.value, where);
+          end else begin
+            chain_write(step.addr, step.value, where);
+          end
+          if (flight_end >= 0) begin
+            flight_writes++;
+            section_writes++;
+            if (flight_end - llr_index < flight_least) begin
+              flight_least = flight_end - llr_index;
+            end
+            if (flight_end - llr_index > flight_most) begin
+              flight_most = flight_end - llr_index;
+            end
+            if (steps[s - 1].kind == "P" && llr_index >= flight_end) begin
+              fail($sformatf("in flight: write at %s acknowledged after every word before it had left", where));
+            end
+          end
+        end
+        "B": begin
+          flight_end = -1;
+          while (llr_index < words_due) begin
+            @(negedge core_clk);
+          end
         end
-        "W": chain_write(step.addr, step.value, where);
         "Q": chain_read(step.addr, step.value, where);
         default: ;
       endcase
@@ -1514,6 +1638,11 @@
     while (llr_index < sections[k].llr_end) begin
       @(negedge core_clk);
     end
+    if (flight_section) begin
+      $display("in flight: section at line %0d, %0d writes, %0d to %0d words outstanding at their acknowledges",
+               sections[k].line, section_writes, flight_least, flight_most);
+      flight_section = 0;
+    end
     if (turns) begin
       if (turn_count < 16) begin
         fail($sformatf("turns: %0d phases with elements in the last section, 16 needed", turn_count));
@@ -2216,6 +2345,9 @@
     $display("chain: %0d requests, %0d timed out, %0d resets", chain_requests, chain_timeouts, reset_pulses);
     $display("chan_ready bound checked on %0d cycles, %0d low, longest %0d", collide_checked, collide_low,
              collide_longest);
+    if (flight_required && flight_writes == 0) begin
+      fail("in flight: the case holds no write after traffic");
+    end
     finish_run();
   endtask
 
@@ -2344,7 +2476,10 @@
         llr_profile = 0;
         use_probe = 1;
       end
-      "mixed", "lte2cw", "range", "full", "collide", "chain", "clear": ;
+      "lte2cw": begin
+        flight_required = 1;
+      end
+      "mixed", "range", "full", "collide", "chain", "clear": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
