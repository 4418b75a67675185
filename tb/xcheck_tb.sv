`timescale 1ns/1ps

module xcheck_tb;

  // CLOCKS

  logic clk = 0;
  logic apb_pclk = 0;

  initial forever begin
    #(0.455ns) clk = 1;
    #(0.454ns) clk = 0;
  end

  initial begin
    #(3.7ns);
    forever begin
      apb_pclk = 1;
      #(5ns) apb_pclk = 0;
      #(5ns);
    end
  end

  // DUT

  logic         rst_n = 1;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  logic         axi_awvalid = 0;
  logic         axi_awready;
  logic [7:0]   axi_awid = 0;
  logic [35:0]  axi_awaddr = 0;
  logic [7:0]   axi_awlen = 0;
  logic [2:0]   axi_awsize = 5;
  logic [1:0]   axi_awburst = 1;
  logic         axi_awpar = 1;
  logic         axi_wvalid = 0;
  logic         axi_wready;
  logic [255:0] axi_wdata = 0;
  logic [31:0]  axi_wstrb = 0;
  logic         axi_wlast = 0;
  logic [31:0]  axi_wdatapar = '1;
  logic         axi_wctlpar = 1;
  logic         axi_bvalid;
  logic         axi_bready = 1;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bpar;
  logic         axi_arvalid = 0;
  logic         axi_arready;
  logic [7:0]   axi_arid = 0;
  logic [35:0]  axi_araddr = 0;
  logic [7:0]   axi_arlen = 0;
  logic [2:0]   axi_arsize = 5;
  logic [1:0]   axi_arburst = 1;
  logic         axi_arpar = 1;
  logic         axi_rvalid;
  logic         axi_rready = 1;
  logic [7:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rpoison;
  logic [31:0]  axi_rdatapar;
  logic         axi_rctlpar;

  logic         sch_req_valid;
  logic         sch_req_ready = 1;
  logic         sch_req_write;
  logic [29:0]  sch_req_addr;
  logic [7:0]   sch_req_tag;
  logic [3:0]   sch_req_order;
  logic         sch_req_first;
  logic         sch_req_par;
  logic         sch_wd_valid;
  logic         sch_wd_ready = 1;
  logic [255:0] sch_wd_data;
  logic [31:0]  sch_wd_mask;
  logic         sch_wd_last;
  logic [31:0]  sch_wd_datapar;
  logic         sch_wd_ctlpar;
  logic         sch_rd_valid = 0;
  logic         sch_rd_ready;
  logic [255:0] sch_rd_data = 0;
  logic [7:0]   sch_rd_tag = 0;
  logic         sch_rd_beat = 0;
  logic [31:0]  sch_rd_datapar = '1;
  logic         sch_rd_ctlpar = 1;

  logic         apb_presetn = 1;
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

  // POWER-UP INSTANCE

  // A second copy powers up with its core clock stopped: both resets are
  // asserted and the APB reset is released before clk ever runs. It sees no
  // AXI or scheduler traffic, only APB reads of the log.
  logic         cold_clk = 0;
  bit           cold_clk_run = 0;
  logic         cold_rst_n = 1;
  logic         cold_presetn = 1;
  logic         cold_psel = 0;
  logic         cold_penable = 0;
  logic [11:0]  cold_paddr = 0;
  logic         cold_pctlpar = 1;
  logic         cold_pready;
  logic [31:0]  cold_prdata;
  logic [3:0]   cold_prdatapar;
  logic         cold_pslverr;
  logic [4:0]   cold_faults;
  logic [15:0]  cold_scan_out;

  initial forever begin
    #(0.455ns);
    if (cold_clk_run)
      cold_clk = 1;
    #(0.454ns) cold_clk = 0;
  end

  chambal_iecc cold (
    .clk (cold_clk), .rst_n (cold_rst_n), .scan_en (1'b0), .scan_mode (1'b0), .scan_in (16'h0),
    .scan_out (cold_scan_out),
    .axi_awvalid (1'b0), .axi_awready (), .axi_awid (8'h0), .axi_awaddr (36'h0), .axi_awlen (8'h0),
    .axi_awsize (3'd5), .axi_awburst (2'd1), .axi_awpar (1'b1),
    .axi_wvalid (1'b0), .axi_wready (), .axi_wdata (256'h0), .axi_wstrb (32'h0), .axi_wlast (1'b0),
    .axi_wdatapar ('1), .axi_wctlpar (1'b1),
    .axi_bvalid (), .axi_bready (1'b1), .axi_bid (), .axi_bresp (), .axi_bpar (),
    .axi_arvalid (1'b0), .axi_arready (), .axi_arid (8'h0), .axi_araddr (36'h0), .axi_arlen (8'h0),
    .axi_arsize (3'd5), .axi_arburst (2'd1), .axi_arpar (1'b1),
    .axi_rvalid (), .axi_rready (1'b1), .axi_rid (), .axi_rdata (), .axi_rresp (), .axi_rlast (),
    .axi_rpoison (), .axi_rdatapar (), .axi_rctlpar (),
    .sch_req_valid (), .sch_req_ready (1'b1), .sch_req_write (), .sch_req_addr (), .sch_req_tag (),
    .sch_req_order (), .sch_req_first (), .sch_req_par (),
    .sch_wd_valid (), .sch_wd_ready (1'b1), .sch_wd_data (), .sch_wd_mask (), .sch_wd_last (),
    .sch_wd_datapar (), .sch_wd_ctlpar (),
    .sch_rd_valid (1'b0), .sch_rd_ready (), .sch_rd_data (256'h0), .sch_rd_tag (8'h0), .sch_rd_beat (1'b0),
    .sch_rd_datapar ('1), .sch_rd_ctlpar (1'b1),
    .apb_pclk (apb_pclk), .apb_presetn (cold_presetn), .apb_psel (cold_psel), .apb_penable (cold_penable),
    .apb_pwrite (1'b0), .apb_paddr (cold_paddr), .apb_pwdata (32'h0), .apb_pwdatapar (4'hF),
    .apb_pctlpar (cold_pctlpar), .apb_pready (cold_pready), .apb_prdata (cold_prdata),
    .apb_prdatapar (cold_prdatapar), .apb_pslverr (cold_pslverr),
    .fault_lockstep (cold_faults[0]), .fault_uncorrectable (cold_faults[1]),
    .fault_correctable (cold_faults[2]), .fault_interface (cold_faults[3]), .fault_irq (cold_faults[4])
  );

  // UNKNOWN CHECKS

  localparam int MARGIN = 4;           // cycles after a reset release before outputs are judged
  localparam int REPORT_LIMIT = 20;

  initial $timeformat(-9, 3, " ns", 0);

  bit     core_judged = 0;
  bit     apb_judged = 0;
  int     failures = 0;
  longint core_checks = 0;
  longint apb_checks = 0;
  longint cycle = 0;

  task automatic unknown(string name, logic [255:0] value, int width);
    for (int b = 0; b < width; b++)
      if ($isunknown(value[b])) begin
        failures++;
        if (failures <= REPORT_LIMIT)
          $display("XCHECK %s unknown at %t (clk cycle %0d)", name, $realtime, cycle);
        return;
      end
  endtask

  // Control outputs must be known in every cycle. Data and the byte parity
  // that is made from it are judged only while their valid is high, because
  // data registers carry no reset.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (core_judged) begin
      core_checks <= core_checks + 1;
      unknown("axi_awready", axi_awready, 1);
      unknown("axi_wready", axi_wready, 1);
      unknown("axi_arready", axi_arready, 1);
      unknown("axi_bvalid", axi_bvalid, 1);
      unknown("axi_bid", axi_bid, 8);
      unknown("axi_bresp", axi_bresp, 2);
      unknown("axi_bpar", axi_bpar, 1);
      unknown("axi_rvalid", axi_rvalid, 1);
      unknown("axi_rid", axi_rid, 8);
      unknown("axi_rresp", axi_rresp, 2);
      unknown("axi_rlast", axi_rlast, 1);
      unknown("axi_rpoison", axi_rpoison, 4);
      unknown("axi_rctlpar", axi_rctlpar, 1);
      unknown("sch_req_valid", sch_req_valid, 1);
      unknown("sch_req_write", sch_req_write, 1);
      unknown("sch_req_tag", sch_req_tag, 8);
      unknown("sch_req_order", sch_req_order, 4);
      unknown("sch_req_first", sch_req_first, 1);
      unknown("sch_req_par", sch_req_par, 1);
      unknown("sch_wd_valid", sch_wd_valid, 1);
      unknown("sch_wd_last", sch_wd_last, 1);
      unknown("sch_wd_ctlpar", sch_wd_ctlpar, 1);
      unknown("sch_rd_ready", sch_rd_ready, 1);
      unknown("fault_lockstep", fault_lockstep, 1);
      unknown("fault_uncorrectable", fault_uncorrectable, 1);
      unknown("fault_correctable", fault_correctable, 1);
      unknown("fault_interface", fault_interface, 1);
      unknown("fault_irq", fault_irq, 1);
      unknown("scan_out", scan_out, 16);
      if (axi_rvalid === 1'b1) begin
        unknown("axi_rdata", axi_rdata, 256);
        unknown("axi_rdatapar", axi_rdatapar, 32);
      end
      if (sch_req_valid === 1'b1)
        unknown("sch_req_addr", sch_req_addr, 30);
      if (sch_wd_valid === 1'b1) begin
        unknown("sch_wd_data", sch_wd_data, 256);
        unknown("sch_wd_mask", sch_wd_mask, 32);
        unknown("sch_wd_datapar", sch_wd_datapar, 32);
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_judged) begin
      apb_checks <= apb_checks + 1;
      unknown("apb_pready", apb_pready, 1);
      unknown("apb_pslverr", apb_pslverr, 1);
      if (apb_pready === 1'b1 && apb_psel && !apb_pwrite) begin
        unknown("apb_prdata", apb_prdata, 32);
        unknown("apb_prdatapar", apb_prdatapar, 4);
      end
    end
  end

  // POWER-UP CHECKS

  localparam string FAULT_NAMES [5] = '{"fault_lockstep", "fault_uncorrectable", "fault_correctable",
                                        "fault_interface", "fault_irq"};
  localparam int COLD_REGISTERS = 5;

  bit     cold_judged = 0;
  longint cold_cycle = 0;
  longint cold_checks = 0;
  int     cold_reads = 0;
  bit     cold_reported [string];

  // A fault of the power-up copy lasts for the whole run, so each name is reported once.
  function automatic void cold_failure(string name, string what);
    if (cold_reported.exists(name))
      return;
    cold_reported[name] = 1;
    failures++;
    $display("XCHECK cold.%s %s at %t (clk cycle %0d)", name, what, $realtime, cold_cycle);
  endfunction

  always @(negedge cold_clk) begin
    cold_cycle <= cold_cycle + 1;
    if (cold_judged) begin
      cold_checks <= cold_checks + 1;
      for (int i = 0; i < 5; i++)
        if ($isunknown(cold_faults[i]))
          cold_failure(FAULT_NAMES[i], "unknown");
        else if (cold_faults[i])
          cold_failure(FAULT_NAMES[i], "asserted");
      if ($isunknown(cold_scan_out))
        cold_failure("scan_out", "unknown");
    end
  end

  // Read data is taken at the falling edge where pready is seen high.
  task automatic cold_read(string name, bit [11:0] addr, bit [31:0] expected);
    int waits = 0;
    logic [31:0] data;
    logic [3:0] parity;
    logic error;
    @(posedge apb_pclk);
    cold_psel <= 1;
    cold_penable <= 0;
    cold_paddr <= addr;
    cold_pctlpar <= ~^{addr, 1'b0};
    @(posedge apb_pclk);
    cold_penable <= 1;
    forever begin
      @(negedge apb_pclk);
      if (cold_pready === 1'b1 || waits >= 200)
        break;
      waits++;
    end
    data = cold_prdata;
    parity = cold_prdatapar;
    error = cold_pslverr;
    @(posedge apb_pclk);
    cold_psel <= 0;
    cold_penable <= 0;
    if (waits >= 200)
      cold_failure(name, "read stalled");
    else if ($isunknown({data, parity, error}))
      cold_failure(name, "unknown");
    else if (error)
      cold_failure(name, "read with PSLVERR");
    else if (data !== expected)
      cold_failure(name, $sformatf("reads 0x%08h", data));
    else if (parity !== byte_parity(256'(data))[3:0])
      cold_failure(name, "read with wrong parity");
    else
      cold_reads++;
  endtask

  initial begin
    #(2ns);
    if (!$isunknown(cold_faults)) begin
      failures++;
      $display("XCHECK the power-up copy did not start unknown, so its checks prove nothing");
    end
    cold_rst_n = 0;
    cold_presetn = 0;
    repeat (8) @(posedge apb_pclk);
    cold_presetn <= 1;
    repeat (8) @(posedge apb_pclk);

    cold_clk_run = 1;
    repeat (6) @(posedge cold_clk);
    cold_rst_n <= 1;
    repeat (MARGIN) @(posedge cold_clk);
    cold_judged = 1;
    repeat (MARGIN) @(posedge apb_pclk);

    cold_read("ID", 12'h000, 32'h1ECC_0100);
    cold_read("FAULT_STATUS", 12'h010, 32'h0);
    cold_read("LOG_INFO", 12'h020, 32'h0);
    cold_read("LOG_ADDR", 12'h024, 32'h0);
    cold_read("LOG_DETAIL", 12'h028, 32'h0);
  end

  // SCHEDULER AND DRAM

  // Reads return in request order after a fixed delay, writes land at their
  // data beats, and DRAM reads as zero where never written (zero check bytes
  // encode zero data). Everything queued is lost in a core reset.
  localparam int READ_DELAY = 120;

  typedef struct {
    logic [29:0] line;
    logic [7:0]  tag;
    logic        first;
    longint      due;
  } read_t;

  read_t        reads [$];
  logic [29:0]  write_lines [$];
  logic [255:0] dram [logic [30:0]];
  bit           write_beat = 0;
  bit           second_beat = 0;

  function automatic logic [31:0] byte_parity(logic [255:0] data);
    for (int b = 0; b < 32; b++)
      byte_parity[b] = ~^data[8*b+:8];
  endfunction

  task automatic present_beat(read_t read, bit beat);
    logic [255:0] data;
    data = dram.exists({read.line, beat}) ? dram[{read.line, beat}] : '0;
    sch_rd_valid <= 1;
    sch_rd_data <= data;
    sch_rd_tag <= read.tag;
    sch_rd_beat <= beat;
    sch_rd_datapar <= byte_parity(data);
    sch_rd_ctlpar <= ~^{read.tag, beat};
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      write_lines.delete();
      write_beat <= 0;
      second_beat <= 0;
      sch_rd_valid <= 0;
    end else begin
      if (sch_req_valid === 1'b1 && sch_req_ready) begin
        if (sch_req_write)
          write_lines.push_back(sch_req_addr);
        else
          reads.push_back('{sch_req_addr, sch_req_tag, sch_req_first, cycle + READ_DELAY});
      end

      if (sch_wd_valid === 1'b1 && sch_wd_ready && write_lines.size() > 0) begin
        logic [255:0] old;
        old = dram.exists({write_lines[0], write_beat}) ? dram[{write_lines[0], write_beat}] : '0;
        for (int b = 0; b < 32; b++)
          if (!sch_wd_mask[b])
            old[8*b+:8] = sch_wd_data[8*b+:8];
        dram[{write_lines[0], write_beat}] = old;
        write_beat <= !write_beat;
        if (write_beat)
          void'(write_lines.pop_front());
      end

      if (sch_rd_valid && sch_rd_ready === 1'b1) begin
        if (second_beat) begin
          void'(reads.pop_front());
          second_beat <= 0;
          sch_rd_valid <= 0;
        end else begin
          present_beat(reads[0], !reads[0].first);
          second_beat <= 1;
        end
      end else if (!sch_rd_valid && reads.size() > 0 && reads[0].due <= cycle) begin
        present_beat(reads[0], reads[0].first);
      end
    end
  end

  // APB MASTER

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] data);
    int waits = 0;
    @(posedge apb_pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= data;
    apb_pwdatapar <= byte_parity(256'(data))[3:0];
    apb_pctlpar <= ~^{addr, write};
    @(posedge apb_pclk);
    apb_penable <= 1;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    apb_psel <= 0;
    apb_penable <= 0;
    if (waits >= 200)
      stalled($sformatf("APB access to 0x%03h", addr));
  endtask

  task automatic program_regions();
    apb_access(1, 12'h100, 32'h0000_0000);    // entry 0: AXI 0x1_0000_0000, 1 MB, protected
    apb_access(1, 12'h104, 32'h0000_0001);
    apb_access(1, 12'h108, 32'h0400_0000);
    apb_access(1, 12'h10C, 32'h8001_1400);
    apb_access(1, 12'h110, 32'h4000_0000);    // entry 1: AXI 0x0_4000_0000, 64 KB, unprotected
    apb_access(1, 12'h118, 32'h0010_0000);
    apb_access(1, 12'h11C, 32'h8000_1000);
    apb_access(1, 12'h00C, 32'h0000_00FF);
  endtask

  // AXI MASTER

  localparam bit [35:0] PROTECTED = 36'h1_0000_0000;
  localparam bit [35:0] PLAIN = 36'h0_4000_0000;
  localparam bit [35:0] UNMAPPED = 36'h0_6000_0000;
  localparam int TRANSFER_LIMIT = 2000;

  int bursts_written = 0;
  int bursts_read = 0;

  task automatic stalled(string what);
    failures++;
    $display("XCHECK %s stalled at %t (clk cycle %0d)", what, $realtime, cycle);
  endtask

  function automatic logic [255:0] pattern(bit [35:0] addr, int beat);
    return {8{32'(addr) ^ 32'(beat * 32'h9E37_79B9) ^ 32'h5A0F_C3E1}};
  endfunction

  task automatic axi_write(bit [35:0] addr, int beats, bit [31:0] strobes, bit [7:0] id);
    int waits = 0;
    @(posedge clk);
    axi_awvalid <= 1;
    axi_awid <= id;
    axi_awaddr <= addr;
    axi_awlen <= 8'(beats - 1);
    axi_awpar <= ~^{id, addr, 8'(beats - 1), 3'd5, 2'd1};
    do @(posedge clk); while (axi_awready !== 1'b1 && ++waits < TRANSFER_LIMIT);
    axi_awvalid <= 0;
    for (int beat = 0; beat < beats; beat++) begin
      axi_wvalid <= 1;
      axi_wdata <= pattern(addr, beat);
      axi_wdatapar <= byte_parity(pattern(addr, beat));
      axi_wstrb <= strobes;
      axi_wlast <= (beat == beats - 1);
      axi_wctlpar <= ~^{strobes, beat == beats - 1};
      do @(posedge clk); while (axi_wready !== 1'b1 && ++waits < TRANSFER_LIMIT);
    end
    axi_wvalid <= 0;
    while (!(axi_bvalid === 1'b1 && axi_bid === id) && ++waits < TRANSFER_LIMIT)
      @(posedge clk);
    if (waits >= TRANSFER_LIMIT)
      stalled($sformatf("AXI write to 0x%09h", addr));
    else
      bursts_written++;
  endtask

  task automatic axi_read(bit [35:0] addr, int beats, bit [7:0] id);
    int waits = 0;
    int seen = 0;
    @(posedge clk);
    axi_arvalid <= 1;
    axi_arid <= id;
    axi_araddr <= addr;
    axi_arlen <= 8'(beats - 1);
    axi_arpar <= ~^{id, addr, 8'(beats - 1), 3'd5, 2'd1};
    do @(posedge clk); while (axi_arready !== 1'b1 && ++waits < TRANSFER_LIMIT);
    axi_arvalid <= 0;
    while (seen < beats && waits < TRANSFER_LIMIT) begin
      @(posedge clk);
      waits++;
      if (axi_rvalid === 1'b1 && axi_rid === id)
        seen++;
    end
    if (waits >= TRANSFER_LIMIT)
      stalled($sformatf("AXI read of 0x%09h", addr));
    else
      bursts_read++;
  endtask

  task automatic axi_idle();
    axi_awvalid <= 0;
    axi_wvalid <= 0;
    axi_arvalid <= 0;
  endtask

  task automatic light_traffic(bit [35:0] offset);
    axi_write(PROTECTED + offset, 2, '1, 8'h11);
    fork
      axi_read(PROTECTED + offset, 2, 8'h21);
      axi_write(PROTECTED + offset + 36'h40, 1, 32'h0000_FFFF, 8'h12);
    join
    axi_read(PROTECTED + offset + 36'h40, 2, 8'h22);
    axi_write(PLAIN + offset, 2, 32'hF0F0_F0F0, 8'h13);
    axi_read(PLAIN + offset, 2, 8'h23);
    axi_read(UNMAPPED + offset, 1, 8'h24);
  endtask

  // RESETS

  task automatic core_reset(int cycles);
    rst_n <= 0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1;
  endtask

  task automatic apb_reset(int cycles);
    @(posedge apb_pclk);
    apb_presetn <= 0;
    repeat (cycles) @(posedge apb_pclk);
    apb_presetn <= 1;
  endtask

  // SEQUENCE

  initial begin
    // Unknown start, then both resets together
    repeat (8) @(posedge clk);
    if (!$isunknown({axi_awready, axi_arready, axi_bvalid, axi_rvalid, sch_req_valid, sch_rd_ready})) begin
      failures++;
      $display("XCHECK the design did not start unknown, so the run proves nothing");
    end
    rst_n <= 0;
    apb_presetn <= 0;
    repeat (40) @(posedge clk);
    apb_presetn <= 1;
    repeat (30) @(posedge clk);
    rst_n <= 1;
    repeat (MARGIN) @(posedge clk);
    core_judged = 1;
    repeat (MARGIN) @(posedge apb_pclk);
    apb_judged = 1;

    program_regions();
    light_traffic(36'h0);

    // Core reset alone, with a read and a write open and APB accesses
    // during the reset and right after it
    fork
      begin
        fork
          axi_read(PROTECTED + 36'h1000, 2, 8'h31);
          axi_write(PROTECTED + 36'h2000, 2, '1, 8'h32);
        join
      end
      begin
        repeat (60) @(posedge clk);
        core_reset(24);
      end
    join_any
    disable fork;
    axi_idle();
    fork
      apb_access(0, 12'h000, 0);
      repeat (4) @(posedge clk);
    join
    apb_access(0, 12'h008, 0);
    repeat (MARGIN) @(posedge clk);
    program_regions();
    light_traffic(36'h3000);

    // APB reset alone under AXI traffic
    fork
      light_traffic(36'h5000);
      begin
        repeat (100) @(posedge clk);
        apb_reset(4);
      end
    join
    program_regions();
    light_traffic(36'h7000);
    repeat (200) @(posedge clk);

    if (cold_checks < 1000 || cold_reads + cold_reported.size() < COLD_REGISTERS) begin
      failures++;
      $display("XCHECK too little was judged in the power-up copy: %0d clk cycles, %0d registers read",
               cold_checks, cold_reads);
    end
    $display("XCHECK power-up copy: %0d clk cycles judged, %0d of %0d registers read back as expected",
             cold_checks, cold_reads, COLD_REGISTERS);
    if (core_checks < 1000 || apb_checks < 50 || bursts_written < 12 || bursts_read < 15) begin
      failures++;
      $display("XCHECK too little was judged: %0d clk and %0d apb_pclk cycles, %0d writes and %0d reads",
               core_checks, apb_checks, bursts_written, bursts_read);
    end
    $display("XCHECK %0d clk and %0d apb_pclk cycles judged, %0d writes and %0d reads completed",
             core_checks, apb_checks, bursts_written, bursts_read);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown outputs or stalls", failures);
    $finish;
  end

  initial begin
    #(200us);
    $display("XCHECK FAIL: time limit");
    $finish;
  end

endmodule
