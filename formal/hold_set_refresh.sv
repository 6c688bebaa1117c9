module hold_set_refresh (
  input  wire        hclk_edge,
  input  wire        clk_reset_now,
  input  wire        flag_next,
  input  wire        refresh_next,
  input  wire        hold_late,
  input  wire        refresh_late,
  input  wire        hresetn_next,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:1]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  input  wire        clk_reset,
  input  wire        prof_ready,
  input  wire [5:0]  events
);

  (* gclk *) wire global_clock;

  // One step is 0.222 ns. A clk edge comes every fourth step (0.888 ns) and an hclk edge every eight to ten steps
  // (1.78 ns to 2.22 ns), at any phase, with the hclk period free in that range from one cycle to the next.
  reg [1:0] clk_phase;
  reg [3:0] hclk_gap;
  reg       clk = 1'b0;
  reg       hclk = 1'b0;
  wire      clk_edge = clk_phase == 2'd3;

  always @(posedge global_clock) begin
    clk_phase <= clk_phase + 2'd1;
    hclk_gap <= hclk_edge ? 4'd1 : (hclk_gap == 4'd15) ? 4'd15 : hclk_gap + 4'd1;
    clk <= clk_edge;
    hclk <= hclk_edge;
  end

  always @* begin
    assume (hclk_gap >= 4'd1 && hclk_gap <= 4'd10);
    if (hclk_edge) assume (hclk_gap >= 4'd8);
    if (hclk_gap == 4'd10) assume (hclk_edge);
  end

  // The clk side is reduced to the hold flag and the refresh flop, which change at clk edges only. Both hold any
  // value until the first clk reset, which comes by the third clk edge and clears them. From then on they are
  // never 1 within three clk edges of each other, which flag_refresh_apart proves on the clk side.
  reg       flag;
  reg       refresh;
  reg       armed = 1'b0;
  reg [1:0] clk_edges = 2'd0;
  reg [2:0] flag_history = 3'd0;
  reg [2:0] refresh_history = 3'd0;

  always @(posedge global_clock) begin
    if (clk_edge) begin
      if (clk_edges != 2'd3) clk_edges <= clk_edges + 2'd1;
      flag_history <= {flag_history[1:0], flag & armed};
      refresh_history <= {refresh_history[1:0], refresh & armed};
      if (clk_reset_now) begin
        armed <= 1'b1;
        flag <= 1'b0;
        refresh <= 1'b0;
      end else begin
        flag <= flag_next;
        refresh <= refresh_next;
      end
    end
  end

  always @* begin
    if (clk_edge && clk_edges == 2'd2 && !armed) assume (clk_reset_now);
    if (armed) begin
      assume (!(flag && refresh));
      assume (!(flag && |refresh_history));
      assume (!(refresh && |flag_history));
    end
  end

  // hresetn is synchronous to hclk and low for the first four hclk cycles, or for two in the meeting tasks
`ifdef MEET
  localparam [2:0] POWER_UP_CYCLES = 3'd2;
`else
  localparam [2:0] POWER_UP_CYCLES = 3'd4;
`endif
  reg       hresetn = 1'b0;
  reg [2:0] hclk_edges = 3'd0;

  always @(posedge hclk) begin
    if (hclk_edges != POWER_UP_CYCLES) hclk_edges <= hclk_edges + 3'd1;
    hresetn <= (hclk_edges == POWER_UP_CYCLES) ? hresetn_next : 1'b0;
  end

  // A synchronizer's first stage takes a change at the next hclk edge or, whenever it changed since the last
  // one, at the edge after that. That is more than metastability allows, since it only delays a change close to
  // an edge.
  reg flag_sampled;
  reg refresh_sampled;

  always @(posedge hclk) begin
    flag_sampled <= flag;
    refresh_sampled <= refresh;
  end

  wire        hold_seen_by_sync = hold_late ? flag_sampled : flag;
  wire        refresh_seen_by_sync = refresh_late ? refresh_sampled : refresh;
  wire        hold_level;
  wire        refresh_request;
  wire        status_update;
  wire [39:0] status_counts;
  wire [3:0]  committed_valid;
  wire [75:0] committed_fields;
  wire [3:0]  commit;
  wire [2:0]  cmd_issue;
  wire [3:0]  prof_pending;
  wire [2:0]  cmd_pending;

  csid_ahb_regs #(
    .LANES (4)
  ) u_regs (
    .hclk             (hclk),
    .hclk_reset       (~hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (),
    .ahb_hrdata       (),
    .ahb_hresp        (),
    .committed_valid  (committed_valid),
    .committed_fields (committed_fields),
    .commit           (commit),
    .cmd_issue        (cmd_issue),
    .prof_pending     (prof_pending),
    .cmd_pending      (cmd_pending),
    .refresh_request  (refresh_request),
    .status_update    (status_update),
    .status_counts    (status_counts),
    .hold_level       (hold_level)
  );

  // The crossings run with their own clk side, except that the script drives the refresh flop from
  // refresh_seen_by_sync. The clk reset and the events there are free.
  csid_cfg_cdc u_cfg (
    .hclk             (hclk),
    .hclk_reset       (~hresetn),
    .committed_valid  (committed_valid),
    .committed_fields (committed_fields),
    .commit           (commit),
    .cmd_issue        (cmd_issue),
    .hold_level       (hold_level),
    .prof_pending     (prof_pending),
    .cmd_pending      (cmd_pending),
    .refresh_request  (refresh_request),
    .clk              (clk),
    .clk_reset        (clk_reset),
    .prof_valid       (),
    .prof_fields      (),
    .prof_ready       (),
    .cmd_flush        (),
    .cmd_inject       (),
    .cmd_resume       ()
  );

  csid_status_cdc u_status (
    .clk           (clk),
    .clk_reset     (clk_reset),
    .prof_ready    (prof_ready),
    .ev_report     (events[0]),
    .ev_vector     (events[1]),
    .ev_malformed  (events[2]),
    .ev_framing    (events[3]),
    .ev_parity     (events[5:4]),
    .parity_hold   (hold_seen_by_sync),
    .hclk          (hclk),
    .hclk_reset    (~hresetn),
    .status_update (status_update),
    .status_counts (status_counts),
    .hold_level    (hold_level)
  );

  // driven by the script from u_regs
  wire hold_set;
  wire hold_status;

`ifdef MEET
  // From the power-up state with two hclk cycles of hresetn the set can meet the refresh request. The set must
  // win, so HOLD reads 1 after that cycle.
  reg meet_last = 1'b0;

  always @(posedge hclk) meet_last <= hresetn && hold_set && refresh_request;

  always @* begin
    if (meet_last) assert (hold_status);
    cover (hresetn && hold_set && refresh_request);
    cover (meet_last && hold_status);
  end
`else
  always @* begin
    if (hresetn) assert (!(hold_set && refresh_request));
  end

  // HOLD is set, and it is set right after the refresh request falls
  reg refresh_last = 1'b0;

  always @(posedge hclk) refresh_last <= refresh_request;

  always @* begin
    cover (hresetn && hold_set);
    cover (hresetn && hold_set && refresh_last);
  end
`endif

endmodule
