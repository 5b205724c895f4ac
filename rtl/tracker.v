// -----------------------------------------------------------------------------
// tracker.v: host-request tracker entries and line buffers
// -----------------------------------------------------------------------------

`include "goldfinch_defs.vh"

module tracker #(
  parameter ENTRIES = 16
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         test_enable,

  // P0 snoop check
  input  wire [39:0]  snoop_line,
  output wire         snoop_after_go,

  // P1 address match
  input  wire [39:0]  match_line,
  output wire         match_fetch,
  output wire         match_victim,
  output reg  [4:0]   match_victim_entry,

  // P2 allocation
  output wire         alloc_ready,
  output reg  [4:0]   alloc_entry,
  input  wire         alloc_take,

  // P3 entry write
  input  wire         alloc_write,
  input  wire [4:0]   alloc_write_entry,
  input  wire [39:0]  alloc_line,
  input  wire [7:0]   alloc_slot,
  input  wire         alloc_noway,
  input  wire         alloc_victim,
  input  wire [39:0]  alloc_victim_line,
  input  wire [511:0] alloc_victim_data,
  input  wire         alloc_parked,
  input  wire [3:0]   alloc_opcode,
  input  wire [5:0]   alloc_tile,
  input  wire [5:0]   alloc_tag,
  input  wire [2:0]   alloc_word,
  input  wire [63:0]  alloc_operand,
  input  wire [63:0]  alloc_swap,

  // replay of a completed fetch
  output wire         replay_valid,
  output reg  [4:0]   replay_entry,
  output wire [39:0]  replay_line,
  output wire [7:0]   replay_slot,
  output wire         replay_noway,
  output wire         replay_dirty,
  output wire         replay_parked,
  output wire [3:0]   replay_opcode,
  output wire [5:0]   replay_tile,
  output wire [5:0]   replay_tag,
  output wire [2:0]   replay_word,
  output wire [63:0]  replay_operand,
  output wire [63:0]  replay_swap,
  input  wire         replay_issue,

  // line buffer row of an entry without a way
  input  wire         buffer_read_next,
  input  wire [4:0]   buffer_read_next_entry,
  input  wire [1:0]   buffer_read_bank,
  output wire [127:0] buffer_read_row,
  input  wire         buffer_write,
  input  wire         buffer_write_commit,
  input  wire [4:0]   buffer_write_entry,
  input  wire [1:0]   buffer_write_bank,
  input  wire [127:0] buffer_write_row,

  // fill of a way from the H2D data head
  output wire         fill_valid,
  output wire [7:0]   fill_slot,
  output wire [39:0]  fill_line,
  input  wire         fill_issue,
  input  wire         fill_done,

  // snoop responses and line data not yet sent at the pins
  input  wire         response_pending,
  input  wire         data_pending,

  // D2H data register
  output wire         d2h_data_free,
  input  wire         d2h_reserve,
  input  wire         d2h_release,
  input  wire         d2h_load_line,
  input  wire         d2h_load_entry,
  input  wire [4:0]   d2h_load_next_index,
  input  wire [11:0]  d2h_load_uqid,
  input  wire [511:0] d2h_load_data,

  // write pull waiting for its line's grants to leave
  output wire         pull_waiting,
  output wire [39:0]  pull_line,
  input  wire         pull_guarded,

  // host channels
  output reg          d2h_req_valid,
  input  wire         d2h_req_ready,
  output reg  [4:0]   d2h_req_opcode,
  output reg  [39:0]  d2h_req_addr,
  output reg  [11:0]  d2h_req_cqid,
  output wire         d2h_data_valid,
  input  wire         d2h_data_ready,
  output reg  [11:0]  d2h_data_uqid,
  output reg  [511:0] d2h_data_data,
  input  wire         h2d_rsp_valid,
  output wire         h2d_rsp_ready,
  input  wire [3:0]   h2d_rsp_opcode,
  input  wire [11:0]  h2d_rsp_rspdata,
  input  wire [11:0]  h2d_rsp_cqid,
  input  wire         h2d_data_valid,
  output wire         h2d_data_ready,
  input  wire [11:0]  h2d_data_cqid,
  input  wire [511:0] h2d_data_data,

  // events
  output wire         ev_fetch,
  output wire         ev_protocol_error
);

  // entry index width inside the tracker
  localparam         INDEX      = (ENTRIES > 16) ? 5 : (ENTRIES > 8) ? 4 : 3;
  localparam integer LAST       = ENTRIES - 1;
  localparam [4:0]   LAST_ENTRY = LAST[4:0];

  // ===========================================================================
  // Entry state
  // ===========================================================================

  reg [ENTRIES-1:0] reserved;
  reg [ENTRIES-1:0] fetch;
  reg [ENTRIES-1:0] noway;
  reg [ENTRIES-1:0] go;
  reg [ENTRIES-1:0] go_dirty;
  reg [ENTRIES-1:0] data_in;
  reg [ENTRIES-1:0] read_own;
  reg [ENTRIES-1:0] victim;
  reg [ENTRIES-1:0] evict;
  reg [ENTRIES-1:0] evict_sent;
  reg [ENTRIES-1:0] pull;
  reg [ENTRIES-1:0] pull_arrived;
  reg [ENTRIES-1:0] parked;

  reg  [11:0]  pull_uqid   [0:ENTRIES-1];
  wire [39:0]  victim_line [0:ENTRIES-1];
  wire [39:0]  line        [0:ENTRIES-1];
  wire [7:0]   slot        [0:ENTRIES-1];
  wire [3:0]   opcode      [0:ENTRIES-1];
  wire [5:0]   tile        [0:ENTRIES-1];
  wire [5:0]   tag         [0:ENTRIES-1];
  wire [2:0]   word        [0:ENTRIES-1];
  wire [63:0]  operand     [0:ENTRIES-1];
  wire [63:0]  swap        [0:ENTRIES-1];
  wire [511:0] buffer      [0:ENTRIES-1];

  wire [ENTRIES-1:0] in_use;

  assign in_use = reserved | fetch | victim;

  // lowest set bit, as a tree rather than a chain
  function automatic [ENTRIES-1:0] lowest;
    input [ENTRIES-1:0] bits;
    integer index;
    begin
      for (index = 0; index < ENTRIES; index = index + 1) begin
        lowest[index] = bits[index] & !(|(bits & ({ENTRIES{1'b1}} >> (ENTRIES - index))));
      end
    end
  endfunction

  function automatic [4:0] encode;
    input [ENTRIES-1:0] onehot;
    integer index;
    begin
      encode = 5'd0;
      for (index = 0; index < ENTRIES; index = index + 1) begin
        encode = encode | ({5{onehot[index]}} & index[4:0]);
      end
    end
  endfunction

  // ===========================================================================
  // Address match
  // ===========================================================================

  reg [ENTRIES-1:0] fetch_hit;
  reg [ENTRIES-1:0] victim_hit;
  reg [ENTRIES-1:0] snoop_hit;

  integer match_index;

  always @(*) begin
    for (match_index = 0; match_index < ENTRIES; match_index = match_index + 1) begin
      fetch_hit[match_index]  = fetch[match_index] & (line[match_index] == match_line);
      victim_hit[match_index] = victim[match_index] & (victim_line[match_index] == match_line);
      snoop_hit[match_index]  = fetch[match_index] & go[match_index] & (line[match_index] == snoop_line);
    end
  end

  always @(*) begin
    match_victim_entry = encode(lowest(victim_hit));
  end

  assign match_fetch    = |fetch_hit;
  assign match_victim   = |victim_hit;
  assign snoop_after_go = |snoop_hit;

  // ===========================================================================
  // Allocation
  // ===========================================================================

  wire [ENTRIES-1:0] alloc_free;

  assign alloc_free  = lowest(~in_use);
  assign alloc_ready = !(&in_use);

  always @(*) begin
    alloc_entry = encode(alloc_free);
  end

  // ===========================================================================
  // Replay selection
  // ===========================================================================

  // The replay is picked from the flags' next state and held in flops, so
  // that the replay fields leave from a one-hot select. Issue can only take
  // the held pick, so the picks with and without it are made side by side
  // and issue chooses between them. The select has three copies: one for the
  // small fields that issue decides on, one for the line and one for the
  // rest.
  reg  [ENTRIES-1:0] replay_select;
  reg  [ENTRIES-1:0] replay_line_select;
  reg  [ENTRIES-1:0] replay_field_select;
  reg                replay_any;
  wire [ENTRIES-1:0] alloc_set;
  wire [ENTRIES-1:0] go_set;
  wire [ENTRIES-1:0] data_set;
  wire [ENTRIES-1:0] replay_clear;
  wire [ENTRIES-1:0] fetch_next;
  wire [ENTRIES-1:0] go_next;
  wire [ENTRIES-1:0] data_in_next;
  wire [ENTRIES-1:0] complete_hold;
  wire [ENTRIES-1:0] complete_issue;
  wire [ENTRIES-1:0] pick_hold;
  wire [ENTRIES-1:0] pick_issue;

  assign replay_clear   = {ENTRIES{replay_issue}} & replay_select;
  assign fetch_next     = (fetch | alloc_set) & ~replay_clear;
  assign go_next        = go_set | (go & ~alloc_set);
  assign data_in_next   = data_set | (data_in & ~alloc_set);
  assign complete_hold  = (fetch | alloc_set) & go_next & data_in_next;
  assign complete_issue = complete_hold & ~replay_select;
  assign pick_hold      = lowest(complete_hold);
  assign pick_issue     = lowest(complete_issue);

  (* keep *)
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      replay_select       <= {ENTRIES{1'b0}};
      replay_line_select  <= {ENTRIES{1'b0}};
      replay_field_select <= {ENTRIES{1'b0}};
      replay_any          <= 1'b0;
      replay_entry        <= 5'd0;
    end else if (replay_issue) begin
      replay_select       <= pick_issue;
      replay_line_select  <= pick_issue;
      replay_field_select <= pick_issue;
      replay_any          <= |complete_issue;
      replay_entry        <= encode(pick_issue);
    end else begin
      replay_select       <= pick_hold;
      replay_line_select  <= pick_hold;
      replay_field_select <= pick_hold;
      replay_any          <= |complete_hold;
      replay_entry        <= encode(pick_hold);
    end
  end

  reg [39:0] replay_line_mux;
  reg [7:0]  replay_slot_mux;
  reg [3:0]  replay_opcode_mux;
  reg [5:0]  replay_tile_mux;
  reg [5:0]  replay_tag_mux;
  reg [2:0]  replay_word_mux;
  reg [63:0] replay_operand_mux;
  reg [63:0] replay_swap_mux;

  integer replay_index;

  always @(*) begin
    replay_line_mux    = 40'd0;
    replay_slot_mux    = 8'd0;
    replay_opcode_mux  = 4'd0;
    replay_tile_mux    = 6'd0;
    replay_tag_mux     = 6'd0;
    replay_word_mux    = 3'd0;
    replay_operand_mux = 64'd0;
    replay_swap_mux    = 64'd0;
    for (replay_index = 0; replay_index < ENTRIES; replay_index = replay_index + 1) begin
      replay_line_mux    = replay_line_mux    | (line[replay_index]    & {40{replay_line_select[replay_index]}});
      replay_slot_mux    = replay_slot_mux    | (slot[replay_index]    & {8{replay_field_select[replay_index]}});
      replay_opcode_mux  = replay_opcode_mux  | (opcode[replay_index]  & {4{replay_select[replay_index]}});
      replay_tile_mux    = replay_tile_mux    | (tile[replay_index]    & {6{replay_field_select[replay_index]}});
      replay_tag_mux     = replay_tag_mux     | (tag[replay_index]     & {6{replay_field_select[replay_index]}});
      replay_word_mux    = replay_word_mux    | (word[replay_index]    & {3{replay_select[replay_index]}});
      replay_operand_mux = replay_operand_mux | (operand[replay_index] & {64{replay_field_select[replay_index]}});
      replay_swap_mux    = replay_swap_mux    | (swap[replay_index]    & {64{replay_field_select[replay_index]}});
    end
  end

  assign replay_valid   = replay_any;
  assign replay_line    = replay_line_mux;
  assign replay_slot    = replay_slot_mux;
  assign replay_noway   = |(noway & replay_select);
  assign replay_dirty   = |(go_dirty & replay_select);
  assign replay_parked  = |(parked & replay_select);
  assign replay_opcode  = replay_opcode_mux;
  assign replay_tile    = replay_tile_mux;
  assign replay_tag     = replay_tag_mux;
  assign replay_word    = replay_word_mux;
  assign replay_operand = replay_operand_mux;
  assign replay_swap    = replay_swap_mux;

  // ===========================================================================
  // H2D responses
  // ===========================================================================

  wire       rsp_index_ok;
  wire [4:0] rsp_entry;
  wire [INDEX-1:0] rsp_index;
  wire       rsp_go;
  wire       rsp_pull;
  wire       rsp_go_ok;
  wire       rsp_pull_ok;
  wire       rsp_error;

  assign rsp_entry     = h2d_rsp_cqid[4:0];
  assign rsp_index     = h2d_rsp_cqid[INDEX-1:0];
  // CQID bit 11 tells a DirtyEvict from the RdOwn of the same entry.
  assign rsp_index_ok  = (h2d_rsp_cqid[10:5] == 6'd0) & (h2d_rsp_cqid[4:0] <= LAST_ENTRY);
  assign rsp_go        = h2d_rsp_valid & (h2d_rsp_opcode == `GF_H2D_GO) & !h2d_rsp_cqid[11];
  assign rsp_pull      = h2d_rsp_valid & (h2d_rsp_opcode == `GF_H2D_GO_WRITE_PULL) & h2d_rsp_cqid[11];
  assign rsp_go_ok     = rsp_go & rsp_index_ok & fetch[rsp_index] & !read_own[rsp_index] & !go[rsp_index];
  assign rsp_pull_ok   = rsp_pull & rsp_index_ok & victim[rsp_index] & evict_sent[rsp_index] & !pull[rsp_index] &
                         !pull_arrived[rsp_index];
  assign rsp_error     = h2d_rsp_valid & !rsp_go_ok & !rsp_pull_ok;
  assign h2d_rsp_ready = 1'b1;

  // ===========================================================================
  // H2D data
  // ===========================================================================

  // A fill for a way stays at the channel head until its pipeline pass writes
  // the banks in P5. A fill for an entry without a way goes to the buffer.
  reg        fill_in_flight;
  wire       data_index_ok;
  wire [4:0] data_entry;
  wire [INDEX-1:0] data_index;
  wire       data_expected;
  wire       data_to_buffer;
  wire       data_error;
  wire       buffer_bus_busy;

  assign data_entry      = h2d_data_cqid[4:0];
  assign data_index      = h2d_data_cqid[INDEX-1:0];
  assign data_index_ok   = (h2d_data_cqid[11:5] == 7'd0) & (h2d_data_cqid[4:0] <= LAST_ENTRY);
  assign data_expected   = data_index_ok & fetch[data_index] & !read_own[data_index] & !data_in[data_index];
  assign buffer_bus_busy = alloc_write | buffer_write;
  assign data_to_buffer  = h2d_data_valid & data_expected & noway[data_index] & !buffer_bus_busy;
  assign data_error      = h2d_data_valid & !data_expected;
  assign fill_valid      = h2d_data_valid & data_expected & !noway[data_index] & !fill_in_flight;
  assign fill_slot       = slot[data_index];
  assign fill_line       = line[data_index];
  assign h2d_data_ready  = fill_done | data_to_buffer | data_error;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_in_flight <= 1'b0;
    end else if (fill_issue) begin
      fill_in_flight <= 1'b1;
    end else if (fill_done) begin
      fill_in_flight <= 1'b0;
    end
  end

  assign ev_protocol_error = rsp_error | data_error;

  // ===========================================================================
  // D2H requests
  // ===========================================================================

  reg  [4:0] evict_entry;
  reg  [4:0] read_own_entry;
  wire       evict_ready;
  wire       read_own_ready;
  wire       request_any;
  wire       request_load;
  wire       request_evict;

  always @(*) begin
    evict_entry    = encode(lowest(evict));
    read_own_entry = encode(lowest(read_own));
  end

  // A RdOwn waits until every snoop taken before it has been answered at the
  // pins. The host then never sees a refetch ahead of the response of the
  // snoop that took the line.
  // A DirtyEvict waits until the line data ahead of it has left, because an
  // entry is free again once its write-pull data is loaded, and the host
  // holds the CQID until that data arrives.
  assign read_own_ready = (|read_own) & !response_pending;
  assign evict_ready    = (|evict) & !d2h_data_valid & !data_pending;
  assign request_any    = evict_ready | read_own_ready;
  assign request_evict  = evict_ready;
  assign request_load   = request_any & (!d2h_req_valid | d2h_req_ready);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      d2h_req_valid <= 1'b0;
    end else if (request_load) begin
      d2h_req_valid <= 1'b1;
    end else if (d2h_req_ready) begin
      d2h_req_valid <= 1'b0;
    end
  end

  // The request fields load whenever the register is free, so that their
  // enable waits for no request flag.
  always @(posedge core_clk) begin
    if (!d2h_req_valid | d2h_req_ready) begin
      d2h_req_opcode <= request_evict ? `GF_D2H_DIRTY_EVICT : `GF_D2H_RDOWN;
      d2h_req_addr   <= request_evict ? victim_line[evict_entry[INDEX-1:0]] : line[read_own_entry[INDEX-1:0]];
      d2h_req_cqid   <= {request_evict, 6'd0, request_evict ? evict_entry : read_own_entry};
    end
  end

  assign ev_fetch = d2h_req_valid & d2h_req_ready & (d2h_req_opcode == `GF_D2H_RDOWN);

  // ===========================================================================
  // D2H data register
  // ===========================================================================

  localparam DATA_FREE     = 2'd0;
  localparam DATA_RESERVED = 2'd1;
  localparam DATA_FULL     = 2'd2;

  reg  [1:0]         data_state;
  reg                pull_load;
  reg                pull_any;
  reg  [ENTRIES-1:0] pull_select;
  reg  [ENTRIES-1:0] pull_load_select;
  reg  [39:0]        pull_address;
  wire [ENTRIES-1:0] pull_set;
  wire [ENTRIES-1:0] pull_clear;
  wire [ENTRIES-1:0] pull_next;
  wire [ENTRIES-1:0] pull_pick;
  wire               pull_start;
  wire               snoop_load;

  // The waiting pull and its line are picked from the next state of the pull
  // flags, so that the guard compare on the line starts at flops. A
  // GO_WritePull sets its flag a cycle after it is taken, which keeps the
  // response decode out of that pick.
  assign pull_clear = {ENTRIES{pull_load}} & pull_load_select;
  assign pull_next  = (pull | pull_arrived) & ~pull_clear;
  assign pull_pick  = lowest(pull_next);

  reg [39:0] pull_address_next;

  integer pull_index;

  always @(*) begin
    pull_address_next = 40'd0;
    for (pull_index = 0; pull_index < ENTRIES; pull_index = pull_index + 1) begin
      pull_address_next = pull_address_next | (victim_line[pull_index] & {40{pull_pick[pull_index]}});
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pull_arrived <= {ENTRIES{1'b0}};
      pull_select  <= {ENTRIES{1'b0}};
      pull_any     <= 1'b0;
    end else begin
      pull_arrived <= pull_set;
      pull_select  <= pull_pick;
      pull_any     <= |pull_next;
    end
  end

  always @(posedge core_clk) begin
    pull_address <= pull_address_next;
  end

  // A waiting write pull goes ahead of the next snoop, so it cannot starve.
  // Its data leaves only once no grant for the line is queued, because the
  // line is no longer held after it.
  assign pull_waiting   = pull_any;
  assign pull_line      = pull_address;
  // The pull is decided one cycle ahead, so the buffer read select comes from
  // flops. It stays clear of a request without a way entering P3, and it
  // waits for the response of a snoop that took the victim from the buffer.
  assign pull_start     = (data_state == DATA_FREE) & pull_any & !pull_guarded & !buffer_read_next & !pull_load &
                          !response_pending;
  assign snoop_load     = (data_state == DATA_RESERVED) & (d2h_load_line | d2h_load_entry);
  assign d2h_data_free  = (data_state == DATA_FREE) & !pull_any & !(|pull_arrived);
  assign d2h_data_valid = (data_state == DATA_FULL);

  // One buffer read port serves the D2H data register and a request without
  // a way in P3. They never meet, except a write pull, which then waits. The
  // port's entry is chosen a cycle ahead and held one-hot in a copy for each
  // 64 bits, so the 512-bit read starts at flops. A request without a way
  // reads its word's bank alone, so the four banks fold into its row.
  wire [1:0] read_next_bank;

  assign read_next_bank = word[buffer_read_next_entry[INDEX-1:0]][2:1];

  reg [8*ENTRIES-1:0] read_select;
  reg [511:0]         read_line;

  integer select_part;
  integer select_index;

  (* keep *)
  always @(posedge core_clk) begin
    for (select_part = 0; select_part < 8; select_part = select_part + 1) begin
      for (select_index = 0; select_index < ENTRIES; select_index = select_index + 1) begin
        if (buffer_read_next) begin
          read_select[select_part*ENTRIES+select_index] <= (buffer_read_next_entry == select_index[4:0]) &
                                                           (read_next_bank == select_part[2:1]);
        end else if (pull_start) begin
          read_select[select_part*ENTRIES+select_index] <= pull_select[select_index];
        end else begin
          read_select[select_part*ENTRIES+select_index] <= (d2h_load_next_index == select_index[4:0]);
        end
      end
    end
  end

  integer read_part;
  integer read_index;

  always @(*) begin
    read_line = 512'b0;
    for (read_part = 0; read_part < 8; read_part = read_part + 1) begin
      for (read_index = 0; read_index < ENTRIES; read_index = read_index + 1) begin
        read_line[64*read_part +: 64] = read_line[64*read_part +: 64] |
                                        (buffer[read_index][64*read_part +: 64] &
                                         {64{read_select[read_part*ENTRIES+read_index]}});
      end
    end
  end

  assign buffer_read_row = read_line[127:0] | read_line[255:128] | read_line[383:256] | read_line[511:384];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pull_load <= 1'b0;
    end else begin
      pull_load <= pull_start;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pull_load_select <= {ENTRIES{1'b0}};
    end else begin
      pull_load_select <= pull_select;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      data_state <= DATA_FREE;
    end else begin
      case (data_state)
        DATA_FREE: begin
          if (pull_load) begin
            data_state <= DATA_FULL;
          end else if (d2h_reserve) begin
            data_state <= DATA_RESERVED;
          end
        end
        DATA_RESERVED: begin
          if (snoop_load) begin
            data_state <= DATA_FULL;
          end else if (d2h_release) begin
            data_state <= DATA_FREE;
          end
        end
        default: begin
          if (d2h_data_ready) begin
            data_state <= DATA_FREE;
          end
        end
      endcase
    end
  end

  wire data_load;
  wire data_clk;

  assign data_load = pull_load | snoop_load;

  clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (data_load),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  reg [11:0] pull_load_uqid;

  integer uqid_index;

  always @(*) begin
    pull_load_uqid = 12'd0;
    for (uqid_index = 0; uqid_index < ENTRIES; uqid_index = uqid_index + 1) begin
      pull_load_uqid = pull_load_uqid | (pull_uqid[uqid_index] & {12{pull_load_select[uqid_index]}});
    end
  end

  // A pull never loads while a snoop holds the register, so the snoop's own
  // flag alone picks the bank data.
  always @(posedge data_clk) begin
    d2h_data_uqid <= pull_load ? pull_load_uqid : d2h_load_uqid;
    d2h_data_data <= d2h_load_line ? d2h_load_data : read_line;
  end

  // ===========================================================================
  // Entry flags
  // ===========================================================================

  genvar flag;
  generate
    for (flag = 0; flag < ENTRIES; flag = flag + 1) begin : g_flag
      assign alloc_set[flag] = alloc_write & (alloc_write_entry == flag);
      assign go_set[flag]    = rsp_go_ok & (rsp_entry == flag);
      assign data_set[flag]  = (fill_done | data_to_buffer) & (data_entry == flag);
      assign pull_set[flag]  = rsp_pull_ok & (rsp_entry == flag);
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      fetch   <= {ENTRIES{1'b0}};
      go      <= {ENTRIES{1'b0}};
      data_in <= {ENTRIES{1'b0}};
      pull    <= {ENTRIES{1'b0}};
    end else begin
      fetch   <= fetch_next;
      go      <= go_next;
      data_in <= data_in_next;
      pull    <= pull_next;
    end
  end

  integer flag_index;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserved   <= {ENTRIES{1'b0}};
      noway      <= {ENTRIES{1'b0}};
      go_dirty   <= {ENTRIES{1'b0}};
      read_own   <= {ENTRIES{1'b0}};
      victim     <= {ENTRIES{1'b0}};
      evict      <= {ENTRIES{1'b0}};
      evict_sent <= {ENTRIES{1'b0}};
      parked     <= {ENTRIES{1'b0}};
    end else begin
      for (flag_index = 0; flag_index < ENTRIES; flag_index = flag_index + 1) begin
        // allocation
        if (alloc_take & alloc_free[flag_index]) begin
          reserved[flag_index] <= 1'b1;
        end
        if (alloc_set[flag_index]) begin
          reserved[flag_index] <= 1'b0;
          noway[flag_index]    <= alloc_noway;
          read_own[flag_index] <= 1'b1;
          victim[flag_index]   <= alloc_victim;
          evict[flag_index]    <= alloc_victim;
          parked[flag_index]   <= alloc_parked;
        end

        // requests leaving for the host
        if (request_load & request_evict & (evict_entry == flag_index[4:0])) begin
          evict[flag_index]      <= 1'b0;
          evict_sent[flag_index] <= 1'b1;
        end
        if (request_load & !request_evict & (read_own_entry == flag_index[4:0])) begin
          read_own[flag_index] <= 1'b0;
        end

        // responses
        if (go_set[flag_index]) begin
          go_dirty[flag_index] <= (h2d_rsp_rspdata[3:0] == `GF_GO_STATE_M);
        end

        // The line of an entry without a way is written back once its
        // request has run in the buffer.
        if (replay_clear[flag_index] & noway[flag_index]) begin
          victim[flag_index] <= 1'b1;
        end
        if (buffer_write & (buffer_write_entry == flag_index[4:0])) begin
          evict[flag_index] <= 1'b1;
        end

        // write pull data sent
        if (pull_clear[flag_index]) begin
          victim[flag_index]     <= 1'b0;
          evict_sent[flag_index] <= 1'b0;
        end
      end
    end
  end

  integer uqid_entry;

  always @(posedge core_clk) begin
    for (uqid_entry = 0; uqid_entry < ENTRIES; uqid_entry = uqid_entry + 1) begin
      if (pull_set[uqid_entry]) begin
        pull_uqid[uqid_entry] <= h2d_rsp_rspdata;
      end
    end
  end

  // ===========================================================================
  // Line buffer write bus
  // ===========================================================================

  // The bus source of each bank comes from flops set a cycle ahead. An
  // allocation in P3 follows its reservation in P2, and a row write in P4
  // follows the buffer read of its request in P2. Every allocation copies the
  // P3 line into its buffer, dirty victim or not, because the buffer of a new
  // entry holds nothing yet, so the late victim state enables nothing wide.
  wire [3:0]   bus_victim;
  reg          row_read_p3;
  reg  [3:0]   bus_row;
  wire [511:0] bus_data;

  integer row_bank;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      row_read_p3 <= 1'b0;
      bus_row     <= 4'b0000;
    end else begin
      row_read_p3 <= buffer_read_next;
      for (row_bank = 0; row_bank < 4; row_bank = row_bank + 1) begin
        bus_row[row_bank] <= row_read_p3 & (buffer_read_bank == row_bank[1:0]);
      end
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg victim_copy;

      // one copy for each bank, kept apart in synthesis
      (* keep *)
      always @(posedge core_clk) begin
        if (!core_rst_n) begin
          victim_copy <= 1'b0;
        end else begin
          victim_copy <= alloc_take;
        end
      end

      assign bus_victim[lane] = victim_copy;
      assign bus_data[128*lane+127:128*lane] = bus_victim[lane] ? alloc_victim_data[128*lane+127:128*lane] :
                                               bus_row[lane]    ? buffer_write_row :
                                                                  h2d_data_data[128*lane+127:128*lane];
    end
  endgenerate

  // ===========================================================================
  // Entry fields
  // ===========================================================================

  // The fields written only at allocation and the line buffers sit behind
  // clock gates, because a hold multiplexer on each of their flops would
  // cost more than the flop.
  genvar entry;
  genvar bank;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire         fields_enable;
      wire         fields_clk;
      reg  [39:0]  entry_line;
      reg  [39:0]  entry_victim_line;
      reg  [7:0]   entry_slot;
      reg  [3:0]   entry_opcode;
      reg  [5:0]   entry_tile;
      reg  [5:0]   entry_tag;
      reg  [2:0]   entry_word;
      reg  [63:0]  entry_operand;
      reg  [63:0]  entry_swap;
      wire [511:0] entry_buffer;

      assign fields_enable = alloc_write & (alloc_write_entry == entry);

      clock_gate u_fields_gate (
        .clk         (core_clk),
        .enable      (fields_enable),
        .test_enable (test_enable),
        .gated_clk   (fields_clk)
      );

      // An entry without a way writes its own line back after the replay.
      always @(posedge fields_clk) begin
        entry_line        <= alloc_line;
        entry_victim_line <= alloc_noway ? alloc_line : alloc_victim_line;
        entry_slot        <= alloc_slot;
        entry_opcode      <= alloc_opcode;
        entry_tile        <= alloc_tile;
        entry_tag         <= alloc_tag;
        entry_word        <= alloc_word;
        entry_operand     <= alloc_operand;
        entry_swap        <= alloc_swap;
      end

      assign line[entry]        = entry_line;
      assign victim_line[entry] = entry_victim_line;
      assign slot[entry]        = entry_slot;
      assign opcode[entry]      = entry_opcode;
      assign tile[entry]        = entry_tile;
      assign tag[entry]         = entry_tag;
      assign word[entry]        = entry_word;
      assign operand[entry]     = entry_operand;
      assign swap[entry]        = entry_swap;
      assign buffer[entry]      = entry_buffer;

      // line buffer, one gate per 128-bit bank
      for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        wire        row_enable;
        wire        row_clk;
        reg [127:0] row;

        assign row_enable = reserved[entry] |
                            (buffer_write_commit & (buffer_write_entry == entry) & (buffer_write_bank == bank)) |
                            (data_to_buffer & (data_entry == entry));

        clock_gate u_row_gate (
          .clk         (core_clk),
          .enable      (row_enable),
          .test_enable (test_enable),
          .gated_clk   (row_clk)
        );

        always @(posedge row_clk) begin
          row <= bus_data[128*bank+127:128*bank];
        end

        assign entry_buffer[128*bank+127:128*bank] = row;
      end
    end
  endgenerate

endmodule
