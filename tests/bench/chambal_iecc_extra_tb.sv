`timescale 1ns/1ps

module chambal_iecc_extra_tb;
  import iecc_ref_pkg::*;

  // CLOCKS

  localparam string POWER_UP_RUN = "power_up_late_clock";

  real  period_ns = 0.909;
  logic clk = 0;
  logic apb_pclk = 0;
  bit   clock_running = 1;          // looked at on each falling edge of clk

  initial begin
    int period_ps;
    int high_ps;
    string run;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;

    // no clk edge at all until the power-up run starts the clock
    if ($value$plusargs("test=%s", run) && run == POWER_UP_RUN)
      clock_running = 0;
    forever begin
      wait (clock_running);
      #((period_ps - high_ps) * 1ps);
      clk = 1;
      #(high_ps * 1ps);
      clk = 0;
    end
  end

  initial begin
    #(6.1ns);
    forever begin
      apb_pclk = 1;
      #(5ns);
      apb_pclk = 0;
      #(5ns);
    end
  end

  // DUT

  logic         rst_n = 0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  logic         axi_awvalid = 0;
  logic         axi_awready;
  logic [7:0]   axi_awid = 0;
  logic [35:0]  axi_awaddr = 0;
  logic [7:0]   axi_awlen = 0;
  logic [2:0]   axi_awsize = 0;
  logic [1:0]   axi_awburst = 0;
  logic         axi_awpar = 1;
  logic         axi_wvalid = 0;
  logic         axi_wready;
  logic [255:0] axi_wdata = 0;
  logic [31:0]  axi_wstrb = 0;
  logic         axi_wlast = 0;
  logic [31:0]  axi_wdatapar = '1;
  logic         axi_wctlpar = 1;
  logic         axi_bvalid;
  logic         axi_bready = 0;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bpar;
  logic         axi_arvalid = 0;
  logic         axi_arready;
  logic [7:0]   axi_arid = 0;
  logic [35:0]  axi_araddr = 0;
  logic [7:0]   axi_arlen = 0;
  logic [2:0]   axi_arsize = 0;
  logic [1:0]   axi_arburst = 0;
  logic         axi_arpar = 1;
  logic         axi_rvalid;
  logic         axi_rready = 0;
  logic [7:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rpoison;
  logic [31:0]  axi_rdatapar;
  logic         axi_rctlpar;

  logic         sch_req_valid;
  logic         sch_req_ready;
  logic         sch_req_write;
  logic [29:0]  sch_req_addr;
  logic [7:0]   sch_req_tag;
  logic [3:0]   sch_req_order;
  logic         sch_req_first;
  logic         sch_req_par;
  logic         sch_wd_valid;
  logic         sch_wd_ready;
  logic [255:0] sch_wd_data;
  logic [31:0]  sch_wd_mask;
  logic         sch_wd_last;
  logic [31:0]  sch_wd_datapar;
  logic         sch_wd_ctlpar;
  logic         sch_rd_valid;
  logic         sch_rd_ready;
  logic [255:0] sch_rd_data;
  logic [7:0]   sch_rd_tag;
  logic         sch_rd_beat;
  logic [31:0]  sch_rd_datapar;
  logic         sch_rd_ctlpar;

  logic         apb_presetn = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [3:0]   apb_pwdatapar = '1;
  logic         apb_pctlpar = 1;
  logic         apb_pready;
  logic [31:0]  apb_prdata;
  logic [3:0]   apb_prdatapar;
  logic         apb_pslverr;
  logic         fault_lockstep;
  logic         fault_uncorrectable;
  logic         fault_correctable;
  logic         fault_interface;
  logic         fault_irq;

  logic [31:0]  model_rd_datapar;

  chambal_iecc dut (.*);

  iecc_sched_model sched (
    .clk, .rst_n,
    .sch_req_valid, .sch_req_ready, .sch_req_write, .sch_req_addr, .sch_req_tag,
    .sch_req_order, .sch_req_first, .sch_req_par,
    .sch_wd_valid, .sch_wd_ready, .sch_wd_data, .sch_wd_mask, .sch_wd_last,
    .sch_wd_datapar, .sch_wd_ctlpar,
    .sch_rd_valid, .sch_rd_ready, .sch_rd_data, .sch_rd_tag, .sch_rd_beat,
    .sch_rd_datapar(model_rd_datapar), .sch_rd_ctlpar
  );

  // SAMPLED OUTPUTS

  // Taken at the falling edge and judged at the next rising edge.
  logic         s_awready;
  logic         s_wready;
  logic         s_arready;
  logic         s_bvalid;
  logic [7:0]   s_bid;
  logic [1:0]   s_bresp;
  logic         s_bpar;
  logic         s_rvalid;
  logic [7:0]   s_rid;
  logic [255:0] s_rdata;
  logic [1:0]   s_rresp;
  logic         s_rlast;
  logic [3:0]   s_rpoison;
  logic [31:0]  s_rdatapar;
  logic         s_rctlpar;
  logic [4:0]   s_faults;
  logic         s_rst_n;
  logic         s_req_valid;
  logic         s_req_write;
  logic [29:0]  s_req_addr;
  logic [7:0]   s_req_tag;
  logic         s_req_first;
  logic         s_wd_valid;
  logic         s_rd_ready;

  always @(negedge clk) begin
    s_awready   <= axi_awready;
    s_wready    <= axi_wready;
    s_arready   <= axi_arready;
    s_bvalid    <= axi_bvalid;
    s_bid       <= axi_bid;
    s_bresp     <= axi_bresp;
    s_bpar      <= axi_bpar;
    s_rvalid    <= axi_rvalid;
    s_rid       <= axi_rid;
    s_rdata     <= axi_rdata;
    s_rresp     <= axi_rresp;
    s_rlast     <= axi_rlast;
    s_rpoison   <= axi_rpoison;
    s_rdatapar  <= axi_rdatapar;
    s_rctlpar   <= axi_rctlpar;
    s_faults    <= {fault_irq, fault_interface, fault_correctable, fault_uncorrectable, fault_lockstep};
    s_rst_n     <= rst_n;
    s_req_valid <= sch_req_valid;
    s_req_write <= sch_req_write;
    s_req_addr  <= sch_req_addr;
    s_req_tag   <= sch_req_tag;
    s_req_first <= sch_req_first;
    s_wd_valid  <= sch_wd_valid;
    s_rd_ready  <= sch_rd_ready;
    now_cycle   <= now_cycle + 1;
  end

  // CHECK-LINE FILL WATCH

  // The read request of fill_line is noted with its tag, and the handshake of
  // beat 0 of its data; that beat reaches the block with the parity bits of
  // fill_flip inverted.
  bit        fill_watch = 0;
  bit [29:0] fill_line = 0;
  bit [31:0] fill_flip = 0;
  bit        fill_requested = 0;
  bit [7:0]  fill_tag = 0;
  longint    fill_request_cycle = 0;
  bit        fill_returned = 0;
  longint    fill_return_cycle = 0;

  assign sch_rd_datapar = model_rd_datapar
                          ^ ((fill_watch && fill_requested && !fill_returned && sch_rd_valid
                              && sch_rd_tag == fill_tag && !sch_rd_beat) ? fill_flip : 32'h0);

  always @(posedge clk)
    if (rst_n && fill_watch) begin
      if (!fill_requested && s_req_valid === 1'b1 && sch_req_ready && !s_req_write && s_req_addr == fill_line) begin
        fill_requested <= 1;
        fill_tag <= s_req_tag;
        fill_request_cycle <= now_cycle;
      end
      if (fill_requested && !fill_returned && sch_rd_valid && sch_rd_ready && sch_rd_tag == fill_tag
          && !sch_rd_beat) begin
        fill_returned <= 1;
        fill_return_cycle <= now_cycle;
      end
    end

  // First cycle in which the block sees AWVALID for present_addr
  bit        present_watch = 0;
  bit [35:0] present_addr = 0;
  longint    present_cycle = 0;

  always @(posedge clk)
    if (present_watch && axi_awvalid && axi_awaddr == present_addr) begin
      present_watch <= 0;
      present_cycle <= now_cycle;
    end

  // RUN CONTROL

  string  test_name = "";
  longint cycle_limit = 40000;

  task automatic finish_run();
    if (fail_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d failed checks in %s", fail_count, test_name);
      $error("extra bench run %s failed", test_name);
    end
    $finish;
  endtask

  always @(posedge clk)
    if (now_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      finish_run();
    end else if (fail_count >= 30) begin
      $display("BENCH FAIL: stopping after %0d failed checks", fail_count);
      finish_run();
    end

  // REGIONS

  localparam bit [35:0] R0_AXI = 36'h1_0000_0000;    // protected, 2 MB
  localparam bit [35:0] R1_AXI = 36'h0_8000_0000;    // protected, 2 MB, DRAM above 4 GB
  localparam bit [35:0] R2_AXI = 36'h0_4000_0000;    // unprotected, 64 KB
  localparam bit [35:0] UNMAPPED = 36'h0_6000_0000;
  localparam bit [35:0] SMALL_AXI = 36'h0_7000_0000;  // protected, 4 KB, for the log fields

  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CTRL         = 12'h004;
  localparam bit [11:0] REG_STATUS       = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE   = 12'h00C;
  localparam bit [11:0] REG_FAULT_STATUS = 12'h010;
  localparam bit [11:0] REG_LOG_INFO     = 12'h020;
  localparam bit [11:0] REG_LOG_ADDR     = 12'h024;
  localparam bit [11:0] REG_LOG_DETAIL   = 12'h028;
  localparam bit [11:0] REG_LOG_CLEAR    = 12'h02C;
  localparam bit [11:0] REG_INJECT       = 12'h040;

  localparam bit [7:0] ST_UNCORR       = 8'h02;
  localparam bit [7:0] ST_CORR         = 8'h04;
  localparam bit [7:0] ST_PARITY       = 8'h08;
  localparam bit [7:0] ST_DECODE       = 8'h10;
  localparam bit [7:0] ST_CACHE_PARITY = 8'h20;

  // AXI COMMANDS

  typedef struct packed {
    bit [7:0]  id;
    bit [35:0] addr;
    bit [7:0]  len;
    int        gap;           // idle cycles before the address
  } command_t;

  command_t   write_cmds [int];
  bit [255:0] beat_data [int];        // key burst * 32 + beat
  bit [31:0]  beat_strb [int];
  longint     write_aw_cycle [int];
  longint     write_w_cycle [int];
  int         next_write = 0;
  command_t   read_cmds [int];
  int         next_read = 0;
  int         aw_queue [$];
  int         w_queue [$];
  int         ar_queue [$];

  function automatic command_t make_cmd(bit [35:0] addr, int beats, int id = -1, int gap = 0);
    command_t cmd;
    cmd.id = (id < 0) ? 8'(rand_below(16)) : 8'(id);
    cmd.addr = addr;
    cmd.len = 8'(beats - 1);
    cmd.gap = gap;
    return cmd;
  endfunction

  // A strobe value of zero asks for random strobes with at least one byte set.
  function automatic int queue_write(command_t cmd, bit [31:0] strb = '1);
    int number;
    number = next_write;
    next_write++;
    write_cmds[number] = cmd;
    for (int k = 0; k <= int'(cmd.len); k++) begin
      beat_data[number * 32 + k] = rand256();
      beat_strb[number * 32 + k] = (strb != 0) ? strb : (rand32() | 32'h1);
    end
    aw_queue.push_back(number);
    w_queue.push_back(number);
    return number;
  endfunction

  function automatic int queue_read(command_t cmd);
    int number;
    number = next_read;
    next_read++;
    read_cmds[number] = cmd;
    ar_queue.push_back(number);
    return number;
  endfunction

  function automatic void write_line(bit [35:0] addr, int gap = 0);
    void'(queue_write(make_cmd({addr[35:6], 6'b0}, 2, -1, gap)));
  endfunction

  function automatic void read_line(bit [35:0] addr, int gap = 0);
    void'(queue_read(make_cmd({addr[35:6], 6'b0}, 2, -1, gap)));
  endfunction

  // One beat with random strobes: a partial line in a protected region.
  function automatic void partial_write(bit [35:0] addr, int gap = 0, bit [31:0] strb = 0);
    void'(queue_write(make_cmd({addr[35:5], 5'b0}, 1, -1, gap), strb));
  endfunction

  function automatic bit [29:0] data_line_of(bit [35:0] addr);
    map_t map;
    map = translate(addr);
    return map.data_line;
  endfunction

  // AXI MASTER

  bit     master_enabled = 0;
  int     w_beat = 0;
  int     aw_wait = 0;
  int     ar_wait = 0;
  int     aw_head = -1;
  int     ar_head = -1;
  int     r_ready_percent = 100;
  bit     w_hold = 0;               // no new W beat while set

  int     b_fifo [256][$];
  int     burst_records [int][$];
  int     open_writes = 0;

  typedef struct packed {
    longint    ar_cycle;
    int        beat;
    bit [31:0] alive;
    bit [29:0] alive_line;
    bit        alive_valid;
  } read_state_t;

  int          r_fifo [256][$];
  read_state_t read_state [int];
  map_t        read_maps [int];       // key read * 16 + line index
  bit          read_first [bit [29:0]][$];   // sch_req_first of each data read, in AR order
  longint      open_reads [int];

  longint r_beats = 0;
  longint b_count = 0;
  longint last_axi_activity = 0;
  longint last_r_cycle = 0;

  // Partial lines from acceptance (the later of AW and the last W beat) to their
  // write request on the east link.
  longint partial_accept [bit [29:0]][$];
  bit     measure_partial = 0;
  longint partial_worst = 0;
  longint partial_count = 0;

  function automatic void reset_master();
    aw_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    for (int i = 0; i < 256; i++) begin
      b_fifo[i].delete();
      r_fifo[i].delete();
    end
    read_state.delete();
    read_maps.delete();
    open_reads.delete();
    burst_records.delete();
    partial_accept.delete();
    write_aw_cycle.delete();
    write_w_cycle.delete();
    open_writes = 0;
    w_beat = 0;
    aw_wait = 0;
    ar_wait = 0;
    aw_head = -1;
    ar_head = -1;
    axi_awvalid <= 0;
    axi_wvalid <= 0;
    axi_arvalid <= 0;
    axi_bready <= 0;
    axi_rready <= 0;
  endfunction

  function automatic bit master_idle();
    return aw_queue.size() == 0 && w_queue.size() == 0 && ar_queue.size() == 0
           && open_writes == 0 && open_reads.size() == 0;
  endfunction

  // Partial protected lines of a burst, once both its address and its data are in.
  function automatic void note_accepted(int number);
    command_t cmd;
    longint accepted;
    if (!write_aw_cycle.exists(number) || !write_w_cycle.exists(number))
      return;
    cmd = write_cmds[number];
    accepted = write_aw_cycle[number] > write_w_cycle[number] ? write_aw_cycle[number] : write_w_cycle[number];
    for (int k = 0; k <= int'(cmd.len); k++) begin
      bit [35:0] address;
      bit full;
      map_t map;
      address = cmd.addr + 36'(32 * k);
      if (address[5] && k > 0)
        continue;
      full = !address[5] && k < int'(cmd.len) && beat_strb[number * 32 + k] == '1
             && beat_strb[number * 32 + k + 1] == '1;
      map = translate(address);
      if (!full && map.kind == MAP_PROTECTED)
        partial_accept[map.data_line].push_back(accepted);
    end
  endfunction

  function automatic void aw_taken(int number);
    command_t cmd;
    bit [511:0] data [10];
    bit [63:0]  strobe [10];
    bit         touched [10];
    bit [35:0]  first_line;
    cmd = write_cmds[number];
    first_line = {cmd.addr[35:6], 6'b0};
    for (int i = 0; i < 10; i++) begin
      data[i] = 0;
      strobe[i] = 0;
      touched[i] = 0;
    end
    for (int k = 0; k <= int'(cmd.len); k++) begin
      bit [35:0] address;
      int index;
      address = cmd.addr + 36'(32 * k);
      index = int'((address - first_line) >> 6);
      touched[index] = 1;
      data[index][256 * address[5] +: 256] = beat_data[number * 32 + k];
      strobe[index][32 * address[5] +: 32] = beat_strb[number * 32 + k];
    end
    burst_records[number] = {};
    for (int i = 0; i < 10; i++) begin
      map_t map;
      int record;
      if (!touched[i])
        continue;
      map = translate(first_line + 36'(64 * i));
      if (map.kind == MAP_DECODE) begin
        fail($sformatf("write at 0x%0h reaches no region", first_line + 36'(64 * i)));
        continue;
      end
      record = add_write(map.data_line, map.kind == MAP_PROTECTED, now_cycle, data[i], strobe[i], 8'h00);
      burst_records[number].push_back(record);
      if (write_w_cycle.exists(number))
        write_done(record, write_w_cycle[number]);
    end
    write_aw_cycle[number] = now_cycle;
    note_accepted(number);
    b_fifo[cmd.id].push_back(number);
    open_writes++;
  endfunction

  function automatic void w_taken();
    int number;
    number = w_queue[0];
    if (w_beat < int'(write_cmds[number].len)) begin
      w_beat++;
      return;
    end
    w_beat = 0;
    void'(w_queue.pop_front());
    write_w_cycle[number] = now_cycle;
    if (burst_records.exists(number))
      foreach (burst_records[number][i])
        write_done(burst_records[number][i], now_cycle);
    note_accepted(number);
  endfunction

  function automatic void take_b();
    int number;
    if (s_bpar !== ~^{s_bid, s_bresp})
      fail($sformatf("axi_bpar wrong for bid %0h", s_bid));
    if (b_fifo[s_bid].size() == 0) begin
      fail($sformatf("write response for ID %0h with no write open", s_bid));
      return;
    end
    number = b_fifo[s_bid].pop_front();
    open_writes--;
    b_count++;
    if (!write_w_cycle.exists(number) || write_w_cycle[number] >= now_cycle)
      fail($sformatf("write response for ID %0h at 0x%0h before its last data beat", s_bid, write_cmds[number].addr));
    if (s_bresp !== 2'd0)
      fail($sformatf("bresp %0d for write ID %0h at 0x%0h", s_bresp, s_bid, write_cmds[number].addr));
    for (int k = 0; k <= int'(write_cmds[number].len); k++) begin
      beat_data.delete(number * 32 + k);
      beat_strb.delete(number * 32 + k);
    end
    write_cmds.delete(number);
    burst_records.delete(number);
    write_aw_cycle.delete(number);
    write_w_cycle.delete(number);
  endfunction

  function automatic void ar_taken(int number);
    command_t cmd;
    read_state_t state;
    cmd = read_cmds[number];
    state = '0;
    state.ar_cycle = now_cycle;
    for (int i = 0; i <= (int'(cmd.addr[5]) + int'(cmd.len)) / 2; i++) begin
      read_maps[number * 16 + i] = translate({cmd.addr[35:6], 6'b0} + 36'(64 * i));
      if (read_maps[number * 16 + i].kind != MAP_DECODE)
        read_first[read_maps[number * 16 + i].data_line].push_back(i == 0 && cmd.addr[5]);
    end
    read_state[number] = state;
    r_fifo[cmd.id].push_back(number);
    open_reads[number] = now_cycle;
  endfunction

  function automatic bit beat_fits(image_t value, int half, bit [255:0] data, bit [3:0] poison,
                                   bit [7:0] must, bit [7:0] may);
    if (value.unknown)
      return 1;
    for (int w = 0; w < 4; w++) begin
      int word;
      word = 4 * half + w;
      if (must[word] || (value.protect && value.poison[word])) begin
        if (!poison[w])
          return 0;
      end else if (poison[w] ? !may[word] : data[64*w +: 64] != value.data[256*half + 64*w +: 64])
        return 0;
    end
    return 1;
  endfunction

  function automatic void take_r();
    int number;
    command_t cmd;
    read_state_t state;
    bit [35:0] address;
    map_t map;
    int half;
    if (s_rdatapar !== byte_parity(s_rdata))
      fail($sformatf("axi_rdatapar wrong for ID %0h", s_rid));
    if (s_rctlpar !== ~^{s_rid, s_rresp, s_rlast, s_rpoison})
      fail($sformatf("axi_rctlpar wrong for ID %0h", s_rid));
    if (r_fifo[s_rid].size() == 0) begin
      fail($sformatf("read data for ID %0h with no read open", s_rid));
      return;
    end
    number = r_fifo[s_rid][0];
    cmd = read_cmds[number];
    state = read_state[number];
    r_beats++;
    last_r_cycle = now_cycle;
    address = cmd.addr + 36'(32 * state.beat);
    half = address[5];
    map = read_maps[number * 16 + int'((address - {cmd.addr[35:6], 6'b0}) >> 6)];
    if (s_rlast !== (state.beat == int'(cmd.len)))
      fail($sformatf("rlast %0b on beat %0d of read ID %0h at 0x%0h", s_rlast, state.beat, cmd.id, cmd.addr));
    if (s_rresp !== (map.kind == MAP_DECODE ? 2'd2 : 2'd0))
      fail($sformatf("rresp %0d on beat %0d of read ID %0h at 0x%0h", s_rresp, state.beat, cmd.id, cmd.addr));
    if (map.kind == MAP_DECODE) begin
      if (s_rdata !== 0 || s_rpoison !== 0)
        fail($sformatf("SLVERR beat of the read at 0x%0h carries data or poison", cmd.addr));
    end else
      check_r_data(cmd, state, map, half);
    state.beat++;
    if (state.beat > int'(cmd.len)) begin
      void'(r_fifo[s_rid].pop_front());
      read_state.delete(number);
      open_reads.delete(number);
      for (int i = 0; i < 10; i++)
        read_maps.delete(number * 16 + i);
      read_cmds.delete(number);
    end else
      read_state[number] = state;
  endfunction

  // The beat must fit a value of its line that the read may see, and both
  // beats of a line the same value.
  function automatic void check_r_data(command_t cmd, ref read_state_t state, input map_t map, input int half);
    bit [7:0] must;
    bit [7:0] may;
    bit [31:0] fits;
    must = poison_must.exists(map.data_line) ? poison_must[map.data_line] : 8'h00;
    may = poison_may.exists(map.data_line) ? poison_may[map.data_line] : 8'h00;
    if (!state.alive_valid || state.alive_line != map.data_line) begin
      state.alive = '1;
      state.alive_line = map.data_line;
      state.alive_valid = 1;
    end
    build_candidates(map.data_line, map.kind == MAP_PROTECTED, state.ar_cycle);
    fits = 0;
    foreach (candidates[i])
      if (i < 32 && state.alive[i] && beat_fits(candidates[i], half, s_rdata, s_rpoison, must, may))
        fits[i] = 1;
    if (fits == 0) begin
      image_t newest;
      newest = candidates[candidates.size() - 1];
      fail($sformatf("read ID %0h at 0x%0h beat %0d (line 0x%0h half %0d) fits none of %0d allowed values",
                     cmd.id, cmd.addr, state.beat, map.data_line, half, candidates.size()));
      for (int w = 0; w < 4; w++)
        $display("  word %0d: got %016h poison %0b, newest %016h poison %0b", 4 * half + w,
                 s_rdata[64*w +: 64], s_rpoison[w], newest.data[256*half + 64*w +: 64],
                 newest.poison[4 * half + w]);
      state.alive = '1;
    end else
      state.alive &= fits;
  endfunction

  function automatic void drive_aw(int number);
    command_t cmd;
    cmd = write_cmds[number];
    axi_awvalid <= 1;
    axi_awid <= cmd.id;
    axi_awaddr <= cmd.addr;
    axi_awlen <= cmd.len;
    axi_awsize <= 3'd5;
    axi_awburst <= 2'd1;
    axi_awpar <= ~^{cmd.id, cmd.addr, cmd.len, 3'd5, 2'd1};
  endfunction

  // Faults on chosen W beats, keyed by burst * 32 + beat: flipped data
  // parity bits, or wlast set ahead of the burst's last beat.
  bit [31:0] wdatapar_flip [int];
  bit        early_wlast [int];

  function automatic void drive_w(int number, int beat);
    int key;
    bit last;
    key = number * 32 + beat;
    last = beat == int'(write_cmds[number].len) || early_wlast.exists(key);
    axi_wvalid <= 1;
    axi_wdata <= beat_data[key];
    axi_wstrb <= beat_strb[key];
    axi_wlast <= last;
    axi_wdatapar <= byte_parity(beat_data[key]) ^ (wdatapar_flip.exists(key) ? wdatapar_flip[key] : 32'h0);
    axi_wctlpar <= ~^{beat_strb[key], last};
  endfunction

  function automatic void drive_ar(int number);
    command_t cmd;
    cmd = read_cmds[number];
    axi_arvalid <= 1;
    axi_arid <= cmd.id;
    axi_araddr <= cmd.addr;
    axi_arlen <= cmd.len;
    axi_arsize <= 3'd5;
    axi_arburst <= 2'd1;
    axi_arpar <= ~^{cmd.id, cmd.addr, cmd.len, 3'd5, 2'd1};
  endfunction

  // FAULT OUTPUTS

  bit [7:0] allowed_status = 0;
  bit [4:0] fault_reported = 0;
  bit       watch_faults = 0;

  // RESET CHECKS

  int  reset_cycles = 0;
  bit  reset_reported = 0;

  always @(posedge clk) begin
    if (!rst_n || !s_rst_n) begin
      reset_master();
      reset_cycles++;
      if (reset_cycles > 3 && s_rst_n === 1'b0 && !reset_reported
          && (s_awready !== 1'b0 || s_wready !== 1'b0 || s_arready !== 1'b0 || s_bvalid !== 1'b0
              || s_rvalid !== 1'b0 || s_req_valid !== 1'b0 || s_wd_valid !== 1'b0 || s_rd_ready !== 1'b0)) begin
        fail("a ready or valid output is high during core reset");
        reset_reported = 1;
      end
    end else if (master_enabled) begin
      reset_cycles = 0;

      // handshakes of the cycle that ends now
      if (axi_awvalid && s_awready === 1'b1) begin
        aw_taken(aw_queue.pop_front());
        last_axi_activity = now_cycle;
        axi_awvalid <= 0;
      end
      if (axi_wvalid && s_wready === 1'b1) begin
        w_taken();
        last_axi_activity = now_cycle;
        axi_wvalid <= 0;
      end
      if (axi_arvalid && s_arready === 1'b1) begin
        ar_taken(ar_queue.pop_front());
        last_axi_activity = now_cycle;
        axi_arvalid <= 0;
      end
      if (s_bvalid === 1'b1 && axi_bready) begin
        take_b();
        last_axi_activity = now_cycle;
      end
      if (s_rvalid === 1'b1 && axi_rready) begin
        take_r();
        last_axi_activity = now_cycle;
      end
      if (watch_faults)
        for (int i = 0; i < 4; i++)
          if (s_faults[i] !== 1'b0 && !allowed_status[i] && !fault_reported[i]) begin
            fault_reported[i] = 1;
            fail($sformatf("unexpected fault output %0d (0 lockstep, 1 uncorrectable, 2 correctable, 3 interface)", i));
          end
      if (open_reads.size() > 0) begin
        int oldest;
        void'(open_reads.first(oldest));
        commit_writes(open_reads[oldest]);
      end else
        commit_writes(NEVER);

      // next address, data and ready values
      if (aw_queue.size() > 0 && aw_queue[0] != aw_head) begin
        aw_head = aw_queue[0];
        aw_wait = write_cmds[aw_head].gap;
      end
      if (ar_queue.size() > 0 && ar_queue[0] != ar_head) begin
        ar_head = ar_queue[0];
        ar_wait = read_cmds[ar_head].gap;
      end
      if (!(axi_awvalid && s_awready !== 1'b1)) begin
        if (aw_wait > 0)
          aw_wait--;
        else if (aw_queue.size() > 0)
          drive_aw(aw_queue[0]);
      end
      if (!w_hold && !(axi_wvalid && s_wready !== 1'b1) && w_queue.size() > 0)
        drive_w(w_queue[0], w_beat);
      if (!(axi_arvalid && s_arready !== 1'b1)) begin
        if (ar_wait > 0)
          ar_wait--;
        else if (ar_queue.size() > 0)
          drive_ar(ar_queue[0]);
      end
      axi_bready <= 1;
      axi_rready <= r_ready_percent >= 100 || chance(r_ready_percent);
    end
  end

  always @(posedge clk)
    if (master_enabled && rst_n && !master_idle() && now_cycle - last_axi_activity > 5000) begin
      fail($sformatf("no AXI handshake for 5000 cycles with %0d reads and %0d writes open, %0d AW, %0d W, %0d AR queued",
                     open_reads.size(), open_writes, aw_queue.size(), w_queue.size(), ar_queue.size()));
      finish_run();
    end

  // EAST REQUEST MONITOR

  // A data read asks for beat 1 first only on the first line of a burst that
  // starts at the upper beat. Fills, old-line reads and writes ask for beat 0.
  longint first_checked [string];     // requests checked, by kind

  function automatic void check_first();
    string kind;
    bit expected;
    kind = s_req_write ? "write" : (s_req_tag[7:6] == 2'b01 ? "old-line read" : "fill");
    if (!s_req_write && s_req_tag[7:6] == 2'b00) begin
      if (!read_first.exists(s_req_addr)) begin
        fail($sformatf("data read of line 0x%0h with no AXI read of it waiting", s_req_addr));
        return;
      end
      kind = "data read";
      expected = read_first[s_req_addr].pop_front();
      if (read_first[s_req_addr].size() == 0)
        read_first.delete(s_req_addr);
    end else
      expected = 0;
    if (expected)
      kind = "data read of beat 1 first";
    first_checked[kind] = first_checked.exists(kind) ? first_checked[kind] + 1 : 1;
    if (s_req_first !== expected)
      fail($sformatf("%s of line 0x%0h with tag 0x%02h has sch_req_first %0b, expected %0b",
                     kind, s_req_addr, s_req_tag, s_req_first, expected));
  endfunction

  // An old-line read (tag 01) of a line that was already read for its pending
  // write, with no write of the line in between, is a replay.
  bit        old_read_open [bit [29:0]];
  bit [7:0]  old_read_tag [bit [29:0]];
  longint    replays = 0;
  longint    east_requests = 0;
  longint    last_east_cycle = 0;

  always @(posedge clk)
    if (!rst_n || !s_rst_n) begin
      old_read_open.delete();
      old_read_tag.delete();
      read_first.delete();
    end else if (s_req_valid === 1'b1 && sch_req_ready) begin
      east_requests++;
      last_east_cycle = now_cycle;
      check_first();
      if (!s_req_write && s_req_tag[7:6] == 2'b01) begin
        if (old_read_open.exists(s_req_addr)) begin
          replays++;
          if (s_req_tag != old_read_tag[s_req_addr])
            fail($sformatf("old-line read of line 0x%0h sent again with tag 0x%02h, first with 0x%02h",
                           s_req_addr, s_req_tag, old_read_tag[s_req_addr]));
        end
        old_read_open[s_req_addr] = 1;
        old_read_tag[s_req_addr] = s_req_tag;
      end
      if (s_req_write) begin
        old_read_open.delete(s_req_addr);
        if (partial_accept.exists(s_req_addr)) begin
          while (partial_accept[s_req_addr].size() > 0 && partial_accept[s_req_addr][0] < now_cycle) begin
            longint waited;
            waited = now_cycle - partial_accept[s_req_addr].pop_front();
            partial_count++;
            if (measure_partial && waited > partial_worst)
              partial_worst = waited;
          end
          if (partial_accept[s_req_addr].size() == 0)
            partial_accept.delete(s_req_addr);
        end
      end
    end

  // APB MASTER

  logic        s_pready;
  logic [31:0] s_prdata;
  logic [3:0]  s_prdatapar;
  logic        s_pslverr;
  int          apb_waits = 0;

  always @(negedge apb_pclk) begin
    s_pready    <= apb_pready;
    s_prdata    <= apb_prdata;
    s_prdatapar <= apb_prdatapar;
    s_pslverr   <= apb_pslverr;
  end

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, input int limit = 2000);
    @(posedge apb_pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    apb_pwdatapar <= byte_parity32(wdata);
    apb_pctlpar <= ~^{addr, write};
    @(posedge apb_pclk);
    apb_penable <= 1;
    apb_waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (s_pready === 1'b1)
        break;
      apb_waits++;
      if (apb_waits > limit) begin
        fail($sformatf("APB %s of 0x%03h has no PREADY after %0d wait states", write ? "write" : "read", addr,
                       limit));
        finish_run();
      end
    end
    rdata = s_prdata;
    slverr = s_pslverr;
    if (!write && s_prdatapar !== byte_parity32(s_prdata))
      fail($sformatf("apb_prdatapar wrong reading 0x%03h", addr));
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit slverr;
    apb_access(1, addr, data, unused, slverr);
    if (slverr)
      fail($sformatf("PSLVERR on APB write of 0x%08h to 0x%03h", data, addr));
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data);
    bit slverr;
    apb_access(0, addr, 0, data, slverr);
    if (slverr)
      fail($sformatf("PSLVERR on APB read of 0x%03h", addr));
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    apb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic program_region(int r, bit [35:0] axi_base, int size_log2, bit [35:0] dram_base, bit protect);
    region_t entry;
    apb_write(12'h100 + 12'(16 * r), {axi_base[31:12], 12'h0});
    apb_write(12'h104 + 12'(16 * r), {28'h0, axi_base[35:32]});
    apb_write(12'h108 + 12'(16 * r), {dram_base[31:12], 12'h0});
    apb_write(12'h10C + 12'(16 * r), {1'b1, 14'h0, protect, 2'b0, 6'(size_log2), 4'h0, dram_base[35:32]});
    entry.valid = 1;
    entry.protect = protect;
    entry.size_log2 = 6'(size_log2);
    entry.axi_base = axi_base;
    entry.dram_base = dram_base;
    regions[r] = entry;
  endtask

  task automatic program_regions();
    program_region(0, R0_AXI, 21, 36'h0_0400_0000, 1);
    program_region(1, R1_AXI, 21, 36'h3_0060_0000, 1);
    program_region(2, R2_AXI, 16, 36'h0_0010_0000, 0);
  endtask

  task automatic expect_regions(string what);
    apb_expect(12'h108, 32'h0400_0000, what);
    apb_expect(12'h110, {R1_AXI[31:12], 12'h0}, what);
    apb_expect(12'h10C, 32'h8001_1500, what);
    apb_expect(12'h11C, 32'h8001_1503, what);
    apb_expect(12'h12C, 32'h8000_1000, what);
  endtask

  // TEST UTILITIES

  task automatic tick(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_idle(int limit = 30000);
    longint start;
    start = now_cycle;
    forever begin
      @(negedge clk);
      if (master_idle() && sched.idle() && now_cycle - last_east_cycle > 48 && now_cycle - last_axi_activity > 4)
        break;
      if (now_cycle - start > limit) begin
        fail($sformatf("traffic still open after %0d cycles: %0d reads, %0d writes, %0d east reads, %0d east writes",
                       limit, open_reads.size(), open_writes, sched.reads.size(), sched.write_queue.size()));
        finish_run();
      end
    end
  endtask

  function automatic void preload_area(bit [35:0] base, int bytes);
    for (int offset = 0; offset < bytes; offset += 64)
      preload(base + 36'(offset), {rand256(), rand256()});
  endfunction

  task automatic warm(bit [35:0] base, int bytes);
    for (int offset = 0; offset < bytes; offset += 512)
      read_line(base + 36'(offset));
    wait_idle();
  endtask

  // A stored data word with one or two bits flipped, as a memory fault would leave it.
  function automatic void tamper(bit [35:0] addr, int word, int bit_a, int bit_b = -1);
    bit [29:0] line;
    bit [511:0] data;
    image_t value;
    commit_writes(NEVER);
    line = data_line_of(addr);
    data = dram_read(line);
    data[64 * word + bit_a] = ~data[64 * word + bit_a];
    if (bit_b >= 0)
      data[64 * word + bit_b] = ~data[64 * word + bit_b];
    dram[line] = data;
    tampered[line] = 1;
    if (bit_b >= 0) begin
      value = image_read(line, 1);
      value.poison[word] = 1;
      image[line] = value;
    end
  endfunction

  task automatic clear_faults();
    apb_write(REG_FAULT_STATUS, 32'hFF);
    apb_write(REG_LOG_CLEAR, 1);
    tick(6);
    apb_expect(REG_FAULT_STATUS, 0, "cleared status");
    apb_expect(REG_LOG_INFO, 0, "cleared log");
    allowed_status = 0;
    fault_reported = 0;
  endtask

  // FAULT_STATUS holds exactly status, and the log its first entry, then both are cleared.
  task automatic expect_log(string what, bit [7:0] status, bit [15:0] units, bit [15:0] types,
                            bit [29:0] line = 0, int syndrome = -1, int word = -1);
    bit [31:0] value;
    wait_idle();
    tick(8);
    apb_read(REG_FAULT_STATUS, value);
    if (value !== {24'h0, status})
      fail($sformatf("%s: FAULT_STATUS 0x%02h, expected 0x%02h", what, value, status));
    apb_read(REG_LOG_INFO, value);
    if (units == 0) begin
      if (value[31])
        fail($sformatf("%s: unexpected log entry 0x%08h", what, value));
    end else if (!value[31])
      fail($sformatf("%s: no error logged", what));
    else begin
      if (!units[value[11:8]] || !types[value[3:0]])
        fail($sformatf("%s: logged unit %0d type %0d, expected units 0x%04h types 0x%04h",
                       what, value[11:8], value[3:0], units, types));
      apb_read(REG_LOG_ADDR, value);
      if (line != '1 && value !== {2'b0, line})
        fail($sformatf("%s: LOG_ADDR 0x%0h, expected line 0x%0h", what, value, line));
      apb_read(REG_LOG_DETAIL, value);
      if (syndrome >= 0 && value[7:0] != syndrome[7:0])
        fail($sformatf("%s: logged syndrome 0x%02h, expected 0x%02h", what, value[7:0], syndrome));
      if (word >= 0 && value[10:8] != word[2:0])
        fail($sformatf("%s: logged word %0d, expected %0d", what, value[10:8], word));
    end
    clear_faults();
  endtask

  // CTRL.FLUSH reads 1 until the flush ends, and STATUS.FLUSH_BUSY with it.
  task automatic flush(string what, int limit, bit expect_clean = 1, int release_after = -1);
    longint start;
    apb_write(REG_CTRL, 1);
    start = now_cycle;
    if (release_after >= 0) begin
      tick(release_after);
      sched.wd_hold = 0;
    end
    flush_wait(what, start, limit, expect_clean);
  endtask

  task automatic flush_wait(string what, longint start, int limit, bit expect_clean);
    bit [31:0] value;
    do begin
      apb_read(REG_CTRL, value);
      if (now_cycle - start > limit) begin
        fail($sformatf("%s: CTRL.FLUSH still set after %0d cycles", what, limit));
        finish_run();
      end
    end while (value[0]);
    apb_read(REG_STATUS, value);
    if (value[0])
      fail($sformatf("%s: STATUS.FLUSH_BUSY set after CTRL.FLUSH cleared", what));
    if (expect_clean && value[2])
      fail($sformatf("%s: STATUS.DIRTY set after a flush with no writes running", what));
    $display("%s: flush took %0d cycles", what, now_cycle - start);
  endtask

  // DRAM against the AXI image. Data words of protected lines must match
  // exactly unless poisoned; with check_words, every check byte must decode
  // clean, or uncorrectable for a poisoned word. A line in tampered may hold
  // a correctable error.
  function automatic int compare_dram(string what, bit check_words, bit report);
    bit [29:0] line;
    int errors;
    commit_writes(NEVER);
    errors = 0;
    if (!image.first(line))
      return 0;
    do begin
      image_t value;
      bit [511:0] data;
      bit [29:0] check_line;
      int index;
      bit [63:0] check;
      value = image[line];
      if (value.unknown)
        continue;
      data = dram_read(line);
      if (!value.protect) begin
        if (data != value.data) begin
          if (report && errors < 8)
            fail($sformatf("%s: DRAM line 0x%0h differs from the written data", what, line));
          errors++;
        end
        continue;
      end
      check = 0;
      if (check_words && data_to_check(line, check_line, index))
        check = dram_read(check_line) >> (64 * index);
      for (int w = 0; w < 8; w++) begin
        bit [63:0] corrected;
        bit [7:0] unused_syndrome;
        ecc_result_t result;
        bit bad;
        result = decode(data[64*w +: 64], check[8*w +: 8], corrected, unused_syndrome);
        if (value.poison[w])
          bad = check_words && result != ECC_UNCORRECTABLE;
        else if (tampered.exists(line))
          bad = check_words ? (result == ECC_UNCORRECTABLE || corrected != value.data[64*w +: 64]) : 0;
        else
          bad = data[64*w +: 64] != value.data[64*w +: 64] || (check_words && result != ECC_CLEAN);
        if (bad) begin
          if (report && errors < 8)
            fail($sformatf("%s: DRAM line 0x%0h word %0d: data %016h check %02h, expected data %016h poison %0b",
                           what, line, w, data[64*w +: 64], check[8*w +: 8], value.data[64*w +: 64], value.poison[w]));
          errors++;
        end
      end
    end while (image.next(line));
    return errors;
  endfunction

  // Quiet at both ports, then DRAM compared until it holds every answered write.
  task automatic drain(string what, int limit = 20000);
    longint start;
    int quiet;
    int result;
    start = now_cycle;
    quiet = 0;
    result = -1;
    forever begin
      @(negedge clk);
      if (master_idle() && sched.idle() && now_cycle - last_east_cycle > 1 && now_cycle - last_axi_activity > 4)
        quiet++;
      else
        quiet = 0;
      if (quiet >= 48) begin
        result = compare_dram(what, 0, 0);
        if (result == 0)
          break;
        quiet = 0;
      end
      if (now_cycle - start > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d reads, %0d writes open, DRAM %s)", what, limit,
                       open_reads.size(), open_writes, result < 0 ? "not compared" : "differs"));
        void'(compare_dram(what, 0, 1));
        return;
      end
    end
    if (result == 0)
      $display("%s: drained in %0d cycles", what, now_cycle - start);
    if (partial_accept.size() > 0)
      fail($sformatf("%s: %0d partial lines never reached the write link", what, partial_accept.size()));
  endtask

  task automatic check_dram(string what, bit check_words);
    void'(compare_dram(what, check_words, 1));
  endtask

  task automatic start_run();
    rst_n = 0;
    apb_presetn = 0;
    #(40ns);
    apb_presetn = 1;
    tick(30);
    #(0.2ns);
    rst_n = 1;
    master_enabled = 1;
    tick(4);
    for (int i = 0; i < 100 && s_arready !== 1'b1; i++)
      tick(1);
    watch_faults = 1;
    apb_expect(REG_ID, 32'h1ECC_0100, "ID");
    program_regions();
  endtask

  task automatic end_run();
    drain("end of run");
    flush("end of run", 20000);
    check_dram("after the final flush", 1);
    expect_log("end of run", allowed_status, 0, 0);
  endtask

  // CONTEXT PRESSURE

  // A partial line must reach the write link within PARTIAL_BOUND cycles of
  // its acceptance: the specification's port bound of a partial line (352
  // cycles of queued requests and two round trips of 120), plus one round
  // trip that release 1.1 lets an old-line read wait for its read context.
  function automatic int partial_bound(int round_trip);
    return 352 + 3 * (round_trip + 8);
  endfunction

  task automatic pressure_phase(string what, bit [35:0] read_base, bit [35:0] write_base, int reads,
                                int partials, int spacing, int burst, int latency, int extra,
                                ref int next_partial, input real min_rate);
    longint start;
    longint first_beats;
    real rate;
    int bound;
    sched.latency = latency;
    sched.extra_latency = extra;
    partial_worst = 0;
    measure_partial = 1;
    for (int i = 0; i < reads; i++)
      void'(queue_read(make_cmd(read_base + 36'(64 * rand_below(256)), 2)));
    for (int i = 0; i < partials; i++) begin
      int gap;
      gap = (burst > 0) ? ((i % burst == 0 && i > 0) ? spacing : 0) : spacing;
      partial_write(write_base + 36'(32 * ((next_partial * 2 + rand_below(2)) % 512)), gap);
      next_partial++;
    end
    start = now_cycle;
    first_beats = r_beats;
    while (ar_queue.size() > 0 || open_reads.size() > 0)
      tick(1);
    rate = 32.0 * (r_beats - first_beats) / ((last_r_cycle - start) * period_ns);
    wait_idle();
    measure_partial = 0;
    bound = partial_bound(latency + extra);
    $display("%s: %0d read beats at %0.3f GB/s, worst partial line %0d cycles (bound %0d), %0d partial lines",
             what, r_beats - first_beats, rate, partial_worst, bound, partials);
    if (partial_worst > bound)
      fail($sformatf("%s: a partial line waited %0d cycles for its write request, bound %0d", what, partial_worst, bound));
    if (rate < min_rate)
      fail($sformatf("%s: reads ran at %0.3f GB/s, below %0.1f", what, rate, min_rate));
  endtask

  task automatic test_context_pressure();
    bit [35:0] read_base;
    bit [35:0] write_base;
    int next_partial;
    longint worst;
    real steady_rate;
    longint start;
    longint first_beats;
    read_base = R0_AXI + 36'h4_0000;
    write_base = R1_AXI + 36'h1_0000;
    preload_area(read_base, 16384);
    preload_area(write_base, 16384);
    warm(read_base, 16384);
    warm(write_base, 16384);
    next_partial = 0;

    // steady: full-rate reads with a partial line every 12 cycles
    start = now_cycle;
    first_beats = r_beats;
    pressure_phase("steady", read_base, write_base, 1600, 240, 12, 0, 120, 0, next_partial, 17.6);
    worst = partial_worst;
    steady_rate = 32.0 * (r_beats - first_beats) / ((last_r_cycle - start) * period_ns);

    // bursts of 32 partial lines, 600 cycles apart
    pressure_phase("bursts of 32", read_base, write_base, 1600, 96, 600, 32, 120, 0, next_partial, 0.0);
    if (partial_worst > worst)
      worst = partial_worst;

    // a slow scheduler, returning after 160 to 200 cycles
    pressure_phase("slow returns", read_base, write_base, 500, 60, 10, 0, 160, 40, next_partial, 0.0);
    if (partial_worst > worst)
      worst = partial_worst;
    sched.latency = 120;
    sched.extra_latency = 0;

    $display("FIGURE pressure_partial_worst_cycles %0d", worst);
    $display("FIGURE pressure_read_gbytes_per_s %0.3f", steady_rate);

    // every written line read back
    for (int i = 0; i < 256; i++)
      read_line(write_base + 36'(64 * i));
    wait_idle();
  endtask

  // LATE AND EARLY SNAPSHOTS

  // Check-line reads return check_latency cycles after the old-line read of
  // the same partial write, so the old beats arrive before, with or after the
  // check word. Lines are 4 KB apart, which is no stream for the prefetch.
  task automatic snapshot_sweep(bit [35:0] base, ref int next_line);
    int offsets [12] = '{-8, -4, -2, -1, 0, 1, 2, 3, 4, 6, 12, 40};
    foreach (offsets[i]) begin
      sched.check_latency = offsets[i];
      for (int k = 0; k < 4; k++) begin
        partial_write(base + 36'(4096 * next_line + 32 * rand_below(16)), 2);
        next_line++;
      end
      wait_idle();
    end
    sched.check_latency = 0;
  endtask

  // One partial write over a stored error: the old word is corrected or
  // poisoned, and the error is logged with its DRAM line, word and syndrome.
  task automatic error_case(string what, bit [35:0] addr, int word, int bit_a, int bit_b, bit [31:0] strb);
    bit [29:0] line;
    bit overwritten;
    bit [7:0] status;
    int syndrome;
    line = data_line_of(addr);
    overwritten = strb[8 * (word % 4) +: 8] == 8'hFF && addr[5] == word / 4;
    syndrome = int'(h_column(bit_a) ^ (bit_b >= 0 ? h_column(bit_b) : 8'h00));
    allowed_status = (bit_b >= 0) ? ST_UNCORR : ST_CORR;
    tamper(addr, word, bit_a, bit_b);
    partial_write(addr, 0, strb);
    wait_idle();
    tampered.delete(line);
    read_line(addr);
    if (bit_b < 0)
      expect_log(what, ST_CORR, 16'h0120, 16'h0004, line, syndrome, word);
    else if (!overwritten)
      expect_log(what, ST_UNCORR, 16'h0120, 16'h0208, line);
    else begin
      // The old word is wholly overwritten: no poison may be written back, and
      // the interface leaves open whether the old error is logged.
      bit [31:0] value;
      wait_idle();
      tick(8);
      apb_read(REG_LOG_INFO, value);
      if (value[31] && (value[3:0] != 4'd3 || !(value[11:8] inside {4'd5, 4'd8})))
        fail($sformatf("%s: logged unit %0d type %0d", what, value[11:8], value[3:0]));
      clear_faults();
    end
  endtask

  task automatic test_late_snapshot();
    bit [35:0] cold;
    bit [35:0] warm_base;
    int next_line;
    cold = R1_AXI + 36'h10_0000;
    warm_base = R0_AXI + 36'h8_0000;
    for (int k = 0; k < 96; k++)
      preload_area(cold + 36'(4096 * k), 512);
    preload_area(warm_base, 16384);
    warm(warm_base, 16384);

    // cold check lines, the check word before, with and after the old line
    next_line = 0;
    snapshot_sweep(cold, next_line);
    expect_log("cold partial writes", 0, 0, 0);
    $display("cold sweep: %0d old-line reads sent again", replays);
    if (replays == 0)
      fail("no old line of the cold sweep came back before its check word");

    // the same on warm check lines, where the snapshot is taken at the grant
    for (int i = 0; i < 64; i++)
      partial_write(warm_base + 36'(64 * i + 32 * rand_below(2)), i % 3);
    wait_idle();
    expect_log("warm partial writes", 0, 0, 0);

    // stored errors under partial writes, cold with the check word late, then warm
    sched.check_latency = 12;
    error_case("cold, single-bit", cold + 36'(4096 * next_line), 2, 17, -1, 32'h0000_00FF);
    next_line++;
    error_case("cold, double-bit kept", cold + 36'(4096 * next_line) + 36'h20, 5, 3, 40, 32'h00FF_0000);
    next_line++;
    error_case("cold, double-bit overwritten", cold + 36'(4096 * next_line), 1, 9, 60, 32'h0000_FF00);
    next_line++;
    sched.check_latency = -4;
    error_case("cold, early check word, single-bit", cold + 36'(4096 * next_line) + 36'h20, 7, 63, -1, 32'h0F00_0000);
    next_line++;
    sched.check_latency = 0;
    error_case("warm, single-bit", warm_base + 36'h2000, 3, 0, -1, 32'hF000_0000);
    error_case("warm, double-bit kept", warm_base + 36'h2040, 0, 5, 6, 32'hFF00_0000);
    error_case("warm, double-bit overwritten", warm_base + 36'h2080 + 36'h20, 6, 1, 2, 32'h00FF_0000);

    // a second sweep with every old line returned 0 to 4 cycles around its check word
    for (int k = 0; k < 5; k++) begin
      sched.check_latency = k - 2;
      for (int j = 0; j < 6; j++) begin
        partial_write(cold + 36'(4096 * next_line + 32 * rand_below(16)), 0);
        next_line++;
      end
      wait_idle();
    end
    sched.check_latency = 0;
    expect_log("second sweep", 0, 0, 0);

    // every line read back
    for (int k = 0; k < next_line; k++)
      void'(queue_read(make_cmd(cold + 36'(4096 * k), 16)));
    for (int i = 0; i < 256; i += 8)
      void'(queue_read(make_cmd(warm_base + 36'(64 * i), 16)));
    allowed_status = ST_UNCORR;
    expect_log("poisoned words read back", ST_UNCORR, 16'h0020, 16'h0008, '1);
  endtask

  // MERGED WRITE QUEUE FULL

  task automatic mwq_phase(string what, bit [35:0] base, int lines, int hold_cycles, int wd_percent);
    longint earlier;
    earlier = replays;
    sched.wd_hold = hold_cycles > 0;
    sched.wd_ready_percent = wd_percent;
    for (int i = 0; i < lines; i++)
      partial_write(base + 36'(64 * i + 32 * rand_below(2)), 0);
    tick(hold_cycles);
    sched.wd_hold = 0;
    wait_idle();
    sched.wd_ready_percent = 100;
    $display("%s: %0d old-line reads sent again", what, replays - earlier);
  endtask

  task automatic test_mwq_full();
    bit [35:0] base;
    base = R0_AXI + 36'hA_0000;
    preload_area(base, 8192);
    warm(base, 8192);
    mwq_phase("write data held 600 cycles", base, 40, 600, 100);
    mwq_phase("write data ready 15%", base + 36'h800, 32, 0, 15);
    sched.req_ready_percent = 40;
    mwq_phase("request link ready 40%, write data held 400 cycles", base + 36'h1000, 32, 400, 100);
    sched.req_ready_percent = 100;
    $display("FIGURE replays %0d", replays);
    if (replays == 0)
      fail("no old-line read was sent again, so the merged write queue never filled");
    for (int i = 0; i < 128; i += 4)
      void'(queue_read(make_cmd(base + 36'(64 * i), 8)));
    wait_idle();
  endtask

  // RESETS IN MID-TRAFFIC

  task automatic mixed_traffic(bit [35:0] base, int count);
    for (int i = 0; i < count; i++) begin
      bit [35:0] target;
      target = base + 36'(64 * rand_below(128));
      case (rand_below(3))
        0: read_line(target);
        1: write_line(target);
        default: partial_write(target + 36'(32 * rand_below(2)));
      endcase
    end
  endtask

  // The core reset loses every pending line, so the reference forgets every
  // line, and the scheduler model, reset with the core, drops its requests.
  task automatic core_reset_mid(string what, bit [35:0] base, int traffic_cycles, bit [4:0] held,
                                bit [7:0] status);
    bit [31:0] data;
    bit slverr;
    mixed_traffic(base, 150);
    tick(traffic_cycles);
    if (sched.idle() || master_idle())
      fail($sformatf("%s: no traffic open when the reset asserts", what));
    @(negedge clk);
    #(0.13ns);
    rst_n = 0;
    forget_all();
    clear_regions();
    repeat (4) @(posedge apb_pclk);
    if (s_faults[3:0] !== held[3:0])
      fail($sformatf("%s: fault outputs 0x%0h, held 0x%0h before the reset", what, s_faults[3:0], held[3:0]));
    apb_access(0, REG_ID, 0, data, slverr);
    if (!slverr || apb_waits > 2)
      fail($sformatf("%s: APB read in core reset: PSLVERR %0b after %0d wait states", what, slverr, apb_waits));
    apb_access(1, REG_FAULT_STATUS, 32'hFF, data, slverr);
    if (!slverr || apb_waits > 2)
      fail($sformatf("%s: APB write in core reset: PSLVERR %0b after %0d wait states", what, slverr, apb_waits));
    tick(10);
    if (s_faults[3:0] !== held[3:0])
      fail($sformatf("%s: fault outputs change during the core reset", what));
    @(posedge clk);
    #(0.1ns);
    rst_n = 1;
    tick(4);
    for (int i = 0; i < 100 && s_arready !== 1'b1; i++)
      tick(1);
    if (s_arready !== 1'b1)
      fail($sformatf("%s: arready still low 100 cycles after the core reset", what));
    if (!sched.idle())
      fail($sformatf("%s: the scheduler model holds requests from before the reset", what));
    tick(30);
    apb_expect(REG_FAULT_STATUS, {24'h0, status}, what);
    apb_expect(REG_CTRL, 0, what);
    apb_expect(REG_IRQ_ENABLE, 0, what);
    apb_expect(REG_INJECT, 0, what);
    for (int r = 0; r < 3; r++)
      for (int i = 0; i < 4; i++)
        apb_expect(12'h100 + 12'(16 * r + 4 * i), 0, what);
  endtask

  task automatic test_reset_mid();
    bit [35:0] base;
    bit [31:0] value;
    longint beats;
    base = R0_AXI + 36'hE_0000;
    preload_area(base, 8192);
    warm(base, 8192);

    // a sticky status and non-zero control registers for the reset to keep or clear
    allowed_status = ST_DECODE;
    read_line(UNMAPPED);
    wait_idle();
    apb_write(REG_IRQ_ENABLE, 32'h40);
    apb_write(REG_INJECT, 32'h0003_0500);
    tick(8);

    // core reset with reads and partial writes in flight
    core_reset_mid("core reset in mid-traffic", base, 300, 5'h00, ST_DECODE);

    // software rewrites the area before use, then mixed traffic from a known state
    program_regions();
    for (int offset = 0; offset < 8192; offset += 64)
      write_line(base + 36'(offset));
    wait_idle();
    mixed_traffic(base, 300);
    drain("after the first core reset");

    // again with the round trip at 300 cycles, so that tracker entries wait for old data
    sched.latency = 300;
    core_reset_mid("core reset with old-line reads outstanding", base, 200, 5'h00, ST_DECODE);
    sched.latency = 120;
    program_regions();
    for (int offset = 0; offset < 8192; offset += 64)
      write_line(base + 36'(offset));
    wait_idle();
    mixed_traffic(base, 200);
    wait_idle();

    // APB reset alone in mid-traffic: status and log cleared, traffic and table unaffected
    allowed_status = ST_DECODE;
    read_line(UNMAPPED);
    wait_idle();
    apb_write(REG_IRQ_ENABLE, {24'h0, ST_DECODE});
    tick(8);
    if (s_faults !== 5'h10)
      fail($sformatf("fault outputs 0x%0h with a decode error and its interrupt enabled", s_faults));
    mixed_traffic(base, 400);
    tick(150);
    beats = r_beats;
    @(negedge apb_pclk);
    #(1.3ns);
    apb_presetn = 0;
    tick(80);
    if (s_faults !== 0)
      fail($sformatf("fault outputs 0x%0h during the APB reset", s_faults));
    @(posedge apb_pclk);
    #(0.4ns);
    apb_presetn = 1;
    if (r_beats == beats)
      fail("no read beat returned while the APB reset was asserted");
    apb_expect(REG_FAULT_STATUS, 0, "after the APB reset");
    apb_expect(REG_LOG_INFO, 0, "after the APB reset");
    apb_expect(REG_IRQ_ENABLE, {24'h0, ST_DECODE}, "after the APB reset");
    expect_regions("after the APB reset");
    allowed_status = 0;
    fault_reported = 0;
    wait_idle();
    for (int offset = 0; offset < 8192; offset += 512)
      void'(queue_read(make_cmd(base + 36'(offset), 16)));
    wait_idle();
  endtask

  // FLUSH IN MID-TRAFFIC

  task automatic test_flush();
    bit [35:0] base;
    base = R0_AXI + 36'h2_0000;
    preload_area(base, 16384);
    warm(base, 16384);

    // partial writes pending, with reads and full writes around them
    for (int i = 0; i < 600; i++) begin
      bit [35:0] target;
      target = base + 36'(64 * rand_below(256));
      case (rand_below(4))
        0: read_line(target);
        1: write_line(target);
        default: partial_write(target + 36'(32 * rand_below(2)));
      endcase
    end
    tick(300);
    flush("flush under mixed traffic", 30000, 0);
    drain("after mixed traffic");

    // slow returns, so that every tracker entry waits for its old line during the flush
    sched.latency = 400;
    for (int i = 0; i < 48; i++)
      partial_write(base + 36'(64 * i + 32 * rand_below(2)));
    tick(150);
    flush("flush with old-line reads outstanding", 30000, 0);
    wait_idle();
    sched.latency = 120;

    // write data held, so merged writes and write-backs wait behind it
    sched.wd_hold = 1;
    for (int i = 0; i < 32; i++)
      partial_write(base + 36'h1000 + 36'(64 * i));
    tick(200);
    flush("flush with write data held", 30000, 0, 300);
    wait_idle();

    // clean again, and DRAM exact with its check words
    flush("flush after traffic", 20000);
    check_dram("after the flushes", 1);
    for (int i = 0; i < 256; i += 8)
      void'(queue_read(make_cmd(base + 36'(64 * i), 16)));
    wait_idle();
  endtask

  // FLUSH BESIDE FULL WRITES

  // Words of a protected data line whose DRAM data or check byte does not
  // match the image.
  function automatic int check_word_errors(bit [29:0] line);
    image_t value;
    bit [511:0] data;
    bit [29:0] check_line;
    int index;
    bit [63:0] check;
    int errors;
    commit_writes(NEVER);
    value = image_read(line, 1);
    data = dram_read(line);
    if (!data_to_check(line, check_line, index))
      return 8;
    check = dram_read(check_line) >> (64 * index);
    errors = 0;
    for (int w = 0; w < 8; w++) begin
      bit [63:0] corrected;
      bit [7:0] unused_syndrome;
      if (decode(data[64*w +: 64], check[8*w +: 8], corrected, unused_syndrome) != ECC_CLEAN
          || data[64*w +: 64] != value.data[64*w +: 64])
        errors++;
    end
    return errors;
  endfunction

  // The area holds three check lines, C0 to C2, none of them cached. A full
  // write to C0 leaves an idle slot for the flush to fill. The write beside
  // the flush goes to C1, or as a two-line burst to the last line of C1 and
  // the first of C2, spacing cycles after the edge that raises PSEL for the
  // CTRL write. Lines that no write touched must have their check words right
  // in DRAM once the flush ends, whatever a later flush does.
  task automatic flush_beside_write(input bit [35:0] area, input int beats, input int spacing,
                                    output int untouched_bad);
    longint start;
    bit [35:0] target;
    write_line(area);
    wait_idle();
    target = (beats == 2) ? area + 36'h200 : area + 36'h3C0;
    fork
      apb_write(REG_CTRL, 1);
      begin
        wait (apb_psel === 1'b1);
        start = now_cycle;
        repeat (spacing) @(negedge clk);
        void'(queue_write(make_cmd(target, beats)));
      end
    join
    flush_wait($sformatf("full write of %0d beats %0d cycles into a flush", beats, spacing), start, 5000, 0);
    wait_idle();
    untouched_bad = 0;
    for (int k = 1; k < 24; k++) begin
      bit [35:0] address;
      address = area + 36'(64 * k);
      if ((address < target || address >= target + 36'(32 * beats)) && check_word_errors(data_line_of(address)) > 0)
        untouched_bad++;
    end
  endtask

  task automatic test_flush_fill();
    bit [35:0] base;
    bit [35:0] areas [$];
    int beat_counts [$];
    int spacings [$];
    int early_bad [$];
    string failed [int];
    int failures [int];
    base = R0_AXI + 36'h3_0000;

    // one line, then a two-line burst, beside a flush
    for (int beats = 2; beats <= 4; beats += 2)
      for (int spacing = 148; spacing <= 292; spacing += (beats == 2) ? 4 : 8) begin
        bit [35:0] area;
        int bad;
        area = base + 36'(2048 * areas.size());
        preload_area(area, 1536);
        flush_beside_write(area, beats, spacing, bad);
        early_bad.push_back(bad);
        areas.push_back(area);
        beat_counts.push_back(beats);
        spacings.push_back(spacing);
      end

    // check lines left dirty may go out with this flush
    flush("after the sweep", 5000);
    foreach (areas[i]) begin
      int bad_lines;
      bad_lines = 0;
      for (int k = 0; k < 24; k++)
        if (check_word_errors(data_line_of(areas[i] + 36'(64 * k))) > 0)
          bad_lines++;
      if (bad_lines > 0 || early_bad[i] > 0) begin
        int beats;
        beats = beat_counts[i];
        failed[beats] = {failed.exists(beats) ? {failed[beats], " "} : "", $sformatf("%0d", spacings[i])};
        failures[beats] = (failures.exists(beats) ? failures[beats] : 0) + 1;
        $display("full write of %0d beats %0d cycles into a flush: %0d untouched lines wrong after it, %0d lines after the last flush",
                 beats, spacings[i], early_bad[i], bad_lines);
      end
    end
    foreach (failed[beats])
      fail($sformatf("full writes of %0d beats beside a flush: DRAM holds wrong check bytes after %0d spacings (%s cycles)",
                     beats, failures[beats], failed[beats]));
  endtask

  // FLUSH AFTER PARTIAL WRITES TO ONE SET

  // Six check lines 32 KB of data apart share a cache set of four ways, so
  // fills meet their victims' write-backs. Returns come after 1 to 3
  // cycles and write data is ready in 30% of cycles.
  task automatic test_flush_grant();
    bit [35:0] base;
    base = R0_AXI + 36'h1_0000;
    for (int j = 0; j < 6; j++)
      preload_area(base + 36'(32768 * j), 512);
    sched.latency = 1;
    sched.extra_latency = 2;
    sched.wd_ready_percent = 30;
    for (int round = 0; round < 30; round++) begin
      for (int i = 0; i < 40; i++)
        partial_write(base + 36'(32768 * rand_below(6) + 32 * rand_below(16)), rand_below(20));
      drain($sformatf("round %0d", round));
      flush($sformatf("flush of round %0d", round), 5000);
    end
    sched.latency = 120;
    sched.extra_latency = 0;
    sched.wd_ready_percent = 100;
  endtask

  // FLUSH BESIDE A READ STREAM

  // One-line reads of 512 cached lines in every cycle that AR allows, while
  // 64 dirty check lines are flushed. The bound is the microarchitecture's
  // 256 + 11 cycles per dirty line, with every ready high, plus the 40 cycles
  // of one APB status read.
  localparam int FLUSH_READS_BOUND = 256 + 64 * 11 + 40;

  task automatic test_flush_reads();
    bit [35:0] base;
    bit [31:0] value;
    longint start;
    longint beats;
    base = R0_AXI + 36'h8_0000;
    preload_area(base, 32768);
    warm(base, 32768);
    for (int k = 0; k < 64; k++)
      write_line(base + 36'(512 * k + 64 * rand_below(8)));
    wait_idle();

    // the same flush with no reads, for the figure
    flush("flush of 64 dirty lines, no reads", FLUSH_READS_BOUND);
    for (int k = 0; k < 64; k++)
      write_line(base + 36'(512 * k + 64 * rand_below(8)));
    wait_idle();

    for (int i = 0; i < 3000; i++)
      read_line(base + 36'(64 * rand_below(512)));
    tick(300);
    beats = r_beats;
    apb_write(REG_CTRL, 1);
    start = now_cycle;
    do begin
      apb_read(REG_STATUS, value);
      if (value[0] && now_cycle - start > FLUSH_READS_BOUND) begin
        fail($sformatf("flush beside reads: FLUSH_BUSY still set after %0d cycles, STATUS 0x%0h, %0d read beats meanwhile",
                       FLUSH_READS_BOUND, value, r_beats - beats));
        break;
      end
    end while (value[0]);
    if (!value[0]) begin
      $display("flush beside reads: flush took %0d cycles, %0d read beats meanwhile", now_cycle - start, r_beats - beats);
      if (value[2])
        fail("flush beside reads: STATUS.DIRTY set after the flush with no writes running");
    end
    if (ar_queue.size() == 0)
      fail("flush beside reads: the read stream ended before the flush did");
    wait_idle();
  endtask

  // APB ACCESSES ACROSS A CORE RESET

  // An AXI read with wrong address parity sets FAULT_STATUS.PARITY. It is
  // driven here with the master stopped, because the reference has no read
  // for its SLVERR beats.
  task automatic address_parity_error();
    allowed_status |= 8'h08;
    master_enabled = 0;
    @(posedge clk);
    axi_arvalid <= 1;
    axi_arid <= 8'h05;
    axi_araddr <= R0_AXI;
    axi_arlen <= 8'd1;
    axi_arsize <= 3'd5;
    axi_arburst <= 2'd1;
    axi_arpar <= ^{8'h05, R0_AXI, 8'd1, 3'd5, 2'd1};
    axi_rready <= 1;
    do
      @(posedge clk);
    while (s_arready !== 1'b1);
    axi_arvalid <= 0;
    tick(40);
    master_enabled = 1;
    apb_expect(REG_FAULT_STATUS, 32'h08, "after an AXI address parity error");
  endtask

  // One APB access, with rst_n asserted offset core cycles after the edge
  // that raises PSEL and held low for low_cycles cycles, or low_ps
  // picoseconds.
  task automatic access_across_reset(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                     input int offset, input int low_cycles, input int low_ps,
                                     output bit [31:0] rdata, output bit slverr);
    fork
      apb_access(write, addr, wdata, rdata, slverr);
      begin
        wait (apb_psel === 1'b1);
        repeat (offset) @(posedge clk);
        #(0.2ns);
        rst_n = 0;
        clear_regions();
        if (low_cycles > 0) begin
          repeat (low_cycles) @(posedge clk);
          #(0.1ns);
        end else
          #(low_ps * 1ps);
        rst_n = 1;
      end
    join

    // PSLVERR until the APB side has seen the release
    tick(60);
  endtask

  // Each wrong outcome is listed, and each group fails once with its count.
  int    apb_wrong = 0;
  string apb_first = "";

  function automatic void apb_outcome(bit wrong, string message);
    if (!wrong)
      return;
    $display("  %s", message);
    if (apb_wrong == 0)
      apb_first = message;
    apb_wrong++;
  endfunction

  function automatic void apb_group(string what, int total, int okay);
    $display("%s: %0d OKAY, %0d PSLVERR, %0d wrong", what, okay, total - okay, apb_wrong);
    if (apb_wrong > 0)
      fail($sformatf("%s: %0d of %0d accesses wrong, first %s", what, apb_wrong, total, apb_first));
    apb_wrong = 0;
  endfunction

  task automatic test_apb_reset();
    bit [31:0] rdata;
    bit [31:0] value;
    bit slverr;
    int okay;
    int total;
    int lows [2] = '{3, 30};
    address_parity_error();

    // reads of FAULT_STATUS
    okay = 0;
    total = 0;
    for (int offset = 32; offset <= 56; offset++)
      foreach (lows[i]) begin
        string what;
        what = $sformatf("rst_n low %0d cycles from %0d cycles after setup", lows[i], offset);
        access_across_reset(0, REG_FAULT_STATUS, 0, offset, lows[i], 0, rdata, slverr);
        total++;
        okay += !slverr;
        apb_outcome(!slverr && rdata !== 32'h08, $sformatf("%s: OKAY with PRDATA 0x%08h, FAULT_STATUS holds 0x08",
                                                           what, rdata));
        apb_read(REG_FAULT_STATUS, value);
        apb_outcome(value !== 32'h08, $sformatf("%s: FAULT_STATUS reads 0x%02h afterwards", what, value));
      end
    apb_group("FAULT_STATUS reads across a core reset", total, okay);

    // W1C of PARITY
    okay = 0;
    total = 0;
    for (int offset = 16; offset <= 39; offset++)
      foreach (lows[i]) begin
        string what;
        what = $sformatf("rst_n low %0d cycles from %0d cycles after setup", lows[i], offset);
        access_across_reset(1, REG_FAULT_STATUS, 32'h08, offset, lows[i], 0, rdata, slverr);
        total++;
        okay += !slverr;
        apb_read(REG_FAULT_STATUS, value);
        apb_outcome(slverr && value !== 32'h08, $sformatf("%s: PSLVERR, but FAULT_STATUS reads 0x%02h", what, value));
        apb_outcome(!slverr && value !== 32'h00, $sformatf("%s: OKAY, but FAULT_STATUS reads 0x%02h", what, value));
        if (value[3] == 0)
          address_parity_error();
      end
    apb_group("W1C of FAULT_STATUS.PARITY across a core reset", total, okay);

    // IRQ_ENABLE write with a 3 ns reset while the request waits
    okay = 0;
    total = 0;
    for (int offset = 12; offset <= 44; offset++) begin
      string what;
      what = $sformatf("rst_n low 3 ns from %0d cycles after setup", offset);
      access_across_reset(1, REG_IRQ_ENABLE, 32'hA5, offset, 0, 3000, rdata, slverr);
      total++;
      okay += !slverr;
      apb_read(REG_IRQ_ENABLE, value);
      apb_outcome(slverr && value !== 32'h00, $sformatf("%s: PSLVERR, but IRQ_ENABLE reads 0x%02h", what, value));

      // an OKAY write may have been applied before the reset cleared it
      apb_outcome(!slverr && value !== 32'hA5 && value !== 32'h00,
                  $sformatf("%s: OKAY, and IRQ_ENABLE reads 0x%02h", what, value));
      if (value !== 0)
        apb_write(REG_IRQ_ENABLE, 0);
      apb_read(REG_FAULT_STATUS, value);
      apb_outcome(value !== 32'h08, $sformatf("%s: FAULT_STATUS reads 0x%02h afterwards", what, value));
    end
    apb_group("IRQ_ENABLE writes of 0xA5 across a short core reset", total, okay);

    clear_faults();
    program_regions();
  endtask

  // LOG FIELDS

  bit [7:0] east_bad_tag = 0;

  always @(posedge clk)
    if (rst_n && sch_rd_valid && sch_rd_ready
        && (sch_rd_ctlpar !== ~^{sch_rd_tag, sch_rd_beat} || sch_rd_datapar !== byte_parity(sch_rd_data)))
      east_bad_tag = sch_rd_tag;

  task automatic expect_log_fields(string what, bit [3:0] unit, bit [3:0] kind, bit [31:0] addr);
    bit [31:0] value;
    wait_idle();
    tick(8);
    apb_read(REG_LOG_INFO, value);
    if (!value[31] || value[11:8] != unit || value[3:0] != kind)
      fail($sformatf("%s: LOG_INFO 0x%08h, expected unit %0d type %0d", what, value, unit, kind));
    apb_read(REG_LOG_ADDR, value);
    if (value !== addr)
      fail($sformatf("%s: LOG_ADDR 0x%08h, expected 0x%08h", what, value, addr));
    apb_read(REG_LOG_DETAIL, value);
    if (value !== 0)
      fail($sformatf("%s: LOG_DETAIL 0x%08h, expected 0", what, value));
    clear_faults();
  endtask

  // The next returned beat of the line at addr carries a parity error.
  function automatic void east_parity_fault(bit [35:0] addr, bit [31:0] datapar, bit ctlpar);
    sched.inject_line = data_line_of(addr);
    sched.inject_datapar = datapar;
    sched.inject_ctlpar = ctlpar;
    sched.inject_armed = 1;
  endfunction

  // A write of beats beats to the AXI line, with W held until AW is in or AW
  // held until W is in. The parity of the data byte 4 is flipped on beat
  // bad_beat, or wlast is set on beat early_beat.
  task automatic faulty_write(string what, bit [29:0] axi_line, int beats, bit w_first, int bad_beat,
                              int early_beat);
    int number;
    number = queue_write(make_cmd({axi_line, 6'b0}, beats, -1, w_first ? 40 : 0));
    if (bad_beat >= 0)
      wdatapar_flip[number * 32 + bad_beat] = 32'h0000_0010;
    if (early_beat >= 0)
      early_wlast[number * 32 + early_beat] = 1;
    if (!w_first) begin
      w_hold = 1;
      while (!write_aw_cycle.exists(number))
        tick(1);
      tick(4);
      w_hold = 0;
    end else begin
      while (!write_w_cycle.exists(number) && !write_aw_cycle.exists(number))
        tick(1);
      if (!write_w_cycle.exists(number))
        fail($sformatf("%s: the address was taken before the last data beat", what));
    end
    wait_idle();
  endtask

  // A one-beat write to an address of no region, driven with the master
  // stopped, because the reference keeps no write that reaches no region. Its
  // response must be SLVERR.
  task automatic unmapped_write(string what, bit [35:0] addr);
    bit [255:0] data;
    bit aw_open;
    bit w_open;
    int waited;
    data = rand256();
    master_enabled = 0;
    @(posedge clk);
    axi_awvalid <= 1;
    axi_awid <= 8'h06;
    axi_awaddr <= addr;
    axi_awlen <= 8'd0;
    axi_awsize <= 3'd5;
    axi_awburst <= 2'd1;
    axi_awpar <= ~^{8'h06, addr, 8'd0, 3'd5, 2'd1};
    axi_wvalid <= 1;
    axi_wdata <= data;
    axi_wstrb <= '1;
    axi_wlast <= 1;
    axi_wdatapar <= byte_parity(data);
    axi_wctlpar <= ~^{32'hFFFF_FFFF, 1'b1};
    axi_bready <= 1;
    aw_open = 1;
    w_open = 1;
    waited = 0;
    while ((aw_open || w_open) && waited < 200) begin
      @(posedge clk);
      waited++;
      if (aw_open && s_awready === 1'b1) begin
        aw_open = 0;
        axi_awvalid <= 0;
      end
      if (w_open && s_wready === 1'b1) begin
        w_open = 0;
        axi_wvalid <= 0;
      end
    end
    while (s_bvalid !== 1'b1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200)
      fail($sformatf("%s: no handshake within %0d cycles (AW open %0b, W open %0b, B %0b)",
                     what, waited, aw_open, w_open, s_bvalid));
    else if (s_bid !== 8'h06 || s_bresp !== 2'd2 || s_bpar !== ~^{s_bid, s_bresp})
      fail($sformatf("%s: write response ID %0h resp %0d parity %0b, expected ID 6 with SLVERR",
                     what, s_bid, s_bresp, s_bpar));
    tick(4);
    master_enabled = 1;
  endtask

  task automatic test_log_fields();
    bit [35:0] base;
    bit [35:0] target;
    bit [29:0] axi_line;
    base = R0_AXI + 36'h6_0000;
    preload_area(base, 4096);
    warm(base, 4096);

    // east read link: tag parity, data parity, data parity of an old line
    allowed_status = 8'h08;
    for (int k = 0; k < 4; k++)
      read_line(base + 36'(64 * k));
    east_parity_fault(base + 36'(64 * 3), 0, 1);
    expect_log_fields("read beat with wrong sch_rd_ctlpar", 2, 1, 0);
    $display("wrong sch_rd_ctlpar on tag 0x%02h", east_bad_tag);

    allowed_status = 8'h0A;
    for (int k = 4; k < 8; k++)
      read_line(base + 36'(64 * k));
    east_parity_fault(base + 36'(64 * 7), 32'h0000_0100, 0);
    expect_log_fields("read beat with a data-byte parity error", 2, 1, 0);
    $display("data-byte parity error on tag 0x%02h", east_bad_tag);
    poison_must.delete(data_line_of(base + 36'(64 * 7)));

    allowed_status = 8'h0A;
    target = base + 36'h400;
    partial_write(target, 0, 32'h0000_00FF);
    east_parity_fault(target, 32'h0000_0100, 0);
    expect_log_fields("old-line beat with a data-byte parity error", 2, 1, 0);
    $display("old-line data-byte parity error on tag 0x%02h", east_bad_tag);
    poison_must.delete(data_line_of(target));
    write_line(target);
    wait_idle();

    // W data parity: the line that the beat writes
    axi_line = 30'h0400_0500;
    preload_area({axi_line, 6'b0}, 1024);
    allowed_status = 8'h0A;
    faulty_write("W parity, W after AW", axi_line, 2, 0, 1, -1);
    expect_log_fields("W data parity error, W after AW", 1, 1, {2'b0, axi_line});
    write_line({axi_line, 6'b0});
    allowed_status = 8'h0A;
    faulty_write("W parity, W before AW", axi_line + 30'd2, 2, 1, 1, -1);
    expect_log_fields("W data parity error, W before AW", 1, 1, {2'b0, axi_line + 30'd2});
    write_line({axi_line + 30'd2, 6'b0});
    allowed_status = 8'h0A;
    faulty_write("W parity on the second line", axi_line + 30'd4, 4, 0, 3, -1);
    expect_log_fields("W data parity error on beat 3 of four, W after AW", 1, 1, {2'b0, axi_line + 30'd5});
    write_line({axi_line + 30'd5, 6'b0});
    allowed_status = 8'h0A;
    faulty_write("W parity on the second line, W first", axi_line + 30'd6, 4, 1, 2, -1);
    expect_log_fields("W data parity error on beat 2 of four, W before AW", 1, 1, {2'b0, axi_line + 30'd7});
    write_line({axi_line + 30'd7, 6'b0});
    wait_idle();

    // misplaced wlast: the burst's first line
    allowed_status = 8'h80;
    faulty_write("wlast on beat 1 of four", axi_line + 30'd8, 4, 0, -1, 1);
    expect_log_fields("wlast on beat 1 of four, W after AW", 1, 8, {2'b0, axi_line + 30'd8});
    allowed_status = 8'h80;
    faulty_write("wlast on beat 1 of four, W first", axi_line + 30'd10, 4, 1, -1, 1);
    expect_log_fields("wlast on beat 1 of four, W before AW", 1, 8, {2'b0, axi_line + 30'd10});
    allowed_status = 8'h80;
    faulty_write("wlast on beat 2 of four", axi_line + 30'd12, 4, 0, -1, 2);
    expect_log_fields("wlast on beat 2 of four, W after AW", 1, 8, {2'b0, axi_line + 30'd12});

    // decode errors: the AXI line that failed, also when it is not the burst's first
    allowed_status = ST_DECODE;
    read_line(UNMAPPED + 36'h1C0);
    expect_log_fields("read of a line of no region", 4, 4, {2'b0, UNMAPPED[35:6] + 30'h7});
    allowed_status = ST_DECODE;
    unmapped_write("write to a line of no region", UNMAPPED + 36'h2060);
    expect_log_fields("write to a line of no region", 4, 4, {2'b0, UNMAPPED[35:6] + 30'h81});
    program_region(3, SMALL_AXI, 12, 36'h0_0800_0000, 1);
    preload_area(SMALL_AXI + 36'hDC0, 64);
    allowed_status = ST_DECODE;
    void'(queue_read(make_cmd(SMALL_AXI + 36'hDC0, 4)));
    expect_log_fields("second line of a read past 7/8 of a 4 KB region", 4, 4,
                      {2'b0, SMALL_AXI[35:6] + 30'h38});
    allowed_status = ST_DECODE;
    void'(queue_read(make_cmd(SMALL_AXI + 36'hFE0, 1)));
    expect_log_fields("upper beat of the last line of a 4 KB region", 4, 4,
                      {2'b0, SMALL_AXI[35:6] + 30'h3F});
  endtask

  // REQUEST FIELDS

  // Cold check lines, so that every request kind reaches the east link: fills,
  // data reads that start at the lower or the upper beat and cross a line,
  // old-line reads of partial writes and full writes. The request monitor
  // checks sch_req_first of each.
  task automatic test_request_first();
    bit [35:0] base;
    string kinds [5] = '{"fill", "data read", "data read of beat 1 first", "old-line read", "write"};
    base = R0_AXI + 36'h8_0000;
    preload_area(base, 8192);
    preload_area(R2_AXI, 1024);
    for (int k = 0; k < 16; k++) begin
      void'(queue_read(make_cmd(base + 36'(512 * k + 32), 1)));
      void'(queue_read(make_cmd(base + 36'(512 * k + 96), 3)));
      void'(queue_read(make_cmd(base + 36'(512 * k + 192), 4)));
      partial_write(base + 36'(512 * k + 320), 2);
      write_line(base + 36'(512 * k + 384));
      if (k < 8)
        void'(queue_read(make_cmd(R2_AXI + 36'(128 * k + 32), 2)));
    end
    wait_idle();
    foreach (kinds[i])
      if (!first_checked.exists(kinds[i]) || first_checked[kinds[i]] < 8)
        fail($sformatf("only %0d requests of kind %s were checked", first_checked.exists(kinds[i])
                       ? first_checked[kinds[i]] : 0, kinds[i]));
    foreach (first_checked[kind])
      $display("sch_req_first checked on %0d requests: %s", first_checked[kind], kind);
  endtask

  // ONE PROTECTED REGION OF 1 MB

  // Entry 0 becomes a 1 MB protected region and the other entries are turned
  // off; after a core reset only entry 0 is written again.
  task automatic program_sole_region();
    program_region(0, R0_AXI, 20, 36'h0_0400_0000, 1);
    for (int r = 1; r < 3; r++)
      if (regions[r].valid) begin
        apb_write(12'h10C + 12'(16 * r), 0);
        regions[r] = '0;
      end
  endtask

  // FLUSH BEFORE A PLANNED CORE RESET

  // Software sets CTRL.FLUSH, polls STATUS and resets the core with the
  // scheduler as soon as FLUSH_BUSY reads 0. The scheduler drops every request
  // and beat that it has not taken, so FLUSH_BUSY may read 0 only once the
  // write-back's last data beat is in DRAM. The write-back is held at the
  // east port for FLUSH_HOLD_CYCLES after the CTRL write.
  localparam int FLUSH_HOLD_CYCLES = 1000;
  localparam int FLUSH_DRAIN_LIMIT = 2000;

  task automatic flush_drain_case(bit [35:0] area, int word, bit hold_data, int low_cycles);
    string what;
    bit [35:0] target;
    bit [29:0] line;
    map_t map;
    bit [31:0] value;
    longint start;
    bit held;
    if (hold_data)
      what = $sformatf("flush with sch_wd_ready held, rst_n low %0d cycles", low_cycles);
    else
      what = $sformatf("flush with sch_req_ready held, rst_n low %0d cycles", low_cycles);
    target = area + 36'(64 * word);
    map = translate(target);
    line = map.data_line;
    preload_area(area, 512);

    // the target's check line cached, dirty and the only dirty line
    read_line(target);
    wait_idle();
    write_line(target);
    wait_idle();
    apb_read(REG_STATUS, value);
    if (!value[2])
      fail($sformatf("%s: STATUS.DIRTY clear after a full write of a cached line", what));

    // the flush, with its write-back held at the east port at first
    if (hold_data)
      sched.wd_hold = 1;
    else
      sched.req_ready_percent = 0;
    held = 1;
    apb_write(REG_CTRL, 1);
    start = now_cycle;
    forever begin
      apb_read(REG_STATUS, value);
      if (!value[0])
        break;
      if (held && now_cycle - start > FLUSH_HOLD_CYCLES) begin
        sched.wd_hold = 0;
        sched.req_ready_percent = 100;
        held = 0;
      end
      if (now_cycle - start > FLUSH_HOLD_CYCLES + FLUSH_DRAIN_LIMIT) begin
        fail($sformatf("%s: FLUSH_BUSY still set %0d cycles after the CTRL write", what, now_cycle - start));
        break;
      end
    end
    if (!value[0]) begin
      string ready;
      ready = held ? "with ready still low" : "after ready was released";
      if (check_word_errors(line) > 0)
        fail($sformatf("%s: FLUSH_BUSY reads 0 %0d cycles after the CTRL write, %s, before the write-back of check line 0x%0h left the block",
                       what, now_cycle - start, ready, map.check_line));
      else
        $display("%s: FLUSH_BUSY reads 0 %0d cycles after the CTRL write, %s", what, now_cycle - start, ready);
    end

    // planned reset of the core and the scheduler
    @(negedge clk);
    #(0.13ns);
    rst_n = 0;
    clear_regions();
    repeat (low_cycles) @(posedge clk);
    #(0.1ns);
    rst_n = 1;
    sched.wd_hold = 0;
    sched.req_ready_percent = 100;
    tick(4);
    for (int i = 0; i < 100 && s_arready !== 1'b1; i++)
      tick(1);
    tick(30);
    program_sole_region();

    // every line of the check line read back
    for (int k = 0; k < 8; k++)
      read_line(area + 36'(64 * k));
    wait_idle();
  endtask

  task automatic test_flush_drain();
    bit [35:0] base;
    int lows [3] = '{3, 11, 30};
    int number;
    base = R0_AXI + 36'h4_0000;
    program_sole_region();
    number = 0;
    for (int port = 0; port < 2; port++)
      foreach (lows[i]) begin
        flush_drain_case(base + 36'(4608 * number), number % 8, port == 0, lows[i]);
        number++;
      end
  endtask

  // REFETCH BESIDE A FULL WRITE OF THE SAME CHECK LINE

  // Line A holds word 0 of a check line C that is not cached, line B word 1.
  // A read of A misses, and the fill of C returns with a wrong parity bit on
  // a byte of A's check word, so A's snapshot fails parity. A full write of B
  // is presented on AXI at offset cycles from the handshake of that beat.
  // Whether C is clean or already dirty when A's snapshot is checked depends
  // on that offset, so A's failing word may come back poisoned, but B's read
  // must always return its written data. Each case has a check line of its
  // own, seven check lines apart, so no two cases form a stream.
  localparam int REFETCH_EARLIEST = -45;
  localparam int REFETCH_LATEST = 15;

  int refetch_next_area = 0;

  function automatic bit [35:0] refetch_area();
    refetch_next_area++;
    return R0_AXI + 36'(3584 * (refetch_next_area - 1));
  endfunction

  task automatic wait_fill_request(string what);
    longint start;
    start = now_cycle;
    while (!fill_requested) begin
      tick(1);
      if (now_cycle - start > 2000) begin
        fail($sformatf("%s: no fill of check line 0x%0h requested", what, fill_line));
        finish_run();
      end
    end
  endtask

  // Cycles from a fill's request to its beat 0, and from queueing a write to
  // the block seeing AWVALID, measured on a line of their own.
  task automatic refetch_calibrate(input int latency, output longint return_delay, output longint present_delay);
    bit [35:0] area;
    map_t map;
    longint queued;
    area = refetch_area();
    preload_area(area, 512);
    map = translate(area);
    fill_line = map.check_line;
    fill_flip = 0;
    fill_requested = 0;
    fill_returned = 0;
    fill_watch = 1;
    read_line(area);
    wait_idle();
    fill_watch = 0;
    return_delay = fill_return_cycle - fill_request_cycle;
    present_addr = area + 36'h40;
    present_watch = 1;
    queued = now_cycle;
    write_line(area + 36'h40);
    wait_idle();
    present_delay = present_cycle - queued;
    $display("round trip %0d: fill beat 0 %0d cycles after its request, AWVALID seen %0d cycles after queueing",
             latency, return_delay, present_delay);
  endtask

  task automatic refetch_case(int latency, int offset, int flip_byte, longint return_delay, longint present_delay,
                              output int seen_offset);
    string what;
    bit [35:0] area;
    bit [29:0] line_a;
    map_t map;
    longint queue_at;
    area = refetch_area();
    what = $sformatf("round trip %0d, write of B %0d cycles from the fill", latency, offset);
    preload_area(area, 512);
    map = translate(area);
    line_a = map.data_line;
    poison_may[line_a] = 8'h01 << flip_byte;

    // read of A, and its fill with one wrong parity bit in A's check word
    fill_line = map.check_line;
    fill_flip = 32'h1 << flip_byte;
    fill_requested = 0;
    fill_returned = 0;
    fill_watch = 1;
    read_line(area);
    wait_fill_request(what);

    // full write of B, offset cycles from the fill's beat 0
    queue_at = fill_request_cycle + return_delay + offset - present_delay;
    while (now_cycle < queue_at)
      tick(1);
    present_addr = area + 36'h40;
    present_watch = 1;
    write_line(area + 36'h40);
    wait_idle();
    fill_watch = 0;
    if (!fill_returned)
      fail($sformatf("%s: beat 0 of the fill never returned", what));
    seen_offset = int'(present_cycle - fill_return_cycle);

    // B read back, then A written again over the failing check word
    read_line(area + 36'h40);
    wait_idle();
    write_line(area);
    wait_idle();
    poison_may.delete(line_a);
  endtask

  task automatic refetch_sweep(int latency);
    longint return_delay;
    longint present_delay;
    bit covered [int];
    string failed;
    int failures;
    int cases;
    sched.latency = latency;
    sched.extra_latency = 0;
    sched.check_latency = 0;
    refetch_calibrate(latency, return_delay, present_delay);
    failed = "";
    failures = 0;
    cases = 0;
    for (int offset = REFETCH_EARLIEST; offset <= REFETCH_LATEST; offset++) begin
      int earlier;
      int seen;
      earlier = fail_count;
      refetch_case(latency, offset, cases % 8, return_delay, present_delay, seen);
      cases++;
      covered[seen] = 1;
      if (fail_count > earlier) begin
        if (failures > 0)
          failed = {failed, " "};
        failed = {failed, $sformatf("%0d", seen)};
        failures++;
        $display("round trip %0d: write of B presented %0d cycles from the fill's beat 0: %0d failed checks",
                 latency, seen, fail_count - earlier);
      end
    end
    for (int offset = REFETCH_EARLIEST; offset <= REFETCH_LATEST; offset++)
      if (!covered.exists(offset))
        fail($sformatf("round trip %0d: no write of B was presented %0d cycles from the fill's beat 0", latency,
                       offset));
    if (failures > 0)
      fail($sformatf("round trip %0d: B or A read back wrong in %0d of %0d cases (write of B at %s cycles from the fill)",
                     latency, failures, cases, failed));
    else
      $display("round trip %0d: %0d cases, every read right", latency, cases);
  endtask

  task automatic test_refetch_update();
    bit [31:0] value;
    program_sole_region();
    allowed_status = ST_PARITY | ST_CACHE_PARITY | ST_UNCORR;
    refetch_sweep(60);
    refetch_sweep(100);
    refetch_sweep(150);
    refetch_sweep(200);
    sched.latency = 120;

    // east parity and cache parity in every case, poison allowed
    tick(8);
    apb_read(REG_FAULT_STATUS, value);
    if ((value[7:0] & (ST_PARITY | ST_CACHE_PARITY)) != (ST_PARITY | ST_CACHE_PARITY)
        || (value & ~{24'h0, allowed_status}) != 0)
      fail($sformatf("FAULT_STATUS 0x%02h after the refetch cases, expected 0x%02h with 0x%02h allowed", value,
                     ST_PARITY | ST_CACHE_PARITY, ST_UNCORR));
    clear_faults();
  endtask

  // RESETS WITH THE CORE CLOCK STOPPED

  // The cycle watchdog stands still while clk is stopped, so each APB access
  // of these runs has its own bound.
  localparam int RESET_ACCESS_LIMIT = 50;
  localparam int FAULT_WATCH_CYCLES = 300;

  // clk stops low after the falling edge that follows
  task automatic stop_clock();
    @(posedge clk);
    clock_running = 0;
    @(negedge clk);
  endtask

  function automatic logic [4:0] fault_outputs();
    return {fault_irq, fault_interface, fault_correctable, fault_uncorrectable, fault_lockstep};
  endfunction

  task automatic access_in_reset(string what, bit write, bit [11:0] addr, bit [31:0] wdata = 0);
    logic [31:0] rdata;
    logic slverr;
    apb_access(write, addr, wdata, rdata, slverr, RESET_ACCESS_LIMIT);
    if (slverr !== 1'b1 || apb_waits > 2)
      fail($sformatf("%s: APB %s of 0x%03h in core reset ends with PSLVERR %b after %0d wait states", what,
                     write ? "write" : "read", addr, slverr, apb_waits));
  endtask

  // A read with every bit known, and no PSLVERR
  task automatic expect_known(bit [11:0] addr, bit [31:0] expected, string what);
    logic [31:0] data;
    logic slverr;
    apb_access(0, addr, 0, data, slverr, RESET_ACCESS_LIMIT);
    if (slverr !== 1'b0 || data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h with PSLVERR %b, expected 0x%08h", what, addr, data,
                     slverr, expected));
  endtask

  // Checked at each falling edge of clk from the one after the third rising
  // edge, and reported once. A process of its own watches, because a fork in
  // these runs' long initial block does not build in the coverage and
  // mutant compile.
  string fault_watch_what;
  int    fault_watch_skip = 0;      // rising edges before the first check
  int    fault_watch_left = 0;      // falling edges still to check
  int    fault_watch_edge = 0;

  task automatic start_fault_watch(string what, int cycles);
    fault_watch_what = what;
    fault_watch_skip = 3;
    fault_watch_edge = 3;
    fault_watch_left = cycles;
  endtask

  always @(posedge clk)
    if (fault_watch_skip > 0)
      fault_watch_skip <= fault_watch_skip - 1;

  always @(negedge clk) begin
    if (fault_watch_skip == 0 && fault_watch_left > 0) begin
      if (fault_outputs() !== 5'h00) begin
        fail($sformatf("%s: fault outputs %b (irq, interface, correctable, uncorrectable, lockstep) after clk edge %0d",
                       fault_watch_what, fault_outputs(), fault_watch_edge));
        fault_watch_left = 0;
      end else begin
        fault_watch_left = fault_watch_left - 1;
        fault_watch_edge = fault_watch_edge + 1;
      end
    end
  end

  task automatic release_core(string what, int low_cycles);
    repeat (low_cycles) @(posedge clk);
    #(0.1ns);
    rst_n = 1;
    master_enabled = 1;
    tick(4);
    for (int i = 0; i < 100 && s_arready !== 1'b1; i++)
      tick(1);
    if (s_arready !== 1'b1)
      fail($sformatf("%s: arready still low 100 cycles after the core reset", what));

    // PSLVERR until the APB side has seen the release
    tick(60);
  endtask

  // POWER-UP WITH A LATE CORE CLOCK

  // Both resets are low and clk is stopped on entry. The APB reset is
  // released first, with the core still in reset, then clk starts and rst_n
  // is released after low_cycles rising edges. The APB reset's clear must
  // hold from the third rising edge of clk.
  task automatic late_clock_start(string what, int low_cycles);
    repeat (4) @(posedge apb_pclk);
    #(0.4ns);
    apb_presetn = 1;
    repeat (3) @(posedge apb_pclk);
    access_in_reset(what, 0, REG_ID);
    access_in_reset(what, 0, REG_FAULT_STATUS);
    access_in_reset(what, 0, REG_LOG_INFO);

    #(30ns);
    start_fault_watch(what, low_cycles + FAULT_WATCH_CYCLES);
    clock_running = 1;
    release_core(what, low_cycles);
    expect_known(REG_FAULT_STATUS, 0, what);
    expect_known(REG_LOG_INFO, 0, what);
    expect_known(REG_LOG_ADDR, 0, what);
    expect_known(REG_LOG_DETAIL, 0, what);
    expect_known(REG_IRQ_ENABLE, 0, what);
    expect_known(REG_ID, 32'h1ECC_0100, what);
    wait (fault_watch_left == 0);
    watch_faults = 1;
  endtask

  task automatic test_power_up_late_clock();
    int lows [3] = '{8, 5, 3};
    bit [31:0] value;

    // The declared low values of the resets raise no edge, so the
    // asynchronous resets would act at no flip-flop before a clock edge. A
    // short high pulse before the first edge of either clock makes them act
    // as resets held low from power-up.
    #(1ns);
    rst_n = 1;
    apb_presetn = 1;
    #(1ns);
    rst_n = 0;
    apb_presetn = 0;
    late_clock_start("power-up with clk started late", 3);

    // again with a logged error, both resets asserted while clk is stopped
    foreach (lows[i]) begin
      string what;
      what = $sformatf("both resets with clk stopped, rst_n low %0d cycles", lows[i]);
      address_parity_error();
      allowed_status |= ST_DECODE;
      read_line(UNMAPPED);
      wait_idle();
      apb_write(REG_IRQ_ENABLE, 32'hFF);
      tick(8);
      if (fault_outputs() !== 5'h18)
        fail($sformatf("%s: fault outputs %b before the resets, expected 11000", what, fault_outputs()));
      apb_read(REG_LOG_INFO, value);
      if (!value[31])
        fail($sformatf("%s: no error logged before the resets", what));

      stop_clock();
      #(5ns);
      rst_n = 0;
      apb_presetn = 0;
      clear_regions();
      allowed_status = 0;
      fault_reported = 0;
      watch_faults = 0;
      late_clock_start(what, lows[i]);
    end
  endtask

  // CORE RESET WITH THE CLOCK STOPPED

  // After a flush with no traffic running, clk stops and the core is reset
  // while it is stopped. The APB port must answer from the reset alone.
  task automatic reset_stopped_case(bit [35:0] area, int low_cycles);
    string what;
    what = $sformatf("core reset with clk stopped, rst_n low %0d cycles", low_cycles);
    preload_area(area, 8192);
    mixed_traffic(area, 120);
    drain(what);
    apb_write(REG_IRQ_ENABLE, 32'h40);
    flush(what, 5000);

    stop_clock();
    #(7ns);
    rst_n = 0;
    clear_regions();
    repeat (4) @(posedge apb_pclk);
    access_in_reset(what, 0, REG_IRQ_ENABLE);
    access_in_reset(what, 1, REG_IRQ_ENABLE, 32'hFF);
    access_in_reset(what, 0, REG_IRQ_ENABLE);
    if (fault_outputs() !== 5'h00)
      fail($sformatf("%s: fault outputs %b during the core reset", what, fault_outputs()));

    // clk again, the core out of reset with its registers cleared
    #(20ns);
    clock_running = 1;
    release_core(what, low_cycles);
    expect_known(REG_IRQ_ENABLE, 0, what);
    expect_known(REG_CTRL, 0, what);
    expect_known(REG_FAULT_STATUS, 0, what);
    for (int r = 0; r < 3; r++)
      for (int i = 0; i < 4; i++)
        expect_known(12'h100 + 12'(16 * r + 4 * i), 0, what);

    // the area read back through the rewritten entry
    program_sole_region();
    for (int offset = 0; offset < 8192; offset += 512)
      void'(queue_read(make_cmd(area + 36'(offset), 16)));
    wait_idle();
  endtask

  task automatic test_reset_clock_stopped();
    program_sole_region();
    reset_stopped_case(R0_AXI + 36'h1_0000, 3);
    reset_stopped_case(R0_AXI + 36'h3_0000, 8);
  endtask

  // APB RESET WITH THE CORE CLOCK STOPPED

  // An APB reset ends while clk runs, and clk stops soon after. An
  // erroneous AXI read is taken gap edges before the stop, so its error may
  // still be on its way to the log. With clk stopped, rst_n is asserted and
  // a second APB reset is asserted and released. The second clear must hide
  // that error: the log, FAULT_STATUS and the fault outputs read zero from
  // the third rising edge of clk.
  //
  // The stop is swept across the end of the first clear in the core,
  // because a clear that the core has only just dropped when clk stops can
  // leave an acknowledge that the second reset takes as its own.
  localparam int CLEAR_FIRST_STOP = 19;       // clk edges from the third apb_pclk edge after the release
  localparam int CLEAR_LAST_STOP = 27;
  localparam int CLEAR_PARITY_MAX_GAP = 5;    // logged three edges after the handshake
  localparam int CLEAR_DECODE_MAX_GAP = 10;

  task automatic apb_reset_pulse();
    @(posedge apb_pclk);
    #(2ns);
    apb_presetn = 0;
    repeat (4) @(posedge apb_pclk);
    #(2ns);
    apb_presetn = 1;
  endtask

  task automatic clear_stopped_case(bit wrong_parity, int stop_edge, int gap, int low_cycles);
    string what;
    bit parity;
    int earlier;
    what = $sformatf("%s read taken %0d edges before clk stops at edge %0d, rst_n low %0d cycles",
                     wrong_parity ? "wrong-parity" : "unmapped", gap, stop_edge, low_cycles);
    earlier = fail_count;
    parity = ~^{8'h05, UNMAPPED, 8'd1, 3'd5, 2'd1};
    master_enabled = 0;
    watch_faults = 0;

    // first APB reset, with clk running
    apb_reset_pulse();
    repeat (3) @(posedge apb_pclk);

    // the read, then clk stopped gap rising edges after its handshake
    repeat (stop_edge - gap - 1) @(posedge clk);
    axi_arvalid <= 1;
    axi_arid <= 8'h05;
    axi_araddr <= UNMAPPED;
    axi_arlen <= 8'd1;
    axi_arsize <= 3'd5;
    axi_arburst <= 2'd1;
    axi_arpar <= wrong_parity ? !parity : parity;
    axi_rready <= 1;
    @(posedge clk);
    if (s_arready !== 1'b1)
      fail($sformatf("%s: arready low at the read's handshake", what));
    axi_arvalid <= 0;
    repeat (gap) @(posedge clk);
    clock_running = 0;
    @(negedge clk);

    // both resets with clk stopped
    #(5ns);
    rst_n = 0;
    clear_regions();
    allowed_status = 0;
    fault_reported = 0;
    apb_reset_pulse();
    repeat (30) @(posedge apb_pclk);

    // clk again, and nothing from before the resets
    start_fault_watch(what, low_cycles + FAULT_WATCH_CYCLES);
    clock_running = 1;
    release_core(what, low_cycles);
    expect_known(REG_FAULT_STATUS, 0, what);
    expect_known(REG_LOG_INFO, 0, what);
    wait (fault_watch_left == 0);

    // a failed case must not leave its fault to the next
    if (fail_count > earlier) begin
      apb_write(REG_FAULT_STATUS, 32'hFF);
      apb_write(REG_LOG_CLEAR, 1);
      tick(6);
    end
    watch_faults = 1;
  endtask

  task automatic test_clear_clock_stopped();
    int number;
    number = 0;
    for (int stop_edge = CLEAR_FIRST_STOP; stop_edge <= CLEAR_LAST_STOP; stop_edge++) begin
      for (int gap = 0; gap <= CLEAR_PARITY_MAX_GAP; gap++) begin
        clear_stopped_case(1, stop_edge, gap, 3 + number % 6);
        number++;
      end
      for (int gap = 0; gap <= CLEAR_DECODE_MAX_GAP; gap++) begin
        clear_stopped_case(0, stop_edge, gap, 3 + number % 6);
        number++;
      end
    end
  endtask

  // RUN SELECTION

  bit test_done = 0;
  int selected = -1;

  initial begin wait (selected == 0); test_context_pressure(); test_done = 1; end
  initial begin wait (selected == 1); test_late_snapshot();    test_done = 1; end
  initial begin wait (selected == 2); test_mwq_full();         test_done = 1; end
  initial begin wait (selected == 3); test_reset_mid();        test_done = 1; end
  initial begin wait (selected == 4); test_flush();            test_done = 1; end
  initial begin wait (selected == 5); test_flush_fill();       test_done = 1; end
  initial begin wait (selected == 6); test_flush_grant();      test_done = 1; end
  initial begin wait (selected == 7); test_flush_reads();      test_done = 1; end
  initial begin wait (selected == 8); test_apb_reset();        test_done = 1; end
  initial begin wait (selected == 9); test_log_fields();       test_done = 1; end
  initial begin wait (selected == 10); test_flush_drain();     test_done = 1; end
  initial begin wait (selected == 11); test_refetch_update();  test_done = 1; end
  initial begin wait (selected == 12); test_power_up_late_clock(); test_done = 1; end
  initial begin wait (selected == 13); test_reset_clock_stopped(); test_done = 1; end
  initial begin wait (selected == 14); test_clear_clock_stopped(); test_done = 1; end
  initial begin wait (selected == 15); test_request_first();   test_done = 1; end

  initial begin
    string names [16] = '{"context_pressure", "late_snapshot", "mwq_full", "reset_mid", "flush",
                          "flush_fill", "flush_grant", "flush_reads", "apb_reset", "log_fields",
                          "flush_drain", "refetch_update", POWER_UP_RUN, "reset_clock_stopped",
                          "clear_clock_stopped", "request_first"};
    longint limits [16] = '{40000, 30000, 20000, 30000, 30000, 60000, 80000, 30000, 50000, 20000,
                            40000, 250000, 20000, 20000, 90000, 20000};
    int chosen;
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    prng_seed(seed);
    clear_regions();
    chosen = -1;
    foreach (names[i])
      if (names[i] == test_name)
        chosen = i;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (chosen < 0) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
    cycle_limit = limits[chosen];

    // the power-up run drives the resets and starts clk itself
    if (test_name != POWER_UP_RUN)
      start_run();
    selected = chosen;
    wait (test_done);
    end_run();
    finish_run();
  end

endmodule
