// West AXI4 slave: address order, line splitting, W buffer and the B and R output queues.
module axi_if #(
  parameter int ORDER_DEPTH = 6,
  parameter int W_DEPTH     = 8,
  parameter int R_DEPTH     = 9,
  parameter int R_RESERVE   = 8,
  parameter int B_DEPTH     = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awid,
  input  logic [35:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awpar,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic [31:0]  axi_wdatapar,
  input  logic         axi_wctlpar,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [7:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bpar,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_arid,
  input  logic [35:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arpar,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [7:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic [3:0]   axi_rpoison,
  output logic [31:0]  axi_rdatapar,
  output logic         axi_rctlpar,

  input  logic         table_hold,
  output logic         translate_idle,

  input  logic         front_ready,
  output logic         line_emit,
  output logic         line_valid,
  output logic [29:0]  line_addr,
  output logic         line_write,
  output logic [7:0]   line_id,
  output logic [1:0]   line_beats,
  output logic         line_first,
  output logic         line_last,
  output logic         line_error,
  output logic [8:0]   line_count,
  output logic         line_inject_main,
  output logic         line_inject_check,

  output logic         w_valid,
  output logic [255:0] w_data,
  output logic [31:0]  w_strb,
  output logic [3:0]   w_poison,
  output logic         w_last,
  output logic         w_strb_full,
  output logic         w_strb_any,
  input  logic         w_pop,
  input  logic         wlast_error,
  input  logic [29:0]  w_line,
  input  logic [29:0]  w_burst_line,

  input  logic         b_push,
  input  logic [7:0]   b_id,
  input  logic [1:0]   b_resp,
  output logic         b_space,

  input  logic         r_push,
  input  logic [7:0]   r_id,
  input  logic [255:0] r_data,
  input  logic [1:0]   r_resp,
  input  logic         r_last,
  input  logic [3:0]   r_poison,
  output logic         r_space_ok,
  output logic         r_can_push,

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

  localparam int ORDER_WIDTH = 59;
  localparam int ORDER_COUNT_WIDTH = $clog2(ORDER_DEPTH + 1);
  localparam int R_COUNT_WIDTH = $clog2(R_DEPTH + 1);
  localparam int B_COUNT_WIDTH = $clog2(B_DEPTH + 1);

  // ADDRESS INPUT REGISTERS
  logic        aw_in_valid;
  logic [57:0] aw_in_fields;
  logic        aw_in_par;
  logic        ar_in_valid;
  logic [57:0] ar_in_fields;
  logic        ar_in_par;
  logic [4:0]  aw_in_lines;
  logic [4:0]  ar_in_lines;

  // Lines of a supported INCR burst; any other burst is one line.
  function automatic logic [4:0] burst_lines(input logic addr_beat, input logic [7:0] len, input logic [1:0] burst);
    logic [4:0] span;
    span = 5'(addr_beat) + 5'(len[3:0]);
    return (burst == 2'd1 && len < 8'd16) ? 5'(span[4:1]) + 5'd1 : 5'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_in_valid <= 1'b0;
      ar_in_valid <= 1'b0;
    end else begin
      aw_in_valid <= axi_awvalid && axi_awready;
      ar_in_valid <= axi_arvalid && axi_arready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_in_fields <= {1'b1, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
      aw_in_par <= axi_awpar;
      aw_in_lines <= burst_lines(axi_awaddr[5], axi_awlen, axi_awburst);
    end
    if (axi_arvalid && axi_arready) begin
      ar_in_fields <= {1'b0, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
      ar_in_par <= axi_arpar;
      ar_in_lines <= burst_lines(axi_araddr[5], axi_arlen, axi_arburst);
    end
  end

  // ADDRESS ORDER QUEUE
  // Both channels share one queue so lines are translated in handshake order.
  // A write and a read taken in one cycle are queued write first.
  logic [ORDER_DEPTH-1:0][ORDER_WIDTH-1:0] order_entry;
  logic [ORDER_COUNT_WIDTH-1:0]            order_count;
  logic [ORDER_COUNT_WIDTH-1:0]            order_count_next;
  logic                                    order_pop;
  logic [1:0]                              order_push_count;
  logic [ORDER_WIDTH-1:0]                  order_head;

  assign order_head = order_entry[0];
  assign order_push_count = 2'(aw_in_valid) + 2'(ar_in_valid);
  assign order_count_next = order_count + ORDER_COUNT_WIDTH'(order_push_count) - ORDER_COUNT_WIDTH'(order_pop);

  // A shift queue keeps the head at a fixed place for the burst checks.
  logic [ORDER_COUNT_WIDTH-1:0] order_kept;

  assign order_kept = order_count - ORDER_COUNT_WIDTH'(order_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
    end else begin
      order_count <= order_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      if (ORDER_COUNT_WIDTH'(i) < order_kept) begin
        if (order_pop) begin
          order_entry[i] <= order_entry[(i + 1 < ORDER_DEPTH) ? i + 1 : i];
        end
      end else if (ORDER_COUNT_WIDTH'(i) == order_kept) begin
        if (aw_in_valid) begin
          order_entry[i] <= {aw_in_fields, aw_in_par};
        end else if (ar_in_valid) begin
          order_entry[i] <= {ar_in_fields, ar_in_par};
        end
      end else if (ORDER_COUNT_WIDTH'(i) == order_kept + 1'b1) begin
        if (aw_in_valid && ar_in_valid) begin
          order_entry[i] <= {ar_in_fields, ar_in_par};
        end
      end
    end
  end

  // Both readies need room for a write and a read besides what is already taken.
  int order_room;

  assign order_room = ORDER_DEPTH - int'(order_count_next) - int'(axi_awvalid && axi_awready)
                      - int'(axi_arvalid && axi_arready);

  // DIRECTION BALANCE
  // The line pipeline is in order, so a long run of one direction fills its queue and stalls the
  // other. While both address channels are valid, a direction that is more than BALANCE_MARGIN lines
  // ahead waits. The difference is counted from the input registers, which keeps the AXI inputs
  // off the adder, and clamped, so a one-sided phase leaves no debt behind.
  localparam int BALANCE_MARGIN = 3;
  localparam int BALANCE_LIMIT  = 12;

  logic signed [5:0] line_balance;   // read lines minus write lines taken
  logic signed [7:0] balance_sum;
  logic [4:0]        aw_lines;
  logic [4:0]        ar_lines;

  assign aw_lines = aw_in_valid ? aw_in_lines : 5'd0;
  assign ar_lines = ar_in_valid ? ar_in_lines : 5'd0;
  assign balance_sum = 8'(line_balance) + 8'(ar_lines) - 8'(aw_lines);

  // A burst taken in this cycle is not counted yet, so it is taken to be as long as a burst can be.
  logic read_ahead;
  logic write_ahead;
  logic read_near;
  logic write_near;
  logic ar_taken;
  logic aw_taken;

  assign read_ahead = balance_sum > 8'(BALANCE_MARGIN);
  assign write_ahead = balance_sum < -8'(BALANCE_MARGIN);
  assign read_near = balance_sum > 8'(BALANCE_MARGIN - 9);
  assign write_near = balance_sum < 8'(9 - BALANCE_MARGIN);
  assign ar_taken = axi_arvalid && axi_arready;
  assign aw_taken = axi_awvalid && axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_balance <= '0;
    end else if (balance_sum > 8'(BALANCE_LIMIT)) begin
      line_balance <= 6'(BALANCE_LIMIT);
    end else if (balance_sum < -8'(BALANCE_LIMIT)) begin
      line_balance <= -6'(BALANCE_LIMIT);
    end else begin
      line_balance <= 6'(balance_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= !table_hold && (order_room >= 2) && !(axi_arvalid && (write_ahead || (aw_taken && write_near)));
      axi_arready <= !table_hold && (order_room >= 2) && !(axi_awvalid && (read_ahead || (ar_taken && read_near)));
    end
  end

  // BURST CHECKS
  logic        head_write;
  logic [7:0]  head_id;
  logic [35:0] head_addr;
  logic [7:0]  head_len;
  logic [2:0]  head_size;
  logic [1:0]  head_burst;
  logic        head_parity_ok;
  logic        head_incr_ok;
  logic        head_wrap_ok;
  logic [7:0]  head_last_beat;

  assign {head_write, head_id, head_addr, head_len, head_size, head_burst} = order_head[58:1];
  assign head_parity_ok = ^order_head[57:0];
  assign head_last_beat = {1'b0, head_addr[11:5]} + {4'd0, head_len[3:0]};
  assign head_incr_ok = (head_burst == 2'd1) && (head_size == 3'd5) && (head_addr[4:0] == 5'd0)
                        && (head_len < 8'd16) && (head_last_beat < 8'd128);
  assign head_wrap_ok = (head_burst == 2'd2) && (head_size == 3'd5) && (head_addr[4:0] == 5'd0)
                        && (head_len == 8'd1);

  // LINE SPLITTER
  logic        burst_valid;
  logic        burst_write;
  logic [7:0]  burst_id;
  logic [29:0] burst_line;
  logic        burst_beat;       // beat of the current line where the burst stands
  logic [4:0]  burst_remaining;  // beats still to split
  logic        burst_wrap;
  logic        burst_error;
  logic [8:0]  burst_count;      // beats of a failed burst
  logic        burst_load;
  logic        burst_done;

  logic        emit_last;
  logic [1:0]  emit_beats;
  logic        emit_first;
  logic [8:0]  emit_count;
  logic [4:0]  emit_used;

  always_comb begin
    emit_first = burst_beat;
    if (burst_error) begin
      emit_beats = 2'b11;
      emit_count = burst_count;
      emit_used = burst_remaining;
      emit_last = 1'b1;
    end else if (burst_wrap) begin
      emit_beats = 2'b11;
      emit_count = 9'd2;
      emit_used = 5'd2;
      emit_last = 1'b1;
    end else if (burst_beat) begin
      emit_beats = 2'b10;
      emit_count = 9'd1;
      emit_used = 5'd1;
      emit_last = (burst_remaining == 5'd1);
    end else if (burst_remaining >= 5'd2) begin
      emit_beats = 2'b11;
      emit_count = 9'd2;
      emit_used = 5'd2;
      emit_last = (burst_remaining == 5'd2);
    end else begin
      emit_beats = 2'b01;
      emit_count = 9'd1;
      emit_used = 5'd1;
      emit_last = 1'b1;
    end
  end

  assign line_emit = burst_valid && front_ready && !table_hold;
  assign burst_done = line_emit && emit_last;
  assign burst_load = (order_count != '0) && (!burst_valid || burst_done);
  assign order_pop = burst_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
    end else if (burst_load) begin
      burst_valid <= 1'b1;
    end else if (burst_done) begin
      burst_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_load) begin
      burst_write <= head_write;
      burst_id <= head_id;
      burst_line <= head_addr[35:6];
      burst_beat <= head_addr[5];
      burst_remaining <= 5'(head_len[3:0]) + 5'd1;
      burst_wrap <= head_wrap_ok;
      burst_error <= !head_parity_ok || !(head_incr_ok || head_wrap_ok);
      burst_count <= 9'(head_len) + 9'd1;
    end else if (line_emit) begin
      burst_line <= burst_line + 30'd1;
      burst_beat <= 1'b0;
      burst_remaining <= burst_remaining - emit_used;
    end
  end

  // ADDRESS INJECTION
  logic address_shot_done;
  logic address_inject;

  assign address_inject = inject_arm && (inject_path == 2'd2) && (inject_continuous || !address_shot_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_shot_done <= 1'b0;
      inject_fired <= 1'b0;
    end else begin
      inject_fired <= 1'b0;
      if (!inject_arm) begin
        address_shot_done <= 1'b0;
      end else if (line_emit && address_inject && !inject_continuous) begin
        address_shot_done <= 1'b1;
        inject_fired <= 1'b1;
      end
    end
  end

  // LINE REGISTER, THE TRANSLATOR INPUT
  // Fields hold their last value between lines so both lockstep copies see identical idle inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_addr <= '0;
      line_write <= 1'b0;
      line_id <= '0;
      line_beats <= '0;
      line_first <= 1'b0;
      line_last <= 1'b0;
      line_error <= 1'b0;
      line_count <= '0;
      line_inject_main <= 1'b0;
      line_inject_check <= 1'b0;
    end else begin
      line_valid <= line_emit;
      line_inject_main <= line_emit && address_inject && !inject_copy;
      line_inject_check <= line_emit && address_inject && inject_copy;
      if (line_emit) begin
        line_addr <= burst_line;
        line_write <= burst_write;
        line_id <= burst_id;
        line_beats <= emit_beats;
        line_first <= emit_first;
        line_last <= emit_last;
        line_error <= burst_error;
        line_count <= emit_count;
      end
    end
  end

  // Five cycles cover the line register, both translator stages and the checker's two-cycle delay.
  logic [4:0] translate_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      translate_history <= '0;
    end else begin
      translate_history <= {translate_history[3:0], line_valid};
    end
  end

  assign translate_idle = !line_valid && !(|translate_history) && !line_emit;

  // W INPUT REGISTER AND CHECKS
  logic         w_in_valid;
  logic [255:0] w_in_data;
  logic [31:0]  w_in_strb;
  logic         w_in_last;
  logic [31:0]  w_in_datapar;
  logic         w_in_ctlpar;
  logic [31:0]  w_byte_error;
  logic [3:0]   w_word_error;
  logic         w_control_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_in_valid <= 1'b0;
    end else begin
      w_in_valid <= axi_wvalid && axi_wready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_wvalid && axi_wready) begin
      w_in_data <= axi_wdata;
      w_in_strb <= axi_wstrb;
      w_in_last <= axi_wlast;
      w_in_datapar <= axi_wdatapar;
      w_in_ctlpar <= axi_wctlpar;
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      w_byte_error[b] = !(^{w_in_datapar[b], w_in_data[8*b+:8]});
    end
    for (int j = 0; j < 4; j++) begin
      w_word_error[j] = |w_byte_error[8*j+:8];
    end
  end

  assign w_control_error = !(^{w_in_ctlpar, w_in_strb, w_in_last});

  // W BUFFER
  // The head beat sits in a register of its own, with its strobes already reduced, so the write
  // path's admission starts from flops.
  localparam int W_WIDTH = 296;

  logic [W_WIDTH-1:0]             w_queue_head;
  logic [$clog2(W_DEPTH)-1:0]     w_queue_count;
  logic                           w_queue_empty;
  logic                           w_queue_full;
  logic                           w_out_load;
  logic                           w_from_queue;
  logic [W_WIDTH-1:0]             w_in_entry;
  logic [W_WIDTH-1:0]             w_head_q;
  logic                           w_head_control_error;
  int                             w_total;

  assign w_in_entry = {w_control_error, &w_in_strb, |w_in_strb, w_in_last, w_word_error, w_in_strb, w_in_data};
  assign w_out_load = !w_valid || w_pop;
  assign w_from_queue = w_out_load && !w_queue_empty;

  queue_fifo #(
    .WIDTH (W_WIDTH),
    .DEPTH (W_DEPTH - 1),
    .GATED (1'b1)
  ) u_w_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .push        (w_in_valid && !(w_out_load && w_queue_empty)),
    .store       (w_in_valid),
    .push_data   (w_in_entry),
    .pop         (w_from_queue),
    .head_data   (w_queue_head),
    .empty       (w_queue_empty),
    .full        (w_queue_full),
    .count       (w_queue_count),
    .entries     (),
    .entry_valid ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (w_out_load) begin
      w_valid <= w_from_queue || w_in_valid;
    end
  end

  logic w_head_clock;

  clock_gate u_w_head_gate (
    .clk         (clk),
    .enable      (w_out_load),
    .test_enable (scan_en),
    .gated_clk   (w_head_clock)
  );

  // The gated clock already carries the load, so the source depends on the queue alone and the
  // 296-bit select stays off the pop path.
  always_ff @(posedge w_head_clock) begin
    w_head_q <= w_queue_empty ? w_in_entry : w_queue_head;
  end

  assign {w_head_control_error, w_strb_full, w_strb_any, w_last, w_poison, w_strb, w_data} = w_head_q;

  // Room for the beat in the input register and one more
  assign w_total = int'(w_queue_count) + int'(w_valid) + int'(w_in_valid) - int'(w_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wready <= 1'b0;
    end else begin
      axi_wready <= (w_total + int'(axi_wvalid && axi_wready) + 1 <= W_DEPTH);
    end
  end

  // B QUEUE AND OUTPUT REGISTER
  logic [9:0]               b_head;
  logic                     b_queue_empty;
  logic                     b_queue_full;
  logic [$clog2(B_DEPTH)-1:0] b_queue_count;
  logic                     b_out_load;
  logic                     b_from_queue;
  logic [9:0]               b_next;

  assign b_out_load = !axi_bvalid || axi_bready;
  assign b_from_queue = b_out_load && !b_queue_empty;
  assign b_next = b_from_queue ? b_head : {b_id, b_resp};

  queue_fifo #(
    .WIDTH (10),
    .DEPTH (B_DEPTH - 1)
  ) u_b_queue (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .push      (b_push && !(b_out_load && b_queue_empty)),
    .store     (b_push && !(b_out_load && b_queue_empty)),
    .push_data ({b_id, b_resp}),
    .pop       (b_from_queue),
    .head_data (b_head),
    .empty     (b_queue_empty),
    .full      (b_queue_full),
    .count       (b_queue_count),
    .entries     (),
    .entry_valid ()
  );

  assign b_space = (32'(b_queue_count) < B_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
    end else if (b_out_load) begin
      axi_bvalid <= b_from_queue || b_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {axi_bid, axi_bresp} <= '0;
      axi_bpar <= 1'b1;
    end else if (b_out_load && (b_from_queue || b_push)) begin
      {axi_bid, axi_bresp} <= b_next;
      axi_bpar <= b_from_queue ? ~^b_head : ~^{b_id, b_resp};
    end
  end

  // R QUEUE AND OUTPUT REGISTER
  logic [270:0]             r_head;
  logic                     r_queue_empty;
  logic                     r_queue_full;
  logic [$clog2(R_DEPTH)-1:0] r_queue_count;
  logic                     r_out_load;
  logic                     r_from_queue;
  logic [270:0]             r_next;
  logic [R_COUNT_WIDTH-1:0] r_total;

  assign r_out_load = !axi_rvalid || axi_rready;
  assign r_from_queue = r_out_load && !r_queue_empty;
  assign r_next = r_from_queue ? r_head : {r_id, r_resp, r_last, r_poison, r_data};

  queue_fifo #(
    .WIDTH (271),
    .DEPTH (R_DEPTH - 1),
    .GATED (1'b1)
  ) u_r_queue (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .push      (r_push && !(r_out_load && r_queue_empty)),
    .store     (r_push),
    .push_data ({r_id, r_resp, r_last, r_poison, r_data}),
    .pop       (r_from_queue),
    .head_data (r_head),
    .empty     (r_queue_empty),
    .full      (r_queue_full),
    .count       (r_queue_count),
    .entries     (),
    .entry_valid ()
  );

  // The east side needs room for every beat between its ready flop and this queue.
  assign r_total = R_COUNT_WIDTH'(r_queue_count) + R_COUNT_WIDTH'(axi_rvalid);
  assign r_space_ok = (int'(r_total) + R_RESERVE <= R_DEPTH);
  assign r_can_push = (r_total < R_COUNT_WIDTH'(R_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
    end else if (r_out_load) begin
      axi_rvalid <= r_from_queue || r_push;
    end
  end

  // The control fields are cleared in reset; data and its parity are not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {axi_rid, axi_rresp, axi_rlast, axi_rpoison} <= '0;
      axi_rctlpar <= 1'b1;
    end else if (r_out_load && (r_from_queue || r_push)) begin
      {axi_rid, axi_rresp, axi_rlast, axi_rpoison} <= r_next[270:256];
      axi_rctlpar <= r_from_queue ? ~^r_head[270:256] : ~^{r_id, r_resp, r_last, r_poison};
    end
  end

  // Parity is formed on both sources ahead of the select, which keeps axi_rready off the XOR trees.
  logic [31:0] head_datapar;
  logic [31:0] pipe_datapar;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      head_datapar[b] = ~^r_head[8*b+:8];
      pipe_datapar[b] = ~^r_data[8*b+:8];
    end
  end

  always_ff @(posedge clk) begin
    if (r_out_load && (r_from_queue || r_push)) begin
      axi_rdata <= r_next[255:0];
      axi_rdatapar <= r_from_queue ? head_datapar : pipe_datapar;
    end
  end

  // ERROR EVENTS
  // W parity is logged when the write path takes the beat, where its line is known. W events are
  // registered once before the log, which keeps the line's mapping and the pop off one path.
  logic        burst_check_event;
  logic        w_parity_event;
  logic        w_wlast_event;
  logic [29:0] w_event_line;

  assign burst_check_event = burst_load && (!head_parity_ok || !(head_incr_ok || head_wrap_ok));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_parity_event <= 1'b0;
      w_wlast_event <= 1'b0;
    end else begin
      w_parity_event <= w_pop && ((|w_poison) || w_head_control_error);
      w_wlast_event <= wlast_error;
    end
  end

  always_ff @(posedge clk) begin
    w_event_line <= ((|w_poison) || w_head_control_error) ? w_line : w_burst_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_type <= '0;
      err_addr <= '0;
      err_detail <= '0;
      err_status <= '0;
    end else begin
      err_valid <= burst_check_event || w_parity_event || w_wlast_event;
      err_status <= '0;
      err_detail <= '0;
      if (burst_check_event) begin
        err_type <= head_parity_ok ? 4'd8 : 4'd1;
        err_addr <= head_addr[35:6];
      end else begin
        err_type <= w_parity_event ? 4'd1 : 4'd8;
        err_addr <= w_event_line;
      end
      err_status[3] <= (burst_load && !head_parity_ok) || w_parity_event;
      err_status[7] <= (burst_load && head_parity_ok && !(head_incr_ok || head_wrap_ok)) || w_wlast_event;
    end
  end

endmodule
