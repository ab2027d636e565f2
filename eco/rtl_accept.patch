diff -ruN a/rtl/back_end.sv b/rtl/back_end.sv
--- a/rtl/back_end.sv
+++ b/rtl/back_end.sv
@@ -23,9 +23,7 @@
   input  logic                       llr_ready,
   output logic                       llr_valid_raw,
   output logic [95:0]                llr_data,
-  output logic                       rob_pop,
-
-  input  logic [175:0]               cfg_scale
+  output logic                       rob_pop
 );
 
   localparam int TILE_BITS = $clog2(TILES);
@@ -95,7 +93,6 @@
     .core_clk      (core_clk),
     .rst           (rst),
     .scan_en       (scan_en),
-    .cfg_scale     (cfg_scale),
     .beat_valid    (beat_valid),
     .beat_last     (beat_last),
     .beat_index    (beat_index),
diff -ruN a/rtl/catshark.sv b/rtl/catshark.sv
--- a/rtl/catshark.sv
+++ b/rtl/catshark.sv
@@ -133,6 +133,7 @@
     .chan_block       (chan_block),
     .cfg_two_codeword (cfg_two_codeword),
     .cfg_cinit        (cfg_cinit),
+    .cfg_scale        (cfg_scale),
     .iss_can_start    (iss_can_start),
     .rob_pop          (rob_pop),
     .fe_start         (fe_start),
@@ -182,8 +183,7 @@
     .llr_ready     (llr_ready & core_open),
     .llr_valid_raw (llr_valid_raw),
     .llr_data      (llr_data),
-    .rob_pop       (rob_pop),
-    .cfg_scale     (cfg_scale)
+    .rob_pop       (rob_pop)
   );
 
   // tiles, 0 to 7 in the west wing and 8 to 15 in the east
diff -ruN a/rtl/catshark_pkg.sv b/rtl/catshark_pkg.sv
--- a/rtl/catshark_pkg.sv
+++ b/rtl/catshark_pkg.sv
@@ -17,6 +17,8 @@
     logic [3:0]            modulation;
     logic [15:0]           mask;
     logic [SLOT_WIDTH-1:0] slot;
+    logic [21:0]           scale_2;
+    logic [21:0]           scale_1;
   } elem_meta_t;
 
 endpackage
diff -ruN a/rtl/elem_input.sv b/rtl/elem_input.sv
--- a/rtl/elem_input.sv
+++ b/rtl/elem_input.sv
@@ -16,6 +16,7 @@
 
   input  logic [1:0]   cfg_two_codeword,
   input  logic [247:0] cfg_cinit,
+  input  logic [175:0] cfg_scale,
   input  logic         rob_pop,
 
   input  logic         write_done,
@@ -148,6 +149,57 @@
     end
   end
 
+  // the registers that an element uses are looked up by its own tags on the edge after its acceptance, so
+  // the element ports see no register file; a write that enters the block after the acceptance takes
+  // effect two or more edges later and never reaches the element
+  logic         fresh_two_codeword;
+  logic [30:0]  fresh_cinit_0;
+  logic [30:0]  fresh_cinit_1;
+  logic [21:0]  fresh_scale_1;
+  logic [21:0]  fresh_scale_2;
+  logic [1:0]   config_clk;
+
+  logic         skid_two_codeword [2];
+  logic [30:0]  skid_cinit_0 [2];
+  logic [30:0]  skid_cinit_1 [2];
+  logic [21:0]  skid_scale_1 [2];
+  logic [21:0]  skid_scale_2 [2];
+
+  assign fresh_two_codeword = cfg_two_codeword[skid_carrier[last_index]];
+  assign fresh_cinit_0 = cfg_cinit[31 * {skid_carrier[last_index], 1'b0, skid_slot[last_index]} +: 31];
+  assign fresh_cinit_1 = cfg_cinit[31 * {skid_carrier[last_index], 1'b1, skid_slot[last_index]} +: 31];
+  assign fresh_scale_1 = cfg_scale[22 * {skid_carrier[last_index], skid_mod[last_index][1:0]} +: 22];
+  assign fresh_scale_2 = cfg_scale[22 * {skid_carrier[last_index], skid_mod[last_index][3:2]} +: 22];
+
+  for (genvar e = 0; e < 2; e++) begin : g_config
+    clock_gate u_config_gate (
+      .clk         (core_clk),
+      .enable      ((accepted & (last_index == 1'(e))) | rst),
+      .test_enable (scan_en),
+      .gated_clk   (config_clk[e])
+    );
+
+    logic         two_codeword;
+    logic [30:0]  cinit_0;
+    logic [30:0]  cinit_1;
+    logic [21:0]  scale_1;
+    logic [21:0]  scale_2;
+
+    always_ff @(posedge config_clk[e]) begin
+      two_codeword <= fresh_two_codeword;
+      cinit_0 <= fresh_cinit_0;
+      cinit_1 <= fresh_cinit_1;
+      scale_1 <= fresh_scale_1;
+      scale_2 <= fresh_scale_2;
+    end
+
+    assign skid_two_codeword[e] = two_codeword;
+    assign skid_cinit_0[e] = cinit_0;
+    assign skid_cinit_1[e] = cinit_1;
+    assign skid_scale_1[e] = scale_1;
+    assign skid_scale_2[e] = scale_2;
+  end
+
   // reorder slots outstanding; a word that left frees its slot one edge late
   logic       popped;
   logic [9:0] outstanding;
@@ -191,6 +243,9 @@
   logic [30:0]  tag_restart_0;
   logic [30:0]  tag_restart_1;
   logic [1:0]   tag_ahead;
+  logic         tag_two_codeword;
+  logic [21:0]  tag_scale_1;
+  logic [21:0]  tag_scale_2;
 
   assign tag_move = tag_valid & out_ready;
   assign tag_ready = ~tag_valid | out_ready;
@@ -215,13 +270,12 @@
   assign head_offset = {1'b0, head_region, 6'd0} + head_block;
 
   // the c_init words of the coming head are selected a cycle ahead, to keep the head index out of
-  // the jump matrices' path. The words of the port's region and of the queued entry's region are
-  // looked up side by side, and the port's valid only chooses between them at the end, so that it
-  // reaches the 62 flip-flops through one multiplexer
+  // the jump matrices' path. The port's words, looked up by the port's tags, and the entry's words are
+  // ready side by side, and the port's valid only chooses between them at the end, so that it reaches
+  // the 62 flip-flops through one multiplexer
   logic         coming_index;
   logic         coming_bypass;
-  logic         queued_carrier;
-  logic         queued_slot;
+  logic         coming_fresh;
   logic [30:0]  port_cinit_0;
   logic [30:0]  port_cinit_1;
   logic [30:0]  queued_cinit_0;
@@ -229,12 +283,11 @@
 
   assign coming_index = skid_pop ? ~read_index : read_index;
   assign coming_bypass = taken && write_index == coming_index;
-  assign queued_carrier = skid_carrier[coming_index];
-  assign queued_slot = skid_slot[coming_index];
+  assign coming_fresh = accepted && last_index == coming_index;
   assign port_cinit_0 = cfg_cinit[31 * {elem_carrier, 1'b0, elem_slot} +: 31];
   assign port_cinit_1 = cfg_cinit[31 * {elem_carrier, 1'b1, elem_slot} +: 31];
-  assign queued_cinit_0 = cfg_cinit[31 * {queued_carrier, 1'b0, queued_slot} +: 31];
-  assign queued_cinit_1 = cfg_cinit[31 * {queued_carrier, 1'b1, queued_slot} +: 31];
+  assign queued_cinit_0 = coming_fresh ? fresh_cinit_0 : skid_cinit_0[coming_index];
+  assign queued_cinit_1 = coming_fresh ? fresh_cinit_1 : skid_cinit_1[coming_index];
 
   always_ff @(posedge core_clk) begin
     head_cinit_0 <= coming_bypass ? port_cinit_0 : queued_cinit_0;
@@ -258,6 +311,7 @@
     .gated_clk   (tag_clk)
   );
 
+  // an element that moves on the edge after its acceptance takes its registers straight from the lookup
   always_ff @(posedge tag_clk) begin
     tag_y <= skid_data[read_index];
     tag_carrier <= head_carrier;
@@ -269,6 +323,9 @@
     tag_addr <= head_offset[7:0];
     tag_restart_0 <= head_restart_0;
     tag_restart_1 <= head_restart_1;
+    tag_two_codeword <= head_fresh ? fresh_two_codeword : skid_two_codeword[read_index];
+    tag_scale_1 <= head_fresh ? fresh_scale_1 : skid_scale_1[read_index];
+    tag_scale_2 <= head_fresh ? fresh_scale_2 : skid_scale_2[read_index];
   end
 
   always_ff @(posedge core_clk) begin
@@ -295,7 +352,7 @@
     .advance      (tag_move),
     .carrier      (tag_carrier),
     .first        (tag_first),
-    .two_codeword (cfg_two_codeword[tag_carrier]),
+    .two_codeword (tag_two_codeword),
     .modulation   (tag_mod),
     .restart_0    (tag_restart_0),
     .restart_1    (tag_restart_1),
@@ -321,6 +378,8 @@
   assign out_meta.modulation = tag_mod;
   assign out_meta.mask = mask;
   assign out_meta.slot = next_slot;
+  assign out_meta.scale_1 = tag_scale_1;
+  assign out_meta.scale_2 = tag_scale_2;
   assign out_parity = tag_slot;
   assign out_pair = tag_pair;
   assign out_addr = tag_addr;
diff -ruN a/rtl/feed.sv b/rtl/feed.sv
--- a/rtl/feed.sv
+++ b/rtl/feed.sv
@@ -23,6 +23,7 @@
 
   input  logic [1:0]   cfg_two_codeword,
   input  logic [247:0] cfg_cinit,
+  input  logic [175:0] cfg_scale,
   input  logic         iss_can_start,
   input  logic         rob_pop,
 
@@ -65,6 +66,7 @@
     .elem_ready_raw   (elem_ready_raw),
     .cfg_two_codeword (cfg_two_codeword),
     .cfg_cinit        (cfg_cinit),
+    .cfg_scale        (cfg_scale),
     .rob_pop          (rob_pop),
     .write_done       (write_done),
     .write_pending    (write_pending),
diff -ruN a/rtl/llr_unit.sv b/rtl/llr_unit.sv
--- a/rtl/llr_unit.sv
+++ b/rtl/llr_unit.sv
@@ -5,8 +5,6 @@
   input  logic                    rst,
   input  logic                    scan_en,
 
-  input  logic [175:0]            cfg_scale,
-
   input  logic                    beat_valid,
   input  logic                    beat_last,
   input  logic [1:0]              beat_index,
@@ -68,15 +66,13 @@
       logic [3:0]         position;
       logic [4:0]         count_1;
       logic [4:0]         count_total;
-      logic [1:0]         modulation;
       logic [21:0]        scale;
       logic signed [19:0] difference;
 
       position = {beat_index, 2'(i)};
       count_1 = 5'({beat_meta.modulation[1:0], 1'b0}) + 5'd2;
       count_total = count_1 + 5'({beat_meta.modulation[3:2], 1'b0}) + 5'd2;
-      modulation = 5'(position) < count_1 ? beat_meta.modulation[1:0] : beat_meta.modulation[3:2];
-      scale = cfg_scale[22 * {beat_meta.carrier, modulation} +: 22];
+      scale = 5'(position) < count_1 ? beat_meta.scale_1 : beat_meta.scale_2;
       difference = beat_data[DIFF_WIDTH*i +: DIFF_WIDTH];
 
       for (int copy = 0; copy < 2; copy++) begin
