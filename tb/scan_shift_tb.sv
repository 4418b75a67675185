`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MIN_COMPARED = 256;   // bits that must match after a chain's delay

  // CLOCKS

  // Both clocks run at 100 MHz in phase. Every chain stays within one
  // clock, so the phase between them does not matter.
  logic clk = 0;

  initial forever begin
    #(5ns) clk = 1;
    #(5ns) clk = 0;
  end

  // DUT

  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  chambal_iecc dut (
    .clk                 (clk),
    .rst_n               (1'b1),
    .scan_en             (1'b1),
    .scan_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .axi_awvalid         (1'b0),
    .axi_awready         (),
    .axi_awid            (8'h0),
    .axi_awaddr          (36'h0),
    .axi_awlen           (8'h0),
    .axi_awsize          (3'h5),
    .axi_awburst         (2'h1),
    .axi_awpar           (1'b0),
    .axi_wvalid          (1'b0),
    .axi_wready          (),
    .axi_wdata           (256'h0),
    .axi_wstrb           (32'h0),
    .axi_wlast           (1'b0),
    .axi_wdatapar        (32'hFFFF_FFFF),
    .axi_wctlpar         (1'b1),
    .axi_bvalid          (),
    .axi_bready          (1'b1),
    .axi_bid             (),
    .axi_bresp           (),
    .axi_bpar            (),
    .axi_arvalid         (1'b0),
    .axi_arready         (),
    .axi_arid            (8'h0),
    .axi_araddr          (36'h0),
    .axi_arlen           (8'h0),
    .axi_arsize          (3'h5),
    .axi_arburst         (2'h1),
    .axi_arpar           (1'b0),
    .axi_rvalid          (),
    .axi_rready          (1'b1),
    .axi_rid             (),
    .axi_rdata           (),
    .axi_rresp           (),
    .axi_rlast           (),
    .axi_rpoison         (),
    .axi_rdatapar        (),
    .axi_rctlpar         (),
    .sch_req_valid       (),
    .sch_req_ready       (1'b1),
    .sch_req_write       (),
    .sch_req_addr        (),
    .sch_req_tag         (),
    .sch_req_order       (),
    .sch_req_first       (),
    .sch_req_par         (),
    .sch_wd_valid        (),
    .sch_wd_ready        (1'b1),
    .sch_wd_data         (),
    .sch_wd_mask         (),
    .sch_wd_last         (),
    .sch_wd_datapar      (),
    .sch_wd_ctlpar       (),
    .sch_rd_valid        (1'b0),
    .sch_rd_ready        (),
    .sch_rd_data         (256'h0),
    .sch_rd_tag          (8'h0),
    .sch_rd_beat         (1'b0),
    .sch_rd_datapar      (32'hFFFF_FFFF),
    .sch_rd_ctlpar       (1'b1),
    .apb_pclk            (clk),
    .apb_presetn         (1'b1),
    .apb_psel            (1'b0),
    .apb_penable         (1'b0),
    .apb_pwrite          (1'b0),
    .apb_paddr           (12'h0),
    .apb_pwdata          (32'h0),
    .apb_pwdatapar       (4'hF),
    .apb_pctlpar         (1'b1),
    .apb_pready          (),
    .apb_prdata          (),
    .apb_prdatapar       (),
    .apb_pslverr         (),
    .fault_lockstep      (),
    .fault_uncorrectable (),
    .fault_correctable   (),
    .fault_interface     (),
    .fault_irq           ()
  );

  // PATTERN AND RECORD

  // Each chain gets its own pseudo-random sequence, so a chain that shows
  // another chain's input, or its own at the wrong delay, does not match.
  int        cycles = 4000;
  bit [31:0] state [CHAINS];
  bit        sent [CHAINS][$];
  logic      seen [CHAINS][$];

  initial begin
    void'($value$plusargs("shift_cycles=%d", cycles));
    for (int c = 0; c < CHAINS; c++)
      state[c] = 32'h1234_5678 + 32'(c) * 32'h9E37_79B9;
  end

  // The input changes at the falling edge and the output is taken just before
  // it, so both are stable around the rising edge.
  always @(negedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      seen[c].push_back(scan_out[c]);
      state[c] ^= state[c] << 13;
      state[c] ^= state[c] >> 17;
      state[c] ^= state[c] << 5;
      sent[c].push_back(state[c][0]);
      scan_in[c] <= state[c][0];
    end
  end

  // JUDGEMENT

  // A chain of length L shows the bit sent in cycle t at its output in cycle
  // t + L, the same or inverted for the whole run.
  function automatic bit delayed_copy(int c, int delay, bit inverted);
    for (int t = delay; t < seen[c].size(); t++)
      if (seen[c][t] !== (sent[c][t - delay] ^ inverted))
        return 0;
    return 1;
  endfunction

  initial begin
    int found;
    int length;
    bit inverted;
    repeat (cycles) @(posedge clk);
    #(1ns);
    found = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = -1;
      inverted = 0;
      for (int delay = 1; delay + MIN_COMPARED <= seen[c].size() && length < 0; delay++)
        for (int polarity = 0; polarity < 2 && length < 0; polarity++)
          if (delayed_copy(c, delay, polarity[0])) begin
            length = delay;
            inverted = polarity[0];
          end
      if (length < 0)
        $display("SCAN chain %0d shows no delayed copy of its input in %0d cycles", c, cycles);
      else begin
        $display("SCAN chain %0d length %0d %s", c, length, inverted ? "inverted" : "not inverted");
        found++;
      end
    end
    $display("SCAN SHIFT %0d of %0d chains shift", found, CHAINS);
    $finish;
  end

endmodule
