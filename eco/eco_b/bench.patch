--- a/tb/jasmine_csid_tb.sv
+++ b/tb/jasmine_csid_tb.sv
@@ -19,6 +19,11 @@
   localparam logic [11:0] REG_FRAMING = 12'h01C;
   localparam logic [11:0] REG_PARITY = 12'h020;
   localparam logic [31:0] PROFILE_MASK = 32'h00FF_07FF;
+  localparam logic [31:0] CTRL_FLUSH = 32'd1;
+  localparam logic [31:0] CTRL_INJECT = 32'd2;
+  localparam logic [31:0] CTRL_CLEAR = 32'd4;
+  localparam int HOLD_BIT = 9;
+  localparam int HELD_BIT = 10;
 
   // ports
   logic clk = 1'b0;
@@ -163,6 +168,8 @@
   int report_vector_beats [MAX_REPORTS*SLOTS];
   bit report_framing_error [MAX_REPORTS*SLOTS];
   bit expect_malformed [MAX_REPORTS*SLOTS];
+  bit expect_dropped [MAX_REPORTS*SLOTS];
+  bit dropping = 1'b0;
   int marked_reports [$];
 
   function automatic int report_index(input int slot, input int number);
@@ -258,6 +265,7 @@
       report_first_vector[report] = vector_base + vector_first;
       report_vector_beats[report] = vector_count;
       expect_malformed[report] = 1'b0;
+      expect_dropped[report] = 1'b0;
       if (number > 0) report_span_end[report - 1] = beat_base + first;
       report_span_end[report] = beat_end;
 
@@ -383,11 +391,12 @@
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
@@ -800,9 +809,19 @@
     west_tags.push_back(tag);
   endtask
 
-  task automatic send_report(input int report);
-    for (int beat = report_span_start[report]; beat < report_span_end[report]; beat++)
+  // A beat marked bad in its case is written with bad parity: the beats ahead of it go first, then INJECT.
+  task automatic send_beats(input int report, input int first, input int last);
+    for (int beat = first; beat <= last; beat++) begin
+      if (beat_memory[beat][66]) begin
+        wait_west_idle("beats ahead of a bad word");
+        issue_inject();
+      end
       west_push(beat_memory[beat][65:0], beat == report_first_beat[report] ? report : -1);
+    end
+  endtask
+
+  task automatic send_report(input int report);
+    send_beats(report, report_span_start[report], report_span_end[report] - 1);
   endtask
 
   task automatic send_reports(input int slot, input int first, input int count);
@@ -929,6 +948,64 @@
     issue_command(1);
   endtask
 
+  // parity hold
+  task automatic expect_hold(input logic hold, input logic held, input string what);
+    logic [31:0] value;
+    ahb_read(REG_STATUS, value);
+    if (value[HOLD_BIT] !== hold || value[HELD_BIT] !== held)
+      fail($sformatf("%s: STATUS reads 0x%08h, expected HOLD %b and HELD %b", what, value, hold, held));
+  endtask
+
+  // The status transfer that counts the mismatch in PARITY starts one clk cycle after the hold flag is set and
+  // crosses through the same kind of synchronizer, so HOLD is set no later than PARITY rises. Each poll reads
+  // PARITY and STATUS in consecutive cycles.
+  task automatic watch_hold(input logic [31:0] previous, input string what);
+    logic [31:0] parity, status;
+    int parity_id, status_id;
+    for (int poll = 0; poll < 1000; poll++) begin
+      parity_id = ahb_push(1'b0, REG_PARITY, '0);
+      status_id = ahb_push(1'b0, REG_STATUS, '0);
+      ahb_wait(status_id);
+      parity = ahb_result(parity_id);
+      status = ahb_result(status_id);
+      if (status[HOLD_BIT]) return;
+      if (parity > previous) begin
+        fail($sformatf("%s: PARITY went from %0d to %0d and HOLD reads 0 in the next cycle", what, previous, parity));
+        return;
+      end
+    end
+    give_up($sformatf("%s: HOLD never set, %s", what, traffic_state()));
+  endtask
+
+  // The flush ends the hold in the clk domain before its acknowledge returns, and the hold level needs no more
+  // hclk edges to fall than the acknowledge needs to arrive, so HELD reads 0 once CTRL shows FLUSH taken.
+  task automatic release_hold(input logic [31:0] command, input string what);
+    logic [31:0] value;
+    int polls = 0;
+    ahb_write(REG_CTRL, command);
+    cut_limit = vec_sequence - 1;
+    do begin
+      ahb_read(REG_CTRL, value);
+      polls++;
+    end while (value[0] && polls < 200);
+    if (value[0]) give_up($sformatf("%s: CTRL bit 0 never cleared", what));
+    ahb_read(REG_STATUS, value);
+    if (value[HELD_BIT] !== 1'b0)
+      fail($sformatf("%s: STATUS reads 0x%08h once FLUSH is taken, HELD still set", what, value));
+    if (command[2] && value[HOLD_BIT] !== 1'b0)
+      fail($sformatf("%s: STATUS reads 0x%08h after the clearing write", what, value));
+  endtask
+
+  task automatic wait_command_taken(input int bit_number, input string what);
+    logic [31:0] value;
+    int polls = 0;
+    do begin
+      ahb_read(REG_CTRL, value);
+      polls++;
+    end while (value[bit_number] && polls < 200);
+    if (value[bit_number]) give_up($sformatf("%s: CTRL bit %0d never cleared", what, bit_number));
+  endtask
+
   task automatic read_counters(output logic [31:0] values [5]);
     for (int n = 0; n < 5; n++) ahb_read(counter_address(n), values[n]);
   endtask
@@ -1121,6 +1198,554 @@
     end
   endtask
 
+  // parity hold, on the hold case: reports 0, 2, 4 and 6 have bad words that the walker reads, each followed by
+  // a clean report of the same profile; report 8 has a bad word that is never read, report 9 is long, and every
+  // part-2 beat of report 10 is bad
+  task automatic start_hold_case();
+    load_case(0, "hold");
+    if (case_reports[0] < 11) give_up("case hold has fewer than eleven reports");
+    power_up();
+    configure_profiles(0);
+  endtask
+
+  task automatic check_held_in_case(input int report);
+    if (report_vector_beats[report] != 0 || descriptor_memory[report][31:25] == 7'd0)
+      give_up($sformatf("%s is not held in its case", report_label(report)));
+  endtask
+
+  // the report's descriptor leaves, none of its vectors does, and HOLD and HELD set
+  task automatic hold_on(input int number, input int least);
+    logic [31:0] previous, value;
+    int report;
+    report = report_index(0, number);
+    check_held_in_case(report);
+    settle();
+    ahb_read(REG_PARITY, previous);
+    send_report(report);
+    watch_hold(previous, report_label(report));
+    wait_for_drain(report_label(report));
+    settle();
+    ahb_read(REG_PARITY, value);
+    if (value < previous + least)
+      fail($sformatf("%s: PARITY went from %0d to %0d, expected a rise of %0d or more", report_label(report),
+                     previous, value, least));
+    parity_expected = int'(value);
+    expect_hold(1'b1, 1'b1, report_label(report));
+  endtask
+
+  // a report accepted while the walker is held gives its descriptor and no vector
+  task automatic held_behind(input int number);
+    int report;
+    report = report_index(0, number);
+    expect_dropped[report] = 1'b1;
+    send_report(report);
+    wait_for_drain(report_label(report));
+    clk_cycles(600);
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
+  task automatic finish_hold(input int cut_before, input string what);
+    check_counters(what);
+    if (vectors_cut != cut_before) fail($sformatf("%s: %0d vectors cut by a flush", what, vectors_cut - cut_before));
+  endtask
+
+  task automatic test_hold(input int held, input int least, input int behind, input int after);
+    logic [31:0] value;
+    int cut_before;
+    start_hold_case();
+    cut_before = vectors_cut;
+    hold_on(held, least);
+
+    // CTRL bit 2 reads 0, so a read-modify-write that issues INJECT leaves HOLD set
+    ahb_read(REG_CTRL, value);
+    if (value !== 32'd0) fail($sformatf("CTRL reads 0x%08h while HOLD is set", value));
+    ahb_write(REG_CTRL, value | CTRL_INJECT);
+    wait_command_taken(1, "INJECT while held");
+    expect_hold(1'b1, 1'b1, "after a read-modify-write of CTRL that issues INJECT");
+
+    held_behind(behind);
+    release_hold(CTRL_FLUSH | CTRL_CLEAR, "held walker");
+    whole(after);
+    finish_hold(cut_before, "hold");
+  endtask
+
+  // the report right behind a held one is accepted before the hold and dropped by the releasing flush
+  task automatic test_hold_next();
+    logic [31:0] previous;
+    int held, behind, cut_before;
+    start_hold_case();
+    cut_before = vectors_cut;
+    held = report_index(0, 0);
+    behind = report_index(0, 1);
+    ahb_read(REG_PARITY, previous);
+    expect_dropped[behind] = 1'b1;
+    send_report(held);
+    send_report(behind);
+    watch_hold(previous, report_label(held));
+    wait_for_drain("report behind a held one");
+    clk_cycles(600);
+    settle();
+    ahb_read(REG_PARITY, previous);
+    parity_expected = int'(previous);
+    release_hold(CTRL_FLUSH | CTRL_CLEAR, "held walker");
+    whole(3);
+    whole(1);
+    finish_hold(cut_before, "report behind a held one");
+  endtask
+
+  // Every part-2 beat is bad, so the reads still under way when the hold starts are counted too.
+  task automatic test_hold_late();
+    int cut_before;
+    start_hold_case();
+    cut_before = vectors_cut;
+    hold_on(10, 2);
+    release_hold(CTRL_FLUSH | CTRL_CLEAR, "held walker");
+    whole(1);
+    finish_hold(cut_before, "reads under way at the hold");
+  endtask
+
+  // a bad word past the decoded groups is never read: no hold, no count
+  task automatic test_hold_padding();
+    start_hold_case();
+    whole(8);
+    expect_hold(1'b0, 1'b0, "after a bad word in the padding");
+    whole(1);
+    finish_hold(vectors_cut, "bad word in the padding");
+  endtask
+
+  // Behind a held walker the job queue fills and the input stops until the release.
+  task automatic test_hold_full();
+    int accepted, limit, cut_before;
+    start_hold_case();
+    cut_before = vectors_cut;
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
+      fail($sformatf("%0d reports accepted behind a held walker, more than the job queue holds",
+                     part1_accepted - accepted));
+    dropping = 1'b0;
+    accepted = part1_accepted;
+    release_hold(CTRL_FLUSH | CTRL_CLEAR, "held walker with a full job queue");
+    wait_for_drain("reports after the release");
+    if (part1_accepted - accepted < 4)
+      fail($sformatf("%0d reports accepted after the release, expected 4 or more", part1_accepted - accepted));
+    finish_hold(cut_before, "full job queue behind a held walker");
+  endtask
+
+  // The walker holds while the east port is stopped. Software waits for VECTORS to stop rising after the port
+  // restarts and then flushes, and the report walked before the held one keeps all its vectors.
+  task automatic test_hold_stall();
+    logic [31:0] previous, value, vectors, last;
+    int long_report, limit, checked, cut_before, still;
+    start_hold_case();
+    cut_before = vectors_cut;
+    long_report = report_index(0, 9);
+    ahb_read(REG_PARITY, previous);
+    checked = vector_beats_checked;
+    vec_ready_percent = 0;
+    send_report(long_report);
+    limit = clk_edge + STALL_LIMIT;
+    while (vec_tvalid !== 1'b1) begin
+      @(negedge clk);
+      if (clk_edge > limit) give_up($sformatf("no vector waits on vec_tready, %s", traffic_state()));
+    end
+    send_report(report_index(0, 0));
+    watch_hold(previous, "bad word behind a stopped vector port");
+    if (vector_beats_checked != checked) fail("a vector beat moved while vec_tready was low");
+    vec_ready_percent = 100;
+
+    ahb_read(REG_VECTORS, last);
+    still = 0;
+    while (still < 3) begin
+      hclk_cycles(100);
+      ahb_read(REG_VECTORS, vectors);
+      still = (vectors == last) ? still + 1 : 0;
+      last = vectors;
+    end
+    release_hold(CTRL_FLUSH | CTRL_CLEAR, "held walker behind a stopped vector port");
+    wait_for_drain("vectors after the east port restarts");
+    if (vector_beats_checked - checked != report_vector_beats[long_report])
+      fail($sformatf("%0d vector beats of %s, expected %0d", vector_beats_checked - checked,
+                     report_label(long_report), report_vector_beats[long_report]));
+    settle();
+    ahb_read(REG_PARITY, value);
+    if (value < previous + 1) fail("PARITY did not rise for the report held behind a stopped vector port");
+    parity_expected = int'(value);
+    whole(1);
+    finish_hold(cut_before, "hold while vec_tready is low");
+  endtask
+
+  // rst_n alone ends the hold, the refresh request clears HOLD, and reports are walked again without a flush
+  task automatic test_hold_rst_n();
+    logic [31:0] value;
+    bit refresh_seen = 1'b0;
+    int polls = 0;
+    start_hold_case();
+    hold_on(0, 1);
+    pulse_rst_n(4);
+    do begin
+      ahb_read(REG_STATUS, value);
+      if (refresh_seen && value[HOLD_BIT]) fail($sformatf("STATUS reads 0x%08h after the refresh request", value));
+      refresh_seen |= value[8];
+      polls++;
+    end while ((!refresh_seen || value[8:4] != 0) && polls < 400);
+    if (!refresh_seen) fail("STATUS never showed the refresh request after rst_n");
+    expect_hold(1'b0, 1'b0, "after rst_n while held");
+    whole(1);
+    whole(3);
+    finish_hold(vectors_cut, "hold and rst_n");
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
+  // hresetn alone keeps the walker held, and HOLD is set again after it
+  task automatic test_hold_hresetn();
+    int cut_before;
+    start_hold_case();
+    cut_before = vectors_cut;
+    hold_on(0, 1);
+    reset_hclk_domain(2);
+    restart_tallies();
+    expect_hold(1'b1, 1'b1, "after hresetn while held");
+    wait_profiles_settled("after hresetn");
+    configure_profiles(0);
+    held_behind(1);
+    release_hold(CTRL_FLUSH | CTRL_CLEAR, "held walker after hresetn");
+    whole(3);
+    finish_hold(cut_before, "hold and hresetn");
+  endtask
+
+  task automatic check_hold_bits(input int id, input logic hold, input logic held, input string what);
+    ahb_wait(id);
+    if (ahb_result(id)[HOLD_BIT] !== hold || ahb_result(id)[HELD_BIT] !== held)
+      fail($sformatf("%s: STATUS reads 0x%08h, expected HOLD %b and HELD %b", what, ahb_result(id), hold, held));
+  endtask
+
+  // STATUS read and HOLD cleared in the first cycles after hresetn
+  task automatic test_hold_first_cycle();
+    int ids [$];
+    start_hold_case();
+    hold_on(2, 1);
+
+    ahb_hold = 1'b1;
+    ids.push_back(ahb_push(1'b0, REG_STATUS, '0));
+    ids.push_back(ahb_push(1'b1, REG_CTRL, CTRL_CLEAR));
+    ids.push_back(ahb_push(1'b0, REG_STATUS, '0));
+    ids.push_back(ahb_push(1'b0, REG_CTRL, '0));
+    reset_hclk_domain(2);
+    restart_tallies();
+    check_hold_bits(ids[0], 1'b1, 1'b1, "STATUS read in the first cycle after hresetn while held");
+    check_hold_bits(ids[2], 1'b0, 1'b1, "STATUS read after a clearing write in the second cycle after hresetn");
+    check_result(ids[3], 32'd0, "CTRL read in the fourth cycle after hresetn");
+    ids.delete();
+
+    ahb_hold = 1'b1;
+    ids.push_back(ahb_push(1'b1, REG_CTRL, CTRL_CLEAR));
+    ids.push_back(ahb_push(1'b0, REG_STATUS, '0));
+    reset_hclk_domain(2);
+    check_hold_bits(ids[1], 1'b0, 1'b1, "STATUS read after a clearing write in the first cycle after hresetn");
+    settle();
+    expect_hold(1'b0, 1'b1, "a while after the clearing write");
+
+    wait_profiles_settled("after hresetn");
+    configure_profiles(0);
+    release_hold(CTRL_FLUSH, "held walker after two hresetn");
+    expect_hold(1'b0, 1'b0, "after the release");
+    whole(1);
+    finish_hold(vectors_cut, "STATUS and CTRL in the first cycles after hresetn");
+  endtask
+
+  // both resets end the hold and clear HOLD
+  task automatic test_hold_both();
+    start_hold_case();
+    hold_on(4, 1);
+    reset_both();
+    wait_profiles_settled("both resets while held");
+    expect_hold(1'b0, 1'b0, "after both resets while held");
+    configure_profiles(0);
+    whole(5);
+    finish_hold(vectors_cut, "hold and both resets");
+  endtask
+
+  // A scenario started on a clk edge where both clocks have the same phase as at time 0 sees the same crossings
+  // every time. At 0.888 ns that is every 250 clk cycles (222 ns).
+  int align_cycles = 0;
+
+  task automatic align_clocks();
+    if (align_cycles == 0) begin
+      align_cycles = 1;
+      while (align_cycles < 100000 && longint'(align_cycles * period_ns * 1000.0) % 2000 != 0) align_cycles++;
+    end
+    do @(negedge clk); while (clk_edge % align_cycles != 0);
+  endtask
+
+  // all but the last beat of a report, each bad one after INJECT, then INJECT again if the last beat is bad
+  task automatic stage_report(input int report);
+    int last = report_span_end[report] - 1;
+    send_beats(report, report_span_start[report], last - 1);
+    wait_west_idle("staged report");
+    if (beat_memory[last][66]) issue_inject();
+  endtask
+
+  // The last beat of a staged report goes shift clk cycles after the clocks align, and reads of one register
+  // follow one a cycle from a fixed hclk edge, then the write, if any, and one PARITY read.
+  localparam int TRIAL_START_HCLK = 0;
+  localparam int TRIAL_READS = 40;
+
+  task automatic aligned_trial(input int report, input int shift, input logic [11:0] address, input int count,
+                               input bit with_release, output logic [31:0] values [TRIAL_READS],
+                               output logic [31:0] parity);
+    int ids [TRIAL_READS];
+    int last, parity_id;
+    last = report_span_end[report] - 1;
+    stage_report(report);
+    align_clocks();
+    fork
+      begin
+        clk_cycles(shift);
+        west_push(beat_memory[last][65:0], -1);
+      end
+      begin
+        hclk_cycles(TRIAL_START_HCLK);
+        for (int n = 0; n < count; n++) ids[n] = ahb_push(1'b0, address, '0);
+        if (with_release) void'(ahb_push(1'b1, REG_CTRL, CTRL_FLUSH | CTRL_CLEAR));
+        parity_id = ahb_push(1'b0, REG_PARITY, '0);
+      end
+    join
+    ahb_wait(parity_id);
+    for (int n = 0; n < TRIAL_READS; n++) values[n] = n < count ? ahb_result(ids[n]) : 'x;
+    parity = ahb_result(parity_id);
+    if (with_release) cut_limit = vec_sequence - 1;
+    wait_for_drain(report_label(report));
+  endtask
+
+  function automatic int first_set(input logic [31:0] values [TRIAL_READS], input int bit_number);
+    for (int n = 0; n < TRIAL_READS; n++)
+      if (values[n][bit_number] === 1'b1) return n;
+    return -1;
+  endfunction
+
+  function automatic int first_above(input logic [31:0] values [TRIAL_READS], input logic [31:0] previous);
+    for (int n = 0; n < TRIAL_READS; n++)
+      if (values[n] > previous) return n;
+    return -1;
+  endfunction
+
+  task automatic next_trial();
+    logic [31:0] value;
+    settle();
+    ahb_read(REG_PARITY, value);
+    parity_expected = int'(value);
+  endtask
+
+  // HOLD rises one hclk edge after HELD and no later than PARITY, whose status transfer starts one clk cycle after
+  // the hold flag and crosses through the same two-stage synchronizer. Two trials on the same phase read STATUS
+  // and PARITY in every cycle, and the last beat moves one clk cycle in each of three phases.
+  task automatic test_hold_bound();
+    logic [31:0] status [TRIAL_READS];
+    logic [31:0] parity [TRIAL_READS];
+    logic [31:0] previous, unused;
+    int report, held_at, hold_at, parity_at, cut_before;
+    start_hold_case();
+    cut_before = vectors_cut;
+    report = report_index(0, 0);
+    check_held_in_case(report);
+    for (int shift = 0; shift < 3; shift++) begin
+      next_trial();
+      aligned_trial(report, shift, REG_STATUS, TRIAL_READS, 1'b0, status, unused);
+      held_at = first_set(status, HELD_BIT);
+      hold_at = first_set(status, HOLD_BIT);
+      release_hold(CTRL_FLUSH | CTRL_CLEAR, "HOLD bound, STATUS trial");
+
+      next_trial();
+      previous = parity_expected;
+      aligned_trial(report, shift, REG_PARITY, TRIAL_READS, 1'b0, parity, unused);
+      parity_at = first_above(parity, previous);
+      release_hold(CTRL_FLUSH | CTRL_CLEAR, "HOLD bound, PARITY trial");
+
+      $display("bound, shift %0d: HELD in read %0d, HOLD in read %0d, PARITY in read %0d", shift, held_at, hold_at,
+               parity_at);
+      if (held_at < 0 || hold_at < 0 || parity_at < 0)
+        fail($sformatf("shift %0d: HELD, HOLD or PARITY did not rise within %0d reads", shift, TRIAL_READS));
+      else if (hold_at != held_at + 1)
+        fail($sformatf("shift %0d: HOLD rose %0d hclk edges after HELD, expected 1", shift, hold_at - held_at));
+      else if (hold_at > parity_at)
+        fail($sformatf("shift %0d: HOLD rose %0d hclk edges after PARITY counted the mismatch", shift,
+                       hold_at - parity_at));
+    end
+    next_trial();
+    whole(1);
+    finish_hold(cut_before, "HOLD bound");
+  endtask
+
+  // Two bad words read in consecutive cycles cross in two status transfers. The release is written in the cycle
+  // after the read that first shows HOLD, which is between the transfers, and HOLD must stay clear once the
+  // second transfer has arrived.
+  task automatic test_hold_transfers();
+    logic [31:0] status [TRIAL_READS];
+    logic [31:0] previous, value, parity;
+    int report, hold_at, cut_before;
+    start_hold_case();
+    cut_before = vectors_cut;
+    report = report_index(0, 6);
+    check_held_in_case(report);
+
+    next_trial();
+    aligned_trial(report, 0, REG_STATUS, TRIAL_READS, 1'b0, status, parity);
+    hold_at = first_set(status, HOLD_BIT);
+    if (hold_at < 0) give_up($sformatf("HOLD did not rise within %0d reads", TRIAL_READS));
+    release_hold(CTRL_FLUSH | CTRL_CLEAR, "release between two transfers, first trial");
+
+    next_trial();
+    previous = parity_expected;
+    aligned_trial(report, 0, REG_STATUS, hold_at + 1, 1'b1, status, parity);
+    if (!status[hold_at][HOLD_BIT]) fail("the second trial does not repeat the first");
+    if (parity != previous + 1)
+      fail($sformatf("PARITY reads %0d right after the release, expected %0d: the release is not between the transfers",
+                     parity - previous, 1));
+    wait_command_taken(0, "release between two transfers");
+    settle();
+    ahb_read(REG_PARITY, value);
+    if (value < previous + 2) fail($sformatf("PARITY went from %0d to %0d, expected a rise of 2 or more", previous, value));
+    parity_expected = int'(value);
+    expect_hold(1'b0, 1'b0, "after the second transfer");
+    whole(1);
+    finish_hold(cut_before, "release between two transfers");
+  endtask
+
+  // The flush arrives at one fixed point while the last beat of report 10 moves one clk cycle later in each
+  // step, so the flush meets the held report's reads at every offset once. Only a flush in the cycle of the
+  // first mismatch may leave the walker held, and a flush during the last reads of the report must not.
+  localparam int SCAN_STEPS = 12;
+  localparam int SCAN_FLUSH_HCLK = 2;
+
+  task automatic test_hold_flush_scan();
+    logic [31:0] value, previous;
+    int report, last, held_after, cut_before;
+    bit hold_seen [SCAN_STEPS];
+    start_hold_case();
+    cut_before = vectors_cut;
+    report = report_index(0, 10);
+    check_held_in_case(report);
+    last = report_span_end[report] - 1;
+    held_after = 0;
+
+    for (int step = 0; step < SCAN_STEPS; step++) begin
+      settle();
+      ahb_read(REG_PARITY, previous);
+      stage_report(report);
+      align_clocks();
+      fork
+        begin
+          clk_cycles(step);
+          west_push(beat_memory[last][65:0], -1);
+        end
+        begin
+          hclk_cycles(SCAN_FLUSH_HCLK);
+          void'(ahb_push(1'b1, REG_CTRL, CTRL_FLUSH));
+        end
+      join
+      cut_limit = vec_sequence - 1;
+      wait_command_taken(0, "flush of the scan");
+      wait_for_drain(report_label(report));
+      settle();
+      ahb_read(REG_STATUS, value);
+      hold_seen[step] = value[HOLD_BIT];
+      if (value[HELD_BIT]) begin
+        held_after++;
+        $display("scan step %0d: the walker is held after the flush", step);
+        release_hold(CTRL_FLUSH, "walker held after the flush of the scan");
+      end
+      ahb_write(REG_CTRL, CTRL_CLEAR);
+      settle();
+      ahb_read(REG_PARITY, value);
+      parity_expected = int'(value);
+      $display("scan step %0d: HOLD %0d, PARITY rose by %0d", step, hold_seen[step], value - previous);
+    end
+
+    if (held_after != 1)
+      fail($sformatf("the walker was held after the flush in %0d steps of the scan, expected exactly one", held_after));
+    if (!hold_seen[0]) fail("the first step of the scan did not hold the walker before the flush");
+    if (hold_seen[SCAN_STEPS - 1]) fail("the last step of the scan held the walker, the flush came too late");
+    whole(1);
+    finish_hold(cut_before, "flush during the last reads of a held report");
+  endtask
+
+  // Each step writes the clearing write one hclk cycle later than the last, with a STATUS read in the cycles just
+  // before and after it. HELD at 0 in the read before means that HOLD is set in the cycle of the write or later,
+  // so HOLD must read 1 in the end. HOLD at 1 right after the write then means the set met the clear and won.
+  localparam int MEET_STEPS = 5;
+  localparam int MEET_FIRST_HCLK = 4;
+
+  task automatic test_hold_set_clear();
+    logic [31:0] earlier, later, value;
+    int report, last, met, earlier_id, later_id, cut_before;
+    start_hold_case();
+    cut_before = vectors_cut;
+    report = report_index(0, 4);
+    check_held_in_case(report);
+    last = report_span_end[report] - 1;
+    met = 0;
+
+    for (int step = 0; step < MEET_STEPS; step++) begin
+      settle();
+      stage_report(report);
+      align_clocks();
+      fork
+        west_push(beat_memory[last][65:0], -1);
+        begin
+          hclk_cycles(MEET_FIRST_HCLK + step);
+          earlier_id = ahb_push(1'b0, REG_STATUS, '0);
+          void'(ahb_push(1'b1, REG_CTRL, CTRL_CLEAR));
+          later_id = ahb_push(1'b0, REG_STATUS, '0);
+        end
+      join
+      ahb_wait(later_id);
+      earlier = ahb_result(earlier_id);
+      later = ahb_result(later_id);
+      wait_for_drain(report_label(report));
+      settle();
+      ahb_read(REG_STATUS, value);
+      $display("meet step %0d: HELD %0d before the clearing write, HOLD %0d right after it and %0d in the end", step,
+               earlier[HELD_BIT], later[HOLD_BIT], value[HOLD_BIT]);
+      if (!earlier[HELD_BIT] && !value[HOLD_BIT])
+        fail($sformatf("step %0d: HOLD set in the cycle of the clearing write or later was lost", step));
+      if (!earlier[HELD_BIT] && later[HOLD_BIT]) met++;
+      ahb_read(REG_PARITY, value);
+      parity_expected = int'(value);
+      release_hold(CTRL_FLUSH | CTRL_CLEAR, "set and clear");
+    end
+    if (met == 0) fail("no step met the set with the clearing write");
+    whole(5);
+    finish_hold(cut_before, "set and clear in one hclk cycle");
+  endtask
+
   task automatic test_backpressure();
     int third;
     load_case(0, "mixed");
@@ -1178,12 +1803,15 @@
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
+      expect_hold(1'b1, 1'b1, $sformatf("injected %s", report_label(report)));
+      release_hold(CTRL_FLUSH | CTRL_CLEAR, $sformatf("injected %s", report_label(report)));
     end
 
     // injected low words in part-2 beats 0 and 1 of one report
@@ -1191,6 +1819,7 @@
     if (report < 0) give_up("case mixed has no report whose always-read part spans two part-2 beats");
     ahb_read(REG_PARITY, previous);
     issue_inject();
+    expect_dropped[report] = 1'b1;
     west_push(beat_memory[report_first_beat[report]][65:0], report);
     west_push(beat_memory[report_first_beat[report] + 1][65:0], -1);
     wait_west_idle("first part-2 beat");
@@ -1202,6 +1831,7 @@
     ahb_read(REG_PARITY, after);
     if (after < previous + 2)
       fail($sformatf("PARITY went from %0d to %0d over two injected words of %s", previous, after, report_label(report)));
+    release_hold(CTRL_FLUSH | CTRL_CLEAR, $sformatf("two injected words in %s", report_label(report)));
 
     // no injection, no count
     parity_expected = int'(after);
@@ -1354,7 +1984,8 @@
     ahb_write(REG_CTRL, 32'd0);
     ahb_expect(REG_CTRL, 32'd0, "CTRL after writing 0");
     ahb_write(REG_CTRL, 32'hFFFF_FFFC);
-    ahb_expect(REG_CTRL, 32'd0, "CTRL after writing only unused bits");
+    ahb_expect(REG_CTRL, 32'd0, "CTRL after writing every bit but the commands");
+    ahb_expect(REG_STATUS, 32'd0, "STATUS after a clearing write with no hold");
     void'(ahb_push(1'b1, REG_CTRL, 32'd1));
     id = ahb_push(1'b0, REG_CTRL, '0);
     check_result(id, 32'd1, "CTRL right after FLUSH");
@@ -1384,7 +2015,12 @@
     configure_profiles(0);
     report = reports_with_vectors(0, 0);
     if (report < 0) give_up("case mixed has no report with vectors");
+    expect_dropped[report] = 1'b1;
     send_report(report);
+    watch_hold(32'd0, "report with the injected word");
+    ahb_expect(REG_CTRL, 32'd0, "CTRL while HOLD is set");
+    wait_for_drain("report with the injected word");
+    release_hold(CTRL_FLUSH | CTRL_CLEAR, "report with the injected word");
     count = case_reports[0] < 5 ? case_reports[0] : 5;
     send_reports(0, 0, count);
     wait_for_drain("traffic for the counters");
@@ -1488,9 +2124,11 @@
     // rst_n after an odd number of flushes and injections
     repeat (3) issue_flush();
     issue_inject();
+    expect_dropped[first] = 1'b1;
     send_report(first);
     wait_for_drain("injected report before rst_n");
     settle();
+    expect_hold(1'b1, 1'b1, "injected report before rst_n");
     read_counters(snapshot);
     if (snapshot[4] < 1) fail("PARITY stays 0 after an injected word");
     parity_expected = int'(snapshot[4]);
@@ -1500,6 +2138,7 @@
     for (int n = 0; n < 4; n++) ahb_write(profile_address(n), profile_memory[n] ^ 32'h0000_0011);
     pulse_rst_n(4);
     watch_refresh("rst_n while idle");
+    expect_hold(1'b0, 1'b0, "after rst_n while held");
     check_counters("after rst_n while idle");
     count = case_reports[0] < 4 ? case_reports[0] : 4;
     send_reports(0, 0, count);
@@ -1724,6 +2363,7 @@
     vec_hold_armed = 1'b0;
     record_starts = 1'b0;
     unmark_reports();
+    dropping = 1'b0;
     tally_reports = 0;
     tally_vectors = 0;
     tally_malformed = 0;
@@ -1763,6 +2403,23 @@
       "reset_both": test_reset_both();
       "flush": test_flush();
       "rounding": test_rounding();
+      "hold_first": test_hold(0, 1, 1, 3);
+      "hold_middle": test_hold(2, 1, 3, 1);
+      "hold_last": test_hold(4, 1, 5, 1);
+      "hold_pair": test_hold(6, 2, 7, 1);
+      "hold_next": test_hold_next();
+      "hold_late": test_hold_late();
+      "hold_padding": test_hold_padding();
+      "hold_full": test_hold_full();
+      "hold_stall": test_hold_stall();
+      "hold_transfers": test_hold_transfers();
+      "hold_bound": test_hold_bound();
+      "hold_rst_n": test_hold_rst_n();
+      "hold_hresetn": test_hold_hresetn();
+      "hold_first_cycle": test_hold_first_cycle();
+      "hold_both": test_hold_both();
+      "hold_flush_scan": test_hold_flush_scan();
+      "hold_set_clear": test_hold_set_clear();
       default: give_up($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/design.json
+++ b/design.json
@@ -40,9 +40,7 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=omission",
-      "+test=dense",
-      "+test=framing",
+      "+test=omission,dense,framing",
       "+test=backpressure +seed=3",
       "+test=parity",
       "+test=profile",
@@ -50,7 +48,9 @@
       "+test=reset_clk,reset_hclk +seed=5,7",
       "+test=reset_both +seed=11",
       "+test=flush +seed=13",
-      "+test=rounding"
+      "+test=rounding",
+      "+test=hold_first,hold_middle,hold_last,hold_pair,hold_next,hold_late,hold_padding,hold_full,hold_stall",
+      "+test=hold_bound,hold_transfers,hold_rst_n,hold_hresetn,hold_first_cycle,hold_both,hold_flush_scan,hold_set_clear"
     ]
   },
   "spec": "doc/specification.rst",
