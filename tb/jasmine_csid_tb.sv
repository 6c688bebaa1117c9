`timescale 1ns/1ps

module jasmine_csid_tb #(parameter int LANES = 4);

  localparam int SLOTS = 2;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_REPORTS = 2048;
  localparam int MAX_VECTOR_BEATS = 16384;
  localparam int RESULTS = 1024;
  localparam int STALL_LIMIT = 4000;
  localparam int SETTLE_HCLK = 50;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_REPORTS = 12'h010;
  localparam logic [11:0] REG_VECTORS = 12'h014;
  localparam logic [11:0] REG_MALFORMED = 12'h018;
  localparam logic [11:0] REG_FRAMING = 12'h01C;
  localparam logic [11:0] REG_PARITY = 12'h020;
  localparam logic [31:0] PROFILE_MASK = 32'h00FF_07FF;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic pl_tvalid = 1'b0;
  wire pl_tready;
  logic [63:0] pl_tdata = '0;
  logic pl_tuser = 1'b0;
  logic pl_tlast = 1'b0;

  wire dsc_tvalid;
  logic dsc_tready = 1'b1;
  wire [31:0] dsc_tdata;

  wire vec_tvalid;
  logic vec_tready = 1'b1;
  wire [255:0] vec_tdata;
  wire vec_tlast;
  wire [15:0] vec_tuser;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Only WHITE_BOX builds (scripts/bench_lanes.sh) set the lane count and watch the walker, because the sign-off's
  // bench may neither set the design's parameters nor reach inside the design.
`ifdef WHITE_BOX
  jasmine_csid #(.LANES(LANES)) dut (
`else
  jasmine_csid dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .pl_tvalid(pl_tvalid),
    .pl_tready(pl_tready),
    .pl_tdata(pl_tdata),
    .pl_tuser(pl_tuser),
    .pl_tlast(pl_tlast),
    .dsc_tvalid(dsc_tvalid),
    .dsc_tready(dsc_tready),
    .dsc_tdata(dsc_tdata),
    .vec_tvalid(vec_tvalid),
    .vec_tready(vec_tready),
    .vec_tdata(vec_tdata),
    .vec_tlast(vec_tlast),
    .vec_tuser(vec_tuser),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #1.0 hclk = ~hclk;

  // failures
  string test_name = "workload";
  int failures = 0;

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL [%s] at %0.3f ns: %s", test_name, $realtime, reason);
    if (failures >= 8) begin
      $display("BENCH FAIL %0d checks failed, stopping", failures);
      $finish;
    end
  endfunction

  function automatic void give_up(input string reason);
    failures++;
    $display("BENCH FAIL [%s] at %0.3f ns: %s", test_name, $realtime, reason);
    $display("BENCH FAIL run stopped after %0d failed checks", failures);
    $finish;
  endfunction

  // random streams
  int unsigned west_random = 32'h2545_F491;
  int unsigned east_random = 32'h9E37_79B9;
  int unsigned bus_random = 32'h3C6E_F372;
  int unsigned test_random = 32'h6A09_E667;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return (next_random(state) % 100) < percent;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  // case memories
  logic [31:0] meta_memory [0:5*SLOTS-1];
  logic [31:0] profile_memory [0:8*SLOTS-1];
  logic [67:0] beat_memory [0:MAX_BEATS*SLOTS-1];
  logic [63:0] report_memory [0:MAX_REPORTS*SLOTS-1];
  logic [31:0] descriptor_memory [0:MAX_REPORTS*SLOTS-1];
  logic [275:0] vector_memory [0:MAX_VECTOR_BEATS*SLOTS-1];

  string case_name [SLOTS];
  int case_reports [SLOTS];

  int report_first_beat [MAX_REPORTS*SLOTS];
  int report_span_start [MAX_REPORTS*SLOTS];
  int report_span_end [MAX_REPORTS*SLOTS];
  int report_first_vector [MAX_REPORTS*SLOTS];
  int report_vector_beats [MAX_REPORTS*SLOTS];
  bit report_framing_error [MAX_REPORTS*SLOTS];
  bit expect_malformed [MAX_REPORTS*SLOTS];
  int marked_reports [$];

  function automatic int report_index(input int slot, input int number);
    return slot * MAX_REPORTS + number;
  endfunction

  function automatic logic [63:0] part1_data(input int report);
    return beat_memory[report_first_beat[report]][63:0];
  endfunction

  function automatic string report_label(input int report);
    return $sformatf("%s report %0d (id 0x%02h)", case_name[report / MAX_REPORTS],
                     report % MAX_REPORTS, part1_data(report)[7:0]);
  endfunction

  function automatic logic [31:0] expected_descriptor(input int report);
    if (expect_malformed[report]) return {7'd0, 1'b1, 2'd3, part1_data(report)[21:0]};
    return descriptor_memory[report];
  endfunction

  function automatic bit profile_valid(input logic [31:0] value);
    return value[1:0] != 2'd3 && value[3:2] != 2'd3 && value[8:4] != 5'd0 && value[10:9] != 2'd3;
  endfunction

  function automatic logic [3:0] committed_mask(input int slot);
    logic [3:0] mask;
    for (int n = 0; n < 4; n++)
      mask[n] = profile_memory[8*slot + 4 + n][0] && profile_valid(profile_memory[8*slot + n]);
    return mask;
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) give_up($sformatf("case file %s is missing", path));
    $fclose(handle);
  endtask

  task automatic load_case(input int slot, input string name);
    string folder;
    int reports, beats, vector_beats, malformed, framing;
    int beat_base, vector_base;
    int first, count, vector_first, vector_count, length, expected_length, beat_end;
    bit cut;
    logic [63:0] entry;

    folder = {"tests/cases/", name, "/"};
    require_file({folder, "meta.hex"});
    require_file({folder, "profiles.hex"});
    require_file({folder, "beats.hex"});
    require_file({folder, "reports.hex"});
    require_file({folder, "descs.hex"});
    require_file({folder, "vectors.hex"});

    $readmemh({folder, "meta.hex"}, meta_memory, 5 * slot);
    reports = meta_memory[5*slot];
    beats = meta_memory[5*slot + 1];
    vector_beats = meta_memory[5*slot + 2];
    if (reports < 1 || reports > MAX_REPORTS || beats > MAX_BEATS || vector_beats > MAX_VECTOR_BEATS)
      give_up($sformatf("case %s: %0d reports, %0d beats and %0d vector beats exceed the bench memories",
                        name, reports, beats, vector_beats));

    beat_base = slot * MAX_BEATS;
    vector_base = slot * MAX_VECTOR_BEATS;
    $readmemh({folder, "profiles.hex"}, profile_memory, 8 * slot);
    $readmemh({folder, "beats.hex"}, beat_memory, beat_base);
    $readmemh({folder, "reports.hex"}, report_memory, report_index(slot, 0));
    $readmemh({folder, "descs.hex"}, descriptor_memory, report_index(slot, 0));
    if (vector_beats > 0) $readmemh({folder, "vectors.hex"}, vector_memory, vector_base);

    case_name[slot] = name;
    case_reports[slot] = reports;
    beat_end = beat_base + beats;
    malformed = 0;
    framing = 0;

    for (int number = 0; number < reports; number++) begin
      int report = report_index(slot, number);
      entry = report_memory[report];
      first = int'(entry[63:48]);
      count = int'(entry[47:32]);
      vector_first = int'(entry[31:16]);
      vector_count = int'(entry[15:0]);
      if (first + count > beats || vector_first + vector_count > vector_beats)
        give_up($sformatf("case %s report %0d points outside its beats or vectors", name, number));
      if (number > 0 && beat_base + first <= report_first_beat[report - 1])
        give_up($sformatf("case %s report %0d is out of beat order", name, number));
      report_first_beat[report] = beat_base + first;
      report_span_start[report] = (number == 0) ? beat_base : beat_base + first;
      report_first_vector[report] = vector_base + vector_first;
      report_vector_beats[report] = vector_count;
      expect_malformed[report] = 1'b0;
      if (number > 0) report_span_end[report - 1] = beat_base + first;
      report_span_end[report] = beat_end;

      if (!beat_memory[beat_base + first][64])
        give_up($sformatf("case %s report %0d does not start with a part-1 beat", name, number));
      if (descriptor_memory[report][21:0] != beat_memory[beat_base + first][21:0])
        give_up($sformatf("case %s report %0d: descriptor fields differ from its part-1 beat", name, number));
      if (vector_count != 0 && vector_count != 4 * int'(descriptor_memory[report][31:25]))
        give_up($sformatf("case %s report %0d: %0d vector beats against a vector count of %0d",
                          name, number, vector_count, descriptor_memory[report][31:25]));

      // a packet ended by the next part-1 beat counts as ended early
      length = 1;
      cut = 1'b0;
      if (!beat_memory[beat_base + first][65]) begin
        int beat = beat_base + first + 1;
        while (1) begin
          if (beat >= beat_end)
            give_up($sformatf("case %s report %0d: its packet never ends", name, number));
          if (beat_memory[beat][64]) begin
            cut = 1'b1;
            break;
          end
          length++;
          if (beat_memory[beat][65]) break;
          beat++;
        end
      end
      expected_length = 1 + (int'(beat_memory[beat_base + first][36:24]) + 63) / 64;
      report_framing_error[report] = cut || length != expected_length;
      framing += report_framing_error[report];
      malformed += descriptor_memory[report][24];
    end

    for (int beat = beat_base; beat < beat_end; beat++)
      if (beat_memory[beat][64]) begin
        bit found = 1'b0;
        for (int number = 0; number < reports && !found; number++)
          found = (report_first_beat[report_index(slot, number)] == beat);
        if (!found) give_up($sformatf("case %s: part-1 beat %0d belongs to no report", name, beat - beat_base));
      end

    if (malformed != int'(meta_memory[5*slot + 3]) || framing != int'(meta_memory[5*slot + 4]))
      give_up($sformatf("case %s: descriptors give %0d malformed and the packets %0d framing errors, meta.hex says %0d and %0d",
                        name, malformed, framing, meta_memory[5*slot + 3], meta_memory[5*slot + 4]));
    $display("case %s: %0d reports, %0d beats, %0d vector beats, %0d malformed, %0d framing errors",
             name, reports, beats, vector_beats, malformed, framing);
  endtask

  // bench state in the clk domain
  int clk_edge = 0;
  int lanes = LANES;

  logic [65:0] west_beats [$];
  int west_tags [$];
  bit west_presenting = 1'b0;
  int west_tag = -1;
  int west_gap_percent = 0;
  int west_accepted = 0;
  int part1_accepted = 0;

  int desc_reports [$];
  int desc_edges [$];
  int vec_reports [$];
  int vec_sequences [$];
  int vec_position = 0;
  int vec_sequence = 0;
  int cut_limit = -1;

  int dsc_ready_percent = 100;
  int vec_ready_percent = 100;
  bit vec_hold_armed = 1'b0;

  int tally_reports = 0;
  int tally_vectors = 0;
  int tally_malformed = 0;
  int tally_framing = 0;
  int parity_expected = 0;

  int descriptors_checked = 0;
  int vector_beats_checked = 0;
  int vectors_cut = 0;
  int reports_cut = 0;
  int latency_max = 0;
  int latency_count = 0;
  int last_dsc_stall_edge = -1000;
  int last_activity_edge = 0;
  int last_vector_edge = 0;
  bit record_starts = 1'b0;
  int vector_starts [$];

  bit dsc_waiting = 1'b0;
  logic [31:0] dsc_held = '0;
  bit vec_waiting = 1'b0;
  logic [272:0] vec_held = '0;

  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int reset_guard = 8;
  bit reset_done = 1'b0;

  function automatic bit west_idle();
    return west_beats.size() == 0 && !west_presenting;
  endfunction

  function automatic int pending_vectors();
    int total = 0;
    foreach (vec_reports[i]) total += report_vector_beats[vec_reports[i]] / 4;
    return total - vec_position / 4;
  endfunction

  function automatic bit only_cuttable_left();
    foreach (vec_sequences[i])
      if (vec_sequences[i] > cut_limit) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void accept_part1(input int tag);
    part1_accepted++;
    desc_reports.push_back(tag);
    desc_edges.push_back(clk_edge);
    tally_reports++;
    if (tag < 0) return;
    tally_malformed += expect_malformed[tag] ? 1 : int'(descriptor_memory[tag][24]);
    tally_framing += report_framing_error[tag];
    if (!expect_malformed[tag] && report_vector_beats[tag] > 0) begin
      vec_reports.push_back(tag);
      vec_sequences.push_back(vec_sequence);
      vec_sequence++;
    end
  endfunction

  function automatic void check_descriptor();
    int report, accepted_edge, latency;
    logic [31:0] expected;
    if (desc_reports.size() == 0) begin
      fail($sformatf("descriptor 0x%08h left with no report outstanding", dsc_tdata));
      return;
    end
    report = desc_reports.pop_front();
    accepted_edge = desc_edges.pop_front();
    if (report < 0) return;
    descriptors_checked++;
    expected = expected_descriptor(report);
    if (dsc_tdata !== expected)
      fail($sformatf("descriptor of %s: expected 0x%08h, seen 0x%08h", report_label(report), expected, dsc_tdata));
    latency = clk_edge - accepted_edge;
    if (accepted_edge - 16 > last_dsc_stall_edge) begin
      latency_count++;
      if (latency > latency_max) latency_max = latency;
      if (latency > 7)
        fail($sformatf("descriptor of %s accepted %0d cycles after its part-1 beat", report_label(report), latency));
    end
  endfunction

  function automatic string vector_difference(input logic [272:0] seen, input logic [272:0] expected, input int beat);
    if (seen[272:256] !== expected[272:256])
      return $sformatf("tuser 0x%04h tlast %0d, expected tuser 0x%04h tlast %0d",
                       seen[271:256], seen[272], expected[271:256], expected[272]);
    for (int port = 0; port < 8; port++)
      if (seen[32*port +: 32] !== expected[32*port +: 32])
        return $sformatf("port %0d weight 0x%08h, expected 0x%08h", 8 * beat + port,
                         seen[32*port +: 32], expected[32*port +: 32]);
    return "no difference";
  endfunction

  function automatic void check_vector_beat();
    logic [272:0] seen, expected;
    int report;
    bit matched = 1'b0;
    seen = {vec_tlast, vec_tuser, vec_tdata};
    report = -1;
    while (vec_reports.size() > 0) begin
      report = vec_reports[0];
      expected = vector_memory[report_first_vector[report] + vec_position][272:0];
      if (seen === expected) begin
        matched = 1'b1;
        break;
      end
      if (vec_sequences[0] > cut_limit || vec_position % 4 != 0) break;
      vectors_cut += (report_vector_beats[report] - vec_position) / 4;
      reports_cut++;
      void'(vec_reports.pop_front());
      void'(vec_sequences.pop_front());
      vec_position = 0;
    end
    if (vec_tlast) tally_vectors++;
    if (vec_reports.size() == 0) begin
      fail($sformatf("vector beat (tuser 0x%04h, tlast %0d) left with no vector outstanding", vec_tuser, vec_tlast));
      return;
    end
    if (!matched)
      fail($sformatf("vector beat %0d of %s: %s", vec_position, report_label(report),
                     vector_difference(seen, expected, vec_position % 4)));
    if (vec_position % 4 == 0) begin
      if (record_starts) vector_starts.push_back(clk_edge);
      if (vec_hold_armed) begin
        vec_ready_percent = 0;
        vec_hold_armed = 1'b0;
      end
    end
    vector_beats_checked++;
    vec_position++;
    if (vec_position >= report_vector_beats[report]) begin
      void'(vec_reports.pop_front());
      void'(vec_sequences.pop_front());
      vec_position = 0;
    end
  endfunction

  function automatic void clear_east();
    desc_reports.delete();
    desc_edges.delete();
    vec_reports.delete();
    vec_sequences.delete();
    vec_position = 0;
    dsc_waiting = 1'b0;
    vec_waiting = 1'b0;
  endfunction

  always @(posedge clk) begin
    clk_edge++;

    // west handshake
    if (pl_tvalid && pl_tready === 1'b1) begin
      last_activity_edge = clk_edge;
      west_accepted++;
      if (pl_tuser) accept_part1(west_tag);
      west_presenting = 1'b0;
    end

    // descriptor port
    // the ports are judged from the end of the first reset, since the internal reset reaches them only through
    // its synchronizer
    if (reset_done && dsc_tvalid === 1'b1 && dsc_tready) begin
      last_activity_edge = clk_edge;
      check_descriptor();
    end
    if (reset_guard == 0 && dsc_waiting && (dsc_tvalid !== 1'b1 || dsc_tdata !== dsc_held))
      fail($sformatf("dsc_tvalid fell or dsc_tdata changed (0x%08h to 0x%08h) before dsc_tready",
                     dsc_held, dsc_tdata));
    dsc_waiting = dsc_tvalid === 1'b1 && !dsc_tready;
    dsc_held = dsc_tdata;
    if (dsc_waiting) last_dsc_stall_edge = clk_edge;

    // vector port
    if (reset_done && vec_tvalid === 1'b1 && vec_tready) begin
      last_activity_edge = clk_edge;
      last_vector_edge = clk_edge;
      check_vector_beat();
    end
    if (reset_guard == 0 && vec_waiting && (vec_tvalid !== 1'b1 || {vec_tlast, vec_tuser, vec_tdata} !== vec_held))
      fail("vec_tvalid fell or the vector beat changed before vec_tready");
    vec_waiting = vec_tvalid === 1'b1 && !vec_tready;
    vec_held = {vec_tlast, vec_tuser, vec_tdata};

    if (reset_done && $isunknown({pl_tready, dsc_tvalid, vec_tvalid}))
      fail($sformatf("unknown handshake output: pl_tready %b dsc_tvalid %b vec_tvalid %b",
                     pl_tready, dsc_tvalid, vec_tvalid));

    // rst_n window
    if (!rst_n) begin
      if (rst_high_edges > 0) begin
        rst_low_edges = 0;
        rst_high_edges = 0;
      end
      rst_low_edges++;
      reset_guard = 8;
    end else begin
      rst_high_edges++;
      if (reset_guard > 0) reset_guard--;
    end
    if ((!rst_n && rst_low_edges >= 5) || (rst_n && rst_low_edges >= 4 && rst_high_edges <= 3))
      if (pl_tready !== 1'b0 || dsc_tvalid !== 1'b0 || vec_tvalid !== 1'b0)
        fail($sformatf("internal reset in effect but pl_tready %b dsc_tvalid %b vec_tvalid %b",
                       pl_tready, dsc_tvalid, vec_tvalid));
    if (rst_n && rst_low_edges >= 4 && rst_high_edges == 1) begin
      clear_east();
      reset_done = 1'b1;
    end

    // west driver
    if (!west_presenting) begin
      if (west_beats.size() > 0 && !chance(west_random, west_gap_percent)) begin
        logic [65:0] beat;
        beat = west_beats.pop_front();
        west_tag = west_tags.pop_front();
        pl_tlast <= beat[65];
        pl_tuser <= beat[64];
        pl_tdata <= beat[63:0];
        pl_tvalid <= 1'b1;
        west_presenting = 1'b1;
      end else begin
        pl_tvalid <= 1'b0;
      end
    end

    // east readies
    dsc_tready <= chance(east_random, dsc_ready_percent);
    vec_tready <= chance(east_random, vec_ready_percent);
  end

`ifdef WHITE_BOX
  // walker chunk rate
  int chunk_steps = 0;
  int chunk_gap_max = 0;
  int walker_edge = 0;
  int step_edge = 0;
  bit step_before = 1'b0;
  logic [3:0] chunk_before = '0;

  always @(posedge clk) begin
    walker_edge++;
    if (!reset_done || reset_guard != 0) begin
      step_before = 1'b0;
    end else if ($isunknown(dut.u_walker.count_step)) begin
      fail("walker count_step is unknown");
    end else begin
      // every chunk of a report but its first goes to the running count one cycle after the chunk before it
      if (dut.u_walker.count_step && dut.u_walker.count_chunk != 4'd0) begin
        if (walker_edge - step_edge > chunk_gap_max) chunk_gap_max = walker_edge - step_edge;
        if (!step_before || chunk_before + 4'd1 != dut.u_walker.count_chunk)
          fail($sformatf("walker count took chunk %0d %0d cycles after chunk %0d", dut.u_walker.count_chunk,
                         walker_edge - step_edge, chunk_before));
      end
      step_before = dut.u_walker.count_step;
      if (step_before) begin
        chunk_steps++;
        step_edge = walker_edge;
        chunk_before = dut.u_walker.count_chunk;
      end
    end
  end
`endif

  // ahb master
  typedef struct packed {
    logic [1:0] trans;
    logic select;
    logic [3:0] waits;
    logic write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  int ahb_pushed = 0;
  int ahb_presented = 0;
  int ahb_done = 0;
  logic [31:0] ahb_read_data [RESULTS];
  bit ahb_hold = 1'b0;
  int hreset_edges = 4;
  int hreset_pending = 0;

  bit address_busy = 1'b0;
  ahb_request_t address_request = '0;
  int address_id = 0;
  bit data_busy = 1'b0;
  ahb_request_t data_request = '0;
  int data_id = 0;
  int data_waits = 0;
  bit error_started = 1'b0;
  logic [1:0] hready_owner = 2'd0;
  logic other_hready = 1'b1;

  assign ahb_hready = (hready_owner == 2'd1) ? ahb_hreadyout :
                      (hready_owner == 2'd2) ? other_hready : 1'b1;

  function automatic bit register_mapped(input logic [11:0] address);
    if (address inside {REG_ID, REG_CTRL, REG_STATUS, REG_REPORTS, REG_VECTORS, REG_MALFORMED, REG_FRAMING, REG_PARITY})
      return 1'b1;
    return address[11:6] == 6'b000100 && (address[3:0] == 4'h0 || address[3:0] == 4'h4);
  endfunction

  function automatic bit expects_error(input ahb_request_t request);
    if (!request.select || !request.trans[1]) return 1'b0;
    if (request.size != 3'd2 || request.address[1:0] != 2'b00) return 1'b1;
    if (!register_mapped(request.address)) return 1'b1;
    return request.write && (request.address == REG_ID || request.address == REG_STATUS);
  endfunction

  function automatic string request_label(input ahb_request_t request);
    return $sformatf("%s 0x%03h (size %0d, htrans %0d)", request.write ? "write" : "read",
                     request.address, request.size, request.trans);
  endfunction

  task automatic record_result(input int id, input logic [31:0] data);
    ahb_read_data[id % RESULTS] = data;
    ahb_done++;
  endtask

  task automatic complete_transfer();
    bit error = 1'b0;
    if (data_request.select) begin
      error = ahb_hresp === 1'b1;
      if (error && !error_started)
        fail($sformatf("%s: ERROR response without its first cycle", request_label(data_request)));
      if (!error && error_started)
        fail($sformatf("%s: ERROR response without its second cycle", request_label(data_request)));
      if (error != expects_error(data_request))
        fail($sformatf("%s: %s response, expected %s", request_label(data_request),
                       error ? "ERROR" : "OKAY", expects_error(data_request) ? "ERROR" : "OKAY"));
    end
    record_result(data_id, ahb_hrdata);
  endtask

  task automatic advance_transfer();
    data_busy = address_busy;
    if (address_busy) begin
      data_request = address_request;
      data_id = address_id;
      error_started = 1'b0;
      ahb_hwdata <= address_request.write ? address_request.data : next_random(bus_random);
      if (address_request.select) begin
        hready_owner <= 2'd1;
      end else begin
        hready_owner <= 2'd2;
        data_waits = int'(address_request.waits);
        other_hready <= address_request.waits == 0;
      end
    end else begin
      hready_owner <= 2'd0;
      ahb_hwdata <= next_random(bus_random);
    end
  endtask

  task automatic present_request();
    address_busy = 1'b0;
    if (!ahb_hold && ahb_requests.size() > 0) begin
      address_request = ahb_requests.pop_front();
      address_id = ahb_presented++;
      address_busy = 1'b1;
      ahb_hsel <= address_request.select;
      ahb_haddr <= address_request.address;
      ahb_htrans <= address_request.trans;
      ahb_hwrite <= address_request.write;
      ahb_hsize <= address_request.size;
    end else begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'd0;
      ahb_hwrite <= 1'b0;
    end
  endtask

  task automatic abort_transfers();
    if (data_busy) record_result(data_id, 'x);
    if (address_busy) record_result(address_id, 'x);
    data_busy = 1'b0;
    address_busy = 1'b0;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    hready_owner <= 2'd0;
    other_hready <= 1'b1;
  endtask

  always @(posedge hclk) begin
    if (hreset_edges > 0) begin
      hreset_edges--;
      if (hreset_edges == 0) begin
        hresetn <= 1'b1;
        ahb_hold = 1'b0;
        present_request();
      end
    end else if (hreset_pending > 0) begin
      hresetn <= 1'b0;
      hreset_edges = hreset_pending;
      hreset_pending = 0;
      abort_transfers();
    end else begin
      if (hready_owner != 2'd1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("no transfer in its data phase but ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      if (ahb_hready === 1'b1) begin
        if (data_busy) complete_transfer();
        advance_transfer();
        present_request();
      end else if (hready_owner == 2'd1) begin
        if (ahb_hresp !== 1'b1)
          fail($sformatf("%s: ahb_hreadyout low without ERROR", request_label(data_request)));
        else if (error_started)
          fail($sformatf("%s: ERROR response longer than two cycles", request_label(data_request)));
        error_started = 1'b1;
      end else begin
        data_waits--;
        other_hready <= data_waits <= 0;
      end
    end
  end

  // ahb access
  function automatic int ahb_push(input logic write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'd2,
                                  input logic select = 1'b1, input int waits = 0);
    ahb_request_t request;
    request.trans = trans;
    request.select = select;
    request.waits = 4'(waits);
    request.write = write;
    request.size = size;
    request.address = address;
    request.data = data;
    ahb_requests.push_back(request);
    return ahb_pushed++;
  endfunction

  task automatic ahb_wait(input int id);
    wait (ahb_done > id);
  endtask

  function automatic logic [31:0] ahb_result(input int id);
    return ahb_read_data[id % RESULTS];
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_wait(ahb_push(1'b1, address, data));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int id;
    id = ahb_push(1'b0, address, '0);
    ahb_wait(id);
    data = ahb_result(id);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic check_result(input int id, input logic [31:0] expected, input string what);
    ahb_wait(id);
    if (ahb_result(id) !== expected)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, ahb_result(id), expected));
  endtask

  function automatic logic [11:0] profile_address(input int n);
    return 12'h100 + 12'(16 * n);
  endfunction

  function automatic logic [11:0] commit_address(input int n);
    return 12'h104 + 12'(16 * n);
  endfunction

  function automatic logic [11:0] counter_address(input int n);
    return REG_REPORTS + 12'(4 * n);
  endfunction

  function automatic string counter_name(input int n);
    case (n)
      0: return "REPORTS";
      1: return "VECTORS";
      2: return "MALFORMED";
      3: return "FRAMING";
      default: return "PARITY";
    endcase
  endfunction

  // scenario helpers
  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic settle();
    hclk_cycles(SETTLE_HCLK);
  endtask

  task automatic west_push(input logic [65:0] beat, input int tag);
    west_beats.push_back(beat);
    west_tags.push_back(tag);
  endtask

  task automatic send_report(input int report);
    for (int beat = report_span_start[report]; beat < report_span_end[report]; beat++)
      west_push(beat_memory[beat][65:0], beat == report_first_beat[report] ? report : -1);
  endtask

  task automatic send_reports(input int slot, input int first, input int count);
    for (int number = first; number < first + count && number < case_reports[slot]; number++)
      send_report(report_index(slot, number));
  endtask

  // keep the rest of the packet on the wire and drop every later packet
  task automatic west_truncate(input bit mark_malformed);
    int keep = 0;
    while (keep < west_beats.size() && !west_beats[keep][64]) keep++;
    while (west_beats.size() > keep) begin
      void'(west_beats.pop_back());
      void'(west_tags.pop_back());
    end
    if (mark_malformed && west_presenting && pl_tuser && west_tag >= 0) begin
      expect_malformed[west_tag] = 1'b1;
      marked_reports.push_back(west_tag);
    end
  endtask

  task automatic unmark_reports();
    foreach (marked_reports[i]) expect_malformed[marked_reports[i]] = 1'b0;
    marked_reports.delete();
  endtask

  function automatic string traffic_state();
    return $sformatf("%0d descriptors and %0d vectors outstanding, %0d beats queued west, pl_tvalid %b pl_tready %b dsc_tvalid %b vec_tvalid %b",
                     desc_reports.size(), pending_vectors(), west_beats.size() + west_presenting,
                     pl_tvalid, pl_tready, dsc_tvalid, vec_tvalid);
  endfunction

  task automatic wait_west_idle(input string what);
    last_activity_edge = clk_edge;
    while (!west_idle()) begin
      @(negedge clk);
      if (clk_edge - last_activity_edge > STALL_LIMIT)
        give_up($sformatf("%s: no handshake for %0d cycles, %s", what, STALL_LIMIT, traffic_state()));
    end
  endtask

  task automatic wait_for_drain(input string what);
    last_activity_edge = clk_edge;
    forever begin
      @(negedge clk);
      if (west_idle() && desc_reports.size() == 0 && vec_reports.size() == 0) break;
      if (west_idle() && desc_reports.size() == 0 && only_cuttable_left() && clk_edge - last_vector_edge > 600) begin
        while (vec_reports.size() > 0) begin
          vectors_cut += (report_vector_beats[vec_reports[0]] - vec_position) / 4;
          reports_cut++;
          void'(vec_reports.pop_front());
          void'(vec_sequences.pop_front());
          vec_position = 0;
        end
        break;
      end
      if (clk_edge - last_activity_edge > STALL_LIMIT)
        give_up($sformatf("%s: no handshake for %0d cycles, %s", what, STALL_LIMIT, traffic_state()));
    end
  endtask

  task automatic wait_for_vector(input string what);
    int seen = vector_beats_checked;
    int limit = clk_edge + STALL_LIMIT;
    while (vector_beats_checked == seen) begin
      @(negedge clk);
      if (clk_edge > limit) give_up($sformatf("%s: no vector within %0d cycles, %s", what, STALL_LIMIT, traffic_state()));
    end
  endtask

  task automatic check_status_mask(input logic [3:0] expected, input string what);
    logic [31:0] value;
    ahb_read(REG_STATUS, value);
    if (value[3:0] !== expected)
      fail($sformatf("%s: STATUS committed bits 0x%h, expected 0x%h", what, value[3:0], expected));
  endtask

  task automatic wait_profiles_settled(input string what);
    logic [31:0] value;
    int polls = 0;
    do begin
      ahb_read(REG_STATUS, value);
      polls++;
    end while (value[8:4] != 0 && polls < 400);
    if (value[8:4] != 0) give_up($sformatf("%s: STATUS stays 0x%08h", what, value));
  endtask

  task automatic configure_profiles(input int slot);
    for (int n = 0; n < 4; n++) ahb_write(profile_address(n), profile_memory[8*slot + n]);
    for (int n = 0; n < 4; n++)
      if (profile_memory[8*slot + 4 + n][0]) ahb_write(commit_address(n), 32'd1);
    wait_profiles_settled("profile commit");
    check_status_mask(committed_mask(slot), $sformatf("profiles of case %s", case_name[slot]));
  endtask

  // uncommitted profiles of the target case are committed with invalid fields
  task automatic switch_profiles(input int slot, input bit commit);
    for (int n = 0; n < 4; n++)
      ahb_write(profile_address(n), profile_memory[8*slot + 4 + n][0] ? profile_memory[8*slot + n] : 32'd0);
    if (commit) begin
      for (int n = 0; n < 4; n++) ahb_write(commit_address(n), 32'd1);
      wait_profiles_settled("profile switch");
      check_status_mask(committed_mask(slot), $sformatf("profiles switched to case %s", case_name[slot]));
    end
  endtask

  task automatic issue_command(input int bit_number);
    logic [31:0] value;
    int polls = 0;
    ahb_write(REG_CTRL, 32'd1 << bit_number);
    do begin
      ahb_read(REG_CTRL, value);
      polls++;
    end while (value[bit_number] && polls < 200);
    if (value[bit_number]) give_up($sformatf("CTRL bit %0d never cleared", bit_number));
  endtask

  task automatic issue_flush();
    issue_command(0);
    cut_limit = vec_sequence - 1;
  endtask

  task automatic issue_inject();
    issue_command(1);
  endtask

  task automatic read_counters(output logic [31:0] values [5]);
    for (int n = 0; n < 5; n++) ahb_read(counter_address(n), values[n]);
  endtask

  function automatic logic [31:0] saturated(input longint count);
    return count > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(count);
  endfunction

  task automatic check_counters(input string what);
    logic [31:0] values [5];
    int expected [5];
    settle();
    expected = '{tally_reports, tally_vectors, tally_malformed, tally_framing, parity_expected};
    read_counters(values);
    for (int n = 0; n < 5; n++)
      if (values[n] !== saturated(expected[n]))
        fail($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(n), values[n], expected[n]));
  endtask

  task automatic clear_counters();
    settle();
    for (int n = 0; n < 5; n++) ahb_write(counter_address(n), 32'd0);
    tally_reports = 0;
    tally_vectors = 0;
    tally_malformed = 0;
    tally_framing = 0;
    parity_expected = 0;
    for (int n = 0; n < 5; n++) ahb_expect(counter_address(n), 32'd0, "counter cleared");
  endtask

  task automatic watch_refresh(input string what);
    logic [31:0] value;
    bit seen = 1'b0;
    int polls = 0;
    do begin
      ahb_read(REG_STATUS, value);
      seen |= value[8];
      polls++;
    end while ((!seen || value[8:4] != 0) && polls < 400);
    if (!seen) fail($sformatf("%s: STATUS never showed the refresh request", what));
    else if (value[8:4] != 0) give_up($sformatf("%s: STATUS stays 0x%08h", what, value));
  endtask

  task automatic pulse_rst_n(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic reset_hclk_domain(input int edges);
    hreset_pending = edges;
    wait (hresetn === 1'b0);
    wait (hresetn === 1'b1);
  endtask

  task automatic reset_both();
    west_truncate(1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    hreset_pending = 2;
    clk_cycles(4);
    rst_n = 1'b1;
    wait (hresetn === 1'b1);
    clk_cycles(2);
    tally_reports = 0;
    tally_vectors = 0;
    tally_malformed = 0;
    tally_framing = 0;
    parity_expected = 0;
  endtask

  // report choice
  function automatic int reports_with_vectors(input int slot, input int skip);
    for (int number = 0; number < case_reports[slot]; number++)
      if (report_vector_beats[report_index(slot, number)] > 0) begin
        if (skip == 0) return report_index(slot, number);
        skip--;
      end
    return -1;
  endfunction

  function automatic int shortest_with_vectors(input int slot);
    int best = -1;
    for (int number = 0; number < case_reports[slot]; number++) begin
      int report = report_index(slot, number);
      if (report_vector_beats[report] > 0 && (best < 0 || report_vector_beats[report] < report_vector_beats[best]))
        best = report;
    end
    return best;
  endfunction

  function automatic int report_without_vectors(input int slot);
    for (int number = 0; number < case_reports[slot]; number++)
      if (report_vector_beats[report_index(slot, number)] == 0) return report_index(slot, number);
    return -1;
  endfunction

  // part-2 bits the walker always reads (group 0, plus the reference amplitudes and group-1 bitmap at levels 0 and 1)
  function automatic int always_read_bits(input int report);
    logic [63:0] part1;
    logic [31:0] fields;
    int beams, taps, rank, nonzero, positions, group0;
    part1 = part1_data(report);
    fields = profile_memory[8 * (report / MAX_REPORTS) + int'(part1[23:22])];
    beams = fields[1:0] == 2'd0 ? 2 : fields[1:0] == 2'd1 ? 4 : 6;
    taps = fields[3:2] == 2'd0 ? 1 : fields[3:2] == 2'd1 ? 2 : 4;
    rank = int'(part1[9:8]) + 1;
    nonzero = int'(part1[21:14]);
    positions = rank * 2 * beams * taps;
    group0 = 4 + 4 * beams + rank * (4 + 5 * taps);
    if (descriptor_memory[report][23:22] == 2'd2) return group0;
    return group0 + 4 * rank + positions - nonzero / 2;
  endfunction

  function automatic int two_word_report(input int slot);
    for (int number = 0; number < case_reports[slot]; number++) begin
      int report = report_index(slot, number);
      if (report_vector_beats[report] > 0 && report_span_end[report] - report_first_beat[report] >= 3 &&
          always_read_bits(report) > 64)
        return report;
    end
    return -1;
  endfunction

  // test_mode is held high for the first half of the reset only. This uses the synchronizer bypass
  // while nothing runs, because clock-gated registers do not hold their value in test_mode.
  task automatic power_up();
    test_mode = 1'b1;
    clk_cycles(6);
    test_mode = 1'b0;
    clk_cycles(6);
    rst_n = 1'b1;
    wait (hresetn === 1'b1);
    check_id();
  endtask

  task automatic check_id();
    logic [31:0] id;
    ahb_read(REG_ID, id);
    lanes = int'(id[7:0]);
    if (id[31:8] !== 24'hC51D01) fail($sformatf("ID reads 0x%08h", id));
    if (!(lanes inside {4, 5, 6, 8, 10, 12})) give_up($sformatf("ID gives %0d lanes", lanes));
    if (lanes != LANES) give_up($sformatf("ID gives %0d lanes, the bench is built for %0d", lanes, LANES));
  endtask

  // tests
  task automatic run_case(input string name, input int gap);
    load_case(0, name);
    power_up();
    configure_profiles(0);
    west_gap_percent = gap;
    send_reports(0, 0, case_reports[0]);
    wait_for_drain(name);
    check_counters(name);
  endtask

  task automatic test_workload();
    int count, skip, first, last;
    real spacing;
    record_starts = 1'b1;
    run_case("workload", 0);
    record_starts = 1'b0;
    count = vector_starts.size();
    skip = count / 8 > 2 * lanes ? count / 8 : 2 * lanes;
    if (count - 2 * skip < 8) begin
      fail($sformatf("%0d vectors are too few to measure the sustained spacing", count));
      return;
    end
    first = skip;
    last = count - 1 - skip;
    spacing = real'(vector_starts[last] - vector_starts[first]) / real'(last - first);
    $display("FIGURE vector_cycles %0.3f", spacing);
    $display("FIGURE lanes %0d", lanes);
    if (spacing * lanes > 240.001)
      fail($sformatf("vectors start every %0.3f cycles with %0d lanes, over 240/LANES", spacing, lanes));
    if (latency_count == 0) fail("no descriptor latency was measured");
  endtask

  task automatic test_backpressure();
    int third;
    load_case(0, "mixed");
    power_up();
    configure_profiles(0);
    third = case_reports[0] / 3 > 0 ? case_reports[0] / 3 : 1;

    west_gap_percent = 30;
    dsc_ready_percent = 50;
    vec_ready_percent = 50;
    send_reports(0, 0, third);
    wait_west_idle("first third");

    west_gap_percent = 10;
    dsc_ready_percent = 15;
    vec_ready_percent = 85;
    send_reports(0, third, third);
    wait_west_idle("second third");

    west_gap_percent = 50;
    dsc_ready_percent = 90;
    vec_ready_percent = 20;
    send_reports(0, 2 * third, case_reports[0] - 2 * third);
    clk_cycles(200);

    // both east ports stopped
    dsc_ready_percent = 0;
    vec_ready_percent = 0;
    clk_cycles(300);
    dsc_ready_percent = 60;
    vec_ready_percent = 60;
    wait_west_idle("last third");

    dsc_ready_percent = 100;
    vec_ready_percent = 100;
    wait_for_drain("backpressure");
    check_counters("backpressure");
  endtask

  task automatic test_parity();
    logic [31:0] previous, after;
    int report, count;
    load_case(0, "mixed");
    power_up();
    configure_profiles(0);

    count = case_reports[0] < 6 ? case_reports[0] : 6;
    send_reports(0, 0, count);
    wait_for_drain("reports without injection");
    check_counters("without injection");

    // one injected word a report
    for (int n = 0; n < 3; n++) begin
      report = reports_with_vectors(0, n);
      if (report < 0) break;
      ahb_read(REG_PARITY, previous);
      issue_inject();
      send_report(report);
      wait_for_drain($sformatf("injected %s", report_label(report)));
      settle();
      ahb_read(REG_PARITY, after);
      if (after < previous + 1)
        fail($sformatf("PARITY went from %0d to %0d over %s with one injected word", previous, after, report_label(report)));
    end

    // injected low words in part-2 beats 0 and 1 of one report
    report = two_word_report(0);
    if (report < 0) give_up("case mixed has no report whose always-read part spans two part-2 beats");
    ahb_read(REG_PARITY, previous);
    issue_inject();
    west_push(beat_memory[report_first_beat[report]][65:0], report);
    west_push(beat_memory[report_first_beat[report] + 1][65:0], -1);
    wait_west_idle("first part-2 beat");
    issue_inject();
    for (int beat = report_first_beat[report] + 2; beat < report_span_end[report]; beat++)
      west_push(beat_memory[beat][65:0], -1);
    wait_for_drain($sformatf("two injected words in %s", report_label(report)));
    settle();
    ahb_read(REG_PARITY, after);
    if (after < previous + 2)
      fail($sformatf("PARITY went from %0d to %0d over two injected words of %s", previous, after, report_label(report)));

    // no injection, no count
    parity_expected = int'(after);
    send_reports(0, 0, count);
    wait_for_drain("reports after injection");
    check_counters("after injection");
  endtask

  task automatic test_profile();
    int count_a, count_b, half_b, pending;
    bit differ = 1'b0;
    load_case(0, "profile_a");
    load_case(1, "profile_b");
    for (int n = 0; n < 8; n++) differ |= profile_memory[n] != profile_memory[8 + n];
    if (!differ) give_up("cases profile_a and profile_b have the same profiles");
    count_a = case_reports[0];
    count_b = case_reports[1];
    power_up();
    configure_profiles(0);
    send_reports(0, 0, count_a);
    wait_for_drain("profile_a");

    // working registers written, nothing committed
    switch_profiles(1, 1'b0);
    for (int n = 0; n < 4; n++)
      ahb_expect(profile_address(n), (profile_memory[12 + n][0] ? profile_memory[8 + n] : 32'd0) & PROFILE_MASK,
                 "uncommitted PROFILE");
    check_status_mask(committed_mask(0), "after PROFILE writes without commit");
    send_reports(0, 0, count_a);
    wait_for_drain("profile_a after PROFILE writes without commit");

    // commit, then rewrite while profile_b reports are still in flight
    for (int n = 0; n < 4; n++) ahb_write(commit_address(n), 32'd1);
    wait_profiles_settled("commit of profile_b");
    check_status_mask(committed_mask(1), "profile_b committed");
    half_b = count_b / 2 > 0 ? count_b / 2 : 1;
    send_reports(1, 0, half_b);
    wait_west_idle("first half of profile_b");
    pending = pending_vectors();
    if (pending == 0) fail("profile_b reports finished before the profile rewrite");
    switch_profiles(0, 1'b1);
    wait_for_drain("profile_b reports accepted before the rewrite");
    send_reports(0, 0, count_a);
    wait_for_drain("profile_a after the rewrite");

    switch_profiles(1, 1'b1);
    send_reports(1, half_b, count_b - half_b);
    wait_for_drain("second half of profile_b");
    check_counters("profile");
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    int ids [$];
    int id, report, count;
    logic [31:0] valid_profile = 32'h0040_00D5;
    logic [11:0] unmapped [8] = '{12'h00C, 12'h024, 12'h0FC, 12'h108, 12'h10C, 12'h140, 12'h800, 12'hFFC};

    // the first transfers after the power-up release
    load_case(0, "mixed");
    void'(ahb_push(1'b1, profile_address(1), 32'hA5A5_A5A5));
    id = ahb_push(1'b0, profile_address(1), '0);
    power_up();
    check_result(id, 32'hA5A5_A5A5 & PROFILE_MASK, "PROFILE 1 written and read in the first cycles after hresetn");

    // reset values
    ahb_expect(REG_CTRL, 32'd0, "CTRL reset value");
    check_status_mask(4'h0, "STATUS reset value");
    for (int n = 0; n < 5; n++) ahb_expect(counter_address(n), 32'd0, {counter_name(n), " reset value"});
    for (int n = 0; n < 4; n++) begin
      if (n != 1) ahb_expect(profile_address(n), 32'd0, "PROFILE reset value");
      ahb_expect(commit_address(n), 32'd0, "COMMIT reset value");
    end
    wait_profiles_settled("after power-up");
    ahb_expect(REG_STATUS, 32'd0, "STATUS after the refresh");

    // read and write masks, back to back
    for (int n = 0; n < 4; n++) begin
      void'(ahb_push(1'b1, profile_address(n), 32'hFFFF_FFFF));
      ids.push_back(ahb_push(1'b0, profile_address(n), '0));
      void'(ahb_push(1'b1, profile_address(n), 32'h5A5A_5A5A));
      ids.push_back(ahb_push(1'b0, profile_address(n), '0));
    end
    for (int n = 0; n < 4; n++) begin
      check_result(ids[2*n], PROFILE_MASK, "PROFILE all ones");
      check_result(ids[2*n + 1], 32'h5A5A_5A5A & PROFILE_MASK, "PROFILE pattern");
    end
    ids.delete();

    // erroring writes change nothing
    ahb_write(profile_address(0), 32'h0012_0345);
    for (int size = 0; size < 8; size++)
      if (size != 2) ahb_wait(ahb_push(1'b1, profile_address(0), 32'hFFFF_FFFF, 3'(size)));
    for (int offset = 1; offset < 4; offset++)
      ahb_wait(ahb_push(1'b1, profile_address(0) + 12'(offset), 32'hFFFF_FFFF));
    ahb_expect(profile_address(0), 32'h0012_0345 & PROFILE_MASK, "PROFILE 0 after erroring writes");
    foreach (unmapped[i]) begin
      ahb_wait(ahb_push(1'b1, unmapped[i], 32'hFFFF_FFFF));
      ahb_wait(ahb_push(1'b0, unmapped[i], '0));
    end
    ahb_wait(ahb_push(1'b1, REG_ID, 32'h0000_0000));
    ahb_wait(ahb_push(1'b1, REG_STATUS, 32'hFFFF_FFFF));
    ahb_wait(ahb_push(1'b0, REG_ID, '0, 3'd0));
    ahb_wait(ahb_push(1'b0, REG_ID, '0, 3'd1));
    ahb_wait(ahb_push(1'b0, REG_ID, '0, 3'd3));
    ahb_wait(ahb_push(1'b0, REG_CTRL + 12'd2, '0));
    ahb_expect(REG_ID, {24'hC51D01, 8'(lanes)}, "ID after a write");
    ahb_expect(REG_STATUS, 32'd0, "STATUS after a write");
    for (int n = 1; n < 4; n++)
      ahb_expect(profile_address(n), 32'h5A5A_5A5A & PROFILE_MASK, "PROFILE after unmapped writes");
    for (int n = 0; n < 4; n++) ahb_expect(commit_address(n), 32'd0, "COMMIT after unmapped writes");

    // COMMIT
    ahb_write(profile_address(3), valid_profile);
    ahb_write(commit_address(3), 32'd0);
    ahb_write(commit_address(3), 32'hFFFF_FFFE);
    ahb_wait(ahb_push(1'b1, commit_address(3), 32'd1, 3'd0));
    ahb_expect(commit_address(3), 32'd0, "COMMIT 3 after writes without bit 0");
    ahb_expect(REG_STATUS, 32'd0, "STATUS after writes without commit");
    void'(ahb_push(1'b1, commit_address(3), 32'd1));
    id = ahb_push(1'b0, commit_address(3), '0);
    ahb_wait(id);
    if (ahb_result(id)[1] !== 1'b1) fail($sformatf("COMMIT 3 reads 0x%08h right after the commit", ahb_result(id)));
    wait_profiles_settled("commit of a valid profile");
    ahb_expect(commit_address(3), 32'd1, "COMMIT 3 of a valid profile");
    ahb_expect(REG_STATUS, 32'h0000_0008, "STATUS after a valid commit");
    ahb_write(profile_address(3), valid_profile | 32'h3);
    ahb_write(commit_address(3), 32'd1);
    wait_profiles_settled("commit of an invalid profile");
    ahb_expect(commit_address(3), 32'd0, "COMMIT 3 of an invalid profile");
    ahb_expect(REG_STATUS, 32'd0, "STATUS after an invalid commit");

    // SEQ is NONSEQ, BUSY and IDLE are ignored
    ahb_wait(ahb_push(1'b1, profile_address(2), 32'h0000_0123, 3'd2, 2'd3));
    ahb_wait(ahb_push(1'b1, profile_address(2), 32'h00FF_07FF, 3'd2, 2'd1));
    ahb_wait(ahb_push(1'b1, profile_address(2), 32'h00FF_07FF, 3'd2, 2'd0));
    id = ahb_push(1'b0, profile_address(2), '0, 3'd2, 2'd3);
    check_result(id, 32'h0000_0123, "PROFILE 2 after SEQ, BUSY and IDLE writes");

    // another slave holds hready low while this slave is addressed
    void'(ahb_push(1'b1, 12'h000, 32'hDEAD_BEEF, 3'd2, 2'd2, 1'b0, 3));
    void'(ahb_push(1'b0, 12'h0FC, '0));
    void'(ahb_push(1'b1, 12'h000, 32'hBAD0_0BAD, 3'd2, 2'd2, 1'b0, 2));
    void'(ahb_push(1'b1, profile_address(1), 32'h0033_0444));
    void'(ahb_push(1'b0, 12'h000, '0, 3'd2, 2'd2, 1'b0, 4));
    id = ahb_push(1'b0, profile_address(1), '0);
    check_result(id, 32'h0033_0444 & PROFILE_MASK, "PROFILE 1 written behind another slave's wait states");

    // CTRL
    ahb_write(REG_CTRL, 32'd0);
    ahb_expect(REG_CTRL, 32'd0, "CTRL after writing 0");
    ahb_write(REG_CTRL, 32'hFFFF_FFFC);
    ahb_expect(REG_CTRL, 32'd0, "CTRL after writing only unused bits");
    void'(ahb_push(1'b1, REG_CTRL, 32'd1));
    id = ahb_push(1'b0, REG_CTRL, '0);
    check_result(id, 32'd1, "CTRL right after FLUSH");
    issue_flush();
    void'(ahb_push(1'b1, REG_CTRL, 32'd2));
    id = ahb_push(1'b0, REG_CTRL, '0);
    check_result(id, 32'd2, "CTRL right after INJECT");
    issue_command(1);

    // back to back with errors in between
    ids.push_back(ahb_push(1'b1, profile_address(0), 32'h0000_0111));
    ids.push_back(ahb_push(1'b0, profile_address(0), '0));
    ids.push_back(ahb_push(1'b0, 12'h024, '0));
    ids.push_back(ahb_push(1'b1, profile_address(1), 32'h0000_0222));
    ids.push_back(ahb_push(1'b1, REG_ID, 32'd0));
    ids.push_back(ahb_push(1'b0, profile_address(1), '0));
    ids.push_back(ahb_push(1'b0, REG_ID, '0));
    ids.push_back(ahb_push(1'b0, profile_address(0), '0, 3'd1));
    ids.push_back(ahb_push(1'b0, profile_address(0), '0));
    check_result(ids[1], 32'h0000_0111, "PROFILE 0 read right after its write");
    check_result(ids[5], 32'h0000_0222, "PROFILE 1 read behind an ERROR");
    check_result(ids[6], {24'hC51D01, 8'(lanes)}, "ID read behind an ERROR");
    check_result(ids[8], 32'h0000_0111, "PROFILE 0 read behind an ERROR");
    ids.delete();

    // traffic for the counters, led by a report that reads the injected word
    configure_profiles(0);
    report = reports_with_vectors(0, 0);
    if (report < 0) give_up("case mixed has no report with vectors");
    send_report(report);
    count = case_reports[0] < 5 ? case_reports[0] : 5;
    send_reports(0, 0, count);
    wait_for_drain("traffic for the counters");
    settle();
    ahb_read(REG_PARITY, value);
    if (value < 1) fail("PARITY stays 0 after the injected word was read");
    parity_expected = int'(value);
    check_counters("after traffic");

    // every write loads one counter only, all 32 bits
    for (int n = 0; n < 5; n++) begin
      void'(ahb_push(1'b1, counter_address(n), 32'h1234_5678 + 32'(n)));
      id = ahb_push(1'b0, counter_address(n), '0);
      check_result(id, 32'h1234_5678 + 32'(n), {counter_name(n), " read right after its loading write"});
      case (n)
        0: tally_reports = 32'h1234_5678;
        1: tally_vectors = 32'h1234_5679;
        2: tally_malformed = 32'h1234_567A;
        3: tally_framing = 32'h1234_567B;
        default: parity_expected = 32'h1234_567C;
      endcase
      check_counters({counter_name(n), " loaded"});
    end
    for (int n = 0; n < 5; n++) begin
      ahb_write(counter_address(n), 32'hFFFF_FFFF);
      ahb_expect(counter_address(n), 32'hFFFF_FFFF, {counter_name(n), " loaded with all ones"});
    end
    clear_counters();

    // hresetn alone with a read first and a write and read after it
    ahb_hold = 1'b1;
    ids.push_back(ahb_push(1'b0, REG_ID, '0));
    ids.push_back(ahb_push(1'b1, profile_address(3), 32'h0021_0456));
    ids.push_back(ahb_push(1'b0, profile_address(3), '0));
    ids.push_back(ahb_push(1'b0, REG_REPORTS, '0));
    reset_hclk_domain(2);
    check_result(ids[0], {24'hC51D01, 8'(lanes)}, "ID in the first cycle after hresetn");
    check_result(ids[2], 32'h0021_0456, "PROFILE 3 written in the first cycle after hresetn");
    check_result(ids[3], 32'd0, "REPORTS after hresetn");
    for (int n = 0; n < 3; n++) ahb_expect(profile_address(n), 32'd0, "PROFILE after hresetn");
    for (int n = 0; n < 4; n++) ahb_expect(commit_address(n), 32'd0, "COMMIT after hresetn");
    ahb_expect(REG_CTRL, 32'd0, "CTRL after hresetn");
    wait_profiles_settled("after hresetn");
    ahb_expect(REG_STATUS, 32'd0, "STATUS after hresetn");
    tally_reports = 0;
    tally_vectors = 0;
    tally_malformed = 0;
    tally_framing = 0;
    parity_expected = 0;
    check_counters("after hresetn");
  endtask

  task automatic test_flush();
    int half, pending, cut_before, limit;
    load_case(0, "mixed");
    power_up();
    configure_profiles(0);
    half = case_reports[0] / 2 > 0 ? case_reports[0] / 2 : 1;

    // flush behind a stopped vector port
    vec_ready_percent = 0;
    send_reports(0, 0, half);
    limit = clk_edge + 20000;
    last_activity_edge = clk_edge;
    while (!west_idle() && clk_edge - last_activity_edge < 200 && clk_edge < limit) @(negedge clk);
    pending = pending_vectors();
    cut_before = vectors_cut;
    issue_flush();
    vec_ready_percent = 100;
    wait_for_drain("flush behind a stopped vector port");
    if (pending > 2 * lanes + 8 && vectors_cut == cut_before)
      fail($sformatf("flush with %0d vectors outstanding suppressed none", pending));
    $display("flush with %0d vectors outstanding suppressed %0d", pending, vectors_cut - cut_before);

    // flush while vectors stream
    send_reports(0, half, case_reports[0] - half);
    limit = clk_edge + 20000;
    while (pending_vectors() <= 2 * lanes + 8 && !west_idle() && clk_edge < limit) @(negedge clk);
    pending = pending_vectors();
    cut_before = vectors_cut;
    issue_flush();
    wait_for_drain("flush while vectors stream");
    if (pending > 2 * lanes + 8 && vectors_cut == cut_before)
      fail($sformatf("flush with %0d vectors outstanding suppressed none", pending));
    $display("flush with %0d vectors outstanding suppressed %0d", pending, vectors_cut - cut_before);
    check_counters("flush");
  endtask

  // A flush behind a vector port stopped while lanes read the beam banks, with later reports walked before the
  // port restarts. A stopped lane holds the writes of the bank it reads, so the flushed report can leave writes
  // queued; the stop is swept over the cycles after the first vector.
  task automatic test_flush_stall();
    int first = 2, held = 2, later = 3, limit;
    for (int delay = 0; delay < 60; delay++) begin
      if (delay > 0) restart();
      load_case(0, "mixed");
      power_up();
      configure_profiles(0);
      send_reports(0, 0, first);
      limit = clk_edge + 5000;
      while (vec_tvalid !== 1'b1 && clk_edge < limit) @(negedge clk);
      if (vec_tvalid !== 1'b1) give_up("no vector before the port stops");
      repeat (delay) @(negedge clk);
      vec_ready_percent = 0;
      vec_tready = 1'b0;
      send_reports(0, first, held);
      last_activity_edge = clk_edge;
      while (!west_idle() && clk_edge - last_activity_edge < 200) @(negedge clk);
      repeat (60) @(negedge clk);
      issue_flush();
      send_reports(0, first + held, later);
      last_activity_edge = clk_edge;
      while (!west_idle() && clk_edge - last_activity_edge < 400) @(negedge clk);
      repeat (400) @(negedge clk);
      vec_ready_percent = 100;
      wait_for_drain($sformatf("flush behind a vector port stopped %0d cycles after the first vector", delay));
      check_counters($sformatf("flush_stall, stop after %0d cycles", delay));
    end
  endtask

  task automatic test_reset_clk();
    logic [31:0] snapshot [5];
    logic [63:0] part1;
    int first, second, third, count;
    load_case(0, "mixed");
    power_up();
    configure_profiles(0);
    first = reports_with_vectors(0, 0);
    second = reports_with_vectors(0, 1);
    third = reports_with_vectors(0, 2);
    if (third < 0) give_up("case mixed has fewer than three reports with vectors");

    // rst_n after an odd number of flushes and injections
    repeat (3) issue_flush();
    issue_inject();
    send_report(first);
    wait_for_drain("injected report before rst_n");
    settle();
    read_counters(snapshot);
    if (snapshot[4] < 1) fail("PARITY stays 0 after an injected word");
    parity_expected = int'(snapshot[4]);
    check_counters("before rst_n");

    // working registers rewritten but not committed when rst_n asks for a refresh
    for (int n = 0; n < 4; n++) ahb_write(profile_address(n), profile_memory[n] ^ 32'h0000_0011);
    pulse_rst_n(4);
    watch_refresh("rst_n while idle");
    check_counters("after rst_n while idle");
    count = case_reports[0] < 4 ? case_reports[0] : 4;
    send_reports(0, 0, count);
    send_report(first);
    wait_for_drain("traffic after rst_n while idle");
    check_counters("traffic after rst_n while idle");
    for (int n = 0; n < 4; n++) ahb_write(profile_address(n), profile_memory[n]);

    // rst_n in mid-packet with a vector half sent and a descriptor waiting
    vec_hold_armed = 1'b1;
    send_report(first);
    send_report(second);
    while (vec_hold_armed) begin
      @(negedge clk);
      if (clk_edge - last_activity_edge > STALL_LIMIT) give_up($sformatf("no vector to hold, %s", traffic_state()));
    end
    dsc_ready_percent = 0;
    part1 = part1_data(third);
    part1[7:0] = 8'hEE;
    part1[36:24] = 13'd1280;
    count = part1_accepted;
    west_push({2'b01, part1}, -2);
    for (int beat = 0; beat < 20; beat++)
      west_push({beat == 19, 1'b0, next_random(test_random), next_random(test_random)}, -1);
    send_report(third);
    while (part1_accepted == count) @(negedge clk);
    count = west_accepted;
    while (west_accepted < count + 2) @(negedge clk);
    for (int wait_cycles = 0; dsc_tvalid !== 1'b1; wait_cycles++) begin
      if (wait_cycles > 12) give_up("no descriptor waiting on dsc_tready before rst_n");
      @(negedge clk);
    end
    if (vec_tvalid !== 1'b1 || vec_position % 4 == 0) fail("no vector in mid-transfer before rst_n");
    if (pl_tvalid !== 1'b1 || pl_tuser !== 1'b0) fail("no part-2 beat offered before rst_n");
    @(negedge clk);
    rst_n = 1'b0;
    dsc_ready_percent = 100;
    vec_ready_percent = 100;
    clk_cycles(4);
    rst_n = 1'b1;
    watch_refresh("rst_n in mid-packet");
    wait_for_drain("traffic after rst_n in mid-packet");
    clear_counters();

    // a part-1 beat offered through the end of rst_n
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(3);
    send_report(second);
    clk_cycles(1);
    rst_n = 1'b1;
    watch_refresh("rst_n with a part-1 beat offered");
    wait_for_drain("part-1 beat offered through rst_n");
    check_counters("after the last rst_n");
  endtask

  task automatic test_reset_hclk();
    int chunk, vectors_early, vectors_late, count, next;
    int ids [$];
    logic [31:0] values [5];
    load_case(0, "mixed");
    power_up();
    configure_profiles(0);

    repeat (3) issue_flush();

    // reports with vectors still streaming when hresetn comes
    chunk = 0;
    count = 0;
    while (chunk < case_reports[0] - 1 && (count < 3 * lanes || chunk < 2)) begin
      count += report_vector_beats[report_index(0, chunk)] / 4;
      chunk++;
    end
    send_reports(0, 0, chunk);
    wait_west_idle("reports before hresetn");
    if (count > 0) wait_for_vector("reports before hresetn");
    vectors_early = tally_vectors;
    clk_cycles(64);
    ahb_hold = 1'b1;
    ids.push_back(ahb_push(1'b1, profile_address(2), 32'h0000_0135));
    ids.push_back(ahb_push(1'b0, profile_address(2), '0));
    ids.push_back(ahb_push(1'b0, REG_ID, '0));
    ids.push_back(ahb_push(1'b0, commit_address(0), '0));
    reset_hclk_domain(2);
    vectors_late = tally_vectors;
    tally_reports = 0;
    tally_malformed = 0;
    tally_framing = 0;
    check_result(ids[1], 32'h0000_0135, "PROFILE 2 written in the first cycle after hresetn");
    check_result(ids[2], {24'hC51D01, 8'(lanes)}, "ID after hresetn");
    check_result(ids[3], 32'd0, "COMMIT 0 after hresetn");
    for (int n = 0; n < 4; n++)
      if (n != 2) ahb_expect(profile_address(n), 32'd0, "PROFILE after hresetn");
    ahb_expect(REG_CTRL, 32'd0, "CTRL after hresetn");
    check_status_mask(4'h0, "after hresetn");
    wait_for_drain("reports accepted before hresetn");

    // counters restart, and events from just before the release may count
    settle();
    read_counters(values);
    if (values[0] != 0 || values[2] != 0 || values[3] != 0 || values[4] != 0)
      fail($sformatf("counters after hresetn: REPORTS %0d MALFORMED %0d FRAMING %0d PARITY %0d, expected 0",
                     values[0], values[2], values[3], values[4]));
    if (int'(values[1]) < tally_vectors - vectors_late || int'(values[1]) > tally_vectors - vectors_early)
      fail($sformatf("VECTORS reads %0d after hresetn, expected %0d to %0d", values[1],
                     tally_vectors - vectors_late, tally_vectors - vectors_early));
    clear_counters();
    wait_profiles_settled("after hresetn");

    // invalid profiles until recommitted
    next = chunk;
    count = case_reports[0] - next < 4 ? case_reports[0] - next : 4;
    for (int number = next; number < next + count; number++) begin
      expect_malformed[report_index(0, number)] = 1'b1;
      marked_reports.push_back(report_index(0, number));
    end
    send_reports(0, next, count);
    wait_for_drain("reports on invalid profiles");
    unmark_reports();
    check_counters("reports on invalid profiles");

    configure_profiles(0);
    send_reports(0, next, case_reports[0] - next);
    wait_for_drain("reports after the recommit");
    check_counters("after the recommit");
  endtask

  // both resets at the specification's minimum lengths, as the power-up resets when the run has just started
  task automatic reset_minimum();
    if (clk_edge == 0) begin
      hreset_edges = 2;
      clk_cycles(4);
      rst_n = 1'b1;
      wait (hresetn === 1'b1);
    end else begin
      wait (hreset_edges == 0 && hreset_pending == 0);
      reset_both();
    end
    check_id();
  endtask

  task automatic test_rate();
    string list = "rate_l6,rate_l2";
    string names [$];
    int count, first, last, slot, gap, gap_max, bound;
    void'($value$plusargs("rate_cases=%s", list));
    split_list(list, names);

    foreach (names[i]) begin
      load_case(0, names[i]);
      reset_minimum();
      configure_profiles(0);
      vector_starts.delete();
      record_starts = 1'b1;
      send_reports(0, 0, case_reports[0]);
      wait_for_drain(names[i]);
      record_starts = 1'b0;
      check_counters(names[i]);

      // From the ninth vector's first beat to the last vector's, a start slot every 240/LANES cycles gives
      // exactly (vectors - 9) slots, so a single empty slot between them exceeds the bound.
      count = vector_starts.size();
      if (count != int'(meta_memory[2]) / 4 || count < 10) begin
        fail($sformatf("%s: %0d vectors seen of %0d, too few to measure", names[i], count, meta_memory[2] / 4));
        continue;
      end
      slot = 240 / lanes;
      first = vector_starts[8];
      last = vector_starts[count - 1];
      bound = (count - 9) * slot;
      gap_max = 0;
      for (int n = 9; n < count; n++) begin
        gap = vector_starts[n] - vector_starts[n - 1];
        if (gap > gap_max) gap_max = gap;
      end
      $display("%s: vectors 9 to %0d in %0d cycles, bound %0d (%0d a vector), largest gap %0d",
               names[i], count, last - first, bound, slot, gap_max);
      $display("FIGURE %s_cycles %0d", names[i], last - first);
      if (last - first > bound)
        fail($sformatf("%s: vectors 9 to %0d took %0d cycles, over %0d at one every %0d", names[i], count,
                       last - first, bound, slot));
    end
  endtask

  task automatic recover(input string what);
    int short_report, empty_report;
    dsc_ready_percent = 100;
    vec_ready_percent = 100;
    west_gap_percent = 0;
    wait_for_drain(what);
    unmark_reports();
    wait_profiles_settled(what);
    check_status_mask(4'h0, what);
    check_counters(what);
    configure_profiles(0);
    short_report = shortest_with_vectors(0);
    empty_report = report_without_vectors(0);
    send_report(short_report);
    if (empty_report >= 0) send_report(empty_report);
    wait_for_drain({what, ", short traffic"});
    check_counters({what, ", short traffic"});
  endtask

  task automatic test_reset_both();
    int first, count, short_report;
    load_case(0, "mixed");
    power_up();
    configure_profiles(0);
    short_report = shortest_with_vectors(0);
    if (short_report < 0) give_up("case mixed has no report with vectors");

    // random traffic, then both resets
    for (int round = 0; round < 3; round++) begin
      west_gap_percent = pick(test_random, 0, 60);
      dsc_ready_percent = pick(test_random, 30, 100);
      vec_ready_percent = pick(test_random, 30, 100);
      first = pick(test_random, 0, case_reports[0] - 1);
      count = pick(test_random, 2, 6);
      send_reports(0, first, count);
      clk_cycles(pick(test_random, 20, 800));
      reset_both();
      recover($sformatf("both resets after random traffic %0d", round));
    end

    // both resets in each cycle of a profile transfer
    for (int offset = 0; offset < 16; offset++) begin
      ahb_write(profile_address(0), profile_memory[0]);
      ahb_write(commit_address(0), 32'd1);
      clk_cycles(offset);
      reset_both();
      recover($sformatf("both resets %0d cycles into a commit", offset));
    end

    // both resets in each cycle of a counter transfer
    for (int offset = 0; offset < 16; offset++) begin
      count = part1_accepted;
      send_report(short_report);
      while (part1_accepted == count) begin
        @(negedge clk);
        if (clk_edge - last_activity_edge > STALL_LIMIT) give_up($sformatf("part-1 beat never accepted, %s", traffic_state()));
      end
      clk_cycles(offset);
      reset_both();
      recover($sformatf("both resets %0d cycles after a part-1 beat", offset));
    end
  endtask

  task automatic check_quiet();
    clk_cycles(300);
    if (desc_reports.size() != 0 || !only_cuttable_left() || !west_idle())
      fail($sformatf("traffic left at the end: %s", traffic_state()));
  endtask

  task automatic finish_run();
    check_quiet();
    if (descriptors_checked == 0) fail("no descriptor was checked");
    $display("checked %0d descriptors and %0d vector beats, %0d vectors of %0d reports cut by flush",
             descriptors_checked, vector_beats_checked, vectors_cut, reports_cut);
    if (latency_count > 0) $display("FIGURE descriptor_latency %0d", latency_max);
`ifdef WHITE_BOX
    $display("FIGURE chunk_steps %0d", chunk_steps);
    $display("FIGURE chunk_gap_max %0d", chunk_gap_max);
    if (vector_beats_checked > 0 && chunk_steps == 0) fail("vectors left, but the walker's running count took no chunk");
`endif
    $display("FIGURE cycles %0d", clk_edge);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // Every test of a merged run after the first starts as the run does, with both resets asserted and the
  // bench state as at time 0, and with its own seed.
  task automatic restart();
    check_quiet();
    @(negedge clk);
    rst_n = 1'b0;
    hreset_pending = 4;
    wait (hresetn === 1'b0);
    west_beats.delete();
    west_tags.delete();
    west_gap_percent = 0;
    dsc_ready_percent = 100;
    vec_ready_percent = 100;
    vec_hold_armed = 1'b0;
    record_starts = 1'b0;
    unmark_reports();
    tally_reports = 0;
    tally_vectors = 0;
    tally_malformed = 0;
    tally_framing = 0;
    parity_expected = 0;
  endtask

  // watchdog
  initial begin
    #300000;
    give_up($sformatf("watchdog at %0d clk cycles, %s", clk_edge, traffic_state()));
  end

  // +test=NAME[,NAME...] runs the tests in turn, +seed=N[,N...] gives each its seed (the last one repeats)
  function automatic void split_list(input string text, ref string items [$]);
    int start = 0;
    items.delete();
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == ",") begin
        items.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "omission": run_case("omission", 0);
      "dense": run_case("dense", 10);
      "framing": run_case("framing", 20);
      "backpressure": test_backpressure();
      "parity": test_parity();
      "profile": test_profile();
      "ahb": test_ahb();
      "reset_clk": test_reset_clk();
      "reset_hclk": test_reset_hclk();
      "reset_both": test_reset_both();
      "flush": test_flush();
      "flush_stall": test_flush_stall();
      "rate": test_rate();
      default: give_up($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string test_list = "workload";
    string seed_list = "1";
    string names [$];
    string seeds [$];
    int unsigned seed;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%s", seed_list));
    split_list(test_list, names);
    split_list(seed_list, seeds);

    foreach (names[i]) begin
      test_name = names[i];
      seed = seeds[i < seeds.size() ? i : seeds.size() - 1].atoi();
      if (i > 0) restart();
      west_random = 32'h2545_F491 ^ (seed * 32'h0101_0101);
      east_random = 32'h9E37_79B9 ^ (seed * 32'h0001_0001);
      bus_random = 32'h3C6E_F372;
      test_random = 32'h6A09_E667 ^ (seed * 32'h0100_0001);
      $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);
      run_test(test_name);
    end
    finish_run();
  end

endmodule
