// -----------------------------------------------------------------------------
// tile_port.v: credited tile request and grant port
// -----------------------------------------------------------------------------

module tile_port (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         half_clk,
  input  wire         half_rst_n,
  input  wire         half_edge,
  input  wire         accept,

  // tile pins
  input  wire         tile_req_valid,
  input  wire [127:0] tile_req_flit,
  output wire         tile_req_credit,
  output wire         tile_gnt_valid,
  output wire [95:0]  tile_gnt_flit,
  input  wire         tile_gnt_credit,

  // requests to the pipeline
  output wire         req_valid,
  output wire [127:0] req_flit,
  output wire         req_second_valid,
  output wire [127:0] req_second_flit,
  input  wire         req_pop,
  input  wire         req_pop_two,

  // grants from the pipeline
  output wire         gnt_can_reserve,
  input  wire         gnt_reserve,
  input  wire         gnt_unreserve,
  input  wire         gnt_push,
  input  wire [95:0]  gnt_flit,
  input  wire [39:0]  gnt_line,
  input  wire [8:0]   gnt_slot,
  input  wire [39:0]  guard_line,
  output wire         guard_hit,
  input  wire [6:0]   victim_set,
  output wire [1:0]   victim_guard,
  output wire         gnt_sent
);

  // Every clk_core register that a clk_half register reads (free_slots,
  // offer_valid and the queue head) changes only on core edges where clk_half
  // does not rise, so each such path has one core period.

  // ---------------------------------------------------------------------------
  // Phase
  // ---------------------------------------------------------------------------

  reg half_rose;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      half_rose <= 1'b0;
    end else begin
      half_rose <= half_edge;
    end
  end

  // ---------------------------------------------------------------------------
  // Request capture (clk_half)
  // ---------------------------------------------------------------------------

  reg         capture_valid;
  reg [127:0] capture_flit;

  always @(posedge half_clk) begin
    if (!half_rst_n) begin
      capture_valid <= 1'b0;
      capture_flit  <= 128'd0;
    end else begin
      capture_valid <= tile_req_valid;
      if (tile_req_valid) begin
        capture_flit <= tile_req_flit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request queue (clk_core)
  // ---------------------------------------------------------------------------

  wire       request_push = half_rose & capture_valid;
  wire [3:0] request_free_next;
  reg  [3:0] free_slots;

  request_queue u_request_queue (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .push         (request_push),
    .push_flit    (capture_flit),
    .pop          (req_pop),
    .pop_two      (req_pop_two),
    .head_valid   (req_valid),
    .head_flit    (req_flit),
    .second_valid (req_second_valid),
    .second_flit  (req_second_flit),
    .free_next    (request_free_next)
  );

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_slots <= 4'd0;
    end else if (!half_edge) begin
      free_slots <= accept ? request_free_next : 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Request credits (clk_half)
  // ---------------------------------------------------------------------------

  // credits_out counts the credits that the stop holds. A flit captured on
  // this edge was pushed before the next one, so the queue count and
  // credits_out together cover every slot.
  reg  [3:0] credits_out;
  reg        credit_return;
  wire       credit_next = (credits_out < free_slots);

  always @(posedge half_clk) begin
    if (!half_rst_n) begin
      credits_out   <= 4'd0;
      credit_return <= 1'b0;
    end else begin
      credits_out   <= credits_out + {3'd0, credit_next} - {3'd0, tile_req_valid};
      credit_return <= credit_next;
    end
  end

  assign tile_req_credit = credit_return;

  // ---------------------------------------------------------------------------
  // Grant queue (clk_core)
  // ---------------------------------------------------------------------------

  reg         grant_valid;
  reg  [95:0] grant_flit;
  reg         offer_valid;
  reg  [39:0] sent_line;
  reg  [8:0]  sent_slot;
  wire        grant_pop = half_rose & grant_valid;
  wire        grant_filled_next;
  wire [95:0] head_flit;
  wire [39:0] head_line;
  wire [8:0]  head_slot;
  wire        queue_hit;
  wire [1:0]  queue_victim_hit;

  grant_queue u_grant_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .reserve     (gnt_reserve),
    .unreserve   (gnt_unreserve),
    .push        (gnt_push),
    .push_flit   (gnt_flit),
    .push_line   (gnt_line),
    .push_slot   (gnt_slot),
    .pop         (grant_pop),
    .can_reserve (gnt_can_reserve),
    .filled_next (grant_filled_next),
    .head_flit   (head_flit),
    .head_line   (head_line),
    .head_slot   (head_slot),
    .guard_line  (guard_line),
    .guard_hit   (queue_hit),
    .victim_set  (victim_set),
    .victim_hit  (queue_victim_hit)
  );

  // The head is offered to clk_half only from core edges where clk_half does
  // not rise, and it is popped on the core edge after the clk_half edge that
  // took it.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      offer_valid <= 1'b0;
    end else if (!half_edge) begin
      offer_valid <= grant_filled_next;
    end
  end

  // A popped grant stays guarded until the stop has sampled it. The line and
  // slot are compared only while grant_valid is set, so they need no reset.
  always @(posedge core_clk) begin
    if (grant_pop) begin
      sent_line <= head_line;
      sent_slot <= head_slot;
    end
  end

  wire sent_in_set = grant_valid & sent_slot[8] & (sent_slot[6:0] == victim_set);

  assign guard_hit    = queue_hit | (grant_valid & (sent_line == guard_line));
  assign victim_guard = queue_victim_hit | {sent_in_set & sent_slot[7], sent_in_set & !sent_slot[7]};
  assign gnt_sent     = grant_pop;

  // ---------------------------------------------------------------------------
  // Grant credits and flit register (clk_half)
  // ---------------------------------------------------------------------------

  reg  [7:0] grant_credits;
  reg        credit_arrived;
  wire       credit_held = (grant_credits != 8'd0) | credit_arrived;
  wire       grant_take  = offer_valid & credit_held;

  always @(posedge half_clk) begin
    if (!half_rst_n) begin
      credit_arrived <= 1'b0;
      grant_credits  <= 8'd0;
    end else begin
      credit_arrived <= tile_gnt_credit;
      grant_credits  <= grant_credits + {7'd0, credit_arrived} - {7'd0, grant_take};
    end
  end

  always @(posedge half_clk) begin
    if (!half_rst_n) begin
      grant_valid <= 1'b0;
      grant_flit  <= 96'd0;
    end else begin
      grant_valid <= grant_take;
      if (grant_take) begin
        grant_flit <= head_flit;
      end
    end
  end

  assign tile_gnt_valid = grant_valid;
  assign tile_gnt_flit  = grant_flit;

endmodule
