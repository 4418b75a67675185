// Syndrome of a received data word against its received check byte.
module secded_syndrome (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [7:0]  syndrome
);

  logic [7:0] recomputed;

  secded_encoder u_encoder (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;

endmodule
