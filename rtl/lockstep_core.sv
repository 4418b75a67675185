// One copy of the lockstep group: translator, four encoders and four decoders as stall-free pipelines.
module lockstep_core (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0][143:0] region_table,

  input  logic              translate_valid,
  input  logic [29:0]       translate_line,
  input  logic              inject_address,

  input  logic              encode_valid,
  input  logic [255:0]      encode_data,
  input  logic              inject_data,

  input  logic              decode_valid,
  input  logic              decode_protected,
  input  logic [255:0]      decode_data,
  input  logic [31:0]       decode_check,
  input  logic              inject_check,

  input  logic              inject_two_bits,
  input  logic [7:0]        inject_bit0,
  input  logic [7:0]        inject_bit1,

  output logic              translate_out_valid,
  output logic [29:0]       translate_out_data_line,
  output logic [29:0]       translate_out_check_line,
  output logic [2:0]        translate_out_word,
  output logic              translate_out_protected,
  output logic [2:0]        translate_out_region,
  output logic              translate_out_decode_error,
  output logic              translate_out_table_parity_error,

  output logic              encode_out_valid,
  output logic [255:0]      encode_out_data,
  output logic [31:0]       encode_out_check,

  output logic              decode_out_valid,
  output logic [255:0]      decode_out_data,
  output logic [3:0]        decode_out_correctable,
  output logic [3:0]        decode_out_uncorrectable,
  output logic [31:0]       decode_out_syndrome
);

  // INJECTION MASKS
  logic [255:0] data_mask;
  logic [31:0]  check_mask;
  logic [29:0]  address_mask;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      data_mask[i] = inject_data && ((inject_bit0 == 8'(i)) || (inject_two_bits && inject_bit1 == 8'(i)));
    end
    for (int i = 0; i < 32; i++) begin
      check_mask[i] = inject_check && ((inject_bit0 == 8'(i)) || (inject_two_bits && inject_bit1 == 8'(i)));
    end
    for (int i = 0; i < 30; i++) begin
      address_mask[i] = inject_address && ((inject_bit0 == 8'(i)) || (inject_two_bits && inject_bit1 == 8'(i)));
    end
  end

  // TRANSLATOR
  addr_translator u_translator (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .in_valid               (translate_valid),
    .in_addr                (translate_line),
    .region_table           (region_table),
    .inject_address_mask    (address_mask),
    .out_valid              (translate_out_valid),
    .out_data_line          (translate_out_data_line),
    .out_check_line         (translate_out_check_line),
    .out_word               (translate_out_word),
    .out_protected          (translate_out_protected),
    .out_region             (translate_out_region),
    .out_decode_error       (translate_out_decode_error),
    .out_table_parity_error (translate_out_table_parity_error)
  );

  // ENCODERS
  logic [255:0] encode_input;
  logic [31:0]  encode_check;
  logic         encode_valid_q;
  logic [255:0] encode_data_q;
  logic [31:0]  encode_check_q;

  assign encode_input = encode_data ^ data_mask;

  for (genvar w = 0; w < 4; w++) begin : g_encoder
    secded_encoder u_encoder (
      .data  (encode_input[64*w+:64]),
      .check (encode_check[8*w+:8])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encode_valid_q <= 1'b0;
    end else begin
      encode_valid_q <= encode_valid;
    end
  end

  always_ff @(posedge clk) begin
    encode_data_q <= encode_input;
    encode_check_q <= encode_check;
  end

  // Outputs are forced to zero without a valid, so unreset data registers cannot reach the comparator.
  assign encode_out_valid = encode_valid_q;
  assign encode_out_data = encode_data_q & {256{encode_valid_q}};
  assign encode_out_check = encode_check_q & {32{encode_valid_q}};

  // DECODERS: SYNDROME STAGE
  logic [31:0]  check_input;
  logic [31:0]  syndrome;
  logic         decode_valid_q;
  logic         decode_protected_q;
  logic [255:0] decode_data_q;
  logic [31:0]  syndrome_q;

  assign check_input = decode_check ^ check_mask;

  for (genvar w = 0; w < 4; w++) begin : g_syndrome
    secded_syndrome u_syndrome (
      .data     (decode_data[64*w+:64]),
      .check    (check_input[8*w+:8]),
      .syndrome (syndrome[8*w+:8])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid_q <= 1'b0;
      decode_protected_q <= 1'b0;
    end else begin
      decode_valid_q <= decode_valid;
      decode_protected_q <= decode_valid && decode_protected;
    end
  end

  always_ff @(posedge clk) begin
    decode_data_q <= decode_data;
    syndrome_q <= syndrome;
  end

  // DECODERS: CORRECTION STAGE
  logic [255:0] corrected;
  logic [3:0]   correctable;
  logic [3:0]   uncorrectable;

  for (genvar w = 0; w < 4; w++) begin : g_correct
    secded_correct u_correct (
      .data          (decode_data_q[64*w+:64]),
      .syndrome      (syndrome_q[8*w+:8]),
      .corrected     (corrected[64*w+:64]),
      .correctable   (correctable[w]),
      .uncorrectable (uncorrectable[w])
    );
  end

  // Unprotected beats pass through uncorrected.
  assign decode_out_valid = decode_valid_q;
  assign decode_out_data = (decode_protected_q ? corrected : decode_data_q) & {256{decode_valid_q}};
  assign decode_out_correctable = correctable & {4{decode_protected_q}};
  assign decode_out_uncorrectable = uncorrectable & {4{decode_protected_q}};
  assign decode_out_syndrome = syndrome_q & {32{decode_protected_q}};

endmodule
