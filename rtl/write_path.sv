// Write path: pairs write records with W beats, admits lines, feeds the encoders and holds encoded lines.
module write_path #(
  parameter int ELB_DEPTH = 6,
  parameter int MWQ_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Head write record
  input  logic         record_valid,
  input  logic [7:0]   record_id,
  input  logic [1:0]   record_beats,
  input  logic         record_first,
  input  logic         record_last,
  input  logic         record_local,
  input  logic [8:0]   record_count,
  input  logic [29:0]  record_line,
  input  logic [2:0]   record_region,
  input  logic         record_protected,
  input  logic [5:0]   record_set,
  input  logic [1:0]   record_way,
  input  logic [2:0]   record_word,
  input  logic         record_checked,
  input  logic         record_read_block,
  input  logic         record_write_busy,
  input  logic         record_elb_match,
  input  logic         record_join_valid,
  input  logic [5:0]   record_join_entry,
  output logic         record_pop,
  output logic         admitted_to_tracker,
  output logic         admitted_to_elb,

  // W beats
  input  logic         w_valid,
  input  logic [255:0] w_data,
  input  logic [31:0]  w_strb,
  input  logic [3:0]   w_poison,
  input  logic         w_last,
  input  logic         w_strb_full,
  input  logic         w_strb_any,
  output logic         w_pop,
  output logic         wlast_error,
  output logic [29:0]  w_line,          // AXI line of the beat taken
  output logic [29:0]  w_burst_line,    // AXI line where its burst starts

  // Write responses
  output logic         b_push,
  output logic [7:0]   b_id,
  output logic [1:0]   b_resp,
  input  logic         b_space,

  // Partial lines to the tracker
  output logic         partial_valid,
  output logic         partial_join,
  output logic [5:0]   partial_join_entry,
  output logic [29:0]  partial_line,
  output logic [5:0]   partial_set,
  output logic [1:0]   partial_way,
  output logic [2:0]   partial_word,
  output logic [1:0]   partial_beats,
  output logic [255:0] partial_data0,
  output logic [255:0] partial_data1,
  output logic [31:0]  partial_strb0,
  output logic [31:0]  partial_strb1,
  output logic [3:0]   partial_poison0,
  output logic [3:0]   partial_poison1,
  input  logic         partial_accept,

  // Merged beats from the tracker, which take the encoders first
  input  logic         merge_valid,
  input  logic [255:0] merge_data,
  input  logic [3:0]   merge_poison,
  input  logic [1:0]   merge_index,
  input  logic         merge_beat,
  output logic         merged_valid,
  output logic [1:0]   merged_index,
  output logic         merged_beat,
  output logic [255:0] merged_data,
  output logic [31:0]  merged_check,

  // Encoder input register and the main copy's encoder output
  output logic         encode_valid,
  output logic [255:0] encode_data,
  output logic         encode_inject_main,
  output logic         encode_inject_check,
  input  logic         encode_out_valid,
  input  logic [255:0] encode_out_data,
  input  logic [31:0]  encode_out_check,

  // Encoded lines
  output logic [ELB_DEPTH-1:0]       elb_item_valid,
  output logic [ELB_DEPTH-1:0][29:0] elb_item_line,
  output logic         elb_valid,
  output logic [29:0]  elb_line,
  output logic         elb_protected,
  output logic [5:0]   elb_set,
  output logic [1:0]   elb_way,
  output logic [2:0]   elb_word,
  output logic [63:0]  elb_check,
  input  logic         elb_grant,
  output logic [255:0] elb_beat0,
  output logic [255:0] elb_beat1,
  output logic [31:0]  elb_mask0,
  output logic [31:0]  elb_mask1,
  input  logic         elb_sent,
  input  logic [5:0]   pin_query_set,
  output logic [3:0]   pin_mask,

  input  logic [7:0][143:0] region_table,

  input  logic         inject_arm,
  input  logic         inject_continuous,
  input  logic         inject_copy,
  input  logic [1:0]   inject_path,
  output logic         inject_fired
);

  localparam int ELB_INDEX = $clog2(ELB_DEPTH);

  // ----------------------------------------------------------------------
  // W CONSUMER
  // ----------------------------------------------------------------------

  logic [8:0]   taken;            // beats taken for a failed record
  logic         have_first;       // first beat of a two-beat line is staged
  logic [255:0] first_data;
  logic [31:0]  first_strb;
  logic [3:0]   first_poison;
  logic         first_full;
  logic         first_any;
  logic         burst_failed;     // some line of the current burst gets SLVERR
  logic [3:0]   burst_lines_done; // records of the current burst already finished

  logic         local_beat;
  logic         local_done;
  logic         line_final;       // the W head is the last beat of the line
  logic [255:0] line_data0;
  logic [255:0] line_data1;
  logic [31:0]  line_strb0;
  logic [31:0]  line_strb1;
  logic [3:0]   line_poison0;
  logic [3:0]   line_poison1;
  logic         line_full;
  logic         line_empty;
  logic         to_elb;
  logic         to_tracker;
  logic         admit;
  logic         drop;
  logic         elb_free;
  logic         response_ok;
  logic         stage_first;
  logic         finish;

  assign response_ok = !record_last || b_space;

  // Failed records only drain their beats.
  assign local_beat = record_valid && record_local && w_valid && (record_count != taken + 9'd1 || response_ok);
  assign local_done = local_beat && (taken + 9'd1 == record_count);

  assign stage_first = record_valid && !record_local && (record_beats == 2'b11) && !have_first && w_valid;
  assign line_final = record_valid && !record_local && w_valid && ((record_beats != 2'b11) || have_first);

  always_comb begin
    line_data0 = w_data;
    line_data1 = w_data;
    line_strb0 = '0;
    line_strb1 = '0;
    line_poison0 = '0;
    line_poison1 = '0;
    case (record_beats)
      2'b11: begin
        // A WRAP burst that starts at the upper beat sends bytes 32 to 63 first.
        if (record_first) begin
          line_data1 = first_data;
          line_strb1 = first_strb;
          line_poison1 = first_poison;
          line_strb0 = w_strb;
          line_poison0 = w_poison;
        end else begin
          line_data0 = first_data;
          line_strb0 = first_strb;
          line_poison0 = first_poison;
          line_strb1 = w_strb;
          line_poison1 = w_poison;
        end
      end
      2'b01: begin
        line_strb0 = w_strb;
        line_poison0 = w_poison;
      end
      default: begin
        line_strb1 = w_strb;
        line_poison1 = w_poison;
      end
    endcase
  end

  assign line_full = record_protected && (record_beats == 2'b11) && first_full && w_strb_full;
  assign line_empty = (record_beats == 2'b11) ? (!first_any && !w_strb_any) : !w_strb_any;
  assign drop = !record_protected && line_empty;
  assign to_elb = line_full || (!record_protected && !line_empty);
  assign to_tracker = record_protected && !line_full;

  // An older read of the line, or a pending write of it elsewhere, holds the record back.
  assign admit = line_final && record_checked && response_ok && !record_read_block
                 && (drop
                     || (to_elb && !record_write_busy && elb_free)
                     || (to_tracker && !record_elb_match && (!record_write_busy || record_join_valid) && partial_accept));

  assign finish = local_done || admit;
  assign admitted_to_tracker = admit && to_tracker;
  assign admitted_to_elb = admit && to_elb;
  assign record_pop = finish;
  assign w_pop = local_beat || stage_first || admit;

  assign partial_valid = line_final && record_checked && response_ok && !record_read_block && to_tracker
                         && !record_elb_match && (!record_write_busy || record_join_valid);
  assign partial_join = record_write_busy;
  assign partial_join_entry = record_join_entry;
  assign partial_line = record_line;
  assign partial_set = record_set;
  assign partial_way = record_way;
  assign partial_word = record_word;
  assign partial_beats = record_beats;
  assign partial_data0 = line_data0;
  assign partial_data1 = line_data1;
  assign partial_strb0 = line_strb0;
  assign partial_strb1 = line_strb1;
  assign partial_poison0 = line_poison0;
  assign partial_poison1 = line_poison1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      have_first <= 1'b0;
      burst_failed <= 1'b0;
      burst_lines_done <= '0;
    end else begin
      if (local_done) begin
        taken <= '0;
      end else if (local_beat) begin
        taken <= taken + 9'd1;
      end
      if (finish) begin
        have_first <= 1'b0;
      end else if (stage_first) begin
        have_first <= 1'b1;
      end
      if (finish) begin
        burst_failed <= !record_last && (burst_failed || record_local);
        burst_lines_done <= record_last ? 4'd0 : burst_lines_done + 4'd1;
      end
    end
  end

  logic first_clock;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (stage_first),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_data <= w_data;
    first_strb <= w_strb;
    first_poison <= w_poison;
    first_full <= w_strb_full;
    first_any <= w_strb_any;
  end

  // Write response once the last line of the burst has its data and its place in the order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_push <= 1'b0;
    end else begin
      b_push <= finish && record_last;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      b_id <= record_id;
      b_resp <= (burst_failed || record_local) ? 2'b10 : 2'b00;
    end
  end

  // The burst length, not WLAST, ends a burst; a disagreement is only logged.
  logic expected_last;

  assign expected_last = record_last && (record_local ? (taken + 9'd1 == record_count) : line_final);
  assign wlast_error = w_pop && (w_last != expected_last);

  // AXI LINE OF THE TAKEN BEAT
  // A translated record holds the DRAM line, which is mapped back through its region entry. Both
  // bases are aligned to the region size, so the AXI line is the entry's AXI base (table bits 35:12)
  // above the size and the DRAM line below it. A failed record already holds its AXI line.
  logic [143:0] region_entry;
  logic [5:0]   region_size_log2;

  assign region_entry = region_table[record_region];
  assign region_size_log2 = region_entry[109:104];

  always_comb begin
    w_line[5:0] = record_line[5:0];
    for (int k = 6; k < 30; k++) begin
      if (record_local || (6'(k + 6) < region_size_log2)) begin
        w_line[k] = record_line[k];
      end else begin
        w_line[k] = region_entry[k + 6];
      end
    end
  end

  // A burst stays within one 4 KB page, so its lines differ only in the low six bits.
  assign w_burst_line = {w_line[29:6], w_line[5:0] - 6'(burst_lines_done)};

  // ----------------------------------------------------------------------
  // ENCODED LINE BUFFER
  // ----------------------------------------------------------------------

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] RAW = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] GRANTED = 2'd3;

  logic [ELB_DEPTH-1:0][1:0]        elb_state;
  logic [ELB_DEPTH-1:0][29:0]       elb_line_q;
  logic [ELB_DEPTH-1:0]             elb_protected_q;
  logic [ELB_DEPTH-1:0][5:0]        elb_set_q;
  logic [ELB_DEPTH-1:0][1:0]        elb_way_q;
  logic [ELB_DEPTH-1:0][2:0]        elb_word_q;
  logic [ELB_DEPTH-1:0][1:0][255:0] elb_data;
  logic [ELB_DEPTH-1:0][1:0][31:0]  elb_mask;
  logic [ELB_DEPTH-1:0][1:0][3:0]   elb_poison;
  logic [ELB_DEPTH-1:0][63:0]       elb_check_q;
  logic [ELB_DEPTH-1:0][1:0]        elb_done;

  logic [ELB_INDEX-1:0] alloc_index;
  logic [ELB_INDEX-1:0] encode_index;
  logic                 encode_beat;
  logic [ELB_INDEX-1:0] grant_index;
  logic [ELB_INDEX-1:0] send_index;

  function automatic logic [ELB_INDEX-1:0] elb_next(input logic [ELB_INDEX-1:0] index);
    if (index == ELB_INDEX'(ELB_DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  assign elb_free = (elb_state[alloc_index] == FREE);

  // ENCODER INPUT
  logic elb_encode;
  logic data_inject;
  logic data_shot_done;

  assign elb_encode = !merge_valid && (elb_state[encode_index] == RAW);
  assign data_inject = inject_arm && (inject_path == 2'd0) && (inject_continuous || !data_shot_done);

  logic       side_valid;
  logic       side_merge;
  logic [2:0] side_index;
  logic       side_beat;
  logic [3:0] side_poison;
  logic       out_merge;
  logic [2:0] out_index;
  logic       out_beat;
  logic [3:0] out_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encode_valid <= 1'b0;
      encode_data <= '0;
      encode_inject_main <= 1'b0;
      encode_inject_check <= 1'b0;
      data_shot_done <= 1'b0;
      inject_fired <= 1'b0;
      side_valid <= 1'b0;
    end else begin
      encode_valid <= merge_valid || elb_encode;
      side_valid <= merge_valid || elb_encode;
      encode_inject_main <= (merge_valid || elb_encode) && data_inject && !inject_copy;
      encode_inject_check <= (merge_valid || elb_encode) && data_inject && inject_copy;
      inject_fired <= 1'b0;
      if (!inject_arm) begin
        data_shot_done <= 1'b0;
      end else if ((merge_valid || elb_encode) && data_inject && !inject_continuous) begin
        data_shot_done <= 1'b1;
        inject_fired <= 1'b1;
      end
      if (merge_valid) begin
        encode_data <= merge_data;
      end else if (elb_encode) begin
        encode_data <= elb_data[encode_index][encode_beat];
      end
    end
  end

  always_ff @(posedge clk) begin
    side_merge <= merge_valid;
    side_index <= merge_valid ? 3'(merge_index) : 3'(encode_index);
    side_beat <= merge_valid ? merge_beat : encode_beat;
    side_poison <= merge_valid ? merge_poison : elb_poison[encode_index][encode_beat];
    out_merge <= side_merge;
    out_index <= side_index;
    out_beat <= side_beat;
    out_poison <= side_poison;
  end

  // Poisoned words are written with a check byte that every decoder reads as uncorrectable.
  logic [31:0] poisoned_check;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      poisoned_check[8*j+:8] = encode_out_check[8*j+:8] ^ (out_poison[j] ? 8'h03 : 8'h00);
    end
  end

  assign merged_valid = encode_out_valid && out_merge;
  assign merged_index = out_index[1:0];
  assign merged_beat = out_beat;
  assign merged_data = encode_out_data;
  assign merged_check = poisoned_check;

  // ELB STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elb_state <= '0;
      elb_done <= '0;
      alloc_index <= '0;
      encode_index <= '0;
      encode_beat <= 1'b0;
      grant_index <= '0;
      send_index <= '0;
    end else begin
      if (admit && to_elb) begin
        elb_state[alloc_index] <= RAW;
        elb_done[alloc_index] <= 2'b00;
        alloc_index <= elb_next(alloc_index);
      end
      if (elb_encode) begin
        encode_beat <= !encode_beat;
        if (encode_beat) begin
          encode_index <= elb_next(encode_index);
        end
      end
      if (encode_out_valid && !out_merge) begin
        elb_done[out_index][out_beat] <= 1'b1;
        if (elb_done[out_index][!out_beat]) begin
          elb_state[out_index] <= READY;
        end
      end
      if (elb_grant) begin
        elb_state[grant_index] <= GRANTED;
        grant_index <= elb_next(grant_index);
      end
      if (elb_sent) begin
        elb_state[send_index] <= FREE;
        send_index <= elb_next(send_index);
      end
    end
  end

  // Each entry has clock gates of its own: one for the line fields, one per beat of data, which is
  // written raw at admission and encoded when it comes back from the encoders.
  for (genvar i = 0; i < ELB_DEPTH; i++) begin : g_elb
    logic fields_clock;
    logic [29:0] line_q;
    logic        protected_q;
    logic [5:0]  set_q;
    logic [1:0]  way_q;
    logic [2:0]  word_q;
    logic [1:0][3:0]  poison_q;
    logic [1:0][31:0] mask_q;

    clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (admit && to_elb && alloc_index == ELB_INDEX'(i)),
      .test_enable (scan_en),
      .gated_clk   (fields_clock)
    );

    always_ff @(posedge fields_clock) begin
      line_q <= record_line;
      protected_q <= record_protected;
      set_q <= record_set;
      way_q <= record_way;
      word_q <= record_word;
      poison_q[0] <= record_protected ? line_poison0 : 4'd0;
      poison_q[1] <= record_protected ? line_poison1 : 4'd0;
      mask_q[0] <= record_protected ? 32'd0 : ~line_strb0;
      mask_q[1] <= record_protected ? 32'd0 : ~line_strb1;
    end

    assign elb_line_q[i] = line_q;
    assign elb_protected_q[i] = protected_q;
    assign elb_set_q[i] = set_q;
    assign elb_way_q[i] = way_q;
    assign elb_word_q[i] = word_q;
    assign elb_poison[i] = poison_q;
    assign elb_mask[i] = mask_q;

    for (genvar b = 0; b < 2; b++) begin : g_beat
      logic         beat_clock;
      logic         encoded_now;
      logic [255:0] data_q;

      assign encoded_now = encode_out_valid && !out_merge && out_index == 3'(i) && out_beat == 1'(b);

      clock_gate u_beat_gate (
        .clk         (clk),
        .enable      ((admit && to_elb && alloc_index == ELB_INDEX'(i)) || encoded_now),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        data_q <= encoded_now ? encode_out_data : (b == 0 ? line_data0 : line_data1);
      end

      assign elb_data[i][b] = data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (encode_out_valid && !out_merge) begin
      if (out_beat) elb_check_q[out_index][63:32] <= poisoned_check;
      else elb_check_q[out_index][31:0] <= poisoned_check;
    end
  end

  assign elb_valid = (elb_state[grant_index] == READY);
  assign elb_line = elb_line_q[grant_index];
  assign elb_protected = elb_protected_q[grant_index];
  assign elb_set = elb_set_q[grant_index];
  assign elb_way = elb_way_q[grant_index];
  assign elb_word = elb_word_q[grant_index];
  assign elb_check = elb_check_q[grant_index];
  assign elb_beat0 = elb_data[send_index][0];
  assign elb_beat1 = elb_data[send_index][1];
  assign elb_mask0 = elb_mask[send_index][0];
  assign elb_mask1 = elb_mask[send_index][1];

  logic [3:0] pin_found;

  always_ff @(posedge clk) begin
    pin_mask <= pin_found;
  end

  always_comb begin
    pin_found = '0;
    for (int i = 0; i < ELB_DEPTH; i++) begin
      elb_item_valid[i] = (elb_state[i] == RAW) || (elb_state[i] == READY);
      elb_item_line[i] = elb_line_q[i];
      if (elb_item_valid[i] && elb_protected_q[i] && elb_set_q[i] == pin_query_set) begin
        pin_found[elb_way_q[i]] = 1'b1;
      end
    end
  end

endmodule
