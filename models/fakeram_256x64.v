// Simulation model of the fakeram_256x64 SRAM macro: 256 words of 64 bits, one port.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0]    rd_out;
  input      [7:0]     addr_in;
  input                we_in;
  input      [63:0]    wd_in;
  input                clk;
  input                ce_in;

  reg [63:0] memory [0:255];

  // Read data is registered on the clock edge. A write leaves rd_out unchanged.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
