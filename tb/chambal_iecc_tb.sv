`timescale 1ns/1ps

module chambal_iecc_tb;
  import iecc_ref_pkg::*;

  // CLOCKS

  real    period_ns = 0.909;
  int     clk_high_ps = 454;
  int     clk_low_ps = 455;
  logic   clk = 0;
  logic   apb_pclk = 0;

  initial begin
    int period_ps;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1;
      #(clk_high_ps * 1ps);
      clk = 0;
    end
  end

  // The APB clock starts at an unrelated phase and never lines up with clk.
  initial begin
    #(3.7ns);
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

  chambal_iecc dut (.*);

  iecc_sched_model sched (
    .clk, .rst_n,
    .sch_req_valid, .sch_req_ready, .sch_req_write, .sch_req_addr, .sch_req_tag,
    .sch_req_order, .sch_req_first, .sch_req_par,
    .sch_wd_valid, .sch_wd_ready, .sch_wd_data, .sch_wd_mask, .sch_wd_last,
    .sch_wd_datapar, .sch_wd_ctlpar,
    .sch_rd_valid, .sch_rd_ready, .sch_rd_data, .sch_rd_tag, .sch_rd_beat,
    .sch_rd_datapar, .sch_rd_ctlpar
  );

  // SAMPLED OUTPUTS

  // Outputs are taken at the falling edge, so every check at the rising edge
  // sees the value of the cycle that ends there, whatever the flops' model.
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
  logic [15:0]  s_scan_out;
  logic         s_east_valids;
  logic         s_sch_rd_ready;

  always @(negedge clk) begin
    s_awready     <= axi_awready;
    s_wready      <= axi_wready;
    s_arready     <= axi_arready;
    s_bvalid      <= axi_bvalid;
    s_bid         <= axi_bid;
    s_bresp       <= axi_bresp;
    s_bpar        <= axi_bpar;
    s_rvalid      <= axi_rvalid;
    s_rid         <= axi_rid;
    s_rdata       <= axi_rdata;
    s_rresp       <= axi_rresp;
    s_rlast       <= axi_rlast;
    s_rpoison     <= axi_rpoison;
    s_rdatapar    <= axi_rdatapar;
    s_rctlpar     <= axi_rctlpar;
    s_faults      <= {fault_irq, fault_interface, fault_correctable, fault_uncorrectable, fault_lockstep};
    s_rst_n       <= rst_n;
    s_scan_out    <= scan_out;
    s_east_valids <= sch_req_valid | sch_wd_valid | sch_rd_ready;
    s_sch_rd_ready <= sch_rd_ready;
    now_cycle     <= now_cycle + 1;
  end

  // RUN CONTROL

  string  test_name = "workload";
  int     seed = 1;
  longint cycle_limit = 200000;
  int     max_failures = 40;

  task automatic finish_run();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in %s", fail_count, test_name);
      $error("testbench run %s failed", test_name);
    end
    $finish;
  endtask

  always @(posedge clk)
    if (now_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      finish_run();
    end else if (fail_count >= max_failures) begin
      $display("BENCH FAIL: stopping after %0d failed checks", fail_count);
      finish_run();
    end

  // AXI COMMANDS

  typedef struct packed {
    bit [7:0]  id;
    bit [35:0] addr;
    bit [7:0]  len;
    bit [2:0]  size;
    bit [1:0]  burst;
    bit        bad_par;
    int        gap;          // idle cycles before the address is presented
    int        w_gap;        // idle cycles before the first data beat
  } command_t;

  command_t   write_cmds [int];
  bit [255:0] beat_data [int];       // key burst * 32 + beat
  bit [31:0]  beat_strb [int];
  bit [31:0]  beat_parflip [int];
  bit         beat_ctlflip [int];
  bit         beat_last [int];
  int         beat_gap [int];        // idle cycles before a later beat of the burst
  int         next_burst = 0;

  command_t   read_cmds [int];
  int         next_read = 0;

  int aw_queue [$];
  int w_queue [$];
  int ar_queue [$];

  function automatic bit burst_supported(command_t cmd);
    if (cmd.size != 5 || cmd.addr[4:0] != 0)
      return 0;
    if (cmd.burst == 2'd1)
      return cmd.len <= 15 && ({1'b0, cmd.addr[11:0]} + 13'((cmd.len + 1) * 32)) <= 13'd4096;
    if (cmd.burst == 2'd2)
      return cmd.len == 1;
    return 0;
  endfunction

  function automatic bit [35:0] beat_address(command_t cmd, int beat);
    if (cmd.burst == 2'd2)
      return {cmd.addr[35:6], cmd.addr[5] ^ beat[0], 5'b0};
    return cmd.addr + 36'(32 * beat);
  endfunction

  function automatic command_t make_cmd(bit [35:0] addr, int beats, bit wrap = 0, int id = -1);
    command_t cmd;
    cmd = '0;
    cmd.id = (id < 0) ? 8'(rand_below(16)) : 8'(id);
    cmd.addr = addr;
    cmd.len = 8'(beats - 1);
    cmd.size = 3'd5;
    cmd.burst = wrap ? 2'd2 : 2'd1;
    return cmd;
  endfunction

  // Queue a write burst with one strobe value for every beat, or random strobes
  function automatic int queue_write(command_t cmd, bit [31:0] strb = '1, bit random_strb = 0);
    int number;
    number = next_burst;
    next_burst++;
    write_cmds[number] = cmd;
    for (int k = 0; k <= int'(cmd.len); k++) begin
      beat_data[number * 32 + k] = rand256();
      beat_strb[number * 32 + k] = random_strb ? rand32() : strb;
      beat_parflip[number * 32 + k] = 0;
      beat_ctlflip[number * 32 + k] = 0;
      beat_last[number * 32 + k] = (k == int'(cmd.len));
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

  // Full line writes and reads at one AXI address
  function automatic int write_line(bit [35:0] addr, int id = -1);
    return queue_write(make_cmd({addr[35:6], 6'b0}, 2, 0, id));
  endfunction

  function automatic int read_line(bit [35:0] addr, int id = -1);
    return queue_read(make_cmd({addr[35:6], 6'b0}, 2, 0, id));
  endfunction

  // AXI MASTER STATE

  int     aw_wait = 0;
  int     w_wait = 0;
  int     ar_wait = 0;
  int     w_beat = 0;
  int     aw_head = -1;
  int     w_head = -1;
  int     ar_head = -1;
  int     aw_valid_percent = 100;
  int     w_valid_percent = 100;
  int     ar_valid_percent = 100;
  int     b_ready_percent = 100;
  int     r_ready_percent = 100;

  // Write bursts between AW handshake and B
  int         b_fifo [256][$];
  bit [1:0]   burst_bresp [int];
  longint     burst_done [int];
  bit         burst_aw_taken [int];
  int         burst_records [int][$];
  int         open_writes = 0;

  // Read bursts between AR handshake and the last beat
  typedef struct packed {
    longint    ar_cycle;
    bit        error_all;
    bit        lax;
    int        beat;
    bit [31:0] alive;
    bit [29:0] alive_line;
    bit        alive_valid;
  } read_state_t;

  int          r_fifo [256][$];
  read_state_t read_state [int];
  map_t        read_maps [int];      // key read * 16 + line index
  longint      open_reads [int];
  bit          lax_reads = 0;

  // Statistics
  longint r_beats = 0;
  longint newest_beats = 0;     // read beats that match the newest allowed line value
  longint w_beats = 0;
  longint b_count = 0;
  longint last_axi_activity = 0;
  longint first_r_cycle = -1;
  longint last_r_cycle = 0;
  longint first_w_cycle = -1;
  longint first_aw_cycle = -1;
  longint first_ar_cycle = -1;
  longint last_b_cycle = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_r_beats = 0;
  longint window_w_beats = 0;
  bit     measure_latency = 0;
  int     max_latency = -1;
  int     latency_samples = 0;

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
    open_writes = 0;
    w_beat = 0;
    aw_wait = 0;
    w_wait = 0;
    ar_wait = 0;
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

  // WRITE ADDRESS

  function automatic void aw_taken(int number);
    command_t cmd;
    bit [511:0] data [10];
    bit [63:0]  strobe [10];
    bit [7:0]   wpoison [10];
    bit         touched [10];
    bit [1:0]   bresp;
    bit [35:0]  first_line;
    cmd = write_cmds[number];
    if (first_aw_cycle < 0)
      first_aw_cycle = now_cycle;
    burst_aw_taken[number] = 1;
    bresp = 2'd0;
    burst_records[number] = {};
    if (cmd.bad_par || !burst_supported(cmd))
      bresp = 2'd2;
    else begin
      first_line = {cmd.addr[35:6], 6'b0};
      for (int i = 0; i < 10; i++) begin
        data[i] = 0;
        strobe[i] = 0;
        wpoison[i] = 0;
        touched[i] = 0;
      end
      for (int k = 0; k <= int'(cmd.len); k++) begin
        bit [35:0] address;
        int index;
        int half;
        int key;
        address = beat_address(cmd, k);
        index = int'((address - first_line) >> 6);
        half = address[5];
        key = number * 32 + k;
        touched[index] = 1;
        data[index][256*half +: 256] = beat_data[key];
        strobe[index][32*half +: 32] = beat_strb[key];
        for (int b = 0; b < 32; b++)
          if (beat_parflip[key][b])
            wpoison[index][4*half + b/8] = 1;
      end
      for (int i = 0; i < 10; i++) begin
        map_t map;
        int record;
        if (!touched[i])
          continue;
        map = translate(first_line + 36'(64 * i));
        if (map.kind == MAP_DECODE) begin
          bresp = 2'd2;
          continue;
        end
        record = add_write(map.data_line, map.kind == MAP_PROTECTED, now_cycle,
                           data[i], strobe[i], map.kind == MAP_PROTECTED ? wpoison[i] : 8'h00);
        burst_records[number].push_back(record);
        if (burst_done.exists(number))
          write_done(record, burst_done[number]);
      end
    end
    burst_bresp[number] = bresp;
    b_fifo[cmd.id].push_back(number);
    open_writes++;
  endfunction

  // WRITE DATA

  function automatic void w_taken();
    int number;
    number = w_queue[0];
    w_beats++;
    if (first_w_cycle < 0)
      first_w_cycle = now_cycle;
    if (window_start >= 0 && now_cycle >= window_start && now_cycle < window_end)
      window_w_beats++;
    if (w_beat < int'(write_cmds[number].len)) begin
      w_beat++;
      if (beat_gap.exists(number * 32 + w_beat))
        w_wait = beat_gap[number * 32 + w_beat];
      return;
    end
    w_beat = 0;
    void'(w_queue.pop_front());
    burst_done[number] = now_cycle;
    if (burst_records.exists(number))
      for (int i = 0; i < burst_records[number].size(); i++)
        write_done(burst_records[number][i], now_cycle);
  endfunction

  // WRITE RESPONSE

  bit       b_was_pending = 0;
  bit [9:0] b_last_value = 0;

  function automatic void check_b();
    int number;
    command_t cmd;
    if (s_bpar !== ~^{s_bid, s_bresp})
      fail($sformatf("axi_bpar wrong for bid %0h", s_bid));
    if (b_was_pending && {s_bid, s_bresp} !== b_last_value)
      fail("B payload changed while bvalid waited for bready");
    if (!axi_bready) begin
      b_was_pending = 1;
      b_last_value = {s_bid, s_bresp};
      return;
    end
    b_was_pending = 0;
    b_count++;
    last_b_cycle = now_cycle;
    if (b_fifo[s_bid].size() == 0) begin
      fail($sformatf("write response for ID %0h with no write outstanding", s_bid));
      return;
    end
    number = b_fifo[s_bid].pop_front();
    cmd = write_cmds[number];
    open_writes--;
    if (!burst_done.exists(number) || burst_done[number] >= now_cycle)
      fail($sformatf("write response for ID %0h at 0x%0h before its last data beat", s_bid, cmd.addr));
    if (s_bresp !== burst_bresp[number])
      fail($sformatf("bresp %0d for write ID %0h at 0x%0h, expected %0d",
                     s_bresp, s_bid, cmd.addr, burst_bresp[number]));
    write_cmds.delete(number);
    burst_bresp.delete(number);
    burst_done.delete(number);
    burst_aw_taken.delete(number);
    burst_records.delete(number);
    for (int k = 0; k < 32; k++)
      if (beat_data.exists(number * 32 + k)) begin
        beat_data.delete(number * 32 + k);
        beat_strb.delete(number * 32 + k);
        beat_parflip.delete(number * 32 + k);
        beat_ctlflip.delete(number * 32 + k);
        beat_last.delete(number * 32 + k);
        beat_gap.delete(number * 32 + k);
      end
  endfunction

  // READ ADDRESS

  function automatic void ar_taken(int number);
    command_t cmd;
    read_state_t state;
    bit [35:0] first_line;
    cmd = read_cmds[number];
    if (first_ar_cycle < 0)
      first_ar_cycle = now_cycle;
    state = '0;
    state.ar_cycle = now_cycle;
    state.error_all = cmd.bad_par || !burst_supported(cmd);
    state.lax = lax_reads;
    first_line = {cmd.addr[35:6], 6'b0};
    if (!state.error_all)
      for (int i = 0; i < 10; i++)
        read_maps[number * 16 + i] = translate(first_line + 36'(64 * i));
    read_state[number] = state;
    r_fifo[cmd.id].push_back(number);
    open_reads[number] = now_cycle;
  endfunction

  // READ DATA

  bit       r_was_pending = 0;
  bit [270:0] r_last_value = 0;

  function automatic string word_text(bit [255:0] data, int w);
    return $sformatf("%016h", data[64*w +: 64]);
  endfunction

  function automatic bit beat_fits(image_t value, int half, bit [255:0] data, bit [3:0] poison,
                                   bit [7:0] must, bit [7:0] may);
    if (value.unknown)
      return 1;
    for (int w = 0; w < 4; w++) begin
      int lw;
      lw = 4 * half + w;
      if (must[lw] || (value.protect && value.poison[lw])) begin
        if (!poison[w])
          return 0;
        continue;
      end
      if (poison[w] && !may[lw])
        return 0;
      if (!poison[w] && data[64*w +: 64] != value.data[256*half + 64*w +: 64])
        return 0;
    end
    return 1;
  endfunction

  // Index of the read whose beat is on the R channel now, or -1.
  function automatic int current_read();
    if (r_fifo[s_rid].size() == 0)
      return -1;
    return r_fifo[s_rid][0];
  endfunction

  function automatic void beat_line(int number, int beat, output map_t map, output int half);
    command_t cmd;
    bit [35:0] address;
    int index;
    cmd = read_cmds[number];
    address = beat_address(cmd, beat);
    index = int'((address - {cmd.addr[35:6], 6'b0}) >> 6);
    half = address[5];
    map = read_maps.exists(number * 16 + index) ? read_maps[number * 16 + index] : '0;
    if (!read_maps.exists(number * 16 + index))
      map.kind = MAP_DECODE;
  endfunction

  function automatic void check_r_beat();
    int number;
    command_t cmd;
    read_state_t state;
    map_t map;
    int half;
    bit [1:0] resp;
    number = current_read();
    if (number < 0) begin
      fail($sformatf("read data for ID %0h with no read outstanding", s_rid));
      return;
    end
    cmd = read_cmds[number];
    state = read_state[number];
    r_beats++;
    last_r_cycle = now_cycle;
    if (first_r_cycle < 0)
      first_r_cycle = now_cycle;
    if (window_start >= 0 && now_cycle >= window_start && now_cycle < window_end)
      window_r_beats++;
    beat_line(number, state.beat, map, half);
    resp = (state.error_all || map.kind == MAP_DECODE) ? 2'd2 : 2'd0;
    if (s_rlast !== (state.beat == int'(cmd.len)))
      fail($sformatf("rlast %0b on beat %0d of read ID %0h at 0x%0h", s_rlast, state.beat, cmd.id, cmd.addr));
    if (s_rresp !== resp)
      fail($sformatf("rresp %0d on beat %0d of read ID %0h at 0x%0h, expected %0d",
                     s_rresp, state.beat, cmd.id, cmd.addr, resp));
    else if (resp == 2'd2) begin
      if (s_rdata !== 0 || s_rpoison !== 0)
        fail($sformatf("SLVERR beat %0d of read at 0x%0h carries data or poison", state.beat, cmd.addr));
    end else if (!state.lax) begin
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
        image_t expected;
        expected = candidates[candidates.size() - 1];
        fail($sformatf("read ID %0h at 0x%0h beat %0d (line 0x%0h half %0d) fits none of %0d allowed values",
                       cmd.id, cmd.addr, state.beat, map.data_line, half, candidates.size()));
        for (int w = 0; w < 4; w++)
          $display("  word %0d: got %s poison %0b, newest expected %s poison %0b", 4 * half + w,
                   word_text(s_rdata, w), s_rpoison[w],
                   word_text(expected.data[256*half +: 256], w), expected.poison[4 * half + w]);
      end
      state.alive &= fits;
      if (fits == 0)
        state.alive = '1;
      if (candidates.size() <= 32 && fits[candidates.size() - 1])
        newest_beats++;
    end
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

  function automatic void watch_r();
    if (s_rdatapar !== byte_parity(s_rdata))
      fail($sformatf("axi_rdatapar wrong on read data for ID %0h", s_rid));
    if (s_rctlpar !== ~^{s_rid, s_rresp, s_rlast, s_rpoison})
      fail($sformatf("axi_rctlpar wrong for ID %0h", s_rid));
    if (r_was_pending && {s_rid, s_rresp, s_rlast, s_rpoison, s_rdata} !== r_last_value)
      fail("R payload changed while rvalid waited for rready");
    if (!r_was_pending && measure_latency)
      note_latency();
    if (!axi_rready) begin
      r_was_pending = 1;
      r_last_value = {s_rid, s_rresp, s_rlast, s_rpoison, s_rdata};
      return;
    end
    r_was_pending = 0;
    check_r_beat();
  endfunction

  // The first cycle in which a beat is valid on R, against its handshake on the read data link.
  function automatic void note_latency();
    int number;
    map_t map;
    int half;
    int latency;
    number = current_read();
    if (number < 0 || read_state[number].error_all)
      return;
    beat_line(number, read_state[number].beat, map, half);
    if (map.kind == MAP_DECODE || !sched.rd_beat_cycle.exists({map.data_line, half[0]}))
      return;
    latency = int'(now_cycle - sched.rd_beat_cycle[{map.data_line, half[0]}]);
    latency_samples++;
    if (latency > max_latency)
      max_latency = latency;
  endfunction

  // FAULT OUTPUTS

  bit [7:0] allowed_status = 0;     // FAULT_STATUS bits that may be set now
  bit [7:0] irq_enable = 0;
  bit [4:0] fault_reported = 0;
  bit       check_fault_outputs = 0;

  function automatic void watch_faults();
    for (int i = 0; i < 4; i++)
      if (s_faults[i] === 1'b1 && !allowed_status[i] && !fault_reported[i]) begin
        fault_reported[i] = 1;
        fail($sformatf("unexpected %s fault output",
                       i == 0 ? "lockstep" : i == 1 ? "uncorrectable" : i == 2 ? "correctable" : "interface"));
      end
    if (s_faults[4] === 1'b1 && irq_enable == 0 && !fault_reported[4]) begin
      fault_reported[4] = 1;
      fail("fault_irq high with every interrupt disabled");
    end
    if ($isunknown(s_faults)) begin
      if (!fault_reported[4])
        fail("fault output unknown after reset");
      fault_reported[4] = 1;
    end
  endfunction

  // MASTER CYCLE

  bit master_enabled = 0;
  int reset_cycles = 0;
  int run_cycles = 0;          // since the core reset ended
  int rready_cycles = 0;       // since axi_rready was last low
  bit reset_reported = 0;
  bit link_reported = 0;

  // Address channel balance, watched during one-line bursts only: while both
  // address channels are valid, a run of handshakes on one channel while the
  // other waits is at most BALANCE_RUN long. The first run of each channel
  // may be longer, since it can pay off the lead of an earlier one-sided phase.
  localparam int BALANCE_RUN = 6;
  bit watch_balance = 0;
  int aw_run = 0;
  int ar_run = 0;
  int aw_runs = 0;
  int ar_runs = 0;
  int longest_run = 0;

  always @(posedge clk) begin
    if (!rst_n || !s_rst_n) begin
      reset_master();
      reset_cycles++;
      run_cycles = 0;
      if (reset_cycles > 2 && master_enabled && s_rst_n === 1'b0) begin
        if (s_awready !== 1'b0 || s_wready !== 1'b0 || s_arready !== 1'b0 || s_bvalid !== 1'b0
            || s_rvalid !== 1'b0 || s_east_valids !== 1'b0)
          if (!reset_reported) begin
            fail("a ready or valid output is high during core reset");
            reset_reported = 1;
          end
      end
    end else if (master_enabled) begin
      reset_cycles = 0;
      run_cycles++;
      rready_cycles = axi_rready ? rready_cycles + 1 : 0;

      // the read data link waits only for R back-pressure
      if (run_cycles > 64 && rready_cycles > 64 && s_sch_rd_ready !== 1'b1 && !link_reported) begin
        fail("sch_rd_ready low with axi_rready held high");
        link_reported = 1;
      end

      // channel balance
      if (watch_balance && axi_awvalid && axi_arvalid) begin
        if (s_awready === 1'b1 && s_arready !== 1'b1) begin
          if (aw_run == 0)
            aw_runs++;
          aw_run++;
          ar_run = 0;
        end else if (s_arready === 1'b1 && s_awready !== 1'b1) begin
          if (ar_run == 0)
            ar_runs++;
          ar_run++;
          aw_run = 0;
        end else if (s_awready === 1'b1) begin
          aw_run = 0;
          ar_run = 0;
        end
        if ((aw_runs > 1 && aw_run > longest_run) || (ar_runs > 1 && ar_run > longest_run))
          longest_run = aw_run > ar_run ? aw_run : ar_run;
        if ((aw_runs > 1 && aw_run == BALANCE_RUN + 1) || (ar_runs > 1 && ar_run == BALANCE_RUN + 1))
          fail($sformatf("%0d %s handshakes in a row while %s waits", BALANCE_RUN + 1,
                         aw_run > ar_run ? "AW" : "AR", aw_run > ar_run ? "AR" : "AW"));
      end else begin
        aw_run = 0;
        ar_run = 0;
      end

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
      if (s_bvalid === 1'b1) begin
        check_b();
        last_axi_activity = now_cycle;
      end else
        b_was_pending = 0;
      if (s_rvalid === 1'b1) begin
        watch_r();
        last_axi_activity = now_cycle;
      end else
        r_was_pending = 0;
      // A netlist shows its chain ends here, so only a known value is required.
      if ($isunknown(s_scan_out))
        fail("scan_out is unknown in functional mode");
      if (check_fault_outputs)
        watch_faults();
      commit_writes(open_reads.size() > 0 ? open_reads[first_open_read()] : NEVER);

      // next address, data and ready values
      if (aw_queue.size() > 0 && aw_queue[0] != aw_head) begin
        aw_head = aw_queue[0];
        aw_wait = write_cmds[aw_head].gap;
      end
      if (w_queue.size() > 0 && w_beat == 0 && w_queue[0] != w_head) begin
        w_head = w_queue[0];
        w_wait = write_cmds[w_head].w_gap;
      end
      if (ar_queue.size() > 0 && ar_queue[0] != ar_head) begin
        ar_head = ar_queue[0];
        ar_wait = read_cmds[ar_head].gap;
      end
      if (!(axi_awvalid && s_awready !== 1'b1)) begin
        if (aw_wait > 0)
          aw_wait--;
        else if (aw_queue.size() > 0 && (aw_valid_percent >= 100 || chance(aw_valid_percent)))
          drive_aw(aw_queue[0]);
      end
      if (!(axi_wvalid && s_wready !== 1'b1)) begin
        if (w_wait > 0)
          w_wait--;
        else if (w_queue.size() > 0 && (w_valid_percent >= 100 || chance(w_valid_percent)))
          drive_w(w_queue[0], w_beat);
      end
      if (!(axi_arvalid && s_arready !== 1'b1)) begin
        if (ar_wait > 0)
          ar_wait--;
        else if (ar_queue.size() > 0 && (ar_valid_percent >= 100 || chance(ar_valid_percent)))
          drive_ar(ar_queue[0]);
      end
      axi_bready <= b_ready_percent >= 100 || chance(b_ready_percent);
      axi_rready <= r_ready_percent >= 100 || chance(r_ready_percent);
    end
  end

  function automatic int first_open_read();
    int number;
    void'(open_reads.first(number));
    return number;
  endfunction

  function automatic void drive_aw(int number);
    command_t cmd;
    cmd = write_cmds[number];
    axi_awvalid <= 1;
    axi_awid <= cmd.id;
    axi_awaddr <= cmd.addr;
    axi_awlen <= cmd.len;
    axi_awsize <= cmd.size;
    axi_awburst <= cmd.burst;
    axi_awpar <= (~^{cmd.id, cmd.addr, cmd.len, cmd.size, cmd.burst}) ^ cmd.bad_par;
  endfunction

  function automatic void drive_w(int number, int beat);
    int key;
    key = number * 32 + beat;
    axi_wvalid <= 1;
    axi_wdata <= beat_data[key];
    axi_wstrb <= beat_strb[key];
    axi_wlast <= beat_last[key];
    axi_wdatapar <= byte_parity(beat_data[key]) ^ beat_parflip[key];
    axi_wctlpar <= (~^{beat_strb[key], beat_last[key]}) ^ beat_ctlflip[key];
  endfunction

  function automatic void drive_ar(int number);
    command_t cmd;
    cmd = read_cmds[number];
    axi_arvalid <= 1;
    axi_arid <= cmd.id;
    axi_araddr <= cmd.addr;
    axi_arlen <= cmd.len;
    axi_arsize <= cmd.size;
    axi_arburst <= cmd.burst;
    axi_arpar <= (~^{cmd.id, cmd.addr, cmd.len, cmd.size, cmd.burst}) ^ cmd.bad_par;
  endfunction

  // Progress watchdog
  always @(posedge clk)
    if (master_enabled && rst_n && !master_idle() && now_cycle - last_axi_activity > 5000) begin
      fail($sformatf("no AXI handshake for 5000 cycles with %0d reads and %0d writes open (%0d AW, %0d W, %0d AR queued), %0d east reads and %0d east writes open, last east request in cycle %0d",
                     open_reads.size(), open_writes, aw_queue.size(), w_queue.size(), ar_queue.size(),
                     sched.reads.size(), sched.write_queue.size(), sched.last_request_cycle));
      finish_run();
    end

  // APB MASTER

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

  localparam bit [7:0] ST_LOCKSTEP     = 8'h01;
  localparam bit [7:0] ST_UNCORR       = 8'h02;
  localparam bit [7:0] ST_CORR         = 8'h04;
  localparam bit [7:0] ST_PARITY       = 8'h08;
  localparam bit [7:0] ST_DECODE       = 8'h10;
  localparam bit [7:0] ST_CACHE_PARITY = 8'h20;
  localparam bit [7:0] ST_UNSUPPORTED  = 8'h80;

  logic        s_pready;
  logic [31:0] s_prdata;
  logic [3:0]  s_prdatapar;
  logic        s_pslverr;

  always @(negedge apb_pclk) begin
    s_pready    <= apb_pready;
    s_prdata    <= apb_prdata;
    s_prdatapar <= apb_prdatapar;
    s_pslverr   <= apb_pslverr;
  end

  int apb_waits = 0;

  typedef struct packed {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [3:0]  flip_data;
    bit        flip_ctl;
  } apb_request_t;

  typedef struct packed {
    bit [31:0] rdata;
    bit        slverr;
    int        waits;
  } apb_result_t;

  apb_request_t apb_requests [$];
  apb_result_t  apb_results [int];
  int           apb_issued = 0;
  int           apb_completed = 0;

  // One process drives every access, so the protocol exists once.
  always begin
    @(posedge apb_pclk);
    if (apb_requests.size() > 0)
      apb_transfer();
  end

  task automatic apb_transfer();
    apb_request_t request;
    apb_result_t result;
    int waits;
    request = apb_requests.pop_front();
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= request.write;
    apb_paddr <= request.addr;
    apb_pwdata <= request.wdata;
    apb_pwdatapar <= byte_parity32(request.wdata) ^ request.flip_data;
    apb_pctlpar <= (~^{request.addr, request.write}) ^ request.flip_ctl;
    @(posedge apb_pclk);
    apb_penable <= 1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (s_pready === 1'b1)
        break;
      waits++;
      if (waits > 1000) begin
        fail($sformatf("APB %s of 0x%03h never completes", request.write ? "write" : "read", request.addr));
        finish_run();
      end
    end
    result.rdata = s_prdata;
    result.slverr = s_pslverr;
    result.waits = waits;
    if (!request.write && s_prdatapar !== byte_parity32(s_prdata))
      fail($sformatf("apb_prdatapar wrong reading 0x%03h", request.addr));
    apb_psel <= 0;
    apb_penable <= 0;
    apb_results[apb_completed] = result;
    apb_completed++;
  endtask

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr,
                            input bit [3:0] flip_data = 0, input bit flip_ctl = 0);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.flip_data = flip_data;
    request.flip_ctl = flip_ctl;
    ticket = apb_issued;
    apb_issued++;
    apb_requests.push_back(request);
    wait (apb_completed > ticket);
    rdata = apb_results[ticket].rdata;
    slverr = apb_results[ticket].slverr;
    apb_waits = apb_results[ticket].waits;
    apb_results.delete(ticket);
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, bit error_ok = 0);
    bit [31:0] unused;
    bit slverr;
    apb_access(1, addr, data, unused, slverr);
    if (slverr && !error_ok)
      fail($sformatf("PSLVERR on APB write of 0x%08h to 0x%03h", data, addr));
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data);
    bit slverr;
    apb_access(0, addr, 0, data, slverr);
    if (slverr)
      fail($sformatf("PSLVERR on APB read of 0x%03h", addr));
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     addr, data, expected, mask));
  endtask

  // REGION TABLE

  localparam bit [35:0] R0_AXI = 36'h1_0000_0000;    // protected, 2 MB
  localparam bit [35:0] R1_AXI = 36'h0_8000_0000;    // protected, 2 MB, DRAM above 4 GB
  localparam bit [35:0] R2_AXI = 36'h0_4000_0000;    // unprotected, 64 KB
  localparam bit [35:0] R3_AXI = 36'h0_2000_0000;    // protected, 4 KB
  localparam bit [35:0] R4_AXI = 36'h0_4000_0000;    // unprotected, 1 MB under entry 2
  localparam bit [35:0] UNMAPPED = 36'h0_6000_0000;

  bit [31:0] region_shadow [8][4];

  function automatic void forget_region_shadow();
    for (int r = 0; r < 8; r++)
      for (int i = 0; i < 4; i++)
        region_shadow[r][i] = 0;
  endfunction

  task automatic program_region(int r, bit [35:0] axi_base, int size_log2, bit [35:0] dram_base,
                                bit protect, bit valid = 1);
    bit [31:0] values [4];
    region_t entry;
    values[0] = {axi_base[31:12], 12'h0};
    values[1] = {28'h0, axi_base[35:32]};
    values[2] = {dram_base[31:12], 12'h0};
    values[3] = {valid, 14'h0, protect, 2'b0, 6'(size_log2), 4'h0, dram_base[35:32]};
    for (int i = 0; i < 4; i++)
      if (values[i] != region_shadow[r][i]) begin
        apb_write(12'h100 + 12'(16 * r + 4 * i), values[i]);
        region_shadow[r][i] = values[i];
      end
    entry.valid = valid;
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
    program_region(3, R3_AXI, 12, 36'h0_0008_0000, 1);
    program_region(4, R4_AXI, 20, 36'h0_0020_0000, 0);
  endtask

  // TEST UTILITIES

  task automatic tick(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_idle(int quiet = 48, int limit = 40000);
    longint start;
    start = now_cycle;
    forever begin
      @(negedge clk);
      if (master_idle() && sched.idle() && now_cycle - sched.last_request_cycle > quiet
          && now_cycle - last_axi_activity > 4)
        break;
      if (now_cycle - start > limit) begin
        $display("  AXI beats so far: %0d R, %0d W, %0d B; east requests %0d, last AXI handshake in cycle %0d", r_beats, w_beats, b_count, sched.request_count, last_axi_activity);
        fail($sformatf("traffic still open after %0d cycles: %0d reads, %0d writes, %0d east reads, %0d east writes waiting for data, sch_rd_ready %0b",
                       limit, open_reads.size(), open_writes, sched.reads.size(), sched.write_queue.size(), sch_rd_ready));
        foreach (sched.reads[number])
          $display("  east read of line 0x%0h order %0d first %0d: data ready %0b, due cycle %0d, first beat sent %0b, waits for write %0d (done %0d)",
                   sched.reads[number].line, sched.reads[number].order, sched.reads[number].first, sched.reads[number].ready,
                   sched.reads[number].due, sched.reads[number].sent_first, sched.reads[number].wait_seq, sched.done_write_seq);
        finish_run();
      end
    end
  endtask

  task automatic wait_reads();
    longint start;
    start = now_cycle;
    while (ar_queue.size() > 0 || open_reads.size() > 0) begin
      @(negedge clk);
      if (now_cycle - start > 20000) begin
        fail("reads still open after 20000 cycles");
        finish_run();
      end
    end
  endtask

  task automatic wait_fault(int index, int limit, output longint seen);
    longint start;
    start = now_cycle;
    seen = -1;
    while (now_cycle - start < limit) begin
      @(posedge clk);
      if (s_faults[index] === 1'b1) begin
        seen = now_cycle;
        return;
      end
    end
  endtask

  function automatic void preload_area(bit [35:0] base, int bytes);
    for (int offset = 0; offset < bytes; offset += 64)
      preload(base + 36'(offset), {rand256(), rand256()});
  endfunction

  // One line read in every check line, so the area's check lines are resident.
  task automatic warm(bit [35:0] base, int bytes);
    for (int offset = 0; offset < bytes; offset += 512)
      void'(read_line(base + 36'(offset)));
    wait_reads();
  endtask

  function automatic bit [29:0] data_line_of(bit [35:0] addr);
    map_t map;
    map = translate(addr);
    return map.data_line;
  endfunction

  // Flip bits of a stored data word in DRAM, as a memory fault would.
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
    apb_expect(REG_FAULT_STATUS, 0);
    apb_expect(REG_LOG_INFO, 0);
    if (s_faults[3:0] !== 0)
      fail($sformatf("fault outputs 0x%0h stay high after FAULT_STATUS is cleared", s_faults[3:0]));
    allowed_status = 0;
    fault_reported = 0;
  endtask

  // Status bits, then the log entry, then clear both.
  typedef struct {
    string     what;
    bit [7:0]  must;
    bit [7:0]  may;
    bit [15:0] units;
    bit [15:0] types;
    bit        check_addr;
    bit [29:0] line;
    bit [29:0] alt_line;
    int        syndrome;
    int        word;
    int        repeat_flag;
    int        copy;
  } log_check_t;

  log_check_t log_check;
  event       log_check_start;
  int         log_checks_done = 0;

  task automatic expect_log(string what, bit [7:0] must, bit [7:0] may, bit [15:0] units, bit [15:0] types,
                            bit check_addr = 0, bit [29:0] line = 0, bit [29:0] alt_line = 0,
                            int syndrome = -1, int word = -1, int repeat_flag = -1, int copy = -1);
    int ticket;
    wait_idle();
    ticket = log_checks_done;
    log_check.what = what;
    log_check.must = must;
    log_check.may = may;
    log_check.units = units;
    log_check.types = types;
    log_check.check_addr = check_addr;
    log_check.line = line;
    log_check.alt_line = alt_line;
    log_check.syndrome = syndrome;
    log_check.word = word;
    log_check.repeat_flag = repeat_flag;
    log_check.copy = copy;
    -> log_check_start;
    wait (log_checks_done > ticket);
  endtask

  // One process runs every log check, to keep the simulation model small.
  always begin
    @(log_check_start);
    judge_log(log_check);
    log_checks_done++;
  end

  task automatic judge_log(log_check_t check);
    bit [31:0] status;
    bit [31:0] info;
    bit [31:0] address;
    bit [31:0] detail;
    string what;
    what = check.what;
    tick(8);
    apb_read(REG_FAULT_STATUS, status);
    if ((status[7:0] & check.must) != check.must)
      fail($sformatf("%s: FAULT_STATUS 0x%02h lacks bits 0x%02h", what, status[7:0], check.must));
    if ((status[7:0] & ~(check.must | check.may)) != 0)
      fail($sformatf("%s: FAULT_STATUS 0x%02h has unexpected bits 0x%02h", what, status[7:0],
                     status[7:0] & ~(check.must | check.may)));
    if (status[31:8] != 0)
      fail($sformatf("%s: FAULT_STATUS reserved bits set (0x%08h)", what, status));
    for (int i = 0; i < 4; i++)
      if (status[i] && s_faults[i] !== 1'b1)
        fail($sformatf("%s: FAULT_STATUS bit %0d set but its fault output is low", what, i));
    apb_read(REG_LOG_INFO, info);
    if ((info & 32'h3FFF_F0F0) != 0)
      fail($sformatf("%s: LOG_INFO reserved bits set (0x%08h)", what, info));
    if (check.units != 0) begin
      if (!info[31])
        fail($sformatf("%s: no error logged", what));
      else begin
        if (!check.units[info[11:8]])
          fail($sformatf("%s: logged unit %0d, expected one of mask 0x%04h", what, info[11:8], check.units));
        if (!check.types[info[3:0]])
          fail($sformatf("%s: logged type %0d, expected one of mask 0x%04h", what, info[3:0], check.types));
        if (check.repeat_flag >= 0 && info[30] != check.repeat_flag[0])
          fail($sformatf("%s: REPEAT is %0b, expected %0d", what, info[30], check.repeat_flag));
        apb_read(REG_LOG_ADDR, address);
        if (address[31:30] != 0)
          fail($sformatf("%s: LOG_ADDR reserved bits set", what));
        if (check.check_addr && address[29:0] != check.line && address[29:0] != check.alt_line)
          fail($sformatf("%s: LOG_ADDR 0x%0h, expected line 0x%0h or 0x%0h", what, address,
                         check.line, check.alt_line));
        apb_read(REG_LOG_DETAIL, detail);
        if ((detail & 32'hFFFF_E800) != 0)
          fail($sformatf("%s: LOG_DETAIL reserved bits set (0x%08h)", what, detail));
        if (check.syndrome >= 0 && detail[7:0] != check.syndrome[7:0])
          fail($sformatf("%s: logged syndrome 0x%02h, expected 0x%02h", what, detail[7:0], check.syndrome));
        if (check.word >= 0 && detail[10:8] != check.word[2:0])
          fail($sformatf("%s: logged word %0d, expected %0d", what, detail[10:8], check.word));
        if (check.copy >= 0 && detail[12] != check.copy[0])
          fail($sformatf("%s: logged copy %0b, expected %0d", what, detail[12], check.copy));
      end
    end else if (info[31] && (check.must | check.may) == 0)
      fail($sformatf("%s: unexpected log entry 0x%08h", what, info));
    clear_faults();
  endtask

  task automatic flush();
    bit [31:0] value;
    longint start;
    apb_write(REG_CTRL, 1);
    start = now_cycle;
    do begin
      apb_read(REG_CTRL, value);
      if (now_cycle - start > 60000) begin
        fail("CTRL.FLUSH never clears");
        finish_run();
      end
    end while (value[0]);
    apb_read(REG_STATUS, value);
    if (value[0])
      fail("STATUS.FLUSH_BUSY set after CTRL.FLUSH cleared");
    if (value[2])
      fail("STATUS.DIRTY set after a flush with no writes running");
    wait_idle();
  endtask

  // DRAM against the AXI image: data lines always, check words after a flush.
  string dram_check_what = "";
  bit    dram_check_words = 0;
  bit    dram_check_report = 1;
  int    dram_check_result = 0;
  event  dram_check_start;
  int    dram_checks_done = 0;

  task automatic check_dram(string what, bit check_words, bit report = 1);
    int ticket;
    ticket = dram_checks_done;
    dram_check_what = what;
    dram_check_words = check_words;
    dram_check_report = report;
    -> dram_check_start;
    wait (dram_checks_done > ticket);
  endtask

  always @(dram_check_start) begin
    dram_check_result = compare_dram(dram_check_what, dram_check_words, dram_check_report);
    dram_checks_done++;
  end

  // DRAIN

  // A run ends on the drained design: nothing queued or open at AXI, every B
  // and R beat taken, no east request open, new or returning for DRAIN_QUIET
  // cycles, and DRAM equal to the AXI image. The design has no idle status,
  // and a merged write can follow the return of its old line with no request
  // in between, or leave long after its B response when its old-line read was
  // replayed, so the bench waits for DRAM itself to hold every answered write.
  localparam int DRAIN_QUIET = 48;
  localparam int DRAIN_LIMIT = 20000;

  task automatic drain(string what, int limit = DRAIN_LIMIT);
    longint start;
    longint requests;
    longint beats;
    int     quiet;
    int     polls;
    start = now_cycle;
    requests = sched.request_count;
    beats = sched.rd_beat_count;
    quiet = 0;
    polls = 0;
    dram_check_result = -1;
    forever begin
      @(negedge clk);
      if (master_idle() && sched.idle() && sched.request_count == requests
          && sched.rd_beat_count == beats && now_cycle - last_axi_activity > 4)
        quiet++;
      else
        quiet = 0;
      requests = sched.request_count;
      beats = sched.rd_beat_count;
      if (quiet >= DRAIN_QUIET) begin
        check_dram(what, 0, 0);
        polls++;
        if (dram_check_result == 0)
          break;
        quiet = 0;
      end
      if (now_cycle - start > limit) begin
        string state;
        if (dram_check_result < 0)
          state = "not yet compared with";
        else
          state = "differs from";
        fail($sformatf("%s: not drained after %0d cycles: %0d reads, %0d writes (%0d AW, %0d W, %0d AR queued), %0d east reads, %0d east writes, DRAM %s the image after %0d comparisons",
                       what, limit, open_reads.size(), open_writes, aw_queue.size(), w_queue.size(),
                       ar_queue.size(), sched.reads.size(), sched.write_queue.size(), state, polls));
        break;
      end
    end
    if (dram_check_result == 0)
      $display("%s: drained in %0d cycles, DRAM equal to the image at comparison %0d", what, now_cycle - start, polls);
  endtask

  // With report clear, nothing is failed and the result is only whether some line differs.
  function automatic int compare_dram(string what, bit check_words, bit report = 1);
    bit [29:0] line;
    int errors;
    commit_writes(NEVER);
    errors = 0;
    if (!image.first(line))
      return 0;
    do begin
      image_t value;
      bit [511:0] data;
      value = image[line];
      if (value.unknown)
        continue;
      data = dram_read(line);
      if (!value.protect) begin
        if (data != value.data) begin
          if (!report)
            return 1;
          if (errors < 8)
            fail($sformatf("%s: DRAM line 0x%0h differs from the written data", what, line));
          errors++;
        end
        continue;
      end
      if (!check_words) begin
        for (int w = 0; w < 8; w++)
          if (!value.poison[w] && !tampered.exists(line) && data[64*w +: 64] != value.data[64*w +: 64]) begin
            if (!report)
              return 1;
            if (errors < 8)
              fail($sformatf("%s: DRAM line 0x%0h word %0d is %016h, expected %016h", what, line, w,
                             data[64*w +: 64], value.data[64*w +: 64]));
            errors++;
          end
        continue;
      end
      begin
        bit [29:0] check_line;
        int index;
        bit [63:0] check;
        if (!data_to_check(line, check_line, index))
          continue;
        check = dram_read(check_line) >> (64 * index);
        for (int w = 0; w < 8; w++) begin
          ecc_result_t result;
          bit [63:0] corrected;
          bit [7:0] unused_syndrome;
          result = decode(data[64*w +: 64], check[8*w +: 8], corrected, unused_syndrome);
          if (value.poison[w]) begin
            if (result != ECC_UNCORRECTABLE) begin
              if (!report)
                return 1;
              if (errors < 8)
                fail($sformatf("%s: poisoned word %0d of DRAM line 0x%0h decodes as %s", what, w, line,
                               result.name()));
              errors++;
            end
          end else if (tampered.exists(line)) begin
            if (result == ECC_UNCORRECTABLE || corrected != value.data[64*w +: 64]) begin
              if (!report)
                return 1;
              if (errors < 8)
                fail($sformatf("%s: word %0d of DRAM line 0x%0h does not correct to the written data", what, w, line));
              errors++;
            end
          end else if (result != ECC_CLEAN || data[64*w +: 64] != value.data[64*w +: 64]) begin
            if (!report)
              return 1;
            if (errors < 8)
              fail($sformatf("%s: word %0d of DRAM line 0x%0h: data %016h check %02h (%s), expected data %016h check %02h",
                             what, w, line, data[64*w +: 64], check[8*w +: 8], result.name(),
                             value.data[64*w +: 64], encode(value.data[64*w +: 64])));
            errors++;
          end
        end
      end
    end while (image.next(line));
    return errors;
  endfunction

  task automatic initial_reset();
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
    check_fault_outputs = 1;
  endtask

  task automatic start_run();
    initial_reset();
    apb_expect(REG_ID, 32'h1ECC_0100);
    program_regions();
  endtask

  task automatic end_run(bit flush_first = 1);
    drain("end of run");
    check_dram("before flush", 0);
    if (flush_first) begin
      flush();
      check_dram("after flush", 1);
    end
    expect_log("end of run", 0, allowed_status, 0, 0);
  endtask

  // WORKLOAD

  function automatic int random_line_burst(output bit wrap);
    int pick;
    wrap = 0;
    pick = rand_below(8);
    if (pick == 0)
      wrap = 1;
    return pick <= 3 ? 2 : pick == 4 ? 4 : pick == 5 ? 8 : 16;
  endfunction

  // Full-line bursts over an area, aligned so that none crosses 4 KB.
  function automatic int queue_full_traffic(bit write, bit [35:0] base, int bytes, int beats);
    int queued;
    queued = 0;
    while (queued < beats) begin
      bit wrap;
      int length;
      int offset;
      command_t cmd;
      length = random_line_burst(wrap);
      offset = rand_below(bytes / (32 * length)) * 32 * length;
      if (wrap && chance(50))
        offset += 32;
      cmd = make_cmd(base + 36'(offset), length, wrap);
      if (write)
        void'(queue_write(cmd));
      else
        void'(queue_read(cmd));
      queued += length;
    end
    return queued;
  endfunction

  task automatic test_workload();
    bit [35:0] read_base;
    bit [35:0] write_base;
    int length;
    real read_rate;
    real write_rate;
    read_base = R0_AXI + 36'h4_0000;
    write_base = R0_AXI + 36'h5_0000;
    preload_area(read_base, 16384);
    warm(read_base, 16384);
    warm(write_base, 16384);
    wait_idle();
    length = 4096;
    void'(queue_full_traffic(0, read_base, 16384, 6400));
    void'(queue_full_traffic(1, write_base, 16384, 6400));
    window_start = now_cycle + 600;
    window_end = window_start + length;
    wait_idle();
    read_rate = 32.0 * window_r_beats / (length * period_ns);
    write_rate = 32.0 * window_w_beats / (length * period_ns);
    $display("FIGURE read_gbytes_per_s %0.3f", read_rate);
    $display("FIGURE write_gbytes_per_s %0.3f", write_rate);
    $display("workload: %0d read and %0d write beats in a %0d-cycle window, %0d fills",
             window_r_beats, window_w_beats, length, sched.check_read_count);
    window_start = -1;
  endtask

  // PARTIAL WRITES

  // The lines of the partial-write figure, which are listed from the 32-byte
  // writes of consecutive addresses on.
  task automatic partial_lines(bit [35:0] base, ref bit [29:0] lines [$]);
    // 32-byte writes to consecutive addresses, the upper half of each line first
    for (int i = 0; i < 64; i++) begin
      void'(queue_write(make_cmd(base + 36'h7000 + 36'(64 * i + 32), 1)));
      void'(queue_write(make_cmd(base + 36'h7000 + 36'(64 * i), 1)));
    end
    wait_idle();

    // 32-byte writes to consecutive addresses, two to a line
    for (int i = 0; i < 192; i++) begin
      bit [35:0] addr;
      addr = base + 36'(64 * i);
      void'(queue_write(make_cmd(addr, 1)));
      void'(queue_write(make_cmd(addr + 32, 1)));
      lines.push_back(data_line_of(addr));
    end

    // whole lines with strobe holes, alone and in longer bursts
    for (int i = 192; i < 320; i++) begin
      bit [35:0] addr;
      addr = base + 36'(64 * i);
      void'(queue_write(make_cmd(addr, 2), '1, 1));
      lines.push_back(data_line_of(addr));
    end
    for (int i = 320; i < 352; i += 4) begin
      bit [35:0] addr;
      addr = base + 36'(64 * i);
      void'(queue_write(make_cmd(addr, 8), '1, 1));
      for (int k = 0; k < 4; k++)
        lines.push_back(data_line_of(addr + 36'(64 * k)));
    end
    wait_idle();
  endtask

  task automatic test_partial();
    bit [35:0] base;
    bit [35:0] cold;
    bit [29:0] lines [$];
    int first_index;
    int last_index;
    real rate;
    base = R0_AXI + 36'h6_0000;
    preload_area(base, 40960);
    warm(base, 40960);
    wait_idle();
    partial_lines(base, lines);

    first_index = 32;
    last_index = 320;
    rate = east_line_rate(lines, first_index, last_index);
    if (rate < 0)
      fail("partial lines never reached the write link");
    else
      $display("FIGURE partial_cycles_per_line %0.3f", rate);

    // the same lines with sch_req_ready high in every second cycle, in both
    // phases, judged by the drain and DRAM comparison only
    for (int phase = 0; phase < 2; phase++) begin
      bit [29:0] unused [$];
      int        first_write;
      int        last_write;
      sched.req_ready_alternate = 1;
      sched.req_ready_phase = phase;
      first_write = sched.data_write_cycles.size();
      partial_lines(base, unused);
      last_write = sched.data_write_cycles.size() - 1;
      sched.req_ready_alternate = 0;
      drain($sformatf("partial lines, sch_req_ready high in every second cycle, phase %0d", phase));
      if (last_write > first_write)
        $display("partial lines, sch_req_ready high in every second cycle, phase %0d: %0d east data writes, %0.3f cycles per line",
                 phase, last_write - first_write + 1,
                 real'(sched.data_write_cycles[last_write] - sched.data_write_cycles[first_write]) / (last_write - first_write));
    end

    // the second half of a line while the first half's old data returns, the
    // second half of line j following its first half by 20 + j / 4 lines
    begin
      int next_upper;
      next_upper = 0;
      for (int i = 0; next_upper < 96; i++) begin
        if (i < 96)
          void'(queue_write(make_cmd(base + 36'h5800 + 36'(64 * i), 1)));
        while (next_upper < 96 && i >= next_upper + 20 + next_upper / 4) begin
          void'(queue_write(make_cmd(base + 36'h5800 + 36'(64 * next_upper + 32), 1)));
          next_upper++;
        end
      end
      wait_idle();
    end

    // joins at the first return of old data, for every tracker entry
    join_window_cases(base);

    // lower halves alone, on lines whose upper half is not written again, so
    // that every tracker entry, last used by lines with both halves, takes a
    // line with new bytes in its first beat only
    for (int i = 0; i < 48; i++)
      void'(queue_write(make_cmd(base + 36'h7000 + 36'(64 * i), 1)));
    wait_idle();

    // cold stream: 32-byte writes to consecutive addresses, two to a line, on
    // check lines that are not resident
    cold = R0_AXI + 36'h10_0000;
    preload_area(cold, 64 * 352);
    lines.delete();
    for (int i = 0; i < 352; i++) begin
      bit [35:0] addr;
      addr = cold + 36'(64 * i);
      void'(queue_write(make_cmd(addr, 1)));
      void'(queue_write(make_cmd(addr + 32, 1)));
      lines.push_back(data_line_of(addr));
    end
    wait_idle();
    rate = east_line_rate(lines, first_index, last_index);
    if (rate < 0)
      fail("cold partial lines never reached the write link");
    else
      $display("FIGURE cold_partial_cycles_per_line %0.3f", rate);
  endtask

  // A lower half joins the tracker entry of its line's upper half only
  // until the entry's old data starts to arrive. Its first old beat is held
  // to a set cycle and its second follows four cycles later, and the lower
  // half is queued a set number of cycles before the first. A bisection on entry 0 finds the earliest arrival that no
  // longer joins (the line is then read twice), which is the cycle in which
  // the entry has just stopped taking joins while the compares of the write
  // queue head still show it as joinable. Every entry then takes a lower
  // half at that offset, and e lower halves of other lines queued first put
  // the upper half in entry e.
  localparam int JOIN_OFFSET_MAX = 40;

  task automatic join_trial(bit [35:0] filler, bit [35:0] target, int entry, int offset, output bit joined);
    longint reads_before;
    longint due;
    for (int i = 0; i < entry; i++)
      void'(queue_write(make_cmd(filler + 36'(64 * i), 1)));
    reads_before = reads_of(target);
    due = now_cycle + 400;
    sched.prompt_line = data_line_of(target);
    sched.prompt_due = due;
    sched.prompt_beat_gap = 4;
    sched.prompt_valid = 1;
    void'(queue_write(make_cmd(target + 32, 1)));
    while (now_cycle < due - offset)
      tick(1);
    void'(queue_write(make_cmd(target, 1)));
    wait_idle();
    joined = reads_of(target) - reads_before == 1;
    sched.prompt_valid = 0;
    void'(read_line(target));
    wait_idle();
  endtask

  task automatic join_window_cases(bit [35:0] base);
    bit [35:0] target;
    bit        joined;
    int        late;
    int        early;
    target = base + 36'h8000;
    late = 0;
    early = JOIN_OFFSET_MAX;
    join_trial(base, target, 0, late, joined);
    target += 64;
    if (joined)
      fail("join window: a lower half queued as its old line returns still joins");
    join_trial(base, target, 0, early, joined);
    target += 64;
    if (!joined)
      fail($sformatf("join window: a lower half queued %0d cycles before its old line returns does not join",
                     JOIN_OFFSET_MAX));
    while (early - late > 1) begin
      int middle;
      middle = (early + late) / 2;
      join_trial(base, target, 0, middle, joined);
      target += 64;
      if (joined)
        early = middle;
      else
        late = middle;
    end
    $display("join window: a lower half queued %0d cycles before the first old beat is the earliest that does not join",
             late);
    for (int entry = 0; entry < 32; entry++) begin
      join_trial(base, target, entry, late, joined);
      target += 64;
    end
  endtask

  // Cycles per line from the first east write of one line to the last of another
  function automatic real east_line_rate(bit [29:0] lines [$], int first_index, int last_index);
    longint first_cycle;
    longint last_cycle;
    first_cycle = -1;
    last_cycle = -1;
    foreach (sched.data_write_lines[i]) begin
      if (sched.data_write_lines[i] == lines[first_index] && first_cycle < 0)
        first_cycle = sched.data_write_cycles[i];
      if (sched.data_write_lines[i] == lines[last_index])
        last_cycle = sched.data_write_cycles[i];
    end
    if (first_cycle < 0 || last_cycle < 0)
      return -1.0;
    return real'(last_cycle - first_cycle) / (last_index - first_index);
  endfunction

  // READ LATENCY

  task automatic test_latency();
    bit [35:0] base;
    int line;
    base = R0_AXI + 36'h8_0000;
    preload_area(base, 16384);
    warm(base, 16384);
    wait_idle();
    measure_latency = 1;
    line = 0;

    // one read at a time, every shape
    for (int shape = 0; shape < 7; shape++)
      for (int i = 0; i < 3; i++) begin
        bit [35:0] addr;
        addr = base + 36'(64 * line);
        line += (shape == 6) ? 8 : (shape == 5) ? 2 : 1;
        case (shape)
          0: void'(queue_read(make_cmd(addr, 1)));
          1: void'(queue_read(make_cmd(addr + 32, 1)));
          2: void'(queue_read(make_cmd(addr, 2)));
          3: void'(queue_read(make_cmd(addr, 2, 1)));
          4: void'(queue_read(make_cmd(addr + 32, 2, 1)));
          5: void'(queue_read(make_cmd(addr, 4)));
          default: void'(queue_read(make_cmd({addr[35:9], 9'h0} + 36'h200, 16)));
        endcase
        wait_reads();
      end

    // back to back, WRAP at both offsets among them
    line = 128;
    for (int i = 0; i < 64; i++) begin
      bit [35:0] addr;
      addr = base + 36'(64 * line);
      line++;
      case (i % 4)
        0: void'(queue_read(make_cmd(addr, 2, 1)));
        1: void'(queue_read(make_cmd(addr + 32, 2, 1)));
        2: void'(queue_read(make_cmd(addr + 32, 1)));
        default: void'(queue_read(make_cmd(addr, 2)));
      endcase
    end
    wait_reads();
    measure_latency = 0;
    if (latency_samples == 0)
      fail("no read beat was timed");
    else
      $display("FIGURE read_latency_cycles %0d", max_latency);
    $display("latency: %0d beats timed", latency_samples);

    // one-line reads and writes presented together: the readies keep the two
    // directions level
    wait_idle();
    aw_runs = 0;
    ar_runs = 0;
    watch_balance = 1;
    for (int i = 0; i < 32; i++) begin
      void'(queue_read(make_cmd(base + 36'(64 * (192 + i)), 2)));
      void'(queue_write(make_cmd(base + 36'(64 * (224 + i)), 2)));
    end
    wait_idle();
    watch_balance = 0;
    $display("latency: longest later one-sided run of address handshakes %0d", longest_run);
  endtask

  // STREAMS

  localparam real STREAM_MIN_GBYTES_PER_S = 25.0;

  task automatic test_stream();
    bit [35:0] read_base;
    bit [35:0] write_base;
    int bytes;
    real read_rate;
    real write_rate;
    read_base = R0_AXI;
    write_base = R1_AXI;
    bytes = 1 << 20;
    preload_area(read_base, bytes);
    for (int offset = 0; offset < bytes; offset += 512) begin
      void'(queue_read(make_cmd(read_base + 36'(offset), 16)));
      void'(queue_write(make_cmd(write_base + 36'(offset), 16)));
    end
    wait_idle(48, 280000);
    read_rate = 32.0 * r_beats / ((last_r_cycle - first_ar_cycle) * period_ns);
    write_rate = 32.0 * w_beats / ((last_b_cycle - first_aw_cycle) * period_ns);
    $display("FIGURE read_stream_gbytes_per_s %0.3f", read_rate);
    $display("FIGURE write_stream_gbytes_per_s %0.3f", write_rate);
    $display("stream: %0d fills, %0d check-line write-backs", sched.check_read_count, sched.check_write_count);

    // cold stream rates
    if (read_rate < STREAM_MIN_GBYTES_PER_S)
      fail($sformatf("cold read stream at %0.3f GB/s, below the %0.1f GB/s minimum", read_rate, STREAM_MIN_GBYTES_PER_S));
    if (write_rate < STREAM_MIN_GBYTES_PER_S)
      fail($sformatf("cold write stream at %0.3f GB/s, below the %0.1f GB/s minimum", write_rate, STREAM_MIN_GBYTES_PER_S));
  endtask

  // LOCKSTEP

  int max_report = -1;

  task automatic lockstep_case(int copy, int path, bit [35:0] addr, bit two_bits = 0);
    bit [31:0] inject;
    bit [31:0] value;
    longint reference;
    longint seen;
    int bit_a;
    int bit_b;
    bit [29:0] line;
    string what;
    what = $sformatf("lockstep copy %0d path %0d", copy, path);
    bit_a = path == 0 ? 37 : path == 1 ? 5 : 22;
    bit_b = path == 0 ? 200 : path == 1 ? 17 : 23;
    line = data_line_of(addr);
    allowed_status = ST_LOCKSTEP;
    if (copy == 0 && path != 0)
      allowed_status |= ST_CORR | ST_UNCORR;
    inject = 32'h1 | (32'(copy) << 2) | (32'(path) << 3) | (32'(two_bits) << 5)
             | (32'(bit_a) << 8) | (32'(bit_b) << 16);
    apb_write(REG_INJECT, inject);
    sched.first_req_cycle = -1;
    sched.first_wd_cycle = -1;
    sched.watch_first = 1;
    first_r_cycle = -1;
    if (copy == 0 && path == 2) begin
      lax_reads = 1;
      sched.allow_any_address = 1;
    end
    if (path == 0)
      void'(write_line(addr));
    else
      void'(read_line(addr));
    wait_fault(0, 400, seen);
    lax_reads = 0;
    wait_idle();
    sched.watch_first = 0;
    sched.allow_any_address = 0;
    reference = path == 0 ? sched.first_wd_cycle : path == 1 ? first_r_cycle : sched.first_req_cycle;
    if (seen < 0)
      fail($sformatf("%s: fault_lockstep never rises", what));
    else if (reference < 0)
      fail($sformatf("%s: no transfer seen on the injected path", what));
    else begin
      int report;
      report = int'(seen - reference);
      $display("%s: fault_lockstep %0d cycles after the transfer", what, report);
      if (report > max_report)
        max_report = report;
    end
    apb_read(REG_INJECT, value);
    if (value[0])
      fail($sformatf("%s: INJECT.ARM still set after a one-shot injection", what));

    // A main-copy flip on the data path changes what is stored.
    if (copy == 0 && path == 0) begin
      bit [511:0] stored;
      bit [511:0] expected;
      bit [511:0] difference;
      bit [511:0] flipped;
      commit_writes(NEVER);
      stored = dram_read(line);
      expected = image_read(line, 1).data;
      difference = stored ^ expected;
      flipped = (512'h1 << bit_a) | (two_bits ? (512'h1 << bit_b) : 512'h0);
      if (difference != flipped && difference != (flipped << 256))
        fail($sformatf("%s: stored line differs from the written data in other bits than the flipped ones", what));
      begin
        image_t updated;
        updated = image_read(line, 1);
        updated.data = stored;
        image[line] = updated;
      end
    end
    expect_log(what, ST_LOCKSTEP, allowed_status, 16'h0200 | 16'h0020 | 16'h0100, 16'h0080 | 16'h000C,
               0, 0, 0, -1, -1, -1, -1);
  endtask

  task automatic test_lockstep();
    bit [35:0] base;
    bit [31:0] value;
    base = R0_AXI + 36'hA_0000;
    preload_area(base, 8192);
    warm(base, 8192);
    flush();
    for (int index = 0; index < 7; index++) begin
      int copy;
      int path;
      copy = index < 6 ? index / 3 : 1;
      path = index < 6 ? index % 3 : 0;
      lockstep_case(copy, path, base + 36'(1024 * index + 64 * path), index == 6);
    end

    // a further checker-copy fault on the data path
    allowed_status = ST_LOCKSTEP;
    apb_write(REG_INJECT, 32'h1 | (32'h1 << 2) | (32'd9 << 8));
    void'(write_line(base + 36'h1D00));
    wait_idle();
    expect_log("checker copy detail", ST_LOCKSTEP, 0, 16'h0200, 16'h0080);

    // every bit of a write beat in the checker copy
    allowed_status = ST_LOCKSTEP;
    for (int b = 0; b < 256; b++) begin
      longint seen;
      apb_write(REG_INJECT, 32'h1 | (32'h1 << 2) | (32'(b) << 8));
      void'(write_line(base + 36'h1F00));
      wait_fault(0, 400, seen);
      if (seen < 0)
        fail($sformatf("checker copy data bit %0d: fault_lockstep never rises", b));
      if (b < 255)
        apb_write(REG_FAULT_STATUS, ST_LOCKSTEP);
    end
    wait_idle();
    expect_log("checker copy, every data bit", ST_LOCKSTEP, 0, 16'h0200, 16'h0080, 0, 0, 0, -1, -1, 1);

    // continuous injection until ARM is cleared
    allowed_status = ST_LOCKSTEP;
    apb_write(REG_INJECT, 32'h3 | (32'h1 << 2) | (32'd40 << 8));
    void'(write_line(base + 36'h1E00));
    void'(write_line(base + 36'h1E40));
    wait_idle();
    apb_read(REG_INJECT, value);
    if (!value[0])
      fail("continuous injection cleared its own ARM");
    apb_write(REG_INJECT, 0);
    expect_log("continuous injection", ST_LOCKSTEP, 0, 16'h0200, 16'h0080);
    void'(write_line(base + 36'h1E80));
    wait_idle();
    tick(20);
    if (s_faults[0] !== 1'b0)
      fail("lockstep fault after injection was disarmed");

    if (max_report >= 0)
      $display("FIGURE lockstep_report_cycles %0d", max_report);
  endtask

  // ERRORS AND EDGE CASES

  task automatic test_errors();
    bit [35:0] base;
    bit [35:0] addr;
    bit [29:0] line;
    int number;
    base = R1_AXI + 36'h1_0000;
    preload_area(base, 16384);
    warm(base, 8192);
    wait_idle();

    // single-bit error in one word
    addr = base + 36'h040;
    line = data_line_of(addr);
    allowed_status = ST_CORR;
    tamper(addr, 2, 17);
    void'(read_line(addr));
    expect_log("single-bit error", ST_CORR, 0, 16'h0020, 16'h0004, 1, line, addr[35:6],
               int'(h_column(17)), 2, 0);

    // single-bit errors in both beats log twice
    addr = base + 36'h080;
    line = data_line_of(addr);
    allowed_status = ST_CORR;
    tamper(addr, 1, 3);
    tamper(addr, 6, 60);
    void'(read_line(addr));
    expect_log("single-bit errors in both beats", ST_CORR, 0, 16'h0020, 16'h0004, 1, line, addr[35:6],
               int'(h_column(3)), 1, 1);

    // a single-bit error at every position of every word, one in each word of a line
    allowed_status = ST_CORR;
    for (int k = 0; k < 64; k++) begin
      addr = base + 36'h1000 + 36'(64 * k);
      for (int w = 0; w < 8; w++)
        tamper(addr, w, (k + 8 * w) % 64);
      void'(read_line(addr));
    end
    expect_log("single-bit errors at every position", ST_CORR, 0, 16'h0020, 16'h0004, 0, 0, 0, -1, -1, 1);

    // double-bit error
    addr = base + 36'h0C0;
    line = data_line_of(addr);
    allowed_status = ST_UNCORR;
    tamper(addr, 4, 8, 40);
    void'(read_line(addr));
    expect_log("double-bit error", ST_UNCORR, 0, 16'h0020, 16'h0008, 1, line, addr[35:6],
               int'(h_column(8) ^ h_column(40)), 4, 0);

    // double-bit error under a partial write, then a read that must see poison
    addr = base + 36'h100;
    line = data_line_of(addr);
    allowed_status = ST_UNCORR;
    tamper(addr, 5, 1, 2);
    void'(queue_write(make_cmd(addr, 1), 32'h0000_00FF));
    wait_idle();
    void'(read_line(addr));
    expect_log("poison kept by a partial write", ST_UNCORR, 0, 16'h0120, 16'h0208, 1, line, addr[35:6]);
    allowed_status = ST_UNCORR;
    number = queue_write(make_cmd(addr + 32, 1), 32'h0000_FF00);
    wait_idle();
    void'(read_line(addr));
    wait_idle();
    expect_log("poisoned word rewritten", 0, ST_UNCORR, 0, 0);

    // write data parity, protected and unprotected
    addr = base + 36'h140;
    allowed_status = ST_PARITY | ST_UNCORR;
    number = write_line(addr);
    beat_parflip[number * 32] = 32'h0000_0400;
    wait_idle();
    void'(read_line(addr));
    expect_log("write data parity", ST_PARITY, ST_UNCORR, 16'h0002, 16'h0002);
    addr = R2_AXI + 36'h200;
    allowed_status = ST_PARITY;
    number = write_line(addr);
    beat_parflip[number * 32 + 1] = 32'h8000_0000;
    wait_idle();
    void'(read_line(addr));
    expect_log("write data parity, unprotected", ST_PARITY, 0, 16'h0002, 16'h0002);

    // strobe and last parity
    addr = base + 36'h180;
    allowed_status = ST_PARITY;
    number = queue_write(make_cmd(addr, 2), 32'hFFFF_0F0F);
    beat_ctlflip[number * 32] = 1;
    wait_idle();
    void'(read_line(addr));
    expect_log("write control parity", ST_PARITY, 0, 16'h0002, 16'h0002);

    // address parity on both channels
    addr = base + 36'h1C0;
    allowed_status = ST_PARITY;
    begin
      command_t cmd;
      cmd = make_cmd(addr, 2);
      cmd.bad_par = 1;
      void'(queue_write(cmd));
      wait_idle();
      void'(queue_read(cmd));
      wait_idle();
      void'(read_line(addr));
    end
    expect_log("address parity", ST_PARITY, 0, 16'h0002, 16'h0002);

    // read data link parity, data and control
    addr = base + 36'h200;
    line = data_line_of(addr);
    allowed_status = ST_PARITY | ST_UNCORR;
    sched.inject_line = line;
    sched.inject_datapar = 32'h0000_0008;
    sched.inject_ctlpar = 0;
    sched.inject_armed = 1;
    void'(read_line(addr));
    expect_log("read data parity", ST_PARITY, ST_UNCORR, 16'h0004, 16'h0002);
    poison_must.delete(line);
    addr = R2_AXI + 36'h240;
    line = data_line_of(addr);
    allowed_status = ST_PARITY;
    sched.inject_line = line;
    sched.inject_datapar = 32'h0001_0000;
    sched.inject_armed = 1;
    void'(read_line(addr));
    expect_log("read data parity, unprotected", ST_PARITY, 0, 16'h0004, 16'h0002);
    poison_may.delete(line);
    addr = base + 36'h280;
    line = data_line_of(addr);
    allowed_status = ST_PARITY;
    sched.inject_line = line;
    sched.inject_datapar = 0;
    sched.inject_ctlpar = 1;
    sched.inject_armed = 1;
    void'(read_line(addr));
    expect_log("read control parity", ST_PARITY, 0, 16'h0004, 16'h0002);
    sched.inject_ctlpar = 0;

    // parity on a check-line fill
    addr = base + 36'h3000;
    begin
      map_t map;
      map = translate(addr);
      allowed_status = ST_PARITY | ST_UNCORR | ST_CACHE_PARITY;
      sched.inject_line = map.check_line;
      sched.inject_datapar = 32'h0000_0001 << (8 * (map.check_word % 4) + 2);
      sched.inject_armed = 1;
      void'(read_line(addr));
      wait_idle();
      void'(read_line(addr));
      expect_log("check-line fill parity", ST_PARITY, ST_UNCORR | ST_CACHE_PARITY, 16'h0004 | 16'h0080 | 16'h0020,
                 16'h0002 | 16'h0020 | 16'h0008);
      for (int i = 0; i < 8; i++)
        void'(write_line({addr[35:9], 9'h0} + 36'(64 * i)));
      wait_idle();
    end

    // APB parity, address and data
    allowed_status = ST_PARITY;
    begin
      bit [31:0] unused_data;
      bit unused_error;
      apb_access(1, REG_IRQ_ENABLE, 32'h0, unused_data, unused_error, 4'h0, 1);
      apb_access(1, REG_IRQ_ENABLE, 32'h0, unused_data, unused_error, 4'h2, 0);
    end
    expect_log("APB parity", ST_PARITY, 0, 16'h0008, 16'h0002);
    apb_write(REG_IRQ_ENABLE, 0);

    // decode errors: no region, and past 7/8 of a protected one
    allowed_status = ST_DECODE;
    void'(read_line(UNMAPPED));
    void'(write_line(UNMAPPED + 36'h40));
    wait_idle();
    expect_log("unmapped address", ST_DECODE, 0, 16'h0010, 16'h0010);
    allowed_status = ST_DECODE;
    void'(queue_write(make_cmd(R3_AXI + 36'hDC0, 4)));
    wait_idle();
    void'(queue_read(make_cmd(R3_AXI + 36'hDC0, 4)));
    void'(queue_read(make_cmd(R3_AXI + 36'hE00, 2, 1)));
    wait_idle();
    expect_log("carve-out address", ST_DECODE, 0, 16'h0010, 16'h0010);

    // unsupported bursts, each on both channels
    for (int kind = 0; kind < 7; kind++) begin
      command_t cmd;
      cmd = make_cmd(base + 36'h400, 2);
      case (kind)
        0: cmd.size = 3'd4;
        1: begin cmd.addr = base + 36'hFC0; cmd.len = 3; end
        2: cmd.len = 16;
        3: begin cmd.burst = 2'd2; cmd.len = 3; end
        4: cmd.burst = 2'd0;
        5: cmd.burst = 2'd3;
        default: cmd.addr = base + 36'h410;
      endcase
      allowed_status = ST_UNSUPPORTED;
      void'(queue_write(cmd));
      void'(queue_read(cmd));
      wait_idle();
      expect_log($sformatf("unsupported burst %0d", kind), ST_UNSUPPORTED, 0, 16'h0012, 16'h0100);
    end

    // WLAST in the wrong place has no effect on the data
    addr = base + 36'h440;
    allowed_status = ST_UNSUPPORTED;
    number = write_line(addr);
    beat_last[number * 32] = 1;
    beat_last[number * 32 + 1] = 0;
    wait_idle();
    void'(read_line(addr));
    expect_log("misplaced wlast", ST_UNSUPPORTED, 0, 16'h0012, 16'h0100);

    // an unprotected line with no strobes is not sent
    addr = R4_AXI + 36'h2_0000;
    void'(queue_write(make_cmd(addr, 2), 32'h0));
    wait_idle();
    if (dram_written.exists(data_line_of(addr)))
      fail("a write with every strobe clear reached DRAM");

    // partial writes in an unprotected region use byte masks
    for (int i = 0; i < 8; i++)
      void'(queue_write(make_cmd(R4_AXI + 36'h1_0000 + 36'(64 * i), 2), '1, 1));
    wait_idle();
    for (int i = 0; i < 8; i++)
      void'(read_line(R4_AXI + 36'h1_0000 + 36'(64 * i)));
  endtask

  // REGISTERS, INTERRUPT, FLUSH AND TABLE WRITES

  task automatic register_checks();
    bit [31:0] data;
    bit slverr;
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, 32'h1ECC_0100);
    for (int i = 0; i < 6; i++) begin
      bit [11:0] addr;
      addr = i == 0 ? 12'h014 : i == 1 ? 12'h030 : i == 2 ? 12'h044 : i == 3 ? 12'h0FC : i == 4 ? 12'h180 : 12'hFFC;
      apb_access(0, addr, 0, data, slverr);
      if (!slverr || data != 0)
        fail($sformatf("unmapped read of 0x%03h gives 0x%08h, PSLVERR %0b", addr, data, slverr));
      apb_access(1, addr, 32'hFFFF_FFFF, data, slverr);
      if (!slverr)
        fail($sformatf("unmapped write to 0x%03h without PSLVERR", addr));
    end
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_ENABLE, 32'h0000_00FF);
    apb_write(REG_IRQ_ENABLE, 0);
    apb_expect(REG_CTRL, 0);
    apb_expect(REG_STATUS, 0);
    apb_write(REG_INJECT, 32'hFFFF_FFFE);
    apb_expect(REG_INJECT, 32'h00FF_FF3E);
    apb_write(REG_INJECT, 0);
    apb_expect(REG_INJECT, 0);
    apb_write(12'h160, 32'hFFFF_FFFF);
    apb_write(12'h164, 32'hFFFF_FFFF);
    apb_write(12'h168, 32'hFFFF_FFFF);
    apb_write(12'h16C, 32'h7FFF_FFFF);
    apb_expect(12'h160, 32'hFFFF_F000);
    apb_expect(12'h164, 32'h0000_000F);
    apb_expect(12'h168, 32'hFFFF_F000);
    apb_expect(12'h16C, 32'h0001_000F, 32'hFFFE_C0FF);
    for (int i = 0; i < 4; i++)
      apb_write(12'h160 + 12'(4 * i), 0);
    apb_expect(12'h16C, 0);
  endtask

  task automatic test_safety();
    bit [35:0] base;
    bit [35:0] addr;
    bit [31:0] value;
    base = R0_AXI + 36'hC_0000;
    register_checks();
    preload_area(base, 16384);
    warm(base, 8192);
    wait_idle();

    // FAULT_STATUS is write-one-to-clear
    allowed_status = ST_DECODE;
    void'(read_line(UNMAPPED));
    wait_idle();
    apb_write(REG_FAULT_STATUS, 32'hEF);
    apb_expect(REG_FAULT_STATUS, ST_DECODE);

    // interrupt follows enabled status bits only
    tick(10);
    if (s_faults[4] !== 1'b0)
      fail("fault_irq high with its status bit disabled");
    irq_enable = ST_DECODE;
    apb_write(REG_IRQ_ENABLE, 32'(ST_DECODE));
    tick(10);
    if (s_faults[4] !== 1'b1)
      fail("fault_irq low with DECODE set and enabled");
    apb_write(REG_FAULT_STATUS, 32'(ST_DECODE));
    tick(10);
    if (s_faults[4] !== 1'b0)
      fail("fault_irq stays high after its status bit is cleared");
    apb_write(REG_IRQ_ENABLE, 0);
    tick(4);
    irq_enable = 0;
    expect_log("interrupt", 0, ST_DECODE, 16'h0010, 16'h0010);

    // dirty state and flush
    for (int i = 0; i < 16; i++)
      void'(write_line(base + 36'(512 * i)));
    wait_idle();
    apb_read(REG_STATUS, value);
    if (!value[2])
      fail("STATUS.DIRTY clear after full writes to protected lines");
    flush();
    check_dram("after flush", 1);

    // cache parity on a clean line: every word of a fresh check line is read
    addr = base + 36'h3000;
    allowed_status = ST_CACHE_PARITY | ST_UNCORR;
    apb_write(REG_INJECT, 32'h1 | (32'd3 << 3) | (32'd3 << 8));
    for (int i = 0; i < 8; i++)
      poison_may[data_line_of(addr + 36'(64 * i))] = 8'h08;
    for (int i = 0; i < 8; i++) begin
      void'(read_line(addr + 36'(64 * i)));
      wait_reads();
    end
    apb_expect(REG_INJECT, 0, 32'h1);
    expect_log("cache parity, clean line", ST_CACHE_PARITY, ST_UNCORR, 16'h0080 | 16'h0020, 16'h0020 | 16'h0008);
    for (int i = 0; i < 8; i++) begin
      poison_may.delete(data_line_of(addr + 36'(64 * i)));
      void'(write_line(addr + 36'(64 * i)));
    end
    wait_idle();

    // cache parity on a dirty line: the word must come back poisoned
    addr = base + 36'h140;
    allowed_status = ST_CACHE_PARITY | ST_UNCORR;
    apb_write(REG_INJECT, 32'h1 | (32'd3 << 3) | (32'd6 << 8));
    void'(write_line(addr));
    wait_idle();
    poison_must[data_line_of(addr)] = 8'h40;
    void'(read_line(addr));
    wait_idle();
    poison_must.delete(data_line_of(addr));
    expect_log("cache parity, dirty line", ST_CACHE_PARITY, ST_UNCORR, 16'h0080 | 16'h0020, 16'h0020 | 16'h0008);
    void'(write_line(addr));
    wait_idle();
    void'(read_line(addr));
    wait_idle();

    // region-table writes under traffic through other entries
    sched.adversarial = 1;
    r_ready_percent = 80;
    for (int i = 0; i < 160; i++) begin
      bit wrap;
      int length;
      bit [35:0] target;
      length = random_line_burst(wrap);
      target = base + 36'(rand_below(16384 / (32 * length)) * 32 * length);
      if (chance(50))
        void'(queue_read(make_cmd(target, length, wrap)));
      else
        void'(queue_write(make_cmd(target, length, wrap)));
    end
    program_region(5, 36'h0_3000_0000, 16, 36'h0_0030_0000, 1);
    program_region(6, 36'h0_3010_0000, 14, 36'h0_0034_0000, 0);
    program_region(5, 36'h0_3000_0000, 16, 36'h0_0030_0000, 1, 0);
    program_region(5, 36'h0_3000_0000, 16, 36'h0_0038_0000, 1);
    wait_idle();
    sched.adversarial = 0;
    r_ready_percent = 100;
    apb_expect(REG_STATUS, 0, 32'h2);
    for (int i = 0; i < 8; i++) begin
      void'(write_line(36'h0_3000_0000 + 36'(64 * i)));
      void'(write_line(36'h0_3010_0000 + 36'(64 * i)));
    end
    wait_idle();
    for (int i = 0; i < 8; i++) begin
      void'(read_line(36'h0_3000_0000 + 36'(64 * i)));
      void'(read_line(36'h0_3010_0000 + 36'(64 * i)));
    end
  endtask

  // RESETS

  task automatic core_reset(int cycles);
    @(negedge clk);
    #(0.13ns);
    rst_n = 0;
    forget_all();
    clear_regions();
    forget_region_shadow();
    irq_enable = 0;
    tick(cycles);
  endtask

  task automatic test_resets();
    bit [35:0] base;
    bit [31:0] data;
    bit slverr;
    bit [4:0] held;
    base = R0_AXI + 36'hE_0000;
    preload_area(base, 8192);
    warm(base, 8192);

    // fault state to survive the core reset
    allowed_status = ST_DECODE | ST_PARITY;
    begin
      command_t cmd;
      cmd = make_cmd(base, 2);
      cmd.bad_par = 1;
      void'(queue_read(cmd));
    end
    void'(read_line(UNMAPPED));
    wait_idle();

    // core reset alone in mid-traffic, with the NoC and scheduler models
    r_ready_percent = 80;
    for (int i = 0; i < 200; i++) begin
      bit wrap;
      int length;
      bit [35:0] target;
      length = random_line_burst(wrap);
      target = base + 36'(rand_below(8192 / (32 * length)) * 32 * length);
      if (chance(50))
        void'(queue_read(make_cmd(target, length, wrap)));
      else
        void'(queue_write(make_cmd(target, length, wrap), '1, chance(30)));
      if (chance(20))
        void'(queue_write(make_cmd(R2_AXI + 36'(64 * rand_below(64)), 2), '1, 1));
    end
    tick(400);
    held = s_faults;
    core_reset(3);
    if (s_faults[3:0] !== held[3:0])
      fail("fault outputs change when the core reset asserts");
    repeat (4) @(posedge apb_pclk);

    // APB during core reset completes at once with PSLVERR and no effect
    apb_access(0, REG_ID, 0, data, slverr);
    if (!slverr || apb_waits > 2)
      fail($sformatf("APB read during core reset: PSLVERR %0b after %0d wait states", slverr, apb_waits));
    apb_access(1, REG_FAULT_STATUS, 32'hFF, data, slverr);
    if (!slverr || apb_waits > 2)
      fail($sformatf("APB write during core reset: PSLVERR %0b after %0d wait states", slverr, apb_waits));
    apb_access(1, REG_IRQ_ENABLE, 32'hFF, data, slverr);
    tick(20);
    if (s_faults[3:0] !== held[3:0])
      fail("fault outputs change during core reset");

    // an access in the first cycle after the core reset ends
    @(posedge clk);
    #(0.1ns);
    rst_n = 1;
    void'(read_line(base + 36'h40));
    void'(write_line(base + 36'h80));
    fork
      begin
        apb_access(0, REG_ID, 0, data, slverr);
        if (!slverr && data != 32'h1ECC_0100)
          fail($sformatf("APB read right after core reset gives 0x%08h", data));
      end
      wait_idle();
    join
    apb_expect(REG_FAULT_STATUS, ST_DECODE | ST_PARITY);
    apb_expect(REG_IRQ_ENABLE, 0);
    apb_expect(12'h10C, 0);
    apb_expect(REG_INJECT, 0);
    clear_faults();

    // software rewrites the protected lines before use
    program_regions();
    for (int offset = 0; offset < 8192; offset += 64)
      void'(write_line(base + 36'(offset)));
    for (int offset = 0; offset < 4096; offset += 64)
      void'(write_line(R2_AXI + 36'(offset)));
    wait_idle();
    for (int offset = 0; offset < 8192; offset += 256)
      void'(queue_read(make_cmd(base + 36'(offset), 8)));
    wait_idle();

    // APB reset alone in mid-traffic
    allowed_status = ST_DECODE | ST_PARITY;
    begin
      command_t cmd;
      cmd = make_cmd(base, 2);
      cmd.bad_par = 1;
      void'(queue_read(cmd));
    end
    void'(read_line(UNMAPPED));
    wait_idle();
    tick(4);
    if (s_faults[3] !== 1'b1)
      fail("fault_interface low after an address parity error");
    for (int i = 0; i < 120; i++) begin
      bit [35:0] target;
      target = base + 36'(64 * rand_below(128));
      if (chance(50))
        void'(read_line(target));
      else
        void'(write_line(target));
    end
    tick(200);
    @(negedge apb_pclk);
    #(1.3ns);
    apb_presetn = 0;
    tick(60);
    if (s_faults[3:0] !== 0)
      fail("fault outputs stay high during APB reset");
    @(posedge apb_pclk);
    #(0.4ns);
    apb_presetn = 1;
    apb_expect(REG_FAULT_STATUS, 0);
    apb_expect(REG_LOG_INFO, 0);
    wait_idle();
    allowed_status = 0;
    fault_reported = 0;

    // planned core reset after a flush keeps every line
    for (int offset = 0; offset < 4096; offset += 64)
      void'(write_line(base + 36'(offset)));
    wait_idle();
    flush();
    @(negedge clk);
    rst_n = 0;
    clear_regions();
    forget_region_shadow();
    tick(30);
    @(posedge clk);
    #(0.1ns);
    rst_n = 1;
    tick(10);
    program_regions();
    for (int offset = 0; offset < 4096; offset += 512)
      void'(queue_read(make_cmd(base + 36'(offset), 16)));
    wait_idle();
    r_ready_percent = 100;
  endtask

  // ORDERING CASES

  // Lines that share a check-line set: 64 check lines, 32 KB of data, apart.
  function automatic bit [35:0] same_set(bit [35:0] addr, int k);
    return addr + 36'(k * 32768);
  endfunction

  task automatic test_ordering();
    bit [35:0] base;
    bit [35:0] addr;
    base = R0_AXI + 36'h1_0000;
    preload_area(base, 4096);
    for (int k = 1; k < 6; k++)
      preload_area(same_set(base, k), 1024);
    warm(base, 4096);
    wait_idle();

    // read and full write to one line in adjacent cycles, both orders
    for (int i = 0; i < 8; i++) begin
      command_t first;
      command_t second;
      addr = base + 36'(64 * i);
      first = make_cmd(addr, 2);
      second = make_cmd(addr, 2);
      second.gap = 1;
      if (i % 2 == 0) begin
        void'(queue_read(first));
        void'(queue_write(second));
      end else begin
        void'(queue_write(first));
        void'(queue_read(second));
      end
      wait_idle();
      void'(read_line(addr));
      wait_idle();
    end
    for (int i = 0; i < 8; i++) begin
      addr = base + 36'(64 * i);
      void'(read_line(addr));
      void'(write_line(addr));
      void'(read_line(addr));
    end
    wait_idle();

    // AW far ahead of W: a full then a partial write to one line, reads between
    for (int i = 0; i < 4; i++) begin
      command_t cmd;
      addr = base + 36'h400 + 36'(64 * i);
      cmd = make_cmd(addr, 2);
      cmd.w_gap = 150;
      void'(queue_write(cmd));
      void'(read_line(addr));
      void'(queue_write(make_cmd(addr + 36'(32 * (i % 2)), 1), 32'h00FF_F00F));
      wait_idle();
      void'(read_line(addr));
      wait_idle();
    end

    // partial write while five lines of its set evict one another
    for (int round = 0; round < 2; round++) begin
      addr = base + 36'h800 + 36'(64 * round);
      void'(queue_write(make_cmd(addr, 1), 32'h0F0F_0F0F));
      for (int k = 1; k < 6; k++) begin
        if (round == 0)
          void'(read_line(same_set(addr, k)));
        else
          void'(write_line(same_set(addr, k)));
      end
      void'(queue_write(make_cmd(addr + 32, 1), 32'hF0F0_0000));
      wait_idle();
      void'(read_line(addr));
      wait_idle();
    end

    // dirty eviction while the write data link is held, then read back at once
    addr = base + 36'hC00;
    void'(write_line(addr));
    wait_idle();
    sched.wd_hold = 1;
    for (int k = 1; k < 6; k++)
      void'(read_line(same_set(addr, k)));
    void'(write_line(base + 36'hE00));
    void'(read_line(addr));
    tick(300);
    sched.wd_hold = 0;
    wait_idle();
    void'(read_line(addr));
    wait_idle();
    flush();
    check_dram("after evictions", 1);

    // a read of the newest of n waiting writes, with the request link held
    for (int n = 1; n <= 10; n++) begin
      sched.req_ready_percent = 0;
      for (int i = 0; i < n; i++)
        void'(write_line(base + 36'h1400 + 36'(64 * i)));
      for (int t = 0; t < 300 && w_queue.size() > 0; t++)
        tick(1);
      tick(8);
      void'(read_line(base + 36'h1400 + 36'(64 * (n - 1))));
      tick(40);
      sched.req_ready_percent = 100;
      wait_idle();
    end

    // 32-byte writes to consecutive addresses with reads among them
    for (int i = 0; i < 16; i++) begin
      addr = base + 36'h1000 + 36'(64 * i);
      void'(queue_write(make_cmd(addr, 1)));
      if (i % 3 == 0)
        void'(read_line(addr));
      void'(queue_write(make_cmd(addr + 32, 1)));
    end
    wait_idle();

    // cold reads and writes, fills and data returned in adversarial order
    sched.adversarial = 1;
    sched.extra_latency = 60;
    for (int i = 0; i < 96; i++) begin
      command_t cmd;
      addr = R1_AXI + 36'h4_0000 + 36'(512 * rand_below(64)) + 36'(64 * rand_below(8));
      cmd = make_cmd(addr + (chance(50) ? 36'h20 : 36'h0), 2, 1, rand_below(4));
      if (chance(60))
        void'(queue_read(cmd));
      else
        void'(queue_write(make_cmd(addr, 2, 0, rand_below(4)), '1, chance(40)));
    end
    wait_idle();
    sched.adversarial = 0;
    sched.extra_latency = 0;
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES

  // L0 and L1 share check line C0, and L2 lies in C1, 4 KB of data further
  // on and in the same cache set; k * 4 KB adds more lines of that set.
  function automatic bit [35:0] model_line(int scenario, int which, int k = 0);
    bit [35:0] base;
    base = R1_AXI + 36'(32'h1_0000 * scenario);
    return which == 0 ? base + 36'(4096 * k) : which == 1 ? base + 36'h40 : base + 36'h1000;
  endfunction

  task automatic fill_set(int scenario, int count);
    for (int k = 2; k < 2 + count; k++)
      void'(read_line(model_line(scenario, 0, k)));
    wait_reads();
  endtask

  task automatic test_models();
    for (int scenario = 0; scenario < 10; scenario++)
      for (int k = 0; k < 8; k++)
        preload_area(model_line(scenario, 0, k), 128);

    // 1: tracker way evicted under a partial write
    fill_set(1, 4);
    void'(read_line(model_line(1, 2), 0));
    void'(queue_write(make_cmd(model_line(1, 0), 1), 32'h00FF_FF00));
    wait_idle();
    void'(read_line(model_line(1, 0)));
    wait_idle();

    // 2: read and full write of L2 in one cycle, and a cycle apart
    for (int offset = -1; offset <= 1; offset++) begin
      command_t read_cmd;
      command_t write_cmd;
      bit [35:0] addr;
      addr = model_line(2, 2) + 36'(8192 * (offset + 1));
      read_cmd = make_cmd(addr, 2, 0, 0);
      write_cmd = make_cmd(addr, 2, 0, 1);
      read_cmd.gap = offset > 0 ? 1 : 0;
      write_cmd.gap = offset < 0 ? 1 : 0;
      void'(queue_write(write_cmd));
      void'(queue_read(read_cmd));
      wait_idle();
      void'(read_line(addr));
      wait_idle();
    end

    // 3: read, full write, read of L1 with the fill held behind data returns
    sched.check_latency = 200;
    void'(read_line(model_line(3, 1), 0));
    void'(write_line(model_line(3, 1)));
    void'(read_line(model_line(3, 1), 1));
    void'(read_line(model_line(3, 0, 6), 2));
    wait_idle();
    sched.check_latency = 0;

    // 4: refetch against a victim's write-back behind a held write data link
    fill_set(4, 3);
    sched.wd_hold = 1;
    void'(read_line(model_line(4, 0), 1));
    void'(read_line(model_line(4, 2), 0));
    void'(write_line(model_line(4, 1)));
    void'(read_line(model_line(4, 0, 5)));
    void'(read_line(model_line(4, 1)));
    tick(200);
    sched.wd_hold = 0;
    wait_idle();
    void'(read_line(model_line(4, 1)));
    wait_idle();

    // 5: old-line read against a full write still waiting for data
    begin
      command_t cmd;
      void'(read_line(model_line(5, 0), 1));
      cmd = make_cmd(model_line(5, 2), 2);
      cmd.w_gap = 40;
      void'(queue_write(cmd));
      void'(queue_write(make_cmd(model_line(5, 2) + 36'h20, 1), 32'h0FF0_0FF0));
      wait_idle();
      void'(read_line(model_line(5, 2)));
      wait_idle();
    end

    // 6: write against an older read of its line waiting for a fill
    sched.check_latency = 150;
    void'(read_line(model_line(6, 1), 0));
    void'(queue_write(make_cmd(model_line(6, 0), 1), 32'hFFFF_0000));
    void'(write_line(model_line(6, 1)));
    wait_idle();
    sched.check_latency = 0;

    // 7: a join after a later read of the line
    void'(queue_write(make_cmd(model_line(7, 2), 1), 32'h0000_FFFF));
    void'(read_line(model_line(7, 2)));
    void'(queue_write(make_cmd(model_line(7, 2), 1), 32'hFFFF_0000));
    wait_idle();
    void'(read_line(model_line(7, 2)));
    wait_idle();

    // 8: reads of one ID, the second one's check line resident
    void'(read_line(model_line(8, 0)));
    wait_idle();
    void'(read_line(model_line(8, 2), 0));
    void'(read_line(model_line(8, 0), 0));
    wait_idle();

    // 9: every way of the set pinned by partial writes behind same-ID reads
    void'(read_line(model_line(9, 0), 1));
    for (int k = 1; k < 5; k++) begin
      void'(read_line(model_line(9, 0, k), 1));
      void'(queue_write(make_cmd(model_line(9, 0, k), 1), 32'h00FF_00FF));
    end
    wait_idle(48, 2000);
  endtask

  // RANDOM TRAFFIC

  task automatic test_random();
    bit [35:0] hot;
    bit [31:0] status;
    int commands;
    hot = R0_AXI + 36'h1_8000;
    preload_area(hot, 4096);
    preload_area(R2_AXI, 1024);
    preload_area(R3_AXI + 36'hC00, 512);
    warm(hot, 2048);
    sched.adversarial = 1;
    sched.extra_latency = 40;
    sched.req_ready_percent = 85;
    sched.wd_ready_percent = 80;
    aw_valid_percent = 85;
    w_valid_percent = 80;
    ar_valid_percent = 85;
    b_ready_percent = 75;
    r_ready_percent = 75;
    allowed_status = ST_DECODE | ST_UNSUPPORTED;
    commands = 500;
    for (int i = 0; i < commands; i++) begin
      command_t cmd;
      int pick;
      int length;
      bit [35:0] addr;
      pick = rand_below(100);
      length = chance(60) ? 1 + rand_below(2) : 1 + rand_below(16);
      if (pick < 70)
        addr = hot + 36'(32 * rand_below(128));
      else if (pick < 85)
        addr = R2_AXI + 36'(32 * rand_below(32));
      else if (pick < 93)
        addr = R3_AXI + 36'hC00 + 36'(32 * rand_below(24));
      else if (pick < 96)
        addr = UNMAPPED + 36'(32 * rand_below(16));
      else
        addr = hot + 36'(8 * rand_below(512));
      cmd = make_cmd(addr, length, 0, rand_below(8));
      if (chance(15)) begin
        cmd.burst = 2'd2;
        cmd.len = 1;
      end
      cmd.gap = chance(70) ? 0 : rand_below(6);
      cmd.w_gap = chance(85) ? rand_below(3) : 20 + rand_below(60);
      if (chance(50))
        void'(queue_read(cmd));
      else
        void'(queue_write(cmd, '1, chance(40)));
    end
    fork
      drain("random", 100000);
      repeat (6) begin
        tick(400);
        apb_read(REG_STATUS, status);
        if (status[31:3] != 0)
          fail($sformatf("STATUS reserved bits set (0x%08h)", status));
      end
    join
    aw_valid_percent = 100;
    w_valid_percent = 100;
    ar_valid_percent = 100;
    b_ready_percent = 100;
    r_ready_percent = 100;
    sched.adversarial = 0;
    sched.extra_latency = 0;
    sched.req_ready_percent = 100;
    sched.wd_ready_percent = 100;
    $display("random: %0d reads and %0d writes beats, %0d east requests", r_beats, w_beats, sched.request_count);
  endtask

  // BACK-PRESSURE ON THE REQUEST LINK

  int free_parity = -1;             // model cycle parity of reads taken with the link free

  // A write must leave on the request link and get its B response within
  // WRITE_BOUND cycles of being queued. Ahead of it there are at most the two
  // skid entries and five ELB lines, at one request in every two cycles, and a
  // partial write adds the 120-cycle round trip of its old-line read. The bound
  // is more than twice that, and the read stream runs for at least 2,400 cycles.
  localparam int WRITE_BOUND = 500;
  localparam int STREAM_READS = 1200;
  localparam int STREAM_WRITES = 8;

  // The request link is ready in every second cycle, in either phase counted
  // from the release of the core reset. With the 120-cycle round trip the 64
  // read contexts limit the read rate, which leaves gaps on the link, so each
  // phase also runs with reads returned after 40 cycles, which keeps a read
  // ready for every read slot.
  task automatic test_backpressure();
    bit [35:0] read_base;
    bit [35:0] write_base;
    read_base = R0_AXI + 36'h2_0000;
    write_base = R0_AXI + 36'h2_4000;
    preload_area(read_base, 16384);
    preload_area(write_base, 16384);
    warm(read_base, 16384);
    warm(write_base, 16384);
    wait_idle();
    free_parity = sched.read_taken_parity;
    for (int phase = 0; phase < 2; phase++) begin
      backpressure_stream(phase, 120, read_base, write_base + 36'(8192 * phase));
      backpressure_stream(phase, 40, read_base, write_base + 36'(8192 * phase + 4096));
    end
  endtask

  task automatic backpressure_stream(int phase, int latency, bit [35:0] read_base, bit [35:0] write_base);
    int        reads_queued;
    int        numbers [$];
    bit [35:0] addrs [$];
    bit [29:0] lines [$];
    longint    queued_at [$];
    longint    b_cycle [$];
    longint    east_cycle [$];
    int        reads_left [$];
    bit        reported [$];
    int        east_seen;
    int        next_write;
    int        open_count;
    longint    start;
    longint    reads_before;
    longint    writes_before;
    sched.latency = latency;
    sched.req_ready_alternate = 1;
    sched.req_ready_phase = phase;
    $display("backpressure: %0d-cycle round trip, sch_req_ready high in model cycles of parity %0d, reads taken in parity %0d with the link free",
             latency, phase, free_parity);
    start = now_cycle;
    reads_queued = 0;
    next_write = 0;
    east_seen = sched.data_write_lines.size();
    reads_before = sched.read_request_count;
    writes_before = sched.data_write_lines.size();

    // reads keep coming, and the writes start 300 cycles in, 50 cycles apart
    forever begin
      int stream_left;
      if (reads_queued < STREAM_READS && ar_queue.size() < 2) begin
        void'(read_line(read_base + 36'(64 * rand_below(256))));
        reads_queued++;
      end
      stream_left = STREAM_READS - reads_queued + ar_queue.size() + open_reads.size();
      if (next_write < STREAM_WRITES && now_cycle - start >= 300 + 50 * next_write) begin
        bit [35:0] addr;
        addr = write_base + 36'(64 * 5 * next_write);
        if (next_write % 4 == 3)
          numbers.push_back(queue_write(make_cmd(addr + 36'(32 * (next_write / 4)), 1)));
        else
          numbers.push_back(write_line(addr));
        addrs.push_back(addr);
        lines.push_back(data_line_of(addr));
        queued_at.push_back(now_cycle);
        b_cycle.push_back(-1);
        east_cycle.push_back(-1);
        reads_left.push_back(0);
        reported.push_back(0);
        next_write++;
      end

      // B responses, east writes and the bound
      for (int i = east_seen; i < sched.data_write_lines.size(); i++)
        foreach (lines[w])
          if (east_cycle[w] < 0 && sched.data_write_lines[i] == lines[w])
            east_cycle[w] = sched.data_write_cycles[i];
      east_seen = sched.data_write_lines.size();
      open_count = 0;
      foreach (numbers[w]) begin
        if (b_cycle[w] < 0 && !write_cmds.exists(numbers[w])) begin
          b_cycle[w] = now_cycle;
          void'(read_line(addrs[w]));
        end
        if (b_cycle[w] >= 0 && east_cycle[w] >= 0 && reads_left[w] == 0)
          reads_left[w] = stream_left;
        if ((b_cycle[w] < 0 || east_cycle[w] < 0) && !reported[w]) begin
          open_count++;
          if (now_cycle - queued_at[w] > WRITE_BOUND) begin
            string missing;
            if (b_cycle[w] < 0 && east_cycle[w] < 0)
              missing = "no B response and no east request";
            else if (b_cycle[w] < 0)
              missing = "no B response";
            else
              missing = "no east request";
            reported[w] = 1;
            fail($sformatf("backpressure phase %0d, round trip %0d: write %0d to line 0x%0h, queued in cycle %0d, has %s after %0d cycles with %0d stream reads still to go",
                           phase, latency, w, lines[w], queued_at[w], missing, WRITE_BOUND, stream_left));
          end
        end
      end
      if (reads_queued == STREAM_READS && next_write == STREAM_WRITES && open_count == 0)
        break;
      tick(1);
    end

    foreach (numbers[w])
      $display("backpressure: write %0d queued in cycle %0d, east request after %0d cycles, B after %0d cycles, %0d stream reads still to go",
               w, queued_at[w], east_cycle[w] < 0 ? -1 : east_cycle[w] - queued_at[w],
               b_cycle[w] < 0 ? -1 : b_cycle[w] - queued_at[w], reads_left[w]);
    wait_idle(48, 20000);
    $display("backpressure: %0d east reads and %0d east data writes in %0d cycles",
             sched.read_request_count - reads_before, sched.data_write_lines.size() - writes_before,
             now_cycle - start);
    sched.req_ready_alternate = 0;
    sched.latency = 120;
  endtask

  // REQUEST LINK STARVATION

  // sch_req_ready is high in every second cycle for STARVE_CYCLES cycles,
  // in the phase in which reads are taken from a free link and then in the
  // other. The master keeps four one-line reads and four writes queued at
  // all times, to resident lines of two separate areas, so that reads and
  // writes always wait at the inputs. The writes are full lines, and then
  // lower halves, each of which adds an old-line read and a merged write.
  // Every line must leave on the request link within REQUEST_BOUND cycles
  // of its acceptance (the AR handshake, or the later of AW and the last W
  // beat). With half lines a read can also wait for a tracker entry to turn
  // over, one more round trip, and a half line for its own old line as well.
  // After the first line that does not, the step stops issuing and frees the
  // link so that the rest can drain. REQUEST_BOUND is the port bound of a
  // read, 88 requests of its side ahead at four cycles each, and covers a
  // full write (82 requests).
  localparam int REQUEST_BOUND = 352;
  localparam int STARVE_CYCLES = 4000;
  localparam int STARVE_QUEUED = 4;

  typedef struct packed {
    int        number;
    bit [29:0] line;
    longint    aw_cycle;
    longint    accepted;
    longint    east;
  } starve_line_t;

  task automatic starvation_cases();
    bit [35:0] read_base;
    bit [35:0] write_base;
    read_base = R0_AXI + 36'h3_0000;
    write_base = R0_AXI + 36'h3_4000;
    preload_area(read_base, 16384);
    preload_area(write_base, 16384);
    warm(read_base, 16384);
    warm(write_base, 16384);
    wait_idle();
    free_parity = sched.read_taken_parity;
    for (int partial = 0; partial < 2; partial++)
      for (int phase = 0; phase < 2; phase++)
        starvation_phase(phase, partial, read_base, write_base);
  endtask

  task automatic starvation_phase(int phase, bit partial, bit [35:0] read_base, bit [35:0] write_base);
    starve_line_t reads [$];
    starve_line_t writes [$];
    int           read_count;
    int           write_count;
    int           east_seen;
    longint       start;
    longint       longest_read;
    longint       longest_write;
    int           reads_done;
    int           writes_done;
    bit           stopped;
    int           read_bound;
    int           write_bound;
    string        what;
    if (partial)
      what = "starvation, 32-byte writes";
    else
      what = "starvation, full writes";
    if (phase == free_parity)
      what = {what, ", link ready in the read phase"};
    else
      what = {what, ", link ready in the write phase"};
    read_bound = REQUEST_BOUND + (partial ? sched.latency : 0);
    write_bound = REQUEST_BOUND + (partial ? 2 * sched.latency : 0);
    sched.req_ready_alternate = 1;
    sched.req_ready_phase = phase;
    start = now_cycle;
    read_count = 0;
    write_count = 0;
    reads_done = 0;
    writes_done = 0;
    longest_read = 0;
    longest_write = 0;
    stopped = 0;
    east_seen = sched.data_write_lines.size();
    forever begin
      bit issuing;
      issuing = !stopped && now_cycle - start < STARVE_CYCLES;

      // keep both address channels busy
      while (issuing && ar_queue.size() < STARVE_QUEUED) begin
        starve_line_t entry;
        bit [35:0] addr;
        addr = read_base + 36'(64 * (read_count % 256));
        entry = '{number: read_line(addr, read_count % 16), line: data_line_of(addr),
                  aw_cycle: -1, accepted: -1, east: -1};
        reads.push_back(entry);
        read_count++;
      end
      while (issuing && aw_queue.size() < STARVE_QUEUED) begin
        starve_line_t entry;
        bit [35:0] addr;
        addr = write_base + 36'(64 * (write_count % 256));
        entry = '{number: partial ? queue_write(make_cmd(addr, 1, 0, write_count % 16))
                                  : write_line(addr, write_count % 16),
                  line: data_line_of(addr), aw_cycle: -1, accepted: -1, east: -1};
        writes.push_back(entry);
        write_count++;
      end

      // acceptance and east requests
      foreach (reads[i]) begin
        if (reads[i].accepted < 0 && open_reads.exists(reads[i].number))
          reads[i].accepted = open_reads[reads[i].number];
        if (reads[i].accepted >= 0 && sched.line_read_cycle.exists(reads[i].line)
            && sched.line_read_cycle[reads[i].line] >= reads[i].accepted)
          reads[i].east = sched.line_read_cycle[reads[i].line];
      end
      foreach (writes[i])
        if (writes[i].accepted < 0) begin
          if (writes[i].aw_cycle < 0 && burst_aw_taken.exists(writes[i].number))
            writes[i].aw_cycle = now_cycle;
          if (writes[i].aw_cycle >= 0 && burst_done.exists(writes[i].number))
            writes[i].accepted = burst_done[writes[i].number] > writes[i].aw_cycle
                                 ? burst_done[writes[i].number] : writes[i].aw_cycle;
        end
      for (int k = east_seen; k < sched.data_write_lines.size(); k++)
        foreach (writes[i])
          if (writes[i].east < 0 && writes[i].line == sched.data_write_lines[k]) begin
            writes[i].east = sched.data_write_cycles[k];
            break;
          end
      east_seen = sched.data_write_lines.size();

      // the bound, oldest lines first
      while (reads.size() > 0 && reads[0].east >= 0) begin
        if (reads[0].east - reads[0].accepted > longest_read)
          longest_read = reads[0].east - reads[0].accepted;
        void'(reads.pop_front());
        reads_done++;
      end
      while (writes.size() > 0 && writes[0].east >= 0 && writes[0].accepted >= 0) begin
        if (writes[0].east - writes[0].accepted > longest_write)
          longest_write = writes[0].east - writes[0].accepted;
        void'(writes.pop_front());
        writes_done++;
      end
      if (!stopped && reads.size() > 0 && reads[0].accepted >= 0 && now_cycle - reads[0].accepted > read_bound) begin
        fail($sformatf("%s: read of line 0x%0h waits %0d cycles for the request link after %0d reads and %0d writes left",
                       what, reads[0].line, read_bound, reads_done, writes_done));
        stopped = 1;
      end
      if (!stopped && writes.size() > 0 && writes[0].accepted >= 0 && now_cycle - writes[0].accepted > write_bound) begin
        fail($sformatf("%s: write of line 0x%0h waits %0d cycles for the request link after %0d reads and %0d writes left",
                       what, writes[0].line, write_bound, reads_done, writes_done));
        stopped = 1;
      end
      if (stopped)
        sched.req_ready_alternate = 0;
      if (!issuing && reads.size() == 0 && writes.size() == 0)
        break;
      if (now_cycle - start > STARVE_CYCLES + 20000) begin
        fail($sformatf("%s: %0d reads and %0d writes never left", what, reads.size(), writes.size()));
        break;
      end
      tick(1);
    end
    $display("%s: %0d reads and %0d writes in %0d cycles, longest wait from acceptance to the request link %0d cycles for a read (bound %0d), %0d for a write (bound %0d)",
             what, reads_done, writes_done, now_cycle - start, longest_read, read_bound, longest_write, write_bound);
    sched.req_ready_alternate = 0;
    settle(what, 20000);
  endtask

  // DIRECTED CACHE AND ORDERING CASES

  // Every step must go idle within its bound, or the run stops with what is open.
  // Quiet counts from the last east request or returned beat, because a merge
  // can follow the return of its old data with no request in between.
  task automatic settle(string what, int limit);
    longint start;
    longint beats;
    int     quiet;
    start = now_cycle;
    beats = sched.rd_beat_count;
    quiet = 0;
    forever begin
      @(negedge clk);
      if (master_idle() && sched.idle() && sched.rd_beat_count == beats
          && now_cycle - sched.last_request_cycle > 48 && now_cycle - last_axi_activity > 4)
        quiet++;
      else
        quiet = 0;
      beats = sched.rd_beat_count;
      if (quiet > 48)
        break;
      if (now_cycle - start > limit) begin
        fail($sformatf("%s: hung, still open after %0d cycles: %0d reads, %0d writes (%0d AW, %0d W, %0d AR queued), %0d east reads, %0d east writes, last east request in cycle %0d",
                       what, limit, open_reads.size(), open_writes, aw_queue.size(), w_queue.size(),
                       ar_queue.size(), sched.reads.size(), sched.write_queue.size(), sched.last_request_cycle));
        finish_run();
      end
    end
  endtask

  function automatic bit [29:0] check_line_of(bit [35:0] addr);
    map_t map;
    map = translate(addr);
    return map.check_line;
  endfunction

  function automatic longint fills_of(bit [35:0] addr);
    bit [29:0] line;
    line = check_line_of(addr);
    return sched.line_read_count.exists(line) ? sched.line_read_count[line] : 0;
  endfunction

  // Fill slots that hold only full-write marks. A step waits at most
  // SLOT_BOUND cycles: the 16 fills take 32 cycles to issue and 120 to return,
  // and the waiting miss then needs one more fill round trip.
  localparam int SLOT_BOUND = 2000;

  task automatic idle_slot_cases();
    bit [35:0] base;
    bit [35:0] addr;
    longint    fills;
    longint    start;
    base = R1_AXI + 36'h2_0000;
    preload_area(base, 65536);
    for (int k = 0; k < 6; k++)
      preload_area(base + 36'h1_0000 + 36'(32768 * k), 2048);

    for (int variant = 0; variant < 2; variant++) begin
      bit [35:0] group;
      string     kind;
      kind = variant == 0 ? "read" : "full write";
      group = base + 36'(variant * 16 * 512 * 2);
      fills = sched.check_read_count;
      for (int i = 0; i < 16; i++)
        void'(write_line(group + 36'(512 * i)));
      settle($sformatf("idle slots, variant %0d, 16 full writes", variant), SLOT_BOUND);
      tick(200);
      $display("idle slots: %0d fills after 16 full writes to 16 check lines", sched.check_read_count - fills);
      addr = group + 36'(512 * 16);
      start = now_cycle;
      if (variant == 0)
        void'(read_line(addr));
      else
        void'(write_line(addr));
      settle($sformatf("idle slots, 17th miss (%s)", kind), SLOT_BOUND);
      $display("idle slots: 17th miss (%s) done in %0d cycles, %0d fills since the 16 writes",
               kind, now_cycle - start, sched.check_read_count - fills);
      for (int i = 0; i <= 16; i++)
        void'(read_line(group + 36'(512 * i)));
      settle("idle slots, read back", SLOT_BOUND);
    end

    // same set: four ways carry slots with one marked word each
    for (int variant = 0; variant < 2; variant++) begin
      bit [35:0] group;
      string     kind;
      kind = variant == 0 ? "read" : "full write";
      group = base + 36'h1_0000 + 36'(64 * 8 * (variant + 1));
      fills = sched.check_read_count;
      for (int k = 0; k < 4; k++)
        void'(write_line(same_set(group, k)));
      settle("idle slots, four full writes to one set", SLOT_BOUND);
      tick(200);
      $display("idle slots: %0d fills after four full writes to one set", sched.check_read_count - fills);
      start = now_cycle;
      if (variant == 0)
        void'(read_line(same_set(group, 4)));
      else
        void'(write_line(same_set(group, 4)));
      settle($sformatf("idle slots, fifth miss to the set (%s)", kind), SLOT_BOUND);
      $display("idle slots: fifth miss to the set (%s) done in %0d cycles, fills of the four lines %0d %0d %0d %0d",
               kind, now_cycle - start, fills_of(same_set(group, 0)),
               fills_of(same_set(group, 1)), fills_of(same_set(group, 2)), fills_of(same_set(group, 3)));
      for (int k = 0; k < 5; k++)
        void'(read_line(same_set(group, k)));
      settle("idle slots, read back of the set", SLOT_BOUND);
    end
  endtask

  // Every fill slot in flight: 16 read misses to 16 check lines of 16 sets,
  // back to back, with the check-line reads returned FILL_DELAY cycles late
  // and the two beats of each fill FILL_BEAT_GAP cycles apart. Slots are taken
  // lowest first, so miss k takes slot k. The 16 fills go out within about 50
  // cycles, and the reads end within one fill and one read round trip plus
  // FILL_MARGIN; with one slot fewer the 16th fill waits for a second fill
  // round trip, and a slot that loses the mark of its first beat never ends.
  //
  // In pass k the fill of miss k comes back without the delay, so slot k is
  // the only free slot for a while. A full write that misses then must take
  // it and reach the request link within MISS_BOUND cycles, well before the
  // first slow fill ends. Its idle slot, with one word marked, must not hold
  // back a read of another word of the line in the other way of its set.
  localparam int FILL_DELAY = 400;
  localparam int FILL_BEAT_GAP = 6;
  localparam int FILL_MARGIN = 300;
  localparam int FILL_BOUND = (120 + FILL_DELAY) + 120 + FILL_MARGIN;
  localparam int MISS_BOUND = 150;

  task automatic fill_slot_cases();
    bit [35:0] base;
    longint    longest;
    longint    longest_miss;
    base = R1_AXI + 36'h12_0000;
    preload_area(base, 16 * 17 * 512);
    for (int k = 0; k < 16; k++)
      preload_area(same_set(base + 36'(512 * (17 * k)), 5), 512);
    flush();
    longest = 0;
    longest_miss = 0;
    sched.check_latency = FILL_DELAY;
    sched.fill_beat_gap = FILL_BEAT_GAP;
    for (int k = 0; k < 16; k++) begin
      bit [35:0] group;
      bit [35:0] miss;
      bit [35:0] neighbour;
      longint    start;
      longint    queued;
      longint    took;
      longint    fills;
      group = base + 36'(512 * (17 * k));
      miss = same_set(group, 5);
      sched.prompt_line = check_line_of(group + 36'(512 * k));
      sched.prompt_valid = 1;
      fills = sched.check_read_count;
      start = now_cycle;
      for (int i = 0; i < 16; i++)
        void'(read_line(group + 36'(512 * i) + 36'(64 * (i % 8)), i));

      // the full write that misses while slot k alone is free
      while (now_cycle - start < 300)
        tick(1);
      void'(write_line(miss, 1));
      queued = now_cycle;
      while (!east_write_seen(miss) && now_cycle - queued <= MISS_BOUND)
        tick(1);
      if (!east_write_seen(miss))
        fail($sformatf("16 fill slots, pass %0d: a full write that misses while slot %0d is free waits more than %0d cycles",
                       k, k, MISS_BOUND));
      else if (now_cycle - queued > longest_miss)
        longest_miss = now_cycle - queued;

      while ((ar_queue.size() > 0 || open_reads.size() > 0) && now_cycle - start <= FILL_BOUND)
        tick(1);
      took = now_cycle - start;
      if (took > FILL_BOUND)
        fail($sformatf("16 fill slots, pass %0d: %0d of 16 read misses still open after %0d cycles (%0d fills issued)",
                       k, ar_queue.size() + open_reads.size(), FILL_BOUND, sched.check_read_count - fills));
      else if (took > longest)
        longest = took;
      settle($sformatf("16 fill slots, pass %0d", k), SLOT_BOUND);

      // a read beside the idle slot, then the idle slot's own line
      neighbour = group + 36'(64 * 1);
      void'(read_line(neighbour));
      settle($sformatf("16 fill slots, pass %0d, read beside the idle slot", k), SLOT_BOUND);
      void'(read_line(miss + 36'(64 * 1)));
      settle($sformatf("16 fill slots, pass %0d, read of the idle slot's line", k), SLOT_BOUND);
    end
    sched.prompt_valid = 0;
    sched.check_latency = 0;
    sched.fill_beat_gap = 0;
    $display("16 fill slots: 16 read misses done in at most %0d cycles (bound %0d), a full write miss on the one free slot reached the link in at most %0d cycles (bound %0d)",
             longest, FILL_BOUND, longest_miss, MISS_BOUND);
  endtask

  // A read of a resident check line while another way of its set holds an
  // idle slot (a full write that missed) without the read's word. The idle
  // slot must not hold the read back: nothing else is queued that would make
  // it fetch its line.
  task automatic idle_neighbour_cases();
    bit [35:0] base;
    base = R1_AXI + 36'h18_0000;
    for (int k = 0; k < 2; k++)
      preload_area(same_set(base, k), 4096);
    for (int word = 1; word < 8; word += 3) begin
      bit [35:0] resident;
      bit [35:0] written;
      resident = base + 36'(512 * word);
      written = same_set(resident, 1);
      void'(read_line(resident));
      settle("idle neighbour, resident line", SLOT_BOUND);
      void'(write_line(written));
      settle("idle neighbour, full write to the other way", SLOT_BOUND);
      void'(read_line(resident + 36'(64 * word)));
      settle($sformatf("idle neighbour, read of word %0d beside an idle slot", word), SLOT_BOUND);
      void'(read_line(written + 36'(64 * word)));
      settle("idle neighbour, read back", SLOT_BOUND);
    end
  endtask

  // A queued hit whose data or grant is held back while misses
  // evict its set. The write data is held for HOLD cycles, and every step
  // then has HOLD_BOUND cycles, room for two slow fills after the release.
  // Read misses complete and free their ways, so in that variant the fills
  // are slowed to outlast the hold: each other line then keeps its way, and
  // a fourth line of the set can only get a way before the release by
  // taking the queued write's.
  localparam int HOLD = 400;
  localparam int HOLD_BOUND = 1500;

  task automatic queued_hit_cases();
    bit [35:0] base;
    base = R1_AXI + 36'h6_0000;
    for (int k = 0; k < 7; k++)
      preload_area(base + 36'(32768 * k), 2048);

    for (int variant = 0; variant < 4; variant++) begin
      bit [35:0] line_a;
      command_t  cmd;
      int        number;
      longint    release_cycle;
      longint    filled [6];
      int        filled_before;
      string     what;
      line_a = base + 36'(512 * variant);
      what = variant == 0 ? "full write, data held, read misses"
             : variant == 1 ? "full write, second beat held, full-write misses"
             : variant == 2 ? "read behind a held write, read misses"
             : "read behind a held write, full-write misses";
      void'(read_line(line_a));
      settle("queued hit, line A resident", HOLD_BOUND);
      for (int k = 1; k < 6; k++)
        filled[k] = fills_of(same_set(line_a, k));

      cmd = make_cmd(line_a, 2, 0, 1);
      if (variant == 1) begin
        number = queue_write(cmd);
        beat_gap[number * 32 + 1] = HOLD;
      end else begin
        cmd.w_gap = HOLD;
        number = queue_write(cmd);
      end
      release_cycle = now_cycle + HOLD;
      if (variant == 0)
        sched.check_latency = HOLD;
      tick(12);
      if (variant >= 2)
        void'(read_line(line_a, 2));
      tick(12);
      for (int k = 1; k < 6; k++)
        if (variant == 1 || variant == 3)
          void'(write_line(same_set(line_a, k), 3));
        else
          void'(read_line(same_set(line_a, k), 3));
      while (now_cycle < release_cycle)
        tick(1);
      filled_before = 0;
      for (int k = 1; k < 6; k++)
        if (fills_of(same_set(line_a, k)) != filled[k] || (variant % 2 == 1 && east_write_seen(same_set(line_a, k))))
          filled_before++;
      $display("queued hit (%s): %0d of 5 other lines of the set took a way before the write data was released",
               what, filled_before);
      settle($sformatf("queued hit (%s)", what), HOLD_BOUND);
      sched.check_latency = 0;
      void'(read_line(line_a));
      for (int k = 1; k < 6; k++)
        void'(read_line(same_set(line_a, k)));
      settle($sformatf("queued hit (%s), read back", what), HOLD_BOUND);
    end
  endtask

  function automatic bit east_write_seen(bit [35:0] addr);
    bit [29:0] line;
    line = data_line_of(addr);
    foreach (sched.data_write_lines[i])
      if (sched.data_write_lines[i] == line)
        return 1;
    return 0;
  endfunction

  function automatic int east_writes_of(bit [35:0] addr);
    bit [29:0] line;
    int count;
    line = data_line_of(addr);
    count = 0;
    foreach (sched.data_write_lines[i])
      if (sched.data_write_lines[i] == line)
        count++;
    return count;
  endfunction

  function automatic longint reads_of(bit [35:0] addr);
    bit [29:0] line;
    line = data_line_of(addr);
    return sched.line_read_count.exists(line) ? sched.line_read_count[line] : 0;
  endfunction

  // Partial, full and partial write to one line with one ID, back to back.
  // A step has two old-line reads in series and at most one fill, each a
  // 120-cycle round trip, which JOIN_BOUND covers several times.
  localparam int JOIN_BOUND = 1500;

  task automatic join_order_cases();
    bit [35:0] base;
    base = R1_AXI + 36'hA_0000;
    preload_area(base, 4096);
    warm(base, 4096);
    for (int variant = 0; variant < 6; variant++) begin
      bit [35:0] line;
      int        writes_before;
      longint    reads_before;
      string     what;
      line = base + 36'(64 * 3 * variant);
      writes_before = east_writes_of(line);
      reads_before = reads_of(line);
      case (variant)
        0: begin
          what = "P1 lower beat, P2 upper beat";
          void'(queue_write(make_cmd(line, 1, 0, 5), 32'h0F0F_F00F));
          void'(write_line(line, 5));
          void'(queue_write(make_cmd(line + 32, 1, 0, 5), 32'hFF00_00FF));
        end
        1: begin
          what = "P1 upper beat, P2 lower beat";
          void'(queue_write(make_cmd(line + 32, 1, 0, 5)));
          void'(write_line(line, 5));
          void'(queue_write(make_cmd(line, 1, 0, 5)));
        end
        2: begin
          what = "P1 and P2 other bytes of the lower beat";
          void'(queue_write(make_cmd(line, 1, 0, 5), 32'h0000_FFFF));
          void'(write_line(line, 5));
          void'(queue_write(make_cmd(line, 1, 0, 5), 32'hFFFF_0000));
        end
        3: begin
          what = "P1 and P2 whole lines with other strobes";
          void'(queue_write(make_cmd(line, 2, 0, 5), 32'h00FF_00FF));
          void'(write_line(line, 5));
          void'(queue_write(make_cmd(line, 2, 0, 5), 32'hFF00_FF00));
        end
        4: begin
          what = "P1 lower beat, P2 upper beat, F with a 30-cycle data gap";
          void'(queue_write(make_cmd(line, 1, 0, 5)));
          begin
            command_t cmd;
            cmd = make_cmd(line, 2, 0, 5);
            cmd.w_gap = 30;
            void'(queue_write(cmd));
          end
          void'(queue_write(make_cmd(line + 32, 1, 0, 5)));
        end
        default: begin
          what = "P1 lower beat, P2 upper beat, check line not resident";
          line = base + 36'h1_0000;
          writes_before = east_writes_of(line);
          reads_before = reads_of(line);
          void'(queue_write(make_cmd(line, 1, 0, 5)));
          void'(write_line(line, 5));
          void'(queue_write(make_cmd(line + 32, 1, 0, 5)));
        end
      endcase
      settle($sformatf("join order (%s)", what), JOIN_BOUND);
      $display("join order (%s): %0d old-line reads and %0d east writes of the line",
               what, reads_of(line) - reads_before, east_writes_of(line) - writes_before);
      void'(read_line(line, 5));
      void'(read_line(line, 6));
      settle($sformatf("join order (%s), read back", what), JOIN_BOUND);
    end
  endtask

  // Bad check-word parity on a clean line is refetched. A step is one read
  // with at most a fill and a refetch, two round trips, so STEP_BOUND leaves
  // a wide margin.
  localparam int STEP_BOUND = 2000;

  task automatic clean_parity_cases();
    bit [35:0] base;
    base = R1_AXI + 36'hC_0000;
    preload_area(base, 2048);
    for (int variant = 0; variant < 2; variant++) begin
      bit [35:0] group;
      bit [31:0] address;
      longint    fills;
      int        first;
      group = base + 36'(512 * variant);
      first = variant == 0 ? 0 : 5;
      allowed_status = ST_CACHE_PARITY;
      fills = fills_of(group);
      apb_write(REG_INJECT, 32'h1 | (32'd3 << 3) | (32'(variant == 0 ? 3 : 6) << 8));
      for (int i = 0; i < 8; i++) begin
        void'(read_line(group + 36'(64 * ((first + i) % 8))));
        settle("clean parity, reads of the check line", STEP_BOUND);
      end
      apb_expect(REG_INJECT, 0, 32'h1);
      apb_read(REG_LOG_ADDR, address);
      $display("clean parity: %0d fills of check line 0x%0h, LOG_ADDR 0x%0h", fills_of(group) - fills,
               check_line_of(group), address);
      expect_log($sformatf("clean parity, first read of word %0d", first), ST_CACHE_PARITY, 0,
                 16'h0080, 16'h0020);
    end
  endtask

  // A read right after a write of its line.
  task automatic write_then_read_cases();
    bit [35:0] warm_base;
    bit [35:0] cold_base;
    int        pairs;
    int        saw_write [4];
    warm_base = R1_AXI + 36'hE_0000;
    cold_base = R1_AXI + 36'h10_0000;
    preload_area(warm_base, 4096);
    warm(warm_base, 4096);
    pairs = 0;
    saw_write = '{0, 0, 0, 0};
    for (int resident = 1; resident >= 0; resident--)
      for (int gap = 0; gap < 4; gap++)
        for (int same_id = 0; same_id < 2; same_id++)
          for (int k = 0; k < 4; k++) begin
            bit [35:0] line;
            command_t  write_cmd;
            command_t  read_cmd;
            longint    newest;
            if (resident)
              line = warm_base + 36'(64 * (16 * gap + 8 * same_id + 2 * k));
            else begin
              line = cold_base + 36'(512 * (8 * gap + 4 * same_id + k)) + 36'(64 * k);
              preload(line, {rand256(), rand256()});
            end
            write_cmd = make_cmd(line, 2, 0, 7);
            read_cmd = make_cmd(line, 2, 0, same_id ? 7 : 8 + k);
            read_cmd.gap = gap;
            if (k == 3)
              void'(queue_write(make_cmd(line + 32, 1, 0, 7), 32'hF0F0_0FF0));
            else
              void'(queue_write(write_cmd));
            newest = newest_beats;
            void'(queue_read(read_cmd));
            settle($sformatf("write then read, read %0d cycles after a write, %s ID, check line %s", gap,
                             same_id ? "same" : "other", resident ? "resident" : "cold"), STEP_BOUND);
            if (newest_beats - newest == 2)
              saw_write[gap]++;
            void'(read_line(line, 9));
            settle("write then read, read after B", STEP_BOUND);
            pairs++;
          end
    $display("write then read: %0d write and read pairs, the read returned the written line in %0d, %0d, %0d and %0d of 16 with gaps of 0 to 3 cycles",
             pairs, saw_write[0], saw_write[1], saw_write[2], saw_write[3]);
  endtask

  // A flush reads a dirty check line and leaves it clean in the cache, and
  // its write-back can wait behind granted writes whose data is held. Line V
  // of one set is dirty and the least recently used, with three lines of its
  // set read after it. With the write data link held, four full writes to
  // other check lines fill the write data mover's queue, and the flush is
  // started. After FLUSH_WALK cycles, more than a walk of all 256 lines takes
  // with no lookup, a miss to a fifth line of the set (a read or a full write)
  // evicts V, and V's data lines are read. Their check line must not be
  // filled from DRAM before its write-back has been requested, and every read
  // must return the written data.
  localparam int FLUSH_WALK = 300;
  localparam int FLUSH_HOLD_READS = 200;

  task automatic flush_hold_cases();
    bit [35:0] base;
    base = R0_AXI + 36'h10_0000;
    for (int variant = 0; variant < 2; variant++) begin
      bit [35:0] line_v;
      bit [35:0] others;
      bit [29:0] check_v;
      bit [31:0] value;
      longint    start;
      longint    release_cycle;
      longint    fills;
      longint    first_fill;
      longint    write_back;
      string     what;
      line_v = base + 36'(512 * variant);
      others = base + 36'(512 * (8 + 4 * variant));
      check_v = check_line_of(line_v);
      what = variant == 0 ? "flush hold, read miss in the set" : "flush hold, full-write miss in the set";
      for (int k = 0; k < 5; k++)
        preload_area(same_set(line_v, k), 512);
      preload_area(others, 2048);
      flush();

      // V, A, B and C resident in one set, four other check lines resident
      for (int k = 0; k < 4; k++) begin
        void'(read_line(same_set(line_v, k)));
        settle($sformatf("%s, line %0d of the set", what, k), STEP_BOUND);
      end
      for (int k = 0; k < 4; k++) begin
        void'(read_line(others + 36'(512 * k)));
        settle($sformatf("%s, other check line %0d", what, k), STEP_BOUND);
      end

      // V dirty, then A, B and C used after it
      void'(write_line(line_v));
      void'(write_line(line_v + 36'h40));
      settle($sformatf("%s, writes of V", what), STEP_BOUND);
      for (int k = 1; k < 4; k++) begin
        void'(read_line(same_set(line_v, k)));
        settle($sformatf("%s, line %0d used again", what, k), STEP_BOUND);
      end

      // write data held behind the mover's queue, then the flush
      start = now_cycle;
      sched.wd_hold = 1;
      for (int k = 0; k < 4; k++)
        void'(write_line(others + 36'(512 * k)));
      tick(60);
      apb_write(REG_CTRL, 1);
      tick(FLUSH_WALK);

      // the miss that evicts V, then V's data lines
      fills = fills_of(line_v);
      first_fill = -1;
      if (variant == 0)
        void'(read_line(same_set(line_v, 4)));
      else
        void'(write_line(same_set(line_v, 4)));
      tick(30);
      void'(read_line(line_v));
      void'(read_line(line_v + 36'h40));
      release_cycle = now_cycle + FLUSH_HOLD_READS;
      while (now_cycle < release_cycle) begin
        tick(1);
        if (first_fill < 0 && fills_of(line_v) > fills)
          first_fill = sched.line_read_cycle[check_v];
      end
      if (sched.line_write_cycle.exists(check_v) && sched.line_write_cycle[check_v] >= start)
        fail($sformatf("%s: check line 0x%0h was written back while the write data was held, so the write-back never waited",
                       what, check_v));
      sched.wd_hold = 0;
      while ((ar_queue.size() > 0 || open_reads.size() > 0) && now_cycle - release_cycle < STEP_BOUND) begin
        tick(1);
        if (first_fill < 0 && fills_of(line_v) > fills)
          first_fill = sched.line_read_cycle[check_v];
      end
      do
        apb_read(REG_CTRL, value);
      while (value[0] && now_cycle - release_cycle < STEP_BOUND);
      if (value[0])
        fail($sformatf("%s: CTRL.FLUSH still set %0d cycles after the write data was released", what, STEP_BOUND));
      settle(what, STEP_BOUND);

      // V evicted, and its check line filled again only after its write-back
      write_back = sched.line_write_cycle.exists(check_v) ? sched.line_write_cycle[check_v] : -1;
      if (write_back < start)
        fail($sformatf("%s: check line 0x%0h was never written back after the flush", what, check_v));
      else if (first_fill < 0)
        fail($sformatf("%s: check line 0x%0h was not read again, so V was not evicted", what, check_v));
      else if (first_fill <= write_back)
        fail($sformatf("%s: check line 0x%0h filled from DRAM in cycle %0d, before its write-back in cycle %0d",
                       what, check_v, first_fill, write_back));
      else
        $display("%s: write-back of check line 0x%0h %0d cycles after the release, its fill %0d cycles after the write-back",
                 what, check_v, write_back - release_cycle, first_fill - write_back);

      // read back, then DRAM after a flush
      for (int k = 0; k < 5; k++)
        void'(read_line(same_set(line_v, k)));
      void'(read_line(line_v + 36'h40));
      settle($sformatf("%s, read back", what), STEP_BOUND);
      flush();
      check_dram(what, 1);
    end
  endtask

  // The directed cases follow the model scenarios in their run, after a flush
  // and a planned core reset, so that they start from an empty cache.
  task automatic test_directed();
    flush();
    @(negedge clk);
    rst_n = 0;
    clear_regions();
    forget_region_shadow();
    tick(30);
    @(posedge clk);
    #(0.1ns);
    rst_n = 1;
    tick(10);
    program_regions();
    idle_slot_cases();
    fill_slot_cases();
    idle_neighbour_cases();
    queued_hit_cases();
    join_order_cases();
    clean_parity_cases();
    write_then_read_cases();
    flush_hold_cases();
    test_backpressure();
    starvation_cases();
  endtask

  // RUN SELECTION

  string run_names [11] = '{"workload", "partial", "latency", "lockstep", "stream",
                            "errors", "safety", "resets", "ordering", "random", "models"};
  int    chosen = -1;
  int    selected = -1;
  bit    test_done = 0;

  // Each run has a process of its own, which keeps every compiled routine small.
  initial begin wait (selected == 0); test_workload(); test_done = 1; end
  initial begin wait (selected == 1); test_partial();  test_done = 1; end
  initial begin wait (selected == 2); test_latency();  test_done = 1; end
  initial begin wait (selected == 3); test_lockstep(); test_done = 1; end
  initial begin wait (selected == 4); test_stream();   test_done = 1; end
  initial begin wait (selected == 5); test_errors();   test_done = 1; end
  initial begin wait (selected == 6); test_safety();   test_done = 1; end
  initial begin wait (selected == 7); test_resets();   test_done = 1; end
  initial begin wait (selected == 8); test_ordering(); test_done = 1; end
  initial begin wait (selected == 9); test_random();   test_done = 1; end
  initial begin wait (selected == 10); test_models(); test_directed(); test_done = 1; end

  longint run_limits [11] = '{40000, 60000, 30000, 60000, 300000, 150000, 100000, 100000, 60000, 100000, 200000};

  initial begin
    prng_seed(1);
    clear_regions();
    forget_region_shadow();
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      prng_seed(seed);
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    for (int i = 0; i < 11; i++)
      if (run_names[i] == test_name)
        chosen = i;
    if (chosen < 0) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
    cycle_limit = run_limits[chosen];
    start_run();
    selected = chosen;
    wait (test_done);
    end_run();
    finish_run();
  end

endmodule
