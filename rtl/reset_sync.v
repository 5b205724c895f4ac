// -----------------------------------------------------------------------------
// reset_sync.v: two-flop reset synchronizer
// -----------------------------------------------------------------------------

module reset_sync (
  input  wire clk,
  input  wire clear_n,
  input  wire reset_in_n,
  output wire reset_out_n
);

  reg stage1;
  reg stage2;

  // clear_n asserts at once; reset_in_n is taken through both stages, so a
  // domain reset is synchronous in both directions.
  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= reset_in_n;
      stage2 <= stage1;
    end
  end

  assign reset_out_n = stage2;

endmodule
