// Read path: read contexts, return pipeline from the east input flop to the AXI R queue, poison and ECC events.
module read_path #(
  parameter int CONTEXTS        = 64,
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Context allocation at a data read grant, and the tracker's contexts
  output logic         context_free_valid,
  output logic [5:0]   context_free_index,
  output logic [CONTEXTS-1:0] context_live,
  input  logic [CONTEXTS-1:0] context_reserved,
  input  logic         context_alloc,
  input  logic         context_tracker,
  input  logic [5:0]   context_index,
  input  logic [7:0]   context_id,
  input  logic [1:0]   context_beats,
  input  logic         context_first,
  input  logic         context_last,
  input  logic         context_protected,
  input  logic [29:0]  context_line,
  input  logic [63:0]  context_check,
  input  logic [7:0]   context_parity,
  input  logic         snapshot_capture,
  input  logic         snapshot_present,
  input  logic [5:0]   snapshot_entry,
  input  logic [63:0]  snapshot_data,
  input  logic [7:0]   snapshot_parity,

  // Failed reads answered here
  output logic         local_idle,
  output logic         local_busy,
  input  logic         local_start,
  input  logic [7:0]   local_id,
  input  logic [8:0]   local_count,
  input  logic         local_last,

  // Stage 1: the east input flop
  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  input  logic [7:0]   rd_tag,
  input  logic         rd_beat,
  input  logic [31:0]  rd_byte_error,
  input  logic [63:0]  rd_select,
  output logic [29:0]  beat_line,

  // Old-line beats that the tracker keeps
  input  logic         tracker_keep,

  // Decoder input register and the main copy's decoder output
  output logic         decode_valid,
  output logic         decode_protected,
  output logic [255:0] decode_data,
  output logic [31:0]  decode_check,
  output logic         decode_inject_main,
  output logic         decode_inject_check,
  input  logic [255:0] decode_out_data,
  input  logic [3:0]   decode_out_correctable,
  input  logic [3:0]   decode_out_uncorrectable,
  input  logic [31:0]  decode_out_syndrome,

  // Old-line beats for the merge in the tracker
  output logic         merge_beat_valid,
  output logic [5:0]   merge_beat_entry,
  output logic         merge_beat_index,
  output logic [3:0]   merge_beat_poison,

  // R beats
  output logic         r_push,
  output logic [7:0]   r_id,
  output logic [255:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last,
  output logic [3:0]   r_poison,
  input  logic         r_can_push,

  input  logic         inject_arm,
  input  logic         inject_continuous,
  input  logic         inject_copy,
  input  logic [1:0]   inject_path,
  output logic         inject_fired,

  output logic         err_valid,
  output logic [3:0]   err_type,
  output logic [29:0]  err_addr,
  output logic [12:0]  err_detail,
  output logic [7:0]   err_status
);

  // ----------------------------------------------------------------------
  // READ CONTEXTS
  // ----------------------------------------------------------------------

  logic [CONTEXTS-1:0]        context_seen;     // one beat of the line has been looked up
  logic [CONTEXTS-1:0][7:0]   ctx_id;
  logic [CONTEXTS-1:0][1:0]   ctx_beats;
  logic [CONTEXTS-1:0]        ctx_first;
  logic [CONTEXTS-1:0]        ctx_last;
  logic [CONTEXTS-1:0]        ctx_protected;
  logic [CONTEXTS-1:0][29:0]  ctx_line;
  logic [CONTEXTS-1:0][63:0]  ctx_check;
  logic [CONTEXTS-1:0][7:0]   ctx_parity;

  logic                       context_beat;     // a context beat is in stage 1
  logic [CONTEXTS-1:0]        context_hit;
  logic [CONTEXTS-1:0]        context_release;
  logic [CONTEXTS-1:0]        alloc_mask;       // fields written, by an AXI read or an old-line read
  logic [CONTEXTS-1:0]        alloc_live;       // taken by an AXI read
  logic [CONTEXTS-1:0]        check_write;      // check word and parity written

  assign context_beat = rd_valid && (rd_tag[7:6] == 2'b00);
  assign context_hit = rd_select[CONTEXTS-1:0] & {CONTEXTS{context_beat}};
  assign context_release = context_hit & context_seen;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      alloc_mask[i] = context_alloc && (context_index == 6'(i));
      alloc_live[i] = alloc_mask[i] && !context_tracker;
      check_write[i] = alloc_live[i];
      if (i >= CONTEXTS - TRACKER_ENTRIES) begin
        check_write[i] = check_write[i] || (snapshot_capture && snapshot_present && snapshot_entry == 6'(CONTEXTS - 1 - i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_live <= '0;
      context_seen <= '0;
    end else begin
      context_live <= (context_live & ~context_release) | alloc_live;
      context_seen <= (context_seen & ~context_release & ~alloc_live) | (context_hit & ~context_seen);
    end
  end

  // The tracker's check word comes straight from the bank in its capture cycle, in which no AXI
  // read is granted.
  logic [63:0] check_in;
  logic [7:0]  parity_in;

  assign check_in = snapshot_capture ? snapshot_data : context_check;
  assign parity_in = snapshot_capture ? snapshot_parity : context_parity;

  // Each context row has its own clock gate, opened in the cycle it is allocated. A row that a tracker
  // entry owns has a second one for its check group, which the late snapshot opens alone.
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic         row_clock;
    logic [42:0]  fields;
    logic [71:0]  check_group;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (alloc_mask[i]),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      fields <= {context_id, context_beats, context_first, context_last, context_protected, context_line};
    end

    if (i >= CONTEXTS - TRACKER_ENTRIES) begin : g_tracker_row
      logic check_clock;

      clock_gate u_check_gate (
        .clk         (clk),
        .enable      (check_write[i]),
        .test_enable (scan_en),
        .gated_clk   (check_clock)
      );

      always_ff @(posedge check_clock) begin
        check_group <= {check_in, parity_in};
      end
    end else begin : g_axi_row
      always_ff @(posedge row_clock) begin
        check_group <= {context_check, context_parity};
      end
    end

    assign {ctx_id[i], ctx_beats[i], ctx_first[i], ctx_last[i], ctx_protected[i], ctx_line[i]} = fields;
    assign {ctx_check[i], ctx_parity[i]} = check_group;
  end

  // The next free context is found a cycle ahead. The arbiter never grants data reads in two cycles
  // running, so the index is simply not offered in the cycle after an allocation, when it may be the
  // one just taken.
  logic [CONTEXTS-1:0] free_after;

  assign free_after = ~context_live & ~context_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_free_valid <= 1'b0;
      context_free_index <= '0;
    end else begin
      context_free_valid <= (|free_after) && !(context_alloc && !context_tracker);
      context_free_index <= '0;
      for (int i = CONTEXTS - 1; i >= 0; i--) begin
        if (free_after[i]) begin
          context_free_index <= 6'(i);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // STAGE 2: CONTEXT LOOKUP, DECODER INPUT
  // ----------------------------------------------------------------------

  logic [7:0]  lookup_id;
  logic [1:0]  lookup_beats;
  logic        lookup_first;
  logic        lookup_last;
  logic        lookup_protected;
  logic [29:0] lookup_line;
  logic [31:0] lookup_check;
  logic [3:0]  lookup_parity;

  // AND-OR selection with the one-hot tag registered at the input flop. The one-hot tag of an old
  // beat already names its entry's context.
  always_comb begin
    lookup_id = '0;
    lookup_beats = '0;
    lookup_first = 1'b0;
    lookup_last = 1'b0;
    lookup_protected = 1'b0;
    lookup_line = '0;
    lookup_check = '0;
    lookup_parity = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      lookup_id = lookup_id | (ctx_id[i] & {8{rd_select[i]}});
      lookup_beats = lookup_beats | (ctx_beats[i] & {2{rd_select[i]}});
      lookup_first = lookup_first | (ctx_first[i] & rd_select[i]);
      lookup_last = lookup_last | (ctx_last[i] & rd_select[i]);
      lookup_protected = lookup_protected | (ctx_protected[i] & rd_select[i]);
      lookup_line = lookup_line | (ctx_line[i] & {30{rd_select[i]}});
      lookup_check = lookup_check | ((rd_beat ? ctx_check[i][63:32] : ctx_check[i][31:0]) & {32{rd_select[i]}});
      lookup_parity = lookup_parity | ((rd_beat ? ctx_parity[i][7:4] : ctx_parity[i][3:0]) & {4{rd_select[i]}});
    end
  end

  assign beat_line = lookup_line;

  logic        tracker_beat;
  logic        s2_valid;
  logic        s2_tracker;
  logic        s2_keep;         // the burst asked for this beat
  logic        s2_last;
  logic [7:0]  s2_id;
  logic [29:0] s2_line;
  logic [5:0]  s2_entry;
  logic        s2_beat;
  logic [3:0]  s2_parity;
  logic [31:0] s2_byte_error;

  logic        keep_beat;
  logic        last_beat;
  logic        check_inject;
  logic        check_shot_done;

  // Old beats that the tracker drops, to read the line again, are not decoded.
  assign tracker_beat = rd_valid && (rd_tag[7:6] == 2'b01) && tracker_keep;
  assign keep_beat = lookup_beats[rd_beat];
  assign last_beat = lookup_last && ((lookup_beats == 2'b11) ? (rd_beat != lookup_first) : 1'b1);
  assign check_inject = inject_arm && (inject_path == 2'd1) && (inject_continuous || !check_shot_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_tracker <= 1'b0;
      decode_valid <= 1'b0;
      decode_protected <= 1'b0;
      decode_check <= '0;
      decode_inject_main <= 1'b0;
      decode_inject_check <= 1'b0;
      check_shot_done <= 1'b0;
      inject_fired <= 1'b0;
    end else begin
      s2_valid <= context_beat || tracker_beat;
      s2_tracker <= tracker_beat;
      decode_valid <= context_beat || tracker_beat;
      decode_protected <= tracker_beat || (context_beat && lookup_protected);
      decode_check <= lookup_check;
      decode_inject_main <= (tracker_beat || (context_beat && lookup_protected)) && check_inject && !inject_copy;
      decode_inject_check <= (tracker_beat || (context_beat && lookup_protected)) && check_inject && inject_copy;
      inject_fired <= 1'b0;
      if (!inject_arm) begin
        check_shot_done <= 1'b0;
      end else if ((tracker_beat || (context_beat && lookup_protected)) && check_inject && !inject_continuous) begin
        check_shot_done <= 1'b1;
        inject_fired <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    decode_data <= rd_data;
    s2_keep <= keep_beat;
    s2_last <= last_beat;
    s2_id <= lookup_id;
    s2_line <= lookup_line;
    s2_entry <= rd_tag[5:0];
    s2_beat <= rd_beat;
    s2_parity <= lookup_parity;
    s2_byte_error <= rd_byte_error;
  end

  // ----------------------------------------------------------------------
  // STAGE 3: SYNDROME, CHECK-WORD PARITY
  // ----------------------------------------------------------------------

  logic        s3_valid;
  logic        s3_tracker;
  logic        s3_keep;
  logic        s3_last;
  logic [7:0]  s3_id;
  logic [29:0] s3_line;
  logic [5:0]  s3_entry;
  logic        s3_beat;
  logic [3:0]  s3_snapshot_error;
  logic [3:0]  s3_data_error;
  logic        s3_protected;

  logic [3:0]  snapshot_error;
  logic [3:0]  data_error;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      snapshot_error[j] = !(^{s2_parity[j], decode_check[8*j+:8]});
      data_error[j] = |s2_byte_error[8*j+:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_tracker <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_tracker <= s2_valid && s2_tracker;
    end
  end

  always_ff @(posedge clk) begin
    s3_keep <= s2_keep || s2_tracker;
    s3_last <= s2_last;
    s3_id <= s2_id;
    s3_line <= s2_line;
    s3_entry <= s2_entry;
    s3_beat <= s2_beat;
    s3_protected <= decode_protected;
    s3_snapshot_error <= snapshot_error & {4{decode_protected}};
    s3_data_error <= data_error & {4{decode_protected}};
  end

  assign merge_beat_valid = s3_tracker;
  assign merge_beat_entry = s3_entry;
  assign merge_beat_index = s3_beat;
  assign merge_beat_poison = s3_snapshot_error | s3_data_error;

  // ----------------------------------------------------------------------
  // STAGE 4: CORRECTION AND POISON
  // ----------------------------------------------------------------------

  logic         s4_valid;
  logic [7:0]   s4_id;
  logic [255:0] s4_data;
  logic         s4_last;
  logic [3:0]   s4_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && !s3_tracker && s3_keep;
    end
  end

  always_ff @(posedge clk) begin
    s4_id <= s3_id;
    s4_data <= decode_out_data;
    s4_last <= s3_last;
    s4_poison <= decode_out_uncorrectable | s3_snapshot_error | s3_data_error;
  end

  // ECC EVENTS
  // One event per cycle. A second word with the same error in one beat is sent a cycle later,
  // so the log can mark it as a repeat.
  logic [3:0]  word_correctable;
  logic [3:0]  word_uncorrectable;
  logic [3:0]  word_parity;
  logic        event_now;
  logic [3:0]  event_type;
  logic [2:0]  event_word;
  logic [7:0]  event_syndrome;
  logic        event_second;
  logic        repeat_pending;
  logic [3:0]  repeat_type;
  logic [29:0] repeat_addr;
  logic [12:0] repeat_detail;

  assign word_correctable = decode_out_correctable & {4{s3_valid}};
  assign word_uncorrectable = decode_out_uncorrectable & {4{s3_valid}};
  assign word_parity = s3_snapshot_error & {4{s3_valid}};

  always_comb begin
    event_now = 1'b0;
    event_type = 4'd2;
    event_word = '0;
    event_syndrome = '0;
    event_second = 1'b0;
    for (int j = 3; j >= 0; j--) begin
      if (word_correctable[j] || word_uncorrectable[j] || word_parity[j]) begin
        event_now = 1'b1;
        event_word = {s3_beat, 2'(j)};
        event_syndrome = decode_out_syndrome[8*j+:8];
        event_type = word_parity[j] ? 4'd5 : (word_uncorrectable[j] ? 4'd3 : 4'd2);
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (event_word[1:0] != 2'(j)) begin
        if ((event_type == 4'd2 && word_correctable[j] && !word_parity[j])
            || (event_type == 4'd3 && word_uncorrectable[j] && !word_parity[j])
            || (event_type == 4'd5 && word_parity[j])) begin
          event_second = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_status <= '0;
      repeat_pending <= 1'b0;
    end else begin
      err_valid <= event_now || repeat_pending;
      err_status <= '0;
      err_status[1] <= |word_uncorrectable;
      err_status[2] <= |word_correctable;
      err_status[5] <= |word_parity;
      repeat_pending <= event_now && event_second;
    end
  end

  always_ff @(posedge clk) begin
    if (event_now) begin
      err_type <= event_type;
      err_addr <= s3_line;
      err_detail <= {2'd0, 3'(event_word), event_syndrome};
      repeat_type <= event_type;
      repeat_addr <= s3_line;
      repeat_detail <= {2'd0, 3'(event_word), event_syndrome};
    end else begin
      err_type <= repeat_type;
      err_addr <= repeat_addr;
      err_detail <= repeat_detail;
    end
  end

  // ----------------------------------------------------------------------
  // STAGE 5: WEST TRANSIT, AND FAILED READS
  // ----------------------------------------------------------------------

  logic         s5_valid;
  logic [7:0]   s5_id;
  logic [255:0] s5_data;
  logic         s5_last;
  logic [3:0]   s5_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_id <= s4_id;
    s5_data <= s4_data;
    s5_last <= s4_last;
    s5_poison <= s4_poison;
  end

  // A failed read waits until every earlier read has left, then its beats carry SLVERR and zero data.
  logic       local_active;
  logic [8:0] local_left;
  logic [7:0] local_id_q;
  logic       local_last_q;
  logic       local_push;

  assign local_push = local_active && !s5_valid && r_can_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_active <= 1'b0;
      local_left <= '0;
    end else if (local_start) begin
      local_active <= 1'b1;
      local_left <= local_count;
    end else if (local_push) begin
      local_left <= local_left - 9'd1;
      if (local_left == 9'd1) begin
        local_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_start) begin
      local_id_q <= local_id;
      local_last_q <= local_last;
    end
  end

  assign local_busy = local_active;
  // Old beats never reach stage 4, so a failed read need not wait for them.
  assign local_idle = !local_active && !(|context_live) && !context_beat && !(s2_valid && !s2_tracker)
                      && !(s3_valid && !s3_tracker) && !s4_valid && !s5_valid;

  assign r_push = s5_valid || local_push;
  assign r_id = s5_valid ? s5_id : local_id_q;
  assign r_data = s5_valid ? s5_data : 256'd0;
  assign r_resp = s5_valid ? 2'b00 : 2'b10;
  assign r_last = s5_valid ? s5_last : (local_last_q && local_left == 9'd1);
  assign r_poison = s5_valid ? s5_poison : 4'd0;

  // ----------------------------------------------------------------------
  // ASSERTIONS
  // ----------------------------------------------------------------------

  // The check inputs have one source a cycle: the tracker's capture holds AXI reads off.
  assert property (@(posedge clk) disable iff (!rst_n) snapshot_capture |-> !(context_alloc && !context_tracker));

  // An old-line read writes a free context of the top half.
  assert property (@(posedge clk) disable iff (!rst_n)
                   context_alloc && context_tracker |-> context_index >= 6'(CONTEXTS - TRACKER_ENTRIES)
                                                         && !context_live[context_index]);

  // A2: an AXI read takes a tracker entry's context only if the entry was free a cycle earlier.
  // Contexts whose entry does not exist are not checked.
  for (genvar c = CONTEXTS - TRACKER_ENTRIES; c < CONTEXTS; c++) begin : g_reserve_check
    assert property (@(posedge clk) disable iff (!rst_n) alloc_live[c] |-> $past(!context_reserved[c]));
  end

  // A3: a kept old beat selects the context of its entry
  assert property (@(posedge clk) disable iff (!rst_n)
                   tracker_beat |-> lookup_id == rd_tag && lookup_protected && lookup_beats == 2'b11);

endmodule
