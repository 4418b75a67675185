module context_events_sched (
  input logic clk,
  input logic rst_n,
  input logic capture,
  input logic tracker_grant,
  input logic data_grant,
  input logic data_held
);
  longint capture_with_grant;
  longint held;
  longint data_grants;

  initial begin
    capture_with_grant = 0;
    held = 0;
    data_grants = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (capture && tracker_grant) capture_with_grant++;
      if (data_held) held++;
      if (data_grant) data_grants++;
    end
  end

  final $display("EVENTS sched: %0d captures with an old-line grant, %0d AXI reads held by a capture, %0d AXI grants",
                 capture_with_grant, held, data_grants);
endmodule

module context_events_tracker (
  input logic clk,
  input logic rst_n,
  input logic read_drop,
  input logic late_grant,
  input logic capture_missing,
  input logic replay,
  input logic reserve
);
  longint drops;
  longint late;
  longint missing;
  longint replays;
  longint kept;

  initial begin
    drops = 0;
    late = 0;
    missing = 0;
    replays = 0;
    kept = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (read_drop) drops++;
      if (late_grant) late++;
      if (capture_missing) missing++;
      if (replay) replays++;
      if (reserve) kept++;
    end
  end

  final $display("EVENTS tracker: %0d read candidates dropped for a live context, %0d late snapshots, %0d captures without the word, %0d replays, %0d first old beats kept",
                 drops, late, missing, replays, kept);
endmodule

module context_events_read (
  input logic       clk,
  input logic       rst_n,
  input logic       axi_alloc,
  input logic [5:0] index,
  input logic       local_start
);
  longint top_half;
  int     highest;
  longint failed;

  initial begin
    top_half = 0;
    highest = 0;
    failed = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (axi_alloc && index >= 6'd32) top_half++;
      if (axi_alloc && int'(index) > highest) highest = int'(index);
      if (local_start) failed++;
    end
  end

  final $display("EVENTS contexts: %0d AXI reads in contexts 32 to 63, highest AXI context %0d, %0d failed reads",
                 top_half, highest, failed);
endmodule

bind sched_if context_events_sched u_context_events (
  .clk           (clk),
  .rst_n         (rst_n),
  .capture       (tracker_snapshot_capture),
  .tracker_grant (tracker_read_grant),
  .data_grant    (read_grant_data),
  .data_held     (tracker_snapshot_capture && request_ready && !write_turn && !read_slot_taken && data_read_ready)
);

bind merge_tracker context_events_tracker u_context_events (
  .clk             (clk),
  .rst_n           (rst_n),
  .read_drop       (candidate_valid && candidate_reads && context_busy[candidate]),
  .late_grant      (snapshot_grant),
  .capture_missing (snapshot_capture && !snapshot_present),
  .replay          (replay),
  .reserve         (reserve)
);

bind read_path context_events_read u_context_events (
  .clk         (clk),
  .rst_n       (rst_n),
  .axi_alloc   (context_alloc && !context_tracker),
  .index       (context_index),
  .local_start (local_start)
);
