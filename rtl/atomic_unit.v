// -----------------------------------------------------------------------------
// atomic_unit.v: word execute, row forwarding and bank write
// -----------------------------------------------------------------------------

`include "goldfinch_defs.vh"

module atomic_unit (
  input  wire         core_clk,
  input  wire         core_rst_n,

  // P3 operands
  input  wire [511:0] line_data,
  input  wire [127:0] buffer_row,
  input  wire         use_buffer,
  input  wire [7:0]   slot,
  input  wire [7:0]   next_slot,
  input  wire [2:0]   next_word,
  input  wire         next_buffer,
  input  wire [15:0]  next_count,
  input  wire [3:0]   opcode,
  input  wire [5:0]   tile,
  input  wire [2:0]   word,
  input  wire [63:0]  operand,
  input  wire [63:0]  swap,

  // P3 results
  output wire [511:0] line_forwarded,
  output wire [127:0] new_row,
  output reg  [63:0]  result,
  output wire         word_zero,
  output wire         holder,
  output wire         barrier_last,
  input  wire         commit,
  input  wire         handoff,

  // P4 handoff owner
  input  wire [5:0]   handoff_tile,

  // P5 bank write
  output reg          row_write,
  output reg  [1:0]   row_write_bank,
  output reg  [7:0]   row_write_slot,
  output reg  [127:0] row_write_data
);

  // ===========================================================================
  // Pending row records
  // ===========================================================================

  reg         pending_write;
  reg         pending_handoff;
  reg [1:0]   pending_bank;
  reg [7:0]   pending_slot;
  reg [127:0] pending_row;

  // A handoff learns the new owner from the pool in P4 and replaces word 0 of
  // its row on the way to P5. Issue keeps a same-line request out of the cycle
  // right behind a release, so a pending handoff row is never forwarded from
  // P4 and the pool read does not reach the execute logic.
  wire [6:0]   owner;
  wire [127:0] pending_row_final;

  assign owner             = {1'b0, handoff_tile} + 7'd1;
  assign pending_row_final = pending_handoff ? {pending_row[127:64], 57'b0, owner} : pending_row;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_write <= 1'b0;
      row_write     <= 1'b0;
    end else begin
      pending_write <= commit;
      row_write     <= pending_write;
    end
  end

  always @(posedge core_clk) begin
    pending_handoff <= handoff;
    pending_bank    <= word[2:1];
    pending_slot    <= slot;
    pending_row     <= new_row;
    row_write_bank  <= pending_bank;
    row_write_slot  <= pending_slot;
    row_write_data  <= pending_row_final;
  end

  // ===========================================================================
  // B1 row forwarding
  // ===========================================================================

  // The row compares are made in P2 against the slot of the operation that
  // enters P3 next, so only the commit of the operation ahead is late.
  reg  [3:0] match_pending;
  reg  [3:0] match_write;
  reg        execute_pending;
  reg        execute_write;

  // The way of next_slot settles last in P2, so it only picks between the
  // compares for the two ways.
  wire pending_set_same;
  wire write_set_same;
  wire pending_way_same;
  wire write_way_same;

  assign pending_set_same = (slot[6:0] == next_slot[6:0]);
  assign write_set_same   = pending_write & (pending_slot[6:0] == next_slot[6:0]);
  assign pending_way_same = next_slot[7] ? slot[7] : !slot[7];
  assign write_way_same   = next_slot[7] ? pending_slot[7] : !pending_slot[7];

  wire write_next;

  assign write_next = write_set_same & (pending_bank == next_word[2:1]) & write_way_same;

  always @(posedge core_clk) begin
    execute_pending <= (word[2:1] == next_word[2:1]) & pending_set_same & pending_way_same;
    execute_write   <= write_next;
  end

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_forward
      wire from_pending;
      wire from_write;

      always @(posedge core_clk) begin
        match_pending[bank] <= (word[2:1] == bank) & pending_set_same & pending_way_same;
        match_write[bank]   <= write_set_same & (pending_bank == bank) & write_way_same;
      end

      assign from_pending = pending_write & !pending_handoff & match_pending[bank];
      assign from_write   = row_write & match_write[bank];

      assign line_forwarded[128*bank+127:128*bank] = from_pending ? pending_row :
                                                     from_write   ? row_write_data :
                                                                    line_data[128*bank+127:128*bank];
    end
  endgenerate

  // ===========================================================================
  // Bank word picks
  // ===========================================================================

  // The old word is picked per data bank by one-hot selects registered from
  // P2, so that no select decode follows the bank read, and the four picks
  // are ORed. The selects stay clear for a request without a way and for a
  // row forwarded from P5, both known in P2. The keep attribute holds the
  // picks apart from the OR through flat synthesis.
  reg [7:0] word_select;

  integer part;

  always @(posedge core_clk) begin
    for (part = 0; part < 8; part = part + 1) begin
      if (!core_rst_n)
        word_select[part] <= 1'b0;
      else
        word_select[part] <= !next_buffer & !write_next & (next_word == part[2:0]);
    end
  end

  (* keep *) wire [255:0] bank_word_part;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_pick
      assign bank_word_part[64*bank +: 64] = ({64{word_select[2*bank]}} & line_data[128*bank +: 64]) |
                                             ({64{word_select[2*bank+1]}} & line_data[128*bank+64 +: 64]);
    end
  endgenerate

  // ===========================================================================
  // Word execute
  // ===========================================================================

  // Sparse-tree adds for the fetch-add, the barrier compare and the
  // increments, returning {carry out, sum}. A plain '+' maps as a carry chain,
  // too slow for P3 behind the bank macro, and a full Kogge-Stone tree took
  // too much wire below the tag macros in run 11. Only every 4th carry goes
  // through a Kogge-Stone tree over the 16 blocks, which keeps 6 prefix levels
  // with about a quarter of the long spans (Han-Carlson needs 7, Brent-Kung
  // 11). Each block sum is formed for a zero block carry and flipped where the
  // carry propagates, since the kit has no 2:1 mux.
  function [64:0] sparse_add;
    input [63:0] a;
    input [63:0] b;
    input        carry_in;
    reg   [63:0] generate_bits;
    reg   [63:0] propagate_bits;
    reg   [63:0] local_generate;
    reg   [63:0] local_propagate;
    reg   [15:0] block_generate;
    reg   [15:0] block_propagate;
    reg   [16:0] block_carry;
    reg   [63:0] sum_low;
    reg   [63:0] sum_flip;
    reg   [63:0] sum_bits;
    integer      span;
    integer      block;
    integer      base;
    integer      bit_index;
    begin
      generate_bits  = a & b;
      propagate_bits = a ^ b;

      // block prefixes
      for (block = 0; block < 16; block = block + 1) begin
        base = 4 * block;
        local_generate[base]      = generate_bits[base];
        local_propagate[base]     = propagate_bits[base];
        local_generate[base + 1]  = generate_bits[base + 1] | (propagate_bits[base + 1] & generate_bits[base]);
        local_propagate[base + 1] = propagate_bits[base + 1] & propagate_bits[base];
        local_generate[base + 2]  = generate_bits[base + 2] | (propagate_bits[base + 2] & local_generate[base + 1]);
        local_propagate[base + 2] = propagate_bits[base + 2] & local_propagate[base + 1];
        local_generate[base + 3]  = (generate_bits[base + 3] | (propagate_bits[base + 3] & generate_bits[base + 2])) |
                                    (propagate_bits[base + 3] & propagate_bits[base + 2] & local_generate[base + 1]);
        local_propagate[base + 3] = propagate_bits[base + 3] & propagate_bits[base + 2] & local_propagate[base + 1];
        block_generate[block]     = local_generate[base + 3];
        block_propagate[block]    = local_propagate[base + 3];
      end
      block_generate[0] = block_generate[0] | (block_propagate[0] & carry_in);

      // block carries
      for (span = 1; span < 16; span = span * 2) begin
        for (block = 15; block >= span; block = block - 1) begin
          block_generate[block]  = block_generate[block] | (block_propagate[block] & block_generate[block - span]);
          block_propagate[block] = block_propagate[block] & block_propagate[block - span];
        end
      end
      block_carry = {block_generate, carry_in};

      // carry-select sums
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        if (bit_index % 4 == 0) begin
          sum_low[bit_index]  = propagate_bits[bit_index];
          sum_flip[bit_index] = 1'b1;
        end else begin
          sum_low[bit_index]  = propagate_bits[bit_index] ^ local_generate[bit_index - 1];
          sum_flip[bit_index] = local_propagate[bit_index - 1];
        end
        sum_bits[bit_index] = sum_low[bit_index] ^ (block_carry[bit_index / 4] & sum_flip[bit_index]);
      end
      sparse_add = {block_carry[16], sum_bits};
    end
  endfunction

  // The executed row takes its own path from the one bank it needs, with
  // the forward choice made in P2. A request without a way runs on its
  // tracker line buffer row. The old word is picked in one level from all
  // its sources, because it starts every execute path. The bank word needs
  // no gate for the buffer row or the P5 forward, which already cleared its
  // select, and the P4 forward waits for a commit that settles late in P2.
  wire [127:0] bank_row;
  wire [127:0] row;
  wire [63:0]  old_word;
  wire         row_from_pending;
  wire         row_from_write;
  wire         take_pending;
  wire         take_write;
  wire         take_bank;
  wire [63:0]  word_from_bank;
  wire [63:0]  word_from_pending;
  wire [63:0]  word_from_write;
  wire [63:0]  word_from_buffer;

  assign bank_row          = line_data[128*word[2:1] +: 128];
  assign row_from_pending  = pending_write & !pending_handoff & execute_pending;
  assign row_from_write    = row_write & execute_write;
  assign row               = use_buffer       ? buffer_row :
                             row_from_pending ? pending_row :
                             row_from_write   ? row_write_data :
                                                bank_row;

  assign take_pending      = !use_buffer & row_from_pending;
  assign take_write        = !use_buffer & !row_from_pending & row_from_write;
  assign take_bank         = !row_from_pending;
  assign word_from_bank    = bank_word_part[63:0] | bank_word_part[127:64] |
                             bank_word_part[191:128] | bank_word_part[255:192];
  assign word_from_pending = word[0] ? pending_row[127:64] : pending_row[63:0];
  assign word_from_write   = word[0] ? row_write_data[127:64] : row_write_data[63:0];
  assign word_from_buffer  = word[0] ? buffer_row[127:64] : buffer_row[63:0];
  assign old_word          = ({64{take_bank}} & word_from_bank) |
                             ({64{take_pending}} & word_from_pending) |
                             ({64{take_write}} & word_from_write) |
                             ({64{use_buffer}} & word_from_buffer);

  // lock word
  wire [63:0] tile_owner;

  assign tile_owner = {57'b0, {1'b0, tile} + 7'd1};
  assign word_zero  = (old_word == 64'b0);
  assign holder     = (old_word == tile_owner);

  // barrier word: arrivals in 15:0, generation in 63:32
  // The arrival completes the barrier when A + 1 >= N, that is when A >= N - 1
  // or N is 0. N - 1 is formed in P2 so that only a compare follows the row.
  reg  [15:0] count_less_one;
  reg         count_zero;

  always @(posedge core_clk) begin
    count_less_one <= next_count - 16'd1;
    count_zero     <= (next_count == 16'd0);
  end

  wire [15:0] arrivals;
  wire [31:0] generation;
  wire [31:0] next_generation;
  wire [64:0] arrival_sum;
  wire [64:0] generation_sum;
  wire [64:0] arrival_borrow;

  assign arrival_sum      = sparse_add({48'b0, old_word[15:0]}, 64'b0, 1'b1);
  assign arrivals         = arrival_sum[15:0];
  assign generation       = old_word[63:32];
  assign generation_sum   = sparse_add({32'b0, generation}, 64'b0, 1'b1);
  assign next_generation  = generation_sum[31:0];
  assign arrival_borrow   = sparse_add({48'b0, old_word[15:0]}, {48'hffff_ffff_ffff, ~count_less_one}, 1'b1);
  assign barrier_last     = count_zero | arrival_borrow[64];

  // fetch-add sum
  wire [64:0] add_result;
  wire [63:0] sum;

  assign add_result = sparse_add(old_word, operand, 1'b0);
  assign sum        = add_result[63:0];

  // new word
  reg [63:0] new_word;

  always @(*) begin
    case (opcode)
      `GF_OP_LOCK_ACQUIRE:   new_word = tile_owner;
      `GF_OP_LOCK_RELEASE:   new_word = 64'b0;
      `GF_OP_BARRIER_ARRIVE: new_word = barrier_last ? {next_generation, old_word[31:16], 16'b0} : {old_word[63:16], arrivals};
      `GF_OP_FETCH_ADD:      new_word = sum;
      `GF_OP_CAS:            new_word = (old_word == operand) ? swap : old_word;
      default:               new_word = old_word;
    endcase
  end

  always @(*) begin
    case (opcode)
      `GF_OP_BARRIER_ARRIVE: result = {32'b0, generation};
      `GF_OP_FETCH_ADD:      result = old_word;
      `GF_OP_CAS:            result = old_word;
      default:               result = 64'b0;
    endcase
  end

  assign new_row = word[0] ? {new_word, row[63:0]} : {row[127:64], new_word};

endmodule
