// Inline-ECC datapath between the memory NoC and one LPDDR5X channel scheduler, with a lockstep-checked core.
module chambal_iecc #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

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

  output logic         sch_req_valid,
  input  logic         sch_req_ready,
  output logic         sch_req_write,
  output logic [29:0]  sch_req_addr,
  output logic [7:0]   sch_req_tag,
  output logic [3:0]   sch_req_order,
  output logic         sch_req_first,
  output logic         sch_req_par,
  output logic         sch_wd_valid,
  input  logic         sch_wd_ready,
  output logic [255:0] sch_wd_data,
  output logic [31:0]  sch_wd_mask,
  output logic         sch_wd_last,
  output logic [31:0]  sch_wd_datapar,
  output logic         sch_wd_ctlpar,
  input  logic         sch_rd_valid,
  output logic         sch_rd_ready,
  input  logic [255:0] sch_rd_data,
  input  logic [7:0]   sch_rd_tag,
  input  logic         sch_rd_beat,
  input  logic [31:0]  sch_rd_datapar,
  input  logic         sch_rd_ctlpar,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pwdatapar,
  input  logic         apb_pctlpar,
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic [3:0]   apb_prdatapar,
  output logic         apb_pslverr,
  output logic         fault_lockstep,
  output logic         fault_uncorrectable,
  output logic         fault_correctable,
  output logic         fault_interface,
  output logic         fault_irq
);

  localparam int ELB_DEPTH = 5;
  localparam int MWQ_DEPTH = 4;
  localparam int MAIN_IN_WIDTH = 598;
  localparam int OUT_WIDTH = 656;
  localparam int DECODE_OUT_WIDTH = 297;   // decoder outputs, the low end of the compared vector

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // Tracker entry e owns read context 63 - e, so the top half of the contexts must cover the entries.
  if (TRACKER_ENTRIES < 16 || TRACKER_ENTRIES > 32) begin : g_tracker_entries_range
    $fatal(1, "TRACKER_ENTRIES must be 16 to 32");
  end

  // ----------------------------------------------------------------------
  // RESETS
  // ----------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n_out   (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .rst_n_out   (apb_rst_n)
  );

  // Each unit takes the core reset from a register of its own, so that the synchronizer drives ten
  // flops and not the whole core. The copies are cleared asynchronously by rst_n, so they are low
  // as soon as it falls, also while clk is stopped, and they load the synchronizer's output: every
  // unit leaves reset one cycle after the synchronizer, all in the same cycle. The two lockstep
  // copies and the comparator have one each, so they share no driver.
  logic core_reset_axi;
  logic core_reset_sched;
  logic core_reset_write;
  logic core_reset_read;
  logic core_reset_cache;
  logic core_reset_tracker;
  logic core_reset_main;
  logic core_reset_check;
  logic core_reset_compare;
  logic core_reset_safety;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_axi <= 1'b0;
      core_reset_sched <= 1'b0;
      core_reset_write <= 1'b0;
      core_reset_read <= 1'b0;
      core_reset_cache <= 1'b0;
      core_reset_tracker <= 1'b0;
      core_reset_main <= 1'b0;
      core_reset_check <= 1'b0;
      core_reset_compare <= 1'b0;
      core_reset_safety <= 1'b0;
    end else begin
      core_reset_axi <= core_rst_n;
      core_reset_sched <= core_rst_n;
      core_reset_write <= core_rst_n;
      core_reset_read <= core_rst_n;
      core_reset_cache <= core_rst_n;
      core_reset_tracker <= core_rst_n;
      core_reset_main <= core_rst_n;
      core_reset_check <= core_rst_n;
      core_reset_compare <= core_rst_n;
      core_reset_safety <= core_rst_n;
    end
  end

  // ----------------------------------------------------------------------
  // SIGNALS BETWEEN UNITS
  // ----------------------------------------------------------------------

  // Safety unit
  logic [7:0][143:0] region_table;
  logic              table_hold;
  logic              translate_idle;
  logic              inject_arm;
  logic              inject_continuous;
  logic              inject_copy;
  logic [1:0]        inject_path;
  logic              inject_two_bits;
  logic [7:0]        inject_bit0;
  logic [7:0]        inject_bit1;
  logic              inject_fired;
  logic              flush_start;
  logic              flush_busy;
  logic              cache_dirty;
  logic [8:0]        err_valid;
  logic [8:0][3:0]   err_type;
  logic [8:0][29:0]  err_addr;
  logic [8:0][12:0]  err_detail;
  logic [8:0][7:0]   err_status;

  // Line commands and translation
  logic         front_ready;
  logic         line_emit;
  logic         line_valid;
  logic [29:0]  line_addr;
  logic         line_write;
  logic [7:0]   line_id;
  logic [1:0]   line_beats;
  logic         line_first;
  logic         line_last;
  logic         line_error;
  logic [8:0]   line_count;
  logic         line_inject_main;
  logic         line_inject_check;
  logic         translate_out_valid;
  logic [29:0]  translate_out_data_line;
  logic [29:0]  translate_out_check_line;
  logic [2:0]   translate_out_word;
  logic         translate_out_protected;
  logic [2:0]   translate_out_region;
  logic         translate_out_decode_error;
  logic         translate_out_table_parity_error;

  // W, B and R
  logic         w_valid;
  logic [255:0] w_data;
  logic [31:0]  w_strb;
  logic [3:0]   w_poison;
  logic         w_last;
  logic         w_strb_full;
  logic         w_strb_any;
  logic         w_pop;
  logic         wlast_error;
  logic [29:0]  w_line;
  logic [29:0]  w_burst_line;
  logic         b_push;
  logic [7:0]   b_id;
  logic [1:0]   b_resp;
  logic         b_space;
  logic         r_push;
  logic [7:0]   r_id;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic [3:0]   r_poison;
  logic         r_space_ok;
  logic         r_can_push;

  // Lookup
  logic         lookup_valid;
  logic [29:0]  lookup_check_line;
  logic [2:0]   lookup_word;
  logic         lookup_need_word;
  logic         lookup_result_valid;
  logic         lookup_result_retry;
  logic         lookup_result_alloc;
  logic [5:0]   lookup_result_set;
  logic [1:0]   lookup_result_way;
  logic [5:0]   pin_query_set;
  logic         lookup_hold;
  logic [3:0]   pin_sched;
  logic [3:0]   pin_write;
  logic [3:0]   pin_tracker;

  // Write records
  logic         record_valid;
  logic [7:0]   record_id;
  logic [1:0]   record_beats;
  logic         record_first;
  logic         record_last;
  logic         record_local;
  logic [8:0]   record_count;
  logic [29:0]  record_line;
  logic [2:0]   record_region;
  logic         record_protected;
  logic [5:0]   record_set;
  logic [1:0]   record_way;
  logic [2:0]   record_word;
  logic         record_checked;
  logic         record_read_block;
  logic         record_write_busy;
  logic         record_elb_match;
  logic         record_join_valid;
  logic [5:0]   record_join_entry;
  logic         record_pop;
  logic         admitted_to_tracker;
  logic         admitted_to_elb;
  logic [5:0]   admitted_entry;
  logic [1:0]   admitted_entry_beats;

  // Pending writes
  logic [ELB_DEPTH-1:0]              elb_item_valid;
  logic [ELB_DEPTH-1:0][29:0]        elb_item_line;
  logic [TRACKER_ENTRIES-1:0]        tracker_item_valid;
  logic [TRACKER_ENTRIES-1:0][29:0]  tracker_item_line;
  logic [TRACKER_ENTRIES-1:0]        tracker_item_joinable;
  logic [TRACKER_ENTRIES-1:0][1:0]   tracker_item_beats;
  logic [MWQ_DEPTH-1:0]              mwq_item_valid;
  logic [MWQ_DEPTH-1:0][29:0]        mwq_item_line;

  // Presence, snapshot, refetch, update
  logic         presence_a_valid;
  logic [5:0]   presence_a_set;
  logic [1:0]   presence_a_way;
  logic [2:0]   presence_a_word;
  logic         presence_a_ok;
  logic         presence_b_valid;
  logic [5:0]   presence_b_set;
  logic [1:0]   presence_b_way;
  logic [2:0]   presence_b_word;
  logic         presence_b_ok;
  logic         snapshot_valid;
  logic [5:0]   snapshot_set;
  logic [1:0]   snapshot_way;
  logic [2:0]   snapshot_word;
  logic         bank_ok;
  logic [63:0]  snapshot_data;
  logic [7:0]   snapshot_parity;
  logic         snapshot_dirty;
  logic         refetch_valid;
  logic [5:0]   refetch_set;
  logic [1:0]   refetch_way;
  logic         refetch_accept;
  logic         update_valid;
  logic [5:0]   update_set;
  logic [1:0]   update_way;
  logic [2:0]   update_word;
  logic [63:0]  update_check;

  // Read sources and contexts
  logic         fill_request_valid;
  logic [29:0]  fill_request_line;
  logic [3:0]   fill_request_slot;
  logic         fill_grant;
  logic         tracker_read_valid;
  logic [5:0]   tracker_read_entry;
  logic [29:0]  tracker_read_line;
  logic [5:0]   tracker_read_set;
  logic [1:0]   tracker_read_way;
  logic [2:0]   tracker_read_word;
  logic         tracker_read_grant;
  logic         tracker_snapshot_request;
  logic         tracker_snapshot_grant;
  logic         context_free_valid;
  logic [5:0]   context_free_index;
  logic         context_alloc;
  logic         context_tracker;
  logic [5:0]   context_index;
  logic [63:0]  context_live;
  logic [63:0]  context_reserved;
  logic         tracker_snapshot_capture;
  logic         tracker_snapshot_present;
  logic [5:0]   tracker_snapshot_entry;
  logic [7:0]   context_id;
  logic [1:0]   context_beats;
  logic         context_first;
  logic         context_last;
  logic         context_protected;
  logic [29:0]  context_line;
  logic [63:0]  context_check;
  logic [7:0]   context_parity;
  logic         local_idle;
  logic         local_busy;
  logic         local_start;
  logic [7:0]   local_id;
  logic [8:0]   local_count;
  logic         local_last;

  // Write sources
  logic         writeback_valid;
  logic [29:0]  writeback_line;
  logic         writeback_grant;
  logic [255:0] writeback_beat0;
  logic [255:0] writeback_beat1;
  logic         writeback_sent;
  logic         writeback_queued;
  logic         mwq_valid;
  logic [29:0]  mwq_line;
  logic [5:0]   mwq_set;
  logic [1:0]   mwq_way;
  logic [2:0]   mwq_word;
  logic [63:0]  mwq_check;
  logic         mwq_grant;
  logic [255:0] mwq_beat0;
  logic [255:0] mwq_beat1;
  logic         mwq_sent;
  logic         elb_valid;
  logic [29:0]  elb_line;
  logic         elb_protected;
  logic [5:0]   elb_set;
  logic [1:0]   elb_way;
  logic [2:0]   elb_word;
  logic [63:0]  elb_check;
  logic         elb_grant;
  logic [255:0] elb_beat0;
  logic [255:0] elb_beat1;
  logic [31:0]  elb_mask0;
  logic [31:0]  elb_mask1;
  logic         elb_sent;

  // Read return
  logic         rd_valid;
  logic [255:0] rd_data;
  logic [7:0]   rd_tag;
  logic         rd_beat;
  logic [31:0]  rd_datapar;
  logic [31:0]  rd_byte_error;
  logic [63:0]  rd_select;
  logic         tracker_keep;
  logic [29:0]  beat_line;
  logic         merge_beat_valid;
  logic [5:0]   merge_beat_entry;
  logic         merge_beat_index;
  logic [3:0]   merge_beat_poison;

  // Partial lines and the merge
  logic         partial_valid;
  logic         partial_join;
  logic [5:0]   partial_join_entry;
  logic [29:0]  partial_line;
  logic [5:0]   partial_set;
  logic [1:0]   partial_way;
  logic [2:0]   partial_word;
  logic [1:0]   partial_beats;
  logic [255:0] partial_data0;
  logic [255:0] partial_data1;
  logic [31:0]  partial_strb0;
  logic [31:0]  partial_strb1;
  logic [3:0]   partial_poison0;
  logic [3:0]   partial_poison1;
  logic         partial_accept;
  logic         merge_valid;
  logic [255:0] merge_data;
  logic [3:0]   merge_poison;
  logic [1:0]   merge_index;
  logic         merge_beat;
  logic         merged_valid;
  logic [1:0]   merged_index;
  logic         merged_beat;
  logic [255:0] merged_data;
  logic [31:0]  merged_check;

  // Lockstep group inputs, registered in the units that drive them
  logic         encode_valid;
  logic [255:0] encode_data;
  logic         encode_inject_main;
  logic         encode_inject_check;
  logic         decode_valid;
  logic         decode_protected;
  logic [255:0] decode_data;
  logic [31:0]  decode_check;
  logic         decode_inject_main;
  logic         decode_inject_check;

  // Main copy outputs
  logic         encode_out_valid;
  logic [255:0] encode_out_data;
  logic [31:0]  encode_out_check;
  logic         decode_out_valid;
  logic [255:0] decode_out_data;
  logic [3:0]   decode_out_correctable;
  logic [3:0]   decode_out_uncorrectable;
  logic [31:0]  decode_out_syndrome;

  logic [3:0]   inject_fired_unit;
  logic         lockstep_mismatch;

  assign inject_fired = |inject_fired_unit;

  // ----------------------------------------------------------------------
  // WEST INTERFACE
  // ----------------------------------------------------------------------

  axi_if u_axi (
    .clk                (clk),
    .rst_n              (core_reset_axi),
    .scan_en            (scan_en),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awpar          (axi_awpar),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_wdatapar       (axi_wdatapar),
    .axi_wctlpar        (axi_wctlpar),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_bpar           (axi_bpar),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arpar          (axi_arpar),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rpoison        (axi_rpoison),
    .axi_rdatapar       (axi_rdatapar),
    .axi_rctlpar        (axi_rctlpar),
    .table_hold         (table_hold),
    .translate_idle     (translate_idle),
    .front_ready        (front_ready),
    .line_emit          (line_emit),
    .line_valid         (line_valid),
    .line_addr          (line_addr),
    .line_write         (line_write),
    .line_id            (line_id),
    .line_beats         (line_beats),
    .line_first         (line_first),
    .line_last          (line_last),
    .line_error         (line_error),
    .line_count         (line_count),
    .line_inject_main   (line_inject_main),
    .line_inject_check  (line_inject_check),
    .w_valid            (w_valid),
    .w_data             (w_data),
    .w_strb             (w_strb),
    .w_poison           (w_poison),
    .w_last             (w_last),
    .w_strb_full        (w_strb_full),
    .w_strb_any         (w_strb_any),
    .w_pop              (w_pop),
    .wlast_error        (wlast_error),
    .w_line             (w_line),
    .w_burst_line       (w_burst_line),
    .b_push             (b_push),
    .b_id               (b_id),
    .b_resp             (b_resp),
    .b_space            (b_space),
    .r_push             (r_push),
    .r_id               (r_id),
    .r_data             (r_data),
    .r_resp             (r_resp),
    .r_last             (r_last),
    .r_poison           (r_poison),
    .r_space_ok         (r_space_ok),
    .r_can_push         (r_can_push),
    .inject_arm         (inject_arm),
    .inject_continuous  (inject_continuous),
    .inject_copy        (inject_copy),
    .inject_path        (inject_path),
    .inject_fired       (inject_fired_unit[0]),
    .err_valid          (err_valid[0]),
    .err_type           (err_type[0]),
    .err_addr           (err_addr[0]),
    .err_detail         (err_detail[0]),
    .err_status         (err_status[0])
  );

  // ----------------------------------------------------------------------
  // LOCKSTEP GROUP
  // ----------------------------------------------------------------------

  logic [MAIN_IN_WIDTH-1:0] main_in;
  logic [MAIN_IN_WIDTH-1:0] check_in;
  logic [OUT_WIDTH-1:0]     main_out;
  logic [OUT_WIDTH-1:0]     check_out;

  // The checker's injection enables ride in the delayed inputs in place of the main copy's.
  assign main_in = {line_valid, line_addr, line_inject_check,
                    encode_valid, encode_data, encode_inject_check,
                    decode_valid, decode_protected, decode_data, decode_check, decode_inject_check,
                    inject_two_bits, inject_bit0, inject_bit1};

  logic         check_translate_valid;
  logic [29:0]  check_translate_line;
  logic         check_inject_address;
  logic         check_encode_valid;
  logic [255:0] check_encode_data;
  logic         check_inject_data;
  logic         check_decode_valid;
  logic         check_decode_protected;
  logic [255:0] check_decode_data;
  logic [31:0]  check_decode_check;
  logic         check_inject_check;
  logic         check_inject_two_bits;
  logic [7:0]   check_inject_bit0;
  logic [7:0]   check_inject_bit1;

  assign {check_translate_valid, check_translate_line, check_inject_address,
          check_encode_valid, check_encode_data, check_inject_data,
          check_decode_valid, check_decode_protected, check_decode_data, check_decode_check, check_inject_check,
          check_inject_two_bits, check_inject_bit0, check_inject_bit1} = check_in;

  lockstep_core u_main (
    .clk                              (clk),
    .rst_n                            (core_reset_main),
    .region_table                     (region_table),
    .translate_valid                  (line_valid),
    .translate_line                   (line_addr),
    .inject_address                   (line_inject_main),
    .encode_valid                     (encode_valid),
    .encode_data                      (encode_data),
    .inject_data                      (encode_inject_main),
    .decode_valid                     (decode_valid),
    .decode_protected                 (decode_protected),
    .decode_data                      (decode_data),
    .decode_check                     (decode_check),
    .inject_check                     (decode_inject_main),
    .inject_two_bits                  (inject_two_bits),
    .inject_bit0                      (inject_bit0),
    .inject_bit1                      (inject_bit1),
    .translate_out_valid              (translate_out_valid),
    .translate_out_data_line          (translate_out_data_line),
    .translate_out_check_line         (translate_out_check_line),
    .translate_out_word               (translate_out_word),
    .translate_out_protected          (translate_out_protected),
    .translate_out_region             (translate_out_region),
    .translate_out_decode_error       (translate_out_decode_error),
    .translate_out_table_parity_error (translate_out_table_parity_error),
    .encode_out_valid                 (encode_out_valid),
    .encode_out_data                  (encode_out_data),
    .encode_out_check                 (encode_out_check),
    .decode_out_valid                 (decode_out_valid),
    .decode_out_data                  (decode_out_data),
    .decode_out_correctable           (decode_out_correctable),
    .decode_out_uncorrectable         (decode_out_uncorrectable),
    .decode_out_syndrome              (decode_out_syndrome)
  );

  lockstep_core u_check (
    .clk                              (clk),
    .rst_n                            (core_reset_check),
    .region_table                     (region_table),
    .translate_valid                  (check_translate_valid),
    .translate_line                   (check_translate_line),
    .inject_address                   (check_inject_address),
    .encode_valid                     (check_encode_valid),
    .encode_data                      (check_encode_data),
    .inject_data                      (check_inject_data),
    .decode_valid                     (check_decode_valid),
    .decode_protected                 (check_decode_protected),
    .decode_data                      (check_decode_data),
    .decode_check                     (check_decode_check),
    .inject_check                     (check_inject_check),
    .inject_two_bits                  (check_inject_two_bits),
    .inject_bit0                      (check_inject_bit0),
    .inject_bit1                      (check_inject_bit1),
    .translate_out_region             (check_out[655:653]),
    .translate_out_valid              (check_out[652]),
    .translate_out_data_line          (check_out[651:622]),
    .translate_out_check_line         (check_out[621:592]),
    .translate_out_word               (check_out[591:589]),
    .translate_out_protected          (check_out[588]),
    .translate_out_decode_error       (check_out[587]),
    .translate_out_table_parity_error (check_out[586]),
    .encode_out_valid                 (check_out[585]),
    .encode_out_data                  (check_out[584:329]),
    .encode_out_check                 (check_out[328:297]),
    .decode_out_valid                 (check_out[296]),
    .decode_out_data                  (check_out[295:40]),
    .decode_out_correctable           (check_out[39:36]),
    .decode_out_uncorrectable         (check_out[35:32]),
    .decode_out_syndrome              (check_out[31:0])
  );

  assign main_out = {translate_out_region,
                     translate_out_valid, translate_out_data_line, translate_out_check_line, translate_out_word,
                     translate_out_protected, translate_out_decode_error, translate_out_table_parity_error,
                     encode_out_valid, encode_out_data, encode_out_check,
                     decode_out_valid, decode_out_data, decode_out_correctable, decode_out_uncorrectable,
                     decode_out_syndrome};

  lockstep_compare #(
    .MAIN_IN_WIDTH (MAIN_IN_WIDTH),
    .OUT_WIDTH     (OUT_WIDTH),
    .LATE_WIDTH    (DECODE_OUT_WIDTH)
  ) u_compare (
    .clk       (clk),
    .rst_n     (core_reset_compare),
    .main_in   (main_in),
    .check_in  (check_in),
    .main_out  (main_out),
    .check_out (check_out),
    .mismatch  (lockstep_mismatch)
  );

  assign err_valid[8] = lockstep_mismatch;
  assign err_type[8] = 4'd7;
  assign err_addr[8] = '0;
  assign err_detail[8] = '0;
  assign err_status[8] = {7'd0, lockstep_mismatch};

  // ----------------------------------------------------------------------
  // EAST INTERFACE AND ORDERING
  // ----------------------------------------------------------------------

  sched_if #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES),
    .ELB_DEPTH       (ELB_DEPTH),
    .MWQ_DEPTH       (MWQ_DEPTH)
  ) u_sched (
    .clk                          (clk),
    .rst_n                        (core_reset_sched),
    .scan_en                      (scan_en),
    .sch_req_valid                (sch_req_valid),
    .sch_req_ready                (sch_req_ready),
    .sch_req_write                (sch_req_write),
    .sch_req_addr                 (sch_req_addr),
    .sch_req_tag                  (sch_req_tag),
    .sch_req_order                (sch_req_order),
    .sch_req_first                (sch_req_first),
    .sch_req_par                  (sch_req_par),
    .sch_wd_valid                 (sch_wd_valid),
    .sch_wd_ready                 (sch_wd_ready),
    .sch_wd_data                  (sch_wd_data),
    .sch_wd_mask                  (sch_wd_mask),
    .sch_wd_last                  (sch_wd_last),
    .sch_wd_datapar               (sch_wd_datapar),
    .sch_wd_ctlpar                (sch_wd_ctlpar),
    .sch_rd_valid                 (sch_rd_valid),
    .sch_rd_ready                 (sch_rd_ready),
    .sch_rd_data                  (sch_rd_data),
    .sch_rd_tag                   (sch_rd_tag),
    .sch_rd_beat                  (sch_rd_beat),
    .sch_rd_datapar               (sch_rd_datapar),
    .sch_rd_ctlpar                (sch_rd_ctlpar),
    .front_ready                  (front_ready),
    .line_emit                    (line_emit),
    .line_valid                   (line_valid),
    .line_addr                    (line_addr),
    .line_write                   (line_write),
    .line_id                      (line_id),
    .line_beats                   (line_beats),
    .line_first                   (line_first),
    .line_last                    (line_last),
    .line_error                   (line_error),
    .line_count                   (line_count),
    .translate_valid              (translate_out_valid),
    .translate_data_line          (translate_out_data_line),
    .translate_check_line         (translate_out_check_line),
    .translate_word               (translate_out_word),
    .translate_protected          (translate_out_protected),
    .translate_region             (translate_out_region),
    .translate_decode_error       (translate_out_decode_error),
    .translate_table_parity_error (translate_out_table_parity_error),
    .lookup_valid                 (lookup_valid),
    .lookup_check_line            (lookup_check_line),
    .lookup_word                  (lookup_word),
    .lookup_need_word             (lookup_need_word),
    .lookup_result_valid          (lookup_result_valid),
    .lookup_result_retry          (lookup_result_retry),
    .lookup_result_alloc          (lookup_result_alloc),
    .lookup_result_set            (lookup_result_set),
    .lookup_result_way            (lookup_result_way),
    .pin_query_set                (pin_query_set),
    .lookup_hold                  (lookup_hold),
    .pin_mask                     (pin_sched),
    .record_valid                 (record_valid),
    .record_id                    (record_id),
    .record_beats                 (record_beats),
    .record_first                 (record_first),
    .record_last                  (record_last),
    .record_local                 (record_local),
    .record_count                 (record_count),
    .record_line                  (record_line),
    .record_region                (record_region),
    .record_protected             (record_protected),
    .record_set                   (record_set),
    .record_way                   (record_way),
    .record_word                  (record_word),
    .record_checked               (record_checked),
    .record_read_block            (record_read_block),
    .record_write_busy            (record_write_busy),
    .record_elb_match             (record_elb_match),
    .record_join_valid            (record_join_valid),
    .record_join_entry            (record_join_entry),
    .record_pop                   (record_pop),
    .admitted_to_tracker          (admitted_to_tracker),
    .admitted_to_elb              (admitted_to_elb),
    .admitted_entry               (admitted_entry),
    .admitted_entry_beats         (admitted_entry_beats),
    .elb_item_valid               (elb_item_valid),
    .elb_item_line                (elb_item_line),
    .tracker_item_valid           (tracker_item_valid),
    .tracker_item_line            (tracker_item_line),
    .tracker_item_joinable        (tracker_item_joinable),
    .tracker_item_beats           (tracker_item_beats),
    .mwq_item_valid               (mwq_item_valid),
    .mwq_item_line                (mwq_item_line),
    .presence_set_valid           (presence_a_valid),
    .presence_set                 (presence_a_set),
    .presence_way                 (presence_a_way),
    .presence_word                (presence_a_word),
    .presence_ok                  (presence_a_ok),
    .snapshot_valid               (snapshot_valid),
    .snapshot_set                 (snapshot_set),
    .snapshot_way                 (snapshot_way),
    .snapshot_word                (snapshot_word),
    .bank_ok                      (bank_ok),
    .snapshot_data                (snapshot_data),
    .snapshot_parity              (snapshot_parity),
    .snapshot_dirty               (snapshot_dirty),
    .refetch_valid                (refetch_valid),
    .refetch_set                  (refetch_set),
    .refetch_way                  (refetch_way),
    .refetch_accept               (refetch_accept),
    .fill_request_valid           (fill_request_valid),
    .fill_request_line            (fill_request_line),
    .fill_request_slot            (fill_request_slot),
    .fill_grant                   (fill_grant),
    .tracker_read_valid           (tracker_read_valid),
    .tracker_read_entry           (tracker_read_entry),
    .tracker_read_line            (tracker_read_line),
    .tracker_read_set             (tracker_read_set),
    .tracker_read_way             (tracker_read_way),
    .tracker_read_word            (tracker_read_word),
    .tracker_read_grant           (tracker_read_grant),
    .tracker_snapshot_request     (tracker_snapshot_request),
    .tracker_snapshot_grant       (tracker_snapshot_grant),
    .tracker_snapshot_capture     (tracker_snapshot_capture),
    .context_free_valid           (context_free_valid),
    .context_free_index           (context_free_index),
    .context_alloc                (context_alloc),
    .context_tracker              (context_tracker),
    .context_index                (context_index),
    .context_id                   (context_id),
    .context_beats                (context_beats),
    .context_first                (context_first),
    .context_last                 (context_last),
    .context_protected            (context_protected),
    .context_line                 (context_line),
    .context_check                (context_check),
    .context_parity               (context_parity),
    .local_idle                   (local_idle),
    .local_busy                   (local_busy),
    .local_start                  (local_start),
    .local_id                     (local_id),
    .local_count                  (local_count),
    .local_last                   (local_last),
    .writeback_valid              (writeback_valid),
    .writeback_line               (writeback_line),
    .writeback_grant              (writeback_grant),
    .writeback_beat0              (writeback_beat0),
    .writeback_beat1              (writeback_beat1),
    .writeback_sent               (writeback_sent),
    .writeback_queued             (writeback_queued),
    .mwq_valid                    (mwq_valid),
    .mwq_line                     (mwq_line),
    .mwq_set                      (mwq_set),
    .mwq_way                      (mwq_way),
    .mwq_word                     (mwq_word),
    .mwq_check                    (mwq_check),
    .mwq_grant                    (mwq_grant),
    .mwq_beat0                    (mwq_beat0),
    .mwq_beat1                    (mwq_beat1),
    .mwq_sent                     (mwq_sent),
    .elb_valid                    (elb_valid),
    .elb_line                     (elb_line),
    .elb_protected                (elb_protected),
    .elb_set                      (elb_set),
    .elb_way                      (elb_way),
    .elb_word                     (elb_word),
    .elb_check                    (elb_check),
    .elb_grant                    (elb_grant),
    .elb_beat0                    (elb_beat0),
    .elb_beat1                    (elb_beat1),
    .elb_mask0                    (elb_mask0),
    .elb_mask1                    (elb_mask1),
    .elb_sent                     (elb_sent),
    .update_valid                 (update_valid),
    .update_set                   (update_set),
    .update_way                   (update_way),
    .update_word                  (update_word),
    .update_check                 (update_check),
    .r_space_ok                   (r_space_ok),
    .rd_valid                     (rd_valid),
    .rd_data                      (rd_data),
    .rd_tag                       (rd_tag),
    .rd_beat                      (rd_beat),
    .rd_datapar                   (rd_datapar),
    .rd_byte_error                (rd_byte_error),
    .rd_select                    (rd_select),
    .east_err_valid               (err_valid[1]),
    .east_err_type                (err_type[1]),
    .east_err_addr                (err_addr[1]),
    .east_err_detail              (err_detail[1]),
    .east_err_status              (err_status[1]),
    .translate_err_valid          (err_valid[3]),
    .translate_err_type           (err_type[3]),
    .translate_err_addr           (err_addr[3]),
    .translate_err_detail         (err_detail[3]),
    .translate_err_status         (err_status[3])
  );

  // ----------------------------------------------------------------------
  // WRITE PATH
  // ----------------------------------------------------------------------

  write_path #(
    .ELB_DEPTH (ELB_DEPTH),
    .MWQ_DEPTH (MWQ_DEPTH)
  ) u_write (
    .clk                 (clk),
    .rst_n               (core_reset_write),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_id           (record_id),
    .record_beats        (record_beats),
    .record_first        (record_first),
    .record_last         (record_last),
    .record_local        (record_local),
    .record_count        (record_count),
    .record_line         (record_line),
    .record_region       (record_region),
    .record_protected    (record_protected),
    .record_set          (record_set),
    .record_way          (record_way),
    .record_word         (record_word),
    .record_checked      (record_checked),
    .record_read_block   (record_read_block),
    .record_write_busy   (record_write_busy),
    .record_elb_match    (record_elb_match),
    .record_join_valid   (record_join_valid),
    .record_join_entry   (record_join_entry),
    .record_pop          (record_pop),
    .admitted_to_tracker (admitted_to_tracker),
    .admitted_to_elb     (admitted_to_elb),
    .w_valid             (w_valid),
    .w_data              (w_data),
    .w_strb              (w_strb),
    .w_poison            (w_poison),
    .w_last              (w_last),
    .w_strb_full         (w_strb_full),
    .w_strb_any          (w_strb_any),
    .w_pop               (w_pop),
    .wlast_error         (wlast_error),
    .w_line              (w_line),
    .w_burst_line        (w_burst_line),
    .region_table        (region_table),
    .b_push              (b_push),
    .b_id                (b_id),
    .b_resp              (b_resp),
    .b_space             (b_space),
    .partial_valid       (partial_valid),
    .partial_join        (partial_join),
    .partial_join_entry  (partial_join_entry),
    .partial_line        (partial_line),
    .partial_set         (partial_set),
    .partial_way         (partial_way),
    .partial_word        (partial_word),
    .partial_beats       (partial_beats),
    .partial_data0       (partial_data0),
    .partial_data1       (partial_data1),
    .partial_strb0       (partial_strb0),
    .partial_strb1       (partial_strb1),
    .partial_poison0     (partial_poison0),
    .partial_poison1     (partial_poison1),
    .partial_accept      (partial_accept),
    .merge_valid         (merge_valid),
    .merge_data          (merge_data),
    .merge_poison        (merge_poison),
    .merge_index         (merge_index),
    .merge_beat          (merge_beat),
    .merged_valid        (merged_valid),
    .merged_index        (merged_index),
    .merged_beat         (merged_beat),
    .merged_data         (merged_data),
    .merged_check        (merged_check),
    .encode_valid        (encode_valid),
    .encode_data         (encode_data),
    .encode_inject_main  (encode_inject_main),
    .encode_inject_check (encode_inject_check),
    .encode_out_valid    (encode_out_valid),
    .encode_out_data     (encode_out_data),
    .encode_out_check    (encode_out_check),
    .elb_item_valid      (elb_item_valid),
    .elb_item_line       (elb_item_line),
    .elb_valid           (elb_valid),
    .elb_line            (elb_line),
    .elb_protected       (elb_protected),
    .elb_set             (elb_set),
    .elb_way             (elb_way),
    .elb_word            (elb_word),
    .elb_check           (elb_check),
    .elb_grant           (elb_grant),
    .elb_beat0           (elb_beat0),
    .elb_beat1           (elb_beat1),
    .elb_mask0           (elb_mask0),
    .elb_mask1           (elb_mask1),
    .elb_sent            (elb_sent),
    .pin_query_set       (pin_query_set),
    .pin_mask            (pin_write),
    .inject_arm          (inject_arm),
    .inject_continuous   (inject_continuous),
    .inject_copy         (inject_copy),
    .inject_path         (inject_path),
    .inject_fired        (inject_fired_unit[1])
  );

  // The write path reports no events of its own: its input errors are the AXI interface's.
  assign err_valid[5] = 1'b0;
  assign err_type[5] = '0;
  assign err_addr[5] = '0;
  assign err_detail[5] = '0;
  assign err_status[5] = '0;

  // ----------------------------------------------------------------------
  // READ PATH
  // ----------------------------------------------------------------------

  // Tracker entry e owns read context 63 - e while it is allocated.
  always_comb begin
    context_reserved = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      context_reserved[63 - i] = tracker_item_valid[i];
    end
  end

  read_path #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_read (
    .clk                      (clk),
    .rst_n                    (core_reset_read),
    .scan_en                  (scan_en),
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
    .snapshot_capture         (tracker_snapshot_capture),
    .snapshot_present         (tracker_snapshot_present),
    .snapshot_entry           (tracker_snapshot_entry),
    .snapshot_data            (snapshot_data),
    .snapshot_parity          (snapshot_parity),
    .local_idle               (local_idle),
    .local_busy               (local_busy),
    .local_start              (local_start),
    .local_id                 (local_id),
    .local_count              (local_count),
    .local_last               (local_last),
    .rd_valid                 (rd_valid),
    .rd_data                  (rd_data),
    .rd_tag                   (rd_tag),
    .rd_beat                  (rd_beat),
    .rd_byte_error            (rd_byte_error),
    .rd_select                (rd_select),
    .beat_line                (beat_line),
    .tracker_keep             (tracker_keep),
    .decode_valid             (decode_valid),
    .decode_protected         (decode_protected),
    .decode_data              (decode_data),
    .decode_check             (decode_check),
    .decode_inject_main       (decode_inject_main),
    .decode_inject_check      (decode_inject_check),
    .decode_out_data          (decode_out_data),
    .decode_out_correctable   (decode_out_correctable),
    .decode_out_uncorrectable (decode_out_uncorrectable),
    .decode_out_syndrome      (decode_out_syndrome),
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
    .r_can_push               (r_can_push),
    .inject_arm               (inject_arm),
    .inject_continuous        (inject_continuous),
    .inject_copy              (inject_copy),
    .inject_path              (inject_path),
    .inject_fired             (inject_fired_unit[2]),
    .err_valid                (err_valid[4]),
    .err_type                 (err_type[4]),
    .err_addr                 (err_addr[4]),
    .err_detail               (err_detail[4]),
    .err_status               (err_status[4])
  );

  // ----------------------------------------------------------------------
  // CHECK-LINE CACHE
  // ----------------------------------------------------------------------

  check_cache u_cache (
    .clk                 (clk),
    .rst_n               (core_reset_cache),
    .lookup_valid        (lookup_valid),
    .lookup_check_line   (lookup_check_line),
    .lookup_word         (lookup_word),
    .lookup_need_word    (lookup_need_word),
    .lookup_result_valid (lookup_result_valid),
    .lookup_result_retry (lookup_result_retry),
    .lookup_result_alloc (lookup_result_alloc),
    .lookup_result_set   (lookup_result_set),
    .lookup_result_way   (lookup_result_way),
    .pin_query_set       (pin_query_set),
    .pin_sched           (pin_sched),
    .pin_write           (pin_write),
    .pin_tracker         (pin_tracker),
    .lookup_hold         (lookup_hold),
    .region_table        (region_table),
    .presence_a_valid    (presence_a_valid),
    .presence_a_set      (presence_a_set),
    .presence_a_way      (presence_a_way),
    .presence_a_word     (presence_a_word),
    .presence_a_ok       (presence_a_ok),
    .presence_b_valid    (presence_b_valid),
    .presence_b_set      (presence_b_set),
    .presence_b_way      (presence_b_way),
    .presence_b_word     (presence_b_word),
    .presence_b_ok       (presence_b_ok),
    .snapshot_valid      (snapshot_valid),
    .snapshot_set        (snapshot_set),
    .snapshot_way        (snapshot_way),
    .snapshot_word       (snapshot_word),
    .bank_ok             (bank_ok),
    .snapshot_data       (snapshot_data),
    .snapshot_parity     (snapshot_parity),
    .snapshot_dirty      (snapshot_dirty),
    .update_valid        (update_valid),
    .update_set          (update_set),
    .update_way          (update_way),
    .update_word         (update_word),
    .update_check        (update_check),
    .refetch_valid       (refetch_valid),
    .refetch_set         (refetch_set),
    .refetch_way         (refetch_way),
    .refetch_accept      (refetch_accept),
    .fill_request_valid  (fill_request_valid),
    .fill_request_line   (fill_request_line),
    .fill_request_slot   (fill_request_slot),
    .fill_grant          (fill_grant),
    .rd_valid            (rd_valid),
    .rd_data             (rd_data),
    .rd_tag              (rd_tag),
    .rd_beat             (rd_beat),
    .rd_datapar          (rd_datapar),
    .writeback_valid     (writeback_valid),
    .writeback_line      (writeback_line),
    .writeback_grant     (writeback_grant),
    .writeback_beat0     (writeback_beat0),
    .writeback_beat1     (writeback_beat1),
    .writeback_sent      (writeback_sent),
    .writeback_queued    (writeback_queued),
    .flush_start         (flush_start),
    .flush_busy          (flush_busy),
    .cache_dirty         (cache_dirty),
    .inject_arm          (inject_arm),
    .inject_continuous   (inject_continuous),
    .inject_path         (inject_path),
    .inject_bit0         (inject_bit0),
    .inject_fired        (inject_fired_unit[3]),
    .err_valid           (err_valid[6]),
    .err_type            (err_type[6]),
    .err_addr            (err_addr[6]),
    .err_detail          (err_detail[6]),
    .err_status          (err_status[6])
  );

  // ----------------------------------------------------------------------
  // MERGE TRACKER
  // ----------------------------------------------------------------------

  merge_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES),
    .MWQ_DEPTH       (MWQ_DEPTH)
  ) u_tracker (
    .clk                      (clk),
    .rst_n                    (core_reset_tracker),
    .scan_en                  (scan_en),
    .partial_valid            (partial_valid),
    .partial_join             (partial_join),
    .partial_join_entry       (partial_join_entry),
    .partial_line             (partial_line),
    .partial_set              (partial_set),
    .partial_way              (partial_way),
    .partial_word             (partial_word),
    .partial_beats            (partial_beats),
    .partial_data0            (partial_data0),
    .partial_data1            (partial_data1),
    .partial_strb0            (partial_strb0),
    .partial_strb1            (partial_strb1),
    .partial_poison0          (partial_poison0),
    .partial_poison1          (partial_poison1),
    .partial_accept           (partial_accept),
    .partial_entry            (admitted_entry),
    .partial_entry_beats      (admitted_entry_beats),
    .tracker_item_valid       (tracker_item_valid),
    .tracker_item_line        (tracker_item_line),
    .tracker_item_joinable    (tracker_item_joinable),
    .tracker_item_beats       (tracker_item_beats),
    .mwq_item_valid           (mwq_item_valid),
    .mwq_item_line            (mwq_item_line),
    .pin_query_set            (pin_query_set),
    .pin_mask                 (pin_tracker),
    .read_valid               (tracker_read_valid),
    .read_entry               (tracker_read_entry),
    .read_line                (tracker_read_line),
    .read_set                 (tracker_read_set),
    .read_way                 (tracker_read_way),
    .read_word                (tracker_read_word),
    .read_grant               (tracker_read_grant),
    .snapshot_request         (tracker_snapshot_request),
    .snapshot_grant           (tracker_snapshot_grant),
    .presence_valid           (presence_b_valid),
    .presence_set             (presence_b_set),
    .presence_way             (presence_b_way),
    .presence_word            (presence_b_word),
    .presence_ok              (presence_b_ok),
    .context_live             (context_live),
    .snapshot_capture         (tracker_snapshot_capture),
    .snapshot_present         (tracker_snapshot_present),
    .snapshot_entry           (tracker_snapshot_entry),
    .rd_valid                 (rd_valid),
    .rd_tag                   (rd_tag),
    .rd_beat                  (rd_beat),
    .rd_select                (rd_select),
    .beat_line                (beat_line),
    .beat_keep                (tracker_keep),
    .merge_beat_poison        (merge_beat_poison),
    .decode_out_data          (decode_out_data),
    .decode_out_uncorrectable (decode_out_uncorrectable),
    .merge_valid              (merge_valid),
    .merge_data               (merge_data),
    .merge_poison             (merge_poison),
    .merge_index              (merge_index),
    .merge_beat               (merge_beat),
    .merged_valid             (merged_valid),
    .merged_index             (merged_index),
    .merged_beat              (merged_beat),
    .merged_data              (merged_data),
    .merged_check             (merged_check),
    .mwq_valid                (mwq_valid),
    .mwq_line                 (mwq_line),
    .mwq_set                  (mwq_set),
    .mwq_way                  (mwq_way),
    .mwq_word                 (mwq_word),
    .mwq_check                (mwq_check),
    .mwq_grant                (mwq_grant),
    .mwq_beat0                (mwq_beat0),
    .mwq_beat1                (mwq_beat1),
    .mwq_sent                 (mwq_sent),
    .err_valid                (err_valid[7]),
    .err_type                 (err_type[7]),
    .err_addr                 (err_addr[7]),
    .err_detail               (err_detail[7]),
    .err_status               (err_status[7])
  );

  // ----------------------------------------------------------------------
  // SAFETY UNIT
  // ----------------------------------------------------------------------

  // The APB unit's own events are raised inside the safety unit.
  assign err_valid[2] = 1'b0;
  assign err_type[2] = '0;
  assign err_addr[2] = '0;
  assign err_detail[2] = '0;
  assign err_status[2] = '0;

  safety_unit u_safety (
    .apb_pclk            (apb_pclk),
    .apb_presetn_sync    (apb_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pwdatapar       (apb_pwdatapar),
    .apb_pctlpar         (apb_pctlpar),
    .apb_pready          (apb_pready),
    .apb_prdata          (apb_prdata),
    .apb_prdatapar       (apb_prdatapar),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst_n               (core_reset_safety),
    .err_valid           (err_valid),
    .err_type            (err_type),
    .err_addr            (err_addr),
    .err_detail          (err_detail),
    .err_status          (err_status),
    .region_table        (region_table),
    .table_hold          (table_hold),
    .translate_idle      (translate_idle),
    .inject_arm          (inject_arm),
    .inject_continuous   (inject_continuous),
    .inject_copy         (inject_copy),
    .inject_path         (inject_path),
    .inject_two_bits     (inject_two_bits),
    .inject_bit0         (inject_bit0),
    .inject_bit1         (inject_bit1),
    .inject_fired        (inject_fired),
    .flush_start         (flush_start),
    .flush_busy          (flush_busy),
    .cache_dirty         (cache_dirty),
    .fault_lockstep      (fault_lockstep),
    .fault_uncorrectable (fault_uncorrectable),
    .fault_correctable   (fault_correctable),
    .fault_interface     (fault_interface),
    .fault_irq           (fault_irq)
  );

endmodule
