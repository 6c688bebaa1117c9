--- a/rtl/csid_ahb_regs.v
+++ b/rtl/csid_ahb_regs.v
@@ -76,6 +76,18 @@
 
   assign cmd_issue = {2{write_ctrl}} & ahb_hwdata[1:0];
 
+  // parity hold status, written 1 to clear; a set in the cycle of the clear wins
+  reg  hold_status;
+  wire hold_set = status_update & (|status_counts[39:32]);
+  wire hold_clear = write_ctrl & ahb_hwdata[2];
+
+  always @(posedge hclk) begin
+    if (hclk_reset)
+      hold_status <= 1'b0;
+    else
+      hold_status <= hold_set | (hold_status & ~hold_clear);
+  end
+
   // profiles
   reg [75:0] profile_fields;
 
@@ -149,7 +161,7 @@
     end else begin
       case (data_offset)
         4'd0: ahb_hrdata = ID_VALUE;
-        4'd1: ahb_hrdata[1:0] = cmd_pending;
+        4'd1: ahb_hrdata[2:0] = {hold_status, cmd_pending};
         4'd2: ahb_hrdata[8:0] = {refresh_request, prof_pending, committed_valid};
         4'd4: ahb_hrdata = counters[31:0];
         4'd5: ahb_hrdata = counters[63:32];
--- a/rtl/csid_walker.v
+++ b/rtl/csid_walker.v
@@ -24,7 +24,8 @@
   output wire [95:0]  cw_addr,
   output reg  [127:0] cw_code,
   input  wire [11:0]  bank_done,
-  input  wire         cmd_flush
+  input  wire         cmd_flush,
+  input  wire         parity_mismatch
 );
 
   localparam QUEUE_DEPTH = 8;
@@ -55,6 +56,7 @@
   reg [3:0] state;
   reg [1:0] extract_state;
   reg flushed;
+  reg parity_hold;
 
   // job
   reg [2:0] slot;
@@ -353,7 +355,7 @@
   reg slot_free;
   reg [1:0] cslot;
 
-  wire flushed_now = flushed || cmd_flush;
+  wire flushed_now = flushed || cmd_flush || parity_hold;
   wire more_chunks = {chunk, 4'd0} < positions;
   wire chunk_done = extract_state == E_SHOW;
 
@@ -866,6 +868,15 @@
   wire walk_done = (!more_chunks || flushed_now) && extract_state == E_IDLE;
   wire idle_reads = !pr_valid && !flight1_valid && !flight2_valid;
 
+  // A parity mismatch drops the report being walked and holds the walker
+  // until a flush arrives. A mismatch in the cycle of the flush keeps it.
+  always @(posedge clk) begin
+    if (clk_reset)
+      parity_hold <= 1'b0;
+    else
+      parity_hold <= parity_mismatch | (parity_hold & ~cmd_flush);
+  end
+
   // report sequence
   always @(posedge clk) begin
     if (clk_reset) begin
@@ -893,7 +904,7 @@
 
       case (state)
         S_IDLE:
-          if (job_valid) begin
+          if (job_valid && !parity_hold) begin
             job_pop <= 1'b1;
             flushed <= 1'b0;
             state <= S_TAKE;
--- a/rtl/jasmine_csid.v
+++ b/rtl/jasmine_csid.v
@@ -286,7 +286,8 @@
     .cw_addr         (cw_addr),
     .cw_code         (cw_code),
     .bank_done       (bank_done),
-    .cmd_flush       (cmd_flush)
+    .cmd_flush       (cmd_flush),
+    .parity_mismatch (|ev_parity)
   );
 
   csid_remap_xbar u_remap_xbar (
