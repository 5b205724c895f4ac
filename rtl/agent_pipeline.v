// -----------------------------------------------------------------------------
// agent_pipeline.v: issue arbitration and the six-stage agent pipeline
// -----------------------------------------------------------------------------

`include "goldfinch_defs.vh"

module agent_pipeline (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         cfg_enable,
  output wire         accept,
  output wire         clearing,

  // tile port
  input  wire         req_valid,
  input  wire [127:0] req_flit,
  input  wire         req_second_valid,
  input  wire [127:0] req_second_flit,
  output wire         req_pop,
  output wire         req_pop_two,
  input  wire         gnt_can_reserve,
  output wire         gnt_reserve,
  output wire         gnt_unreserve,
  output wire         gnt_push,
  output wire [95:0]  gnt_flit,
  output wire [39:0]  gnt_line,
  output wire [8:0]   gnt_slot,
  output wire [39:0]  guard_line,
  input  wire         guard_hit,
  output wire [6:0]   victim_set,
  input  wire [1:0]   victim_guard,

  // host snoops and responses
  input  wire         h2d_req_valid,
  output wire         h2d_req_ready,
  input  wire [39:0]  h2d_req_addr,
  input  wire [11:0]  h2d_req_uqid,
  output wire         d2h_rsp_valid,
  input  wire         d2h_rsp_ready,
  output wire [4:0]   d2h_rsp_opcode,
  output wire [11:0]  d2h_rsp_uqid,
  output wire         snoop_pending,
  input  wire [511:0] h2d_data_data,

  // line cache
  output wire         tag_read,
  output wire [6:0]   tag_read_set,
  input  wire [63:0]  tag_read_data0,
  input  wire [63:0]  tag_read_data1,
  output wire [1:0]   tag_write_ways,
  output wire [6:0]   tag_write_set,
  output wire [63:0]  tag_write_data,
  output wire [3:0]   bank_read,
  output wire [7:0]   bank_read_row,
  output wire [3:0]   bank_write,
  output wire [7:0]   bank_write_row,
  output wire [511:0] bank_write_data,
  output wire [6:0]   state_set,
  input  wire [1:0]   state_dirty,
  input  wire [1:0]   state_waiter,
  input  wire [1:0]   state_busy,
  input  wire         state_lru,
  output wire [7:0]   victim_slot,
  input  wire         victim_dirty,
  output wire         busy_write,
  output wire [7:0]   busy_slot,
  output wire         busy_value,
  output wire         lru_write,
  output wire [6:0]   lru_set,
  output wire         lru_value,
  output wire         dirty_write,
  output wire [7:0]   dirty_slot,
  output wire         dirty_value,
  output wire         waiter_write,
  output wire [7:0]   waiter_slot,
  output wire         waiter_value,

  // atomic unit
  output wire         exec_buffer,
  output wire [7:0]   exec_slot,
  output wire [7:0]   exec_next_slot,
  output wire [2:0]   exec_next_word,
  output wire [15:0]  exec_next_count,
  output wire [3:0]   exec_opcode,
  output wire [5:0]   exec_tile,
  output wire [2:0]   exec_word,
  output wire [63:0]  exec_operand,
  output wire [63:0]  exec_swap,
  input  wire [127:0] exec_new_row,
  input  wire [63:0]  exec_result,
  output wire         exec_commit,
  output wire         handoff,
  output wire [5:0]   handoff_tile,
  input  wire         row_write,
  input  wire [1:0]   row_write_bank,
  input  wire [7:0]   row_write_slot,
  input  wire [127:0] row_write_data,

  // waiter manager
  output wire         queue_clear,
  output wire [7:0]   queue_clear_slot,
  output wire         queue_lookup,
  output wire [7:0]   queue_lookup_slot,
  input  wire [9:0]   queue_count,
  input  wire [3:0]   pool_room,
  output wire         pool_read_head,
  output wire         pool_read_tail,
  output wire         queue_enqueue,
  output wire         queue_dequeue,
  output wire [15:0]  enqueue_waiter,
  input  wire [15:0]  head_waiter,

  // release controller
  output wire         decide,
  output wire [3:0]   decide_opcode,
  output wire         decide_noway,
  input  wire         decide_commit,
  input  wire         decide_enqueue,
  input  wire         decide_dequeue,
  input  wire         decide_grant,
  input  wire         decide_retry,
  input  wire         decide_release_error,
  output wire [39:0]  complete_line,
  output wire [31:0]  complete_generation,
  input  wire         walk_valid,
  input  wire [39:0]  walk_line,
  input  wire [31:0]  walk_generation,
  output wire         walk_step,
  output wire         walk_end,
  input  wire [2:0]   walk_room,

  // tracker
  output wire [39:0]  snoop_line,
  input  wire         snoop_after_go,
  output wire [39:0]  match_line,
  input  wire         match_fetch,
  input  wire         match_victim,
  input  wire [4:0]   match_victim_entry,
  input  wire         alloc_ready,
  input  wire [4:0]   alloc_entry,
  output wire         alloc_take,
  output wire         alloc_write,
  output wire [4:0]   alloc_write_entry,
  output wire [39:0]  alloc_line,
  output wire [7:0]   alloc_slot,
  output wire         alloc_noway,
  output wire         alloc_victim,
  output wire [39:0]  alloc_victim_line,
  output wire         alloc_parked,
  output wire [3:0]   alloc_opcode,
  output wire [5:0]   alloc_tile,
  output wire [5:0]   alloc_tag,
  output wire [2:0]   alloc_word,
  output wire [63:0]  alloc_operand,
  output wire [63:0]  alloc_swap,
  input  wire         replay_valid,
  input  wire [4:0]   replay_entry,
  input  wire [39:0]  replay_line,
  input  wire [7:0]   replay_slot,
  input  wire         replay_noway,
  input  wire         replay_dirty,
  input  wire         replay_parked,
  input  wire [3:0]   replay_opcode,
  input  wire [5:0]   replay_tile,
  input  wire [5:0]   replay_tag,
  input  wire [2:0]   replay_word,
  input  wire [63:0]  replay_operand,
  input  wire [63:0]  replay_swap,
  output wire         replay_issue,
  output wire         buffer_read_next,
  output wire [4:0]   buffer_read_next_entry,
  output wire [1:0]   buffer_read_bank,
  output wire         buffer_write,
  output wire         buffer_write_commit,
  output wire [4:0]   buffer_write_entry,
  output wire [1:0]   buffer_write_bank,
  output wire [127:0] buffer_write_row,
  input  wire         fill_valid,
  input  wire [7:0]   fill_slot,
  input  wire [39:0]  fill_line,
  output wire         fill_issue,
  output wire         fill_done,
  input  wire         d2h_data_free,
  input  wire         pull_waiting,
  input  wire [39:0]  pull_line,
  output wire         pull_guarded,
  output wire         d2h_reserve,
  output wire         d2h_release,
  output wire         d2h_load_line,
  output wire         d2h_load_entry,
  output wire [4:0]   d2h_load_next_index,
  output wire [11:0]  d2h_load_uqid,

  // events
  output wire         ev_request,
  output wire         ev_retry,
  output wire         ev_snoop,
  output wire         ev_release_error
);

  // ===========================================================================
  // Clearing pass
  // ===========================================================================

  // After reset every tag and queue-table row is written once, 256 cycles in
  // all, and the host and tile ports accept no transfer until it has ended.
  reg [7:0] clear_count;
  reg       clear_done;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_count <= 8'd0;
      clear_done  <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 8'd1;
      if (clear_count == 8'd255) begin
        clear_done <= 1'b1;
      end
    end
  end

  assign accept           = clear_done;
  assign clearing         = !clear_done;
  assign queue_clear      = !clear_done;
  assign queue_clear_slot = clear_count;

  // ===========================================================================
  // Stage registers
  // ===========================================================================

  // P1
  reg         valid_p1;
  reg [2:0]   kind_p1;
  reg [3:0]   opcode_p1;
  reg [39:0]  line_p1;
  reg         refuse_p1;
  reg [4:0]   entry_p1;
  reg         noway_p1;
  reg         dirty_p1;
  reg         parked_p1;
  reg         reserved_p1;
  reg         queue_op_p1;
  reg         enqueue_op_p1;
  reg         barrier_op_p1;

  // P2
  reg         valid_p2;
  reg [2:0]   kind_p2;
  reg [3:0]   opcode_p2;
  reg [5:0]   tile_p2;
  reg [5:0]   tag_p2;
  reg [2:0]   word_p2;
  reg [39:0]  line_p2;
  reg [63:0]  operand_p2;
  reg [63:0]  swap_p2;
  reg         refuse_p2;
  reg [4:0]   entry_p2;
  reg [7:0]   slot_p2;
  reg         noway_p2;
  reg         dirty_p2;
  reg         parked_p2;
  reg         reserved_p2;
  reg         queue_op_p2;
  reg         enqueue_op_p2;
  reg         barrier_op_p2;
  reg         fetch_match_p2;
  reg         victim_match_p2;
  reg [4:0]   victim_entry_p2;

  // P3
  reg         valid_p3;
  reg [2:0]   kind_p3;
  reg [3:0]   opcode_p3;
  reg [5:0]   tile_p3;
  reg [5:0]   tag_p3;
  reg [2:0]   word_p3;
  reg [39:0]  line_p3;
  reg [63:0]  operand_p3;
  reg [63:0]  swap_p3;
  reg [4:0]   entry_p3;
  reg [7:0]   slot_p3;
  reg         noway_p3;
  reg         dirty_p3;
  reg         reserved_p3;
  reg         enqueue_op_p3;
  reg         barrier_op_p3;
  reg         execute_p3;
  reg         alloc_p3;
  reg [4:0]   alloc_entry_p3;
  reg         victim_valid_p3;
  reg [39:0]  victim_line_p3;
  reg         retry_p3;
  reg         pool_head_p3;
  reg         pool_tail_p3;
  reg         noway_replay_p3;
  reg         snoop_hit_p3;
  reg         snoop_dirty_p3;
  reg         snoop_victim_p3;
  reg [3:0]   bank_write_p3;
  reg         queue_write_p3;
  reg         tag_write_p3;
  reg         tag_valid_p3;

  // P4
  reg         valid_p4;
  reg [3:0]   opcode_p4;
  reg [5:0]   tile_p4;
  reg [5:0]   tag_p4;
  reg [39:0]  line_p4;
  reg         reserved_p4;
  reg         enqueue_op_p4;
  reg         grant_p4;
  reg         retry_p4;
  reg         waiter_grant_p4;
  reg         handoff_p4;
  reg [63:0]  result_p4;
  reg         alloc_p4;
  reg [4:0]   alloc_entry_p4;
  reg         victim_dirty_p4;
  reg [39:0]  victim_line_p4;
  reg         tag_write_p4;
  reg         tag_valid_p4;
  reg [7:0]   slot_p4;
  reg         slot_held_p4;

  // P5
  reg         valid_p5;
  reg         fill_p5;
  reg [39:0]  line_p5;
  reg [7:0]   slot_p5;
  reg         tag_write_p5;
  reg         tag_valid_p5;

  // ===========================================================================
  // P0 tile request decode
  // ===========================================================================

  wire [3:0]  tile_opcode;
  wire [39:0] tile_line;
  wire        tile_is_cas;
  wire        tile_pair;
  wire        tile_known;
  wire        tile_refuse;
  wire        tile_lock_word;
  wire        tile_queue_op;
  wire        tile_enqueue_op;
  wire        tile_barrier_op;

  assign tile_opcode     = req_flit[`GF_REQ_OPCODE];
  assign tile_line       = req_flit[`GF_REQ_LINE];
  assign tile_is_cas     = (tile_opcode == `GF_OP_CAS);
  assign tile_pair       = req_second_valid &
                           (req_second_flit[`GF_REQ_OPCODE] == `GF_OP_CAS_SWAP) &
                           (req_second_flit[`GF_REQ_TILE] == req_flit[`GF_REQ_TILE]) &
                           (req_second_flit[`GF_REQ_TAG] == req_flit[`GF_REQ_TAG]);
  assign tile_known      = (tile_opcode >= `GF_OP_LOCK_ACQUIRE) & (tile_opcode <= `GF_OP_CAS);
  assign tile_lock_word  = (tile_opcode == `GF_OP_LOCK_ACQUIRE) |
                           (tile_opcode == `GF_OP_LOCK_RELEASE) |
                           (tile_opcode == `GF_OP_BARRIER_ARRIVE);

  // A CAS whose next flit is not its CAS_SWAP (same tile and tag), a lone
  // CAS_SWAP or an unknown opcode is refused like any request while
  // CTRL.ENABLE is 0.
  assign tile_refuse     = !cfg_enable | !tile_known | (tile_is_cas & !tile_pair);
  assign tile_queue_op   = tile_lock_word & !tile_refuse;
  assign tile_enqueue_op = tile_queue_op & (tile_opcode != `GF_OP_LOCK_RELEASE);
  assign tile_barrier_op = !tile_refuse & (tile_opcode == `GF_OP_BARRIER_ARRIVE);

  // ===========================================================================
  // P0 replay decode
  // ===========================================================================

  wire replay_lock_word;
  wire replay_queue_op;
  wire replay_enqueue_op;
  wire replay_barrier_op;
  wire replay_bank_read;

  assign replay_lock_word  = (replay_opcode == `GF_OP_LOCK_ACQUIRE) |
                             (replay_opcode == `GF_OP_LOCK_RELEASE) |
                             (replay_opcode == `GF_OP_BARRIER_ARRIVE);
  assign replay_queue_op   = replay_parked & !replay_noway & replay_lock_word;
  assign replay_enqueue_op = replay_queue_op & (replay_opcode != `GF_OP_LOCK_RELEASE);
  assign replay_barrier_op = replay_queue_op & (replay_opcode == `GF_OP_BARRIER_ARRIVE);
  assign replay_bank_read  = replay_parked & !replay_noway;

  // ===========================================================================
  // P0 hazards
  // ===========================================================================

  // S1: tag macros are read in P1 and written in P5, data banks and the queue
  // table are read in P2 and written in P5.
  wire tag_busy;
  wire banks_busy;
  wire queue_busy;
  wire [3:0] replay_bank;

  assign tag_busy    = valid_p4 & tag_write_p4;
  assign banks_busy  = valid_p3 & (bank_write_p3 != 4'b0);
  assign queue_busy  = valid_p3 & queue_write_p3;
  assign replay_bank = 4'b0001 << replay_word[2:1];

  // Pool write buffer room: two entries for every enqueue that may still push.
  wire [2:0] enqueue_in_flight;
  wire [4:0] pool_need;
  wire       pool_short;

  assign enqueue_in_flight = {2'b0, valid_p1 & enqueue_op_p1} +
                             {2'b0, valid_p2 & enqueue_op_p2} +
                             {2'b0, valid_p3 & enqueue_op_p3} +
                             {2'b0, valid_p4 & enqueue_op_p4};
  assign pool_need         = {1'b0, enqueue_in_flight, 1'b0} + 5'd2;
  assign pool_short        = ({1'b0, pool_room} < pool_need);

  // Walk records: one for every barrier arrival that may still complete.
  wire [2:0] barrier_in_flight;
  wire       walk_short;

  assign barrier_in_flight = {2'b0, valid_p1 & barrier_op_p1} +
                             {2'b0, valid_p2 & barrier_op_p2} +
                             {2'b0, valid_p3 & barrier_op_p3};
  assign walk_short        = (walk_room <= barrier_in_flight);

  // S2: a snoop waits while its line is in flight.
  wire snoop_line_busy;

  assign snoop_line_busy = (valid_p1 & (line_p1 == h2d_req_addr)) |
                           (valid_p2 & (line_p2 == h2d_req_addr)) |
                           (valid_p3 & (line_p3 == h2d_req_addr)) |
                           (valid_p4 & (line_p4 == h2d_req_addr)) |
                           (valid_p5 & (line_p5 == h2d_req_addr));

  // A snoop or write pull held at issue stops new requests and walk steps on
  // its line, so that the grants that hold it drain and none take their place.
  wire tile_snooped;
  wire walk_snooped;

  assign tile_snooped   = (h2d_req_valid & (tile_line == h2d_req_addr)) |
                          (pull_waiting & (tile_line == pull_line));
  assign walk_snooped   = h2d_req_valid & (walk_line == h2d_req_addr);

  // The guard serves a waiting write pull first. A snoop cannot issue then,
  // because the pull holds the D2H data register.
  wire pull_line_busy;

  assign pull_line_busy = (valid_p1 & (line_p1 == pull_line)) |
                          (valid_p2 & (line_p2 == pull_line)) |
                          (valid_p3 & (line_p3 == pull_line)) |
                          (valid_p4 & (line_p4 == pull_line));
  assign guard_line     = pull_waiting ? pull_line : h2d_req_addr;
  assign pull_guarded   = guard_hit | pull_line_busy;

  // D2H response slots
  reg  [2:0] response_count;
  reg  [2:0] response_reserved;
  wire       response_room;

  assign response_room = ((response_count + response_reserved) < 3'd4);

  // A release in P1 holds a request on its line for one cycle, because a
  // handoff learns its row only in P4.
  wire release_ahead;
  wire tile_behind_release;
  wire replay_behind_release;

  assign release_ahead         = valid_p1 & (opcode_p1 == `GF_OP_LOCK_RELEASE) &
                                 ((kind_p1 == `GF_KIND_TILE) | (kind_p1 == `GF_KIND_REPLAY));
  assign tile_behind_release   = release_ahead & (line_p1 == tile_line);
  assign replay_behind_release = release_ahead & (line_p1 == replay_line);

  // one walk step in P1 to P3 at a time
  wire walk_in_flight;

  assign walk_in_flight = (valid_p1 & (kind_p1 == `GF_KIND_WALK)) |
                          (valid_p2 & (kind_p2 == `GF_KIND_WALK)) |
                          (valid_p3 & (kind_p3 == `GF_KIND_WALK));

  // ===========================================================================
  // P0 issue
  // ===========================================================================

  wire replay_ready;
  wire fill_ready;
  wire snoop_ready;
  wire walk_ready;
  wire tile_ready;
  wire issue_replay;
  wire issue_fill;
  wire issue_snoop;
  wire issue_walk;
  wire issue_tile;
  wire issue;

  assign replay_ready = replay_valid &
                        (!replay_parked | gnt_can_reserve) &
                        !(replay_bank_read & replay_behind_release) &
                        !(replay_bank_read & banks_busy & ((bank_write_p3 & replay_bank) != 4'b0)) &
                        !(replay_queue_op & queue_busy) &
                        !(replay_enqueue_op & pool_short) &
                        !(replay_barrier_op & walk_short);

  assign fill_ready   = fill_valid;

  // A snoop to a line whose RdOwn still waits for its GO is answered RspIHitI
  // at once. The host may hold that GO until the snoop is answered.
  assign snoop_ready  = h2d_req_valid &
                        response_room &
                        d2h_data_free &
                        !guard_hit &
                        !snoop_after_go &
                        !snoop_line_busy &
                        !tag_busy &
                        !banks_busy;

  assign walk_ready   = walk_valid &
                        !walk_in_flight &
                        gnt_can_reserve &
                        !tag_busy &
                        !queue_busy &
                        !walk_snooped;

  assign tile_ready   = req_valid &
                        !(tile_is_cas & !req_second_valid) &
                        gnt_can_reserve &
                        !tile_snooped &
                        (tile_refuse | (!tag_busy &
                                        !banks_busy &
                                        !tile_behind_release &
                                        !(tile_queue_op & queue_busy) &
                                        !(tile_enqueue_op & pool_short) &
                                        !(tile_barrier_op & walk_short)));

  // Replays go first, ahead of any snoop that waits for their line.
  wire issue_open;

  assign issue_open   = clear_done & !(valid_p1 & (kind_p1 == `GF_KIND_REPLAY) & noway_p1);
  assign issue_replay = issue_open & replay_ready;
  assign issue_fill   = issue_open & !replay_ready & fill_ready;
  assign issue_snoop  = issue_open & !replay_ready & !fill_ready & snoop_ready;
  assign issue_walk   = issue_open & !replay_ready & !fill_ready & !snoop_ready & walk_ready;
  assign issue_tile   = issue_open & !replay_ready & !fill_ready & !snoop_ready & !walk_ready & tile_ready;
  assign issue        = issue_replay | issue_fill | issue_snoop | issue_walk | issue_tile;

  assign req_pop       = issue_tile & !(tile_is_cas & tile_pair);
  assign req_pop_two   = issue_tile & tile_is_cas & tile_pair;
  assign gnt_reserve   = issue_tile | issue_walk | (issue_replay & replay_parked);
  assign h2d_req_ready = issue_snoop;
  assign d2h_reserve   = issue_snoop;
  assign replay_issue  = issue_replay;
  assign fill_issue    = issue_fill;
  assign snoop_line    = h2d_req_addr;
  assign ev_request    = issue_tile;

  // ===========================================================================
  // P0 to P1
  // ===========================================================================

  // The other sources are chosen first and the replay last, because
  // replay_ready settles late behind the tracker's replay fields. The fields
  // matter only when an operation issues, and then replay_ready selects
  // exactly as issue_replay does.
  reg [2:0]  kind_other;
  reg [39:0] line_other;

  always @(*) begin
    kind_other = `GF_KIND_TILE;
    line_other = tile_line;
    if (fill_ready) begin
      kind_other = `GF_KIND_FILL;
      line_other = fill_line;
    end else if (snoop_ready) begin
      kind_other = `GF_KIND_SNOOP;
      line_other = h2d_req_addr;
    end else if (walk_ready) begin
      kind_other = `GF_KIND_WALK;
      line_other = walk_line;
    end
  end

  wire [2:0]  kind_p0;
  wire [3:0]  opcode_p0;
  wire [39:0] line_p0;

  assign kind_p0   = replay_ready ? `GF_KIND_REPLAY : kind_other;
  assign opcode_p0 = replay_ready ? replay_opcode : tile_opcode;
  assign line_p0   = replay_ready ? replay_line : line_other;

  // Fields that P1 does not use are held for every source and chosen by the
  // P1 kind on the way to P2, so that the late issue choice drives only the
  // fields that P1 needs. The snoop UQID and the walk generation travel in
  // the operand field.
  reg [5:0]  replay_tile_p1;
  reg [5:0]  replay_tag_p1;
  reg [2:0]  replay_word_p1;
  reg [63:0] replay_operand_p1;
  reg [63:0] replay_swap_p1;
  reg [7:0]  replay_slot_p1;
  reg [5:0]  other_tile_p1;
  reg [5:0]  other_tag_p1;
  reg [2:0]  other_word_p1;
  reg [63:0] other_operand_p1;
  reg [63:0] other_swap_p1;
  reg [11:0] snoop_uqid_p1;
  reg [31:0] walk_generation_p1;
  reg [7:0]  fill_slot_p1;

  always @(posedge core_clk) begin
    replay_tile_p1     <= replay_tile;
    replay_tag_p1      <= replay_tag;
    replay_word_p1     <= replay_word;
    replay_operand_p1  <= replay_operand;
    replay_swap_p1     <= replay_swap;
    replay_slot_p1     <= replay_slot;
    other_tile_p1      <= req_flit[`GF_REQ_TILE];
    other_tag_p1       <= req_flit[`GF_REQ_TAG];
    other_word_p1      <= tile_lock_word ? 3'd0 : req_flit[`GF_REQ_WORD];
    other_operand_p1   <= req_flit[`GF_REQ_OPERAND];
    other_swap_p1      <= req_second_flit[`GF_REQ_OPERAND];
    snoop_uqid_p1      <= h2d_req_uqid;
    walk_generation_p1 <= walk_generation;
    fill_slot_p1       <= fill_slot;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_p1 <= 1'b0;
    end else begin
      valid_p1 <= issue;
    end
  end

  always @(posedge core_clk) begin
    kind_p1       <= kind_p0;
    opcode_p1     <= opcode_p0;
    line_p1       <= line_p0;
    refuse_p1     <= issue_tile & tile_refuse;
    entry_p1      <= replay_entry;
    noway_p1      <= replay_noway;
    dirty_p1      <= replay_dirty;
    parked_p1     <= replay_parked;
    reserved_p1   <= gnt_reserve;
    queue_op_p1   <= (issue_tile & tile_queue_op) | (issue_replay & replay_queue_op) | issue_walk;
    enqueue_op_p1 <= (issue_tile & tile_enqueue_op) | (issue_replay & replay_enqueue_op);
    barrier_op_p1 <= (issue_tile & tile_barrier_op) | (issue_replay & replay_barrier_op);
  end

  // ===========================================================================
  // P1 tag read and tracker match
  // ===========================================================================

  wire kind_reads_tag_p1;

  assign kind_reads_tag_p1 = (kind_p1 == `GF_KIND_SNOOP) |
                             (kind_p1 == `GF_KIND_WALK) |
                             ((kind_p1 == `GF_KIND_TILE) & !refuse_p1);
  assign tag_read          = valid_p1 & kind_reads_tag_p1;
  assign tag_read_set      = line_p1[6:0];
  assign match_line        = line_p1;
  assign state_set         = line_p1[6:0];

  // Compares against the operations that will be in P3 to P5 when this one
  // is in P2, made a cycle early so that P2 takes them from flops.
  wire [6:0]  op_set_p2;
  wire [39:0] victim_line_p2;
  wire        victim_same_next;
  wire        tag_next_p3;
  wire        tag_next_p4;
  wire        tag_next_p5;

  assign tag_next_p3 = (line_p3[39:7] == line_p1[39:7]);
  assign tag_next_p4 = (line_p4[39:7] == line_p1[39:7]);
  assign tag_next_p5 = (line_p5[39:7] == line_p1[39:7]);

  reg        tag_same_p3;
  reg        tag_same_p4;
  reg        tag_same_p5;
  reg        slot_set_same_p3;
  reg [1:0]  tag_from_p4;
  reg [1:0]  tag_from_p5;
  reg        line_set_same_p3;
  reg        line_set_same_p4;
  reg        victim_same_p3;
  reg        victim_same_p4;

  always @(posedge core_clk) begin
    tag_same_p3      <= (line_p2[39:7] == line_p1[39:7]);
    tag_same_p4      <= tag_next_p3;
    tag_same_p5      <= tag_next_p4;
    slot_set_same_p3 <= (op_set_p2 == line_p1[6:0]);
    tag_from_p4[0]   <= valid_p3 & tag_write_p3 & (slot_p3 == {1'b0, line_p1[6:0]});
    tag_from_p4[1]   <= valid_p3 & tag_write_p3 & (slot_p3 == {1'b1, line_p1[6:0]});
    tag_from_p5[0]   <= valid_p4 & tag_write_p4 & (slot_p4 == {1'b0, line_p1[6:0]});
    tag_from_p5[1]   <= valid_p4 & tag_write_p4 & (slot_p4 == {1'b1, line_p1[6:0]});
    line_set_same_p3 <= (line_p2[6:0] == line_p1[6:0]);
    line_set_same_p4 <= (line_p3[6:0] == line_p1[6:0]);
    victim_same_p3   <= victim_same_next;
    victim_same_p4   <= (victim_line_p3 == line_p1);
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_p2 <= 1'b0;
    end else begin
      valid_p2 <= valid_p1;
    end
  end

  wire        replay_p1;
  reg  [63:0] operand_next_p1;

  assign replay_p1 = (kind_p1 == `GF_KIND_REPLAY);

  always @(*) begin
    case (kind_p1)
      `GF_KIND_REPLAY: operand_next_p1 = replay_operand_p1;
      `GF_KIND_SNOOP:  operand_next_p1 = {52'b0, snoop_uqid_p1};
      `GF_KIND_WALK:   operand_next_p1 = {32'b0, walk_generation_p1};
      default:         operand_next_p1 = other_operand_p1;
    endcase
  end

  always @(posedge core_clk) begin
    kind_p2         <= kind_p1;
    opcode_p2       <= opcode_p1;
    tile_p2         <= replay_p1 ? replay_tile_p1 : other_tile_p1;
    tag_p2          <= replay_p1 ? replay_tag_p1 : other_tag_p1;
    word_p2         <= replay_p1 ? replay_word_p1 : other_word_p1;
    line_p2         <= line_p1;
    operand_p2      <= operand_next_p1;
    swap_p2         <= replay_p1 ? replay_swap_p1 : other_swap_p1;
    refuse_p2       <= refuse_p1;
    entry_p2        <= entry_p1;
    slot_p2         <= replay_p1 ? replay_slot_p1 : fill_slot_p1;
    noway_p2        <= noway_p1;
    dirty_p2        <= dirty_p1;
    parked_p2       <= parked_p1;
    reserved_p2     <= reserved_p1;
    queue_op_p2     <= queue_op_p1;
    enqueue_op_p2   <= enqueue_op_p1;
    barrier_op_p2   <= barrier_op_p1;
    fetch_match_p2  <= match_fetch;
    victim_match_p2 <= match_victim;
    victim_entry_p2 <= match_victim_entry;
  end

  // ===========================================================================
  // P2 compare with pending tag state
  // ===========================================================================

  wire [6:0]  set_p2;
  wire [32:0] address_tag_p2;

  assign set_p2         = line_p2[6:0];
  assign address_tag_p2 = line_p2[39:7];

  // The compare takes the tag state that P3 to P5 will write on this set, so
  // a request behind a snoop or a fill sees the line as that write leaves it.
  wire [1:0]  tag_valid_p2;
  wire [32:0] tag_address_p2 [0:1];
  wire [1:0]  tag_match_p2;
  wire [1:0]  tag_next_p2;
  wire [1:0]  waiter_p2;
  wire [1:0]  hit_way_p2;
  wire [1:0]  refetch_way_p2;
  wire [1:0]  free_way_p2;

  // A way whose line has a grant formed in P3, in P4, in the egress queue or
  // on the port until the stop samples it is no victim, because a clean
  // victim is given up at once and the grant must leave for a held line.
  wire [1:0]  granted_p2;
  wire        grant_in_p3;
  wire        grant_in_p4;

  assign victim_set  = set_p2;
  assign grant_in_p3 = valid_p3 & execute_p3 & !noway_replay_p3 & (slot_p3[6:0] == set_p2);
  assign grant_in_p4 = valid_p4 & grant_p4 & slot_held_p4 & !retry_p4 & (slot_p4[6:0] == set_p2);
  assign granted_p2  = victim_guard |
                       {grant_in_p3 & slot_p3[7], grant_in_p3 & !slot_p3[7]} |
                       {grant_in_p4 & slot_p4[7], grant_in_p4 & !slot_p4[7]};

  genvar way;
  generate
    for (way = 0; way < 2; way = way + 1) begin : g_way
      wire [63:0] macro_tag;
      wire        from_p3;
      wire        from_p4;
      wire        from_p5;

      wire        macro_match;
      wire        macro_next;

      assign macro_tag   = (way == 0) ? tag_read_data0 : tag_read_data1;
      assign macro_match = (macro_tag[`GF_TAG_ADDR] == address_tag_p2);
      assign macro_next  = (macro_tag[`GF_TAG_ADDR] == line_p1[39:7]);
      assign from_p3     = valid_p3 & tag_write_p3 & slot_set_same_p3 & (slot_p3[7] == way[0]);
      assign from_p4     = tag_from_p4[way];
      assign from_p5     = tag_from_p5[way];

      assign tag_valid_p2[way]   = from_p3 ? tag_valid_p3 :
                                   from_p4 ? tag_valid_p4 :
                                   from_p5 ? tag_valid_p5 :
                                             macro_tag[`GF_TAG_VALID];
      assign tag_address_p2[way] = from_p3 ? line_p3[39:7] :
                                   from_p4 ? line_p4[39:7] :
                                   from_p5 ? line_p5[39:7] :
                                             macro_tag[`GF_TAG_ADDR];

      // A queue operation in P3 updates the waiter flop only at its end.
      assign waiter_p2[way]      = state_waiter[way] |
                                   (valid_p3 & queue_write_p3 & slot_set_same_p3 & (slot_p3[7] == way[0]));

      assign tag_match_p2[way]   = from_p3 ? tag_same_p3 :
                                   from_p4 ? tag_same_p4 :
                                   from_p5 ? tag_same_p5 :
                                             macro_match;

      // this way's tag against the next operation's line, for the victim
      assign tag_next_p2[way]    = from_p3 ? tag_next_p3 :
                                   from_p4 ? tag_next_p4 :
                                   from_p5 ? tag_next_p5 :
                                             macro_next;
      assign hit_way_p2[way]     = tag_match_p2[way] & tag_valid_p2[way] & !state_busy[way];
      assign refetch_way_p2[way] = tag_match_p2[way] & !tag_valid_p2[way] & waiter_p2[way] & !state_busy[way];
      assign free_way_p2[way]    = !state_busy[way] & !waiter_p2[way] & !granted_p2[way];
    end
  endgenerate

  wire hit_p2;
  wire hit_way;
  wire refetch_p2;
  wire refetch_way;

  assign hit_p2      = |hit_way_p2;
  assign hit_way     = hit_way_p2[1];
  assign refetch_p2  = |refetch_way_p2;
  assign refetch_way = !refetch_way_p2[0];

  // victim way: an invalid way first, then the LRU way
  reg  victim_way;
  wire victim_found;

  always @(*) begin
    if (free_way_p2[0] & free_way_p2[1]) begin
      if (!tag_valid_p2[0]) begin
        victim_way = 1'b0;
      end else if (!tag_valid_p2[1]) begin
        victim_way = 1'b1;
      end else begin
        victim_way = state_lru;
      end
    end else begin
      victim_way = free_way_p2[1];
    end
  end

  assign victim_found = |free_way_p2;

  // Fetches and victims in the tracker, and those allocated in P3 or P4 that
  // the P1 match could not see yet.
  wire fetching_p2;
  wire victim_p2;
  wire victim_from_p3;
  wire victim_from_p4;

  assign victim_from_p3 = valid_p3 & alloc_p3 & victim_valid_p3 & victim_dirty & victim_same_p3;
  assign victim_from_p4 = valid_p4 & alloc_p4 & victim_dirty_p4 & victim_same_p4;
  assign fetching_p2    = fetch_match_p2 |
                          (valid_p3 & alloc_p3 & tag_same_p3 & line_set_same_p3) |
                          (valid_p4 & alloc_p4 & tag_same_p4 & line_set_same_p4);
  assign victim_p2      = victim_match_p2 | victim_from_p3 | victim_from_p4;

  // operation classes
  wire is_tile_p2;
  wire is_snoop_p2;
  wire is_replay_p2;
  wire is_walk_p2;
  wire is_fill_p2;

  assign is_tile_p2   = valid_p2 & (kind_p2 == `GF_KIND_TILE) & !refuse_p2;
  assign is_snoop_p2  = valid_p2 & (kind_p2 == `GF_KIND_SNOOP);
  assign is_replay_p2 = valid_p2 & (kind_p2 == `GF_KIND_REPLAY);
  assign is_walk_p2   = valid_p2 & (kind_p2 == `GF_KIND_WALK);
  assign is_fill_p2   = valid_p2 & (kind_p2 == `GF_KIND_FILL);

  // tile request outcome
  wire tile_execute;
  wire tile_blocked;
  wire tile_alloc;
  wire tile_retry;
  wire walk_execute;
  wire walk_alloc;
  wire alloc_noway_p2;
  wire alloc_way_p2;
  wire alloc_victim_p2;

  assign tile_execute    = is_tile_p2 & hit_p2;
  assign tile_blocked    = fetching_p2 | victim_p2 | !alloc_ready;
  assign tile_alloc      = is_tile_p2 & !hit_p2 & !tile_blocked;
  assign tile_retry      = (valid_p2 & (kind_p2 == `GF_KIND_TILE) & refuse_p2) |
                           (is_tile_p2 & !hit_p2 & tile_blocked);
  assign walk_execute    = is_walk_p2 & hit_p2;
  assign walk_alloc      = is_walk_p2 & !hit_p2 & refetch_p2 & !fetching_p2 & alloc_ready;
  assign alloc_noway_p2  = tile_alloc & !refetch_p2 & !victim_found;
  assign alloc_way_p2    = refetch_p2 ? refetch_way : victim_way;
  assign alloc_victim_p2 = tile_alloc & !refetch_p2 & victim_found & tag_valid_p2[victim_way];
  assign victim_line_p2  = {tag_address_p2[victim_way], set_p2};

  // The victim compare for the next operation picks between the two ways'
  // compares, so that the late victim way comes last.
  assign victim_same_next = (set_p2 == line_p1[6:0]) & tag_next_p2[victim_way];

  // snoop outcome
  wire snoop_dirty_p2;
  wire snoop_victim_p2;

  assign snoop_dirty_p2  = state_dirty[hit_way];
  assign snoop_victim_p2 = !hit_p2 & victim_p2;
  assign d2h_release     = is_snoop_p2 & !(hit_p2 & snoop_dirty_p2) & !snoop_victim_p2;

  // tracker buffer read for P3, chosen here
  wire [4:0] victim_entry_next;

  assign victim_entry_next      = victim_match_p2 ? victim_entry_p2 :
                                  victim_from_p3  ? alloc_entry_p3 :
                                                    alloc_entry_p4;
  assign d2h_load_next_index    = victim_entry_next;
  assign buffer_read_next       = is_replay_p2 & noway_p2;
  assign buffer_read_next_entry = entry_p2;

  // slot of the operation
  // The way is taken from the hit, else from the allocation choice, without
  // waiting for the allocation decision. The slot is used only when the
  // operation hits or allocates.
  wire       slot_way_p2;
  wire [7:0] op_slot_p2;
  wire [3:0] word_bank_p2;
  wire       alloc_p2;

  assign slot_way_p2  = is_replay_p2 ? slot_p2[7] : hit_p2 ? hit_way : alloc_way_p2;
  assign op_slot_p2   = is_replay_p2 ? slot_p2 : is_fill_p2 ? slot_p2 : {slot_way_p2, set_p2};
  assign word_bank_p2 = 4'b0001 << word_p2[2:1];
  assign alloc_p2     = tile_alloc | walk_alloc;
  assign op_set_p2    = op_slot_p2[6:0];

  // data-bank and queue-table reads
  wire replay_with_way_p2;
  wire queue_read_p2;

  assign replay_with_way_p2 = is_replay_p2 & !noway_p2;
  assign bank_read          = tile_execute                         ? word_bank_p2 :
                              alloc_victim_p2                      ? 4'b1111 :
                              (is_snoop_p2 & hit_p2 & snoop_dirty_p2) ? 4'b1111 :
                              (replay_with_way_p2 & parked_p2)     ? word_bank_p2 :
                                                                     4'b0000;
  assign bank_read_row      = op_slot_p2;
  assign queue_read_p2      = (tile_execute & queue_op_p2) |
                              (replay_with_way_p2 & queue_op_p2) |
                              walk_execute;
  assign queue_lookup       = queue_read_p2;
  assign queue_lookup_slot  = op_slot_p2;

  // busy and LRU flops, tracker reservation
  assign busy_write = (alloc_p2 & !alloc_noway_p2) | replay_with_way_p2;
  assign busy_slot  = op_slot_p2;
  assign busy_value = !is_replay_p2;
  assign lru_write  = tile_execute | walk_execute | (alloc_p2 & !alloc_noway_p2) | replay_with_way_p2;
  assign lru_set    = op_slot_p2[6:0];
  assign lru_value  = !op_slot_p2[7];
  assign alloc_take = alloc_p2;

  // ===========================================================================
  // P2 to P3
  // ===========================================================================

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_p3        <= 1'b0;
      noway_replay_p3 <= 1'b0;
    end else begin
      valid_p3        <= valid_p2;
      noway_replay_p3 <= is_replay_p2 & noway_p2;
    end
  end

  always @(posedge core_clk) begin
    kind_p3         <= kind_p2;
    opcode_p3       <= opcode_p2;
    tile_p3         <= tile_p2;
    tag_p3          <= tag_p2;
    word_p3         <= word_p2;
    line_p3         <= line_p2;
    operand_p3      <= operand_p2;
    swap_p3         <= swap_p2;
    entry_p3        <= entry_p2;
    slot_p3         <= op_slot_p2;
    noway_p3        <= is_replay_p2 ? noway_p2 : alloc_noway_p2;
    dirty_p3        <= dirty_p2;
    reserved_p3     <= reserved_p2;
    enqueue_op_p3   <= enqueue_op_p2;
    barrier_op_p3   <= barrier_op_p2;
    execute_p3      <= tile_execute | walk_execute | (is_replay_p2 & parked_p2);
    alloc_p3        <= alloc_p2;
    alloc_entry_p3  <= alloc_entry;
    victim_valid_p3 <= alloc_victim_p2;
    victim_line_p3  <= victim_line_p2;
    retry_p3        <= tile_retry;
    pool_head_p3    <= queue_read_p2 & ((opcode_p2 == `GF_OP_LOCK_RELEASE) | is_walk_p2);
    pool_tail_p3    <= queue_read_p2 & (opcode_p2 != `GF_OP_LOCK_RELEASE) & !is_walk_p2;
    snoop_hit_p3    <= hit_p2;
    snoop_dirty_p3  <= snoop_dirty_p2;
    snoop_victim_p3 <= snoop_victim_p2;
    bank_write_p3   <= is_fill_p2 ? 4'b1111 :
                       (tile_execute | (replay_with_way_p2 & parked_p2)) ? word_bank_p2 :
                                                                           4'b0000;
    queue_write_p3  <= queue_read_p2;
    tag_write_p3    <= replay_with_way_p2 | (is_snoop_p2 & hit_p2);
    tag_valid_p3    <= is_replay_p2;
  end

  // ===========================================================================
  // P3 execute
  // ===========================================================================

  wire is_tile_p3;
  wire is_snoop_p3;
  wire is_replay_p3;
  wire is_walk_p3;

  assign is_tile_p3   = valid_p3 & (kind_p3 == `GF_KIND_TILE);
  assign is_snoop_p3  = valid_p3 & (kind_p3 == `GF_KIND_SNOOP);
  assign is_replay_p3 = valid_p3 & (kind_p3 == `GF_KIND_REPLAY);
  assign is_walk_p3   = valid_p3 & (kind_p3 == `GF_KIND_WALK);

  // atomic unit operands, a request without a way on its buffer row
  assign buffer_read_bank  = word_p3[2:1];
  assign exec_buffer       = noway_replay_p3;
  assign exec_slot         = slot_p3;
  assign exec_next_slot    = op_slot_p2;
  assign exec_next_word    = word_p2;
  assign exec_next_count   = operand_p2[15:0];
  assign exec_opcode       = opcode_p3;
  assign exec_tile         = tile_p3;
  assign exec_word         = word_p3;
  assign exec_operand      = operand_p3;
  assign exec_swap         = swap_p3;

  // release controller
  assign decide        = (is_tile_p3 | is_replay_p3) & execute_p3;
  assign decide_opcode = opcode_p3;
  assign decide_noway  = noway_replay_p3;
  assign exec_commit   = decide_commit & !noway_replay_p3;
  assign handoff       = decide_dequeue;

  // walk step
  wire walk_has_waiter;

  assign walk_has_waiter = (queue_count != 10'd0);
  assign walk_step       = is_walk_p3 & execute_p3 & walk_has_waiter;
  assign walk_end        = is_walk_p3 & execute_p3 & !walk_has_waiter;

  // waiter manager
  assign pool_read_head = valid_p3 & pool_head_p3;
  assign pool_read_tail = valid_p3 & pool_tail_p3;
  assign queue_enqueue  = decide_enqueue;
  assign queue_dequeue  = decide_dequeue | walk_step;
  assign enqueue_waiter = {opcode_p3, tile_p3, tag_p3};

  // waiter and dirty flops
  assign waiter_write = queue_enqueue | (queue_dequeue & (queue_count == 10'd1));
  assign waiter_slot  = slot_p3;
  assign waiter_value = queue_enqueue;
  assign dirty_write  = (is_replay_p3 & !noway_p3) | (is_tile_p3 & exec_commit) | (is_snoop_p3 & snoop_hit_p3);
  assign dirty_slot   = slot_p3;
  assign dirty_value  = is_replay_p3 ? (dirty_p3 | decide_commit) : is_tile_p3;

  // tracker entry
  assign victim_slot       = slot_p3;
  assign alloc_write       = valid_p3 & alloc_p3;
  assign alloc_write_entry = alloc_entry_p3;
  assign alloc_line        = line_p3;
  assign alloc_slot        = slot_p3;
  assign alloc_noway       = noway_p3;
  assign alloc_victim      = victim_valid_p3 & victim_dirty;
  assign alloc_victim_line = victim_line_p3;
  assign alloc_parked      = is_tile_p3;
  assign alloc_opcode      = opcode_p3;
  assign alloc_tile        = tile_p3;
  assign alloc_tag         = tag_p3;
  assign alloc_word        = word_p3;
  assign alloc_operand     = operand_p3;
  assign alloc_swap        = swap_p3;

  // The row goes back to the buffer from P4 registers, and only if the
  // request changed it. Issue leaves a bubble behind a request without a way,
  // so no allocation in P3 meets this write on the buffer bus.
  reg         buffer_write_p4;
  reg         buffer_commit_p4;
  reg [4:0]   buffer_entry_p4;
  reg [1:0]   buffer_bank_p4;
  reg [127:0] buffer_row_p4;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      buffer_write_p4  <= 1'b0;
      buffer_commit_p4 <= 1'b0;
    end else begin
      buffer_write_p4  <= noway_replay_p3;
      buffer_commit_p4 <= noway_replay_p3 & decide_commit;
    end
  end

  always @(posedge core_clk) begin
    buffer_entry_p4 <= entry_p3;
    buffer_bank_p4  <= word_p3[2:1];
    buffer_row_p4   <= exec_new_row;
  end

  assign buffer_write        = buffer_write_p4;
  assign buffer_write_commit = buffer_commit_p4;
  assign buffer_write_entry  = buffer_entry_p4;
  assign buffer_write_bank   = buffer_bank_p4;
  assign buffer_write_row    = buffer_row_p4;

  // snoop answer
  wire       snoop_modified;
  wire [4:0] snoop_response;

  assign snoop_modified = (snoop_hit_p3 & snoop_dirty_p3) | snoop_victim_p3;
  assign snoop_response = snoop_modified ? `GF_RSP_IFWD_M :
                          snoop_hit_p3   ? `GF_RSP_IHIT_SE :
                                           `GF_RSP_IHIT_I;
  assign d2h_load_line  = is_snoop_p3 & snoop_hit_p3 & snoop_dirty_p3;
  assign d2h_load_entry = is_snoop_p3 & snoop_victim_p3;
  assign d2h_load_uqid  = operand_p3[11:0];
  assign ev_snoop       = is_snoop_p3;

  // completed barrier
  assign complete_line       = line_p3;
  assign complete_generation = exec_result[31:0];
  assign ev_release_error    = decide_release_error;

  // ===========================================================================
  // D2H response queue
  // ===========================================================================

  reg  [16:0] response_entry [0:3];
  reg  [1:0]  response_read;
  reg  [1:0]  response_write;
  wire        response_pop;

  assign response_pop   = (response_count != 3'd0) & d2h_rsp_ready;
  assign d2h_rsp_valid  = (response_count != 3'd0);
  assign d2h_rsp_opcode = response_entry[response_read][16:12];
  assign d2h_rsp_uqid   = response_entry[response_read][11:0];

  // snoops issued and not yet handed to the host port
  assign snoop_pending  = (response_count != 3'd0) | (response_reserved != 3'd0);

  // The late issue_snoop only picks between two counts formed ahead of it.
  wire [2:0] reserved_kept;

  assign reserved_kept  = response_reserved - {2'b0, is_snoop_p3};

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      response_count    <= 3'd0;
      response_reserved <= 3'd0;
      response_read     <= 2'd0;
      response_write    <= 2'd0;
    end else begin
      response_count    <= response_count + {2'b0, is_snoop_p3} - {2'b0, response_pop};
      response_reserved <= issue_snoop ? reserved_kept + 3'd1 : reserved_kept;
      if (is_snoop_p3) begin
        response_write <= response_write + 2'd1;
      end
      if (response_pop) begin
        response_read <= response_read + 2'd1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (is_snoop_p3) begin
      response_entry[response_write] <= {snoop_response, operand_p3[11:0]};
    end
  end

  // ===========================================================================
  // P3 to P4
  // ===========================================================================

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_p4 <= 1'b0;
    end else begin
      valid_p4 <= valid_p3;
    end
  end

  always @(posedge core_clk) begin
    opcode_p4       <= opcode_p3;
    tile_p4         <= tile_p3;
    tag_p4          <= tag_p3;
    line_p4         <= line_p3;
    reserved_p4     <= reserved_p3;
    enqueue_op_p4   <= enqueue_op_p3;
    grant_p4        <= decide_grant | walk_step;
    retry_p4        <= (is_tile_p3 & retry_p3) | decide_retry;
    waiter_grant_p4 <= decide_dequeue | walk_step;
    handoff_p4      <= decide_dequeue;
    result_p4       <= is_walk_p3 ? {32'b0, operand_p3[31:0]} : exec_result;
    alloc_p4        <= alloc_p3;
    alloc_entry_p4  <= alloc_entry_p3;
    victim_dirty_p4 <= alloc_victim;
    victim_line_p4  <= victim_line_p3;
    tag_write_p4    <= tag_write_p3;
    tag_valid_p4    <= tag_valid_p3;
    slot_p4         <= slot_p3;
    slot_held_p4    <= execute_p3 & !noway_replay_p3;
  end

  // ===========================================================================
  // P4 grant
  // ===========================================================================

  // A handoff or walk grant answers the head waiter's own request. The
  // handoff's zero result is applied here, because the dequeue decision
  // comes late in P3.
  wire [3:0]  grant_opcode;
  wire [5:0]  grant_tile;
  wire [5:0]  grant_tag;
  wire [63:0] grant_result;
  wire [3:0]  grant_status;

  assign grant_opcode  = waiter_grant_p4 ? head_waiter[15:12] : opcode_p4;
  assign grant_tile    = waiter_grant_p4 ? head_waiter[11:6] : tile_p4;
  assign grant_tag     = waiter_grant_p4 ? head_waiter[5:0] : tag_p4;
  assign grant_result  = (retry_p4 | handoff_p4) ? 64'b0 : result_p4;
  assign grant_status  = retry_p4 ? `GF_STATUS_RETRY : `GF_STATUS_DONE;
  assign handoff_tile  = head_waiter[11:6];

  assign gnt_push      = valid_p4 & (grant_p4 | retry_p4);
  assign gnt_unreserve = valid_p4 & reserved_p4 & !(grant_p4 | retry_p4);
  assign gnt_flit      = {grant_result, 12'b0, grant_tag, grant_tile, grant_opcode, grant_status};
  assign gnt_line      = line_p4;
  assign gnt_slot      = {slot_held_p4 & !retry_p4, slot_p4};
  assign ev_retry      = valid_p4 & retry_p4;

  // ===========================================================================
  // P4 to P5
  // ===========================================================================

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_p5 <= 1'b0;
    end else begin
      valid_p5 <= valid_p4;
    end
  end

  reg fill_p4;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_p4 <= 1'b0;
      fill_p5 <= 1'b0;
    end else begin
      fill_p4 <= valid_p3 & (kind_p3 == `GF_KIND_FILL);
      fill_p5 <= fill_p4;
    end
  end

  always @(posedge core_clk) begin
    line_p5      <= line_p4;
    slot_p5      <= slot_p4;
    tag_write_p5 <= tag_write_p4;
    tag_valid_p5 <= tag_valid_p4;
  end

  // ===========================================================================
  // P5 writes
  // ===========================================================================

  wire tag_update;

  assign tag_update      = valid_p5 & tag_write_p5;
  assign tag_write_ways  = !clear_done ? 2'b11 :
                           tag_update  ? (slot_p5[7] ? 2'b10 : 2'b01) :
                                         2'b00;
  assign tag_write_set   = !clear_done ? clear_count[6:0] : line_p5[6:0];
  assign tag_write_data  = !clear_done ? 64'b0 : {30'b0, tag_valid_p5, line_p5[39:7]};

  assign bank_write      = fill_p5   ? 4'b1111 :
                           row_write ? (4'b0001 << row_write_bank) :
                                       4'b0000;
  assign bank_write_row  = fill_p5 ? slot_p5 : row_write_slot;
  assign bank_write_data = fill_p5 ? h2d_data_data : {4{row_write_data}};
  assign fill_done       = fill_p5;

endmodule
