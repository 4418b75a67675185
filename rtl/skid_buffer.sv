// Two-entry skid buffer with a registered ready and a registered output.
module skid_buffer #(
  parameter int               WIDTH      = 8,
  parameter logic [WIDTH-1:0] RESET_MASK = '0   // output bits cleared in reset
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             give;
  logic [1:0]       fill_next;

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;
  assign fill_next = 2'(out_valid) + 2'(spare_valid) + 2'(take) - 2'(give);

  // Ready is low in reset and while both entries are full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= (fill_next != 2'd0);
      spare_valid <= (fill_next == 2'd2);
      in_ready <= (fill_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= out_data & ~RESET_MASK;
    end else if ((!out_valid || give) && (spare_valid || take)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (take && ((spare_valid && give) || (out_valid && !give && !spare_valid))) begin
      spare_data <= in_data;
    end
  end

endmodule
