// Merge tracker: partial lines, their old-line reads, the byte merge and the merged write queue.
module merge_tracker #(
  parameter int TRACKER_ENTRIES = 32,
  parameter int MWQ_DEPTH       = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Partial lines from the write path
  input  logic         partial_valid,
  input  logic         partial_join,
  input  logic [5:0]   partial_join_entry,
  input  logic [29:0]  partial_line,
  input  logic [5:0]   partial_set,
  input  logic [1:0]   partial_way,
  input  logic [2:0]   partial_word,
  input  logic [1:0]   partial_beats,
  input  logic [255:0] partial_data0,
  input  logic [255:0] partial_data1,
  input  logic [31:0]  partial_strb0,
  input  logic [31:0]  partial_strb1,
  input  logic [3:0]   partial_poison0,
  input  logic [3:0]   partial_poison1,
  output logic         partial_accept,
  output logic [5:0]   partial_entry,
  output logic [1:0]   partial_entry_beats,

  // Pending lines for the ordering checks, and pinned ways
  output logic [TRACKER_ENTRIES-1:0]       tracker_item_valid,
  output logic [TRACKER_ENTRIES-1:0][29:0] tracker_item_line,
  output logic [TRACKER_ENTRIES-1:0]       tracker_item_joinable,
  output logic [TRACKER_ENTRIES-1:0][1:0]  tracker_item_beats,
  output logic [MWQ_DEPTH-1:0]             mwq_item_valid,
  output logic [MWQ_DEPTH-1:0][29:0]       mwq_item_line,
  input  logic [5:0]   pin_query_set,
  output logic [3:0]   pin_mask,

  // Old-line reads
  output logic         read_valid,
  output logic [5:0]   read_entry,
  output logic [29:0]  read_line,
  output logic [5:0]   read_set,
  output logic [1:0]   read_way,
  output logic [2:0]   read_word,
  input  logic         read_grant,
  output logic         snapshot_request,
  input  logic         snapshot_grant,
  output logic         presence_valid,
  output logic [5:0]   presence_set,
  output logic [1:0]   presence_way,
  output logic [2:0]   presence_word,
  input  logic         presence_ok,
  input  logic [63:0]  context_live,
  output logic         snapshot_capture,
  output logic         snapshot_present,
  output logic [5:0]   snapshot_entry,

  // Old-line beats: stage 1 at the east input flop, merge in stage 3
  input  logic         rd_valid,
  input  logic [7:0]   rd_tag,
  input  logic         rd_beat,
  input  logic [63:0]  rd_select,
  input  logic [29:0]  beat_line,
  output logic         beat_keep,
  input  logic [3:0]   merge_beat_poison,
  input  logic [255:0] decode_out_data,
  input  logic [3:0]   decode_out_uncorrectable,
  output logic         merge_valid,
  output logic [255:0] merge_data,
  output logic [3:0]   merge_poison,
  output logic [1:0]   merge_index,
  output logic         merge_beat,

  // Encoded merged beats and the merged write queue
  input  logic         merged_valid,
  input  logic [1:0]   merged_index,
  input  logic         merged_beat,
  input  logic [255:0] merged_data,
  input  logic [31:0]  merged_check,
  output logic         mwq_valid,
  output logic [29:0]  mwq_line,
  output logic [5:0]   mwq_set,
  output logic [1:0]   mwq_way,
  output logic [2:0]   mwq_word,
  output logic [63:0]  mwq_check,
  input  logic         mwq_grant,
  output logic [255:0] mwq_beat0,
  output logic [255:0] mwq_beat1,
  input  logic         mwq_sent,

  output logic         err_valid,
  output logic [3:0]   err_type,
  output logic [29:0]  err_addr,
  output logic [12:0]  err_detail,
  output logic [7:0]   err_status
);

  localparam int ENTRY_INDEX = $clog2(TRACKER_ENTRIES);
  localparam int MWQ_INDEX = $clog2(MWQ_DEPTH);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WAIT = 3'd1;      // old-line read not yet granted
  localparam logic [2:0] READ = 3'd2;      // old-line read granted
  localparam logic [2:0] RETURN = 3'd3;    // old data returning, merged line reserved
  localparam logic [2:0] DISCARD = 3'd4;   // merged write queue was full, the read is repeated

  // ----------------------------------------------------------------------
  // ENTRIES
  // ----------------------------------------------------------------------

  logic [TRACKER_ENTRIES-1:0][2:0]   state;
  logic [TRACKER_ENTRIES-1:0][29:0]  entry_line;
  logic [TRACKER_ENTRIES-1:0][5:0]   entry_set;
  logic [TRACKER_ENTRIES-1:0][1:0]   entry_way;
  logic [TRACKER_ENTRIES-1:0][2:0]   entry_word;
  logic [TRACKER_ENTRIES-1:0][1:0]   entry_beats;     // beats holding new bytes
  logic [TRACKER_ENTRIES-1:0]        entry_seen;      // one old beat has arrived
  logic [TRACKER_ENTRIES-1:0][MWQ_INDEX-1:0] entry_mwq;
  logic [TRACKER_ENTRIES-1:0]        entry_snapped;   // the check word is held in the entry's context
  logic [TRACKER_ENTRIES-1:0]        context_busy;    // an AXI read still holds the entry's context

  logic [TRACKER_ENTRIES-1:0] returning;   // an old beat of the entry is at the input flop
  logic                       free_found;
  logic [ENTRY_INDEX-1:0]     free_index;
  logic                       staging_busy;
  logic                       allocate;
  logic                       join_ok;
  logic [ENTRY_INDEX-1:0]     target;

  // Entry e owns read context 63 - e, and the one-hot tag of its old beats selects that context.
  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      context_busy[i] = context_live[63 - i];
    end
  end

  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      returning[i] = rd_select[63 - i] && rd_valid && rd_tag[7:6] == 2'b01;
    end
  end

  // An entry whose last old beat is at the input flop is free for a new line in the same cycle:
  // that beat reads the entry now, and the new line is written at the clock edge.
  logic [TRACKER_ENTRIES-1:0] freeing;

  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int i = TRACKER_ENTRIES - 1; i >= 0; i--) begin
      freeing[i] = returning[i] && entry_seen[i] && (state[i] == RETURN);
      if (state[i] == FREE || freeing[i]) begin
        free_found = 1'b1;
        free_index = ENTRY_INDEX'(i);
      end
    end
  end

  // A partial line joins an entry of its line until the entry's old data starts to arrive.
  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      tracker_item_joinable[i] = (state[i] == WAIT) || (state[i] == READ);
      tracker_item_valid[i] = (state[i] != FREE);
      tracker_item_line[i] = entry_line[i];
      tracker_item_beats[i] = entry_beats[i];
    end
  end

  // The ordering checks see the registered state; the arrival of old data this cycle is checked here.
  assign join_ok = tracker_item_joinable[partial_join_entry[ENTRY_INDEX-1:0]]
                   && !returning[partial_join_entry[ENTRY_INDEX-1:0]]
                   && ((entry_beats[partial_join_entry[ENTRY_INDEX-1:0]] & partial_beats) == 2'b00);
  assign partial_accept = !staging_busy && (partial_join ? join_ok : free_found);
  assign allocate = partial_valid && partial_accept && !partial_join;
  assign target = partial_join ? partial_join_entry[ENTRY_INDEX-1:0] : free_index;
  assign partial_entry = 6'(target);
  assign partial_entry_beats = partial_join ? (entry_beats[target] | partial_beats) : partial_beats;

  // ----------------------------------------------------------------------
  // MERGE MEMORIES AND THEIR WRITE STAGING
  // ----------------------------------------------------------------------

  logic [1:0]              staging_pending;
  logic [1:0]              write_now;
  logic [ENTRY_INDEX-1:0]  staging_entry;
  logic [1:0][255:0]       staging_data;
  logic [1:0][31:0]        staging_strb;
  logic [1:0][3:0]         staging_poison;

  // The staging register takes a new line in the cycle its last row is written.
  assign staging_busy = |(staging_pending & ~write_now);

  logic [1:0]              data_ce;
  logic [1:0]              data_we;
  logic [1:0][5:0]         data_addr;
  logic [1:0][255:0]       data_wdata;
  logic [1:0][255:0]       data_rdata;
  logic [3:0]              enable_ce;
  logic [3:0]              enable_we;
  logic [3:0][5:0]         enable_addr;
  logic [3:0][20:0]        enable_wdata;
  logic [3:0][20:0]        enable_rdata;

  for (genvar m = 0; m < 2; m++) begin : g_merge_data
    sram_merge_data u_merge_data (
      .clk   (clk),
      .ce    (data_ce[m]),
      .we    (data_we[m]),
      .addr  (data_addr[m]),
      .wdata (data_wdata[m]),
      .rdata (data_rdata[m])
    );
  end

  for (genvar q = 0; q < 4; q++) begin : g_byte_enable
    sram_byte_enable u_byte_enable (
      .clk   (clk),
      .ce    (enable_ce[q]),
      .we    (enable_we[q]),
      .addr  (enable_addr[q]),
      .wdata (enable_wdata[q]),
      .rdata (enable_rdata[q])
    );
  end

  // A quarter row: 16 byte enables, their parity, and one parity bit per 32 data bits. A word
  // that arrived with a byte parity error gets a wrong data parity, so the merge poisons it.
  function automatic logic [20:0] quarter_row(input logic [127:0] data, input logic [15:0] enable,
                                              input logic [1:0] poison);
    logic [3:0] group_parity;
    for (int g = 0; g < 4; g++) begin
      group_parity[g] = ~^data[32*g+:32] ^ poison[g/2];
    end
    return {group_parity, ~^enable, enable};
  endfunction

  function automatic logic [TRACKER_ENTRIES-1:0] entry_has_beat(input logic [TRACKER_ENTRIES-1:0][1:0] beats,
                                                                 input int m);
    logic [TRACKER_ENTRIES-1:0] result;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      result[i] = beats[i][m];
    end
    return result;
  endfunction

  logic [1:0] read_now;        // an old beat reads memory m this cycle

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_now[m] = (|returning) && (rd_beat == 1'(m))
                    && (|(returning & entry_has_beat(entry_beats, m)));
      write_now[m] = staging_pending[m] && !read_now[m];
      data_ce[m] = read_now[m] || write_now[m];
      data_we[m] = write_now[m];
      data_addr[m] = read_now[m] ? 6'(rd_tag[5:0]) : 6'(staging_entry);
      data_wdata[m] = staging_data[m];
      for (int h = 0; h < 2; h++) begin
        enable_ce[2*m+h] = data_ce[m];
        enable_we[2*m+h] = data_we[m];
        enable_addr[2*m+h] = data_addr[m];
        enable_wdata[2*m+h] = quarter_row(staging_data[m][128*h+:128], staging_strb[m][16*h+:16],
                                          staging_poison[m][2*h+:2] & {|staging_strb[m][16*h+8+:8],
                                                                       |staging_strb[m][16*h+:8]});
      end
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_pending <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (write_now[m]) begin
          staging_pending[m] <= 1'b0;
        end
      end
      if (partial_valid && partial_accept) begin
        staging_pending <= partial_beats;
      end
    end
  end

  logic staging_clock;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (partial_valid && partial_accept),
    .test_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staging_entry <= target;
    staging_data[0] <= partial_data0;
    staging_data[1] <= partial_data1;
    staging_strb[0] <= partial_strb0;
    staging_strb[1] <= partial_strb1;
    staging_poison[0] <= partial_poison0;
    staging_poison[1] <= partial_poison1;
  end

  // ----------------------------------------------------------------------
  // OLD-LINE READ CANDIDATE
  // ----------------------------------------------------------------------

  logic                   candidate_valid;
  logic [ENTRY_INDEX-1:0] candidate;
  logic [ENTRY_INDEX-1:0] search_start;
  logic                   pick_found;
  logic [ENTRY_INDEX-1:0] pick;
  logic                   candidate_drop;

  // The old-line read leaves at once, so its round trip overlaps the fill of a missing check word.
  // An entry granted without its check word takes the snapshot later, once the word is present;
  // old data that arrives before it is dropped and read again. The search is round-robin, so an
  // entry whose check word is still missing cannot hold up the rest.
  logic [TRACKER_ENTRIES-1:0] eligible;
  logic                       candidate_reads;

  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      eligible[i] = (state[i] == WAIT && !context_busy[i]) || (state[i] == READ && !entry_snapped[i]);
    end
  end

  // First eligible entry at or above the search start, else the first one at all
  logic [TRACKER_ENTRIES-1:0] open_entry;
  logic [TRACKER_ENTRIES-1:0] open_above;
  logic                       found_above;
  logic [ENTRY_INDEX-1:0]     first_above;
  logic [ENTRY_INDEX-1:0]     first_any;

  always_comb begin
    found_above = 1'b0;
    first_above = '0;
    first_any = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      open_entry[i] = eligible[i] && !(candidate_valid && candidate == ENTRY_INDEX'(i));
      open_above[i] = open_entry[i] && (ENTRY_INDEX'(i) >= search_start);
    end
    for (int i = TRACKER_ENTRIES - 1; i >= 0; i--) begin
      if (open_above[i]) begin
        found_above = 1'b1;
        first_above = ENTRY_INDEX'(i);
      end
      if (open_entry[i]) begin
        first_any = ENTRY_INDEX'(i);
      end
    end
    pick_found = |open_entry;
    pick = found_above ? first_above : first_any;
  end

  // The candidate's fields are copied when it is picked, so no wide selection sits before the arbiter.
  logic [29:0] candidate_line;
  logic [5:0]  candidate_set;
  logic [1:0]  candidate_way;
  logic [2:0]  candidate_word;

  // The kind of request is fixed when the candidate is taken: a waiting entry leaves that state only
  // by its own grant, which takes the next candidate.
  logic candidate_kind_read;

  assign candidate_reads = candidate_kind_read;
  assign presence_valid = candidate_valid;
  assign presence_set = candidate_set;
  assign presence_way = candidate_way;
  assign presence_word = candidate_word;
  assign read_valid = candidate_valid && candidate_reads && !context_busy[candidate];
  assign snapshot_request = candidate_valid && !candidate_reads && eligible[candidate] && presence_ok;
  assign read_entry = 6'(candidate);
  assign read_line = candidate_line;
  assign read_set = candidate_set;
  assign read_way = candidate_way;
  assign read_word = candidate_word;
  assign candidate_drop = candidate_valid && (candidate_reads ? context_busy[candidate]
                                                              : !(eligible[candidate] && presence_ok));

  // The search result is registered before its fields are copied, and checked again when it is taken.
  // A newly allocated entry becomes the candidate straight away.
  logic                   pick_valid;
  logic [ENTRY_INDEX-1:0] pick_q;
  logic                   candidate_load;

  assign candidate_load = !candidate_valid || read_grant || snapshot_grant || candidate_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_q <= '0;
    end else begin
      pick_valid <= pick_found && !(candidate_load && !allocate && pick_valid && pick_q == pick);
      pick_q <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
      search_start <= '0;
    end else if (candidate_load) begin
      if (allocate) begin
        candidate_valid <= 1'b1;
        candidate <= free_index;
      end else begin
        candidate_valid <= pick_valid && eligible[pick_q] && !(candidate_valid && candidate == pick_q);
        candidate <= pick_q;
      end
      if (candidate_drop || read_grant || snapshot_grant) begin
        search_start <= candidate + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      candidate_kind_read <= allocate || (state[pick_q] == WAIT);
      if (allocate) begin
        candidate_line <= partial_line;
        candidate_set <= partial_set;
        candidate_way <= partial_way;
        candidate_word <= partial_word;
      end else begin
        candidate_line <= entry_line[pick_q];
        candidate_set <= entry_set[pick_q];
        candidate_way <= entry_way[pick_q];
        candidate_word <= entry_word[pick_q];
      end
    end
  end

  // Snapshot of the check word, read in the grant cycle and written into the entry's context a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_capture <= 1'b0;
      snapshot_present <= 1'b0;
    end else begin
      snapshot_capture <= read_grant || snapshot_grant;
      snapshot_present <= presence_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant || snapshot_grant) begin
      snapshot_entry <= 6'(candidate);
    end
  end

  // ----------------------------------------------------------------------
  // MERGED WRITE QUEUE RESERVATION
  // ----------------------------------------------------------------------

  logic [MWQ_DEPTH-1:0]       mwq_reserved;
  logic [MWQ_DEPTH-1:0]       mwq_granted;
  logic [MWQ_DEPTH-1:0][1:0]  mwq_done;
  logic [MWQ_DEPTH-1:0][29:0] mwq_line_q;
  logic [MWQ_DEPTH-1:0][5:0]  mwq_set_q;
  logic [MWQ_DEPTH-1:0][1:0]  mwq_way_q;
  logic [MWQ_DEPTH-1:0][2:0]  mwq_word_q;
  logic [MWQ_DEPTH-1:0][63:0] mwq_check_q;
  logic [MWQ_DEPTH-1:0][1:0][255:0] mwq_data;
  logic [MWQ_INDEX-1:0]       mwq_alloc;
  logic [MWQ_INDEX-1:0]       mwq_grant_index;
  logic [MWQ_INDEX-1:0]       mwq_send_index;

  logic                   beat_arrives;
  logic [ENTRY_INDEX-1:0] beat_entry;
  logic                   first_beat;
  logic                   reserve;
  logic                   replay;

  assign beat_arrives = |returning;
  assign beat_entry = rd_tag[ENTRY_INDEX-1:0];
  assign first_beat = beat_arrives && (state[beat_entry] == READ);
  assign beat_keep = reserve || (state[beat_entry] == RETURN);
  assign reserve = first_beat && entry_snapped[beat_entry] && !mwq_reserved[mwq_alloc];
  assign replay = first_beat && !(entry_snapped[beat_entry] && !mwq_reserved[mwq_alloc]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mwq_reserved <= '0;
      mwq_granted <= '0;
      mwq_done <= '0;
      mwq_alloc <= '0;
      mwq_grant_index <= '0;
      mwq_send_index <= '0;
    end else begin
      if (reserve) begin
        mwq_reserved[mwq_alloc] <= 1'b1;
        mwq_granted[mwq_alloc] <= 1'b0;
        mwq_done[mwq_alloc] <= 2'b00;
        mwq_alloc <= mwq_alloc + 1'b1;
      end
      if (merged_valid) begin
        mwq_done[merged_index][merged_beat] <= 1'b1;
      end
      if (mwq_grant) begin
        mwq_granted[mwq_grant_index] <= 1'b1;
        mwq_grant_index <= mwq_grant_index + 1'b1;
      end
      if (mwq_sent) begin
        mwq_reserved[mwq_send_index] <= 1'b0;
        mwq_send_index <= mwq_send_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      mwq_line_q[mwq_alloc] <= entry_line[beat_entry];
      mwq_set_q[mwq_alloc] <= entry_set[beat_entry];
      mwq_way_q[mwq_alloc] <= entry_way[beat_entry];
      mwq_word_q[mwq_alloc] <= entry_word[beat_entry];
    end
    if (merged_valid) begin
      if (merged_beat) mwq_check_q[merged_index][63:32] <= merged_check;
      else mwq_check_q[merged_index][31:0] <= merged_check;
    end
  end

  // One clock gate per merged beat
  for (genvar i = 0; i < MWQ_DEPTH; i++) begin : g_mwq
    for (genvar b = 0; b < 2; b++) begin : g_beat
      logic         beat_clock;
      logic [255:0] data_q;

      clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (merged_valid && MWQ_INDEX'(merged_index) == MWQ_INDEX'(i) && merged_beat == 1'(b)),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        data_q <= merged_data;
      end

      assign mwq_data[i][b] = data_q;
    end
  end

  // The head may be granted in the cycle its second beat leaves the encoders.
  logic last_beat_now;

  assign last_beat_now = merged_valid && merged_beat && (MWQ_INDEX'(merged_index) == mwq_grant_index)
                         && mwq_done[mwq_grant_index][0];
  assign mwq_valid = mwq_reserved[mwq_grant_index] && !mwq_granted[mwq_grant_index]
                     && ((mwq_done[mwq_grant_index] == 2'b11) || last_beat_now);
  assign mwq_line = mwq_line_q[mwq_grant_index];
  assign mwq_set = mwq_set_q[mwq_grant_index];
  assign mwq_way = mwq_way_q[mwq_grant_index];
  assign mwq_word = mwq_word_q[mwq_grant_index];
  assign mwq_check = last_beat_now ? {merged_check, mwq_check_q[mwq_grant_index][31:0]} : mwq_check_q[mwq_grant_index];
  assign mwq_beat0 = mwq_data[mwq_send_index][0];
  assign mwq_beat1 = mwq_data[mwq_send_index][1];

  always_comb begin
    for (int i = 0; i < MWQ_DEPTH; i++) begin
      mwq_item_valid[i] = mwq_reserved[i] && !mwq_granted[i];
      mwq_item_line[i] = mwq_line_q[i];
    end
  end

  // ----------------------------------------------------------------------
  // ENTRY STATE
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      entry_seen <= '0;
      entry_snapped <= '0;
    end else begin
      if (snapshot_capture && snapshot_present) begin
        entry_snapped[snapshot_entry[ENTRY_INDEX-1:0]] <= 1'b1;
      end
      if (read_grant) begin
        state[candidate] <= READ;
      end
      if (beat_arrives) begin
        entry_seen[beat_entry] <= !entry_seen[beat_entry];
        if (reserve) begin
          state[beat_entry] <= RETURN;
        end else if (replay) begin
          state[beat_entry] <= DISCARD;
        end else if (entry_seen[beat_entry]) begin
          // The second old beat frees the entry; the merged line lives on in its queue entry.
          state[beat_entry] <= (state[beat_entry] == DISCARD) ? WAIT : FREE;
        end
      end
      if (allocate) begin
        state[free_index] <= WAIT;
        entry_seen[free_index] <= 1'b0;
        entry_snapped[free_index] <= 1'b0;
      end
    end
  end

  // The line fields of an entry are written once, at allocation, through a clock gate of its own.
  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_entry
    logic        info_clock;
    logic [29:0] line_q;
    logic [5:0]  set_q;
    logic [1:0]  way_q;
    logic [2:0]  word_q;

    clock_gate u_info_gate (
      .clk         (clk),
      .enable      (allocate && free_index == ENTRY_INDEX'(i)),
      .test_enable (scan_en),
      .gated_clk   (info_clock)
    );

    always_ff @(posedge info_clock) begin
      line_q <= partial_line;
      set_q <= partial_set;
      way_q <= partial_way;
      word_q <= partial_word;
    end

    assign entry_line[i] = line_q;
    assign entry_set[i] = set_q;
    assign entry_way[i] = way_q;
    assign entry_word[i] = word_q;
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_beats[free_index] <= partial_beats;
    end else if (partial_valid && partial_accept) begin
      entry_beats[target] <= entry_beats[target] | partial_beats;
    end
    if (reserve) begin
      entry_mwq[beat_entry] <= mwq_alloc;
    end
  end

  // ----------------------------------------------------------------------
  // MERGE PIPELINE
  // ----------------------------------------------------------------------

  // Stage 2: memory read in flight. A joined line still in staging is taken from there.
  logic                 t2_valid;
  logic                 t2_beat;
  logic                 t2_has_data;
  logic                 t2_forward;
  logic [MWQ_INDEX-1:0] t2_mwq;
  logic [29:0]          t2_line;
  logic [255:0]         t2_forward_data;
  logic [31:0]          t2_forward_strb;
  logic [3:0]           t2_forward_poison;

  logic forward;

  assign forward = staging_pending[rd_beat] && (staging_entry == beat_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= beat_arrives && (reserve || state[beat_entry] == RETURN);
    end
  end

  always_ff @(posedge clk) begin
    t2_beat <= rd_beat;
    t2_has_data <= entry_beats[beat_entry][rd_beat];
    t2_forward <= forward;
    t2_mwq <= reserve ? mwq_alloc : entry_mwq[beat_entry];
    t2_line <= entry_line[beat_entry];
    t2_forward_data <= staging_data[rd_beat];
    t2_forward_strb <= staging_strb[rd_beat];
    t2_forward_poison <= staging_poison[rd_beat];
  end

  // Stage 3: new bytes registered straight from the memories
  logic                 t3_valid;
  logic                 t3_beat;
  logic [MWQ_INDEX-1:0] t3_mwq;
  logic [29:0]          t3_line;
  logic [255:0]         t3_data;
  logic [31:0]          t3_enable;
  logic [7:0]           t3_group_bad;     // new data parity, per 32 bits
  logic [1:0]           t3_enable_bad;    // enable parity, per quarter

  logic [1:0][20:0]     row;

  assign row[0] = enable_rdata[{t2_beat, 1'b0}];
  assign row[1] = enable_rdata[{t2_beat, 1'b1}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge clk) begin
    t3_beat <= t2_beat;
    t3_mwq <= t2_mwq;
    t3_line <= t2_line;
    if (t2_forward) begin
      t3_data <= t2_forward_data;
      t3_enable <= t2_forward_strb;
      for (int g = 0; g < 8; g++) begin
        t3_group_bad[g] <= t2_forward_poison[g/2] && (|t2_forward_strb[8*(g/2)+:8]);
      end
      t3_enable_bad <= '0;
    end else if (t2_has_data) begin
      t3_data <= data_rdata[t2_beat];
      t3_enable <= {row[1][15:0], row[0][15:0]};
      for (int h = 0; h < 2; h++) begin
        for (int g = 0; g < 4; g++) begin
          t3_group_bad[4*h+g] <= !(^{row[h][17+g], data_rdata[t2_beat][128*h+32*g+:32]});
        end
        t3_enable_bad[h] <= !(^row[h][16:0]);
      end
    end else begin
      t3_enable <= '0;
      t3_group_bad <= '0;
      t3_enable_bad <= '0;
    end
  end

  // Merge with the corrected old beat. An old word that was bad keeps its poison unless every
  // byte of it is new (DR-7); a new word that arrived bad is poisoned as well.
  logic [3:0] word_full;
  logic [3:0] word_touched;
  logic [3:0] old_bad;
  logic [3:0] new_bad;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_full[j] = &t3_enable[8*j+:8];
      word_touched[j] = |t3_enable[8*j+:8];
      old_bad[j] = decode_out_uncorrectable[j] || merge_beat_poison[j];
      new_bad[j] = ((t3_group_bad[2*j] || t3_group_bad[2*j+1]) && word_touched[j]) || t3_enable_bad[j/2];
      merge_poison[j] = (old_bad[j] && !word_full[j]) || new_bad[j];
    end
    for (int b = 0; b < 32; b++) begin
      merge_data[8*b+:8] = t3_enable[b] ? t3_data[8*b+:8] : decode_out_data[8*b+:8];
    end
  end

  assign merge_valid = t3_valid;
  assign merge_index = 2'(t3_mwq);
  assign merge_beat = t3_beat;

  // ----------------------------------------------------------------------
  // PINNED WAYS
  // ----------------------------------------------------------------------

  logic [3:0] pin_found;

  always_ff @(posedge clk) begin
    pin_mask <= pin_found;
  end

  always_comb begin
    pin_found = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (state[i] != FREE && entry_set[i] == pin_query_set) begin
        pin_found[entry_way[i]] = 1'b1;
      end
    end
    for (int i = 0; i < MWQ_DEPTH; i++) begin
      if (mwq_item_valid[i] && mwq_set_q[i] == pin_query_set) begin
        pin_found[mwq_way_q[i]] = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // EVENTS
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_status <= '0;
    end else begin
      err_valid <= t3_valid && (|merge_poison);
      err_status <= {6'd0, t3_valid && (|merge_poison), 1'b0};
    end
  end

  logic [1:0] first_word;

  assign first_word = merge_poison[0] ? 2'd0 : (merge_poison[1] ? 2'd1 : (merge_poison[2] ? 2'd2 : 2'd3));

  always_ff @(posedge clk) begin
    err_type <= 4'd9;
    err_addr <= t3_line;
    err_detail <= {2'd0, t3_beat, first_word, 8'd0};
  end

  // ----------------------------------------------------------------------
  // ASSERTIONS
  // ----------------------------------------------------------------------

  // A1: an old-line read leaves only while no AXI read holds its context
  assert property (@(posedge clk) disable iff (!rst_n) read_grant |-> !context_busy[candidate]);

  // A3: a kept old beat reads the line of its own entry from the context
  assert property (@(posedge clk) disable iff (!rst_n) beat_arrives && beat_keep |-> beat_line == entry_line[beat_entry]);

  // A4: the snapshot flag rises only at an edge that writes the context's check group
  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_snapped_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     $rose(entry_snapped[i]) |-> $past(snapshot_capture && snapshot_present && snapshot_entry == 6'(i)));
  end

endmodule
