// -----------------------------------------------------------------------------
// line_cache.v: tag and data macros with per-line state flops
// -----------------------------------------------------------------------------

module line_cache (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         test_enable,

  // tag macros, read in P1 and written in P5
  input  wire         tag_read,
  input  wire [6:0]   tag_read_set,
  output wire [63:0]  tag_read_data0,
  output wire [63:0]  tag_read_data1,
  input  wire [1:0]   tag_write_ways,
  input  wire [6:0]   tag_write_set,
  input  wire [63:0]  tag_write_data,

  // data banks, read in P2 and written in P5
  input  wire [3:0]   bank_read,
  input  wire [7:0]   bank_read_row,
  output wire [511:0] bank_read_data,
  input  wire [3:0]   bank_write,
  input  wire [7:0]   bank_write_row,
  input  wire [511:0] bank_write_data,

  // line state, set given in P1 and state returned in P2
  input  wire [6:0]   state_set,
  output wire [1:0]   state_dirty,
  output wire [1:0]   state_waiter,
  output wire [1:0]   state_busy,
  output wire         state_lru,

  // dirty bit of a victim slot in P3, a way of the set read in P2
  input  wire [7:0]   victim_slot,
  output wire         victim_dirty,

  // line state updates
  input  wire         busy_write,
  input  wire [7:0]   busy_slot,
  input  wire         busy_value,
  input  wire         lru_write,
  input  wire [6:0]   lru_set,
  input  wire         lru_value,
  input  wire         dirty_write,
  input  wire [7:0]   dirty_slot,
  input  wire         dirty_value,
  input  wire         waiter_write,
  input  wire [7:0]   waiter_slot,
  input  wire         waiter_value
);

  // ===========================================================================
  // Tag macros
  // ===========================================================================

  wire       tag_enable0;
  wire       tag_enable1;
  wire [6:0] tag_address0;
  wire [6:0] tag_address1;

  assign tag_enable0  = tag_read | tag_write_ways[0];
  assign tag_enable1  = tag_read | tag_write_ways[1];
  assign tag_address0 = tag_write_ways[0] ? tag_write_set : tag_read_set;
  assign tag_address1 = tag_write_ways[1] ? tag_write_set : tag_read_set;

  sram_128x64 u_tag0 (
    .clk         (core_clk),
    .test_enable (test_enable),
    .enable      (tag_enable0),
    .write       (tag_write_ways[0]),
    .address     (tag_address0),
    .write_data  (tag_write_data),
    .read_data   (tag_read_data0)
  );

  sram_128x64 u_tag1 (
    .clk         (core_clk),
    .test_enable (test_enable),
    .enable      (tag_enable1),
    .write       (tag_write_ways[1]),
    .address     (tag_address1),
    .write_data  (tag_write_data),
    .read_data   (tag_read_data1)
  );

  // ===========================================================================
  // Data banks
  // ===========================================================================

  // Bank k holds words 2k and 2k+1 of every line, one row per slot.
  wire [3:0] bank_enable;
  wire [7:0] bank_address0;
  wire [7:0] bank_address1;
  wire [7:0] bank_address2;
  wire [7:0] bank_address3;

  assign bank_enable   = bank_read | bank_write;
  assign bank_address0 = bank_write[0] ? bank_write_row : bank_read_row;
  assign bank_address1 = bank_write[1] ? bank_write_row : bank_read_row;
  assign bank_address2 = bank_write[2] ? bank_write_row : bank_read_row;
  assign bank_address3 = bank_write[3] ? bank_write_row : bank_read_row;

  sram_256x128 u_data0 (
    .clk         (core_clk),
    .test_enable (test_enable),
    .enable      (bank_enable[0]),
    .write       (bank_write[0]),
    .address     (bank_address0),
    .write_data  (bank_write_data[127:0]),
    .read_data   (bank_read_data[127:0])
  );

  sram_256x128 u_data1 (
    .clk         (core_clk),
    .test_enable (test_enable),
    .enable      (bank_enable[1]),
    .write       (bank_write[1]),
    .address     (bank_address1),
    .write_data  (bank_write_data[255:128]),
    .read_data   (bank_read_data[255:128])
  );

  sram_256x128 u_data2 (
    .clk         (core_clk),
    .test_enable (test_enable),
    .enable      (bank_enable[2]),
    .write       (bank_write[2]),
    .address     (bank_address2),
    .write_data  (bank_write_data[383:256]),
    .read_data   (bank_read_data[383:256])
  );

  sram_256x128 u_data3 (
    .clk         (core_clk),
    .test_enable (test_enable),
    .enable      (bank_enable[3]),
    .write       (bank_write[3]),
    .address     (bank_address3),
    .write_data  (bank_write_data[511:384]),
    .read_data   (bank_read_data[511:384])
  );

  // ===========================================================================
  // Line state flops
  // ===========================================================================

  // Slot index is {way, set}, the same as the data-bank row. Each update is
  // held in a register for one cycle and written from there, so that the late
  // slot and value of P2 and P3 do not fan out to every flop. Reads take the
  // held update when it names the line read.
  reg [255:0] dirty;
  reg [255:0] waiter;
  reg [255:0] busy;
  reg [127:0] lru;

  reg         busy_held;
  reg [7:0]   busy_held_slot;
  reg         busy_held_value;
  reg         lru_held;
  reg [6:0]   lru_held_set;
  reg         lru_held_value;
  reg         dirty_held;
  reg [7:0]   dirty_held_slot;
  reg         dirty_held_value;
  reg         waiter_held;
  reg [7:0]   waiter_held_slot;
  reg         waiter_held_value;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_held   <= 1'b0;
      lru_held    <= 1'b0;
      dirty_held  <= 1'b0;
      waiter_held <= 1'b0;
    end else begin
      busy_held   <= busy_write;
      lru_held    <= lru_write;
      dirty_held  <= dirty_write;
      waiter_held <= waiter_write;
    end
  end

  always @(posedge core_clk) begin
    busy_held_slot    <= busy_slot;
    busy_held_value   <= busy_value;
    lru_held_set      <= lru_set;
    lru_held_value    <= lru_value;
    dirty_held_slot   <= dirty_slot;
    dirty_held_value  <= dirty_value;
    waiter_held_slot  <= waiter_slot;
    waiter_held_value <= waiter_value;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 256'b0;
    end else if (busy_held) begin
      busy[busy_held_slot] <= busy_held_value;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      lru <= 128'b0;
    end else if (lru_held) begin
      lru[lru_held_set] <= lru_held_value;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      dirty <= 256'b0;
    end else if (dirty_held) begin
      dirty[dirty_held_slot] <= dirty_held_value;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      waiter <= 256'b0;
    end else if (waiter_held) begin
      waiter[waiter_held_slot] <= waiter_held_value;
    end
  end

  // ===========================================================================
  // Line state reads
  // ===========================================================================

  // The set is read in P1 with the held update, and the update made in that
  // same cycle is laid over the registered value in P2.
  wire [7:0] read_slot0;
  wire [7:0] read_slot1;
  wire [1:0] read_dirty;
  wire [1:0] read_waiter;
  wire [1:0] read_busy;
  wire       read_lru;

  assign read_slot0     = {1'b0, state_set};
  assign read_slot1     = {1'b1, state_set};
  assign read_dirty[0]  = (dirty_held & (dirty_held_slot == read_slot0)) ? dirty_held_value : dirty[read_slot0];
  assign read_dirty[1]  = (dirty_held & (dirty_held_slot == read_slot1)) ? dirty_held_value : dirty[read_slot1];
  assign read_waiter[0] = (waiter_held & (waiter_held_slot == read_slot0)) ? waiter_held_value : waiter[read_slot0];
  assign read_waiter[1] = (waiter_held & (waiter_held_slot == read_slot1)) ? waiter_held_value : waiter[read_slot1];
  assign read_busy[0]   = (busy_held & (busy_held_slot == read_slot0)) ? busy_held_value : busy[read_slot0];
  assign read_busy[1]   = (busy_held & (busy_held_slot == read_slot1)) ? busy_held_value : busy[read_slot1];
  assign read_lru       = (lru_held & (lru_held_set == state_set)) ? lru_held_value : lru[state_set];

  reg [6:0] set_p2;
  reg [1:0] dirty_p2;
  reg [1:0] waiter_p2;
  reg [1:0] busy_p2;
  reg       lru_p2;
  reg [1:0] dirty_p3;

  always @(posedge core_clk) begin
    set_p2    <= state_set;
    dirty_p2  <= read_dirty;
    waiter_p2 <= read_waiter;
    busy_p2   <= read_busy;
    lru_p2    <= read_lru;
    dirty_p3  <= state_dirty;
  end

  wire [7:0] slot0_p2;
  wire [7:0] slot1_p2;

  assign slot0_p2        = {1'b0, set_p2};
  assign slot1_p2        = {1'b1, set_p2};
  assign state_dirty[0]  = (dirty_held & (dirty_held_slot == slot0_p2)) ? dirty_held_value : dirty_p2[0];
  assign state_dirty[1]  = (dirty_held & (dirty_held_slot == slot1_p2)) ? dirty_held_value : dirty_p2[1];
  assign state_waiter[0] = (waiter_held & (waiter_held_slot == slot0_p2)) ? waiter_held_value : waiter_p2[0];
  assign state_waiter[1] = (waiter_held & (waiter_held_slot == slot1_p2)) ? waiter_held_value : waiter_p2[1];
  assign state_busy[0]   = (busy_held & (busy_held_slot == slot0_p2)) ? busy_held_value : busy_p2[0];
  assign state_busy[1]   = (busy_held & (busy_held_slot == slot1_p2)) ? busy_held_value : busy_p2[1];
  assign state_lru       = (lru_held & (lru_held_set == set_p2)) ? lru_held_value : lru_p2;

  // The victim's way of the set read in P2, with the update of that cycle.
  assign victim_dirty    = (dirty_held & (dirty_held_slot == victim_slot)) ? dirty_held_value : dirty_p3[victim_slot[7]];

endmodule
