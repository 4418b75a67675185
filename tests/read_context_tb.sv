`timescale 1ns/1ps
module read_context_tb;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         context_free_valid;
  logic [5:0]   context_free_index;
  logic [63:0]  context_live;
  logic [63:0]  context_reserved = '0;
  logic         context_alloc = 0;
  logic         context_tracker = 0;
  logic [5:0]   context_index = '0;
  logic [7:0]   context_id = '0;
  logic [1:0]   context_beats = '0;
  logic         context_first = 0;
  logic         context_last = 0;
  logic         context_protected = 0;
  logic [29:0]  context_line = '0;
  logic [63:0]  context_check = '0;
  logic [7:0]   context_parity = '0;
  logic         snapshot_capture = 0;
  logic         snapshot_present = 0;
  logic [5:0]   snapshot_entry = '0;
  logic [63:0]  snapshot_data = '0;
  logic [7:0]   snapshot_parity = '0;
  logic         local_idle;
  logic         local_busy;
  logic         rd_valid = 0;
  logic [255:0] rd_data = '0;
  logic [7:0]   rd_tag = '0;
  logic         rd_beat = 0;
  logic [63:0]  rd_select = '0;
  logic [29:0]  beat_line;
  logic         tracker_keep = 0;
  logic         decode_valid;
  logic         decode_protected;
  logic [255:0] decode_data;
  logic [31:0]  decode_check;
  logic         decode_inject_main;
  logic         decode_inject_check;
  logic         merge_beat_valid;
  logic [5:0]   merge_beat_entry;
  logic         merge_beat_index;
  logic [3:0]   merge_beat_poison;
  logic         r_push;
  logic [7:0]   r_id;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic [3:0]   r_poison;
  logic         inject_fired;
  logic         err_valid;
  logic [3:0]   err_type;
  logic [29:0]  err_addr;
  logic [12:0]  err_detail;
  logic [7:0]   err_status;

  read_path #(
    .TRACKER_ENTRIES (32)
  ) dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (1'b0),
    .context_free_valid       (context_free_valid),
    .context_free_index       (context_free_index),
    .context_live             (context_live),
    .context_reserved         (context_reserved),
    .context_alloc            (context_alloc),
    .context_tracker          (context_tracker),
    .context_index            (context_index),
    .context_id               (context_id),
    .context_beats            (context_beats),
    .context_first            (context_first),
    .context_last             (context_last),
    .context_protected        (context_protected),
    .context_line             (context_line),
    .context_check            (context_check),
    .context_parity           (context_parity),
    .snapshot_capture         (snapshot_capture),
    .snapshot_present         (snapshot_present),
    .snapshot_entry           (snapshot_entry),
    .snapshot_data            (snapshot_data),
    .snapshot_parity          (snapshot_parity),
    .local_idle               (local_idle),
    .local_busy               (local_busy),
    .local_start              (1'b0),
    .local_id                 (8'd0),
    .local_count              (9'd0),
    .local_last               (1'b0),
    .rd_valid                 (rd_valid),
    .rd_data                  (rd_data),
    .rd_tag                   (rd_tag),
    .rd_beat                  (rd_beat),
    .rd_byte_error            (32'd0),
    .rd_select                (rd_select),
    .beat_line                (beat_line),
    .tracker_keep             (tracker_keep),
    .decode_valid             (decode_valid),
    .decode_protected         (decode_protected),
    .decode_data              (decode_data),
    .decode_check             (decode_check),
    .decode_inject_main       (decode_inject_main),
    .decode_inject_check      (decode_inject_check),
    .decode_out_data          (256'd0),
    .decode_out_correctable   (4'd0),
    .decode_out_uncorrectable (4'd0),
    .decode_out_syndrome      (32'd0),
    .merge_beat_valid         (merge_beat_valid),
    .merge_beat_entry         (merge_beat_entry),
    .merge_beat_index         (merge_beat_index),
    .merge_beat_poison        (merge_beat_poison),
    .r_push                   (r_push),
    .r_id                     (r_id),
    .r_data                   (r_data),
    .r_resp                   (r_resp),
    .r_last                   (r_last),
    .r_poison                 (r_poison),
    .r_can_push               (1'b1),
    .inject_arm               (1'b0),
    .inject_continuous        (1'b0),
    .inject_copy              (1'b0),
    .inject_path              (2'd0),
    .inject_fired             (inject_fired),
    .err_valid                (err_valid),
    .err_type                 (err_type),
    .err_addr                 (err_addr),
    .err_detail               (err_detail),
    .err_status               (err_status)
  );

  always #0.5 clk = ~clk;

  int failures = 0;

  task automatic check(bit condition, string what);
    if (!condition) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endtask

  // Inputs change a little after the rising edge, as from flops.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  function automatic logic [7:0] word_parity(logic [63:0] word);
    logic [7:0] parity;
    for (int b = 0; b < 8; b++) begin
      parity[b] = ~^word[8*b+:8];
    end
    return parity;
  endfunction

  task automatic idle_inputs();
    context_alloc = 0;
    context_tracker = 0;
    snapshot_capture = 0;
    snapshot_present = 0;
    rd_valid = 0;
    tracker_keep = 0;
  endtask

  task automatic axi_grant(int row, logic [63:0] word, logic [29:0] line);
    context_alloc = 1;
    context_tracker = 0;
    context_index = 6'(row);
    context_id = 8'(row);
    context_beats = 2'b11;
    context_first = 0;
    context_last = 1;
    context_protected = 1;
    context_line = line;
    context_check = word;
    context_parity = word_parity(word);
  endtask

  task automatic tracker_grant(int entry, logic [29:0] line);
    context_alloc = 1;
    context_tracker = 1;
    context_index = 6'(63 - entry);
    context_id = {2'b01, 6'(entry)};
    context_beats = 2'b11;
    context_first = 0;
    context_last = 0;
    context_protected = 1;
    context_line = line;
    context_check = 64'h0bad_0bad_0bad_0bad;    // the snapshot stage's word, which no tracker row may take
    context_parity = 8'h00;
  endtask

  task automatic capture(int entry, bit present, logic [63:0] word);
    snapshot_capture = 1;
    snapshot_present = present;
    snapshot_entry = 6'(entry);
    snapshot_data = word;
    snapshot_parity = word_parity(word);
  endtask

  // One old beat at the input flop; its decoder input is checked a cycle later.
  task automatic old_beat(int entry, bit beat, logic [63:0] word, logic [29:0] line, string what);
    idle_inputs();
    rd_valid = 1;
    rd_tag = {2'b01, 6'(entry)};
    rd_beat = beat;
    rd_select = 64'd1 << (63 - entry);
    tracker_keep = 1;
    #0.1;
    check(beat_line == line, $sformatf("%s: line %h, expected %h", what, beat_line, line));
    step();
    idle_inputs();
    check(decode_valid && decode_protected, $sformatf("%s: not decoded as protected", what));
    check(decode_check == (beat ? word[63:32] : word[31:0]),
          $sformatf("%s: check word %h, expected %h", what, decode_check, beat ? word[63:32] : word[31:0]));
  endtask

  task automatic axi_beat(int row, bit beat, logic [63:0] word, string what);
    idle_inputs();
    rd_valid = 1;
    rd_tag = {2'b00, 6'(row)};
    rd_beat = beat;
    rd_select = 64'd1 << row;
    #0.1;
    check(!local_idle, $sformatf("%s: local_idle with an AXI beat at the input flop", what));
    step();
    idle_inputs();
    check(decode_check == (beat ? word[63:32] : word[31:0]),
          $sformatf("%s: check word %h, expected %h", what, decode_check, beat ? word[63:32] : word[31:0]));
  endtask

  localparam logic [63:0] WORD_AXI = 64'h1111_2222_3333_4444;
  localparam logic [63:0] WORD_A   = 64'haaaa_0001_aaaa_0002;
  localparam logic [63:0] WORD_B   = 64'hbbbb_0003_bbbb_0004;
  localparam logic [63:0] WORD_C   = 64'hcccc_0005_cccc_0006;
  localparam logic [63:0] WORD_LOW = 64'h5555_0007_5555_0008;

  initial begin
    idle_inputs();
    repeat (3) step();
    rst_n = 1;
    step();

    // AXI read in a low context and in a top-half context
    axi_grant(3, WORD_AXI, 30'h0000_0103);
    step();
    idle_inputs();
    step();
    axi_grant(40, WORD_LOW, 30'h0000_0140);
    step();
    idle_inputs();
    step();

    // Entry 9 (context 54) and entry 7 (context 56) were granted earlier
    tracker_grant(9, 30'h0000_0909);
    step();
    idle_inputs();
    step();
    tracker_grant(7, 30'h0000_0707);
    step();
    capture(7, 1, WORD_C);
    step();
    idle_inputs();
    step();

    // Late snapshot of entry 9 captured in the grant cycle of entry 5: two rows in one cycle
    tracker_grant(5, 30'h0000_0505);
    capture(9, 1, WORD_B);
    step();

    // Capture of entry 5 with its word, then one for entry 7 without the word, which must keep its row
    idle_inputs();
    capture(5, 1, WORD_A);
    step();
    idle_inputs();
    capture(7, 0, 64'hdead_dead_dead_dead);
    step();
    idle_inputs();
    step();

    check(!context_live[58] && !context_live[54], "an old-line read set context_live");
    check(context_live[3] && context_live[40], "AXI contexts not live");

    old_beat(5, 0, WORD_A, 30'h0000_0505, "entry 5 beat 0");
    old_beat(5, 1, WORD_A, 30'h0000_0505, "entry 5 beat 1");
    old_beat(9, 0, WORD_B, 30'h0000_0909, "entry 9 beat 0 (late snapshot beside a grant)");
    old_beat(9, 1, WORD_B, 30'h0000_0909, "entry 9 beat 1 (late snapshot beside a grant)");
    old_beat(7, 1, WORD_C, 30'h0000_0707, "entry 7 beat 1 (capture without the word)");

    // Old beats leave local_idle alone, and AXI beats still find their own rows
    rd_valid = 1;
    rd_tag = {2'b01, 6'd5};
    rd_select = 64'd1 << 58;
    tracker_keep = 1;
    #0.1;
    check(!local_idle, "local_idle with AXI contexts live");
    idle_inputs();
    axi_beat(3, 0, WORD_AXI, "AXI context 3 beat 0");
    axi_beat(40, 1, WORD_LOW, "AXI context 40 beat 1");
    axi_beat(3, 1, WORD_AXI, "AXI context 3 beat 1");
    axi_beat(40, 0, WORD_LOW, "AXI context 40 beat 0");
    repeat (4) step();
    check(context_live == '0, "AXI contexts not released");

    // With no AXI context live, an old beat in the pipeline does not hold a failed read
    rd_valid = 1;
    rd_tag = {2'b01, 6'd5};
    rd_beat = 0;
    rd_select = 64'd1 << 58;
    tracker_keep = 1;
    #0.1;
    check(local_idle, "an old beat at the input flop holds a failed read");
    step();
    idle_inputs();
    check(local_idle, "an old beat in stage 2 holds a failed read");
    step();
    check(local_idle, "an old beat in stage 3 holds a failed read");

    // The free index skips reserved contexts
    context_reserved = ~(64'd1 << 61);
    step();
    step();
    check(context_free_valid && context_free_index == 6'd61,
          $sformatf("free index %0d with only context 61 open", context_free_index));
    context_reserved = '1;
    step();
    step();
    check(!context_free_valid, "a context offered with every context reserved");

    if (failures == 0) begin
      $display("READ CONTEXT PASS");
    end else begin
      $display("READ CONTEXT FAIL: %0d checks", failures);
      $error("read context cases failed");
    end
    $finish;
  end

endmodule
