// -----------------------------------------------------------------------------
// sram_256x34.v: queue table macro with gated clock
// -----------------------------------------------------------------------------

module sram_256x34 (
  input  wire         clk,
  input  wire         test_enable,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [33:0]  write_data,
  output wire [33:0]  read_data
);

  wire macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x34 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
