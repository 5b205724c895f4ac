// -----------------------------------------------------------------------------
// grant_queue.v: eight-grant egress queue with slot reservations
// -----------------------------------------------------------------------------

module grant_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reserve,
  input  wire        unreserve,
  input  wire        push,
  input  wire [95:0] push_flit,
  input  wire [39:0] push_line,
  input  wire [8:0]  push_slot,
  input  wire        pop,
  output wire        can_reserve,
  output wire        filled_next,
  output wire [95:0] head_flit,
  output wire [39:0] head_line,
  output wire [8:0]  head_slot,
  input  wire [39:0] guard_line,
  output wire        guard_hit,
  input  wire [6:0]  victim_set,
  output wire [1:0]  victim_hit
);

  reg [95:0] flit [0:7];
  reg [39:0] line [0:7];
  reg [8:0]  slot_held [0:7];
  reg [7:0]  filled;
  reg [2:0]  read_pointer;
  reg [2:0]  write_pointer;
  reg [3:0]  used;
  reg [7:0]  line_match;
  reg [1:0]  way_match;
  integer    slot;

  wire [7:0] push_select = push ? (8'd1 << write_pointer) : 8'd0;
  wire [7:0] pop_select  = pop ? (8'd1 << read_pointer) : 8'd0;
  wire [7:0] filled_new  = (filled | push_select) & ~pop_select;

  // Storage. A slot is read only while it is filled, so it has no reset.
  always @(posedge clk) begin
    if (push) begin
      flit[write_pointer]      <= push_flit;
      line[write_pointer]      <= push_line;
      slot_held[write_pointer] <= push_slot;
    end
  end

  // Pointers and occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      filled        <= 8'd0;
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      filled        <= filled_new;
      read_pointer  <= read_pointer + {2'd0, pop};
      write_pointer <= write_pointer + {2'd0, push};
    end
  end

  // Queued grants plus reservations not yet pushed. A push turns a
  // reservation into a queued grant, so it leaves the sum unchanged. The
  // reservation is decided late at issue, so it only picks the result.
  wire [3:0] used_kept     = used - {3'd0, unreserve} - {3'd0, pop};
  wire [3:0] used_reserved = used_kept + 4'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      used <= 4'd0;
    end else begin
      used <= reserve ? used_reserved : used_kept;
    end
  end

  // Snoop guard
  always @(*) begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      line_match[slot] = filled[slot] && (line[slot] == guard_line);
    end
  end

  // Victim guard: a grant that holds its line in a cache slot keeps that
  // way from being chosen as a victim until the grant has left.
  always @(*) begin
    way_match = 2'b00;
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (filled[slot] && slot_held[slot][8] && (slot_held[slot][6:0] == victim_set)) begin
        way_match[slot_held[slot][7]] = 1'b1;
      end
    end
  end

  assign can_reserve = ~used[3];
  assign filled_next = |filled_new;
  assign head_flit   = flit[read_pointer];
  assign head_line   = line[read_pointer];
  assign head_slot   = slot_held[read_pointer];
  assign guard_hit   = |line_match;
  assign victim_hit  = way_match;

endmodule
