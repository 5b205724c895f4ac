// -----------------------------------------------------------------------------
// fakeram7_128x64.v: simulation model of the 128x64 SRAM macro
// -----------------------------------------------------------------------------

module fakeram7_128x64 (
  output reg  [63:0]  rd_out,
  input  wire [6:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [63:0] memory [0:127];

  // A write replaces the word, and rd_out takes the old word on every enabled
  // edge (a write too) and holds while ce_in is 0.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
