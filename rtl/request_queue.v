// -----------------------------------------------------------------------------
// request_queue.v: eight-flit tile request queue
// -----------------------------------------------------------------------------

module request_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         push,
  input  wire [127:0] push_flit,
  input  wire         pop,
  input  wire         pop_two,
  output wire         head_valid,
  output wire [127:0] head_flit,
  output wire         second_valid,
  output wire [127:0] second_flit,
  output wire [3:0]   count_next
);

  reg [127:0] entry [0:7];
  reg [2:0]   read_pointer;
  reg [2:0]   write_pointer;
  reg [3:0]   count;
  integer     index;

  wire [2:0] second_pointer = read_pointer + 3'd1;
  wire [3:0] removed        = pop_two ? 4'd2 : {3'd0, pop};

  assign count_next = count + {3'd0, push} - removed;

  // Storage
  always @(posedge clk) begin
    if (!rst_n) begin
      for (index = 0; index < 8; index = index + 1) begin
        entry[index] <= 128'd0;
      end
    end else if (push) begin
      entry[write_pointer] <= push_flit;
    end
  end

  // Pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      count         <= 4'd0;
    end else begin
      read_pointer  <= read_pointer + removed[2:0];
      write_pointer <= write_pointer + {2'd0, push};
      count         <= count_next;
    end
  end

  assign head_valid   = (count != 4'd0);
  assign head_flit    = entry[read_pointer];
  assign second_valid = (count > 4'd1);
  assign second_flit  = entry[second_pointer];

endmodule
