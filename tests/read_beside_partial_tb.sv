`timescale 1ns/1ps

module read_beside_partial_tb;
  import iecc_ref_pkg::*;

  // SETTINGS

  real period_ns = 0.909;
  int  round_trip = 120;      // scheduler model latency, request handshake to first beat
  int  tracker_contexts = 32; // contexts that a full tracker holds, 0 for release 1.0
  int  partial_gap = 4;       // cycles between offered partial lines
  int  warmup = 1000;
  int  window = 8000;

  // CLOCKS

  logic clk = 0;
  logic apb_pclk = 0;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1;
      #(high_ps * 1ps);
      clk = 0;
    end
  end

  initial begin
    #(4.3ns);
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
  logic [2:0]   axi_awsize = 3'd5;
  logic [1:0]   axi_awburst = 2'd1;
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
  logic [2:0]   axi_arsize = 3'd5;
  logic [1:0]   axi_arburst = 2'd1;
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
  logic         s_req_valid;
  logic         s_req_write;
  logic [29:0]  s_req_addr;
  logic [7:0]   s_req_tag;
  logic         s_rd_valid;
  logic         s_rd_ready;
  logic [7:0]   s_rd_tag;
  logic         s_rd_beat;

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
    s_req_valid <= sch_req_valid;
    s_req_write <= sch_req_write;
    s_req_addr  <= sch_req_addr;
    s_req_tag   <= sch_req_tag;
    s_rd_valid  <= sch_rd_valid;
    s_rd_ready  <= sch_rd_ready;
    s_rd_tag    <= sch_rd_tag;
    s_rd_beat   <= sch_rd_beat;
    now_cycle   <= now_cycle + 1;
  end

  // REGION AND AREAS

  localparam bit [35:0] REGION_AXI  = 36'h1_0000_0000;
  localparam bit [35:0] REGION_DRAM = 36'h0_0400_0000;
  localparam bit [35:0] READ_BASE   = REGION_AXI + 36'h4_0000;
  localparam bit [35:0] WRITE_BASE  = REGION_AXI + 36'h6_0000;
  localparam int        AREA_LINES  = 512;
  localparam int        WARM_READS  = 128;

  localparam bit [11:0] REG_CTRL         = 12'h004;
  localparam bit [11:0] REG_FAULT_STATUS = 12'h010;

  // AXI MASTER

  bit         master_enabled = 0;
  bit         reading = 0;
  bit         writing = 0;
  longint     next_read = 0;
  longint     next_write = 0;
  int         write_credits = 0;
  longint     open_reads = 0;
  longint     open_writes = 0;
  longint     r_fifo [16][$];
  int         r_beat [16];
  bit [255:0] w_data [$];
  bit [511:0] preloaded [bit [29:0]];
  bit [511:0] expected [bit [29:0]];

  // One line in each check line of both areas first, then the read area over and over.
  function automatic bit [35:0] read_address(longint number);
    if (number < WARM_READS / 2)
      return READ_BASE + 36'(512 * number);
    if (number < WARM_READS)
      return WRITE_BASE + 36'(512 * (number - WARM_READS / 2));
    return READ_BASE + 36'(64 * ((number - WARM_READS) % AREA_LINES));
  endfunction

  function automatic bit [35:0] write_address(longint number);
    return WRITE_BASE + 36'(64 * (number % AREA_LINES));
  endfunction

  function automatic bit [29:0] data_line_of(bit [35:0] addr);
    map_t map;
    map = translate(addr);
    return map.data_line;
  endfunction

  function automatic void drive_ar(longint number);
    bit [7:0] id;
    bit [35:0] addr;
    id = 8'(number % 16);
    addr = read_address(number);
    axi_arvalid <= 1;
    axi_arid <= id;
    axi_araddr <= addr;
    axi_arlen <= 8'd1;
    axi_arpar <= ~^{id, addr, 8'd1, 3'd5, 2'd1};
  endfunction

  // The lower half of a line with every strobe set, so that each write is one partial line.
  function automatic void drive_aw(longint number);
    bit [7:0] id;
    bit [35:0] addr;
    id = 8'(number % 16);
    addr = write_address(number);
    axi_awvalid <= 1;
    axi_awid <= id;
    axi_awaddr <= addr;
    axi_awlen <= 8'd0;
    axi_awpar <= ~^{id, addr, 8'd0, 3'd5, 2'd1};
  endfunction

  function automatic void drive_w(bit [255:0] data);
    axi_wvalid <= 1;
    axi_wdata <= data;
    axi_wstrb <= '1;
    axi_wlast <= 1;
    axi_wdatapar <= byte_parity(data);
    axi_wctlpar <= ~^{32'hFFFF_FFFF, 1'b1};
  endfunction

  function automatic void take_r();
    bit [3:0] id;
    bit [29:0] line;
    int beat;
    id = s_rid[3:0];
    if (s_rid[7:4] != 0 || r_fifo[id].size() == 0) begin
      fail($sformatf("read data for ID %0h with no read open", s_rid));
      return;
    end
    line = data_line_of(read_address(r_fifo[id][0]));
    beat = r_beat[id];
    if (s_rresp !== 2'd0 || s_rpoison !== 4'd0 || s_rlast !== (beat == 1))
      fail($sformatf("read of line 0x%0h beat %0d: rresp %0d, rpoison %0h, rlast %0b", line, beat, s_rresp,
                     s_rpoison, s_rlast));
    else if (s_rdata !== preloaded[line][256*beat +: 256])
      fail($sformatf("read of line 0x%0h beat %0d returned other data", line, beat));
    if (s_rdatapar !== byte_parity(s_rdata) || s_rctlpar !== ~^{s_rid, s_rresp, s_rlast, s_rpoison})
      fail($sformatf("parity wrong on the read of line 0x%0h beat %0d", line, beat));
    if (beat == 1) begin
      void'(r_fifo[id].pop_front());
      r_beat[id] = 0;
      open_reads--;
    end else
      r_beat[id] = 1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 0;
      axi_wvalid <= 0;
      axi_arvalid <= 0;
      axi_bready <= 0;
      axi_rready <= 0;
    end else if (master_enabled) begin

      // handshakes of the cycle that ends now
      if (axi_arvalid && s_arready === 1'b1) begin
        r_fifo[next_read % 16].push_back(next_read);
        next_read++;
        open_reads++;
        axi_arvalid <= 0;
      end
      if (axi_awvalid && s_awready === 1'b1) begin
        bit [255:0] data;
        data = rand256();
        expected[data_line_of(write_address(next_write))][255:0] = data;
        w_data.push_back(data);
        next_write++;
        open_writes++;
        axi_awvalid <= 0;
      end
      if (axi_wvalid && s_wready === 1'b1) begin
        void'(w_data.pop_front());
        axi_wvalid <= 0;
      end
      if (s_bvalid === 1'b1 && axi_bready) begin
        if (s_bresp !== 2'd0 || s_bpar !== ~^{s_bid, s_bresp})
          fail($sformatf("write response for ID %0h: bresp %0d, bpar %0b", s_bid, s_bresp, s_bpar));
        open_writes--;
      end
      if (s_rvalid === 1'b1 && axi_rready)
        take_r();

      // partial lines offered every partial_gap cycles, with a short backlog when the block is slower
      if (writing && now_cycle % partial_gap == 0 && write_credits < 8)
        write_credits++;

      // next address and data
      if (!(axi_arvalid && s_arready !== 1'b1) && (reading || next_read < WARM_READS))
        drive_ar(next_read);
      if (!(axi_awvalid && s_awready !== 1'b1) && write_credits > 0) begin
        drive_aw(next_write);
        write_credits--;
      end
      if (!(axi_wvalid && s_wready !== 1'b1) && w_data.size() > 0)
        drive_w(w_data[0]);
      axi_bready <= 1;
      axi_rready <= 1;
    end
  end

  // EAST AND AXI COUNTS

  longint window_start = -1;
  longint window_end = -1;
  longint axi_grants = 0;
  longint old_grants = 0;
  longint fill_grants = 0;
  longint data_writes = 0;
  longint check_writes = 0;
  longint r_beats = 0;
  longint aw_count = 0;
  longint ar_held = 0;
  longint trip_min = -1;
  longint trip_sum = 0;
  longint trip_count = 0;
  int     in_flight = 0;           // AXI reads between request and second beat at the east port
  int     in_flight_max = 0;
  longint in_flight_sum = 0;
  longint request_cycle [bit [7:0]];
  bit     beat_seen [bit [7:0]];

  function automatic bit in_window();
    return window_start >= 0 && now_cycle > window_start && now_cycle <= window_end;
  endfunction

  always @(posedge clk)
    if (rst_n && master_enabled) begin
      if (s_req_valid === 1'b1 && sch_req_ready && !s_req_write) begin
        request_cycle[s_req_tag] = now_cycle;
        beat_seen[s_req_tag] = 0;
        if (s_req_tag[7:6] == 2'b00)
          in_flight++;
      end
      if (s_rd_valid === 1'b1 && s_rd_ready === 1'b1 && request_cycle.exists(s_rd_tag)) begin
        if (!beat_seen[s_rd_tag]) begin
          longint trip;
          beat_seen[s_rd_tag] = 1;
          trip = now_cycle - request_cycle[s_rd_tag];
          if (in_window() && s_rd_tag[7:6] == 2'b00) begin
            trip_sum += trip;
            trip_count++;
            if (trip_min < 0 || trip < trip_min)
              trip_min = trip;
          end
        end else begin
          request_cycle.delete(s_rd_tag);
          if (s_rd_tag[7:6] == 2'b00)
            in_flight--;
        end
      end
      if (in_window()) begin
        if (s_req_valid === 1'b1 && sch_req_ready) begin
          if (s_req_write && dram_line_is_check(s_req_addr))
            check_writes++;
          else if (s_req_write)
            data_writes++;
          else if (s_req_tag[7:6] == 2'b00)
            axi_grants++;
          else if (s_req_tag[7:6] == 2'b01)
            old_grants++;
          else
            fill_grants++;
        end
        in_flight_sum += in_flight;
        if (in_flight > in_flight_max)
          in_flight_max = in_flight;
        if (axi_arvalid && s_arready !== 1'b1)
          ar_held++;
        if (axi_awvalid && s_awready === 1'b1)
          aw_count++;
        if (s_rvalid === 1'b1 && axi_rready)
          r_beats++;
      end
    end

  // APB MASTER

  logic        s_pready;
  logic [31:0] s_prdata;
  logic        s_pslverr;

  always @(negedge apb_pclk) begin
    s_pready  <= apb_pready;
    s_prdata  <= apb_prdata;
    s_pslverr <= apb_pslverr;
  end

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int waits;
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
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (s_pready !== 1'b1 && waits < 2000);
    if (s_pready !== 1'b1 || s_pslverr !== 1'b0)
      fail($sformatf("APB access to 0x%03h failed", addr));
    rdata = s_prdata;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    apb_access(1, addr, data, unused);
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data);
    apb_access(0, addr, 0, data);
  endtask

  task automatic program_region(int r, bit [35:0] axi_base, int size_log2, bit [35:0] dram_base);
    region_t entry;
    apb_write(12'h100 + 12'(16 * r), {axi_base[31:12], 12'h0});
    apb_write(12'h104 + 12'(16 * r), {28'h0, axi_base[35:32]});
    apb_write(12'h108 + 12'(16 * r), {dram_base[31:12], 12'h0});
    apb_write(12'h10C + 12'(16 * r), {1'b1, 14'h0, 1'b1, 2'b0, 6'(size_log2), 4'h0, dram_base[35:32]});
    entry = '0;
    entry.valid = 1;
    entry.protect = 1;
    entry.size_log2 = 6'(size_log2);
    entry.axi_base = axi_base;
    entry.dram_base = dram_base;
    regions[r] = entry;
  endtask

  // RUN

  task automatic tick(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_quiet(string what, int limit);
    longint start;
    start = now_cycle;
    while (!(open_reads == 0 && open_writes == 0 && write_credits == 0 && w_data.size() == 0 && !axi_arvalid
             && !axi_awvalid && sched.idle() && now_cycle - sched.last_request_cycle > 48)) begin
      tick(1);
      if (now_cycle - start > limit) begin
        fail($sformatf("%s: traffic still open after %0d cycles: %0d reads, %0d writes, %0d east reads",
                       what, limit, open_reads, open_writes, sched.reads.size()));
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    if (fail_count == 0)
      $display("READ BESIDE PARTIAL PASS");
    else
      $display("READ BESIDE PARTIAL FAIL: %0d failed checks", fail_count);
    $finish;
  endtask

  function automatic void preload_area(bit [35:0] base);
    for (int i = 0; i < AREA_LINES; i++) begin
      bit [511:0] data;
      bit [29:0] line;
      data = {rand256(), rand256()};
      line = data_line_of(base + 36'(64 * i));
      preload(base + 36'(64 * i), data);
      preloaded[line] = data;
      expected[line] = data;
    end
  endfunction

  // Every line of both areas holds its expected data, and every check byte decodes clean.
  function automatic void compare_dram();
    int errors;
    errors = 0;
    foreach (expected[line]) begin
      bit [511:0] data;
      bit [29:0] check_line;
      int word;
      bit [63:0] check;
      data = dram_read(line);
      void'(data_to_check(line, check_line, word));
      check = dram_read(check_line) >> (64 * word);
      for (int w = 0; w < 8; w++) begin
        bit [63:0] corrected;
        bit [7:0] syndrome;
        if (data[64*w +: 64] != expected[line][64*w +: 64]
            || decode(data[64*w +: 64], check[8*w +: 8], corrected, syndrome) != ECC_CLEAN)
          errors++;
      end
    end
    if (errors > 0)
      fail($sformatf("%0d words in DRAM differ from the written data or fail their check byte", errors));
  endfunction

  task automatic flush();
    bit [31:0] value;
    longint start;
    apb_write(REG_CTRL, 1);
    start = now_cycle;
    do
      apb_read(REG_CTRL, value);
    while (value[0] && now_cycle - start < 20000);
    if (value[0])
      fail("flush still running after 20000 cycles");
  endtask

  // Bounds from the Chambal-IECC microarchitecture, section Release 1.1, Context pressure. A tracker
  // entry lives R + 8 cycles and an AXI read context R + 3. Old-line reads run at the offered
  // partial rate until the 32 entries are full, then at 32 / (R + 8). The read side is granted at
  // most every second cycle, so AXI reads get at most 1/2 less the old-line rate, and the contexts
  // allow (64 - k) / (R + 3) with k contexts held by allocated entries. The smaller of the two must
  // be reached within 5%, which tells them apart at R = 130 (0.27 and 0.24), and not exceeded by
  // more than the 1% that the window's edges can add.
  //
  // The direction balance at the address channels is not part of the bound. While partial lines
  // wait for tracker entries the write address stays valid, and reads then keep within a few lines
  // of the partial lines taken, which the log gives beside the bound.
  task automatic judge();
    real old_rate;
    real held;
    real arbiter;
    real contexts;
    real predicted;
    real partial_cycles;
    real read_rate;
    real partial_rate;
    real gbytes;
    old_rate = 1.0 / partial_gap;
    if (32.0 / (round_trip + 8) < old_rate)
      old_rate = 32.0 / (round_trip + 8);
    held = (round_trip + 8) * old_rate;
    if (held > tracker_contexts)
      held = tracker_contexts;
    arbiter = 0.5 - old_rate;
    contexts = (64.0 - held) / (round_trip + 3);
    predicted = arbiter < contexts ? arbiter : contexts;
    partial_cycles = 1.0 / old_rate;

    read_rate = r_beats / 2.0 / window;
    gbytes = 32.0 * r_beats / (window * period_ns);
    partial_rate = data_writes > 0 ? real'(window) / data_writes : 0.0;
    $display("round trip %0d, %0d contexts held by a full tracker, %0d-cycle window", round_trip,
             tracker_contexts, window);
    $display("FIGURE read_lines_per_cycle %0.4f", read_rate);
    $display("FIGURE read_gbytes_per_s %0.3f", gbytes);
    $display("FIGURE partial_cycles_per_line %0.3f", partial_rate);
    $display("east requests: %0d AXI reads, %0d old-line reads, %0d fills, %0d merged writes, %0d write-backs",
             axi_grants, old_grants, fill_grants, data_writes, check_writes);
    $display("AXI reads at the east port: %0.1f in flight on average, %0d at most, first beat %0d cycles after the request at least, %0.1f on average",
             real'(in_flight_sum) / window, in_flight_max, trip_min, trip_count > 0 ? real'(trip_sum) / trip_count : 0.0);
    $display("AXI: %0.4f partial lines taken per cycle, read address offered in every cycle and held by the block in %0.1f%%",
             real'(aw_count) / window, 100.0 * ar_held / window);
    $display("bound: arbiter %0.4f, contexts %0.4f, so %0.4f lines per cycle (pass from %0.4f to %0.4f); partial lines every %0.3f cycles (pass up to %0.3f)",
             arbiter, contexts, predicted, 0.95 * predicted, 1.01 * predicted, partial_cycles, 1.05 * partial_cycles);
    if (read_rate < 0.95 * predicted || read_rate > 1.01 * predicted)
      fail($sformatf("AXI reads at %0.4f lines per cycle, outside %0.4f to %0.4f", read_rate, 0.95 * predicted,
                     1.01 * predicted));
    if (partial_rate == 0.0 || partial_rate > 1.05 * partial_cycles)
      fail($sformatf("partial lines at %0.3f cycles per line, above %0.3f", partial_rate, 1.05 * partial_cycles));
  endtask

  initial begin
    void'($value$plusargs("round_trip=%d", round_trip));
    void'($value$plusargs("tracker_contexts=%d", tracker_contexts));
    void'($value$plusargs("partial_gap=%d", partial_gap));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    prng_seed(1);
    clear_regions();

    // reset and region
    #(40ns);
    apb_presetn = 1;
    tick(30);
    #(0.2ns);
    rst_n = 1;
    tick(4);
    program_region(0, REGION_AXI, 21, REGION_DRAM);
    preload_area(READ_BASE);
    preload_area(WRITE_BASE);

    // check lines of both areas resident
    master_enabled = 1;
    while (next_read < WARM_READS)
      tick(1);
    wait_quiet("warm", 20000);

    // reads and partial lines together
    sched.latency = round_trip;
    reading = 1;
    writing = 1;
    window_start = now_cycle + warmup;
    window_end = window_start + window;
    while (now_cycle <= window_end)
      tick(1);
    reading = 0;
    writing = 0;
    wait_quiet("drain", 20000);
    flush();
    compare_dram();
    begin
      bit [31:0] status;
      apb_read(REG_FAULT_STATUS, status);
      if (status != 0)
        fail($sformatf("FAULT_STATUS 0x%02h after the run", status));
    end
    judge();
    finish_run();
  end

endmodule
