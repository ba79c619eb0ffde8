module hrw_top
  import hrw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,
  output logic         lite_phase,

  // packet buffer stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [46:0]  s_axis_tuser,

  // egress stream 0
  output logic         m0_axis_tvalid,
  input  logic         m0_axis_tready,
  output logic [255:0] m0_axis_tdata,
  output logic [31:0]  m0_axis_tkeep,
  output logic         m0_axis_tlast,

  // egress stream 1
  output logic         m1_axis_tvalid,
  input  logic         m1_axis_tready,
  output logic [255:0] m1_axis_tdata,
  output logic [31:0]  m1_axis_tkeep,
  output logic         m1_axis_tlast,

  // egress stream 2
  output logic         m2_axis_tvalid,
  input  logic         m2_axis_tready,
  output logic [255:0] m2_axis_tdata,
  output logic [31:0]  m2_axis_tkeep,
  output logic         m2_axis_tlast,

  // egress stream 3
  output logic         m3_axis_tvalid,
  input  logic         m3_axis_tready,
  output logic [255:0] m3_axis_tdata,
  output logic [31:0]  m3_axis_tkeep,
  output logic         m3_axis_tlast,

  // egress stream 4
  output logic         m4_axis_tvalid,
  input  logic         m4_axis_tready,
  output logic [255:0] m4_axis_tdata,
  output logic [31:0]  m4_axis_tkeep,
  output logic         m4_axis_tlast,

  // egress stream 5
  output logic         m5_axis_tvalid,
  input  logic         m5_axis_tready,
  output logic [255:0] m5_axis_tdata,
  output logic [31:0]  m5_axis_tkeep,
  output logic         m5_axis_tlast,

  // egress stream 6
  output logic         m6_axis_tvalid,
  input  logic         m6_axis_tready,
  output logic [255:0] m6_axis_tdata,
  output logic [31:0]  m6_axis_tkeep,
  output logic         m6_axis_tlast,

  // egress stream 7
  output logic         m7_axis_tvalid,
  input  logic         m7_axis_tready,
  output logic [255:0] m7_axis_tdata,
  output logic [31:0]  m7_axis_tkeep,
  output logic         m7_axis_tlast,

  // AXI4-Lite on lite_clk
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out[3:0] = '0;

endmodule
