// -----------------------------------------------------------------------------
// reg_block.v: AHB-Lite slave and configuration registers
// -----------------------------------------------------------------------------

module reg_block #(
  parameter TRACKER_ENTRIES = 16
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        fab_clk,
  input  wire        fab_rst_n,
  input  wire        fab_edge,

  // AHB-Lite slave
  input  wire        ahb_hsel,
  input  wire [31:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hresp,

  // core
  output wire        cfg_enable,
  input  wire        ev_request,
  input  wire        ev_retry,
  input  wire        ev_snoop,
  input  wire        ev_fetch,
  input  wire        ev_protocol_error,
  input  wire        ev_release_error,
  input  wire        clearing,
  input  wire        gnt_sent
);

  localparam [3:0] INDEX_ID       = 4'd0;
  localparam [3:0] INDEX_CTRL     = 4'd1;
  localparam [3:0] INDEX_STATUS   = 4'd2;
  localparam [3:0] INDEX_SCRATCH  = 4'd3;
  localparam [3:0] INDEX_REQUESTS = 4'd4;
  localparam [3:0] INDEX_GRANTS   = 4'd5;
  localparam [3:0] INDEX_RETRIES  = 4'd6;
  localparam [3:0] INDEX_SNOOPS   = 4'd7;
  localparam [3:0] INDEX_FETCHES  = 4'd8;
  localparam [3:0] INDEX_TRACKER  = 4'd9;

  localparam [31:0] BLOCK_ID = 32'h474C4241;

  // ---------------------------------------------------------------------------
  // Transfer decode (clk_fab)
  // ---------------------------------------------------------------------------

  wire       address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  wire       word_access   = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  wire [3:0] address_index = ahb_haddr[5:2];
  wire       address_hit   = word_access & (ahb_haddr[11:6] == 6'd0) & (address_index <= INDEX_TRACKER);

  reg        read_wait;
  reg  [3:0] read_index;
  reg        read_hit;
  reg        write_phase;
  reg  [3:0] write_index;
  reg        write_hit;
  reg        write_valid;
  reg  [3:0] write_target;
  reg [31:0] write_data;
  reg [31:0] read_data;
  reg [31:0] snapshot;

  // Address phase. A read waits one cycle for its data, and a write has no
  // wait state.
  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      read_wait   <= 1'b0;
      read_index  <= 4'd0;
      read_hit    <= 1'b0;
      write_phase <= 1'b0;
      write_index <= 4'd0;
      write_hit   <= 1'b0;
    end else begin
      read_wait   <= address_phase & ~ahb_hwrite;
      write_phase <= address_phase & ahb_hwrite;
      if (address_phase) begin
        read_index  <= address_index;
        read_hit    <= address_hit;
        write_index <= address_index;
        write_hit   <= address_hit;
      end
    end
  end

  // Write data, handed to clk_core at the end of the data phase
  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      write_valid  <= 1'b0;
      write_target <= 4'd0;
      write_data   <= 32'd0;
    end else begin
      write_valid <= write_phase & write_hit;
      if (write_phase) begin
        write_target <= write_index;
        write_data   <= ahb_hwdata;
      end
    end
  end

  // Read data
  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      read_data <= 32'd0;
    end else if (read_wait) begin
      read_data <= snapshot;
    end
  end

  // ahb_hreadyout stays high in reset, as AHB-Lite requires. A transfer
  // started then is ignored, because the address phase registers are held.
  assign ahb_hreadyout = ~fab_rst_n | ~read_wait;
  assign ahb_hrdata    = read_data;
  assign ahb_hresp     = 1'b0;

  // ---------------------------------------------------------------------------
  // Registers (clk_core)
  // ---------------------------------------------------------------------------

  reg        fab_rose;
  reg        enable;
  reg        protocol_error;
  reg        release_error;
  reg [31:0] scratch;
  reg [31:0] requests;
  reg [31:0] grants;
  reg [31:0] retries;
  reg [31:0] snoops;
  reg [31:0] fetches;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      fab_rose <= 1'b0;
    end else begin
      fab_rose <= fab_edge;
    end
  end

  // A write is applied once, on the core edge after the clk_fab edge that
  // ended its data phase.
  wire apply         = fab_rose & write_valid;
  wire write_ctrl    = apply & (write_target == INDEX_CTRL);
  wire write_status  = apply & (write_target == INDEX_STATUS);
  wire write_scratch = apply & (write_target == INDEX_SCRATCH);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable  <= 1'b1;
      scratch <= 32'd0;
    end else begin
      if (write_ctrl) begin
        enable <= write_data[0];
      end
      if (write_scratch) begin
        scratch <= write_data;
      end
    end
  end

  // Status bits are set by their events and cleared by writing 1. An event in
  // the cycle of the clearing write wins.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      protocol_error <= 1'b0;
      release_error  <= 1'b0;
    end else begin
      if (ev_protocol_error) begin
        protocol_error <= 1'b1;
      end else if (write_status && write_data[1]) begin
        protocol_error <= 1'b0;
      end
      if (ev_release_error) begin
        release_error <= 1'b1;
      end else if (write_status && write_data[2]) begin
        release_error <= 1'b0;
      end
    end
  end

  // Event counters. Each event is registered first and counted on the next
  // core edge, so the increment starts from flops.
  reg request_seen;
  reg grant_seen;
  reg retry_seen;
  reg snoop_seen;
  reg fetch_seen;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      grant_seen   <= 1'b0;
      retry_seen   <= 1'b0;
      snoop_seen   <= 1'b0;
      fetch_seen   <= 1'b0;
    end else begin
      request_seen <= ev_request;
      grant_seen   <= gnt_sent;
      retry_seen   <= ev_retry;
      snoop_seen   <= ev_snoop;
      fetch_seen   <= ev_fetch;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      requests <= 32'd0;
      grants   <= 32'd0;
      retries  <= 32'd0;
      snoops   <= 32'd0;
      fetches  <= 32'd0;
    end else begin
      if (request_seen) begin
        requests <= requests + 32'd1;
      end
      if (grant_seen) begin
        grants <= grants + 32'd1;
      end
      if (retry_seen) begin
        retries <= retries + 32'd1;
      end
      if (snoop_seen) begin
        snoops <= snoops + 32'd1;
      end
      if (fetch_seen) begin
        fetches <= fetches + 32'd1;
      end
    end
  end

  assign cfg_enable = enable;

  // ---------------------------------------------------------------------------
  // Read snapshot (clk_core)
  // ---------------------------------------------------------------------------

  reg [31:0] selected;

  always @(*) begin
    case (read_index)
      INDEX_ID:       selected = BLOCK_ID;
      INDEX_CTRL:     selected = {31'd0, enable};
      INDEX_STATUS:   selected = {29'd0, release_error, protocol_error, clearing};
      INDEX_SCRATCH:  selected = scratch;
      INDEX_REQUESTS: selected = requests;
      INDEX_GRANTS:   selected = grants;
      INDEX_RETRIES:  selected = retries;
      INDEX_SNOOPS:   selected = snoops;
      INDEX_FETCHES:  selected = fetches;
      INDEX_TRACKER:  selected = TRACKER_ENTRIES;
      default:        selected = 32'd0;
    endcase
  end

  // clk_fab samples the snapshot, so it changes only on core edges where
  // clk_fab does not rise. The last update before the clk_fab edge includes
  // a write that ended one clk_fab cycle earlier.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot <= 32'd0;
    end else if (read_wait && !fab_edge) begin
      snapshot <= read_hit ? selected : 32'd0;
    end
  end

endmodule
