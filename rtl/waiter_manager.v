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

  assign forward_step   = step_valid & (step_slot == lookup_slot);
  assign forward_update = update_valid & (update_slot == lookup_slot);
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
  // head and never reaches the vector or its priority encoder.
  reg  [511:0] free;
  reg  [8:0]   ready_entry [0:1];
  reg  [1:0]   ready_count;
  wire         allocate;
  wire         refill;
  wire         release_entry;

  // 512-bit first-set search in two levels of 32 groups
  wire [31:0]  group_any;
  wire [3:0]   group_first [0:31];
  reg  [4:0]   first_group;
  wire [8:0]   first_free;

  genvar group;
  generate
    for (group = 0; group < 32; group = group + 1) begin : g_group
      reg [3:0] first;
      integer   bit_index;

      assign group_any[group]   = |free[16*group+15:16*group];
      assign group_first[group] = first;

      always @(*) begin
        first = 4'd0;
        for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
          if (free[16*group+bit_index]) begin
            first = bit_index[3:0];
          end
        end
      end
    end
  endgenerate

  integer group_index;

  always @(*) begin
    first_group = 5'd0;
    for (group_index = 31; group_index >= 0; group_index = group_index - 1) begin
      if (group_any[group_index]) begin
        first_group = group_index[4:0];
      end
    end
  end

  assign first_free    = {first_group, group_first[first_group]};
  assign allocate      = enqueue;
  assign refill        = (ready_count != 2'd2) & (|group_any);
  assign release_entry = step_valid & step_dequeue;
  assign pool_full     = (ready_count == 2'd0);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      free        <= {512{1'b1}};
      ready_count <= 2'd0;
    end else begin
      if (refill) begin
        free[first_free] <= 1'b0;
      end
      if (release_entry) begin
        free[step_head] <= 1'b1;
      end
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

  wire       pool_read;
  wire [8:0] pool_read_address;

  assign pool_read         = (pool_read_head | pool_read_tail) & (queue_count != 10'd0);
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

  wire [3:0] kept_count;
  wire [3:0] pushed_count;

  assign kept_count   = buffer_count - {3'b0, drain};
  assign pushed_count = kept_count + {2'b0, push_count};

  integer valid_index;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      buffer_valid <= {BUFFER_DEPTH{1'b0}};
      buffer_count <= 4'd0;
    end else begin
      for (valid_index = 0; valid_index < BUFFER_DEPTH; valid_index = valid_index + 1) begin
        buffer_valid[valid_index] <= (valid_index < pushed_count);
      end
      buffer_count <= pushed_count;
    end
  end

  integer shift_index;

  always @(posedge core_clk) begin
    for (shift_index = 0; shift_index < BUFFER_DEPTH; shift_index = shift_index + 1) begin
      if (shift_index < kept_count) begin
        if (drain) begin
          buffer_address[shift_index] <= buffer_address[(shift_index + 1) % BUFFER_DEPTH];
          buffer_data[shift_index]    <= buffer_data[(shift_index + 1) % BUFFER_DEPTH];
        end
      end else if (shift_index[3:0] == kept_count) begin
        buffer_address[shift_index] <= push_address0;
        buffer_data[shift_index]    <= push_data0;
      end else if (shift_index[3:0] == kept_count + 4'd1) begin
        buffer_address[shift_index] <= push_address1;
        buffer_data[shift_index]    <= push_data1;
      end
    end
  end

  // ===========================================================================
  // Pool macros
  // ===========================================================================

  wire        drain_macro;
  wire [1:0]  pool_enable;
  wire [1:0]  pool_write;
  wire [7:0]  pool_address0;
  wire [7:0]  pool_address1;
  wire [31:0] pool_read_data0;
  wire [31:0] pool_read_data1;

  assign drain_macro   = buffer_address[0][8];
  assign drain         = buffer_valid[0] & !(pool_read & (pool_read_address[8] == drain_macro));
  assign pool_write[0] = drain & !drain_macro;
  assign pool_write[1] = drain & drain_macro;
  assign pool_enable[0] = pool_write[0] | (pool_read & !pool_read_address[8]);
  assign pool_enable[1] = pool_write[1] | (pool_read & pool_read_address[8]);
  assign pool_address0 = pool_write[0] ? buffer_address[0][7:0] : pool_read_address[7:0];
  assign pool_address1 = pool_write[1] ? buffer_address[0][7:0] : pool_read_address[7:0];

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
  reg [31:0] buffered_entry;
  reg        buffered_hit;

  integer search_index;

  always @(*) begin
    buffered_entry = 32'b0;
    buffered_hit   = 1'b0;
    for (search_index = 0; search_index < BUFFER_DEPTH; search_index = search_index + 1) begin
      if (buffer_valid[search_index] & (buffer_address[search_index] == step_pool_address)) begin
        buffered_entry = buffer_data[search_index];
        buffered_hit   = 1'b1;
      end
    end
  end

  assign pool_entry  = buffered_hit ? buffered_entry :
                       step_pool_address[8] ? pool_read_data1 : pool_read_data0;
  assign head_waiter = pool_entry[24:9];

endmodule
