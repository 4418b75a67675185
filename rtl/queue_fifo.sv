// First-in first-out queue with registered storage and a combinational head.
// store writes push_data into the entry at the write index and push moves the index. store
// covers push, and may also be set when that entry is free (the queue is not full), so that a
// caller can write an entry without waiting for its decision to keep it.
module queue_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0,   // one clock gate per entry instead of a load enable
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic                   store,   // write the entry at the write index; push or a free entry
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head_data,
  output logic                   empty,
  output logic                   full,
  output logic [COUNT_WIDTH-1:0] count,
  output logic [DEPTH-1:0][WIDTH-1:0] entries,
  output logic [DEPTH-1:0]       entry_valid
);

  localparam int INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [INDEX_WIDTH-1:0]      read_index;
  logic [INDEX_WIDTH-1:0]      write_index;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    if (index == INDEX_WIDTH'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  assign head_data = storage[read_index];
  assign entries = storage;

  // An entry is live when it lies between the read and write indices.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [INDEX_WIDTH:0] distance;
      distance = (i >= read_index) ? (INDEX_WIDTH + 1)'(i - read_index) : (INDEX_WIDTH + 1)'(i + DEPTH - read_index);
      entry_valid[i] = (COUNT_WIDTH'(distance) < count);
    end
  end
  assign empty = (count == '0);
  assign full = (count == COUNT_WIDTH'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // STORAGE
  if (GATED) begin : g_gated
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_clock;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (store && write_index == INDEX_WIDTH'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      logic [WIDTH-1:0] entry_data;

      always_ff @(posedge entry_clock) begin
        entry_data <= push_data;
      end

      assign storage[i] = entry_data;
    end
  end else begin : g_enabled
    always_ff @(posedge clk) begin
      if (store) begin
        storage[write_index] <= push_data;
      end
    end
  end

  // store covers push, and writes no live entry
  assert property (@(posedge clk) disable iff (!rst_n) push |-> store);
  assert property (@(posedge clk) disable iff (!rst_n) store && !push |-> !full);

endmodule
