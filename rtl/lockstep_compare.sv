// Input delay for the checker copy and output comparison of the lockstep pair.
module lockstep_compare #(
  parameter int MAIN_IN_WIDTH = 64,
  parameter int OUT_WIDTH     = 64,
  parameter int LATE_WIDTH    = 32    // low output bits that leave the copies through logic
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [MAIN_IN_WIDTH-1:0] main_in,
  output logic [MAIN_IN_WIDTH-1:0] check_in,
  input  logic [OUT_WIDTH-1:0]     main_out,
  input  logic [OUT_WIDTH-1:0]     check_out,
  output logic                     mismatch
);

  localparam int GROUP_WIDTH = 32;
  localparam int GROUPS = (OUT_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  // CHECKER INPUT DELAY
  // Reset to zero: the checker then sees idle inputs for the two cycles in which the main copy was still in reset.
  logic [MAIN_IN_WIDTH-1:0] input_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_delay <= '0;
      check_in <= '0;
    end else begin
      input_delay <= main_in;
      check_in <= input_delay;
    end
  end

  // MAIN OUTPUT DELAY
  // The upper output bits leave both copies from registers, so the second delay register is the
  // main side of their compare. The low LATE_WIDTH bits come from the decoders' correction logic
  // and take one more register on each side.
  logic [OUT_WIDTH-1:0]  main_delay_1;
  logic [OUT_WIDTH-1:0]  main_delay_2;
  logic [LATE_WIDTH-1:0] main_side;
  logic [LATE_WIDTH-1:0] check_side;
  logic [OUT_WIDTH-1:0]  main_compare;
  logic [OUT_WIDTH-1:0]  check_compare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_delay_1 <= '0;
      main_delay_2 <= '0;
      main_side <= '0;
      check_side <= '0;
    end else begin
      main_delay_1 <= main_out;
      main_delay_2 <= main_delay_1;
      main_side <= main_delay_2[LATE_WIDTH-1:0];
      check_side <= check_out[LATE_WIDTH-1:0];
    end
  end

  assign main_compare = {main_delay_2[OUT_WIDTH-1:LATE_WIDTH], main_side};
  assign check_compare = {check_out[OUT_WIDTH-1:LATE_WIDTH], check_side};

  // GROUP COMPARE
  logic [GROUPS*GROUP_WIDTH-1:0] difference;
  logic [GROUPS-1:0]             group_mismatch;

  assign difference = (GROUPS*GROUP_WIDTH)'(main_compare ^ check_compare);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_mismatch <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_mismatch[g] <= |difference[g*GROUP_WIDTH+:GROUP_WIDTH];
      end
    end
  end

  // FINAL OR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= |group_mismatch;
    end
  end

endmodule
