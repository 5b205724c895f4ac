// -----------------------------------------------------------------------------
// skid_buffer.v: two-entry registered valid/ready buffer
// -----------------------------------------------------------------------------

module skid_buffer #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             enable,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg             main_valid;
  reg [WIDTH-1:0] main_data;
  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;
  reg             ready;

  wire take      = in_valid & ready;
  wire main_free = ~main_valid | out_ready;
  wire skid_next = main_free ? 1'b0 : (skid_valid | take);

  // Output register
  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      main_data  <= {WIDTH{1'b0}};
    end else if (main_free) begin
      main_valid <= skid_valid | take;
      main_data  <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid register, filled while the output stalls
  always @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data  <= {WIDTH{1'b0}};
    end else begin
      skid_valid <= skid_next;
      if (!main_free && take) begin
        skid_data <= in_data;
      end
    end
  end

  // Registered ready
  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= enable & ~skid_next;
    end
  end

  assign in_ready  = ready;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
