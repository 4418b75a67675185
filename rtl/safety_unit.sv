// APB registers, error log, fault injection controls and fault outputs.
module safety_unit (
  input  logic              apb_pclk,
  input  logic              apb_presetn_sync,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  input  logic [3:0]        apb_pwdatapar,
  input  logic              apb_pctlpar,
  output logic              apb_pready,
  output logic [31:0]       apb_prdata,
  output logic [3:0]        apb_prdatapar,
  output logic              apb_pslverr,

  input  logic              clk,
  input  logic              rst_n,

  input  logic [8:0]        err_valid,
  input  logic [8:0][3:0]   err_type,
  input  logic [8:0][29:0]  err_addr,
  input  logic [8:0][12:0]  err_detail,
  input  logic [8:0][7:0]   err_status,

  output logic [7:0][143:0] region_table,
  output logic              table_hold,
  input  logic              translate_idle,

  output logic              inject_arm,
  output logic              inject_continuous,
  output logic              inject_copy,
  output logic [1:0]        inject_path,
  output logic              inject_two_bits,
  output logic [7:0]        inject_bit0,
  output logic [7:0]        inject_bit1,
  input  logic              inject_fired,

  output logic              flush_start,
  input  logic              flush_busy,
  input  logic              cache_dirty,

  output logic              fault_lockstep,
  output logic              fault_uncorrectable,
  output logic              fault_correctable,
  output logic              fault_interface,
  output logic              fault_irq
);

  localparam logic [31:0] ID_VALUE = 32'h1ECC_0100;

  // Writable bits of REGION_AXI_LO, REGION_AXI_HI, REGION_DRAM_LO and REGION_CFG
  localparam logic [3:0][31:0] REGION_WRITE_MASK = {
    32'h8001_3F0F,
    32'hFFFF_F000,
    32'h0000_000F,
    32'hFFFF_F000
  };

  localparam int APB_UNIT = 2;            // unit 3 at index 2
  localparam logic [3:0] TYPE_PARITY = 4'd1;
  localparam int STATUS_PARITY = 3;

  // ======================================================================
  // APB CLOCK DOMAIN
  // ======================================================================

  logic        core_ready;                // core out of reset, seen in apb_pclk
  logic        ack_seen;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_rdata;

  logic        request;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        request_parity_error;

  // This synchronizer has no reset, so an access just after an APB reset sees the true core state.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_ready)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_presetn_sync),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // PARITY CHECKS
  logic       access;
  logic       control_parity_ok;
  logic [3:0] data_parity_ok;
  logic       parity_bad;

  assign access = apb_psel && apb_penable && !apb_pready;
  assign control_parity_ok = ^{apb_pctlpar, apb_paddr, apb_pwrite};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      data_parity_ok[b] = ^{apb_pwdatapar[b], apb_pwdata[8*b+:8]};
    end
  end

  // Write data parity is checked on writes alone.
  assign parity_bad = !control_parity_ok || (apb_pwrite && !(&data_parity_ok));

  // REQUEST AND COMPLETION
  // A request is raised only after the acknowledge of the previous one has fallen.
  always_ff @(posedge apb_pclk) begin
    if (!apb_presetn_sync) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      apb_prdatapar <= 4'hF;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      apb_prdatapar <= 4'hF;

      if (access && !request) begin
        if (!core_ready) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (!ack_seen) begin
          request <= 1'b1;
        end
      end

      // A waiting request is answered by the core side alone, also when the core enters reset.
      if (request && ack_seen) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= core_error;
        apb_prdata <= core_rdata;
        for (int b = 0; b < 4; b++) begin
          apb_prdatapar[b] <= ~^core_rdata[8*b+:8];
        end
      end
    end
  end

  // LOG CLEAR REQUEST
  // The APB reset's clear of the log and fault state is held as a request until the core clock
  // has taken it, because the core clock may not run while the APB reset is asserted (the PLL
  // that makes it is started over APB). The acknowledge is taken only while the core is seen out
  // of reset, because clear_taken may hold its power-up value until clk has run.
  logic clear_request;
  logic clear_taken;                      // request seen in clk
  logic clear_done;                       // clear_taken seen back in apb_pclk

  always_ff @(posedge apb_pclk) begin
    if (!apb_presetn_sync) begin
      clear_request <= 1'b1;
    end else if (clear_done && core_ready) begin
      clear_request <= 1'b0;
    end
  end

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_clear_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_presetn_sync),
    .d     (clear_taken),
    .q     (clear_done)
  );

  // Held while the request is high, and read from the core clock only then.
  always_ff @(posedge apb_pclk) begin
    if (access && !request && core_ready && !ack_seen) begin
      request_addr <= apb_paddr;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
      request_parity_error <= parity_bad;
    end
  end

  // ======================================================================
  // CORE CLOCK DOMAIN
  // ======================================================================

  logic request_seen;

  // Kept out of the core reset, so that a request waiting in reset is still seen and refused.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // Kept out of the core reset, because the log and FAULT_STATUS must survive it. The log and
  // fault state are cleared while the synchronized request is high.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_clear_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (clear_request),
    .q     (clear_taken)
  );

  // ADDRESS DECODE
  logic       waiting;
  logic       start;
  logic       select_id;
  logic       select_ctrl;
  logic       select_status;
  logic       select_irq_enable;
  logic       select_fault_status;
  logic       select_log_info;
  logic       select_log_addr;
  logic       select_log_detail;
  logic       select_log_clear;
  logic       select_inject;
  logic       select_region;
  logic       mapped;
  logic [2:0] region_index;
  logic [1:0] region_word;

  assign waiting = request_seen && !core_ack && !table_hold;
  assign start = waiting && rst_n;

  assign select_id = (request_addr == 12'h000);
  assign select_ctrl = (request_addr == 12'h004);
  assign select_status = (request_addr == 12'h008);
  assign select_irq_enable = (request_addr == 12'h00C);
  assign select_fault_status = (request_addr == 12'h010);
  assign select_log_info = (request_addr == 12'h020);
  assign select_log_addr = (request_addr == 12'h024);
  assign select_log_detail = (request_addr == 12'h028);
  assign select_log_clear = (request_addr == 12'h02C);
  assign select_inject = (request_addr == 12'h040);
  assign select_region = (request_addr[11:7] == 5'b00010) && (request_addr[1:0] == 2'b00);
  assign region_index = request_addr[6:4];
  assign region_word = request_addr[3:2];

  assign mapped = select_id || select_ctrl || select_status || select_irq_enable || select_fault_status
               || select_log_info || select_log_addr || select_log_detail || select_log_clear
               || select_inject || select_region;

  logic write_accepted;
  logic apb_parity_event;

  assign write_accepted = start && request_write && !request_parity_error;
  assign apb_parity_event = start && request_parity_error;

  // REGISTERS CLEARED BY THE CORE RESET
  logic [7:0]            irq_enable;
  logic [7:0][3:0][31:0] region_register;
  logic [7:0][3:0][3:0]  region_parity;
  logic [31:0]           region_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      flush_start <= 1'b0;
    end else begin
      flush_start <= write_accepted && select_ctrl && request_wdata[0];
      if (write_accepted && select_irq_enable) begin
        irq_enable <= request_wdata[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
      inject_continuous <= 1'b0;
      inject_copy <= 1'b0;
      inject_path <= '0;
      inject_two_bits <= 1'b0;
      inject_bit0 <= '0;
      inject_bit1 <= '0;
    end else if (write_accepted && select_inject) begin
      inject_arm <= request_wdata[0];
      inject_continuous <= request_wdata[1];
      inject_copy <= request_wdata[2];
      inject_path <= request_wdata[4:3];
      inject_two_bits <= request_wdata[5];
      inject_bit0 <= request_wdata[15:8];
      inject_bit1 <= request_wdata[23:16];
    end else if (inject_fired && !inject_continuous) begin
      inject_arm <= 1'b0;
    end
  end

  // Reset parity is that of all-zero bytes, so an empty table reads back clean.
  assign region_value = request_wdata & REGION_WRITE_MASK[region_word];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_register <= '0;
      region_parity <= '1;
    end else if (table_hold && translate_idle) begin
      region_register[region_index][region_word] <= region_value;
      for (int b = 0; b < 4; b++) begin
        region_parity[region_index][region_word][b] <= ~^region_value[8*b+:8];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      region_table[r] = {region_parity[r], region_register[r]};
    end
  end

  // ERROR EVENTS
  logic [8:0]       event_valid;
  logic [8:0][3:0]  event_type;
  logic             any_event;
  logic [3:0]       first_unit;
  logic [3:0]       first_type;
  logic [29:0]      first_addr;
  logic [12:0]      first_detail;
  logic [7:0]       status_set;

  always_comb begin
    event_valid = err_valid;
    event_type = err_type;
    if (apb_parity_event) begin
      event_valid[APB_UNIT] = 1'b1;
      event_type[APB_UNIT] = TYPE_PARITY;
    end
  end

  // Lowest-numbered unit wins. The APB event carries no address or detail.
  always_comb begin
    first_unit = '0;
    first_type = '0;
    first_addr = '0;
    first_detail = '0;
    for (int u = 8; u >= 0; u--) begin
      if (event_valid[u]) begin
        first_unit = 4'(u + 1);
        first_type = event_type[u];
        first_addr = (u == APB_UNIT && apb_parity_event) ? 30'd0 : err_addr[u];
        first_detail = (u == APB_UNIT && apb_parity_event) ? 13'd0 : err_detail[u];
      end
    end
  end

  assign any_event = |event_valid;

  always_comb begin
    status_set = '0;
    for (int u = 0; u < 9; u++) begin
      status_set = status_set | err_status[u];
    end
    status_set[STATUS_PARITY] = status_set[STATUS_PARITY] || apb_parity_event;
  end

  // FAULT STATUS AND LOG
  // Cleared by the APB reset alone, so the record of a fault survives a core reset.
  logic [7:0]  fault_status;
  logic        log_valid;
  logic        log_repeat;
  logic [3:0]  log_unit;
  logic [3:0]  log_type;
  logic [29:0] log_addr;
  logic [12:0] log_detail;
  logic        log_clear;
  logic        repeat_hit;

  assign log_clear = write_accepted && select_log_clear && request_wdata[0];

  always_comb begin
    repeat_hit = 1'b0;
    for (int u = 0; u < 9; u++) begin
      if (log_unit == 4'(u + 1) && event_valid[u] && event_type[u] == log_type) begin
        repeat_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_taken) begin
      fault_status <= '0;
    end else if (write_accepted && select_fault_status) begin
      fault_status <= (fault_status & ~request_wdata[7:0]) | status_set;
    end else begin
      fault_status <= fault_status | status_set;
    end
  end

  // An event in the cycle of a LOG_CLEAR write becomes the new first error.
  always_ff @(posedge clk) begin
    if (clear_taken) begin
      log_valid <= 1'b0;
      log_repeat <= 1'b0;
      log_unit <= '0;
      log_type <= '0;
      log_addr <= '0;
      log_detail <= '0;
    end else if (log_clear || !log_valid) begin
      log_valid <= any_event;
      log_repeat <= 1'b0;
      log_unit <= first_unit;
      log_type <= first_type;
      log_addr <= first_addr;
      log_detail <= first_detail & 13'h17FF;
    end else if (repeat_hit) begin
      log_repeat <= 1'b1;
    end
  end

  // FAULT OUTPUTS
  // Held through a core reset, cleared by the APB reset.
  always_ff @(posedge clk) begin
    if (clear_taken) begin
      fault_lockstep <= 1'b0;
      fault_uncorrectable <= 1'b0;
      fault_correctable <= 1'b0;
      fault_interface <= 1'b0;
      fault_irq <= 1'b0;
    end else if (rst_n) begin
      fault_lockstep <= fault_status[0];
      fault_uncorrectable <= fault_status[1];
      fault_correctable <= fault_status[2];
      fault_interface <= fault_status[3];
      fault_irq <= |(fault_status & irq_enable);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_ctrl) begin
      read_value[0] = flush_busy || flush_start;
    end
    if (select_status) begin
      read_value[2:0] = {cache_dirty, table_hold, flush_busy};
    end
    if (select_irq_enable) begin
      read_value[7:0] = irq_enable;
    end
    if (select_fault_status) begin
      read_value[7:0] = fault_status;
    end
    if (select_log_info) begin
      read_value = {log_valid, log_repeat, 18'd0, log_unit, 4'd0, log_type};
    end
    if (select_log_addr) begin
      read_value[29:0] = log_addr;
    end
    if (select_log_detail) begin
      read_value[12:0] = log_detail;
    end
    if (select_inject) begin
      read_value[23:0] = {inject_bit1, inject_bit0, 2'd0, inject_two_bits, inject_path, inject_copy, inject_continuous, inject_arm};
    end
    if (select_region) begin
      read_value = region_register[region_index][region_word];
    end
  end

  // ACCESS SEQUENCE
  // A region write holds new translations off and is applied once none is in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_hold <= 1'b0;
    end else if (start && request_write && select_region && !request_parity_error) begin
      table_hold <= 1'b1;
    end else if (table_hold && translate_idle) begin
      table_hold <= 1'b0;
    end
  end

  // The response and acknowledge are kept through a core reset, which refuses a waiting request
  // with PSLVERR instead. Every access thus gets exactly one answer, from the core side, and the
  // response is never changed while the APB side may sample it.
  always_ff @(posedge clk) begin
    if (waiting && (!rst_n || request_parity_error)) begin
      core_ack <= 1'b1;
      core_error <= 1'b1;
      core_rdata <= '0;
    end else if (start && !(request_write && select_region)) begin
      core_ack <= 1'b1;
      core_error <= !mapped;
      core_rdata <= request_write ? 32'd0 : read_value;
    end else if (table_hold && translate_idle && rst_n) begin
      core_ack <= 1'b1;
      core_error <= 1'b0;
      core_rdata <= '0;
    end

    if (!request_seen) begin
      core_ack <= 1'b0;
    end
  end

endmodule
