// -----------------------------------------------------------------------------
// reset_xcheck_unreset_valid.v: stand-in top with an unreset grant valid
// -----------------------------------------------------------------------------

module goldfinch_lba (
  input  wire          clk_core,
  input  wire          scan_clk,
  input  wire          rst_core_n,
  input  wire          rst_half_n,
  input  wire          rst_fab_n,
  input  wire          align,
  input  wire          test_mode,
  input  wire          scan_en,
  input  wire [15:0]   scan_in,
  output wire [15:0]   scan_out,
  output wire          host_d2h_req_valid,
  input  wire          host_d2h_req_ready,
  output wire [4:0]    host_d2h_req_opcode,
  output wire [39:0]   host_d2h_req_addr,
  output wire [11:0]   host_d2h_req_cqid,
  output wire          host_d2h_rsp_valid,
  input  wire          host_d2h_rsp_ready,
  output wire [4:0]    host_d2h_rsp_opcode,
  output wire [11:0]   host_d2h_rsp_uqid,
  output wire          host_d2h_data_valid,
  input  wire          host_d2h_data_ready,
  output wire [11:0]   host_d2h_data_uqid,
  output wire [511:0]  host_d2h_data_data,
  input  wire          host_h2d_req_valid,
  output wire          host_h2d_req_ready,
  input  wire [2:0]    host_h2d_req_opcode,
  input  wire [39:0]   host_h2d_req_addr,
  input  wire [11:0]   host_h2d_req_uqid,
  input  wire          host_h2d_rsp_valid,
  output wire          host_h2d_rsp_ready,
  input  wire [3:0]    host_h2d_rsp_opcode,
  input  wire [11:0]   host_h2d_rsp_rspdata,
  input  wire [11:0]   host_h2d_rsp_cqid,
  input  wire          host_h2d_data_valid,
  output wire          host_h2d_data_ready,
  input  wire [11:0]   host_h2d_data_cqid,
  input  wire [511:0]  host_h2d_data_data,
  input  wire          tile_req_valid,
  input  wire [127:0]  tile_req_flit,
  output wire          tile_req_credit,
  output wire          tile_gnt_valid,
  output wire [95:0]   tile_gnt_flit,
  input  wire          tile_gnt_credit,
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

  // The grant valid flop holds its own value and has no reset, so it stays
  // unknown after reset. Every other output is tied.
  reg grant_valid;

  always @(posedge clk_core) begin
    grant_valid <= grant_valid;
  end

  assign tile_gnt_valid      = grant_valid;
  assign scan_out            = 16'h0;
  assign host_d2h_req_valid  = 1'b0;
  assign host_d2h_req_opcode = 5'h0;
  assign host_d2h_req_addr   = 40'h0;
  assign host_d2h_req_cqid   = 12'h0;
  assign host_d2h_rsp_valid  = 1'b0;
  assign host_d2h_rsp_opcode = 5'h0;
  assign host_d2h_rsp_uqid   = 12'h0;
  assign host_d2h_data_valid = 1'b0;
  assign host_d2h_data_uqid  = 12'h0;
  assign host_d2h_data_data  = 512'h0;
  assign host_h2d_req_ready  = 1'b0;
  assign host_h2d_rsp_ready  = 1'b0;
  assign host_h2d_data_ready = 1'b0;
  assign tile_req_credit     = 1'b0;
  assign tile_gnt_flit       = 96'h0;
  assign ahb_hreadyout       = 1'b1;
  assign ahb_hrdata          = 32'h0;
  assign ahb_hresp           = 1'b0;

endmodule
