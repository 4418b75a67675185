// Region lookup that turns an AXI line address into DRAM data and check-line addresses.
module addr_translator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [35:6]       in_addr,
  input  logic [7:0][143:0] region_table,
  input  logic [29:0]       inject_address_mask,
  output logic              out_valid,
  output logic [29:0]       out_data_line,
  output logic [29:0]       out_check_line,
  output logic [2:0]        out_word,
  output logic              out_protected,
  output logic [2:0]        out_region,
  output logic              out_decode_error,
  output logic              out_table_parity_error
);

  // REGION TABLE LAYOUT
  // Each entry is the image of its four registers followed by one odd parity bit per byte.
  // Parity bit 128+4k+b covers byte b of register k.
  localparam int AXI_LO  = 0;    // REGION_AXI_LO
  localparam int AXI_HI  = 32;   // REGION_AXI_HI
  localparam int DRAM_LO = 64;   // REGION_DRAM_LO
  localparam int CFG     = 96;   // REGION_CFG
  localparam int PARITY  = 128;

  // ENTRY FIELDS IN LINE UNITS
  logic [7:0][29:0] axi_base;
  logic [7:0][29:0] dram_base;
  logic [7:0][5:0]  size_log2;
  logic [7:0]       protect;
  logic [7:0]       entry_valid;
  logic [7:0][29:0] offset_mask;  // line bits below the region size

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      axi_base[r] = {region_table[r][AXI_HI+3:AXI_HI], region_table[r][AXI_LO+31:AXI_LO+12], 6'd0};
      dram_base[r] = {region_table[r][CFG+3:CFG], region_table[r][DRAM_LO+31:DRAM_LO+12], 6'd0};
      size_log2[r] = region_table[r][CFG+13:CFG+8];
      protect[r] = region_table[r][CFG+16];
      entry_valid[r] = region_table[r][CFG+31] && (size_log2[r] >= 6'd12) && (size_log2[r] <= 6'd36);
      for (int k = 0; k < 30; k++) begin
        offset_mask[r][k] = (6'(k + 6) < size_log2[r]);
      end
    end
  end

  // STAGE 1: COMPARE ALL ENTRIES
  logic [7:0] match;
  logic [7:0] upper_eighth;
  logic [7:0] parity_error;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      match[r] = in_valid && entry_valid[r];
      for (int k = 6; k < 30; k++) begin
        if (offset_mask[r][k]) begin
          match[r] = match[r] && !axi_base[r][k];
        end else begin
          match[r] = match[r] && (in_addr[k+6] == axi_base[r][k]);
        end
      end
    end
  end

  // Offset at or above 7/8 of the size: the three top offset bits are all set.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      upper_eighth[r] = 1'b0;
      for (int k = 5; k < 30; k++) begin
        if (size_log2[r] == 6'(k + 7)) begin
          upper_eighth[r] = in_addr[k+6] && in_addr[k+5] && in_addr[k+4];
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      parity_error[r] = 1'b0;
      for (int b = 0; b < 16; b++) begin
        parity_error[r] = parity_error[r] || !(^{region_table[r][PARITY+b], region_table[r][8*b+:8]});
      end
      parity_error[r] = parity_error[r] && in_valid;
    end
  end

  logic        stage_valid;
  logic [29:0] stage_line;
  logic [29:0] stage_inject;
  logic [7:0]  stage_match;
  logic [7:0]  stage_upper_eighth;
  logic [7:0]  stage_parity_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_line <= '0;
      stage_inject <= '0;
      stage_match <= '0;
      stage_upper_eighth <= '0;
      stage_parity_error <= '0;
    end else begin
      stage_valid <= in_valid;
      stage_line <= in_addr;
      stage_inject <= inject_address_mask;
      stage_match <= match;
      stage_upper_eighth <= upper_eighth;
      stage_parity_error <= parity_error;
    end
  end

  // STAGE 2: SELECT AND FORM ADDRESSES
  // Both bases are aligned to the region size, so base + offset has no carries and is formed as an OR.
  logic [7:0]       winner;        // lowest matching entry
  logic [7:0]       not_below;     // no match at a lower entry
  logic [7:0][29:0] data_candidate;
  logic [7:0][29:0] check_candidate;
  logic [29:0]      data_line;
  logic [29:0]      check_line;
  logic             any_match;
  logic             selected_protect;
  logic             selected_upper_eighth;
  logic             table_parity_error;
  logic             decode_error;
  logic [2:0]       region;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      not_below[r] = 1'b1;
      for (int q = 0; q < r; q++) begin
        not_below[r] = not_below[r] && !stage_match[q];
      end
      winner[r] = stage_match[r] && not_below[r];
    end
  end

  // The check line sits in the top eighth of the DRAM window at 7/8 size + offset/8.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      data_candidate[r] = dram_base[r] | (stage_line & offset_mask[r]);
      check_candidate[r] = dram_base[r] | (offset_mask[r] & ~(offset_mask[r] >> 3)) | ((stage_line & offset_mask[r]) >> 3);
    end
  end

  always_comb begin
    data_line = '0;
    check_line = '0;
    for (int r = 0; r < 8; r++) begin
      data_line = data_line | (data_candidate[r] & {30{winner[r]}});
      check_line = check_line | (check_candidate[r] & {30{winner[r]}});
    end
  end

  // Entries above the winner cannot change the result, so only the winner and those below it are parity checked.
  assign any_match = |stage_match;
  assign selected_protect = |(winner & protect);
  assign selected_upper_eighth = |(winner & stage_upper_eighth);
  assign table_parity_error = |(stage_parity_error & not_below);
  assign decode_error = !any_match || (selected_protect && selected_upper_eighth) || table_parity_error;
  assign region = {|winner[7:4], |{winner[7:6], winner[3:2]}, |{winner[7], winner[5], winner[3], winner[1]}};

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data_line <= '0;
      out_check_line <= '0;
      out_word <= '0;
      out_protected <= 1'b0;
      out_region <= '0;
      out_decode_error <= 1'b0;
      out_table_parity_error <= 1'b0;
    end else begin
      out_valid <= stage_valid;
      out_data_line <= data_line ^ stage_inject;
      out_check_line <= check_line;
      out_word <= stage_line[2:0];
      out_protected <= stage_valid && selected_protect && !decode_error;
      out_region <= region;
      out_decode_error <= stage_valid && decode_error;
      out_table_parity_error <= stage_valid && table_parity_error;
    end
  end

endmodule
