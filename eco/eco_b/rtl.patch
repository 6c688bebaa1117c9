--- a/rtl/csid_ahb_regs.v
+++ b/rtl/csid_ahb_regs.v
@@ -26,7 +26,8 @@
   input  wire [1:0]  cmd_pending,
   input  wire        refresh_request,
   input  wire        status_update,
-  input  wire [39:0] status_counts
+  input  wire [39:0] status_counts,
+  input  wire        hold_level
 );
 
   localparam [7:0]  LANE_COUNT = LANES;
@@ -76,6 +77,26 @@
 
   assign cmd_issue = {2{write_ctrl}} & ahb_hwdata[1:0];
 
+  // Parity hold status. HOLD is set when the synchronized hold level rises
+  // and is cleared by a CTRL write with bit 2 set, or while a refresh of
+  // the profiles after rst_n is requested; a set in the cycle of a clear
+  // wins. hold_seen resets to 0, so a hold that lasts through hresetn sets
+  // HOLD again.
+  reg  hold_seen;
+  reg  hold_status;
+  wire hold_set = hold_level & ~hold_seen;
+  wire hold_clear = (write_ctrl & ahb_hwdata[2]) | refresh_request;
+
+  always @(posedge hclk) begin
+    if (hclk_reset) begin
+      hold_seen <= 1'b0;
+      hold_status <= 1'b0;
+    end else begin
+      hold_seen <= hold_level;
+      hold_status <= hold_set | (hold_status & ~hold_clear);
+    end
+  end
+
   // profiles
   reg [75:0] profile_fields;
 
@@ -150,7 +171,7 @@
       case (data_offset)
         4'd0: ahb_hrdata = ID_VALUE;
         4'd1: ahb_hrdata[1:0] = cmd_pending;
-        4'd2: ahb_hrdata[8:0] = {refresh_request, prof_pending, committed_valid};
+        4'd2: ahb_hrdata[10:0] = {hold_level, hold_status, refresh_request, prof_pending, committed_valid};
         4'd4: ahb_hrdata = counters[31:0];
         4'd5: ahb_hrdata = counters[63:32];
         4'd6: ahb_hrdata = counters[95:64];
--- a/rtl/csid_status_cdc.v
+++ b/rtl/csid_status_cdc.v
@@ -7,11 +7,13 @@
   input  wire        ev_malformed,
   input  wire        ev_framing,
   input  wire [1:0]  ev_parity,
+  input  wire        parity_hold,
 
   input  wire        hclk,
   input  wire        hclk_reset,
   output wire        status_update,
-  output reg  [39:0] status_counts
+  output reg  [39:0] status_counts,
+  output wire        hold_level
 );
 
   wire [9:0] increments = {ev_parity, 1'b0, ev_framing, 1'b0, ev_malformed, 1'b0, ev_vector, 1'b0, ev_report};
@@ -79,4 +81,11 @@
 
   assign status_update = status_request_synced & ~status_request_seen;
 
+  // walker hold level
+  csid_sync u_hold_sync (
+    .clk (hclk),
+    .d   (parity_hold),
+    .q   (hold_level)
+  );
+
 endmodule
--- a/rtl/csid_walker.v
+++ b/rtl/csid_walker.v
@@ -24,7 +24,9 @@
   output wire [95:0]  cw_addr,
   output reg  [127:0] cw_code,
   input  wire [11:0]  bank_done,
-  input  wire         cmd_flush
+  input  wire         cmd_flush,
+  input  wire         parity_event,
+  output reg          parity_hold
 );
 
   localparam QUEUE_DEPTH = 8;
@@ -866,6 +868,18 @@
   wire walk_done = (!more_chunks || flushed_now) && extract_state == E_IDLE;
   wire idle_reads = !pr_valid && !flight1_valid && !flight2_valid;
 
+  // A parity mismatch in a report that no flush has dropped holds the walker
+  // until a flush arrives, and the report is dropped as a flushed one is.
+  // A mismatch in the cycle of the flush keeps the hold.
+  wire hold_start = parity_event & ~flushed;
+
+  always @(posedge clk) begin
+    if (clk_reset)
+      parity_hold <= 1'b0;
+    else
+      parity_hold <= hold_start | (parity_hold & ~cmd_flush);
+  end
+
   // report sequence
   always @(posedge clk) begin
     if (clk_reset) begin
@@ -893,7 +907,7 @@
 
       case (state)
         S_IDLE:
-          if (job_valid) begin
+          if (job_valid && !parity_hold) begin
             job_pop <= 1'b1;
             flushed <= 1'b0;
             state <= S_TAKE;
@@ -932,6 +946,10 @@
         end
       endcase
     end
+
+    // outside the reset branch, so that the change adds no gate on clk_reset
+    if (hold_start || parity_hold)
+      flushed <= 1'b1;
   end
 
   assign fill_slot = cslot;
--- a/rtl/jasmine_csid.v
+++ b/rtl/jasmine_csid.v
@@ -83,6 +83,8 @@
   wire        ev_malformed;
   wire        ev_framing;
   wire [1:0]  ev_parity;
+  wire        parity_hold;
+  wire        hold_level;
 
   csid_ahb_regs #(
     .LANES (LANES)
@@ -107,7 +109,8 @@
     .cmd_pending      (cmd_pending),
     .refresh_request  (refresh_request),
     .status_update    (status_update),
-    .status_counts    (status_counts)
+    .status_counts    (status_counts),
+    .hold_level       (hold_level)
   );
 
   csid_cfg_cdc u_cfg_cdc (
@@ -138,10 +141,12 @@
     .ev_malformed  (ev_malformed),
     .ev_framing    (ev_framing),
     .ev_parity     (ev_parity),
+    .parity_hold   (parity_hold),
     .hclk          (hclk),
     .hclk_reset    (hclk_reset),
     .status_update (status_update),
-    .status_counts (status_counts)
+    .status_counts (status_counts),
+    .hold_level    (hold_level)
   );
 
   // payload side
@@ -286,7 +291,9 @@
     .cw_addr         (cw_addr),
     .cw_code         (cw_code),
     .bank_done       (bank_done),
-    .cmd_flush       (cmd_flush)
+    .cmd_flush       (cmd_flush),
+    .parity_event    (|ev_parity),
+    .parity_hold     (parity_hold)
   );
 
   csid_remap_xbar u_remap_xbar (
