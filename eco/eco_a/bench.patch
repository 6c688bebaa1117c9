--- a/tb/jasmine_csid_tb.sv
+++ b/tb/jasmine_csid_tb.sv
@@ -1100,6 +1100,22 @@
     if (latency_count == 0) fail("no descriptor latency was measured");
   endtask
 
+  // one report of a case, alone on the ports
+  task automatic test_report(input string name, input int number);
+    int report;
+    load_case(0, name);
+    if (number >= case_reports[0]) give_up($sformatf("case %s has no report %0d", name, number));
+    report = report_index(0, number);
+    power_up();
+    configure_profiles(0);
+    send_report(report);
+    wait_for_drain(report_label(report));
+    if (vector_beats_checked != report_vector_beats[report])
+      fail($sformatf("%0d vector beats checked of %s, expected %0d", vector_beats_checked,
+                     report_label(report), report_vector_beats[report]));
+    check_counters(report_label(report));
+  endtask
+
   task automatic test_backpressure();
     int third;
     load_case(0, "mixed");
@@ -1712,6 +1728,10 @@
       "reset_hclk": test_reset_hclk();
       "reset_both": test_reset_both();
       "flush": test_flush();
+      "round_below": test_report("rounding", 0);
+      "round_tie": test_report("rounding", 1);
+      "round_above": test_report("rounding", 2);
+      "round_largest": test_report("rounding", 3);
       default: give_up($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/design.json
+++ b/design.json
@@ -50,7 +50,11 @@
       "+test=reset_clk +seed=5",
       "+test=reset_hclk +seed=7",
       "+test=reset_both +seed=11",
-      "+test=flush +seed=13"
+      "+test=flush +seed=13",
+      "+test=round_below",
+      "+test=round_tie",
+      "+test=round_above",
+      "+test=round_largest"
     ]
   },
   "spec": "doc/specification.rst",
