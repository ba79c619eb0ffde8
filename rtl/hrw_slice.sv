module hrw_slice
  import hrw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // spine in
  input  logic         spine_valid,
  input  logic         spine_cmd,
  input  logic [255:0] spine_data,
  input  logic         spine_desc_valid,
  input  logic         spine_take,
  input  logic [55:0]  spine_desc,

  // return to top
  output logic         credit_word,
  output logic         credit_context,
  output logic         stream_ready,
  output logic         cfg_reply_valid,
  output logic [7:0]   cfg_reply,

  // egress
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
