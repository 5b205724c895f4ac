// -----------------------------------------------------------------------------
// clock_mux.v: two-input clock multiplexer
// -----------------------------------------------------------------------------

module clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire select,
  output wire clk_out
);

  wire select_n;

  INVx1_ASAP7_75t_R u_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
