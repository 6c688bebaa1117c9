--- a/tb/jasmine_csid_tb.sv
+++ b/tb/jasmine_csid_tb.sv
@@ -209,7 +209,10 @@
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
@@ -1100,6 +1103,24 @@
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
@@ -1669,10 +1690,14 @@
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
@@ -1683,23 +1708,48 @@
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
@@ -1712,8 +1762,33 @@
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
