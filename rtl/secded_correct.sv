// Single-bit correction and error classification from a registered syndrome.
module secded_correct (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        correctable,
  output logic        uncorrectable
);

  // COLUMNS, DATA BIT 63 FIRST
  localparam logic [63:0][7:0] COLUMN = {
    8'h57, 8'h4F, 8'h3E, 8'h3D, 8'h3B, 8'h37, 8'h2F, 8'h1F,
    8'hE0, 8'hD0, 8'hC8, 8'hC4, 8'hC2, 8'hC1, 8'hB0, 8'hA8,
    8'hA4, 8'hA2, 8'hA1, 8'h98, 8'h94, 8'h92, 8'h91, 8'h8C,
    8'h8A, 8'h89, 8'h86, 8'h85, 8'h83, 8'h70, 8'h68, 8'h64,
    8'h62, 8'h61, 8'h58, 8'h54, 8'h52, 8'h51, 8'h4C, 8'h4A,
    8'h49, 8'h46, 8'h45, 8'h43, 8'h38, 8'h34, 8'h32, 8'h31,
    8'h2C, 8'h2A, 8'h29, 8'h26, 8'h25, 8'h23, 8'h1C, 8'h1A,
    8'h19, 8'h16, 8'h15, 8'h13, 8'h0E, 8'h0D, 8'h0B, 8'h07
  };

  logic [63:0] flip;
  logic        data_error;
  logic        check_error;

  // DATA BIT MATCH
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flip[i] = (syndrome == COLUMN[i]);
    end
  end

  assign corrected = data ^ flip;
  assign data_error = |flip;

  // CHECK BIT ERROR
  assign check_error = (syndrome != 8'h00) && ((syndrome & (syndrome - 8'h01)) == 8'h00);

  assign correctable = data_error | check_error;
  assign uncorrectable = (syndrome != 8'h00) & ~correctable;

endmodule
