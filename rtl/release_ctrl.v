// -----------------------------------------------------------------------------
// release_ctrl.v: lock handoff decision and barrier release walk
// -----------------------------------------------------------------------------

`include "goldfinch_defs.vh"

module release_ctrl (
  input  wire         core_clk,
  input  wire         core_rst_n,

  // P3 request outcome
  input  wire         decide,
  input  wire [3:0]   opcode,
  input  wire         noway,
  input  wire         word_zero,
  input  wire         holder,
  input  wire         barrier_last,
  input  wire [9:0]   queue_count,
  input  wire         pool_full,
  output wire         commit,
  output wire         enqueue,
  output wire         dequeue,
  output wire         grant,
  output wire         retry,
  output wire         release_error,

  // completed barrier
  input  wire [39:0]  complete_line,
  input  wire [31:0]  complete_generation,

  // release walk
  output wire         walk_valid,
  output wire [39:0]  walk_line,
  output wire [31:0]  walk_generation,
  input  wire         walk_step,
  input  wire         walk_end,
  output wire [2:0]   walk_room
);

  // ===========================================================================
  // Request outcome
  // ===========================================================================

  wire acquire;
  wire release_lock;
  wire barrier;
  wire atomic;
  wire has_waiters;
  wire must_wait;
  wire cannot_wait;
  wire complete;

  assign acquire      = (opcode == `GF_OP_LOCK_ACQUIRE);
  assign release_lock = (opcode == `GF_OP_LOCK_RELEASE);
  assign barrier      = (opcode == `GF_OP_BARRIER_ARRIVE);
  assign atomic       = (opcode == `GF_OP_FETCH_ADD) | (opcode == `GF_OP_CAS);
  assign has_waiters  = (queue_count != 10'd0);
  assign must_wait    = (acquire & !word_zero) | (barrier & !barrier_last);

  // A request without a way cannot queue, and is refused if it would.
  assign cannot_wait  = noway | pool_full;

  assign commit        = decide & ((acquire & word_zero) |
                                   (release_lock & holder) |
                                   (barrier & (barrier_last | !cannot_wait)) |
                                   atomic);
  assign enqueue       = decide & must_wait & !cannot_wait;
  assign dequeue       = decide & release_lock & holder & has_waiters;
  assign grant         = decide & ((acquire & word_zero) |
                                   (release_lock & holder & has_waiters) |
                                   (barrier & barrier_last) |
                                   atomic);
  assign retry         = decide & must_wait & cannot_wait;
  assign release_error = decide & release_lock & !holder;
  assign complete      = decide & barrier & barrier_last;

  // ===========================================================================
  // Walk records
  // ===========================================================================

  // Each completed barrier saves the number of its own waiters and its
  // generation. The walk grants exactly that many head waiters, so later
  // arrivals stay queued for the next generation.
  reg  [39:0] record_line       [0:3];
  reg  [31:0] record_generation [0:3];
  reg  [9:0]  record_remaining  [0:3];
  reg  [1:0]  read_pointer;
  reg  [1:0]  write_pointer;
  reg  [2:0]  record_count;
  wire        push;
  wire        pop;
  wire        head_last;

  assign push      = complete & has_waiters;
  assign head_last = (record_remaining[read_pointer] == 10'd1);
  assign pop       = walk_end | (walk_step & head_last);

  // A completion is written into its record one cycle late, from registers
  // loaded on every cycle, so the late barrier compare does not drive the
  // record enables. Until then the walk reads the pending record directly.
  reg         push_pending;
  reg  [39:0] pending_line;
  reg  [31:0] pending_generation;
  reg  [9:0]  pending_remaining;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= push;
    end
  end

  always @(posedge core_clk) begin
    pending_line       <= complete_line;
    pending_generation <= complete_generation;
    pending_remaining  <= queue_count;
  end

  // A step that leaves its record open counts down one cycle late. The next
  // step on that record reaches P3 three cycles later at the earliest.
  reg step_pending;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      step_pending <= 1'b0;
    end else begin
      step_pending <= walk_step & !head_last;
    end
  end

  // Own waiters
  //
  // The queue count at a completion also holds the grants that open records
  // of the same line still owe: the records already counted, less a
  // count-down still pending on the head, and the pending record of the
  // completion one cycle earlier, if it is counted. They are summed in the
  // completion cycle and taken off in the next. Each record's share and the
  // sums of the two record pairs come from flops; only the line compares are
  // late, and they pick a pair sum, a single share or none, so that two adds
  // follow them. The record is written on push_pending alone, as the late
  // compare must not drive its enables, and it is counted only if it has a
  // waiter of its own, so that no walk steps for a line with nothing left to
  // grant.
  reg  [9:0]  owed;
  reg  [9:0]  owed_count;
  reg  [1:0]  distance;
  reg  [9:0]  share [0:3];
  reg  [3:0]  open;
  reg  [3:0]  match;
  reg  [9:0]  pair_low;
  reg  [9:0]  pair_high;
  wire [9:0]  sum_low;
  wire [9:0]  sum_high;
  wire        pending_match;
  wire [9:0]  own_remaining;
  wire        count_record;
  integer     record;

  always @(*) begin
    for (record = 0; record < 4; record = record + 1) begin
      distance      = record[1:0] - read_pointer;
      open[record]  = ({1'b0, distance} < record_count);
      share[record] = record_remaining[record] - {9'd0, step_pending && (distance == 2'd0)};
      match[record] = open[record] && (record_line[record] == complete_line);
    end
  end

  assign sum_low       = share[0] + share[1];
  assign sum_high      = share[2] + share[3];
  assign pending_match = count_record && (pending_line == complete_line);

  always @(*) begin
    case (match[1:0])
      2'b01:   pair_low = share[0];
      2'b10:   pair_low = share[1];
      2'b11:   pair_low = sum_low;
      default: pair_low = 10'd0;
    endcase
    case (match[3:2])
      2'b01:   pair_high = share[2];
      2'b10:   pair_high = share[3];
      2'b11:   pair_high = sum_high;
      default: pair_high = 10'd0;
    endcase
    owed = pair_low + pair_high + (pending_match ? own_remaining : 10'd0);
  end

  always @(posedge core_clk) begin
    owed_count <= owed;
  end

  assign own_remaining = pending_remaining - owed_count;
  assign count_record  = push_pending & (pending_remaining > owed_count);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      record_count  <= 3'd0;
    end else begin
      if (count_record) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      record_count <= record_count + {2'b0, count_record} - {2'b0, pop};
    end
  end

  always @(posedge core_clk) begin
    if (push_pending) begin
      record_line[write_pointer]       <= pending_line;
      record_generation[write_pointer] <= pending_generation;
      record_remaining[write_pointer]  <= own_remaining;
    end
    if (step_pending) begin
      record_remaining[read_pointer] <= record_remaining[read_pointer] - 10'd1;
    end
  end

  wire head_pending;

  assign head_pending    = (record_count == 3'd0);
  assign walk_valid      = !head_pending | push_pending;
  assign walk_line       = head_pending ? pending_line : record_line[read_pointer];
  assign walk_generation = head_pending ? pending_generation : record_generation[read_pointer];
  assign walk_room       = 3'd4 - record_count - {2'b0, push_pending};

endmodule
