// East scheduler interface: line queues, same-line ordering, request arbiter and the east links.
module sched_if #(
  parameter int TRACKER_ENTRIES = 32,
  parameter int PENDING_DEPTH   = 8,
  parameter int READ_DEPTH      = 16,
  parameter int WRITE_DEPTH     = 16,
  parameter int ELB_DEPTH       = 6,
  parameter int MWQ_DEPTH       = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // East links
  output logic         sch_req_valid,
  input  logic         sch_req_ready,
  output logic         sch_req_write,
  output logic [29:0]  sch_req_addr,
  output logic [7:0]   sch_req_tag,
  output logic [3:0]   sch_req_order,
  output logic         sch_req_first,
  output logic         sch_req_par,
  output logic         sch_wd_valid,
  input  logic         sch_wd_ready,
  output logic [255:0] sch_wd_data,
  output logic [31:0]  sch_wd_mask,
  output logic         sch_wd_last,
  output logic [31:0]  sch_wd_datapar,
  output logic         sch_wd_ctlpar,
  input  logic         sch_rd_valid,
  output logic         sch_rd_ready,
  input  logic [255:0] sch_rd_data,
  input  logic [7:0]   sch_rd_tag,
  input  logic         sch_rd_beat,
  input  logic [31:0]  sch_rd_datapar,
  input  logic         sch_rd_ctlpar,

  // Line commands from the splitter, and the translator results two cycles later
  output logic         front_ready,
  input  logic         line_emit,
  input  logic         line_valid,
  input  logic [29:0]  line_addr,
  input  logic         line_write,
  input  logic [7:0]   line_id,
  input  logic [1:0]   line_beats,
  input  logic         line_first,
  input  logic         line_last,
  input  logic         line_error,
  input  logic [8:0]   line_count,
  input  logic         translate_valid,
  input  logic [29:0]  translate_data_line,
  input  logic [29:0]  translate_check_line,
  input  logic [2:0]   translate_word,
  input  logic         translate_protected,
  input  logic [2:0]   translate_region,
  input  logic         translate_decode_error,
  input  logic         translate_table_parity_error,

  // Check-line lookup
  output logic         lookup_valid,
  output logic [29:0]  lookup_check_line,
  output logic [2:0]   lookup_word,
  output logic         lookup_need_word,
  input  logic         lookup_result_valid,
  input  logic         lookup_result_retry,
  input  logic         lookup_result_alloc,
  input  logic [5:0]   lookup_result_set,
  input  logic [1:0]   lookup_result_way,
  input  logic [5:0]   pin_query_set,
  input  logic         lookup_hold,
  output logic [3:0]   pin_mask,

  // Write records for the write path
  output logic         record_valid,
  output logic [7:0]   record_id,
  output logic [1:0]   record_beats,
  output logic         record_first,
  output logic         record_last,
  output logic         record_local,
  output logic [8:0]   record_count,
  output logic [29:0]  record_line,
  output logic [2:0]   record_region,
  output logic         record_protected,
  output logic [5:0]   record_set,
  output logic [1:0]   record_way,
  output logic [2:0]   record_word,
  output logic         record_checked,
  output logic         record_read_block,
  output logic         record_write_busy,
  output logic         record_elb_match,
  output logic         record_join_valid,
  output logic [5:0]   record_join_entry,
  input  logic         record_pop,
  input  logic         admitted_to_tracker,
  input  logic         admitted_to_elb,
  input  logic [5:0]   admitted_entry,
  input  logic [1:0]   admitted_entry_beats,

  // Pending writes held by the write path and the tracker
  input  logic [ELB_DEPTH-1:0]              elb_item_valid,
  input  logic [ELB_DEPTH-1:0][29:0]        elb_item_line,
  input  logic [TRACKER_ENTRIES-1:0]        tracker_item_valid,
  input  logic [TRACKER_ENTRIES-1:0][29:0]  tracker_item_line,
  input  logic [TRACKER_ENTRIES-1:0]        tracker_item_joinable,
  input  logic [TRACKER_ENTRIES-1:0][1:0]   tracker_item_beats,
  input  logic [MWQ_DEPTH-1:0]              mwq_item_valid,
  input  logic [MWQ_DEPTH-1:0][29:0]        mwq_item_line,

  // Presence of a check word, snapshot port and refetch
  output logic         presence_set_valid,
  output logic [5:0]   presence_set,
  output logic [1:0]   presence_way,
  output logic [2:0]   presence_word,
  input  logic         presence_ok,
  output logic         snapshot_valid,
  output logic [5:0]   snapshot_set,
  output logic [1:0]   snapshot_way,
  output logic [2:0]   snapshot_word,
  input  logic         bank_ok,
  input  logic [63:0]  snapshot_data,
  input  logic [7:0]   snapshot_parity,
  input  logic         snapshot_dirty,
  output logic         refetch_valid,
  output logic [5:0]   refetch_set,
  output logic [1:0]   refetch_way,
  input  logic         refetch_accept,

  // Read sources
  input  logic         fill_request_valid,
  input  logic [29:0]  fill_request_line,
  input  logic [3:0]   fill_request_slot,
  output logic         fill_grant,
  input  logic         tracker_read_valid,
  input  logic [5:0]   tracker_read_entry,
  input  logic [29:0]  tracker_read_line,
  input  logic [5:0]   tracker_read_set,
  input  logic [1:0]   tracker_read_way,
  input  logic [2:0]   tracker_read_word,
  output logic         tracker_read_grant,
  input  logic         tracker_snapshot_request,
  output logic         tracker_snapshot_grant,
  input  logic         tracker_snapshot_capture,

  // Read contexts
  input  logic         context_free_valid,
  input  logic [5:0]   context_free_index,
  output logic         context_alloc,
  output logic         context_tracker,
  output logic [5:0]   context_index,
  output logic [7:0]   context_id,
  output logic [1:0]   context_beats,
  output logic         context_first,
  output logic         context_last,
  output logic         context_protected,
  output logic [29:0]  context_line,
  output logic [63:0]  context_check,
  output logic [7:0]   context_parity,
  input  logic         local_idle,
  input  logic         local_busy,
  output logic         local_start,
  output logic [7:0]   local_id,
  output logic [8:0]   local_count,
  output logic         local_last,

  // Write sources
  input  logic         writeback_valid,
  input  logic [29:0]  writeback_line,
  output logic         writeback_grant,
  input  logic [255:0] writeback_beat0,
  input  logic [255:0] writeback_beat1,
  output logic         writeback_sent,
  output logic         writeback_queued,
  input  logic         mwq_valid,
  input  logic [29:0]  mwq_line,
  input  logic [5:0]   mwq_set,
  input  logic [1:0]   mwq_way,
  input  logic [2:0]   mwq_word,
  input  logic [63:0]  mwq_check,
  output logic         mwq_grant,
  input  logic [255:0] mwq_beat0,
  input  logic [255:0] mwq_beat1,
  output logic         mwq_sent,
  input  logic         elb_valid,
  input  logic [29:0]  elb_line,
  input  logic         elb_protected,
  input  logic [5:0]   elb_set,
  input  logic [1:0]   elb_way,
  input  logic [2:0]   elb_word,
  input  logic [63:0]  elb_check,
  output logic         elb_grant,
  input  logic [255:0] elb_beat0,
  input  logic [255:0] elb_beat1,
  input  logic [31:0]  elb_mask0,
  input  logic [31:0]  elb_mask1,
  output logic         elb_sent,

  // Check word update at a write grant
  output logic         update_valid,
  output logic [5:0]   update_set,
  output logic [1:0]   update_way,
  output logic [2:0]   update_word,
  output logic [63:0]  update_check,

  // Read data input flop
  input  logic         r_space_ok,
  output logic         rd_valid,
  output logic [255:0] rd_data,
  output logic [7:0]   rd_tag,
  output logic         rd_beat,
  output logic [31:0]  rd_datapar,
  output logic [31:0]  rd_byte_error,
  output logic [63:0]  rd_select,

  output logic         east_err_valid,
  output logic [3:0]   east_err_type,
  output logic [29:0]  east_err_addr,
  output logic [12:0]  east_err_detail,
  output logic [7:0]   east_err_status,
  output logic         translate_err_valid,
  output logic [3:0]   translate_err_type,
  output logic [29:0]  translate_err_addr,
  output logic [12:0]  translate_err_detail,
  output logic [7:0]   translate_err_status
);

  // ----------------------------------------------------------------------
  // LINE ORDER FUNCTIONS
  // ----------------------------------------------------------------------

  // Sequence numbers are given in translation order. Fewer than 128 lines are ever pending, so
  // an 8-bit difference tells which of two pending lines came first.
  function automatic logic older(input logic [7:0] first, input logic [7:0] second);
    logic [7:0] distance;
    distance = second - first;
    return (distance != 8'd0) && !distance[7];
  endfunction

  // ----------------------------------------------------------------------
  // TRANSLATION ALIGNMENT
  // ----------------------------------------------------------------------

  logic        info1_valid;
  logic [52:0] info1;
  logic [52:0] info2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info1_valid <= 1'b0;
    end else begin
      info1_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    info1 <= {line_addr, line_write, line_id, line_beats, line_first, line_last, line_error, line_count};
    info2 <= info1;
  end

  logic [29:0] info_axi_line;
  logic        info_write;
  logic [7:0]  info_id;
  logic [1:0]  info_beats;
  logic        info_first;
  logic        info_last;
  logic        info_error;
  logic [8:0]  info_count;
  logic        info_local;

  assign {info_axi_line, info_write, info_id, info_beats, info_first, info_last, info_error, info_count} = info2;
  assign info_local = info_error || translate_decode_error || translate_table_parity_error;

  // Translator events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      translate_err_valid <= 1'b0;
      translate_err_status <= '0;
    end else begin
      translate_err_valid <= translate_valid && !info_error && (translate_decode_error || translate_table_parity_error);
      translate_err_status <= '0;
      translate_err_status[4] <= translate_valid && !info_error && translate_decode_error;
      translate_err_status[6] <= translate_valid && !info_error && translate_table_parity_error;
    end
  end

  always_ff @(posedge clk) begin
    translate_err_type <= translate_table_parity_error ? 4'd6 : 4'd4;
    translate_err_addr <= info_axi_line;
    translate_err_detail <= '0;
  end

  // ----------------------------------------------------------------------
  // PENDING LINES AND LOOKUP WITH REPLAY
  // ----------------------------------------------------------------------

  localparam int PENDING_INDEX = $clog2(PENDING_DEPTH);
  localparam int PENDING_WIDTH = 95;

  logic [PENDING_DEPTH-1:0][PENDING_WIDTH-1:0] pending;
  logic [PENDING_DEPTH-1:0]                    pending_live;     // translated, not yet in a queue
  logic [PENDING_DEPTH-1:0]                    pending_issued;   // in the lookup stages
  logic [PENDING_INDEX:0]                      pending_head;
  logic [PENDING_INDEX:0]                      pending_tail;
  logic [7:0]                                  next_sequence;
  logic [PENDING_INDEX:0]                      pending_count;
  logic                                        pending_push;
  logic                                        pending_commit;
  logic                                        head_retire;

  assign pending_push = translate_valid;
  assign pending_count = pending_tail - pending_head;

  // Slots are reused in order; the head passes a slot once its line has gone to a queue.
  assign head_retire = (pending_count != '0) && (!pending_live[pending_head[PENDING_INDEX-1:0]]
                       || (pending_commit && stage_c_index == pending_head[PENDING_INDEX-1:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_ready <= 1'b0;
    end else begin
      front_ready <= (32'(pending_count) + 32'(pending_push) - 32'(head_retire) + 32'(line_emit)
                      + 32'(line_valid) + 32'(info1_valid) + 1 <= PENDING_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_tail <= '0;
      pending_head <= '0;
      next_sequence <= '0;
    end else begin
      if (pending_push) begin
        pending_tail <= pending_tail + 1'b1;
        next_sequence <= next_sequence + 8'd1;
      end
      if (head_retire) begin
        pending_head <= pending_head + 1'b1;
      end
    end
  end

  // A failed line keeps its AXI line in place of the DRAM line, for the log of its W beats. Only a
  // failed line uses its beat count, so a translated line carries its region entry in that field.
  logic [29:0] row_line;
  logic [8:0]  row_count;

  assign row_line = info_local ? info_axi_line : translate_data_line;
  assign row_count = info_local ? info_count : 9'(translate_region);

  for (genvar i = 0; i < PENDING_DEPTH; i++) begin : g_pending
    logic                     row_clock;
    logic [PENDING_WIDTH-1:0] row;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (pending_push && pending_tail[PENDING_INDEX-1:0] == PENDING_INDEX'(i)),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= {info_write, info_id, info_beats, info_first, info_last, info_local, row_count,
              row_line, translate_check_line, translate_word,
              translate_protected && !info_local, next_sequence};
    end

    assign pending[i] = row;
  end

  // Fields of a pending line
  function automatic logic p_write(input logic [PENDING_WIDTH-1:0] e);     return e[94]; endfunction
  function automatic logic p_local(input logic [PENDING_WIDTH-1:0] e);     return e[81]; endfunction
  function automatic logic [29:0] p_line(input logic [PENDING_WIDTH-1:0] e); return e[71:42]; endfunction
  function automatic logic p_protected(input logic [PENDING_WIDTH-1:0] e); return e[8]; endfunction
  function automatic logic [7:0] p_seq(input logic [PENDING_WIDTH-1:0] e);  return e[7:0]; endfunction

  localparam int READ_COUNT_WIDTH = $clog2(READ_DEPTH + 1);
  localparam int WRITE_COUNT_WIDTH = $clog2(WRITE_DEPTH + 1);

  logic [READ_COUNT_WIDTH-1:0]  read_count;
  logic [WRITE_COUNT_WIDTH-1:0] write_count;

  // ISSUE
  // Lines are issued in translation order. A retried line and the lookups behind it are issued
  // again from their slots.
  logic                     stage_a_valid;
  logic                     stage_b_valid;
  logic                     stage_c_valid;
  logic [PENDING_INDEX-1:0] stage_a_index;
  logic [PENDING_INDEX-1:0] stage_b_index;
  logic [PENDING_INDEX-1:0] stage_c_index;
  logic                     squash;
  logic                     issue;
  logic [PENDING_INDEX-1:0] issue_index;
  logic [PENDING_WIDTH-1:0] issue_entry;
  logic [PENDING_WIDTH-1:0] commit_entry;
  logic                     stage_c_lookup;
  logic                     read_insert;
  logic                     write_insert;
  logic [2:0]               reads_in_flight;
  logic [2:0]               writes_in_flight;
  logic                     read_credit;
  logic                     write_credit;
  logic                     read_found;
  logic                     write_found;
  logic [PENDING_INDEX-1:0] read_index;
  logic [PENDING_INDEX-1:0] write_index;
  logic [PENDING_INDEX-1:0] read_age;
  logic [PENDING_INDEX-1:0] write_age;

  assign squash = lookup_result_valid && (lookup_result_retry || lookup_result_alloc);

  assign reads_in_flight = 3'(stage_a_valid && !p_write(pending[stage_a_index]))
                           + 3'(stage_b_valid && !p_write(pending[stage_b_index]))
                           + 3'(stage_c_valid && !p_write(pending[stage_c_index]));
  assign writes_in_flight = 3'(stage_a_valid && p_write(pending[stage_a_index]))
                            + 3'(stage_b_valid && p_write(pending[stage_b_index]))
                            + 3'(stage_c_valid && p_write(pending[stage_c_index]));
  assign read_credit = 32'(read_count) + 32'(reads_in_flight) < READ_DEPTH;
  assign write_credit = 32'(write_count) + 32'(writes_in_flight) < WRITE_DEPTH;

  // Oldest waiting read and oldest waiting write, counted from the head
  always_comb begin
    read_found = 1'b0;
    write_found = 1'b0;
    read_index = '0;
    write_index = '0;
    read_age = '0;
    write_age = '0;
    for (int k = PENDING_DEPTH - 1; k >= 0; k--) begin
      logic [PENDING_INDEX-1:0] index;
      index = pending_head[PENDING_INDEX-1:0] + PENDING_INDEX'(k);
      if (pending_live[index] && !pending_issued[index]) begin
        if (p_write(pending[index])) begin
          write_found = 1'b1;
          write_index = index;
          write_age = PENDING_INDEX'(k);
        end else begin
          read_found = 1'b1;
          read_index = index;
          read_age = PENDING_INDEX'(k);
        end
      end
    end
  end

  // Lookups pause while a refetch waits, so it finds a cycle to read its tag, in the two cycles that
  // the cache takes for a prefetch, and while the cache's flush waits to read a tag.
  logic take_read;
  logic take_write;

  assign take_read = read_found && read_credit && !(write_found && write_age < read_age);
  assign take_write = write_found && write_credit && !(read_found && read_age < write_age);
  assign issue = (take_read || take_write) && !squash && !refetch_valid && !lookup_hold;
  assign issue_index = take_read ? read_index : write_index;
  assign issue_entry = pending[issue_index];

  assign lookup_valid = issue && p_protected(issue_entry);
  assign lookup_check_line = issue_entry[41:12];
  assign lookup_word = issue_entry[11:9];
  assign lookup_need_word = !p_write(issue_entry) || (issue_entry[85:84] != 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
    end else begin
      stage_a_valid <= issue;
      stage_b_valid <= stage_a_valid && !squash;
      stage_c_valid <= stage_b_valid && !squash;
    end
  end

  always_ff @(posedge clk) begin
    stage_a_index <= issue_index;
    stage_b_index <= stage_a_index;
    stage_c_index <= stage_b_index;
  end

  assign commit_entry = pending[stage_c_index];
  assign stage_c_lookup = p_protected(commit_entry);
  assign pending_commit = stage_c_valid && !(stage_c_lookup && lookup_result_retry);
  assign read_insert = pending_commit && !p_write(commit_entry);
  assign write_insert = pending_commit && p_write(commit_entry);

  // A retried line and the lookups behind it are issued again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_live <= '0;
      pending_issued <= '0;
    end else begin
      if (issue) begin
        pending_issued[issue_index] <= 1'b1;
      end
      if (squash) begin
        if (stage_a_valid) begin
          pending_issued[stage_a_index] <= 1'b0;
        end
        if (stage_b_valid) begin
          pending_issued[stage_b_index] <= 1'b0;
        end
      end
      if (stage_c_valid && !pending_commit) begin
        pending_issued[stage_c_index] <= 1'b0;
      end
      if (pending_commit) begin
        pending_live[stage_c_index] <= 1'b0;
      end
      if (pending_push) begin
        pending_live[pending_tail[PENDING_INDEX-1:0]] <= 1'b1;
        pending_issued[pending_tail[PENDING_INDEX-1:0]] <= 1'b0;
      end
    end
  end

  // Committed line record: id, beats, first, last, local, count, line, protected, set, way, word, seq
  localparam int RECORD_WIDTH = 72;

  logic [RECORD_WIDTH-1:0] commit_record;
  logic [5:0]              commit_set;
  logic [1:0]              commit_way;

  assign commit_set = p_protected(commit_entry) ? lookup_result_set : 6'd0;
  assign commit_way = p_protected(commit_entry) ? lookup_result_way : 2'd0;
  assign commit_record = {commit_entry[93:72], commit_entry[71:42], commit_entry[8], commit_set, commit_way,
                          commit_entry[11:9], commit_entry[7:0]};

  // Record fields
  function automatic logic [7:0]  r_id(input logic [RECORD_WIDTH-1:0] e);        return e[71:64]; endfunction
  function automatic logic [1:0]  r_beats(input logic [RECORD_WIDTH-1:0] e);     return e[63:62]; endfunction
  function automatic logic        r_first(input logic [RECORD_WIDTH-1:0] e);     return e[61]; endfunction
  function automatic logic        r_last(input logic [RECORD_WIDTH-1:0] e);      return e[60]; endfunction
  function automatic logic        r_local(input logic [RECORD_WIDTH-1:0] e);     return e[59]; endfunction
  function automatic logic [8:0]  r_count(input logic [RECORD_WIDTH-1:0] e);     return e[58:50]; endfunction
  function automatic logic [2:0]  r_region(input logic [RECORD_WIDTH-1:0] e);    return e[52:50]; endfunction
  function automatic logic [29:0] r_line(input logic [RECORD_WIDTH-1:0] e);      return e[49:20]; endfunction
  function automatic logic        r_protected(input logic [RECORD_WIDTH-1:0] e); return e[19]; endfunction
  function automatic logic [5:0]  r_set(input logic [RECORD_WIDTH-1:0] e);       return e[18:13]; endfunction
  function automatic logic [1:0]  r_way(input logic [RECORD_WIDTH-1:0] e);       return e[12:11]; endfunction
  function automatic logic [2:0]  r_word(input logic [RECORD_WIDTH-1:0] e);      return e[10:8]; endfunction
  function automatic logic [7:0]  r_seq(input logic [RECORD_WIDTH-1:0] e);       return e[7:0]; endfunction

  // ----------------------------------------------------------------------
  // READ QUEUE
  // ----------------------------------------------------------------------

  logic [RECORD_WIDTH-1:0]                  read_head;
  logic                                     read_empty;
  logic                                     read_full;
  logic                                     read_pop;
  logic [READ_DEPTH-1:0][RECORD_WIDTH-1:0]  read_entries;
  logic [READ_DEPTH-1:0]                    read_entry_valid;

  queue_fifo #(
    .WIDTH (RECORD_WIDTH),
    .DEPTH (READ_DEPTH),
    .GATED (1'b1)
  ) u_read_queue (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .push        (read_insert),
    .store       (read_insert),
    .push_data   (commit_record),
    .pop         (read_pop),
    .head_data   (read_head),
    .empty       (read_empty),
    .full        (read_full),
    .count       (read_count),
    .entries     (read_entries),
    .entry_valid (read_entry_valid)
  );

  // ----------------------------------------------------------------------
  // WRITE RECORD QUEUE
  // ----------------------------------------------------------------------

  // A shift queue keeps the head record and the next one in fixed registers for the admission checks.
  logic [WRITE_DEPTH-1:0][RECORD_WIDTH-1:0] write_entries;
  logic [WRITE_COUNT_WIDTH-1:0]             write_kept;

  assign write_kept = write_count - WRITE_COUNT_WIDTH'(record_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_kept + WRITE_COUNT_WIDTH'(write_insert);
    end
  end

  // One clock gate per record position
  for (genvar i = 0; i < WRITE_DEPTH; i++) begin : g_write_entry
    logic                    entry_clock;
    logic                    shift;
    logic [RECORD_WIDTH-1:0] entry;

    assign shift = WRITE_COUNT_WIDTH'(i) < write_kept;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((shift && record_pop) || (WRITE_COUNT_WIDTH'(i) == write_kept && write_insert)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= shift ? write_entries[(i + 1 < WRITE_DEPTH) ? i + 1 : i] : commit_record;
    end

    assign write_entries[i] = entry;
  end

  assign record_valid = (write_count != '0);
  assign record_id = r_id(write_entries[0]);
  assign record_beats = r_beats(write_entries[0]);
  assign record_first = r_first(write_entries[0]);
  assign record_last = r_last(write_entries[0]);
  assign record_local = r_local(write_entries[0]);
  assign record_count = r_count(write_entries[0]);
  assign record_line = r_line(write_entries[0]);
  assign record_region = r_region(write_entries[0]);
  assign record_protected = r_protected(write_entries[0]);
  assign record_set = r_set(write_entries[0]);
  assign record_way = r_way(write_entries[0]);
  assign record_word = r_word(write_entries[0]);

  // ----------------------------------------------------------------------
  // READ ISSUE: PICK (R0) AND SNAPSHOT (R1)
  // ----------------------------------------------------------------------

  logic                    pick_valid;
  logic [RECORD_WIDTH-1:0] pick;
  logic                    pick_checked;     // the registered checks below belong to this pick
  logic                    pick_blocked;
  logic                    pick_present;
  logic                    pick_move;

  logic                    snap_valid;
  logic [RECORD_WIDTH-1:0] snap;
  logic                    snap_capture;     // snapshot read in the previous cycle
  logic                    snap_have;
  logic                    snap_refetch;     // waiting for a refetch of a clean line
  logic                    snap_requested;
  logic [63:0]             snap_check;
  logic [7:0]              snap_parity;
  logic                    snap_dirty;
  logic                    snap_parity_bad;
  logic                    snap_ready;
  logic                    snap_grant;
  logic                    snap_again;

  logic                    read_slot_taken;  // a fill or tracker read wins this cycle
  logic                    tracker_snapshot;
  logic                    write_turn;       // writes hold the arbiter's turn
  logic                    write_slot_open;  // a write can be granted this cycle

  assign read_pop = !read_empty && (!pick_valid || pick_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_checked <= 1'b0;
    end else begin
      if (read_pop) begin
        pick_valid <= 1'b1;
        pick_checked <= 1'b0;
      end else begin
        if (pick_move) begin
          pick_valid <= 1'b0;
        end
        pick_checked <= pick_valid && !pick_move;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pop) begin
      pick <= read_head;
    end
  end

  // Same-line compare for the pick: any older write still pending blocks it. Lines held by the
  // write path, the tracker and the merged write queue were admitted before every pending read of
  // their line, so only the write records need the sequence compare. The match bits are registered
  // and reduced where they are used.
  logic [WRITE_DEPTH-1:0]     pick_match_record;
  logic [ELB_DEPTH-1:0]       pick_match_elb;
  logic [TRACKER_ENTRIES-1:0] pick_match_tracker;
  logic [MWQ_DEPTH-1:0]       pick_match_mwq;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      pick_match_record[i] <= (WRITE_COUNT_WIDTH'(i) < write_count) && !r_local(write_entries[i])
                              && r_line(write_entries[i]) == r_line(pick) && older(r_seq(write_entries[i]), r_seq(pick));
    end
    for (int i = 0; i < ELB_DEPTH; i++) begin
      pick_match_elb[i] <= elb_item_valid[i] && elb_item_line[i] == r_line(pick);
    end
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      pick_match_tracker[i] <= tracker_item_valid[i] && tracker_item_line[i] == r_line(pick);
    end
    for (int i = 0; i < MWQ_DEPTH; i++) begin
      pick_match_mwq[i] <= mwq_item_valid[i] && mwq_item_line[i] == r_line(pick);
    end
  end

  assign pick_blocked = (|pick_match_record) || (|pick_match_elb) || (|pick_match_tracker) || (|pick_match_mwq);

  // The presence port serves the snapshot stage while it waits for a refetch.
  assign presence_set_valid = snap_refetch || pick_valid;
  assign presence_set = snap_refetch ? r_set(snap) : r_set(pick);
  assign presence_way = snap_refetch ? r_way(snap) : r_way(pick);
  assign presence_word = snap_refetch ? r_word(snap) : r_word(pick);

  always_ff @(posedge clk) begin
    pick_present <= !snap_refetch && (presence_ok || !r_protected(pick) || r_local(pick));
  end

  // Snapshot reads take the bank port, after the tracker's snapshot, in any cycle in which no write
  // can be granted. Check-word updates come only with write grants, so the port never has two users.
  // The decision reads registers only, because the write grants settle too late for the bank inputs.
  logic pick_ready;
  logic snapshot_port;

  assign snapshot_port = bank_ok && !write_slot_open;
  assign pick_ready = pick_valid && pick_checked && !pick_blocked && pick_present && !snap_refetch;
  assign snap_again = snap_valid && snap_refetch && snap_requested && presence_ok && snapshot_port
                      && !tracker_snapshot;
  assign pick_move = pick_ready && (!snap_valid || snap_grant) && !snap_again
                     && (!r_protected(pick) || (snapshot_port && !tracker_snapshot));

  assign snapshot_valid = tracker_snapshot || snap_again || (pick_move && r_protected(pick));
  assign snapshot_set = tracker_snapshot ? tracker_read_set : (snap_again ? r_set(snap) : r_set(pick));
  assign snapshot_way = tracker_snapshot ? tracker_read_way : (snap_again ? r_way(snap) : r_way(pick));
  assign snapshot_word = tracker_snapshot ? tracker_read_word : (snap_again ? r_word(snap) : r_word(pick));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
      snap_capture <= 1'b0;
      snap_have <= 1'b0;
      snap_refetch <= 1'b0;
      snap_requested <= 1'b0;
    end else begin
      snap_capture <= (pick_move && r_protected(pick)) || snap_again;
      if (pick_move) begin
        snap_valid <= 1'b1;
        snap_have <= !r_protected(pick);
        snap_refetch <= 1'b0;
        snap_requested <= 1'b0;
      end else begin
        if (snap_grant) begin
          snap_valid <= 1'b0;
        end
        if (snap_capture) begin
          snap_have <= 1'b1;
        end
        if (snap_again) begin
          snap_refetch <= 1'b0;
          snap_requested <= 1'b0;
        end
        if (snap_have && !snap_capture && snap_parity_bad && !snap_dirty) begin
          snap_have <= 1'b0;
          snap_refetch <= 1'b1;
        end
        if (refetch_valid && refetch_accept) begin
          snap_requested <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_move) begin
      snap <= pick;
    end
    if (snap_capture) begin
      snap_check <= snapshot_data;
      snap_parity <= snapshot_parity;
      snap_dirty <= snapshot_dirty;
    end
  end

  assign snap_parity_bad = r_protected(snap) && !(&(~(snap_parity ^ {~^snap_check[63:56], ~^snap_check[55:48],
                           ~^snap_check[47:40], ~^snap_check[39:32], ~^snap_check[31:24], ~^snap_check[23:16],
                           ~^snap_check[15:8], ~^snap_check[7:0]})));

  // A clean line with a bad check-word parity is fetched again before the read leaves. A dirty
  // one has no good copy, so the read leaves and its words are poisoned on return.
  assign refetch_valid = snap_valid && snap_refetch && !snap_requested;
  assign refetch_set = r_set(snap);
  assign refetch_way = r_way(snap);

  assign snap_ready = snap_valid && snap_have && !snap_capture && !(snap_parity_bad && !snap_dirty);

  // ----------------------------------------------------------------------
  // REQUEST ARBITER
  // ----------------------------------------------------------------------

  logic        request_ready;     // the request skid buffer takes one this cycle
  logic        request_push;
  logic [43:0] request_fields;    // write, addr, tag, order, first
  logic        write_queue_space;
  logic        read_grant_data;
  logic        read_grant_local;
  logic        write_slot_taken;
  logic        tracker_read_ready;
  logic        data_read_ready;
  logic        read_waiting;
  logic        write_waiting;
  logic        protected_write_ok;
  logic        elb_ready;
  logic        data_first;        // an AXI read goes before the next old-line read
  logic        elb_first;         // the ELB head goes before the next merged line

  // Old-line reads are paced to one every three cycles, with bursts of two, so their merged lines
  // cannot arrive faster than the merged write queue drains. The partial-write rate needs one every
  // four cycles.
  logic [1:0] tracker_tick;
  logic [1:0] tracker_tokens;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_tick <= '0;
      tracker_tokens <= 2'd2;
    end else begin
      tracker_tick <= (tracker_tick == 2'd2) ? 2'd0 : tracker_tick + 2'd1;
      if (tracker_read_grant && !(tracker_tick == 2'd2 && tracker_tokens != 2'd2)) begin
        tracker_tokens <= tracker_tokens - 2'd1;
      end else if (!tracker_read_grant && tracker_tick == 2'd2 && tracker_tokens != 2'd2) begin
        tracker_tokens <= tracker_tokens + 2'd1;
      end
    end
  end

  // Requests that can be granted on each side
  assign tracker_read_ready = tracker_read_valid && bank_ok && (tracker_tokens != 2'd0);
  assign data_read_ready = snap_ready && !r_local(snap) && context_free_valid && !local_busy;
  assign read_waiting = fill_request_valid || (tracker_read_ready && !data_first) || data_read_ready;

  assign protected_write_ok = bank_ok;
  assign elb_ready = elb_valid && (!elb_protected || protected_write_ok);
  assign write_waiting = write_queue_space && (writeback_valid || (mwq_valid && protected_write_ok && !elb_first)
                         || ((!mwq_valid || elb_first) && elb_ready));

  // Below fills and write-backs, old-line reads and AXI reads alternate while both wait, as do
  // merged lines and ELB lines. They never share a line, so either order keeps the line order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_first <= 1'b0;
      elb_first <= 1'b0;
    end else begin
      data_first <= data_read_ready && !read_grant_data && (data_first || tracker_read_grant);
      elb_first <= elb_ready && !elb_grant && (elb_first || mwq_grant);
    end
  end

  // Reads and writes take turns from a register, which keeps the grants off the other side's logic.
  // The turn passes at every grant, and also in a cycle when its own side has nothing to grant, so
  // a side that waits gets the next grant but one. Out of reset the turn is on the write side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= 1'b1;
    end else if (write_turn) begin
      write_turn <= write_waiting && !write_slot_taken;
    end else begin
      write_turn <= !read_waiting || read_slot_taken || read_grant_data;
    end
  end

  // Reads: fills first, then the tracker's old-line reads, then AXI reads.
  assign fill_grant = request_ready && !write_turn && fill_request_valid;
  assign tracker_read_grant = request_ready && !write_turn && !fill_request_valid && tracker_read_ready
                              && !data_first;
  assign tracker_snapshot_grant = tracker_snapshot_request && snapshot_port;
  assign tracker_snapshot = tracker_read_grant || tracker_snapshot_grant;
  assign read_slot_taken = fill_grant || tracker_read_grant;

  // The tracker's capture cycle gives the context rows' check inputs to the bank output, so an
  // AXI read waits a cycle. Its request still counts as waiting for the turn.
  assign read_grant_data = request_ready && !write_turn && !read_slot_taken && data_read_ready
                           && !tracker_snapshot_capture;
  assign read_grant_local = snap_ready && r_local(snap) && local_idle;
  assign snap_grant = read_grant_data || read_grant_local;

  // An old-line read writes the fields of its entry's own context. The source is chosen from the
  // request side, ahead of the grant, because an AXI read is never granted when the tracker would be.
  logic tracker_read_first;

  assign tracker_read_first = !fill_request_valid && tracker_read_ready && !data_first;

  assign context_alloc = read_grant_data || tracker_read_grant;
  assign context_tracker = tracker_read_first;
  assign context_index = tracker_read_first ? 6'(63 - tracker_read_entry) : context_free_index;
  assign context_id = tracker_read_first ? {2'b01, tracker_read_entry} : r_id(snap);
  assign context_beats = tracker_read_first ? 2'b11 : r_beats(snap);
  assign context_first = !tracker_read_first && r_first(snap);
  assign context_last = !tracker_read_first && r_last(snap);
  assign context_protected = tracker_read_first || r_protected(snap);
  assign context_line = tracker_read_first ? tracker_read_line : r_line(snap);

  // A5: no data read in the tracker's capture cycle, and the context source chosen ahead of the grant
  assert property (@(posedge clk) disable iff (!rst_n) tracker_snapshot_capture |-> !read_grant_data);
  assert property (@(posedge clk) disable iff (!rst_n) tracker_read_grant |-> tracker_read_first);
  assert property (@(posedge clk) disable iff (!rst_n) read_grant_data |-> !tracker_read_first);
  assign context_check = snap_check;
  assign context_parity = snap_parity;

  assign local_start = read_grant_local;
  assign local_id = r_id(snap);
  assign local_count = r_count(snap);
  assign local_last = r_last(snap);

  // Writes: write-backs first, then merged partial lines, then AXI lines. A protected write takes
  // the bank port for its check-word update, which snapshot reads leave free in such cycles.
  assign write_slot_open = request_ready && write_turn && write_queue_space;
  assign writeback_grant = write_slot_open && writeback_valid;
  assign mwq_grant = write_slot_open && !writeback_valid && mwq_valid && protected_write_ok && !elb_first;
  assign elb_grant = write_slot_open && !writeback_valid && (!mwq_valid || elb_first) && elb_ready;
  assign write_slot_taken = writeback_grant || mwq_grant || elb_grant;

  assign update_valid = mwq_grant || (elb_grant && elb_protected);
  assign update_set = mwq_grant ? mwq_set : elb_set;
  assign update_way = mwq_grant ? mwq_way : elb_way;
  assign update_word = mwq_grant ? mwq_word : elb_word;
  assign update_check = mwq_grant ? mwq_check : elb_check;

  assign request_push = read_slot_taken || read_grant_data || write_slot_taken;

  always_comb begin
    request_fields = '0;
    if (fill_grant) begin
      request_fields = {1'b0, fill_request_line, 2'b10, 2'b00, fill_request_slot, fill_request_slot, 1'b0};
    end else if (tracker_read_grant) begin
      request_fields = {1'b0, tracker_read_line, 2'b01, tracker_read_entry, tracker_read_entry[3:0], 1'b0};
    end else if (read_grant_data) begin
      request_fields = {1'b0, r_line(snap), 2'b00, context_free_index, r_id(snap)[3:0], r_first(snap)};
    end else if (writeback_grant) begin
      request_fields = {1'b1, writeback_line, 8'd0, 4'd0, 1'b0};
    end else if (mwq_grant) begin
      request_fields = {1'b1, mwq_line, 8'd0, 4'd0, 1'b0};
    end else begin
      request_fields = {1'b1, elb_line, 8'd0, 4'd0, 1'b0};
    end
  end

  logic        request_skid_valid;
  logic [44:0] request_out;

  skid_buffer #(
    .WIDTH      (45),
    .RESET_MASK ({45{1'b1}})
  ) u_request_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (request_push),
    .in_ready  (request_ready),
    .in_data   ({~^request_fields, request_fields}),
    .out_valid (sch_req_valid),
    .out_ready (sch_req_ready),
    .out_data  (request_out)
  );

  assign {sch_req_par, sch_req_write, sch_req_addr, sch_req_tag, sch_req_order, sch_req_first} = request_out;

  // ----------------------------------------------------------------------
  // WRITE DATA MOVER
  // ----------------------------------------------------------------------

  // Granted writes wait here, in grant order, for their two beats to be moved to the link.
  logic [1:0] move_source_head;
  logic       move_queue_empty;
  logic       move_queue_full;
  logic [1:0] move_queue_count;
  logic       move_beat;
  logic       move_push;
  logic       move_done;
  logic       data_ready;
  logic [1:0] grant_source;

  assign grant_source = writeback_grant ? 2'd0 : (mwq_grant ? 2'd1 : 2'd2);
  assign write_queue_space = (move_queue_count < 2'd2);

  queue_fifo #(
    .WIDTH (2),
    .DEPTH (2)
  ) u_move_queue (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .push        (write_slot_taken),
    .store       (write_slot_taken),
    .push_data   (grant_source),
    .pop         (move_done),
    .head_data   (move_source_head),
    .empty       (move_queue_empty),
    .full        (move_queue_full),
    .count       (move_queue_count),
    .entries     (),
    .entry_valid ()
  );

  logic [255:0] move_data;
  logic [31:0]  move_mask;

  always_comb begin
    case (move_source_head)
      2'd0: begin
        move_data = move_beat ? writeback_beat1 : writeback_beat0;
        move_mask = '0;
      end
      2'd1: begin
        move_data = move_beat ? mwq_beat1 : mwq_beat0;
        move_mask = '0;
      end
      default: begin
        move_data = move_beat ? elb_beat1 : elb_beat0;
        move_mask = move_beat ? elb_mask1 : elb_mask0;
      end
    endcase
  end

  // The first beat of a write waits until its request has been taken by the scheduler.
  logic [2:0] writes_sent;
  logic       request_write_taken;

  assign request_write_taken = sch_req_valid && sch_req_ready && sch_req_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_sent <= '0;
    end else begin
      writes_sent <= writes_sent + 3'(request_write_taken) - 3'(move_push && !move_beat);
    end
  end

  // A request taken in this cycle already counts, since its first beat is presented a cycle later.
  assign move_push = !move_queue_empty && data_ready && (move_beat || writes_sent != 3'd0 || request_write_taken);
  // Written without the request term, which cannot matter for a second beat, to keep sch_req_ready
  // off the paths that free ELB, MWQ and write-back entries.
  assign move_done = !move_queue_empty && data_ready && move_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_beat <= 1'b0;
    end else if (move_push) begin
      move_beat <= !move_beat;
    end
  end

  assign writeback_sent = move_done && (move_source_head == 2'd0);
  assign mwq_sent = move_done && (move_source_head == 2'd1);
  assign elb_sent = move_done && (move_source_head == 2'd2);

  logic [31:0] move_datapar;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      move_datapar[b] = ~^move_data[8*b+:8];
    end
  end

  // Mask, last, their parity and the write-back mark are cleared in reset; data and its parity are not.
  logic wd_writeback_last;   // the beat at the output is the last one of a write-back

  skid_buffer #(
    .WIDTH      (323),
    .RESET_MASK ({1'b1, 1'b1, 32'd0, 1'b1, 32'hFFFF_FFFF, 256'd0})
  ) u_write_data_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (move_push),
    .in_ready  (data_ready),
    .in_data   ({move_beat && (move_source_head == 2'd0), ~^{move_mask, move_beat}, move_datapar, move_beat,
                 move_mask, move_data}),
    .out_valid (sch_wd_valid),
    .out_ready (sch_wd_ready),
    .out_data  ({wd_writeback_last, sch_wd_ctlpar, sch_wd_datapar, sch_wd_last, sch_wd_mask, sch_wd_data})
  );

  // WRITE-BACKS IN THE EAST QUEUES
  // A write-back counts from its grant until its last beat is taken on sch_wd, so that a flush ends
  // only once its write-backs have left the block. The move queue and the data skid hold at most
  // three writes between them.
  logic [2:0] writebacks_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writebacks_queued <= '0;
    end else begin
      writebacks_queued <= writebacks_queued + 3'(writeback_grant)
                           - 3'(sch_wd_valid && sch_wd_ready && wd_writeback_last);
    end
  end

  assign writeback_queued = (writebacks_queued != 3'd0);

  // ----------------------------------------------------------------------
  // READ DATA INPUT
  // ----------------------------------------------------------------------

  logic rd_ctlpar;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_rd_ready <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      sch_rd_ready <= r_space_ok;
      rd_valid <= sch_rd_valid && sch_rd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (sch_rd_valid && sch_rd_ready) begin
      rd_data <= sch_rd_data;
      rd_tag <= sch_rd_tag;
      rd_beat <= sch_rd_beat;
      rd_datapar <= sch_rd_datapar;
      rd_ctlpar <= sch_rd_ctlpar;
    end
  end

  // The tag is also kept one-hot, so the context and tracker lookups need no wide decode. An old-line
  // tag {01, 0, e} sets bit 63 - e, the read context that tracker entry e owns.
  logic [5:0] select_index;

  assign select_index = sch_rd_tag[5:0] ^ {6{sch_rd_tag[7:6] == 2'b01}};

  always_ff @(posedge clk) begin
    if (sch_rd_valid && sch_rd_ready) begin
      for (int i = 0; i < 64; i++) begin
        rd_select[i] <= (select_index == 6'(i));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      rd_byte_error[b] = !(^{rd_datapar[b], rd_data[8*b+:8]});
    end
  end

  // East events: a tag or beat parity error, or a data byte parity error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_err_valid <= 1'b0;
      east_err_status <= '0;
    end else begin
      east_err_valid <= rd_valid && (!(^{rd_ctlpar, rd_tag, rd_beat}) || (|rd_byte_error));
      east_err_status <= {4'd0, rd_valid && (!(^{rd_ctlpar, rd_tag, rd_beat}) || (|rd_byte_error)), 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    east_err_type <= 4'd1;
    east_err_addr <= '0;
    east_err_detail <= '0;
  end

  // ----------------------------------------------------------------------
  // ADMISSION CHECKS FOR THE WRITE PATH
  // ----------------------------------------------------------------------

  // The compare runs for the head record and the next one, so a new head has its results at once.
  // The one thing they cannot show is the record admitted just before it, which is forwarded when it
  // is of the same line.
  localparam int READ_SLOTS = READ_DEPTH + 2;

  logic [1:0][READ_SLOTS-1:0]      match_read;
  logic [1:0][ELB_DEPTH-1:0]       match_elb;
  logic [1:0][MWQ_DEPTH-1:0]       match_mwq;
  logic [1:0][TRACKER_ENTRIES-1:0] match_tracker;
  logic [1:0][TRACKER_ENTRIES-1:0] match_join;
  logic                            checked;
  logic                            forward_tracker;
  logic                            forward_elb;
  logic [5:0]                      forward_entry;
  logic [1:0]                      forward_beats;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [RECORD_WIDTH-1:0] record;
      record = write_entries[k];
      for (int i = 0; i < READ_DEPTH; i++) begin
        match_read[k][i] = read_entry_valid[i] && !r_local(read_entries[i])
                           && r_line(read_entries[i]) == r_line(record) && older(r_seq(read_entries[i]), r_seq(record));
      end
      match_read[k][READ_DEPTH] = pick_valid && !r_local(pick) && r_line(pick) == r_line(record)
                                  && older(r_seq(pick), r_seq(record));
      match_read[k][READ_DEPTH+1] = snap_valid && !r_local(snap) && r_line(snap) == r_line(record)
                                    && older(r_seq(snap), r_seq(record));
      for (int i = 0; i < ELB_DEPTH; i++) begin
        match_elb[k][i] = elb_item_valid[i] && elb_item_line[i] == r_line(record);
      end
      for (int i = 0; i < MWQ_DEPTH; i++) begin
        match_mwq[k][i] = mwq_item_valid[i] && mwq_item_line[i] == r_line(record);
      end
      for (int i = 0; i < TRACKER_ENTRIES; i++) begin
        match_tracker[k][i] = tracker_item_valid[i] && tracker_item_line[i] == r_line(record);
        match_join[k][i] = match_tracker[k][i] && tracker_item_joinable[i]
                           && ((tracker_item_beats[i] & r_beats(record)) == 2'b00);
      end
    end
  end

  logic same_line_next;

  assign same_line_next = r_line(write_entries[1]) == r_line(write_entries[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b0;
      forward_tracker <= 1'b0;
      forward_elb <= 1'b0;
    end else begin
      checked <= record_pop ? (write_count >= 2) : (write_count >= 1);
      forward_tracker <= record_pop && same_line_next && admitted_to_tracker;
      forward_elb <= record_pop && same_line_next && admitted_to_elb;
    end
  end

  // Both positions are reduced and kept, and the pop of the last cycle picks the head's flags, which
  // keeps the late pop decision off the compare.
  logic [1:0]      kept_read;
  logic [1:0]      kept_elb;
  logic [1:0]      kept_mwq;
  logic [1:0]      kept_tracker;
  logic [1:0]      kept_join;
  logic [1:0][5:0] kept_index;
  logic            popped;
  logic [1:0][5:0] found_index;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      found_index[k] = '0;
      for (int i = 0; i < TRACKER_ENTRIES; i++) begin
        found_index[k] = found_index[k] | (6'(i) & {6{match_tracker[k][i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      kept_read[k] <= |match_read[k];
      kept_elb[k] <= |match_elb[k];
      kept_mwq[k] <= |match_mwq[k];
      kept_tracker[k] <= |match_tracker[k];
      kept_join[k] <= |match_join[k];
      // A line has one tracker entry at most, so the index is an OR of the matching ones.
      kept_index[k] <= found_index[k];
    end
    popped <= record_pop;
    forward_entry <= admitted_entry;
    forward_beats <= admitted_entry_beats;
  end

  assign record_checked = checked;
  assign record_read_block = kept_read[popped];
  assign record_elb_match = kept_elb[popped] || forward_elb;
  assign record_write_busy = kept_tracker[popped] || kept_mwq[popped] || forward_tracker;
  assign record_join_valid = (forward_tracker ? ((forward_beats & record_beats) == 2'b00) : kept_join[popped])
                             && !kept_mwq[popped] && !record_elb_match;
  assign record_join_entry = forward_tracker ? forward_entry : kept_index[popped];

  // ----------------------------------------------------------------------
  // PINNED WAYS
  // ----------------------------------------------------------------------

  logic [3:0] pin_found;

  always_ff @(posedge clk) begin
    pin_mask <= pin_found;
  end

  always_comb begin
    pin_found = '0;
    for (int i = 0; i < READ_DEPTH; i++) begin
      if (read_entry_valid[i] && r_protected(read_entries[i]) && r_set(read_entries[i]) == pin_query_set) begin
        pin_found[r_way(read_entries[i])] = 1'b1;
      end
    end
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if ((WRITE_COUNT_WIDTH'(i) < write_count) && r_protected(write_entries[i])
          && r_set(write_entries[i]) == pin_query_set) begin
        pin_found[r_way(write_entries[i])] = 1'b1;
      end
    end
    if (pick_valid && r_protected(pick) && r_set(pick) == pin_query_set) begin
      pin_found[r_way(pick)] = 1'b1;
    end
    if (snap_valid && r_protected(snap) && r_set(snap) == pin_query_set) begin
      pin_found[r_way(snap)] = 1'b1;
    end
  end

endmodule
