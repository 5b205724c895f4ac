// -----------------------------------------------------------------------------
// goldfinch_lba.v: lock and barrier agent top level
// -----------------------------------------------------------------------------

module goldfinch_lba #(
  parameter TRACKER_ENTRIES = 8
) (
  // clocks, resets, align
  input  wire          clk_core,
  input  wire          scan_clk,
  input  wire          rst_core_n,
  input  wire          rst_half_n,
  input  wire          rst_fab_n,
  input  wire          align,

  // test
  input  wire          test_mode,
  input  wire          scan_en,
  input  wire [15:0]   scan_in,
  output wire [15:0]   scan_out,

  // host D2H request
  output wire          host_d2h_req_valid,
  input  wire          host_d2h_req_ready,
  output wire [4:0]    host_d2h_req_opcode,
  output wire [39:0]   host_d2h_req_addr,
  output wire [11:0]   host_d2h_req_cqid,

  // host D2H response
  output wire          host_d2h_rsp_valid,
  input  wire          host_d2h_rsp_ready,
  output wire [4:0]    host_d2h_rsp_opcode,
  output wire [11:0]   host_d2h_rsp_uqid,

  // host D2H data
  output wire          host_d2h_data_valid,
  input  wire          host_d2h_data_ready,
  output wire [11:0]   host_d2h_data_uqid,
  output wire [511:0]  host_d2h_data_data,

  // host H2D request (snoops)
  input  wire          host_h2d_req_valid,
  output wire          host_h2d_req_ready,
  input  wire [2:0]    host_h2d_req_opcode,
  input  wire [39:0]   host_h2d_req_addr,
  input  wire [11:0]   host_h2d_req_uqid,

  // host H2D response
  input  wire          host_h2d_rsp_valid,
  output wire          host_h2d_rsp_ready,
  input  wire [3:0]    host_h2d_rsp_opcode,
  input  wire [11:0]   host_h2d_rsp_rspdata,
  input  wire [11:0]   host_h2d_rsp_cqid,

  // host H2D data
  input  wire          host_h2d_data_valid,
  output wire          host_h2d_data_ready,
  input  wire [11:0]   host_h2d_data_cqid,
  input  wire [511:0]  host_h2d_data_data,

  // tile port
  input  wire          tile_req_valid,
  input  wire [127:0]  tile_req_flit,
  output wire          tile_req_credit,
  output wire          tile_gnt_valid,
  output wire [95:0]   tile_gnt_flit,
  input  wire          tile_gnt_credit,

  // AHB-Lite slave
  input  wire          ahb_hsel,
  input  wire [31:0]   ahb_haddr,
  input  wire [1:0]    ahb_htrans,
  input  wire          ahb_hwrite,
  input  wire [2:0]    ahb_hsize,
  input  wire [31:0]   ahb_hwdata,
  input  wire          ahb_hready,
  output wire          ahb_hreadyout,
  output wire [31:0]   ahb_hrdata,
  output wire          ahb_hresp
);


  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  wire core_clk;
  wire half_clk;
  wire fab_clk;
  wire core_rst_n;
  wire half_rst_n;
  wire fab_rst_n;
  wire half_edge;
  wire fab_edge;

  clock_reset u_clock_reset (
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .rst_core_n (rst_core_n),
    .rst_half_n (rst_half_n),
    .rst_fab_n  (rst_fab_n),
    .align      (align),
    .test_mode  (test_mode),
    .core_clk   (core_clk),
    .half_clk   (half_clk),
    .fab_clk    (fab_clk),
    .core_rst_n (core_rst_n),
    .half_rst_n (half_rst_n),
    .fab_rst_n  (fab_rst_n),
    .half_edge  (half_edge),
    .fab_edge   (fab_edge)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = 16'b0;

  // ===========================================================================
  // Host port
  // ===========================================================================

  wire         accept;

  wire         d2h_req_valid;
  wire         d2h_req_ready;
  wire [4:0]   d2h_req_opcode;
  wire [39:0]  d2h_req_addr;
  wire [11:0]  d2h_req_cqid;
  wire         d2h_rsp_valid;
  wire         d2h_rsp_ready;
  wire [4:0]   d2h_rsp_opcode;
  wire [11:0]  d2h_rsp_uqid;
  wire         d2h_data_valid;
  wire         d2h_data_ready;
  wire [11:0]  d2h_data_uqid;
  wire [511:0] d2h_data_data;
  wire         h2d_req_valid;
  wire         h2d_req_ready;
  wire [2:0]   h2d_req_opcode;
  wire [39:0]  h2d_req_addr;
  wire [11:0]  h2d_req_uqid;
  wire         h2d_rsp_valid;
  wire         h2d_rsp_ready;
  wire [3:0]   h2d_rsp_opcode;
  wire [11:0]  h2d_rsp_rspdata;
  wire [11:0]  h2d_rsp_cqid;
  wire         h2d_data_valid;
  wire         h2d_data_ready;
  wire [11:0]  h2d_data_cqid;
  wire [511:0] h2d_data_data;

  host_port u_host_port (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .accept               (accept),
    .host_d2h_req_valid   (host_d2h_req_valid),
    .host_d2h_req_ready   (host_d2h_req_ready),
    .host_d2h_req_opcode  (host_d2h_req_opcode),
    .host_d2h_req_addr    (host_d2h_req_addr),
    .host_d2h_req_cqid    (host_d2h_req_cqid),
    .host_d2h_rsp_valid   (host_d2h_rsp_valid),
    .host_d2h_rsp_ready   (host_d2h_rsp_ready),
    .host_d2h_rsp_opcode  (host_d2h_rsp_opcode),
    .host_d2h_rsp_uqid    (host_d2h_rsp_uqid),
    .host_d2h_data_valid  (host_d2h_data_valid),
    .host_d2h_data_ready  (host_d2h_data_ready),
    .host_d2h_data_uqid   (host_d2h_data_uqid),
    .host_d2h_data_data   (host_d2h_data_data),
    .host_h2d_req_valid   (host_h2d_req_valid),
    .host_h2d_req_ready   (host_h2d_req_ready),
    .host_h2d_req_opcode  (host_h2d_req_opcode),
    .host_h2d_req_addr    (host_h2d_req_addr),
    .host_h2d_req_uqid    (host_h2d_req_uqid),
    .host_h2d_rsp_valid   (host_h2d_rsp_valid),
    .host_h2d_rsp_ready   (host_h2d_rsp_ready),
    .host_h2d_rsp_opcode  (host_h2d_rsp_opcode),
    .host_h2d_rsp_rspdata (host_h2d_rsp_rspdata),
    .host_h2d_rsp_cqid    (host_h2d_rsp_cqid),
    .host_h2d_data_valid  (host_h2d_data_valid),
    .host_h2d_data_ready  (host_h2d_data_ready),
    .host_h2d_data_cqid   (host_h2d_data_cqid),
    .host_h2d_data_data   (host_h2d_data_data),
    .d2h_req_valid        (d2h_req_valid),
    .d2h_req_ready        (d2h_req_ready),
    .d2h_req_opcode       (d2h_req_opcode),
    .d2h_req_addr         (d2h_req_addr),
    .d2h_req_cqid         (d2h_req_cqid),
    .d2h_rsp_valid        (d2h_rsp_valid),
    .d2h_rsp_ready        (d2h_rsp_ready),
    .d2h_rsp_opcode       (d2h_rsp_opcode),
    .d2h_rsp_uqid         (d2h_rsp_uqid),
    .d2h_data_valid       (d2h_data_valid),
    .d2h_data_ready       (d2h_data_ready),
    .d2h_data_uqid        (d2h_data_uqid),
    .d2h_data_data        (d2h_data_data),
    .h2d_req_valid        (h2d_req_valid),
    .h2d_req_ready        (h2d_req_ready),
    .h2d_req_opcode       (h2d_req_opcode),
    .h2d_req_addr         (h2d_req_addr),
    .h2d_req_uqid         (h2d_req_uqid),
    .h2d_rsp_valid        (h2d_rsp_valid),
    .h2d_rsp_ready        (h2d_rsp_ready),
    .h2d_rsp_opcode       (h2d_rsp_opcode),
    .h2d_rsp_rspdata      (h2d_rsp_rspdata),
    .h2d_rsp_cqid         (h2d_rsp_cqid),
    .h2d_data_valid       (h2d_data_valid),
    .h2d_data_ready       (h2d_data_ready),
    .h2d_data_cqid        (h2d_data_cqid),
    .h2d_data_data        (h2d_data_data)
  );

  // ===========================================================================
  // Tile port
  // ===========================================================================

  wire         req_valid;
  wire [127:0] req_flit;
  wire         req_second_valid;
  wire [127:0] req_second_flit;
  wire         req_pop;
  wire         req_pop_two;
  wire         gnt_can_reserve;
  wire         gnt_reserve;
  wire         gnt_unreserve;
  wire         gnt_push;
  wire [95:0]  gnt_flit;
  wire [39:0]  gnt_line;
  wire [8:0]   gnt_slot;
  wire [39:0]  guard_line;
  wire         guard_hit;
  wire [6:0]   victim_set;
  wire [1:0]   victim_guard;
  wire         gnt_sent;

  tile_port u_tile_port (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .half_clk         (half_clk),
    .half_rst_n       (half_rst_n),
    .half_edge        (half_edge),
    .accept           (accept),
    .tile_req_valid   (tile_req_valid),
    .tile_req_flit    (tile_req_flit),
    .tile_req_credit  (tile_req_credit),
    .tile_gnt_valid   (tile_gnt_valid),
    .tile_gnt_flit    (tile_gnt_flit),
    .tile_gnt_credit  (tile_gnt_credit),
    .req_valid        (req_valid),
    .req_flit         (req_flit),
    .req_second_valid (req_second_valid),
    .req_second_flit  (req_second_flit),
    .req_pop          (req_pop),
    .req_pop_two      (req_pop_two),
    .gnt_can_reserve  (gnt_can_reserve),
    .gnt_reserve      (gnt_reserve),
    .gnt_unreserve    (gnt_unreserve),
    .gnt_push         (gnt_push),
    .gnt_flit         (gnt_flit),
    .gnt_line         (gnt_line),
    .gnt_slot         (gnt_slot),
    .guard_line       (guard_line),
    .guard_hit        (guard_hit),
    .victim_set       (victim_set),
    .victim_guard     (victim_guard),
    .gnt_sent         (gnt_sent)
  );

  // ===========================================================================
  // Register block
  // ===========================================================================

  wire cfg_enable;
  wire clearing;
  wire ev_request;
  wire ev_retry;
  wire ev_snoop;
  wire ev_fetch;
  wire ev_protocol_error;
  wire ev_release_error;

  reg_block #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_reg_block (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .fab_edge          (fab_edge),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .cfg_enable        (cfg_enable),
    .ev_request        (ev_request),
    .ev_retry          (ev_retry),
    .ev_snoop          (ev_snoop),
    .ev_fetch          (ev_fetch),
    .ev_protocol_error (ev_protocol_error),
    .ev_release_error  (ev_release_error),
    .clearing          (clearing),
    .gnt_sent          (gnt_sent)
  );

  // ===========================================================================
  // Line cache
  // ===========================================================================

  wire         tag_read;
  wire [6:0]   tag_read_set;
  wire [63:0]  tag_read_data0;
  wire [63:0]  tag_read_data1;
  wire [1:0]   tag_write_ways;
  wire [6:0]   tag_write_set;
  wire [63:0]  tag_write_data;
  wire [3:0]   bank_read;
  wire [7:0]   bank_read_row;
  wire [511:0] bank_read_data;
  wire [3:0]   bank_write;
  wire [7:0]   bank_write_row;
  wire [511:0] bank_write_data;
  wire [6:0]   state_set;
  wire [1:0]   state_dirty;
  wire [1:0]   state_waiter;
  wire [1:0]   state_busy;
  wire         state_lru;
  wire [7:0]   victim_slot;
  wire         victim_dirty;
  wire         busy_write;
  wire [7:0]   busy_slot;
  wire         busy_value;
  wire         lru_write;
  wire [6:0]   lru_set;
  wire         lru_value;
  wire         dirty_write;
  wire [7:0]   dirty_slot;
  wire         dirty_value;
  wire         waiter_write;
  wire [7:0]   waiter_slot;
  wire         waiter_value;

  line_cache u_line_cache (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_enable     (scan_en),
    .tag_read        (tag_read),
    .tag_read_set    (tag_read_set),
    .tag_read_data0  (tag_read_data0),
    .tag_read_data1  (tag_read_data1),
    .tag_write_ways  (tag_write_ways),
    .tag_write_set   (tag_write_set),
    .tag_write_data  (tag_write_data),
    .bank_read       (bank_read),
    .bank_read_row   (bank_read_row),
    .bank_read_data  (bank_read_data),
    .bank_write      (bank_write),
    .bank_write_row  (bank_write_row),
    .bank_write_data (bank_write_data),
    .state_set       (state_set),
    .state_dirty     (state_dirty),
    .state_waiter    (state_waiter),
    .state_busy      (state_busy),
    .state_lru       (state_lru),
    .victim_slot     (victim_slot),
    .victim_dirty    (victim_dirty),
    .busy_write      (busy_write),
    .busy_slot       (busy_slot),
    .busy_value      (busy_value),
    .lru_write       (lru_write),
    .lru_set         (lru_set),
    .lru_value       (lru_value),
    .dirty_write     (dirty_write),
    .dirty_slot      (dirty_slot),
    .dirty_value     (dirty_value),
    .waiter_write    (waiter_write),
    .waiter_slot     (waiter_slot),
    .waiter_value    (waiter_value)
  );

  // ===========================================================================
  // Atomic unit
  // ===========================================================================

  wire         exec_buffer;
  wire         buffer_read_next;
  wire [7:0]   exec_next_slot;
  wire [2:0]   exec_next_word;
  wire [15:0]  exec_next_count;
  wire [7:0]   exec_slot;
  wire [3:0]   exec_opcode;
  wire [5:0]   exec_tile;
  wire [2:0]   exec_word;
  wire [63:0]  exec_operand;
  wire [63:0]  exec_swap;
  wire [511:0] exec_line_forwarded;
  wire [127:0] buffer_read_row;
  wire [127:0] exec_new_row;
  wire [63:0]  exec_result;
  wire         exec_word_zero;
  wire         exec_holder;
  wire         exec_barrier_last;
  wire         exec_commit;
  wire         handoff;
  wire [5:0]   handoff_tile;
  wire         row_write;
  wire [1:0]   row_write_bank;
  wire [7:0]   row_write_slot;
  wire [127:0] row_write_data;

  atomic_unit u_atomic (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .line_data        (bank_read_data),
    .buffer_row       (buffer_read_row),
    .use_buffer       (exec_buffer),
    .slot             (exec_slot),
    .next_slot        (exec_next_slot),
    .next_word        (exec_next_word),
    .next_buffer      (buffer_read_next),
    .next_count       (exec_next_count),
    .opcode           (exec_opcode),
    .tile             (exec_tile),
    .word             (exec_word),
    .operand          (exec_operand),
    .swap             (exec_swap),
    .line_forwarded   (exec_line_forwarded),
    .new_row          (exec_new_row),
    .result           (exec_result),
    .word_zero        (exec_word_zero),
    .holder           (exec_holder),
    .barrier_last     (exec_barrier_last),
    .commit           (exec_commit),
    .handoff          (handoff),
    .handoff_tile     (handoff_tile),
    .row_write        (row_write),
    .row_write_bank   (row_write_bank),
    .row_write_slot   (row_write_slot),
    .row_write_data   (row_write_data)
  );

  // ===========================================================================
  // Waiter manager
  // ===========================================================================

  wire         queue_clear;
  wire [7:0]   queue_clear_slot;
  wire         queue_lookup;
  wire [7:0]   queue_lookup_slot;
  wire [9:0]   queue_count;
  wire         pool_full;
  wire [3:0]   pool_room;
  wire         pool_read_head;
  wire         pool_read_tail;
  wire         queue_enqueue;
  wire         queue_dequeue;
  wire [15:0]  enqueue_waiter;
  wire [15:0]  head_waiter;

  waiter_manager u_waiter (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_enable       (scan_en),
    .queue_clear       (queue_clear),
    .queue_clear_slot  (queue_clear_slot),
    .queue_lookup      (queue_lookup),
    .queue_lookup_slot (queue_lookup_slot),
    .queue_count       (queue_count),
    .pool_full         (pool_full),
    .pool_room         (pool_room),
    .pool_read_head    (pool_read_head),
    .pool_read_tail    (pool_read_tail),
    .enqueue           (queue_enqueue),
    .dequeue           (queue_dequeue),
    .enqueue_waiter    (enqueue_waiter),
    .head_waiter       (head_waiter)
  );

  // ===========================================================================
  // Release controller
  // ===========================================================================

  wire         decide;
  wire [3:0]   decide_opcode;
  wire         decide_noway;
  wire         decide_commit;
  wire         decide_enqueue;
  wire         decide_dequeue;
  wire         decide_grant;
  wire         decide_retry;
  wire         decide_release_error;
  wire [39:0]  complete_line;
  wire [31:0]  complete_generation;
  wire         walk_valid;
  wire [39:0]  walk_line;
  wire [31:0]  walk_generation;
  wire         walk_step;
  wire         walk_end;
  wire [2:0]   walk_room;

  release_ctrl u_release (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .decide                (decide),
    .opcode                (decide_opcode),
    .noway                 (decide_noway),
    .word_zero             (exec_word_zero),
    .holder                (exec_holder),
    .barrier_last          (exec_barrier_last),
    .queue_count           (queue_count),
    .pool_full             (pool_full),
    .commit                (decide_commit),
    .enqueue               (decide_enqueue),
    .dequeue               (decide_dequeue),
    .grant                 (decide_grant),
    .retry                 (decide_retry),
    .release_error         (decide_release_error),
    .complete_line         (complete_line),
    .complete_generation   (complete_generation),
    .walk_valid            (walk_valid),
    .walk_line             (walk_line),
    .walk_generation       (walk_generation),
    .walk_step             (walk_step),
    .walk_end              (walk_end),
    .walk_room             (walk_room)
  );

  // ===========================================================================
  // Host-request tracker
  // ===========================================================================

  wire [39:0]  snoop_line;
  wire         snoop_after_go;
  wire [39:0]  match_line;
  wire         match_fetch;
  wire         match_victim;
  wire [4:0]   match_victim_entry;
  wire         alloc_ready;
  wire [4:0]   alloc_entry;
  wire         alloc_take;
  wire         alloc_write;
  wire [4:0]   alloc_write_entry;
  wire [39:0]  alloc_line;
  wire [7:0]   alloc_slot;
  wire         alloc_noway;
  wire         alloc_victim;
  wire [39:0]  alloc_victim_line;
  wire         alloc_parked;
  wire [3:0]   alloc_opcode;
  wire [5:0]   alloc_tile;
  wire [5:0]   alloc_tag;
  wire [2:0]   alloc_word;
  wire [63:0]  alloc_operand;
  wire [63:0]  alloc_swap;
  wire         replay_valid;
  wire [4:0]   replay_entry;
  wire [39:0]  replay_line;
  wire [7:0]   replay_slot;
  wire         replay_noway;
  wire         replay_dirty;
  wire         replay_parked;
  wire [3:0]   replay_opcode;
  wire [5:0]   replay_tile;
  wire [5:0]   replay_tag;
  wire [2:0]   replay_word;
  wire [63:0]  replay_operand;
  wire [63:0]  replay_swap;
  wire         replay_issue;
  wire [4:0]   buffer_read_next_entry;
  wire [1:0]   buffer_read_bank;
  wire         buffer_write;
  wire         buffer_write_commit;
  wire [4:0]   buffer_write_entry;
  wire [1:0]   buffer_write_bank;
  wire [127:0] buffer_write_row;
  wire         fill_valid;
  wire [7:0]   fill_slot;
  wire [39:0]  fill_line;
  wire         fill_issue;
  wire         fill_done;
  wire         d2h_data_free;
  wire         d2h_reserve;
  wire         d2h_release;
  wire         d2h_load_line;
  wire         d2h_load_entry;
  wire [4:0]   d2h_load_next_index;
  wire [11:0]  d2h_load_uqid;
  wire         pull_waiting;
  wire [39:0]  pull_line;
  wire         pull_guarded;
  wire         snoop_pending;
  wire         response_pending;

  // A response still in the host port counts until it leaves at the pins.
  assign response_pending = snoop_pending | host_d2h_rsp_valid;

  tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .test_enable        (scan_en),
    .snoop_line         (snoop_line),
    .snoop_after_go     (snoop_after_go),
    .match_line         (match_line),
    .match_fetch        (match_fetch),
    .match_victim       (match_victim),
    .match_victim_entry (match_victim_entry),
    .alloc_ready        (alloc_ready),
    .alloc_entry        (alloc_entry),
    .alloc_take         (alloc_take),
    .alloc_write        (alloc_write),
    .alloc_write_entry  (alloc_write_entry),
    .alloc_line         (alloc_line),
    .alloc_slot         (alloc_slot),
    .alloc_noway        (alloc_noway),
    .alloc_victim       (alloc_victim),
    .alloc_victim_line  (alloc_victim_line),
    .alloc_victim_data  (exec_line_forwarded),
    .alloc_parked       (alloc_parked),
    .alloc_opcode       (alloc_opcode),
    .alloc_tile         (alloc_tile),
    .alloc_tag          (alloc_tag),
    .alloc_word         (alloc_word),
    .alloc_operand      (alloc_operand),
    .alloc_swap         (alloc_swap),
    .replay_valid       (replay_valid),
    .replay_entry       (replay_entry),
    .replay_line        (replay_line),
    .replay_slot        (replay_slot),
    .replay_noway       (replay_noway),
    .replay_dirty       (replay_dirty),
    .replay_parked      (replay_parked),
    .replay_opcode      (replay_opcode),
    .replay_tile        (replay_tile),
    .replay_tag         (replay_tag),
    .replay_word        (replay_word),
    .replay_operand     (replay_operand),
    .replay_swap        (replay_swap),
    .replay_issue       (replay_issue),
    .buffer_read_next   (buffer_read_next),
    .buffer_read_next_entry (buffer_read_next_entry),
    .buffer_read_bank   (buffer_read_bank),
    .buffer_read_row    (buffer_read_row),
    .buffer_write       (buffer_write),
    .buffer_write_commit (buffer_write_commit),
    .buffer_write_entry (buffer_write_entry),
    .buffer_write_bank  (buffer_write_bank),
    .buffer_write_row   (buffer_write_row),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_line          (fill_line),
    .fill_issue         (fill_issue),
    .fill_done          (fill_done),
    .response_pending   (response_pending),
    .data_pending       (host_d2h_data_valid),
    .d2h_data_free      (d2h_data_free),
    .d2h_reserve        (d2h_reserve),
    .d2h_release        (d2h_release),
    .d2h_load_line      (d2h_load_line),
    .d2h_load_entry     (d2h_load_entry),
    .d2h_load_next_index (d2h_load_next_index),
    .d2h_load_uqid      (d2h_load_uqid),
    .d2h_load_data      (exec_line_forwarded),
    .pull_waiting       (pull_waiting),
    .pull_line          (pull_line),
    .pull_guarded       (pull_guarded),
    .d2h_req_valid      (d2h_req_valid),
    .d2h_req_ready      (d2h_req_ready),
    .d2h_req_opcode     (d2h_req_opcode),
    .d2h_req_addr       (d2h_req_addr),
    .d2h_req_cqid       (d2h_req_cqid),
    .d2h_data_valid     (d2h_data_valid),
    .d2h_data_ready     (d2h_data_ready),
    .d2h_data_uqid      (d2h_data_uqid),
    .d2h_data_data      (d2h_data_data),
    .h2d_rsp_valid      (h2d_rsp_valid),
    .h2d_rsp_ready      (h2d_rsp_ready),
    .h2d_rsp_opcode     (h2d_rsp_opcode),
    .h2d_rsp_rspdata    (h2d_rsp_rspdata),
    .h2d_rsp_cqid       (h2d_rsp_cqid),
    .h2d_data_valid     (h2d_data_valid),
    .h2d_data_ready     (h2d_data_ready),
    .h2d_data_cqid      (h2d_data_cqid),
    .h2d_data_data      (h2d_data_data),
    .ev_fetch           (ev_fetch),
    .ev_protocol_error  (ev_protocol_error)
  );

  // ===========================================================================
  // Issue pipeline
  // ===========================================================================

  agent_pipeline u_pipeline (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .cfg_enable           (cfg_enable),
    .accept               (accept),
    .clearing             (clearing),
    .req_valid            (req_valid),
    .req_flit             (req_flit),
    .req_second_valid     (req_second_valid),
    .req_second_flit      (req_second_flit),
    .req_pop              (req_pop),
    .req_pop_two          (req_pop_two),
    .gnt_can_reserve      (gnt_can_reserve),
    .gnt_reserve          (gnt_reserve),
    .gnt_unreserve        (gnt_unreserve),
    .gnt_push             (gnt_push),
    .gnt_flit             (gnt_flit),
    .gnt_line             (gnt_line),
    .gnt_slot             (gnt_slot),
    .guard_line           (guard_line),
    .guard_hit            (guard_hit),
    .victim_set           (victim_set),
    .victim_guard         (victim_guard),
    .h2d_req_valid        (h2d_req_valid),
    .h2d_req_ready        (h2d_req_ready),
    .h2d_req_addr         (h2d_req_addr),
    .h2d_req_uqid         (h2d_req_uqid),
    .d2h_rsp_valid        (d2h_rsp_valid),
    .d2h_rsp_ready        (d2h_rsp_ready),
    .d2h_rsp_opcode       (d2h_rsp_opcode),
    .d2h_rsp_uqid         (d2h_rsp_uqid),
    .snoop_pending        (snoop_pending),
    .h2d_data_data        (h2d_data_data),
    .tag_read             (tag_read),
    .tag_read_set         (tag_read_set),
    .tag_read_data0       (tag_read_data0),
    .tag_read_data1       (tag_read_data1),
    .tag_write_ways       (tag_write_ways),
    .tag_write_set        (tag_write_set),
    .tag_write_data       (tag_write_data),
    .bank_read            (bank_read),
    .bank_read_row        (bank_read_row),
    .bank_write           (bank_write),
    .bank_write_row       (bank_write_row),
    .bank_write_data      (bank_write_data),
    .state_set            (state_set),
    .state_dirty          (state_dirty),
    .state_waiter         (state_waiter),
    .state_busy           (state_busy),
    .state_lru            (state_lru),
    .victim_slot          (victim_slot),
    .victim_dirty         (victim_dirty),
    .busy_write           (busy_write),
    .busy_slot            (busy_slot),
    .busy_value           (busy_value),
    .lru_write            (lru_write),
    .lru_set              (lru_set),
    .lru_value            (lru_value),
    .dirty_write          (dirty_write),
    .dirty_slot           (dirty_slot),
    .dirty_value          (dirty_value),
    .waiter_write         (waiter_write),
    .waiter_slot          (waiter_slot),
    .waiter_value         (waiter_value),
    .exec_buffer          (exec_buffer),
    .exec_slot            (exec_slot),
    .exec_next_slot       (exec_next_slot),
    .exec_next_word       (exec_next_word),
    .exec_next_count      (exec_next_count),
    .exec_opcode          (exec_opcode),
    .exec_tile            (exec_tile),
    .exec_word            (exec_word),
    .exec_operand         (exec_operand),
    .exec_swap            (exec_swap),
    .exec_new_row         (exec_new_row),
    .exec_result          (exec_result),
    .exec_commit          (exec_commit),
    .handoff              (handoff),
    .handoff_tile         (handoff_tile),
    .row_write            (row_write),
    .row_write_bank       (row_write_bank),
    .row_write_slot       (row_write_slot),
    .row_write_data       (row_write_data),
    .queue_clear          (queue_clear),
    .queue_clear_slot     (queue_clear_slot),
    .queue_lookup         (queue_lookup),
    .queue_lookup_slot    (queue_lookup_slot),
    .queue_count          (queue_count),
    .pool_room            (pool_room),
    .pool_read_head       (pool_read_head),
    .pool_read_tail       (pool_read_tail),
    .queue_enqueue        (queue_enqueue),
    .queue_dequeue        (queue_dequeue),
    .enqueue_waiter       (enqueue_waiter),
    .head_waiter          (head_waiter),
    .decide               (decide),
    .decide_opcode        (decide_opcode),
    .decide_noway         (decide_noway),
    .decide_commit        (decide_commit),
    .decide_enqueue       (decide_enqueue),
    .decide_dequeue       (decide_dequeue),
    .decide_grant         (decide_grant),
    .decide_retry         (decide_retry),
    .decide_release_error (decide_release_error),
    .complete_line        (complete_line),
    .complete_generation  (complete_generation),
    .walk_valid           (walk_valid),
    .walk_line            (walk_line),
    .walk_generation      (walk_generation),
    .walk_step            (walk_step),
    .walk_end             (walk_end),
    .walk_room            (walk_room),
    .snoop_line           (snoop_line),
    .snoop_after_go       (snoop_after_go),
    .match_line           (match_line),
    .match_fetch          (match_fetch),
    .match_victim         (match_victim),
    .match_victim_entry   (match_victim_entry),
    .alloc_ready          (alloc_ready),
    .alloc_entry          (alloc_entry),
    .alloc_take           (alloc_take),
    .alloc_write          (alloc_write),
    .alloc_write_entry    (alloc_write_entry),
    .alloc_line           (alloc_line),
    .alloc_slot           (alloc_slot),
    .alloc_noway          (alloc_noway),
    .alloc_victim         (alloc_victim),
    .alloc_victim_line    (alloc_victim_line),
    .alloc_parked         (alloc_parked),
    .alloc_opcode         (alloc_opcode),
    .alloc_tile           (alloc_tile),
    .alloc_tag            (alloc_tag),
    .alloc_word           (alloc_word),
    .alloc_operand        (alloc_operand),
    .alloc_swap           (alloc_swap),
    .replay_valid         (replay_valid),
    .replay_entry         (replay_entry),
    .replay_line          (replay_line),
    .replay_slot          (replay_slot),
    .replay_noway         (replay_noway),
    .replay_dirty         (replay_dirty),
    .replay_parked        (replay_parked),
    .replay_opcode        (replay_opcode),
    .replay_tile          (replay_tile),
    .replay_tag           (replay_tag),
    .replay_word          (replay_word),
    .replay_operand       (replay_operand),
    .replay_swap          (replay_swap),
    .replay_issue         (replay_issue),
    .buffer_read_next     (buffer_read_next),
    .buffer_read_next_entry (buffer_read_next_entry),
    .buffer_read_bank     (buffer_read_bank),
    .buffer_write         (buffer_write),
    .buffer_write_commit  (buffer_write_commit),
    .buffer_write_entry   (buffer_write_entry),
    .buffer_write_bank    (buffer_write_bank),
    .buffer_write_row     (buffer_write_row),
    .fill_valid           (fill_valid),
    .fill_slot            (fill_slot),
    .fill_line            (fill_line),
    .fill_issue           (fill_issue),
    .fill_done            (fill_done),
    .d2h_data_free        (d2h_data_free),
    .pull_waiting         (pull_waiting),
    .pull_line            (pull_line),
    .pull_guarded         (pull_guarded),
    .d2h_reserve          (d2h_reserve),
    .d2h_release          (d2h_release),
    .d2h_load_line        (d2h_load_line),
    .d2h_load_entry       (d2h_load_entry),
    .d2h_load_next_index  (d2h_load_next_index),
    .d2h_load_uqid        (d2h_load_uqid),
    .ev_request           (ev_request),
    .ev_retry             (ev_retry),
    .ev_snoop             (ev_snoop),
    .ev_release_error     (ev_release_error)
  );

endmodule
