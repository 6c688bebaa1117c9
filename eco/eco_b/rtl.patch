--- a/rtl/csid_ahb_regs.v
+++ b/rtl/csid_ahb_regs.v
@@ -21,16 +21,17 @@
   output reg  [3:0]  committed_valid,
   output reg  [75:0] committed_fields,
   output wire [3:0]  commit,
-  output wire [1:0]  cmd_issue,
+  output wire [2:0]  cmd_issue,
   input  wire [3:0]  prof_pending,
-  input  wire [1:0]  cmd_pending,
+  input  wire [2:0]  cmd_pending,
   input  wire        refresh_request,
   input  wire        status_update,
-  input  wire [39:0] status_counts
+  input  wire [39:0] status_counts,
+  input  wire        hold_level
 );
 
   localparam [7:0]  LANE_COUNT = LANES;
-  localparam [31:0] ID_VALUE = {16'hC51D, 8'h02, LANE_COUNT};
+  localparam [31:0] ID_VALUE = {16'hC51D, 8'h03, LANE_COUNT};
 
   // address phase
   wire       access = ahb_hsel & ahb_hready & ahb_htrans[1];
@@ -74,7 +75,27 @@
   wire write_low = data_write & ~data_profile;
   wire write_ctrl = write_low & (data_offset == 4'd1);
 
-  assign cmd_issue = {2{write_ctrl}} & ahb_hwdata[1:0];
+  assign cmd_issue = {3{write_ctrl}} & {ahb_hwdata[3], ahb_hwdata[1:0]};
+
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
 
   // profiles
   reg [75:0] profile_fields;
@@ -149,8 +170,8 @@
     end else begin
       case (data_offset)
         4'd0: ahb_hrdata = ID_VALUE;
-        4'd1: ahb_hrdata[1:0] = cmd_pending;
-        4'd2: ahb_hrdata[8:0] = {refresh_request, prof_pending, committed_valid};
+        4'd1: ahb_hrdata[3:0] = {cmd_pending[2], 1'b0, cmd_pending[1:0]};
+        4'd2: ahb_hrdata[10:0] = {hold_level, hold_status, refresh_request, prof_pending, committed_valid};
         4'd4: ahb_hrdata = counters[31:0];
         4'd5: ahb_hrdata = counters[63:32];
         4'd6: ahb_hrdata = counters[95:64];
--- a/rtl/csid_cfg_cdc.v
+++ b/rtl/csid_cfg_cdc.v
@@ -4,9 +4,10 @@
   input  wire [3:0]  committed_valid,
   input  wire [75:0] committed_fields,
   input  wire [3:0]  commit,
-  input  wire [1:0]  cmd_issue,
+  input  wire [2:0]  cmd_issue,
+  input  wire        hold_level,
   output wire [3:0]  prof_pending,
-  output wire [1:0]  cmd_pending,
+  output wire [2:0]  cmd_pending,
   output wire        refresh_request,
 
   input  wire        clk,
@@ -15,7 +16,8 @@
   output wire [95:0] prof_fields,
   output wire        prof_ready,
   output reg         cmd_flush,
-  output reg         cmd_inject
+  output reg         cmd_inject,
+  output reg         cmd_resume
 );
 
   wire       prof_request_synced;
@@ -148,17 +150,20 @@
   assign refresh_rise = refresh_request & ~refresh_seen;
 
   // command sender
-  reg  [1:0] cmd_queue;
+  // A resume is queued only while the walker reads as held and is dropped
+  // from the queue once it does not, so that it can only end the hold it was
+  // written for.
+  reg  [2:0] cmd_queue;
   reg        cmd_request;
-  reg  [1:0] cmd_carried;
+  reg  [2:0] cmd_carried;
   wire       cmd_start = ~cmd_request & ~cmd_ack & (|cmd_queue);
 
   always @(posedge hclk) begin
     if (hclk_reset) begin
-      cmd_queue <= 2'b00;
+      cmd_queue <= 3'b000;
       cmd_request <= 1'b0;
     end else begin
-      cmd_queue <= (cmd_start ? 2'b00 : cmd_queue) | cmd_issue;
+      cmd_queue <= ((cmd_start ? 3'b000 : cmd_queue) | cmd_issue) & {hold_level, 2'b11};
       if (cmd_start)
         cmd_request <= 1'b1;
       else if (cmd_ack)
@@ -171,7 +176,7 @@
       cmd_carried <= cmd_queue;
   end
 
-  assign cmd_pending = cmd_queue | ({2{cmd_request}} & cmd_carried);
+  assign cmd_pending = cmd_queue | ({3{cmd_request}} & cmd_carried);
 
   // command receiver
   csid_sync u_cmd_request_sync (
@@ -194,10 +199,12 @@
       cmd_request_seen <= 1'b1;
       cmd_flush <= 1'b0;
       cmd_inject <= 1'b0;
+      cmd_resume <= 1'b0;
     end else begin
       cmd_request_seen <= cmd_request_synced;
       cmd_flush <= cmd_arrival & cmd_carried[0];
       cmd_inject <= cmd_arrival & cmd_carried[1];
+      cmd_resume <= cmd_arrival & cmd_carried[2];
     end
   end
 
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
@@ -24,7 +24,10 @@
   output reg  [95:0]  cw_addr,
   output reg  [127:0] cw_code,
   input  wire [11:0]  bank_done,
-  input  wire         cmd_flush
+  input  wire         cmd_flush,
+  input  wire         cmd_resume,
+  input  wire         parity_event,
+  output reg          parity_hold
 );
 
   localparam QUEUE_DEPTH = 8;
@@ -984,10 +987,23 @@
   wire walk_done = (!select_more || flushed_now) && extract_state == E_IDLE;
   wire idle_reads = !pr_valid && !flight1_valid && !flight2_valid;
 
+  // A parity mismatch in a report that no flush has dropped holds the walker
+  // until a resume arrives, and the report is dropped as a flushed one is. A
+  // flush leaves the hold alone, so that a hold never ends before the hclk
+  // side has seen it.
+  wire hold_start = parity_event & ~flushed;
+
+  always @(posedge clk) begin
+    if (clk_reset)
+      parity_hold <= 1'b0;
+    else
+      parity_hold <= hold_start | (parity_hold & ~cmd_resume);
+  end
+
   // A report's payload slot is released and the next job taken in the cycle
   // that its last read has returned.
   wire drain_done = state == S_DRAIN && idle_reads && !fill_pending;
-  wire take_job = job_valid && (state == S_IDLE || state == S_RELEASE || drain_done);
+  wire take_job = job_valid && !parity_hold && (state == S_IDLE || state == S_RELEASE || drain_done);
 
   assign job_pop = take_job;
 
@@ -1063,6 +1079,10 @@
         end
       endcase
     end
+
+    // outside the reset branch, so that the change adds no gate on clk_reset
+    if (hold_start || parity_hold)
+      flushed <= 1'b1;
   end
 
   // The walked report's parameters are held for its fill, so that the next
--- a/rtl/jasmine_csid.v
+++ b/rtl/jasmine_csid.v
@@ -67,9 +67,9 @@
   wire [3:0]  committed_valid;
   wire [75:0] committed_fields;
   wire [3:0]  commit;
-  wire [1:0]  cmd_issue;
+  wire [2:0]  cmd_issue;
   wire [3:0]  prof_pending;
-  wire [1:0]  cmd_pending;
+  wire [2:0]  cmd_pending;
   wire        refresh_request;
   wire        status_update;
   wire [39:0] status_counts;
@@ -78,11 +78,14 @@
   wire        prof_ready;
   wire        cmd_flush;
   wire        cmd_inject;
+  wire        cmd_resume;
   wire        ev_report;
   wire        ev_vector;
   wire        ev_malformed;
   wire        ev_framing;
   wire [1:0]  ev_parity;
+  wire        parity_hold;
+  wire        hold_level;
 
   csid_ahb_regs #(
     .LANES (LANES)
@@ -107,7 +110,8 @@
     .cmd_pending      (cmd_pending),
     .refresh_request  (refresh_request),
     .status_update    (status_update),
-    .status_counts    (status_counts)
+    .status_counts    (status_counts),
+    .hold_level       (hold_level)
   );
 
   csid_cfg_cdc u_cfg_cdc (
@@ -117,6 +121,7 @@
     .committed_fields (committed_fields),
     .commit           (commit),
     .cmd_issue        (cmd_issue),
+    .hold_level       (hold_level),
     .prof_pending     (prof_pending),
     .cmd_pending      (cmd_pending),
     .refresh_request  (refresh_request),
@@ -126,7 +131,8 @@
     .prof_fields      (prof_fields),
     .prof_ready       (prof_ready),
     .cmd_flush        (cmd_flush),
-    .cmd_inject       (cmd_inject)
+    .cmd_inject       (cmd_inject),
+    .cmd_resume       (cmd_resume)
   );
 
   csid_status_cdc u_status_cdc (
@@ -138,10 +144,12 @@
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
@@ -286,7 +294,10 @@
     .cw_addr         (cw_addr),
     .cw_code         (cw_code),
     .bank_done       (bank_done),
-    .cmd_flush       (cmd_flush)
+    .cmd_flush       (cmd_flush),
+    .cmd_resume      (cmd_resume),
+    .parity_event    (|ev_parity),
+    .parity_hold     (parity_hold)
   );
 
   csid_remap_xbar u_remap_xbar (
