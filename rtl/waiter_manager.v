// -----------------------------------------------------------------------------
// waiter_manager.v: per-slot waiter queues over a shared pool
// -----------------------------------------------------------------------------

module waiter_manager (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         test_enable,

  // clearing pass
  input  wire         queue_clear,
  input  wire [7:0]   queue_clear_slot,

  // P2 queue-table read
  input  wire         queue_lookup,
  input  wire [7:0]   queue_lookup_slot,

  // P3 queue state and action
  output wire [9:0]   queue_count,
  output wire         pool_full,
  output wire [3:0]   pool_room,
  input  wire         pool_read_head,
  input  wire         pool_read_tail,
  input  wire         enqueue,
  input  wire         dequeue,
  input  wire [15:0]  enqueue_waiter,

  // P4 head entry
  output wire [15:0]  head_waiter
);

  localparam BUFFER_DEPTH = 8;

  // ===========================================================================
  // Queue table
  // ===========================================================================

  // Row layout: count in 27:18, tail in 17:9, head in 8:0.
  reg         lookup_valid;
  reg [7:0]   lookup_slot;
  reg         update_valid;
  reg [7:0]   update_slot;
  reg [27:0]  update_row;
  wire [33:0] queue_read_data;
  wire        queue_enable;
  wire        queue_write;
  wire [7:0]  queue_address;
  wire [33:0] queue_write_data;

  assign queue_enable     = queue_lookup | update_valid | queue_clear;
  assign queue_write      = update_valid | queue_clear;
  assign queue_address    = queue_clear ? queue_clear_slot : update_valid ? update_slot : queue_lookup_slot;
  assign queue_write_data = queue_clear ? 34'b0 : {6'b0, update_row};

  sram_256x34 u_queue (
    .clk         (core_clk),
    .test_enable (test_enable),
    .enable      (queue_enable),
    .write       (queue_write),
    .address     (queue_address),
    .write_data  (queue_write_data),
    .read_data   (queue_read_data)
  );

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= queue_lookup;
    end
  end

  always @(posedge core_clk) begin
    lookup_slot <= queue_lookup_slot;
  end

  // ===========================================================================
  // P4 queue operation
  // ===========================================================================

  reg         step_valid;
  reg         step_enqueue;
  reg         step_dequeue;
  reg [7:0]   step_slot;
  reg [8:0]   step_head;
  reg [8:0]   step_tail;
  reg [9:0]   step_count;
  reg [8:0]   step_entry;
  reg [8:0]   step_pool_address;
  reg [15:0]  step_waiter;
  wire [31:0] pool_entry;
  wire [27:0] step_row;

  // B2: the row that the P4 operation will write, for a read one cycle behind
  assign step_row = step_enqueue ? ((step_count == 10'd0) ? {10'd1, step_entry, step_entry} :
                                                           {step_count + 10'd1, step_entry, step_head}) :
                                   {step_count - 10'd1, step_tail, pool_entry[8:0]};

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      step_valid   <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      step_valid   <= enqueue | dequeue;
      update_valid <= step_valid;
    end
  end

  always @(posedge core_clk) begin
    update_slot <= step_slot;
    update_row  <= step_row;
  end

  // ===========================================================================
  // P3 queue state with B2 forwarding
  // ===========================================================================

  wire        forward_step;
  wire        forward_update;
  wire [27:0] queue_row;
  wire [8:0]  queue_head;
  wire [8:0]  queue_tail;

  // The slot compares are made against the P2 slot one cycle ahead, so the
  // forward selects come from flops when the macro's row arrives.
  reg match_step;
  reg match_update;

  always @(posedge core_clk) begin
    match_step   <= (queue_lookup_slot == lookup_slot);
    match_update <= (queue_lookup_slot == step_slot);
  end

  assign forward_step   = step_valid & match_step;
  assign forward_update = update_valid & match_update;
  assign queue_row      = forward_step   ? step_row :
                          forward_update ? update_row :
                                           queue_read_data[27:0];
  assign queue_head     = queue_row[8:0];
  assign queue_tail     = queue_row[17:9];
  assign queue_count    = lookup_valid ? queue_row[27:18] : 10'd0;

  // ===========================================================================
  // Free list
  // ===========================================================================

  // Two free entries wait in a short queue filled from the vector by
  // registered state alone, so an enqueue decided late in P3 only takes the
  // head and never reaches the vector or its search.
  reg  [511:0] free;
  reg  [8:0]   ready_entry [0:1];
  reg  [1:0]   ready_count;
  reg          refilled;
  wire         allocate;
  wire         refill;
  wire         release_entry;

  // An entry found by the search is cleared from the vector one cycle later,
  // from ready_entry[1], which every refill loads. The search leaves it out
  // meanwhile, so the 512 vector flops never wait for the search.
  wire [7:0]   taken_low;
  wire [7:0]   taken_middle;
  wire [7:0]   taken_high;
  wire [511:0] available;
  wire [511:0] released;

  assign taken_low    = refilled ? (8'd1 << ready_entry[1][2:0]) : 8'd0;
  assign taken_middle = 8'd1 << ready_entry[1][5:3];
  assign taken_high   = 8'd1 << ready_entry[1][8:6];

  genvar entry;

  generate
    for (entry = 0; entry < 512; entry = entry + 1) begin : g_entry
      assign available[entry] = free[entry] & !(taken_high[entry/64] & taken_middle[(entry/8)%8] & taken_low[entry%8]);
      assign released[entry]  = release_entry & (step_head == entry);
    end
  endgenerate

  // Lowest set bit of eight, one-hot
  function [7:0] first_of_eight;
    input [7:0] bits;
    integer     position;
    begin
      for (position = 0; position < 8; position = position + 1) begin
        first_of_eight[position] = bits[position] & ((bits & ((8'd1 << position) - 8'd1)) == 8'd0);
      end
    end
  endfunction

  // Index of a one-hot byte
  function [2:0] encode_eight;
    input [7:0] select;
    begin
      encode_eight[0] = select[1] | select[3] | select[5] | select[7];
      encode_eight[1] = select[2] | select[3] | select[6] | select[7];
      encode_eight[2] = select[4] | select[5] | select[6] | select[7];
    end
  endfunction

  // First-set search as a tree of eight blocks of eight octets, so the depth
  // grows with the log of the pool size and not with the pool size.
  wire [63:0] octet_any;
  wire [7:0]  block_any;
  wire [7:0]  block_select;
  wire [63:0] octet_select;
  wire [2:0]  block_middle [0:7];
  wire [2:0]  block_low    [0:7];
  reg  [8:0]  first_free;

  genvar octet;
  genvar block;
  genvar member;

  generate
    for (octet = 0; octet < 64; octet = octet + 1) begin : g_octet
      assign octet_any[octet] = |available[8*octet+7:8*octet];
    end

    for (block = 0; block < 8; block = block + 1) begin : g_block
      wire [2:0] octet_low [0:7];
      wire [2:0] low_index;

      assign block_any[block]                = |octet_any[8*block+7:8*block];
      assign octet_select[8*block+7:8*block] = first_of_eight(octet_any[8*block+7:8*block]);
      assign block_middle[block]             = encode_eight(octet_select[8*block+7:8*block]);
      assign block_low[block]                = low_index;

      for (member = 0; member < 8; member = member + 1) begin : g_member
        assign octet_low[member] = {3{octet_select[8*block+member]}} &
                                   encode_eight(first_of_eight(available[64*block+8*member+7:64*block+8*member]));
      end

      assign low_index = octet_low[0] | octet_low[1] | octet_low[2] | octet_low[3] |
                         octet_low[4] | octet_low[5] | octet_low[6] | octet_low[7];
    end
  endgenerate

  assign block_select = first_of_eight(block_any);

  integer block_index;

  always @(*) begin
    first_free[8:6] = encode_eight(block_select);
    first_free[5:0] = 6'd0;
    for (block_index = 0; block_index < 8; block_index = block_index + 1) begin
      first_free[5:0] = first_free[5:0] | ({6{block_select[block_index]}} & {block_middle[block_index], block_low[block_index]});
    end
  end

  assign allocate      = enqueue;
  assign refill        = (ready_count != 2'd2) & (|block_any);
  assign release_entry = step_valid & step_dequeue;
  assign pool_full     = (ready_count == 2'd0);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      free        <= {512{1'b1}};
      refilled    <= 1'b0;
      ready_count <= 2'd0;
    end else begin
      free        <= available | released;
      refilled    <= refill;
      ready_count <= ready_count + {1'b0, refill} - {1'b0, allocate};
    end
  end

  always @(posedge core_clk) begin
    if (allocate) begin
      ready_entry[0] <= (ready_count == 2'd2) ? ready_entry[1] : first_free;
      ready_entry[1] <= first_free;
    end else if (refill) begin
      if (ready_count == 2'd0) begin
        ready_entry[0] <= first_free;
      end
      ready_entry[1] <= first_free;
    end
  end

  // ===========================================================================
  // P3 to P4 step register and pool read
  // ===========================================================================

  // The pool is read for every head or tail lookup, also of an empty queue
  // whose entry goes unused, so that the macro address and the drain choice
  // do not wait for the count.
  wire       pool_read;
  wire [8:0] pool_read_address;

  assign pool_read         = pool_read_head | pool_read_tail;
  assign pool_read_address = pool_read_head ? queue_head : queue_tail;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      step_enqueue <= 1'b0;
      step_dequeue <= 1'b0;
    end else begin
      step_enqueue <= enqueue;
      step_dequeue <= dequeue;
    end
  end

  always @(posedge core_clk) begin
    step_slot         <= lookup_slot;
    step_head         <= queue_head;
    step_tail         <= queue_tail;
    step_count        <= queue_count;
    step_entry        <= ready_entry[0];
    step_pool_address <= pool_read_address;
    step_waiter       <= enqueue_waiter;
  end

  // ===========================================================================
  // Pool write buffer
  // ===========================================================================

  // Pool writes wait here and drain into a macro in a cycle when that macro
  // is not read, so a read in P3 never waits for a write. Entry 0 is oldest.
  reg  [BUFFER_DEPTH-1:0] buffer_valid;
  reg  [BUFFER_DEPTH-1:0] buffer_match;
  reg  [8:0]              buffer_address [0:BUFFER_DEPTH-1];
  reg  [31:0]             buffer_data    [0:BUFFER_DEPTH-1];
  reg  [3:0]              buffer_count;
  wire                    drain;
  wire [1:0]              push_count;
  wire                    push_link;
  wire [8:0]              push_address0;
  wire [31:0]             push_data0;
  wire [8:0]              push_address1;
  wire [31:0]             push_data1;

  // An enqueue behind a non-empty queue links the old tail to the new entry.
  assign push_link     = step_valid & step_enqueue & (step_count != 10'd0);
  assign push_address0 = push_link ? step_tail : step_entry;
  assign push_data0    = push_link ? {pool_entry[31:9], step_entry} : {7'b0, step_waiter, 9'd0};
  assign push_address1 = step_entry;
  assign push_data1    = {7'b0, step_waiter, 9'd0};
  assign push_count    = (step_valid & step_enqueue) ? (push_link ? 2'd2 : 2'd1) : 2'd0;
  assign pool_room     = BUFFER_DEPTH[3:0] - buffer_count;

  // Both outcomes of the drain are formed from registered state, and the
  // drain, which waits for the P3 pool address, only picks one.
  wire [3:0] held_count;
  wire [3:0] drained_count;

  assign held_count    = buffer_count + {2'b0, push_count};
  assign drained_count = held_count - 4'd1;

  reg [8:0]  next_address [0:BUFFER_DEPTH-1];
  reg [31:0] next_data    [0:BUFFER_DEPTH-1];

  integer slot;

  always @(*) begin
    for (slot = 0; slot < BUFFER_DEPTH; slot = slot + 1) begin
      next_address[slot] = buffer_address[slot];
      next_data[slot]    = buffer_data[slot];
      if (drain) begin
        if (slot + 1 < buffer_count) begin
          next_address[slot] = buffer_address[(slot + 1) % BUFFER_DEPTH];
          next_data[slot]    = buffer_data[(slot + 1) % BUFFER_DEPTH];
        end else if (slot + 1 == buffer_count) begin
          next_address[slot] = push_address0;
          next_data[slot]    = push_data0;
        end else if (slot == buffer_count) begin
          next_address[slot] = push_address1;
          next_data[slot]    = push_data1;
        end
      end else begin
        if (slot == buffer_count) begin
          next_address[slot] = push_address0;
          next_data[slot]    = push_data0;
        end else if (slot == buffer_count + 1) begin
          next_address[slot] = push_address1;
          next_data[slot]    = push_data1;
        end
      end
    end
  end

  // buffer_match marks the entries that hold the address read in P3, for the
  // P4 forward below, so that P4 does not compare addresses again.
  integer valid_index;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      buffer_valid <= {BUFFER_DEPTH{1'b0}};
      buffer_count <= 4'd0;
    end else begin
      for (valid_index = 0; valid_index < BUFFER_DEPTH; valid_index = valid_index + 1) begin
        buffer_valid[valid_index] <= drain ? (valid_index < drained_count) : (valid_index < held_count);
      end
      buffer_count <= drain ? drained_count : held_count;
    end
  end

  integer write_index;

  always @(posedge core_clk) begin
    for (write_index = 0; write_index < BUFFER_DEPTH; write_index = write_index + 1) begin
      buffer_address[write_index] <= next_address[write_index];
      buffer_data[write_index]    <= next_data[write_index];
      buffer_match[write_index]   <= (next_address[write_index] == pool_read_address);
    end
  end

  // ===========================================================================
  // Pool macros
  // ===========================================================================

  wire        drain_macro;
  wire [1:0]  pool_select;
  wire [1:0]  pool_enable;
  wire [1:0]  pool_write;
  wire [7:0]  pool_address0;
  wire [7:0]  pool_address1;
  wire [31:0] pool_read_data0;
  wire [31:0] pool_read_data1;

  assign drain_macro    = buffer_address[0][8];
  assign pool_select[0] = pool_read & !pool_read_address[8];
  assign pool_select[1] = pool_read & pool_read_address[8];
  assign drain          = buffer_valid[0] & !pool_select[drain_macro];
  assign pool_write[0]  = drain & !drain_macro;
  assign pool_write[1]  = drain & drain_macro;
  assign pool_enable[0] = pool_write[0] | pool_select[0];
  assign pool_enable[1] = pool_write[1] | pool_select[1];
  assign pool_address0  = pool_select[0] ? pool_read_address[7:0] : buffer_address[0][7:0];
  assign pool_address1  = pool_select[1] ? pool_read_address[7:0] : buffer_address[0][7:0];

  sram_256x32 u_pool0 (
    .clk         (core_clk),
    .test_enable (test_enable),
    .enable      (pool_enable[0]),
    .write       (pool_write[0]),
    .address     (pool_address0),
    .write_data  (buffer_data[0]),
    .read_data   (pool_read_data0)
  );

  sram_256x32 u_pool1 (
    .clk         (core_clk),
    .test_enable (test_enable),
    .enable      (pool_enable[1]),
    .write       (pool_write[1]),
    .address     (pool_address1),
    .write_data  (buffer_data[0]),
    .read_data   (pool_read_data1)
  );

  // ===========================================================================
  // P4 pool entry with B2 forwarding
  // ===========================================================================

  // The newest buffered write to the entry replaces the macro's old word.
  wire [BUFFER_DEPTH-1:0] buffered_match;
  reg  [BUFFER_DEPTH-1:0] buffered_newest;
  reg  [31:0]             buffered_entry;
  wire                    buffered_hit;
  reg                     newer;

  integer search_index;

  assign buffered_match = buffer_valid & buffer_match;
  assign buffered_hit   = |buffered_match;

  always @(*) begin
    newer = 1'b0;
    for (search_index = BUFFER_DEPTH - 1; search_index >= 0; search_index = search_index - 1) begin
      buffered_newest[search_index] = buffered_match[search_index] & !newer;
      newer                         = newer | buffered_match[search_index];
    end
    buffered_entry = 32'b0;
    for (search_index = 0; search_index < BUFFER_DEPTH; search_index = search_index + 1) begin
      buffered_entry = buffered_entry | ({32{buffered_newest[search_index]}} & buffer_data[search_index]);
    end
  end

  assign pool_entry  = buffered_hit ? buffered_entry :
                       step_pool_address[8] ? pool_read_data1 : pool_read_data0;
  assign head_waiter = pool_entry[24:9];

endmodule
