// -----------------------------------------------------------------------------
// host_port.v: CXL.cache channel buffers at the host pins
// -----------------------------------------------------------------------------

module host_port (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         accept,

  // host pins, D2H
  output wire         host_d2h_req_valid,
  input  wire         host_d2h_req_ready,
  output wire [4:0]   host_d2h_req_opcode,
  output wire [39:0]  host_d2h_req_addr,
  output wire [11:0]  host_d2h_req_cqid,
  output wire         host_d2h_rsp_valid,
  input  wire         host_d2h_rsp_ready,
  output wire [4:0]   host_d2h_rsp_opcode,
  output wire [11:0]  host_d2h_rsp_uqid,
  output wire         host_d2h_data_valid,
  input  wire         host_d2h_data_ready,
  output wire [11:0]  host_d2h_data_uqid,
  output wire [511:0] host_d2h_data_data,

  // host pins, H2D
  input  wire         host_h2d_req_valid,
  output wire         host_h2d_req_ready,
  input  wire [2:0]   host_h2d_req_opcode,
  input  wire [39:0]  host_h2d_req_addr,
  input  wire [11:0]  host_h2d_req_uqid,
  input  wire         host_h2d_rsp_valid,
  output wire         host_h2d_rsp_ready,
  input  wire [3:0]   host_h2d_rsp_opcode,
  input  wire [11:0]  host_h2d_rsp_rspdata,
  input  wire [11:0]  host_h2d_rsp_cqid,
  input  wire         host_h2d_data_valid,
  output wire         host_h2d_data_ready,
  input  wire [11:0]  host_h2d_data_cqid,
  input  wire [511:0] host_h2d_data_data,

  // core side, D2H
  input  wire         d2h_req_valid,
  output wire         d2h_req_ready,
  input  wire [4:0]   d2h_req_opcode,
  input  wire [39:0]  d2h_req_addr,
  input  wire [11:0]  d2h_req_cqid,
  input  wire         d2h_rsp_valid,
  output wire         d2h_rsp_ready,
  input  wire [4:0]   d2h_rsp_opcode,
  input  wire [11:0]  d2h_rsp_uqid,
  input  wire         d2h_data_valid,
  output wire         d2h_data_ready,
  input  wire [11:0]  d2h_data_uqid,
  input  wire [511:0] d2h_data_data,

  // core side, H2D
  output wire         h2d_req_valid,
  input  wire         h2d_req_ready,
  output wire [2:0]   h2d_req_opcode,
  output wire [39:0]  h2d_req_addr,
  output wire [11:0]  h2d_req_uqid,
  output wire         h2d_rsp_valid,
  input  wire         h2d_rsp_ready,
  output wire [3:0]   h2d_rsp_opcode,
  output wire [11:0]  h2d_rsp_rspdata,
  output wire [11:0]  h2d_rsp_cqid,
  output wire         h2d_data_valid,
  input  wire         h2d_data_ready,
  output wire [11:0]  h2d_data_cqid,
  output wire [511:0] h2d_data_data
);

  // D2H request
  skid_buffer #(
    .WIDTH (57)
  ) u_d2h_req (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    (1'b1),
    .in_valid  (d2h_req_valid),
    .in_ready  (d2h_req_ready),
    .in_data   ({d2h_req_opcode, d2h_req_addr, d2h_req_cqid}),
    .out_valid (host_d2h_req_valid),
    .out_ready (host_d2h_req_ready),
    .out_data  ({host_d2h_req_opcode, host_d2h_req_addr, host_d2h_req_cqid})
  );

  // D2H response
  skid_buffer #(
    .WIDTH (17)
  ) u_d2h_rsp (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    (1'b1),
    .in_valid  (d2h_rsp_valid),
    .in_ready  (d2h_rsp_ready),
    .in_data   ({d2h_rsp_opcode, d2h_rsp_uqid}),
    .out_valid (host_d2h_rsp_valid),
    .out_ready (host_d2h_rsp_ready),
    .out_data  ({host_d2h_rsp_opcode, host_d2h_rsp_uqid})
  );

  // D2H data, one entry so that the pin's ready reaches only the flags
  skid_buffer #(
    .WIDTH (524),
    .DEPTH (1),
    .GROUP (128)
  ) u_d2h_data (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    (1'b1),
    .in_valid  (d2h_data_valid),
    .in_ready  (d2h_data_ready),
    .in_data   ({d2h_data_uqid, d2h_data_data}),
    .out_valid (host_d2h_data_valid),
    .out_ready (host_d2h_data_ready),
    .out_data  ({host_d2h_data_uqid, host_d2h_data_data})
  );

  // H2D request, one entry because ready comes late from issue
  skid_buffer #(
    .WIDTH (55),
    .DEPTH (1)
  ) u_h2d_req (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    (accept),
    .in_valid  (host_h2d_req_valid),
    .in_ready  (host_h2d_req_ready),
    .in_data   ({host_h2d_req_opcode, host_h2d_req_addr, host_h2d_req_uqid}),
    .out_valid (h2d_req_valid),
    .out_ready (h2d_req_ready),
    .out_data  ({h2d_req_opcode, h2d_req_addr, h2d_req_uqid})
  );

  // H2D response
  skid_buffer #(
    .WIDTH (28)
  ) u_h2d_rsp (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    (accept),
    .in_valid  (host_h2d_rsp_valid),
    .in_ready  (host_h2d_rsp_ready),
    .in_data   ({host_h2d_rsp_opcode, host_h2d_rsp_rspdata, host_h2d_rsp_cqid}),
    .out_valid (h2d_rsp_valid),
    .out_ready (h2d_rsp_ready),
    .out_data  ({h2d_rsp_opcode, h2d_rsp_rspdata, h2d_rsp_cqid})
  );

  // H2D data, one entry because ready comes late from the tracker
  skid_buffer #(
    .WIDTH (524),
    .DEPTH (1),
    .GROUP (128)
  ) u_h2d_data (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    (accept),
    .in_valid  (host_h2d_data_valid),
    .in_ready  (host_h2d_data_ready),
    .in_data   ({host_h2d_data_cqid, host_h2d_data_data}),
    .out_valid (h2d_data_valid),
    .out_ready (h2d_data_ready),
    .out_data  ({h2d_data_cqid, h2d_data_data})
  );

endmodule
