--- a/tb/jasmine_csid_tb.sv
+++ b/tb/jasmine_csid_tb.sv
@@ -19,6 +19,8 @@
   localparam logic [11:0] REG_FRAMING = 12'h01C;
   localparam logic [11:0] REG_PARITY = 12'h020;
   localparam logic [31:0] PROFILE_MASK = 32'h00FF_07FF;
+  localparam logic [31:0] CTRL_FLUSH = 32'd1;
+  localparam logic [31:0] CTRL_HOLD = 32'd4;
 
   // ports
   logic clk = 1'b0;
@@ -163,6 +165,8 @@
   int report_vector_beats [MAX_REPORTS*SLOTS];
   bit report_framing_error [MAX_REPORTS*SLOTS];
   bit expect_malformed [MAX_REPORTS*SLOTS];
+  bit expect_dropped [MAX_REPORTS*SLOTS];
+  bit dropping = 1'b0;
   int marked_reports [$];
 
   function automatic int report_index(input int slot, input int number);
@@ -255,6 +259,7 @@
       report_first_vector[report] = vector_base + vector_first;
       report_vector_beats[report] = vector_count;
       expect_malformed[report] = 1'b0;
+      expect_dropped[report] = 1'b0;
       if (number > 0) report_span_end[report - 1] = beat_base + first;
       report_span_end[report] = beat_end;
 
@@ -380,11 +385,12 @@
     if (tag < 0) return;
     tally_malformed += expect_malformed[tag] ? 1 : int'(descriptor_memory[tag][24]);
     tally_framing += report_framing_error[tag];
-    if (!expect_malformed[tag] && report_vector_beats[tag] > 0) begin
+    if (!expect_malformed[tag] && !expect_dropped[tag] && !dropping && report_vector_beats[tag] > 0) begin
       vec_reports.push_back(tag);
       vec_sequences.push_back(vec_sequence);
       vec_sequence++;
     end
+    expect_dropped[tag] = 1'b0;
   endfunction
 
   function automatic void check_descriptor();
@@ -797,9 +803,16 @@
     west_tags.push_back(tag);
   endtask
 
+  // A beat marked bad in the case is written with bad parity: the beats ahead of it go first, then INJECT.
   task automatic send_report(input int report);
-    for (int beat = report_span_start[report]; beat < report_span_end[report]; beat++)
+    for (int beat = report_span_start[report]; beat < report_span_end[report]; beat++) begin
+      if (beat_memory[beat][66]) begin
+        wait_west_idle("beats ahead of a bad word");
+        clk_cycles(4);
+        issue_inject();
+      end
       west_push(beat_memory[beat][65:0], beat == report_first_beat[report] ? report : -1);
+    end
   endtask
 
   task automatic send_reports(input int slot, input int first, input int count);
@@ -926,6 +939,47 @@
     issue_command(1);
   endtask
 
+  // parity hold
+  task automatic expect_hold_bit(input logic expected, input string what);
+    logic [31:0] value;
+    ahb_read(REG_CTRL, value);
+    if (value[2] !== expected)
+      fail($sformatf("%s: CTRL reads 0x%08h, expected the hold bit %b", what, value, expected));
+  endtask
+
+  task automatic wait_hold_bit(input string what);
+    logic [31:0] value;
+    int polls = 0;
+    do begin
+      ahb_read(REG_CTRL, value);
+      polls++;
+    end while (!value[2] && polls < 1000);
+    if (!value[2]) give_up($sformatf("%s: the hold bit never set, %s", what, traffic_state()));
+  endtask
+
+  // FLUSH and the clearing write in one write
+  task automatic release_hold(input string what);
+    logic [31:0] value;
+    int polls = 0;
+    expect_hold_bit(1'b1, {what, ", before the release"});
+    ahb_write(REG_CTRL, CTRL_FLUSH | CTRL_HOLD);
+    do begin
+      ahb_read(REG_CTRL, value);
+      polls++;
+    end while (value[0] && polls < 200);
+    if (value[0]) give_up("CTRL bit 0 never cleared");
+    if (value[2] !== 1'b0) fail($sformatf("%s: CTRL reads 0x%08h after the release", what, value));
+  endtask
+
+  task automatic check_parity_rise(input logic [31:0] previous, input int least, input string what);
+    logic [31:0] value;
+    settle();
+    ahb_read(REG_PARITY, value);
+    if (value < previous + least)
+      fail($sformatf("%s: PARITY went from %0d to %0d, expected a rise of %0d or more", what, previous, value, least));
+    parity_expected = int'(value);
+  endtask
+
   task automatic read_counters(output logic [31:0] values [5]);
     for (int n = 0; n < 5; n++) ahb_read(counter_address(n), values[n]);
   endtask
@@ -1116,6 +1170,244 @@
     check_counters(report_label(report));
   endtask
 
+  // parity hold, on the hold case: reports 0, 2, 4 and 6 have bad words that the walker reads, and each is
+  // followed by a clean report of the same profile; report 8 has a bad word that is never read, report 9 is long
+  task automatic start_hold_case();
+    load_case(0, "hold");
+    if (case_reports[0] < 10) give_up("case hold has fewer than ten reports");
+    power_up();
+    configure_profiles(0);
+  endtask
+
+  // the report's descriptor leaves, no vector does, and the hold bit sets
+  task automatic hold_on(input int number, input int least);
+    logic [31:0] previous;
+    int report;
+    report = report_index(0, number);
+    if (report_vector_beats[report] != 0 || descriptor_memory[report][31:25] == 7'd0)
+      give_up($sformatf("%s is not held in its case", report_label(report)));
+    ahb_read(REG_PARITY, previous);
+    send_report(report);
+    wait_hold_bit(report_label(report));
+    wait_for_drain(report_label(report));
+    check_parity_rise(previous, least, report_label(report));
+  endtask
+
+  // a report accepted while the walker is held gives its descriptor and no vector
+  task automatic held_behind(input int number);
+    int report;
+    report = report_index(0, number);
+    expect_dropped[report] = 1'b1;
+    send_report(report);
+    wait_for_drain(report_label(report));
+    clk_cycles(2000);
+  endtask
+
+  task automatic whole(input int number);
+    int report, checked;
+    report = report_index(0, number);
+    checked = vector_beats_checked;
+    send_report(report);
+    wait_for_drain(report_label(report));
+    if (vector_beats_checked - checked != report_vector_beats[report])
+      fail($sformatf("%0d vector beats of %s, expected %0d", vector_beats_checked - checked, report_label(report),
+                     report_vector_beats[report]));
+  endtask
+
+  task automatic finish_hold(input string what);
+    check_counters(what);
+    if (vectors_cut != 0) fail($sformatf("%s: %0d vectors cut by a flush", what, vectors_cut));
+  endtask
+
+  task automatic test_hold(input int held, input int least, input int behind, input int after);
+    start_hold_case();
+    hold_on(held, least);
+    held_behind(behind);
+    release_hold("held walker");
+    whole(after);
+    finish_hold("hold");
+  endtask
+
+  // the report right behind a held one is accepted before the hold and dropped by the releasing flush
+  task automatic test_hold_next();
+    logic [31:0] previous;
+    int held, behind;
+    start_hold_case();
+    held = report_index(0, 0);
+    behind = report_index(0, 1);
+    ahb_read(REG_PARITY, previous);
+    expect_dropped[behind] = 1'b1;
+    send_report(held);
+    send_report(behind);
+    wait_hold_bit(report_label(held));
+    wait_for_drain("report behind a held one");
+    clk_cycles(2000);
+    check_parity_rise(previous, 1, report_label(held));
+    release_hold("held walker");
+    whole(3);
+    whole(1);
+    finish_hold("report behind a held one");
+  endtask
+
+  // Behind a held walker the job queue fills and the input stops until the release.
+  task automatic test_hold_full();
+    int accepted, limit;
+    start_hold_case();
+    hold_on(0, 1);
+    dropping = 1'b1;
+    accepted = part1_accepted;
+    for (int n = 0; n < 12; n++) send_report(report_index(0, n % 2 == 0 ? 1 : 3));
+    limit = clk_edge + STALL_LIMIT;
+    while (clk_edge - last_activity_edge < 1000) begin
+      @(negedge clk);
+      if (clk_edge > limit) give_up($sformatf("the input never stopped behind a held walker, %s", traffic_state()));
+    end
+    if (!(pl_tvalid && pl_tready === 1'b0))
+      fail($sformatf("no beat waits behind a held walker, %s", traffic_state()));
+    $display("%0d reports accepted behind a held walker", part1_accepted - accepted);
+    if (part1_accepted - accepted > 8)
+      fail($sformatf("%0d reports accepted behind a held walker, more than the job queue holds", part1_accepted - accepted));
+    dropping = 1'b0;
+    accepted = part1_accepted;
+    release_hold("held walker with a full job queue");
+    wait_for_drain("reports after the release");
+    if (part1_accepted - accepted < 4)
+      fail($sformatf("%0d reports accepted after the release, expected 4 or more", part1_accepted - accepted));
+    finish_hold("full job queue behind a held walker");
+  endtask
+
+  // the walker holds while the east port is stopped, and the report walked before keeps all its vectors
+  task automatic test_hold_stall();
+    logic [31:0] previous;
+    int long_report, limit;
+    start_hold_case();
+    long_report = report_index(0, 9);
+    ahb_read(REG_PARITY, previous);
+    vec_ready_percent = 0;
+    send_report(long_report);
+    limit = clk_edge + STALL_LIMIT;
+    while (vec_tvalid !== 1'b1) begin
+      @(negedge clk);
+      if (clk_edge > limit) give_up($sformatf("no vector waits on vec_tready, %s", traffic_state()));
+    end
+    send_report(report_index(0, 0));
+    wait_hold_bit("bad word behind a stopped vector port");
+    if (vector_beats_checked != 0) fail("a vector beat moved while vec_tready was low");
+    vec_ready_percent = 100;
+    wait_for_drain("vectors after the east port restarts");
+    if (vector_beats_checked != report_vector_beats[long_report])
+      fail($sformatf("%0d vector beats of %s, expected %0d", vector_beats_checked, report_label(long_report),
+                     report_vector_beats[long_report]));
+    check_parity_rise(previous, 1, "bad word behind a stopped vector port");
+    release_hold("held walker");
+    whole(1);
+    finish_hold("hold while vec_tready is low");
+  endtask
+
+  // rst_n alone releases the walker and keeps the hold bit
+  task automatic test_hold_rst_n();
+    start_hold_case();
+    hold_on(0, 1);
+    pulse_rst_n(4);
+    watch_refresh("rst_n while held");
+    expect_hold_bit(1'b1, "after rst_n");
+    whole(1);
+    ahb_write(REG_CTRL, CTRL_HOLD);
+    expect_hold_bit(1'b0, "after the clearing write");
+    finish_hold("hold and rst_n");
+  endtask
+
+  function automatic void restart_tallies();
+    tally_reports = 0;
+    tally_vectors = 0;
+    tally_malformed = 0;
+    tally_framing = 0;
+    parity_expected = 0;
+  endfunction
+
+  // hresetn alone clears the hold bit and leaves the walker held until a flush
+  task automatic test_hold_hresetn();
+    start_hold_case();
+    hold_on(0, 1);
+    reset_hclk_domain(2);
+    restart_tallies();
+    expect_hold_bit(1'b0, "after hresetn");
+    wait_profiles_settled("after hresetn");
+    configure_profiles(0);
+    held_behind(1);
+    issue_flush();
+    whole(3);
+    finish_hold("hold and hresetn");
+  endtask
+
+  // the hold bit read, cleared and read again in the first cycles after hresetn
+  task automatic test_hold_first_cycle();
+    int ids [$];
+    int id;
+    start_hold_case();
+    hold_on(0, 1);
+    ahb_hold = 1'b1;
+    ids.push_back(ahb_push(1'b0, REG_CTRL, '0));
+    ids.push_back(ahb_push(1'b1, REG_CTRL, CTRL_HOLD));
+    ids.push_back(ahb_push(1'b0, REG_CTRL, '0));
+    reset_hclk_domain(2);
+    restart_tallies();
+    check_result(ids[0], 32'd0, "CTRL read in the first cycle after hresetn");
+    check_result(ids[2], 32'd0, "CTRL read after the clearing write that follows hresetn");
+    wait_profiles_settled("after hresetn");
+    configure_profiles(0);
+    issue_flush();
+    hold_on(2, 1);
+    void'(ahb_push(1'b1, REG_CTRL, CTRL_HOLD));
+    id = ahb_push(1'b0, REG_CTRL, '0);
+    check_result(id, 32'd0, "CTRL read right after the clearing write");
+    issue_flush();
+    whole(1);
+    finish_hold("hold bit after hresetn");
+  endtask
+
+  // a bad word past the decoded groups is never read: no hold, no count
+  task automatic test_hold_padding();
+    start_hold_case();
+    whole(8);
+    expect_hold_bit(1'b0, "after a bad word in the padding");
+    whole(1);
+    finish_hold("bad word in the padding");
+  endtask
+
+  // Each attempt puts one clearing write at a later hclk cycle after the bad word is sent, and reads PARITY in the
+  // cycle after it. A count seen by that read with the hold bit still set means that the set met the clear.
+  task automatic test_hold_set_clear();
+    logic [31:0] previous, counted, value;
+    int report, id, met;
+    start_hold_case();
+    report = report_index(0, 1);
+    met = 0;
+    for (int attempt = 0; attempt < 64 && met < 2; attempt++) begin
+      ahb_read(REG_PARITY, previous);
+      issue_inject();
+      expect_dropped[report] = 1'b1;
+      for (int n = 0; n < attempt / 2; n++) void'(ahb_push(1'b1, REG_CTRL, 32'd0));
+      void'(ahb_push(1'b1, REG_CTRL, CTRL_HOLD));
+      id = ahb_push(1'b0, REG_PARITY, '0);
+      send_report(report);
+      ahb_wait(id);
+      counted = ahb_result(id);
+      wait_for_drain(report_label(report));
+      check_parity_rise(previous, 1, report_label(report));
+      ahb_read(REG_CTRL, value);
+      if (counted == previous && !value[2])
+        fail($sformatf("attempt %0d: a set after the clearing write was lost", attempt));
+      if (counted != previous && value[2]) met++;
+      ahb_write(REG_CTRL, CTRL_FLUSH | CTRL_HOLD);
+      expect_hold_bit(1'b0, "after the release");
+    end
+    if (met == 0) fail("no attempt saw the set meet the clearing write");
+    $display("the set met the clearing write in %0d attempts", met);
+    whole(3);
+    finish_hold("set and clear in one cycle");
+  endtask
+
   task automatic test_backpressure();
     int third;
     load_case(0, "mixed");
@@ -1167,18 +1459,20 @@
     wait_for_drain("reports without injection");
     check_counters("without injection");
 
-    // one injected word a report
+    // one injected word a report, each report dropped and held until a flush
     for (int n = 0; n < 3; n++) begin
       report = reports_with_vectors(0, n);
       if (report < 0) break;
       ahb_read(REG_PARITY, previous);
       issue_inject();
+      expect_dropped[report] = 1'b1;
       send_report(report);
       wait_for_drain($sformatf("injected %s", report_label(report)));
       settle();
       ahb_read(REG_PARITY, after);
       if (after < previous + 1)
         fail($sformatf("PARITY went from %0d to %0d over %s with one injected word", previous, after, report_label(report)));
+      release_hold(report_label(report));
     end
 
     // injected low words in part-2 beats 0 and 1 of one report
@@ -1186,6 +1480,7 @@
     if (report < 0) give_up("case mixed has no report whose always-read part spans two part-2 beats");
     ahb_read(REG_PARITY, previous);
     issue_inject();
+    expect_dropped[report] = 1'b1;
     west_push(beat_memory[report_first_beat[report]][65:0], report);
     west_push(beat_memory[report_first_beat[report] + 1][65:0], -1);
     wait_west_idle("first part-2 beat");
@@ -1197,6 +1492,7 @@
     ahb_read(REG_PARITY, after);
     if (after < previous + 2)
       fail($sformatf("PARITY went from %0d to %0d over two injected words of %s", previous, after, report_label(report)));
+    release_hold(report_label(report));
 
     // no injection, no count
     parity_expected = int'(after);
@@ -1349,7 +1645,7 @@
     ahb_write(REG_CTRL, 32'd0);
     ahb_expect(REG_CTRL, 32'd0, "CTRL after writing 0");
     ahb_write(REG_CTRL, 32'hFFFF_FFFC);
-    ahb_expect(REG_CTRL, 32'd0, "CTRL after writing only unused bits");
+    ahb_expect(REG_CTRL, 32'd0, "CTRL after writing every bit but the commands");
     void'(ahb_push(1'b1, REG_CTRL, 32'd1));
     id = ahb_push(1'b0, REG_CTRL, '0);
     check_result(id, 32'd1, "CTRL right after FLUSH");
@@ -1379,7 +1675,11 @@
     configure_profiles(0);
     report = reports_with_vectors(0, 0);
     if (report < 0) give_up("case mixed has no report with vectors");
+    expect_dropped[report] = 1'b1;
     send_report(report);
+    wait_for_drain("report with the injected word");
+    wait_hold_bit("report with the injected word");
+    release_hold("report with the injected word");
     count = case_reports[0] < 5 ? case_reports[0] : 5;
     send_reports(0, 0, count);
     wait_for_drain("traffic for the counters");
@@ -1483,8 +1783,10 @@
     // rst_n after an odd number of flushes and injections
     repeat (3) issue_flush();
     issue_inject();
+    expect_dropped[first] = 1'b1;
     send_report(first);
     wait_for_drain("injected report before rst_n");
+    wait_hold_bit("injected report before rst_n");
     settle();
     read_counters(snapshot);
     if (snapshot[4] < 1) fail("PARITY stays 0 after an injected word");
@@ -1496,11 +1798,14 @@
     pulse_rst_n(4);
     watch_refresh("rst_n while idle");
     check_counters("after rst_n while idle");
+    expect_hold_bit(1'b1, "after rst_n while held");
     count = case_reports[0] < 4 ? case_reports[0] : 4;
     send_reports(0, 0, count);
     send_report(first);
     wait_for_drain("traffic after rst_n while idle");
     check_counters("traffic after rst_n while idle");
+    ahb_write(REG_CTRL, CTRL_HOLD);
+    expect_hold_bit(1'b0, "after the clearing write");
     for (int n = 0; n < 4; n++) ahb_write(profile_address(n), profile_memory[n]);
 
     // rst_n in mid-packet with a vector half sent and a descriptor waiting
@@ -1732,6 +2037,18 @@
       "round_tie": test_report("rounding", 1);
       "round_above": test_report("rounding", 2);
       "round_largest": test_report("rounding", 3);
+      "hold_first": test_hold(0, 1, 1, 3);
+      "hold_middle": test_hold(2, 1, 3, 1);
+      "hold_last": test_hold(4, 1, 5, 1);
+      "hold_pair": test_hold(6, 2, 7, 1);
+      "hold_next": test_hold_next();
+      "hold_full": test_hold_full();
+      "hold_stall": test_hold_stall();
+      "hold_rst_n": test_hold_rst_n();
+      "hold_hresetn": test_hold_hresetn();
+      "hold_first_cycle": test_hold_first_cycle();
+      "hold_padding": test_hold_padding();
+      "hold_set_clear": test_hold_set_clear();
       default: give_up($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/design.json
+++ b/design.json
@@ -54,7 +54,19 @@
       "+test=round_below",
       "+test=round_tie",
       "+test=round_above",
-      "+test=round_largest"
+      "+test=round_largest",
+      "+test=hold_first",
+      "+test=hold_middle",
+      "+test=hold_last",
+      "+test=hold_pair",
+      "+test=hold_next",
+      "+test=hold_full",
+      "+test=hold_stall",
+      "+test=hold_rst_n",
+      "+test=hold_hresetn",
+      "+test=hold_first_cycle",
+      "+test=hold_padding",
+      "+test=hold_set_clear"
     ]
   },
   "spec": "doc/specification.rst",
