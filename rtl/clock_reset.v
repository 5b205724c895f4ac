// -----------------------------------------------------------------------------
// clock_reset.v: clock dividers, clock muxes and reset synchronizers
// -----------------------------------------------------------------------------

module clock_reset (
  input  wire clk_core,
  input  wire scan_clk,
  input  wire rst_core_n,
  input  wire rst_half_n,
  input  wire rst_fab_n,
  input  wire align,
  input  wire test_mode,
  output wire core_clk,
  output wire half_clk,
  output wire fab_clk,
  output wire core_rst_n,
  output wire half_rst_n,
  output wire fab_rst_n,
  output wire half_edge,
  output wire fab_edge
);

  // ---------------------------------------------------------------------------
  // Core clock root
  // ---------------------------------------------------------------------------

  clock_mux u_mux_core (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk         (core_clk),
    .clear_n     (rst_core_n),
    .reset_in_n  (1'b1),
    .reset_out_n (core_rst_n)
  );

  reset_sync u_half_reset (
    .clk         (half_clk),
    .clear_n     (rst_core_n),
    .reset_in_n  (rst_half_n),
    .reset_out_n (half_rst_n)
  );

  reset_sync u_fab_reset (
    .clk         (fab_clk),
    .clear_n     (rst_core_n),
    .reset_in_n  (rst_fab_n),
    .reset_out_n (fab_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Phase reference
  // ---------------------------------------------------------------------------

  reg        u_align_capture;
  reg        core_released;
  reg  [1:0] reference;
  wire       load;
  wire [1:0] reference_next;

  // align capture, on the core tree
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      u_align_capture <= 1'b0;
    end else begin
      u_align_capture <= align;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_released <= 1'b0;
    end else begin
      core_released <= 1'b1;
    end
  end

  // The first cycle out of reset loads the phase as an align pulse would.
  assign load           = u_align_capture | ~core_released;
  assign reference_next = load ? 2'd1 : reference + 2'd1;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reference <= 2'd1;
    end else begin
      reference <= reference_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Divider phase
  // ---------------------------------------------------------------------------

  reg  [1:0] phase;
  wire [1:0] phase_step;
  wire [1:0] phase_next;
  wire       advance;

  // The phase runs freely through reset, so that the divided domains see their
  // own resets, and otherwise holds until it meets the reference.
  assign phase_step = phase + 2'd1;
  assign advance    = !core_rst_n || (phase_step == reference_next);
  assign phase_next = advance ? phase_step : phase;

  // Stepped through a case so that an unknown power-up phase settles on the
  // first edge of reset in four-state simulation.
  always @(posedge core_clk) begin
    if (advance) begin
      case (phase)
        2'd0:    phase <= 2'd1;
        2'd1:    phase <= 2'd2;
        2'd2:    phase <= 2'd3;
        default: phase <= 2'd0;
      endcase
    end
  end

  assign half_edge = phase[0] & ~phase_next[0];
  assign fab_edge  = phase[1] & ~phase_next[1];

  // ---------------------------------------------------------------------------
  // Divider registers
  // ---------------------------------------------------------------------------

  reg half_divider;
  reg fab_divider;

  // These two sit at the clock root, ahead of the core tree. They copy the
  // tree-side phase and drive nothing but the clock muxes, which keeps every
  // data path that reads the phase off the root and out of hold repair.
  always @(posedge core_clk) begin
    half_divider <= ~phase_next[0];
    fab_divider  <= ~phase_next[1];
  end

  clock_mux u_mux_half (
    .clk0    (half_divider),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (half_clk)
  );

  clock_mux u_mux_fab (
    .clk0    (fab_divider),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (fab_clk)
  );

endmodule
