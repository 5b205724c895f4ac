// -----------------------------------------------------------------------------
// skid_buffer.v: registered valid/ready buffer of one or two entries
// -----------------------------------------------------------------------------

module skid_buffer #(
  parameter WIDTH = 8,
  parameter DEPTH = 2,
  parameter GROUP = WIDTH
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

  localparam GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam TOP    = GROUPS - 1;

  reg               ready;
  wire              take;
  wire [GROUPS-1:0] main_valid;
  wire [GROUPS-1:0] full_next;

  assign take = in_valid & ready;

  // The valid flags are copied for each group of data bits, so that no flag
  // drives more than GROUP enables. The keep attribute stops synthesis from
  // merging the copies. The data registers need no reset, because nothing
  // reads them while their flag is clear.
  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      localparam LOW  = group * GROUP;
      localparam HIGH = ((LOW + GROUP) > WIDTH) ? (WIDTH - 1) : (LOW + GROUP - 1);

      reg            main_flag;
      reg [HIGH:LOW] main_data;

      if (DEPTH > 1) begin : g_skid
        reg            skid_flag;
        reg [HIGH:LOW] skid_data;
        wire           main_free;

        assign main_free = !main_flag | out_ready;

        // output register
        (* keep *)
        always @(posedge clk) begin
          if (!rst_n) begin
            main_flag <= 1'b0;
          end else if (main_free) begin
            main_flag <= skid_flag | take;
          end
        end

        always @(posedge clk) begin
          if (main_free) begin
            main_data <= skid_flag ? skid_data : in_data[HIGH:LOW];
          end
        end

        // Skid register. Its data loads whenever it is empty, so that only
        // the flag waits for out_ready.
        (* keep *)
        always @(posedge clk) begin
          if (!rst_n) begin
            skid_flag <= 1'b0;
          end else begin
            skid_flag <= main_free ? 1'b0 : (skid_flag | take);
          end
        end

        always @(posedge clk) begin
          if (!skid_flag) begin
            skid_data <= in_data[HIGH:LOW];
          end
        end

        assign full_next[group] = main_free ? 1'b0 : (skid_flag | take);
      end else begin : g_single
        // One register that loads only while it is empty. out_ready reaches
        // the flag alone, and transfers are at most every other cycle.
        (* keep *)
        always @(posedge clk) begin
          if (!rst_n) begin
            main_flag <= 1'b0;
          end else if (main_flag) begin
            main_flag <= !out_ready;
          end else begin
            main_flag <= take;
          end
        end

        always @(posedge clk) begin
          if (!main_flag) begin
            main_data <= in_data[HIGH:LOW];
          end
        end

        assign full_next[group] = main_flag ? !out_ready : take;
      end

      assign main_valid[group]  = main_flag;
      assign out_data[HIGH:LOW] = main_data;
    end
  endgenerate

  // Registered ready
  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= enable & !full_next[TOP];
    end
  end

  assign in_ready  = ready;
  assign out_valid = main_valid[TOP];

endmodule
