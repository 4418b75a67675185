// Simulation model of the fakeregfile_128x64 register file: 128 words of 64 bits, one read and one write port.
module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  waddr_in,
  wen_in,
  wdata_in,
  wmask_in,
  wclk
);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [6:0]  waddr_in;
  input             wen_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input             wclk;

  reg [63:0] memory [0:127];

  // WRITE PORT
  // A mask bit of 1 writes its data bit.
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // With both ports on one clock, a read of the word being written returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
