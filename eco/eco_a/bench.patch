--- a/tb/jasmine_csid_tb.sv
+++ b/tb/jasmine_csid_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [11:0] REG_FRAMING = 12'h01C;
   localparam logic [11:0] REG_PARITY = 12'h020;
   localparam logic [31:0] PROFILE_MASK = 32'h00FF_07FF;
+  localparam logic [7:0] ID_REVISION = 8'h02;
 
   // ports
   logic clk = 1'b0;
@@ -209,7 +210,10 @@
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
@@ -1063,7 +1067,7 @@
     wait (hresetn === 1'b1);
     ahb_read(REG_ID, id);
     lanes = int'(id[7:0]);
-    if (id[31:8] !== 24'hC51D01) fail($sformatf("ID reads 0x%08h", id));
+    if (id[31:8] !== {16'hC51D, ID_REVISION}) fail($sformatf("ID reads 0x%08h", id));
     if (!(lanes inside {4, 5, 6, 8, 10, 12})) give_up($sformatf("ID gives %0d lanes", lanes));
   endtask
 
@@ -1100,6 +1104,24 @@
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
@@ -1287,7 +1309,7 @@
     ahb_wait(ahb_push(1'b0, REG_ID, '0, 3'd1));
     ahb_wait(ahb_push(1'b0, REG_ID, '0, 3'd3));
     ahb_wait(ahb_push(1'b0, REG_CTRL + 12'd2, '0));
-    ahb_expect(REG_ID, {24'hC51D01, 8'(lanes)}, "ID after a write");
+    ahb_expect(REG_ID, {16'hC51D, ID_REVISION, 8'(lanes)}, "ID after a write");
     ahb_expect(REG_STATUS, 32'd0, "STATUS after a write");
     for (int n = 1; n < 4; n++)
       ahb_expect(profile_address(n), 32'h5A5A_5A5A & PROFILE_MASK, "PROFILE after unmapped writes");
@@ -1355,7 +1377,7 @@
     ids.push_back(ahb_push(1'b0, profile_address(0), '0));
     check_result(ids[1], 32'h0000_0111, "PROFILE 0 read right after its write");
     check_result(ids[5], 32'h0000_0222, "PROFILE 1 read behind an ERROR");
-    check_result(ids[6], {24'hC51D01, 8'(lanes)}, "ID read behind an ERROR");
+    check_result(ids[6], {16'hC51D, ID_REVISION, 8'(lanes)}, "ID read behind an ERROR");
     check_result(ids[8], 32'h0000_0111, "PROFILE 0 read behind an ERROR");
     ids.delete();
 
@@ -1400,7 +1422,7 @@
     ids.push_back(ahb_push(1'b0, profile_address(3), '0));
     ids.push_back(ahb_push(1'b0, REG_REPORTS, '0));
     reset_hclk_domain(2);
-    check_result(ids[0], {24'hC51D01, 8'(lanes)}, "ID in the first cycle after hresetn");
+    check_result(ids[0], {16'hC51D, ID_REVISION, 8'(lanes)}, "ID in the first cycle after hresetn");
     check_result(ids[2], 32'h0021_0456, "PROFILE 3 written in the first cycle after hresetn");
     check_result(ids[3], 32'd0, "REPORTS after hresetn");
     for (int n = 0; n < 3; n++) ahb_expect(profile_address(n), 32'd0, "PROFILE after hresetn");
@@ -1568,7 +1590,7 @@
     tally_malformed = 0;
     tally_framing = 0;
     check_result(ids[1], 32'h0000_0135, "PROFILE 2 written in the first cycle after hresetn");
-    check_result(ids[2], {24'hC51D01, 8'(lanes)}, "ID after hresetn");
+    check_result(ids[2], {16'hC51D, ID_REVISION, 8'(lanes)}, "ID after hresetn");
     check_result(ids[3], 32'd0, "COMMIT 0 after hresetn");
     for (int n = 0; n < 4; n++)
       if (n != 2) ahb_expect(profile_address(n), 32'd0, "PROFILE after hresetn");
@@ -1669,10 +1691,14 @@
     end
   endtask
 
-  task automatic finish_run();
+  task automatic check_quiet();
     clk_cycles(300);
     if (desc_reports.size() != 0 || !only_cuttable_left() || !west_idle())
       fail($sformatf("traffic left at the end: %s", traffic_state()));
+  endtask
+
+  task automatic finish_run();
+    check_quiet();
     if (descriptors_checked == 0) fail("no descriptor was checked");
     $display("checked %0d descriptors and %0d vector beats, %0d vectors of %0d reports cut by flush",
              descriptors_checked, vector_beats_checked, vectors_cut, reports_cut);
@@ -1683,23 +1709,48 @@
     $finish;
   endtask
 
+  // Every test of a merged run after the first starts as the run does, with both resets asserted and the
+  // bench state as at time 0, and with its own seed.
+  task automatic restart();
+    check_quiet();
+    @(negedge clk);
+    rst_n = 1'b0;
+    hreset_pending = 4;
+    wait (hresetn === 1'b0);
+    west_beats.delete();
+    west_tags.delete();
+    west_gap_percent = 0;
+    dsc_ready_percent = 100;
+    vec_ready_percent = 100;
+    vec_hold_armed = 1'b0;
+    record_starts = 1'b0;
+    unmark_reports();
+    tally_reports = 0;
+    tally_vectors = 0;
+    tally_malformed = 0;
+    tally_framing = 0;
+    parity_expected = 0;
+  endtask
+
   // watchdog
   initial begin
     #300000;
     give_up($sformatf("watchdog at %0d clk cycles, %s", clk_edge, traffic_state()));
   end
 
-  int unsigned seed = 1;
-
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    west_random ^= seed * 32'h0101_0101;
-    east_random ^= seed * 32'h0001_0001;
-    test_random ^= seed * 32'h0100_0001;
-    $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);
+  // +test=NAME[,NAME...] runs the tests in turn, +seed=N[,N...] gives each its seed (the last one repeats)
+  function automatic void split_list(input string text, ref string items [$]);
+    int start = 0;
+    items.delete();
+    for (int index = 0; index <= text.len(); index++)
+      if (index == text.len() || text[index] == ",") begin
+        items.push_back(text.substr(start, index - 1));
+        start = index + 1;
+      end
+  endfunction
 
-    case (test_name)
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "omission": run_case("omission", 0);
       "dense": run_case("dense", 10);
@@ -1712,8 +1763,33 @@
       "reset_hclk": test_reset_hclk();
       "reset_both": test_reset_both();
       "flush": test_flush();
-      default: give_up($sformatf("unknown test %s", test_name));
+      "rounding": test_rounding();
+      default: give_up($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  initial begin
+    string test_list = "workload";
+    string seed_list = "1";
+    string names [$];
+    string seeds [$];
+    int unsigned seed;
+    void'($value$plusargs("test=%s", test_list));
+    void'($value$plusargs("seed=%s", seed_list));
+    split_list(test_list, names);
+    split_list(seed_list, seeds);
+
+    foreach (names[i]) begin
+      test_name = names[i];
+      seed = seeds[i < seeds.size() ? i : seeds.size() - 1].atoi();
+      if (i > 0) restart();
+      west_random = 32'h2545_F491 ^ (seed * 32'h0101_0101);
+      east_random = 32'h9E37_79B9 ^ (seed * 32'h0001_0001);
+      bus_random = 32'h3C6E_F372;
+      test_random = 32'h6A09_E667 ^ (seed * 32'h0100_0001);
+      $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);
+      run_test(test_name);
+    end
     finish_run();
   end
 
--- a/design.json
+++ b/design.json
@@ -47,10 +47,10 @@
       "+test=parity",
       "+test=profile",
       "+test=ahb",
-      "+test=reset_clk +seed=5",
-      "+test=reset_hclk +seed=7",
+      "+test=reset_clk,reset_hclk +seed=5,7",
       "+test=reset_both +seed=11",
-      "+test=flush +seed=13"
+      "+test=flush +seed=13",
+      "+test=rounding"
     ]
   },
   "spec": "doc/specification.rst",
