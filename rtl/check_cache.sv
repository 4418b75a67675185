// Check-line cache: four-way tag lookup, fill slots, check-word banks with byte parity, write-backs and flush.
module check_cache #(
  parameter int SLOTS = 16,
  parameter int PREFETCH_DISTANCE = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  // Lookup, three stages: tag read, compare, result
  input  logic         lookup_valid,
  input  logic [29:0]  lookup_check_line,
  input  logic [2:0]   lookup_word,
  input  logic         lookup_need_word,
  output logic         lookup_result_valid,
  output logic         lookup_result_retry,
  output logic         lookup_result_alloc,
  output logic [5:0]   lookup_result_set,
  output logic [1:0]   lookup_result_way,
  output logic [5:0]   pin_query_set,
  output logic         lookup_hold,
  input  logic [3:0]   pin_sched,
  input  logic [3:0]   pin_write,
  input  logic [3:0]   pin_tracker,
  input  logic [7:0][143:0] region_table,

  // Presence of a check word
  input  logic         presence_a_valid,
  input  logic [5:0]   presence_a_set,
  input  logic [1:0]   presence_a_way,
  input  logic [2:0]   presence_a_word,
  output logic         presence_a_ok,
  input  logic         presence_b_valid,
  input  logic [5:0]   presence_b_set,
  input  logic [1:0]   presence_b_way,
  input  logic [2:0]   presence_b_word,
  output logic         presence_b_ok,

  // Snapshot read, check word update, refetch
  input  logic         snapshot_valid,
  input  logic [5:0]   snapshot_set,
  input  logic [1:0]   snapshot_way,
  input  logic [2:0]   snapshot_word,
  output logic         bank_ok,
  output logic [63:0]  snapshot_data,
  output logic [7:0]   snapshot_parity,
  output logic         snapshot_dirty,
  input  logic         update_valid,
  input  logic [5:0]   update_set,
  input  logic [1:0]   update_way,
  input  logic [2:0]   update_word,
  input  logic [63:0]  update_check,
  input  logic         refetch_valid,
  input  logic [5:0]   refetch_set,
  input  logic [1:0]   refetch_way,
  output logic         refetch_accept,

  // Fills
  output logic         fill_request_valid,
  output logic [29:0]  fill_request_line,
  output logic [3:0]   fill_request_slot,
  input  logic         fill_grant,
  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  input  logic [7:0]   rd_tag,
  input  logic         rd_beat,
  input  logic [31:0]  rd_datapar,

  // Write-backs
  output logic         writeback_valid,
  output logic [29:0]  writeback_line,
  input  logic         writeback_grant,
  output logic [255:0] writeback_beat0,
  output logic [255:0] writeback_beat1,
  input  logic         writeback_sent,
  input  logic         writeback_queued,    // a granted write-back still waits in the east queues

  input  logic         flush_start,
  output logic         flush_busy,
  output logic         cache_dirty,

  input  logic         inject_arm,
  input  logic         inject_continuous,
  input  logic [1:0]   inject_path,
  input  logic [7:0]   inject_bit0,
  output logic         inject_fired,

  output logic         err_valid,
  output logic [3:0]   err_type,
  output logic [29:0]  err_addr,
  output logic [12:0]  err_detail,
  output logic [7:0]   err_status
);

  localparam int SLOT_INDEX = $clog2(SLOTS);

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_IDLE = 3'd1;    // allocated, words marked by full writes, no fill asked
  localparam logic [2:0] SLOT_WANT = 3'd2;    // fill wanted
  localparam logic [2:0] SLOT_ISSUED = 3'd3;  // fill request granted
  localparam logic [2:0] SLOT_DONE = 3'd4;    // line complete, victim write-back still pending

  // ----------------------------------------------------------------------
  // LINE STATE
  // ----------------------------------------------------------------------

  logic [63:0][3:0] line_valid;
  logic [63:0][3:0] line_dirty;
  logic [63:0][2:0] plru;

  // Pseudo-LRU: bit 2 picks the half, bits 1 and 0 the way within the lower and upper half.
  function automatic logic [1:0] plru_victim(input logic [2:0] bits);
    return bits[2] ? {1'b1, bits[0]} : {1'b0, bits[1]};
  endfunction

  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    result[2] = !way[1];
    if (way[1]) begin
      result[0] = !way[0];
    end else begin
      result[1] = !way[0];
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // FILL SLOTS
  // ----------------------------------------------------------------------

  logic [SLOTS-1:0][2:0]  slot_state;
  logic [SLOTS-1:0][29:0] slot_line;
  logic [SLOTS-1:0][5:0]  slot_set;
  logic [SLOTS-1:0][1:0]  slot_way;
  logic [SLOTS-1:0][7:0]  slot_marks;
  logic [SLOTS-1:0]       slot_beat0;
  logic [SLOTS-1:0]       slot_beat1;
  logic [SLOTS-1:0]       slot_victim;       // victim write-back not yet granted
  logic [SLOTS-1:0][29:0] slot_victim_line;
  logic [SLOTS-1:0]       slot_victim_read;  // victim words not yet read from the banks
  logic                   flush_victim;      // flush write-back not yet granted
  logic [29:0]            flush_victim_line;
  logic [1:0]             flush_victim_way;

  logic [SLOTS-1:0]       slot_live;
  logic [SLOTS-1:0]       slot_victim_release;  // victim write-back granted in this cycle
  logic [SLOTS-1:0]       slot_victim_held;     // victim still pending after this cycle

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_live[i] = (slot_state[i] != SLOT_FREE) || slot_victim[i];
    end
  end

  // A slot on a way that has not got its whole line, and the marks of the queried word
  function automatic logic word_missing(input logic [SLOTS-1:0][2:0] state, input logic [SLOTS-1:0][5:0] sets,
                                        input logic [SLOTS-1:0][1:0] ways, input logic [SLOTS-1:0][7:0] marks,
                                        input logic [5:0] set, input logic [1:0] way, input logic [2:0] word);
    logic missing;
    missing = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (state[i] != SLOT_FREE && state[i] != SLOT_DONE && sets[i] == set && ways[i] == way && !marks[i][word]) begin
        missing = 1'b1;
      end
    end
    return missing;
  endfunction

  assign presence_a_ok = !word_missing(slot_state, slot_set, slot_way, slot_marks,
                                       presence_a_set, presence_a_way, presence_a_word);
  assign presence_b_ok = !word_missing(slot_state, slot_set, slot_way, slot_marks,
                                       presence_b_set, presence_b_way, presence_b_word);

  // ----------------------------------------------------------------------
  // TAG MEMORIES
  // ----------------------------------------------------------------------

  logic [5:0]        flush_set;
  logic [1:0]        flush_way;

  logic [3:0]        tag_ce;
  logic [3:0]        tag_we;
  logic [5:0]        tag_addr;
  logic [27:0]       tag_wdata;
  logic [3:0][27:0]  tag_rdata;

  for (genvar w = 0; w < 4; w++) begin : g_tag
    sram_tag u_tag (
      .clk   (clk),
      .ce    (tag_ce[w]),
      .we    (tag_we[w]),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[w])
    );
  end

  // ----------------------------------------------------------------------
  // LOOKUP PIPELINE
  // ----------------------------------------------------------------------

  logic        a_valid;
  logic [29:0] a_line;
  logic [2:0]  a_word;
  logic        a_need;
  logic        a_prefetch;
  logic [29:0] a_prefetch_line;
  logic [29:0] a_probe_line;
  logic        b_valid;
  logic        b_prefetch;
  logic [29:0] b_line;
  logic [2:0]  b_word;
  logic        b_need;
  logic [SLOTS-1:0] b_slot_match;
  logic [SLOTS-1:0] b_victim_match;
  logic             b_flush_match;
  logic [3:0]       b_slot_pins;      // ways of the set held by fill slots, found in stage A
  logic        c_alloc_tag;
  logic        c_prefetch_alloc;
  logic        c_conflict;
  logic        c_victim_dirty;
  logic [5:0]  c_set;
  logic [1:0]  c_way;
  logic [23:0] c_tag;
  logic        squash;
  logic        b_commit;
  logic        prefetch_go;

  assign squash = lookup_result_valid && (lookup_result_retry || lookup_result_alloc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_prefetch <= 1'b0;
      b_valid <= 1'b0;
      b_prefetch <= 1'b0;
    end else begin
      a_valid <= (lookup_valid || prefetch_go) && !squash;
      a_prefetch <= prefetch_go && !squash;
      b_valid <= a_valid && !squash;
      b_prefetch <= a_prefetch && !squash;
    end
  end

  // A prefetch enters stage A in a cycle that the scheduler leaves without a lookup. Its line is
  // selected after the stage A register, which keeps this mux off the issue select path.
  assign a_probe_line = a_prefetch ? a_prefetch_line : a_line;

  always_ff @(posedge clk) begin
    a_line <= lookup_check_line;
    a_word <= lookup_word;
    a_need <= lookup_need_word;
    b_line <= a_probe_line;
    b_word <= a_word;
    b_need <= a_need || a_prefetch;
    b_slot_pins <= '0;
    b_flush_match <= flush_victim && (flush_victim_line == a_probe_line);
    for (int i = 0; i < SLOTS; i++) begin
      b_slot_match[i] <= (slot_state[i] != SLOT_FREE) && (slot_line[i] == a_probe_line);
      b_victim_match[i] <= slot_victim[i] && (slot_victim_line[i] == a_probe_line);
      if (slot_live[i] && slot_set[i] == a_probe_line[5:0]) begin
        b_slot_pins[slot_way[i]] <= 1'b1;
      end
    end
  end

  // The tag memories are written in the result cycle of an allocation, which drops the lookups behind it.
  logic flush_tag_read;
  logic flush_pause;       // lookups held for the flush's tag read

  logic refetch_tag_read;

  assign tag_addr = c_alloc_tag ? c_set
                    : (a_valid ? a_probe_line[5:0] : (refetch_tag_read ? refetch_set : flush_set));
  assign tag_ce = c_alloc_tag ? 4'b0001 << c_way : {4{a_valid || refetch_tag_read || flush_tag_read}};
  assign tag_we = c_alloc_tag ? 4'b0001 << c_way : 4'b0000;
  assign tag_wdata = {1'b0, ~^c_tag[23:16], ~^c_tag[15:8], ~^c_tag[7:0], c_tag};

  // COMPARE
  logic [5:0]  b_set;
  logic [23:0] b_tag;
  logic [3:0]  way_parity_ok;
  logic [3:0]  way_hit;
  logic        hit;
  logic [1:0]  hit_way;
  logic [3:0]  pinned;
  logic [3:0]  candidate;
  logic        victim_found;
  logic [1:0]  victim_way;
  logic        victim_dirty;
  logic        slot_hit;
  logic [SLOT_INDEX-1:0] slot_hit_index;
  logic        victim_busy;
  logic        retry;
  logic        conflict;
  logic                  b_free_found;
  logic [SLOT_INDEX-1:0] b_free_index;
  logic        writeback_busy;

  assign b_set = b_line[5:0];
  assign b_tag = b_line[29:6];

  // Ways pinned outside the cache are asked for in stage A and come back registered by their units.
  // Lines entering the queues in the two result cycles since then are added from the result register.
  logic       c_previous_valid;
  logic [5:0] c_previous_set;
  logic [1:0] c_previous_way;

  assign pin_query_set = a_probe_line[5:0];

  always_ff @(posedge clk) begin
    c_previous_set <= lookup_result_set;
    c_previous_way <= lookup_result_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_previous_valid <= 1'b0;
    end else begin
      c_previous_valid <= (lookup_result_valid && !lookup_result_retry) || c_prefetch_alloc;
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_parity_ok[w] = (^{tag_rdata[w][26], tag_rdata[w][23:16]}) && (^{tag_rdata[w][25], tag_rdata[w][15:8]})
                         && (^{tag_rdata[w][24], tag_rdata[w][7:0]});
      way_hit[w] = line_valid[b_set][w] && way_parity_ok[w] && (tag_rdata[w][23:0] == b_tag);
    end
    hit = |way_hit;
    hit_way = way_hit[3] ? 2'd3 : (way_hit[2] ? 2'd2 : (way_hit[1] ? 2'd1 : 2'd0));
    // A line with a live slot has its tag written, even if the tag now fails parity.
    if (slot_hit) begin
      hit = 1'b1;
      hit_way = slot_way[slot_hit_index];
    end
  end

  always_comb begin
    pinned = pin_sched | pin_write | pin_tracker;
    if (c_previous_valid && c_previous_set == b_set) begin
      pinned[c_previous_way] = 1'b1;
    end
    pinned = pinned | b_slot_pins;
    if (lookup_result_valid && !lookup_result_retry && lookup_result_set == b_set) begin
      pinned[lookup_result_way] = 1'b1;
    end
    candidate = ~pinned;
    victim_found = |candidate;
    victim_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (candidate[w]) begin
        victim_way = 2'(w);
      end
    end
    if (candidate[plru_victim(plru[b_set])]) begin
      victim_way = plru_victim(plru[b_set]);
    end
    for (int w = 3; w >= 0; w--) begin
      if (candidate[w] && !line_valid[b_set][w]) begin
        victim_way = 2'(w);
      end
    end
    victim_dirty = line_valid[b_set][victim_way] && line_dirty[b_set][victim_way] && way_parity_ok[victim_way];
  end

  always_comb begin
    slot_hit = 1'b0;
    slot_hit_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (b_slot_match[i] && slot_live[i]) begin
        slot_hit = 1'b1;
        slot_hit_index = SLOT_INDEX'(i);
      end
    end
  end

  // A prefetch that allocates drops no lookup. The scheduler left the cycle behind it empty, so no
  // lookup reads the tags while they are written. The lookup in stage B read its tags before the
  // allocation, so it retries if it is of the same set, and it retries on a miss with a dirty victim
  // if the allocation has one too, since the write-back buffer has not seen that yet. It takes the
  // next free slot. Such a retry turns no idle slot into a fill request.
  assign victim_busy = (|b_victim_match) || b_flush_match;
  assign conflict = c_prefetch_alloc && ((b_set == c_set) || (!hit && victim_dirty && c_victim_dirty));
  assign retry = victim_busy || conflict
                 || (!hit && (!victim_found || !b_free_found || (victim_dirty && writeback_busy)));
  assign b_commit = b_valid && !squash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_result_valid <= 1'b0;
      lookup_result_retry <= 1'b0;
      lookup_result_alloc <= 1'b0;
      c_prefetch_alloc <= 1'b0;
      c_conflict <= 1'b0;
      c_alloc_tag <= 1'b0;
    end else begin
      // A prefetch reports nothing to the scheduler. One that hits or has to retry is dropped.
      lookup_result_valid <= b_commit && !b_prefetch;
      lookup_result_retry <= b_commit && retry && !b_prefetch;
      lookup_result_alloc <= b_commit && !retry && !hit && !b_prefetch;
      c_prefetch_alloc <= b_commit && !retry && !hit && b_prefetch;
      c_conflict <= b_commit && conflict;
      c_alloc_tag <= b_commit && !retry && !hit;
    end
  end

  // Stage C applies what stage B decided, so the tag compare needs to reach only these registers.
  logic                  c_hit;
  logic                  c_need;
  logic [2:0]            c_word;
  logic [29:0]           c_line;
  logic                  c_slot_hit;
  logic [SLOT_INDEX-1:0] c_slot_index;
  logic [29:0]           c_victim_line;
  logic [SLOT_INDEX-1:0] c_free_index;
  logic                  c_ok;
  logic                  c_alloc;

  always_ff @(posedge clk) begin
    lookup_result_set <= b_set;
    lookup_result_way <= hit ? hit_way : victim_way;
    c_set <= b_set;
    c_way <= hit ? hit_way : victim_way;
    c_tag <= b_tag;
    c_hit <= hit;
    c_need <= b_need;
    c_word <= b_word;
    c_line <= b_line;
    c_slot_hit <= slot_hit;
    c_slot_index <= slot_hit_index;
    c_victim_dirty <= victim_dirty;
    c_victim_line <= {tag_rdata[victim_way][23:0], b_set};
    c_free_index <= b_free_index;
  end

  always_comb begin
    b_free_found = 1'b0;
    b_free_index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_live[i] && !(c_prefetch_alloc && c_free_index == SLOT_INDEX'(i))) begin
        b_free_found = 1'b1;
        b_free_index = SLOT_INDEX'(i);
      end
    end
  end

  assign c_ok = lookup_result_valid && !lookup_result_retry;
  assign c_alloc = lookup_result_alloc;

  // ----------------------------------------------------------------------
  // PREFETCH
  // ----------------------------------------------------------------------

  // A cold stream is a run of lookups that need their words, each moving on to the next check line
  // within 128 cycles and finding it missing or still filling. From its fourth such step on, every step
  // asks for the check line PREFETCH_DISTANCE further on, and the run then also goes on over lines that
  // its prefetches brought in. The request runs through the lookup stages in a cycle that the scheduler
  // leaves free, and allocates a slot that wants its fill as a read's miss would. Warm lines and slow
  // or short runs take no prefetch, so they cost no lookup cycle.
  logic        stream_valid;
  logic [29:0] stream_line;
  logic [6:0]  stream_age;
  logic [1:0]  stream_run;
  logic        stream_new;
  logic        stream_step;
  logic        prefetch_start;
  logic        prefetch_pending;
  logic [29:0] prefetch_line;
  logic [1:0]  region_index;
  logic [2:0]  region_count;     // pairs of table entries compared with the prefetch line
  logic [1:0]  region_hit;
  logic        prefetch_mapped;

  assign stream_new = c_ok && c_need && (!stream_valid || c_line != stream_line);
  assign stream_step = stream_new && stream_valid && (c_line == stream_line + 30'd1) && (stream_age != 7'h7F)
                       && (c_alloc || c_slot_hit || stream_run == 2'd3);
  assign prefetch_start = stream_step && stream_run == 2'd3;

  always_ff @(posedge clk) begin
    if (stream_new) begin
      stream_line <= c_line;
    end
    if (prefetch_start) begin
      prefetch_line <= c_line + 30'(PREFETCH_DISTANCE);
    end
    if (prefetch_go) begin
      a_prefetch_line <= prefetch_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_age <= '0;
      stream_run <= '0;
      prefetch_pending <= 1'b0;
      region_index <= '0;
      region_count <= 3'd4;
      prefetch_mapped <= 1'b0;
    end else begin
      if (stream_new) begin
        stream_valid <= 1'b1;
        stream_age <= '0;
        stream_run <= !stream_step ? 2'd0 : (stream_run == 2'd3 ? 2'd3 : stream_run + 2'd1);
      end else if (stream_age != 7'h7F) begin
        stream_age <= stream_age + 7'd1;
      end
      prefetch_pending <= prefetch_start
                          || (prefetch_pending && !prefetch_go && !flush_busy
                              && (region_count != 3'd4 || prefetch_mapped));
      region_index <= region_index + 2'd1;
      if (prefetch_start) begin
        region_count <= '0;
        prefetch_mapped <= 1'b0;
      end else if (region_count != 3'd4) begin
        region_count <= region_count + 3'd1;
        if (|region_hit) begin
          prefetch_mapped <= 1'b1;
        end
      end
    end
  end

  // Only the check area of a protected region is read, so a stream that reaches the end of its
  // region sends no request outside it. The table is compared two entries a cycle, which keeps the
  // compare small, and the prefetch waits the four cycles.
  for (genvar h = 0; h < 2; h++) begin : g_region
    logic [143:0] entry;
    logic [5:0]   size;
    logic [29:0]  mask;
    logic [29:0]  check_base;

    assign entry = region_table[{region_index, 1'(h)}];
    assign size = entry[109:104];

    always_comb begin
      for (int k = 0; k < 30; k++) begin
        mask[k] = (6'(k + 6) < size);
      end
    end

    assign check_base = {entry[99:96], entry[95:76], 6'd0} | (mask & ~(mask >> 3));
    assign region_hit[h] = entry[127] && entry[112] && (size >= 6'd12) && (size <= 6'd36)
                           && ((prefetch_line & ~(mask >> 3)) == check_base);
  end

  // The scheduler holds its lookup in the cycle the prefetch enters, so a run of lookups cannot starve
  // it, and again two cycles later, which leaves the tag memories free for its tag write. One prefetch
  // is in the stages at a time. The flush walk holds lookups for its tag reads in the same way.
  logic prefetch_ready;

  assign prefetch_ready = prefetch_pending && region_count == 3'd4 && prefetch_mapped && !refetch_valid
                          && !flush_busy && !a_prefetch && !b_prefetch;
  assign lookup_hold = prefetch_ready || b_prefetch || flush_pause;
  assign prefetch_go = prefetch_ready && !squash;

  // ----------------------------------------------------------------------
  // CHECK-WORD BANKS AND PARITY FILES
  // ----------------------------------------------------------------------

  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [7:0][63:0]  bank_wdata;
  logic [7:0][63:0]  bank_rdata;
  logic [1:0]        parity_ren;
  logic [6:0]        parity_raddr;
  logic [1:0][63:0]  parity_rdata;
  logic [1:0]        parity_wen;
  logic [6:0]        parity_waddr;
  logic [63:0]       parity_wdata;
  logic [63:0]       parity_wmask;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    sram_check_data u_bank (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_we[k]),
      .addr  (bank_addr[k]),
      .wdata (bank_wdata[k]),
      .rdata (bank_rdata[k])
    );
  end

  for (genvar f = 0; f < 2; f++) begin : g_parity
    sram_check_parity u_parity (
      .clk   (clk),
      .ren   (parity_ren[f]),
      .raddr (parity_raddr),
      .rdata (parity_rdata[f]),
      .wen   (parity_wen[f]),
      .waddr (parity_waddr),
      .wdata (parity_wdata),
      .wmask (parity_wmask)
    );
  end

  // FILL REGISTER, THE STAGE AFTER THE EAST INPUT FLOP
  logic                  fill_valid;
  logic [SLOT_INDEX-1:0] fill_slot;
  logic                  fill_beat;
  logic [255:0]          fill_data;
  logic [31:0]           fill_datapar;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= rd_valid && (rd_tag[7:6] == 2'b10);
    end
  end

  always_ff @(posedge clk) begin
    fill_slot <= rd_tag[SLOT_INDEX-1:0];
    fill_beat <= rd_beat;
    fill_data <= rd_data;
    fill_datapar <= rd_datapar;
  end

  // VICTIM AND FLUSH READS
  logic                  victim_pending;
  logic [5:0]            victim_set;
  logic [1:0]            victim_way_q;
  logic                  victim_from_slot;
  logic [SLOT_INDEX-1:0] victim_slot;
  logic [29:0]           victim_line;
  logic                  victim_read_now;
  logic                  capture_pending;
  logic                  wb_valid;
  logic                  wb_granted;
  logic [29:0]           wb_line;
  logic [7:0][63:0]      wb_words;
  logic [63:0]           wb_parity;
  logic [1:0]            capture_way;

  logic                  flush_read;

  assign victim_read_now = victim_pending && !fill_valid;
  assign bank_ok = !fill_valid && !victim_pending;
  assign writeback_busy = victim_pending || capture_pending || wb_valid;

  // CACHE PARITY INJECTION
  logic parity_inject;
  logic parity_shot_done;
  logic [7:0] inject_flip;

  assign parity_inject = inject_arm && (inject_path == 2'd3) && (inject_continuous || !parity_shot_done);
  assign inject_flip = parity_inject ? (8'd1 << inject_bit0[2:0]) : 8'd0;

  // BANK PORT USE
  // Fills never wait. A victim read waits only for a fill, and snapshots and updates wait for both.
  logic        snapshot_pending;
  logic [2:0]  snapshot_word_q;
  logic        snapshot_file_q;
  logic [63:0] update_parity;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      update_parity[8*b+:8] = '0;
    end
    for (int b = 0; b < 8; b++) begin
      update_parity[8*update_word+b] = ~^update_check[8*b+:8] ^ inject_flip[b];
    end
  end

  always_comb begin
    logic [SLOT_INDEX-1:0] s;
    logic [7:0]            marks;
    logic                  first_done;
    logic [2:0]            word;
    logic [7:0]            bank_addr_common;
    s = fill_slot;
    word = '0;
    marks = slot_marks[s];
    bank_ce = '0;
    bank_we = '0;
    bank_addr = '0;
    bank_wdata = '0;
    parity_ren = '0;
    parity_raddr = '0;
    parity_wen = '0;
    parity_waddr = '0;
    parity_wdata = '0;
    parity_wmask = '0;
    first_done = 1'b0;
    // One address serves every bank: a cycle has one fill, one victim read, or one snapshot or update.
    if (fill_valid) begin
      bank_addr_common = {slot_set[s], slot_way[s]};
    end else if (victim_pending) begin
      bank_addr_common = {victim_set, victim_way_q};
    end else if (snapshot_valid) begin
      bank_addr_common = {snapshot_set, snapshot_way};
    end else begin
      bank_addr_common = {update_set, update_way};
    end
    for (int k = 0; k < 8; k++) begin
      bank_addr[k] = bank_addr_common;
      bank_wdata[k] = fill_valid ? fill_data[64*(k%4)+:64] : update_check;
    end
    if (fill_valid) begin
      for (int j = 0; j < 4; j++) begin
        word = {fill_beat, 2'(j)};
        if (!marks[word]) begin
          bank_ce[word] = 1'b1;
          bank_we[word] = 1'b1;
          for (int k = 0; k < 8; k++) begin
            if (word == 3'(k)) begin
              parity_wmask[8*k+:8] = 8'hFF;
              parity_wdata[8*k+:8] = fill_datapar[8*j+:8] ^ (first_done ? 8'd0 : inject_flip);
            end
          end
          first_done = 1'b1;
        end
      end
      parity_wen[slot_way[s][1]] = |parity_wmask;
      parity_waddr = {slot_set[s], slot_way[s][0]};
    end else if (victim_pending) begin
      bank_ce = 8'hFF;
      parity_ren[victim_way_q[1]] = 1'b1;
      parity_raddr = {victim_set, victim_way_q[0]};
    end else begin
      if (snapshot_valid) begin
        bank_ce[snapshot_word] = 1'b1;
        parity_ren[snapshot_way[1]] = 1'b1;
        parity_raddr = {snapshot_set, snapshot_way[0]};
      end
      if (update_valid) begin
        bank_ce[update_word] = 1'b1;
        bank_we[update_word] = 1'b1;
        parity_wen[update_way[1]] = 1'b1;
        parity_waddr = {update_set, update_way[0]};
        parity_wdata = update_parity;
        for (int k = 0; k < 8; k++) begin
          if (update_word == 3'(k)) parity_wmask[8*k+:8] = 8'hFF;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_shot_done <= 1'b0;
      inject_fired <= 1'b0;
    end else begin
      inject_fired <= 1'b0;
      if (!inject_arm) begin
        parity_shot_done <= 1'b0;
      end else if (parity_inject && !inject_continuous
                   && ((fill_valid && (|parity_wmask)) || (!fill_valid && !victim_pending && update_valid))) begin
        parity_shot_done <= 1'b1;
        inject_fired <= 1'b1;
      end
    end
  end

  // SNAPSHOT OUTPUT
  // The dirty bit is read in the cycle of the data. A line that turned dirty in between is then not
  // refetched, which would lose the new word.
  logic [5:0] snapshot_set_q;
  logic [1:0] snapshot_way_q;

  always_ff @(posedge clk) begin
    snapshot_word_q <= snapshot_word;
    snapshot_file_q <= snapshot_way[1];
    snapshot_set_q <= snapshot_set;
    snapshot_way_q <= snapshot_way;
  end

  assign snapshot_dirty = line_dirty[snapshot_set_q][snapshot_way_q];

  assign snapshot_data = bank_rdata[snapshot_word_q];
  logic [63:0] snapshot_parity_row;
  assign snapshot_parity_row = parity_rdata[snapshot_file_q];
  assign snapshot_parity = snapshot_parity_row[8*snapshot_word_q+:8];

  // ----------------------------------------------------------------------
  // WRITE-BACK BUFFER
  // ----------------------------------------------------------------------

  logic wb_parity_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      wb_valid <= 1'b0;
      wb_granted <= 1'b0;
    end else begin
      capture_pending <= victim_read_now;
      if (capture_pending) begin
        wb_valid <= 1'b1;
        wb_granted <= 1'b0;
      end else if (writeback_sent) begin
        wb_valid <= 1'b0;
      end else if (writeback_grant) begin
        wb_granted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (victim_read_now) begin
      wb_line <= victim_line;
      capture_way <= victim_way_q;
    end
    if (capture_pending) begin
      wb_words <= bank_rdata;
      wb_parity <= parity_rdata[capture_way[1]];
    end
  end

  always_comb begin
    wb_parity_error = 1'b0;
    for (int b = 0; b < 64; b++) begin
      if (!(^{wb_parity[b], wb_words[b/8][8*(b%8)+:8]})) begin
        wb_parity_error = 1'b1;
      end
    end
  end

  assign writeback_valid = wb_valid && !wb_granted;
  assign writeback_line = wb_line;
  assign writeback_beat0 = {wb_words[3], wb_words[2], wb_words[1], wb_words[0]};
  assign writeback_beat1 = {wb_words[7], wb_words[6], wb_words[5], wb_words[4]};

  // ----------------------------------------------------------------------
  // FLUSH
  // ----------------------------------------------------------------------

  logic [7:0] flush_index;
  logic       flush_walk;        // the walk has lines left
  logic       flush_candidate;
  logic       flush_filling;     // the line has a slot that has not got its whole line
  logic       flush_waiting;     // the line can be read once no lookup uses the tag memories
  logic       flush_tag_wait;

  logic refetch_tag_wait;
  // A dirty line's tag is read when no lookup uses the tag memories, and its words the cycle after.
  // A line that a write made dirty while its slot still waits for marks or its fill is held until the
  // slot completes, since its other words are not in the banks yet.
  assign flush_set = flush_index[7:2];
  assign flush_way = flush_index[1:0];
  assign flush_candidate = line_valid[flush_set][flush_way] && line_dirty[flush_set][flush_way];

  always_comb begin
    flush_filling = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_state[i] != SLOT_FREE && slot_state[i] != SLOT_DONE
          && slot_set[i] == flush_set && slot_way[i] == flush_way) begin
        flush_filling = 1'b1;
      end
    end
  end

  assign flush_waiting = flush_walk && flush_candidate && !flush_filling && !flush_tag_wait && !writeback_busy;
  assign flush_tag_read = flush_waiting && !a_valid && !c_alloc_tag && !b_valid && !refetch_tag_read
                          && !refetch_tag_wait;
  assign flush_read = flush_tag_wait;

  // A lookup every second cycle would keep stages A and B busy for ever, so issue stops from the cycle
  // after the walk finds it has to wait until the tags are read. The hold is registered to keep the walk's
  // line select off the issue path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_tag_wait <= 1'b0;
      flush_pause <= 1'b0;
    end else begin
      flush_tag_wait <= flush_tag_read;
      flush_pause <= flush_waiting && !flush_tag_read;
    end
  end

  // The walk starts at once, since a slot still filling holds only its own dirty line. The flush
  // ends after the walk once no write-back is left in the block: a core reset drops what the
  // scheduler has not taken, so a write-back still in the buffer or the east queues would be lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
      flush_walk <= 1'b0;
      flush_index <= '0;
    end else if (!flush_busy) begin
      flush_busy <= flush_start;
      flush_walk <= flush_start;
    end else if (flush_walk) begin
      if (!flush_candidate || flush_read) begin
        flush_index <= flush_index + 8'd1;
        flush_walk <= (flush_index != 8'd255);
      end
    end else if (!writeback_busy && !flush_victim && !writeback_queued) begin
      flush_busy <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // STATE UPDATES
  // ----------------------------------------------------------------------

  logic                  fill_pick_valid;
  logic [SLOT_INDEX-1:0] fill_pick;
  logic                  alloc;
  logic [SLOT_INDEX-1:0] refetch_slot;
  logic                  refetch_busy;
  logic                  refetch_fill;

  assign alloc = c_alloc || c_prefetch_alloc;

  always_comb begin
    refetch_busy = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if ((slot_state[i] != SLOT_FREE) && slot_set[i] == refetch_set && slot_way[i] == refetch_way) begin
        refetch_busy = 1'b1;
      end
    end
    if (flush_victim && flush_victim_line[5:0] == refetch_set && flush_victim_way == refetch_way) begin
      refetch_busy = 1'b1;
    end
  end

  // Allocation takes the free slot first, so a refetch in the same cycle waits.
  // A refetch takes the highest free slot and a lookup the lowest, so the two meet only on the last free
  // slot, which then goes to the lookup.
  logic                  refetch_free_found;

  always_comb begin
    refetch_free_found = 1'b0;
    refetch_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (!slot_live[i]) begin
        refetch_free_found = 1'b1;
        refetch_slot = SLOT_INDEX'(i);
      end
    end
  end

  // A refetch reads the line's tag in a cycle with no lookup, since the read path keeps only set and
  // way, and takes its slot the cycle after.

  assign refetch_tag_read = refetch_valid && !refetch_tag_wait && !refetch_busy && refetch_free_found
                            && !a_valid && !c_alloc_tag;
  assign refetch_accept = refetch_tag_wait && refetch_valid && !refetch_busy && refetch_free_found
                          && !(alloc && refetch_slot == c_free_index)
                          && !(b_valid && refetch_slot == b_free_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refetch_tag_wait <= 1'b0;
    end else begin
      refetch_tag_wait <= refetch_tag_read;
    end
  end

  // The read found the line clean in its snapshot's data cycle, but a full write may have updated a
  // word of the line since then, or may update one now. Such a line takes no slot, since a fill
  // would overwrite the new word. The read then takes its snapshot again, finds the line dirty and
  // leaves with the failing word poisoned.
  assign refetch_fill = refetch_accept && !line_dirty[refetch_set][refetch_way]
                        && !(update_valid && bank_ok && update_set == refetch_set && update_way == refetch_way);

  always_comb begin
    fill_pick_valid = 1'b0;
    fill_pick = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_state[i] == SLOT_WANT && !slot_victim_read[i]
          && !(fill_request_valid && fill_request_slot == 4'(i))) begin
        fill_pick_valid = 1'b1;
        fill_pick = SLOT_INDEX'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_request_valid <= 1'b0;
      fill_request_slot <= '0;
      fill_request_line <= '0;
    end else if (!fill_request_valid || fill_grant) begin
      fill_request_valid <= fill_pick_valid;
      fill_request_slot <= 4'(fill_pick);
      fill_request_line <= slot_line[fill_pick];
    end
  end

  // A slot that completes in the cycle of its victim's grant is freed at once, as no later grant
  // would free it.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_victim_release[i] = writeback_grant && slot_victim[i] && slot_victim_line[i] == wb_line;
      slot_victim_held[i] = slot_victim[i] && !slot_victim_release[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_dirty <= '0;
      plru <= '0;
      slot_state <= '0;
      slot_victim <= '0;
      slot_victim_read <= '0;
      slot_beat0 <= '0;
      slot_beat1 <= '0;
      victim_pending <= 1'b0;
      victim_from_slot <= 1'b0;
      flush_victim <= 1'b0;
    end else begin
      // Lookup result
      if (c_ok || c_prefetch_alloc) begin
        plru[c_set] <= plru_touch(plru[c_set], c_way);
      end
      if (c_ok && c_hit && c_need && c_slot_hit
          && slot_state[c_slot_index] == SLOT_IDLE && !slot_marks[c_slot_index][c_word]) begin
        slot_state[c_slot_index] <= SLOT_WANT;
      end
      if (alloc) begin
        line_valid[c_set][c_way] <= 1'b1;
        line_dirty[c_set][c_way] <= 1'b0;
        slot_state[c_free_index] <= c_need ? SLOT_WANT : SLOT_IDLE;
        slot_line[c_free_index] <= c_line;
        slot_set[c_free_index] <= c_set;
        slot_way[c_free_index] <= c_way;
        slot_marks[c_free_index] <= '0;
        slot_beat0[c_free_index] <= 1'b0;
        slot_beat1[c_free_index] <= 1'b0;
        slot_victim[c_free_index] <= c_victim_dirty;
        slot_victim_read[c_free_index] <= c_victim_dirty;
        slot_victim_line[c_free_index] <= c_victim_line;
        if (c_victim_dirty) begin
          victim_pending <= 1'b1;
          victim_from_slot <= 1'b1;
          victim_set <= c_set;
          victim_way_q <= c_way;
          victim_slot <= c_free_index;
          victim_line <= c_victim_line;
        end
      end

      // Refetch of a clean line whose check word failed parity
      if (refetch_fill) begin
        slot_state[refetch_slot] <= SLOT_WANT;
        slot_line[refetch_slot] <= {tag_rdata[refetch_way][23:0], refetch_set};
        slot_set[refetch_slot] <= refetch_set;
        slot_way[refetch_slot] <= refetch_way;
        slot_marks[refetch_slot] <= '0;
        slot_beat0[refetch_slot] <= 1'b0;
        slot_beat1[refetch_slot] <= 1'b0;
        slot_victim[refetch_slot] <= 1'b0;
        slot_victim_read[refetch_slot] <= 1'b0;
      end

      // Flush read of a dirty line
      // The line is clean once read but its write-back may wait behind a held write stream. Its address
      // is held like a slot victim's, so that an eviction and a new fill of the line can't overtake it.
      if (flush_read) begin
        victim_pending <= 1'b1;
        victim_from_slot <= 1'b0;
        victim_set <= flush_set;
        victim_way_q <= flush_way;
        victim_line <= {tag_rdata[flush_way][23:0], flush_set};
        line_dirty[flush_set][flush_way] <= 1'b0;
        flush_victim <= 1'b1;
        flush_victim_line <= {tag_rdata[flush_way][23:0], flush_set};
        flush_victim_way <= flush_way;
      end

      // Victim read done
      if (victim_read_now) begin
        victim_pending <= 1'b0;
        if (victim_from_slot) begin
          slot_victim_read[victim_slot] <= 1'b0;
        end
      end

      // Write-back granted: the victim address is released
      // A flush read starts only with the write-back buffer empty, so the next grant is its own.
      if (writeback_grant) begin
        flush_victim <= 1'b0;
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_victim_release[i]) begin
          slot_victim[i] <= 1'b0;
          if (slot_state[i] == SLOT_DONE) begin
            slot_state[i] <= SLOT_FREE;
          end
        end
      end

      // Flush, and a lookup that had to retry, ask every slot that waits for marks to fetch its
      // line: such slots pin their ways and hold slots until their line is complete. The flush asks
      // until it ends, because a full write can allocate during the walk and the walk waits for the line.
      if (flush_busy || (lookup_result_valid && lookup_result_retry && !c_conflict)) begin
        for (int i = 0; i < SLOTS; i++) begin
          if (slot_state[i] == SLOT_IDLE) begin
            slot_state[i] <= SLOT_WANT;
          end
        end
      end

      // Presence queries ask for a fill of a missing word
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_state[i] == SLOT_IDLE
            && ((presence_a_valid && slot_set[i] == presence_a_set && slot_way[i] == presence_a_way
                 && !slot_marks[i][presence_a_word])
                || (presence_b_valid && slot_set[i] == presence_b_set && slot_way[i] == presence_b_way
                    && !slot_marks[i][presence_b_word]))) begin
          slot_state[i] <= SLOT_WANT;
        end
      end

      if (fill_grant) begin
        slot_state[fill_request_slot[SLOT_INDEX-1:0]] <= SLOT_ISSUED;
      end

      // Fill beats
      if (fill_valid) begin
        if (fill_beat) begin
          slot_beat1[fill_slot] <= 1'b1;
        end else begin
          slot_beat0[fill_slot] <= 1'b1;
        end
        if ((fill_beat ? slot_beat0[fill_slot] : slot_beat1[fill_slot])) begin
          slot_state[fill_slot] <= slot_victim_held[fill_slot] ? SLOT_DONE : SLOT_FREE;
        end
      end

      // Check word update at a write grant
      if (update_valid && bank_ok) begin
        line_dirty[update_set][update_way] <= 1'b1;
        for (int i = 0; i < SLOTS; i++) begin
          if ((slot_state[i] != SLOT_FREE) && (slot_state[i] != SLOT_DONE)
              && slot_set[i] == update_set && slot_way[i] == update_way) begin
            slot_marks[i][update_word] <= 1'b1;
            if (slot_state[i] == SLOT_IDLE && (slot_marks[i] | (8'd1 << update_word)) == 8'hFF) begin
              slot_state[i] <= slot_victim_held[i] ? SLOT_DONE : SLOT_FREE;
            end
          end
        end
      end
    end
  end

  // Dirty lines, registered for the status register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_dirty <= 1'b0;
    end else begin
      cache_dirty <= |(line_valid & line_dirty);
    end
  end

  // ----------------------------------------------------------------------
  // EVENTS
  // ----------------------------------------------------------------------

  // Check-line parity events: a tag, a check word sent back by a write-back, or the snapshot of a
  // clean line that is refetched (the read itself then sees a good word).
  logic [3:0] tag_error;
  logic       writeback_error;

  assign tag_error = ~way_parity_ok & line_valid[b_set] & {4{b_commit}};
  assign writeback_error = wb_valid && !wb_granted && writeback_grant && wb_parity_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_status <= '0;
    end else begin
      err_valid <= (|tag_error) || writeback_error || refetch_fill;
      err_status <= '0;
      err_status[5] <= (|tag_error) || writeback_error || refetch_fill;
    end
  end

  always_ff @(posedge clk) begin
    err_type <= 4'd5;
    if (|tag_error) begin
      err_addr <= b_line;
    end else if (writeback_error) begin
      err_addr <= wb_line;
    end else begin
      err_addr <= {tag_rdata[refetch_way][23:0], refetch_set};
    end
    err_detail <= '0;
  end

  // ----------------------------------------------------------------------
  // ASSERTIONS
  // ----------------------------------------------------------------------

  // A flush takes no line whose slot has not got its whole line
  assert property (@(posedge clk) disable iff (!rst_n) flush_read |-> !flush_filling);

  // A flush ends with no write-back in the buffer or the east queues
  assert property (@(posedge clk) disable iff (!rst_n)
                   flush_busy && (writeback_busy || flush_victim || writeback_queued) |=> flush_busy);

  // A slot that waits for its fill with no word marked holds a clean line, so its fill overwrites no
  // word that a write put in
  for (genvar i = 0; i < SLOTS; i++) begin : g_fill_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     (slot_state[i] == SLOT_IDLE || slot_state[i] == SLOT_WANT || slot_state[i] == SLOT_ISSUED)
                     && slot_marks[i] == '0 |-> !line_dirty[slot_set[i]][slot_way[i]]);
  end

  // A done slot still waits for its victim's write-back
  for (genvar i = 0; i < SLOTS; i++) begin : g_done_check
    assert property (@(posedge clk) disable iff (!rst_n) slot_state[i] == SLOT_DONE |-> slot_victim[i]);
  end

endmodule
