// Two-entry skid buffer in front of the MAC. The output register drives m_axis, the skid
// register catches the one beat that the merge sends after tready falls, and the stall
// towards the merge is the skid register's own valid, so tready only reaches registers.
module hrw_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // residue select register
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_keep,
  input  logic         beat_last,
  input  logic         beat_first,
  output logic         stall,

  // egress stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  // copy counter and scheduling bound
  output logic         copy_emitted,
  output logic         first_beat_out
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic         skid_first;
  logic         output_first;
  logic         output_new;
  logic         transfer;
  logic         output_load;
  logic         output_fill;
  logic         skid_fill;
  logic         output_clk;
  logic         skid_clk;

  assign stall = skid_valid;
  assign transfer = beat_valid && !skid_valid;
  assign output_load = !m_axis_tvalid || m_axis_tready;
  assign output_fill = output_load && (skid_valid || transfer);
  assign skid_fill = transfer && !output_load;
  assign first_beat_out = output_new && output_first;

  // output register
  hrw_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_fill),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : beat_data;
    m_axis_tkeep <= skid_valid ? skid_keep : beat_keep;
    m_axis_tlast <= skid_valid ? skid_last : beat_last;
    output_first <= skid_valid ? skid_first : beat_first;
  end

  // skid register
  hrw_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_fill),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_last <= beat_last;
    skid_first <= beat_first;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      output_new <= 1'b0;
      copy_emitted <= 1'b0;
    end else begin
      if (output_load) begin
        m_axis_tvalid <= skid_valid || transfer;
      end
      if (skid_fill) begin
        skid_valid <= 1'b1;
      end else if (output_load) begin
        skid_valid <= 1'b0;
      end
      output_new <= output_fill;
      copy_emitted <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
