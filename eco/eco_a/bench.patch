--- a/tb/jasmine_csid_tb.sv
+++ b/tb/jasmine_csid_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [11:0] REG_FRAMING = 12'h01C;
   localparam logic [11:0] REG_PARITY = 12'h020;
   localparam logic [31:0] PROFILE_MASK = 32'h00FF_07FF;
+  localparam logic [7:0] ID_REVISION = 8'h02;
 
   // ports
   logic clk = 1'b0;
@@ -215,7 +216,10 @@
     bit cut;
     logic [63:0] entry;
 
-    folder = {"tests/cases/", name, "/"};
+    // a revision's copy names its own cases, since the bench runs from the project's root
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases/";
+    folder = {folder, name, "/"};
     require_file({folder, "meta.hex"});
     require_file({folder, "profiles.hex"});
     require_file({folder, "beats.hex"});
@@ -1106,7 +1110,7 @@
     logic [31:0] id;
     ahb_read(REG_ID, id);
     lanes = int'(id[7:0]);
-    if (id[31:8] !== 24'hC51D01) fail($sformatf("ID reads 0x%08h", id));
+    if (id[31:8] !== {16'hC51D, ID_REVISION}) fail($sformatf("ID reads 0x%08h", id));
     if (!(lanes inside {4, 5, 6, 8, 10, 12})) give_up($sformatf("ID gives %0d lanes", lanes));
     if (lanes != LANES) give_up($sformatf("ID gives %0d lanes, the bench is built for %0d", lanes, LANES));
   endtask
@@ -1144,6 +1148,24 @@
     if (latency_count == 0) fail("no descriptor latency was measured");
   endtask
 
+  // the four rounding products, one report at a time
+  task automatic test_rounding();
+    int report, checked;
+    load_case(0, "rounding");
+    power_up();
+    configure_profiles(0);
+    for (int number = 0; number < case_reports[0]; number++) begin
+      report = report_index(0, number);
+      checked = vector_beats_checked;
+      send_report(report);
+      wait_for_drain(report_label(report));
+      if (vector_beats_checked - checked != report_vector_beats[report])
+        fail($sformatf("%0d vector beats checked of %s, expected %0d", vector_beats_checked - checked,
+                       report_label(report), report_vector_beats[report]));
+      check_counters(report_label(report));
+    end
+  endtask
+
   task automatic test_backpressure();
     int third;
     load_case(0, "mixed");
@@ -1331,7 +1353,7 @@
     ahb_wait(ahb_push(1'b0, REG_ID, '0, 3'd1));
     ahb_wait(ahb_push(1'b0, REG_ID, '0, 3'd3));
     ahb_wait(ahb_push(1'b0, REG_CTRL + 12'd2, '0));
-    ahb_expect(REG_ID, {24'hC51D01, 8'(lanes)}, "ID after a write");
+    ahb_expect(REG_ID, {16'hC51D, ID_REVISION, 8'(lanes)}, "ID after a write");
     ahb_expect(REG_STATUS, 32'd0, "STATUS after a write");
     for (int n = 1; n < 4; n++)
       ahb_expect(profile_address(n), 32'h5A5A_5A5A & PROFILE_MASK, "PROFILE after unmapped writes");
@@ -1399,7 +1421,7 @@
     ids.push_back(ahb_push(1'b0, profile_address(0), '0));
     check_result(ids[1], 32'h0000_0111, "PROFILE 0 read right after its write");
     check_result(ids[5], 32'h0000_0222, "PROFILE 1 read behind an ERROR");
-    check_result(ids[6], {24'hC51D01, 8'(lanes)}, "ID read behind an ERROR");
+    check_result(ids[6], {16'hC51D, ID_REVISION, 8'(lanes)}, "ID read behind an ERROR");
     check_result(ids[8], 32'h0000_0111, "PROFILE 0 read behind an ERROR");
     ids.delete();
 
@@ -1444,7 +1466,7 @@
     ids.push_back(ahb_push(1'b0, profile_address(3), '0));
     ids.push_back(ahb_push(1'b0, REG_REPORTS, '0));
     reset_hclk_domain(2);
-    check_result(ids[0], {24'hC51D01, 8'(lanes)}, "ID in the first cycle after hresetn");
+    check_result(ids[0], {16'hC51D, ID_REVISION, 8'(lanes)}, "ID in the first cycle after hresetn");
     check_result(ids[2], 32'h0021_0456, "PROFILE 3 written in the first cycle after hresetn");
     check_result(ids[3], 32'd0, "REPORTS after hresetn");
     for (int n = 0; n < 3; n++) ahb_expect(profile_address(n), 32'd0, "PROFILE after hresetn");
@@ -1612,7 +1634,7 @@
     tally_malformed = 0;
     tally_framing = 0;
     check_result(ids[1], 32'h0000_0135, "PROFILE 2 written in the first cycle after hresetn");
-    check_result(ids[2], {24'hC51D01, 8'(lanes)}, "ID after hresetn");
+    check_result(ids[2], {16'hC51D, ID_REVISION, 8'(lanes)}, "ID after hresetn");
     check_result(ids[3], 32'd0, "COMMIT 0 after hresetn");
     for (int n = 0; n < 4; n++)
       if (n != 2) ahb_expect(profile_address(n), 32'd0, "PROFILE after hresetn");
@@ -1848,6 +1870,7 @@
       "flush": test_flush();
       "flush_stall": test_flush_stall();
       "rate": test_rate();
+      "rounding": test_rounding();
       default: give_up($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/design.json
+++ b/design.json
@@ -50,7 +50,7 @@
       "+test=reset_clk,reset_hclk +seed=5,7",
       "+test=reset_both +seed=11",
       "+test=flush,flush_stall +seed=13",
-      "+test=rate"
+      "+test=rate,rounding"
     ]
   },
   "spec": "doc/specification.rst",
