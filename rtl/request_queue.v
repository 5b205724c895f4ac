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
  output wire [3:0]   free_next
);

  reg [127:0] entry [0:7];
  reg [2:0]   read_pointer;
  reg [2:0]   write_pointer;
  reg [3:0]   count;

  wire [2:0] second_pointer = read_pointer + 3'd1;
  wire [2:0] third_pointer  = read_pointer + 3'd2;

  // Storage, written before it is read, so it has no reset
  always @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_flit;
    end
  end

  // The pops are decided late at issue, so every outcome is formed ahead and
  // the pops only choose among them.
  wire [3:0] count_kept   = count + {3'd0, push};
  wire [3:0] count_popped = count_kept - 4'd1;
  wire [3:0] count_paired = count_kept - 4'd2;
  wire [3:0] free_kept    = 4'd8 - count_kept;
  wire [3:0] free_popped  = free_kept + 4'd1;
  wire [3:0] free_paired  = free_kept + 4'd2;
  wire [3:0] count_next   = pop_two ? count_paired : pop ? count_popped : count_kept;

  assign free_next = pop_two ? free_paired : pop ? free_popped : free_kept;

  // Pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      count         <= 4'd0;
    end else begin
      read_pointer  <= pop_two ? third_pointer : pop ? second_pointer : read_pointer;
      write_pointer <= write_pointer + {2'd0, push};
      count         <= count_next;
    end
  end

  assign head_valid   = (count != 4'd0);
  assign head_flit    = entry[read_pointer];
  assign second_valid = (count > 4'd1);
  assign second_flit  = entry[second_pointer];

endmodule
