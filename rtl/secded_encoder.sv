// Check byte of the (72,64) SEC-DED code for one 64-bit data word.
module secded_encoder (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // ROWS OF THE PARITY-CHECK MATRIX
  // Bit i of row j is bit j of the column of data bit i.
  localparam logic [7:0][63:0] ROW = {
    64'h00FF_FFF8_0000_0000,
    64'hC0FC_0007_FFF0_0000,
    64'h3E83_E007_C00F_FC00,
    64'hBD42_1E04_3C0F_03F0,
    64'h7B21_11C2_2388_E38E,
    64'hF710_8931_1264_9A6D,
    64'hEF08_44A8_8952_555B,
    64'hDF04_2258_44B1_2CB7
  };

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & ROW[j]);
    end
  end

endmodule
