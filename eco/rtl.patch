diff -ru a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -35,6 +35,8 @@
   logic        control_write;
   logic [7:0]  cinit_write;
   logic [7:0]  scale_write;
+  logic        chan_discard_clear;
+  logic        elem_zero_clear;
   logic        control_clk;
   logic [7:0]  cinit_clk;
   logic [7:0]  scale_clk;
@@ -96,10 +98,14 @@
     control_write = 1'b0;
     cinit_write = 8'd0;
     scale_write = 8'd0;
+    chan_discard_clear = 1'b0;
+    elem_zero_clear = 1'b0;
     if (state == ACCESS && write) begin
       control_write = (addr == 6'h00);
       cinit_write[addr[2:0]] = (addr[5:3] == 3'd2);
       scale_write[addr[2:0]] = (addr[5:3] == 3'd4);
+      chan_discard_clear = (addr == 6'h30);
+      elem_zero_clear = (addr == 6'h31);
     end
   end
 
@@ -162,16 +168,20 @@
 
   assign cfg_two_codeword = control;
 
-  // status counters
+  // status counters, cleared by a write that keeps the count of its own edge
   always_ff @(posedge core_clk) begin
     if (rst) begin
       chan_discard <= 16'd0;
       elem_zero <= 16'd0;
     end else begin
-      if (cnt_chan_discard && chan_discard != 16'hffff) begin
+      if (chan_discard_clear) begin
+        chan_discard <= {15'd0, cnt_chan_discard};
+      end else if (cnt_chan_discard && chan_discard != 16'hffff) begin
         chan_discard <= chan_discard + 16'd1;
       end
-      if (cnt_elem_zero && elem_zero != 16'hffff) begin
+      if (elem_zero_clear) begin
+        elem_zero <= {15'd0, cnt_elem_zero};
+      end else if (cnt_elem_zero && elem_zero != 16'hffff) begin
         elem_zero <= elem_zero + 16'd1;
       end
     end
diff -ru a/rtl/reg_chain.sv b/rtl/reg_chain.sv
--- a/rtl/reg_chain.sv
+++ b/rtl/reg_chain.sv
@@ -26,7 +26,7 @@
   input  logic [31:0] xfer_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4353_0001 | (32'(catshark_pkg::SLICES) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h4353_0002 | (32'(catshark_pkg::SLICES) << 8);
 
   logic        rst_sync;
   logic        rst;
@@ -54,6 +54,7 @@
   logic [1:0]  drops;
   logic [16:0] dropped_sum;
   logic [15:0] dropped;
+  logic        dropped_clear;
 
   logic        reply_ack;
   logic [31:0] reply_rdata;
@@ -182,13 +183,16 @@
 
   assign core_done = xfer_req & ack_seen & ~core_rst;
 
-  // dropped requests
+  // dropped requests, cleared by a write that keeps the drops of its own edge
   assign drops = {1'b0, core_rst & core_request} + {1'b0, core_rst & busy};
   assign dropped_sum = {1'b0, dropped} + {15'd0, drops};
+  assign dropped_clear = local_claim & west_write & (offset == 12'h001);
 
   always_ff @(posedge reg_clk) begin
     if (rst) begin
       dropped <= 16'd0;
+    end else if (dropped_clear) begin
+      dropped <= {14'd0, drops};
     end else if (dropped_sum[16]) begin
       dropped <= 16'hffff;
     end else begin
