module csid_walker (
  input  wire         clk,
  input  wire         clk_reset,
  input  wire         job_valid,
  input  wire [124:0] job,
  output wire         job_pop,
  input  wire [7:0]   slot_ended,
  input  wire [7:0]   slot_error,
  output reg          slot_release,
  output reg  [2:0]   slot_release_id,
  output reg          pr_valid,
  output wire [2:0]   pr_slot,
  output reg  [5:0]   pr_word,
  input  wire         pr_grant,
  input  wire         pr_rdata_valid,
  input  wire [63:0]  pr_rdata,
  input  wire [3:0]   cslot_free,
  output reg          fill_valid,
  output wire [1:0]   fill_slot,
  output reg  [155:0] fill_params,
  output reg          cw_valid,
  output reg  [15:0]  cw_enable,
  output reg  [63:0]  cw_bank,
  output reg  [95:0]  cw_addr,
  output reg  [127:0] cw_code,
  input  wire [11:0]  bank_done,
  input  wire         cmd_flush
);

  localparam QUEUE_DEPTH = 8;

  localparam S_IDLE = 3'd0;
  localparam S_WAIT = 3'd1;
  localparam S_HEADER = 3'd2;
  localparam S_BITMAP = 3'd3;
  localparam S_WALK = 3'd4;
  localparam S_DRAIN = 3'd5;
  localparam S_RELEASE = 3'd6;

  localparam K_BEAMS = 3'd0;
  localparam K_LAYER = 3'd1;
  localparam K_REFERENCE = 3'd2;
  localparam K_BITMAP1 = 3'd3;
  localparam K_BITMAP2 = 3'd4;
  localparam K_FIELDS = 3'd5;

  localparam E_IDLE = 2'd0;
  localparam E_PASS = 2'd1;
  localparam E_EMIT = 2'd2;

  localparam [7:0] STRONGEST_CODE = 8'b1_0000_111;

  reg [2:0] state;
  reg [1:0] extract_state;
  reg flushed;

  // job
  reg [2:0] slot;
  reg [7:0] report_id;
  reg [1:0] rank_m1;
  reg [1:0] beams_code;
  reg [1:0] taps_code;
  reg [4:0] subbands;
  reg [1:0] layout;
  reg [1:0] level;
  reg dropped;
  reg [7:0] positions;
  reg [7:0] group1_bits;
  reg [7:0] group1_fields;
  reg [7:0] group2_fields;
  reg [12:0] reference_offset;
  reg [12:0] bitmap1_offset;
  reg [12:0] field1_offset;
  reg [12:0] bitmap2_offset;
  reg [12:0] field2_offset;

  always @(posedge clk) begin
    if (job_pop) begin
      slot <= job[2:0];
      report_id <= job[10:3];
      rank_m1 <= job[12:11];
      beams_code <= job[14:13];
      taps_code <= job[16:15];
      subbands <= job[21:17];
      layout <= job[23:22];
      level <= job[25:24];
      dropped <= job[26];
      positions <= job[35:28];
      group1_bits <= job[43:36];
      group1_fields <= job[51:44];
      group2_fields <= job[59:52];
      reference_offset <= job[72:60];
      bitmap1_offset <= job[85:73];
      field1_offset <= job[98:86];
      bitmap2_offset <= job[111:99];
      field2_offset <= job[124:112];
    end
  end

  // report sizes
  wire [2:0] beams = {beams_code, 1'b0} + 3'd2;
  wire [3:0] beam_span = {beams, 1'b0};
  wire [2:0] taps = 3'd1 << taps_code;
  wire [7:0] group2_bits = positions - group1_bits;

  reg [12:0] bitmap2_base;
  reg [7:0] field_limit;
  reg [7:0] load_limit;
  reg [6:0] word_limit;
  reg [12:0] payload_end;

  always @(*) begin
    case (level)
      2'd0: payload_end = field2_offset + {2'd0, group2_fields, 3'd0} - {5'd0, group2_fields};
      2'd1: payload_end = bitmap2_offset;
      default: payload_end = reference_offset;
    endcase
  end

  always @(posedge clk) begin
    bitmap2_base <= bitmap2_offset - {5'd0, group1_bits};
    field_limit <= (level == 2'd1) ? group1_fields : group1_fields + group2_fields;
    load_limit <= (level == 2'd0) ? positions : (level == 2'd1) ? group1_bits : 8'd0;
    word_limit <= payload_end[12:6] + {6'd0, |payload_end[5:0]};
  end

  // group 0 and reference amplitudes
  reg [1:0] rotation1;
  reg [1:0] rotation2;
  reg [23:0] beam_indices;
  reg [15:0] strongest_indicators;
  reg [79:0] frequency_indices;
  reg [15:0] reference_codes;

  reg [3:0] strongest_beam [0:3];
  reg [5:0] strongest_position [0:3];
  reg [3:0] strongest_polarization;

  always @(*) begin : strongest_layers
    integer layer;

    for (layer = 0; layer < 4; layer = layer + 1) begin
      strongest_beam[layer] = (strongest_indicators[4*layer +: 4] < beam_span) ? strongest_indicators[4*layer +: 4] : 4'd0;
      strongest_position[layer] = layer[5:0] + strongest_beam[layer] * ({4'd0, rank_m1} + 6'd1);
      strongest_polarization[layer] = (layer[1:0] <= rank_m1) && (strongest_beam[layer] >= {1'b0, beams});
    end
  end

  reg [3:0] fill_polarization;
  reg [6:0] vector_count;

  always @(posedge clk) begin
    fill_polarization <= strongest_polarization;
    vector_count <= {2'd0, subbands} * ({5'd0, rank_m1} + 7'd1);
  end

  // payload word cache
  reg [63:0] cache_data [0:3];
  reg [5:0] cache_tag [0:3];
  reg [3:0] cache_pending;
  reg [3:0] cache_full;
  reg flight1_valid;
  reg flight2_valid;
  reg [5:0] flight1_word;
  reg [5:0] flight2_word;

  reg pass_valid;
  reg [2:0] pass_kind;
  reg [12:0] pass_x;
  reg [1:0] pass_layer;
  reg [1:0] pass_row;

  // Words from word_limit on lie past the last group that the report is read
  // for, so they are never fetched and every read stays inside LEN. A pass
  // counts them as present and ignores their bits.
  wire [6:0] window_word = pass_x[12:6];
  wire fetching = (state == S_HEADER) || (state == S_BITMAP) || (state == S_WALK);

  reg [3:0] word_present;
  reg [1:0] word_ready;
  reg [6:0] wanted_word [0:3];

  always @(*) begin : window_words
    integer ahead;

    for (ahead = 0; ahead < 4; ahead = ahead + 1) begin
      wanted_word[ahead] = window_word + ahead[6:0];
      if (wanted_word[ahead] >= word_limit)
        word_present[ahead] = 1'b1;
      else
        word_present[ahead] = cache_tag[wanted_word[ahead][1:0]] == wanted_word[ahead][5:0] && (cache_pending[wanted_word[ahead][1:0]] || cache_full[wanted_word[ahead][1:0]]);
    end
    for (ahead = 0; ahead < 2; ahead = ahead + 1) begin
      if (wanted_word[ahead] >= word_limit)
        word_ready[ahead] = 1'b1;
      else
        word_ready[ahead] = cache_tag[wanted_word[ahead][1:0]] == wanted_word[ahead][5:0] && cache_full[wanted_word[ahead][1:0]];
    end
  end

  wire request_free = !pr_valid || pr_grant;
  wire [1:0] missing = !word_present[0] ? 2'd0 : !word_present[1] ? 2'd1 : !word_present[2] ? 2'd2 : 2'd3;
  wire request = fetching && request_free && !(&word_present);
  wire [5:0] request_word = wanted_word[missing][5:0];

  assign pr_slot = slot;

  always @(posedge clk) begin
    if (clk_reset) begin
      pr_valid <= 1'b0;
      pr_word <= 6'd0;
    end else if (!fetching) begin
      pr_valid <= 1'b0;
    end else if (request) begin
      pr_valid <= 1'b1;
      pr_word <= request_word;
    end else if (pr_grant) begin
      pr_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (clk_reset) begin
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
    end else begin
      flight1_valid <= pr_valid && pr_grant;
      flight2_valid <= flight1_valid;
    end
  end

  always @(posedge clk) begin
    flight1_word <= pr_word;
    flight2_word <= flight1_word;
  end

  wire [1:0] return_slot = flight2_word[1:0];
  wire return_match = pr_rdata_valid && cache_pending[return_slot] && cache_tag[return_slot] == flight2_word;

  always @(posedge clk) begin
    if (return_match)
      cache_data[return_slot] <= pr_rdata;
  end

  // A word that is asked for again takes its slot back from a return that
  // is still in flight, so the request is applied after the return.
  always @(posedge clk) begin
    if (clk_reset || state == S_WAIT) begin
      cache_pending <= 4'd0;
      cache_full <= 4'd0;
    end else begin
      if (return_match) begin
        cache_pending[return_slot] <= 1'b0;
        cache_full[return_slot] <= 1'b1;
      end
      if (request) begin
        cache_pending[request_word[1:0]] <= 1'b1;
        cache_full[request_word[1:0]] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (request)
      cache_tag[request_word[1:0]] <= request_word;
  end

  // pass window
  wire pass_ready = pass_valid && fetching && word_ready[0] && word_ready[1];
  wire [118:0] window = {cache_data[window_word[1:0] + 2'd1][54:0], cache_data[window_word[1:0]]};
  wire [55:0] pass_bits = window[{1'b0, pass_x[5:0]} +: 56];

  // header passes
  wire [12:0] first_layer_x = {8'd0, beams, 2'd0} + 13'd4;
  wire [12:0] layer_stride = {8'd0, taps, 2'd0} + {10'd0, taps} + 13'd4;

  always @(posedge clk) begin : header_capture
    integer index;
    integer layer;

    if (pass_ready && pass_kind == K_BEAMS) begin
      rotation1 <= pass_bits[1:0];
      rotation2 <= pass_bits[3:2];
      for (index = 0; index < 6; index = index + 1)
        beam_indices[4*index +: 4] <= (index < beams) ? pass_bits[4+4*index +: 4] : 4'd0;
      strongest_indicators <= 16'd0;
      frequency_indices <= 80'd0;
      reference_codes <= 16'd0;
    end

    // constant part-selects only, because yosys-slang drops some of several
    // non-blocking writes through a variable index in one process
    for (layer = 0; layer < 4; layer = layer + 1) begin
      if (pass_ready && pass_kind == K_LAYER && pass_layer == layer) begin
        strongest_indicators[4*layer +: 4] <= pass_bits[3:0];
        for (index = 0; index < 4; index = index + 1)
          frequency_indices[5*(4*layer+index) +: 5] <= (index < taps) ? pass_bits[4+5*index +: 5] : 5'd0;
      end
    end

    if (pass_ready && pass_kind == K_REFERENCE) begin
      for (index = 0; index < 4; index = index + 1)
        reference_codes[4*index +: 4] <= (index <= rank_m1) ? pass_bits[4*index +: 4] : 4'd0;
    end
  end

  // bitmap rows of 48 positions
  reg [191:0] bitmap;
  wire [7:0] row_start = {pass_row, 5'd0} + {1'b0, pass_row, 4'd0};
  wire [7:0] next_row_start = row_start + 8'd48;
  wire [8:0] row_split = {1'b0, group1_bits} - {1'b0, row_start};
  reg [47:0] group2_mask;

  always @(*) begin : group2_split
    integer index;

    for (index = 0; index < 48; index = index + 1)
      group2_mask[index] = row_split[8] || ({3'd0, index[5:0]} >= row_split);
  end

  wire [47:0] row_write = (pass_ready && pass_kind == K_BITMAP1) ? {48{1'b1}} :
                          (pass_ready && pass_kind == K_BITMAP2) ? group2_mask : 48'd0;

  always @(posedge clk) begin : bitmap_write
    integer row;
    integer index;

    for (row = 0; row < 4; row = row + 1)
      for (index = 0; index < 48; index = index + 1)
        if (row_write[index] && pass_row == row[1:0])
          bitmap[48*row + index] <= pass_bits[index];
  end

  // chunk bits
  function [15:0] below_limit;
    input [3:0] chunk_index;
    input [7:0] limit;
    integer offset;
    begin
      for (offset = 0; offset < 16; offset = offset + 1)
        below_limit[offset] = chunk_index < limit[7:4] || (chunk_index == limit[7:4] && offset[3:0] < limit[3:0]);
    end
  endfunction

  function [15:0] strongest_in;
    input [3:0] chunk_index;
    input [23:0] places;
    input [1:0] rank_code;
    integer layer;
    begin
      strongest_in = 16'd0;
      for (layer = 0; layer < 4; layer = layer + 1)
        if (layer[1:0] <= rank_code && {2'd0, places[6*layer+4 +: 2]} == chunk_index)
          strongest_in = strongest_in | (16'd1 << places[6*layer +: 4]);
    end
  endfunction

  function [4:0] popcount;
    input [15:0] bits;
    reg [2:0] quad [0:3];
    integer group;
    begin
      for (group = 0; group < 4; group = group + 1)
        quad[group] = {2'd0, bits[4*group]} + {2'd0, bits[4*group+1]} + {2'd0, bits[4*group+2]} + {2'd0, bits[4*group+3]};
      popcount = ({2'd0, quad[0]} + {2'd0, quad[1]}) + ({2'd0, quad[2]} + {2'd0, quad[3]});
    end
  endfunction

  // at most six positions of a chunk share a bank
  function [2:0] bank_count;
    input [15:0] bits;
    reg [2:0] quad [0:3];
    integer group;
    begin
      for (group = 0; group < 4; group = group + 1)
        quad[group] = {2'd0, bits[4*group]} + {2'd0, bits[4*group+1]} + {2'd0, bits[4*group+2]} + {2'd0, bits[4*group+3]};
      bank_count = (quad[0] + quad[1]) + (quad[2] + quad[3]);
    end
  endfunction

  // The strongest positions settle with the header passes, well before the
  // walk needs them, so they are taken from a register.
  reg [23:0] strongest_places;

  always @(posedge clk)
    strongest_places <= {strongest_position[3], strongest_position[2], strongest_position[1], strongest_position[0]};

  wire flushed_now = flushed || cmd_flush;

  // running count, one chunk a cycle
  // The count never waits on the extraction below: it takes every chunk of
  // the report in consecutive cycles and keeps each chunk's count and field
  // offset for the extraction to pick up.
  reg [3:0] scan_chunk;
  wire scan_more = {scan_chunk, 4'd0} < positions;
  wire scan = state == S_WALK && !flushed_now && scan_more;
  wire [15:0] scan_bits = bitmap[16*scan_chunk +: 16] & below_limit(scan_chunk, load_limit)
                        & ~strongest_in(scan_chunk, strongest_places, rank_m1);

  reg count_step;
  reg [3:0] count_chunk;
  reg [4:0] step_count;
  reg [7:0] count;
  reg [12:0] field_x;
  reg [3:0] counted;
  reg [7:0] chunk_count [0:11];
  reg [12:0] chunk_x [0:11];
  reg [4:0] chunk_bit_count [0:11];

  always @(posedge clk) begin
    if (state != S_WALK)
      scan_chunk <= 4'd0;
    else if (scan)
      scan_chunk <= scan_chunk + 4'd1;
  end

  always @(posedge clk) begin
    if (clk_reset)
      count_step <= 1'b0;
    else
      count_step <= scan;
  end

  always @(posedge clk) begin
    count_chunk <= scan_chunk;
    step_count <= popcount(scan_bits);
  end

  always @(posedge clk) begin
    if (state != S_WALK) begin
      count <= 8'd0;
      field_x <= field1_offset;
      counted <= 4'd0;
    end else if (count_step) begin
      count <= count + {3'd0, step_count};
      field_x <= field_x + {5'd0, step_count, 3'd0} - {8'd0, step_count};
      counted <= count_chunk + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (count_step) begin
      chunk_count[count_chunk] <= count;
      chunk_x[count_chunk] <= field_x;
      chunk_bit_count[count_chunk] <= step_count;
    end
  end

  // chunk selected for extraction
  reg [3:0] select_chunk;
  wire select_more = {select_chunk, 4'd0} < positions;
  wire select_stored = select_chunk < counted;
  wire select_counted = select_stored || count_step;
  wire [7:0] select_count = select_stored ? chunk_count[select_chunk] : count;
  wire [12:0] select_x = select_stored ? chunk_x[select_chunk] : field_x;
  wire [4:0] select_bit_count = select_stored ? chunk_bit_count[select_chunk] : step_count;
  wire [12:0] select_x2 = select_x + {5'd0, group2_bits};
  wire [15:0] select_strongest = strongest_in(select_chunk, strongest_places, rank_m1);
  wire [15:0] select_bits = bitmap[16*select_chunk +: 16] & below_limit(select_chunk, load_limit) & ~select_strongest;

  // Field k of a chunk lies at bit 7k after its offset while the fields are
  // in group 1, and B2 bits later once they are in group 2, so the two runs
  // merge by rank. Each pass takes eight fields of one run.
  wire [8:0] run1_left = {1'b0, group1_fields} - {1'b0, select_count};
  wire [8:0] fields_left = {1'b0, field_limit} - {1'b0, select_count};
  wire [4:0] run2_start = run1_left[8] ? 5'd0 : (run1_left > 9'd16) ? 5'd16 : run1_left[4:0];
  wire [4:0] valid_fields = fields_left[8] ? 5'd0 : (fields_left > 9'd16) ? 5'd16 : fields_left[4:0];
  wire [4:0] chunk_fields = (select_bit_count < valid_fields) ? select_bit_count : valid_fields;
  wire [4:0] run1_end = (chunk_fields < run2_start) ? chunk_fields : run2_start;
  wire [3:0] chunk_passes = {chunk_fields > run2_start && chunk_fields > 5'd8,
                             run1_end > 5'd8,
                             chunk_fields > run2_start && run2_start < 5'd8,
                             run1_end != 5'd0};

  // The selected chunk is registered before the extraction takes it, and a
  // chunk taken leaves the pick empty for a cycle while the next is selected.
  reg pick_valid;
  reg [3:0] pick_chunk;
  reg [15:0] pick_bits;
  reg [15:0] pick_strongest;
  reg [4:0] pick_fields;
  reg [4:0] pick_run1_end;
  reg [4:0] pick_run2_start;
  reg [3:0] pick_passes;
  reg [12:0] pick_x;
  reg [12:0] pick_x2;
  reg [12:0] pick_walk_x;

  // extraction stage
  reg [3:0] extract_chunk;
  reg [15:0] next_bits;
  reg [15:0] chunk_strongest;
  reg [4:0] extract_fields;
  reg [4:0] extract_run1_end;
  reg [4:0] extract_run2_start;
  reg [12:0] extract_first_x;
  reg [12:0] extract_second_x;
  reg [3:0] extract_passes;

  reg [11:0] done;
  reg [3:0] credit [0:11];
  reg [2:0] need [0:11];
  reg [3:0] credit_next [0:11];
  reg credits_full;
  reg credits_ready;
  reg slot_free;
  reg [1:0] cslot;

  // A report's first chunk waits until the fill before it has moved the
  // coefficient slot on and slot_free has followed it.
  reg fill_pending;
  reg fill_seen;
  wire fill_settled = !fill_pending && !fill_valid && !fill_seen;
  // The credit check is registered from the positions of the cycle before,
  // so a chunk is not emitted in the cycle after another. A report's first
  // chunk also waits for every queued write to be done, because the
  // crossbar restarts its queues with it, and a report that a flush or a
  // hold dropped can leave writes queued without a fill to wait for them.
  wire emit = extract_state == E_EMIT && !flushed_now && credits_ready && !cw_valid && slot_free && fill_settled
            && (extract_chunk != 4'd0 || credits_full);
  wire extract_free = extract_state == E_IDLE || emit;
  wire issue = state == S_WALK && !flushed_now && pick_valid && extract_free;

  always @(posedge clk) begin
    if (clk_reset || state != S_WALK || issue)
      pick_valid <= 1'b0;
    else
      pick_valid <= select_more && select_counted;
  end

  always @(posedge clk) begin
    pick_chunk <= select_chunk;
    pick_bits <= select_bits;
    pick_strongest <= select_strongest;
    pick_fields <= chunk_fields;
    pick_run1_end <= run1_end;
    pick_run2_start <= run2_start;
    pick_passes <= chunk_passes;
    pick_x <= select_x;
    pick_x2 <= select_x2;
    pick_walk_x <= (select_count < group1_fields) ? select_x : select_x2;
  end

  always @(posedge clk) begin
    if (state != S_WALK)
      select_chunk <= 4'd0;
    else if (issue)
      select_chunk <= select_chunk + 4'd1;
  end

  always @(posedge clk) begin
    if (issue) begin
      extract_chunk <= pick_chunk;
      next_bits <= pick_bits;
      chunk_strongest <= pick_strongest;
      extract_fields <= pick_fields;
      extract_run1_end <= pick_run1_end;
      extract_run2_start <= pick_run2_start;
      extract_first_x <= pick_x;
      extract_second_x <= pick_x2;
    end
  end

  wire field_pass = pass_ready && pass_kind == K_FIELDS;
  wire [3:0] current_pass = extract_passes & ~(extract_passes - 4'd1);
  wire [3:0] later_passes = extract_passes & ~current_pass;
  wire pass_half = current_pass[2] || current_pass[3];
  wire pass_run2 = current_pass[1] || current_pass[3];
  wire following_half = !later_passes[1];
  wire following_run2 = later_passes[1] || !later_passes[2];
  wire [12:0] following_x = (following_run2 ? extract_second_x : extract_first_x) + (following_half ? 13'd56 : 13'd0);

  always @(posedge clk) begin
    if (clk_reset)
      extract_passes <= 4'd0;
    else if (issue)
      extract_passes <= pick_passes;
    else if (field_pass)
      extract_passes <= later_passes;
  end

  // A chunk of a report that a flush has dropped is not emitted, so it waits
  // on no credit or coefficient slot.
  always @(posedge clk) begin
    if (clk_reset) begin
      extract_state <= E_IDLE;
    end else begin
      case (extract_state)
        E_PASS:
          if (field_pass && later_passes == 4'd0)
            extract_state <= E_EMIT;
        E_EMIT:
          if (issue)
            extract_state <= (pick_passes != 4'd0) ? E_PASS : E_EMIT;
          else if (emit || flushed_now)
            extract_state <= E_IDLE;
        default:
          if (issue)
            extract_state <= (pick_passes != 4'd0) ? E_PASS : E_EMIT;
      endcase
    end
  end

  // ranks from counts of aligned groups of 8, 4, 2 and 1 positions
  reg [1:0] pair_count [0:7];
  reg [2:0] quad_count [0:3];
  reg [3:0] octet_count;
  reg [3:0] rank_of [0:15];

  always @(*) begin : rank_count
    integer position;

    for (position = 0; position < 8; position = position + 1)
      pair_count[position] = {1'b0, next_bits[2*position]} + {1'b0, next_bits[2*position+1]};
    for (position = 0; position < 4; position = position + 1)
      quad_count[position] = {1'b0, pair_count[2*position]} + {1'b0, pair_count[2*position+1]};
    octet_count = {1'b0, quad_count[0]} + {1'b0, quad_count[1]};
    for (position = 0; position < 16; position = position + 1)
      rank_of[position] = (position[3] ? octet_count : 4'd0)
                        + (position[2] ? {1'b0, quad_count[position[3:2] - 1]} : 4'd0)
                        + (position[1] ? {2'd0, pair_count[position[3:1] - 1]} : 4'd0)
                        + (position[0] ? {3'd0, next_bits[position - 1]} : 4'd0);
  end

  // field register, filled eight fields a pass
  // kept as sixteen registers, not a memory: as a memory, synthesis widened it
  // to two words of 56 bits, and the registers lost the names that tie them to
  // this array in the equivalence check against the RTL
  (* mem2reg *)
  reg [6:0] fields [0:15];
  reg [7:0] field_write;
  reg [4:0] field_rank [0:7];

  always @(*) begin : field_select
    integer index;

    for (index = 0; index < 8; index = index + 1) begin
      field_rank[index] = {1'b0, pass_half, index[2:0]};
      if (pass_run2)
        field_write[index] = field_pass && field_rank[index] >= extract_run2_start && field_rank[index] < extract_fields;
      else
        field_write[index] = field_pass && field_rank[index] < extract_run1_end;
    end
  end

  always @(posedge clk) begin : field_store
    integer index;

    for (index = 0; index < 8; index = index + 1)
      if (field_write[index])
        fields[{pass_half, index[2:0]}] <= pass_bits[7*index +: 7];
  end

  // A position ranks no higher than its index, so the entries above it are
  // copies of its own entry and their multiplexer inputs merge.
  reg [111:0] reachable [0:15];
  reg [7:0] code_of [0:15];
  reg [6:0] chosen [0:15];

  always @(*) begin : code_select
    integer position;
    integer below;

    for (position = 0; position < 16; position = position + 1) begin
      for (below = 0; below < 16; below = below + 1)
        reachable[position][7*below +: 7] = (below <= position) ? fields[below] : fields[position];
      chosen[position] = reachable[position][7*rank_of[position] +: 7];
      if (chunk_strongest[position])
        code_of[position] = STRONGEST_CODE;
      else if (next_bits[position] && {1'b0, rank_of[position]} < extract_fields)
        code_of[position] = {1'b1, chosen[position]};
      else
        code_of[position] = 8'd0;
    end
  end

  // positions of the chunk being extracted
  reg [15:0] chunk_enable;
  reg [1:0] layer_at [0:15];
  reg [3:0] bank_at [0:15];
  reg [1:0] tap_at [0:15];

  // Positions advance by 16 a chunk. Sixteen is a whole number of layer
  // groups except at rank 3, where the layer also moves on by one.
  wire rank_three = rank_m1 == 2'd2;
  reg [3:0] beam_step;
  reg [1:0] tap_step;

  always @(*) begin
    case ({rank_m1, beams_code})
      {2'd0, 2'd0}: {beam_step, tap_step} = {4'd0, 2'd0};
      {2'd0, 2'd1}: {beam_step, tap_step} = {4'd0, 2'd2};
      {2'd0, 2'd2}: {beam_step, tap_step} = {4'd4, 2'd1};
      {2'd1, 2'd0}: {beam_step, tap_step} = {4'd0, 2'd2};
      {2'd1, 2'd1}: {beam_step, tap_step} = {4'd0, 2'd1};
      {2'd1, 2'd2}: {beam_step, tap_step} = {4'd8, 2'd0};
      {2'd2, 2'd0}: {beam_step, tap_step} = {4'd1, 2'd1};
      {2'd2, 2'd1}: {beam_step, tap_step} = {4'd5, 2'd0};
      {2'd2, 2'd2}: {beam_step, tap_step} = {4'd5, 2'd0};
      {2'd3, 2'd0}: {beam_step, tap_step} = {4'd0, 2'd1};
      {2'd3, 2'd1}: {beam_step, tap_step} = {4'd4, 2'd0};
      default: {beam_step, tap_step} = {4'd4, 2'd0};
    endcase
  end

  function [7:0] first_place;
    input [3:0] offset;
    input [1:0] rank_code;
    input [1:0] beam_count_code;
    reg [1:0] place_layer;
    reg [3:0] group;
    reg [3:0] beam;
    reg [1:0] tap;
    begin
      case (rank_code)
        2'd0: begin
          place_layer = 2'd0;
          group = offset;
        end
        2'd1: begin
          place_layer = {1'b0, offset[0]};
          group = {1'b0, offset[3:1]};
        end
        2'd2: begin
          group = offset / 4'd3;
          place_layer = offset[1:0] - group[1:0] - {group[0], 1'b0};
        end
        default: begin
          place_layer = offset[1:0];
          group = {2'd0, offset[3:2]};
        end
      endcase
      case (beam_count_code)
        2'd0: begin
          beam = {2'd0, group[1:0]};
          tap = group[3:2];
        end
        2'd1: begin
          beam = {1'b0, group[2:0]};
          tap = {1'b0, group[3]};
        end
        default: begin
          beam = (group >= 4'd12) ? group - 4'd12 : group;
          tap = (group >= 4'd12) ? 2'd1 : 2'd0;
        end
      endcase
      first_place = {place_layer, bank_of_beam(beam, beam_count_code), tap};
    end
  endfunction

  // banks 6 and up hold polarization 1, beams L and up
  function [3:0] bank_of_beam;
    input [3:0] beam;
    input [1:0] beam_count_code;
    reg [3:0] beam_count;
    begin
      beam_count = {1'b0, beam_count_code, 1'b0} + 4'd2;
      bank_of_beam = (beam < beam_count) ? beam : beam + 4'd6 - beam_count;
    end
  endfunction

  wire [3:0] bank_gap = 4'd4 - {1'b0, beams_code, 1'b0};
  reg [15:0] layer_wrap;
  reg [3:0] beam_at [0:15];
  reg [4:0] beam_sum [0:15];
  reg [3:0] next_beam [0:15];
  reg [15:0] beam_wrap;

  always @(*) begin : beam_advance
    integer position;

    for (position = 0; position < 16; position = position + 1) begin
      layer_wrap[position] = rank_three && layer_at[position] == 2'd2;
      beam_at[position] = (bank_at[position] >= 4'd6) ? bank_at[position] - bank_gap : bank_at[position];
      beam_sum[position] = {1'b0, beam_at[position]} + {1'b0, beam_step} + {4'd0, layer_wrap[position]};
      beam_wrap[position] = beam_sum[position] >= {1'b0, beam_span};
      next_beam[position] = beam_wrap[position] ? beam_sum[position][3:0] - beam_span : beam_sum[position][3:0];
    end
  end

  // positions of the next chunk, taken when a chunk is emitted
  reg [15:0] enable_next;
  reg [1:0] layer_next [0:15];
  reg [3:0] bank_next [0:15];
  reg [1:0] tap_next [0:15];
  reg [15:0] bank_positions [0:11];

  always @(*) begin : place_advance
    integer position;

    for (position = 0; position < 16; position = position + 1) begin
      if (state != S_WALK) begin
        {layer_next[position], bank_next[position], tap_next[position]} = first_place(position[3:0], rank_m1, beams_code);
      end else if (emit) begin
        if (rank_three)
          layer_next[position] = layer_wrap[position] ? 2'd0 : layer_at[position] + 2'd1;
        else
          layer_next[position] = layer_at[position];
        bank_next[position] = bank_of_beam(next_beam[position], beams_code);
        tap_next[position] = tap_at[position] + tap_step + {1'b0, beam_wrap[position]};
      end else begin
        layer_next[position] = layer_at[position];
        bank_next[position] = bank_at[position];
        tap_next[position] = tap_at[position];
      end
    end
    if (state != S_WALK)
      enable_next = below_limit(4'd0, positions);
    else if (emit)
      enable_next = below_limit(extract_chunk + 4'd1, positions);
    else
      enable_next = chunk_enable;
  end

  always @(*) begin : bank_match
    integer bank;
    integer position;

    for (bank = 0; bank < 12; bank = bank + 1)
      for (position = 0; position < 16; position = position + 1)
        bank_positions[bank][position] = chunk_enable[position] && bank_at[position] == bank[3:0];
  end

  always @(posedge clk) begin : place_update
    integer position;
    integer bank;

    chunk_enable <= enable_next;
    for (position = 0; position < 16; position = position + 1) begin
      layer_at[position] <= layer_next[position];
      bank_at[position] <= bank_next[position];
      tap_at[position] <= tap_next[position];
    end
  end

  // bank needs of the chunk the positions hold, and whether the credits cover them
  reg [2:0] need_now [0:11];
  reg credits_cover;

  always @(*) begin : need_count
    integer bank;

    credits_cover = 1'b1;
    for (bank = 0; bank < 12; bank = bank + 1) begin
      need_now[bank] = bank_count(bank_positions[bank]);
      if (credit_next[bank] < {1'b0, need_now[bank]})
        credits_cover = 1'b0;
    end
  end

  always @(posedge clk) begin : need_update
    integer bank;

    credits_ready <= credits_cover;
    for (bank = 0; bank < 12; bank = bank + 1)
      need[bank] <= need_now[bank];
  end

  // chunk writes
  always @(posedge clk) begin
    if (clk_reset)
      cw_valid <= 1'b0;
    else
      cw_valid <= emit;
  end

  always @(posedge clk) begin : code_output
    integer position;

    if (extract_state == E_EMIT) begin
      cw_enable <= chunk_enable;
      for (position = 0; position < 16; position = position + 1) begin
        cw_code[8*position +: 8] <= code_of[position];
        cw_bank[4*position +: 4] <= bank_at[position];
        cw_addr[6*position +: 6] <= {cslot, layer_at[position], tap_at[position]};
      end
    end
  end

  // bank queue credits

  always @(*) begin : credit_sum
    integer bank;

    credits_full = 1'b1;
    for (bank = 0; bank < 12; bank = bank + 1) begin
      credit_next[bank] = credit[bank] - (emit ? {1'b0, need[bank]} : 4'd0) + {3'd0, done[bank]};
      if (credit[bank] != QUEUE_DEPTH)
        credits_full = 1'b0;
    end
  end

  always @(posedge clk) begin : credit_update
    integer bank;

    if (clk_reset) begin
      done <= 12'd0;
      for (bank = 0; bank < 12; bank = bank + 1)
        credit[bank] <= QUEUE_DEPTH;
    end else begin
      done <= bank_done;
      for (bank = 0; bank < 12; bank = bank + 1)
        credit[bank] <= credit_next[bank];
    end
  end

  // pass sequence
  wire last_layer = pass_layer == rank_m1;
  wire map2_follows = level == 2'd0 && next_row_start > group1_bits;
  wire more_rows = next_row_start < load_limit;
  wire [12:0] next_walk_x = pick_valid ? pick_walk_x : pass_x;

  always @(posedge clk) begin
    if (clk_reset) begin
      pass_valid <= 1'b0;
      pass_kind <= K_BEAMS;
      pass_x <= 13'd0;
      pass_layer <= 2'd0;
      pass_row <= 2'd0;
    end else if (state == S_WAIT) begin
      pass_valid <= 1'b1;
      pass_kind <= K_BEAMS;
      pass_x <= 13'd0;
      pass_layer <= 2'd0;
      pass_row <= 2'd0;
    end else if (flushed_now && state != S_WALK) begin
      pass_valid <= 1'b0;
    end else if (issue) begin
      pass_valid <= pick_passes != 4'd0;
      pass_kind <= K_FIELDS;
      pass_x <= pick_passes[0] ? pick_x : pick_x2;
    end else if (pass_ready) begin
      case (pass_kind)
        K_BEAMS: begin
          pass_kind <= K_LAYER;
          pass_x <= first_layer_x;
        end
        K_LAYER:
          if (!last_layer) begin
            pass_layer <= pass_layer + 2'd1;
            pass_x <= pass_x + layer_stride;
          end else if (level != 2'd2) begin
            pass_kind <= K_REFERENCE;
            pass_x <= reference_offset;
          end else begin
            pass_valid <= 1'b0;
            pass_x <= field1_offset;
          end
        K_REFERENCE: begin
          pass_kind <= K_BITMAP1;
          pass_x <= bitmap1_offset;
        end
        K_BITMAP1:
          if (map2_follows) begin
            pass_kind <= K_BITMAP2;
            pass_x <= bitmap2_base + {5'd0, row_start};
          end else if (more_rows) begin
            pass_row <= pass_row + 2'd1;
            pass_kind <= (next_row_start < group1_bits) ? K_BITMAP1 : K_BITMAP2;
            pass_x <= ((next_row_start < group1_bits) ? bitmap1_offset : bitmap2_base) + {5'd0, next_row_start};
          end else begin
            pass_valid <= 1'b0;
            pass_x <= field1_offset;
          end
        K_BITMAP2:
          if (more_rows) begin
            pass_row <= pass_row + 2'd1;
            pass_x <= bitmap2_base + {5'd0, next_row_start};
          end else begin
            pass_valid <= 1'b0;
            pass_x <= field1_offset;
          end
        default:
          if (later_passes != 4'd0) begin
            pass_x <= following_x;
          end else begin
            pass_valid <= 1'b0;
            pass_x <= next_walk_x;
          end
      endcase
    end else if (state == S_WALK && !pass_valid) begin
      pass_x <= next_walk_x;
    end
  end

  wire header_done = pass_ready && ((pass_kind == K_LAYER && last_layer && level == 2'd2) || pass_kind == K_REFERENCE);
  wire bitmap_done = pass_ready && ((pass_kind == K_BITMAP1 && !map2_follows && !more_rows) || (pass_kind == K_BITMAP2 && !more_rows));
  wire walk_done = (!select_more || flushed_now) && extract_state == E_IDLE;
  wire idle_reads = !pr_valid && !flight1_valid && !flight2_valid;

  // A report's payload slot is released and the next job taken in the cycle
  // that its last read has returned.
  wire drain_done = state == S_DRAIN && idle_reads && !fill_pending;
  wire take_job = job_valid && (state == S_IDLE || state == S_RELEASE || drain_done);

  assign job_pop = take_job;

  // report sequence
  always @(posedge clk) begin
    if (clk_reset) begin
      state <= S_IDLE;
      flushed <= 1'b0;
      fill_valid <= 1'b0;
      slot_release <= 1'b0;
      slot_release_id <= 3'd0;
      cslot <= 2'd0;
      slot_free <= 1'b0;
      fill_pending <= 1'b0;
      fill_seen <= 1'b0;
    end else begin
      fill_valid <= 1'b0;
      slot_release <= 1'b0;
      slot_free <= cslot_free[cslot];
      fill_seen <= fill_valid;

      // the fill waits for every queued write of the report
      if (cmd_flush) begin
        fill_pending <= 1'b0;
      end else if (fill_pending && credits_full) begin
        fill_valid <= 1'b1;
        fill_pending <= 1'b0;
      end

      if (fill_valid)
        cslot <= cslot + 2'd1;

      if (take_job)
        flushed <= job[27] || cmd_flush;
      else if (cmd_flush)
        flushed <= 1'b1;

      case (state)
        S_IDLE:
          if (take_job)
            state <= S_WAIT;
        S_WAIT:
          if (slot_ended[slot]) begin
            if (dropped || slot_error[slot] || flushed_now)
              state <= S_RELEASE;
            else
              state <= S_HEADER;
          end
        S_HEADER:
          if (flushed_now)
            state <= S_DRAIN;
          else if (header_done)
            state <= (level == 2'd2) ? S_WALK : S_BITMAP;
        S_BITMAP:
          if (flushed_now)
            state <= S_DRAIN;
          else if (bitmap_done)
            state <= S_WALK;
        S_WALK:
          if (walk_done)
            state <= S_DRAIN;
        S_DRAIN:
          if (drain_done) begin
            fill_pending <= !flushed_now;
            slot_release <= 1'b1;
            slot_release_id <= slot;
            state <= take_job ? S_WAIT : S_IDLE;
          end
        default: begin
          slot_release <= 1'b1;
          slot_release_id <= slot;
          state <= take_job ? S_WAIT : S_IDLE;
        end
      endcase
    end
  end

  // The walked report's parameters are held for its fill, so that the next
  // report's header passes can run while its writes drain.
  always @(posedge clk) begin
    if (drain_done)
      fill_params <= {vector_count, reference_codes, fill_polarization, frequency_indices, beam_indices,
                      rotation2, rotation1, layout, subbands, taps_code, beams_code, rank_m1, report_id};
  end

  assign fill_slot = cslot;

endmodule
