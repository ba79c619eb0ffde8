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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   s_axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out
);

  // clocks and resets
  logic lite_clk;
  logic core_reset_n;
  logic lite_reset_n;

  hrw_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_reset_n)
  );

  hrw_reset_sync u_lite_reset_sync (
    .clk(lite_clk),
    .async_rst_n(lite_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(lite_reset_n)
  );

  // The divider takes its own copy of lite_rst_n on core_clk, because the
  // copy on lite_clk depends on the clock that the divider makes.
  logic lite_reset_core_n;

  hrw_reset_sync u_lite_reset_core_sync (
    .clk(clk),
    .async_rst_n(lite_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(lite_reset_core_n)
  );

  logic lite_full_rate;

  hrw_clock_div u_clock_div (
    .clk(clk),
    .core_rst_n(core_reset_n),
    .lite_rst_n(lite_reset_core_n),
    .scan_en(scan_en),
    .lite_clk(lite_clk),
    .lite_phase(lite_phase),
    .full_rate(lite_full_rate)
  );

  // the AXI4-Lite slave is held in reset while lite_clk runs at the core rate
  logic lite_slave_reset_n;

  assign lite_slave_reset_n = lite_reset_n && (test_mode || !lite_full_rate);

  // configuration
  logic        request_start;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        core_busy;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  // s_axil_wstrb is ignored: every write writes the whole register
  hrw_axil u_axil (
    .clk(lite_clk),
    .rst_n(lite_slave_reset_n),
    .core_running(core_reset_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .request_start(request_start),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .core_busy(core_busy),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data(response_data)
  );

  logic        control_enable;
  logic [7:0]  bist_hold;
  logic [7:0]  slice_idle;
  logic        command_valid;
  logic [63:0] command_word;
  logic        command_sent;
  logic        event_frame;
  logic        event_dropped;
  logic [1:0]  event_short;
  logic        event_long;
  logic        event_keep_error;
  logic        event_discarded;
  logic [63:0] time_of_day;
  logic [31:0] captured_high;
  logic        tod_set_valid;
  logic [63:0] tod_set_value;
  logic        tod_adjust_valid;
  logic [31:0] tod_adjust_value;
  logic        tod_capture;

  // spine, index 0 at the ingress and index k+1 after stage k
  logic         spine_reset_n [5];
  logic         spine_valid [5];
  logic         spine_cmd [5];
  logic [255:0] spine_data [5];
  logic         spine_desc_valid [5];
  logic [55:0]  spine_desc [5];
  logic         take_north [4];
  logic         take_south [4];

  // return path, index k west of stage k and index 4 east of the last stage
  logic [7:0]   return_credit_word [5];
  logic [7:0]   return_credit_context [5];
  logic [7:0]   return_stream_ready [5];
  logic         return_reply_valid [5];
  logic [7:0]   return_reply [5];

  assign return_credit_word[4] = '0;
  assign return_credit_context[4] = '0;
  assign return_stream_ready[4] = '0;
  assign return_reply_valid[4] = 1'b0;
  assign return_reply[4] = '0;

  hrw_regs u_regs (
    .clk(clk),
    .rst_n(core_reset_n),
    .lite_phase(lite_phase),
    .request_start(request_start),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .core_busy(core_busy),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data(response_data),
    .control_enable(control_enable),
    .bist_hold(bist_hold),
    .slice_idle(slice_idle),
    .command_valid(command_valid),
    .command_word(command_word),
    .command_sent(command_sent),
    .event_frame(event_frame),
    .event_dropped(event_dropped),
    .event_short(event_short),
    .event_long(event_long),
    .event_keep_error(event_keep_error),
    .event_discarded(event_discarded),
    .reply_valid(return_reply_valid[0]),
    .reply(return_reply[0]),
    .time_of_day_low(time_of_day[31:0]),
    .captured_high(captured_high),
    .tod_set_valid(tod_set_valid),
    .tod_set_value(tod_set_value),
    .tod_adjust_valid(tod_adjust_valid),
    .tod_adjust_value(tod_adjust_value),
    .tod_capture(tod_capture)
  );

  hrw_tod u_tod (
    .clk(clk),
    .rst_n(core_reset_n),
    .set_valid(tod_set_valid),
    .set_value(tod_set_value),
    .adjust_valid(tod_adjust_valid),
    .adjust_value(tod_adjust_value),
    .capture(tod_capture),
    .time_of_day(time_of_day),
    .captured_high(captured_high)
  );

  // ingress
  hrw_ingress u_ingress (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .enable(control_enable),
    .bist_hold(bist_hold),
    .time_of_day(time_of_day),
    .command_valid(command_valid),
    .command_word(command_word),
    .command_sent(command_sent),
    .return_credit_word(return_credit_word[0]),
    .return_credit_context(return_credit_context[0]),
    .return_stream_ready(return_stream_ready[0]),
    .slice_idle(slice_idle),
    .event_frame(event_frame),
    .event_dropped(event_dropped),
    .event_short(event_short),
    .event_long(event_long),
    .event_keep_error(event_keep_error),
    .event_discarded(event_discarded),
    .spine_reset_n(spine_reset_n[0]),
    .spine_valid(spine_valid[0]),
    .spine_cmd(spine_cmd[0]),
    .spine_data(spine_data[0]),
    .spine_desc_valid(spine_desc_valid[0]),
    .spine_desc(spine_desc[0])
  );

  // slice returns
  logic       slice_credit_word [8];
  logic       slice_credit_context [8];
  logic       slice_stream_ready [8];
  logic       slice_reply_valid [8];
  logic [7:0] slice_reply [8];

  // spine stages, one per slice column
  hrw_spine_stage #(
    .COLUMN(0)
  ) u_spine_stage_0 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_in_n(spine_reset_n[0]),
    .valid_in(spine_valid[0]),
    .cmd_in(spine_cmd[0]),
    .data_in(spine_data[0]),
    .desc_valid_in(spine_desc_valid[0]),
    .desc_in(spine_desc[0]),
    .reset_out_n(spine_reset_n[1]),
    .valid_out(spine_valid[1]),
    .cmd_out(spine_cmd[1]),
    .data_out(spine_data[1]),
    .desc_valid_out(spine_desc_valid[1]),
    .desc_out(spine_desc[1]),
    .take_north(take_north[0]),
    .take_south(take_south[0]),
    .north_credit_word(slice_credit_word[0]),
    .north_credit_context(slice_credit_context[0]),
    .north_stream_ready(slice_stream_ready[0]),
    .north_reply_valid(slice_reply_valid[0]),
    .north_reply(slice_reply[0]),
    .south_credit_word(slice_credit_word[4]),
    .south_credit_context(slice_credit_context[4]),
    .south_stream_ready(slice_stream_ready[4]),
    .south_reply_valid(slice_reply_valid[4]),
    .south_reply(slice_reply[4]),
    .east_credit_word(return_credit_word[1]),
    .east_credit_context(return_credit_context[1]),
    .east_stream_ready(return_stream_ready[1]),
    .east_reply_valid(return_reply_valid[1]),
    .east_reply(return_reply[1]),
    .west_credit_word(return_credit_word[0]),
    .west_credit_context(return_credit_context[0]),
    .west_stream_ready(return_stream_ready[0]),
    .west_reply_valid(return_reply_valid[0]),
    .west_reply(return_reply[0])
  );

  hrw_spine_stage #(
    .COLUMN(1)
  ) u_spine_stage_1 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_in_n(spine_reset_n[1]),
    .valid_in(spine_valid[1]),
    .cmd_in(spine_cmd[1]),
    .data_in(spine_data[1]),
    .desc_valid_in(spine_desc_valid[1]),
    .desc_in(spine_desc[1]),
    .reset_out_n(spine_reset_n[2]),
    .valid_out(spine_valid[2]),
    .cmd_out(spine_cmd[2]),
    .data_out(spine_data[2]),
    .desc_valid_out(spine_desc_valid[2]),
    .desc_out(spine_desc[2]),
    .take_north(take_north[1]),
    .take_south(take_south[1]),
    .north_credit_word(slice_credit_word[1]),
    .north_credit_context(slice_credit_context[1]),
    .north_stream_ready(slice_stream_ready[1]),
    .north_reply_valid(slice_reply_valid[1]),
    .north_reply(slice_reply[1]),
    .south_credit_word(slice_credit_word[5]),
    .south_credit_context(slice_credit_context[5]),
    .south_stream_ready(slice_stream_ready[5]),
    .south_reply_valid(slice_reply_valid[5]),
    .south_reply(slice_reply[5]),
    .east_credit_word(return_credit_word[2]),
    .east_credit_context(return_credit_context[2]),
    .east_stream_ready(return_stream_ready[2]),
    .east_reply_valid(return_reply_valid[2]),
    .east_reply(return_reply[2]),
    .west_credit_word(return_credit_word[1]),
    .west_credit_context(return_credit_context[1]),
    .west_stream_ready(return_stream_ready[1]),
    .west_reply_valid(return_reply_valid[1]),
    .west_reply(return_reply[1])
  );

  hrw_spine_stage #(
    .COLUMN(2)
  ) u_spine_stage_2 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_in_n(spine_reset_n[2]),
    .valid_in(spine_valid[2]),
    .cmd_in(spine_cmd[2]),
    .data_in(spine_data[2]),
    .desc_valid_in(spine_desc_valid[2]),
    .desc_in(spine_desc[2]),
    .reset_out_n(spine_reset_n[3]),
    .valid_out(spine_valid[3]),
    .cmd_out(spine_cmd[3]),
    .data_out(spine_data[3]),
    .desc_valid_out(spine_desc_valid[3]),
    .desc_out(spine_desc[3]),
    .take_north(take_north[2]),
    .take_south(take_south[2]),
    .north_credit_word(slice_credit_word[2]),
    .north_credit_context(slice_credit_context[2]),
    .north_stream_ready(slice_stream_ready[2]),
    .north_reply_valid(slice_reply_valid[2]),
    .north_reply(slice_reply[2]),
    .south_credit_word(slice_credit_word[6]),
    .south_credit_context(slice_credit_context[6]),
    .south_stream_ready(slice_stream_ready[6]),
    .south_reply_valid(slice_reply_valid[6]),
    .south_reply(slice_reply[6]),
    .east_credit_word(return_credit_word[3]),
    .east_credit_context(return_credit_context[3]),
    .east_stream_ready(return_stream_ready[3]),
    .east_reply_valid(return_reply_valid[3]),
    .east_reply(return_reply[3]),
    .west_credit_word(return_credit_word[2]),
    .west_credit_context(return_credit_context[2]),
    .west_stream_ready(return_stream_ready[2]),
    .west_reply_valid(return_reply_valid[2]),
    .west_reply(return_reply[2])
  );

  hrw_spine_stage #(
    .COLUMN(3)
  ) u_spine_stage_3 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_in_n(spine_reset_n[3]),
    .valid_in(spine_valid[3]),
    .cmd_in(spine_cmd[3]),
    .data_in(spine_data[3]),
    .desc_valid_in(spine_desc_valid[3]),
    .desc_in(spine_desc[3]),
    .reset_out_n(spine_reset_n[4]),
    .valid_out(spine_valid[4]),
    .cmd_out(spine_cmd[4]),
    .data_out(spine_data[4]),
    .desc_valid_out(spine_desc_valid[4]),
    .desc_out(spine_desc[4]),
    .take_north(take_north[3]),
    .take_south(take_south[3]),
    .north_credit_word(slice_credit_word[3]),
    .north_credit_context(slice_credit_context[3]),
    .north_stream_ready(slice_stream_ready[3]),
    .north_reply_valid(slice_reply_valid[3]),
    .north_reply(slice_reply[3]),
    .south_credit_word(slice_credit_word[7]),
    .south_credit_context(slice_credit_context[7]),
    .south_stream_ready(slice_stream_ready[7]),
    .south_reply_valid(slice_reply_valid[7]),
    .south_reply(slice_reply[7]),
    .east_credit_word(return_credit_word[4]),
    .east_credit_context(return_credit_context[4]),
    .east_stream_ready(return_stream_ready[4]),
    .east_reply_valid(return_reply_valid[4]),
    .east_reply(return_reply[4]),
    .west_credit_word(return_credit_word[3]),
    .west_credit_context(return_credit_context[3]),
    .west_stream_ready(return_stream_ready[3]),
    .west_reply_valid(return_reply_valid[3]),
    .west_reply(return_reply[3])
  );

  // slices, north row 0 to 3 and south row 4 to 7 from west to east
  hrw_slice u_slice_0 (
    .clk(clk),
    .rst_n(spine_reset_n[1]),
    .spine_valid(spine_valid[1]),
    .spine_cmd(spine_cmd[1]),
    .spine_data(spine_data[1]),
    .spine_desc_valid(spine_desc_valid[1]),
    .spine_take(take_north[0]),
    .spine_desc(spine_desc[1]),
    .credit_word(slice_credit_word[0]),
    .credit_context(slice_credit_context[0]),
    .stream_ready(slice_stream_ready[0]),
    .cfg_reply_valid(slice_reply_valid[0]),
    .cfg_reply(slice_reply[0]),
    .m_axis_tvalid(m0_axis_tvalid),
    .m_axis_tready(m0_axis_tready),
    .m_axis_tdata(m0_axis_tdata),
    .m_axis_tkeep(m0_axis_tkeep),
    .m_axis_tlast(m0_axis_tlast),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  hrw_slice u_slice_1 (
    .clk(clk),
    .rst_n(spine_reset_n[2]),
    .spine_valid(spine_valid[2]),
    .spine_cmd(spine_cmd[2]),
    .spine_data(spine_data[2]),
    .spine_desc_valid(spine_desc_valid[2]),
    .spine_take(take_north[1]),
    .spine_desc(spine_desc[2]),
    .credit_word(slice_credit_word[1]),
    .credit_context(slice_credit_context[1]),
    .stream_ready(slice_stream_ready[1]),
    .cfg_reply_valid(slice_reply_valid[1]),
    .cfg_reply(slice_reply[1]),
    .m_axis_tvalid(m1_axis_tvalid),
    .m_axis_tready(m1_axis_tready),
    .m_axis_tdata(m1_axis_tdata),
    .m_axis_tkeep(m1_axis_tkeep),
    .m_axis_tlast(m1_axis_tlast),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  hrw_slice u_slice_2 (
    .clk(clk),
    .rst_n(spine_reset_n[3]),
    .spine_valid(spine_valid[3]),
    .spine_cmd(spine_cmd[3]),
    .spine_data(spine_data[3]),
    .spine_desc_valid(spine_desc_valid[3]),
    .spine_take(take_north[2]),
    .spine_desc(spine_desc[3]),
    .credit_word(slice_credit_word[2]),
    .credit_context(slice_credit_context[2]),
    .stream_ready(slice_stream_ready[2]),
    .cfg_reply_valid(slice_reply_valid[2]),
    .cfg_reply(slice_reply[2]),
    .m_axis_tvalid(m2_axis_tvalid),
    .m_axis_tready(m2_axis_tready),
    .m_axis_tdata(m2_axis_tdata),
    .m_axis_tkeep(m2_axis_tkeep),
    .m_axis_tlast(m2_axis_tlast),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  hrw_slice u_slice_3 (
    .clk(clk),
    .rst_n(spine_reset_n[4]),
    .spine_valid(spine_valid[4]),
    .spine_cmd(spine_cmd[4]),
    .spine_data(spine_data[4]),
    .spine_desc_valid(spine_desc_valid[4]),
    .spine_take(take_north[3]),
    .spine_desc(spine_desc[4]),
    .credit_word(slice_credit_word[3]),
    .credit_context(slice_credit_context[3]),
    .stream_ready(slice_stream_ready[3]),
    .cfg_reply_valid(slice_reply_valid[3]),
    .cfg_reply(slice_reply[3]),
    .m_axis_tvalid(m3_axis_tvalid),
    .m_axis_tready(m3_axis_tready),
    .m_axis_tdata(m3_axis_tdata),
    .m_axis_tkeep(m3_axis_tkeep),
    .m_axis_tlast(m3_axis_tlast),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  hrw_slice u_slice_4 (
    .clk(clk),
    .rst_n(spine_reset_n[1]),
    .spine_valid(spine_valid[1]),
    .spine_cmd(spine_cmd[1]),
    .spine_data(spine_data[1]),
    .spine_desc_valid(spine_desc_valid[1]),
    .spine_take(take_south[0]),
    .spine_desc(spine_desc[1]),
    .credit_word(slice_credit_word[4]),
    .credit_context(slice_credit_context[4]),
    .stream_ready(slice_stream_ready[4]),
    .cfg_reply_valid(slice_reply_valid[4]),
    .cfg_reply(slice_reply[4]),
    .m_axis_tvalid(m4_axis_tvalid),
    .m_axis_tready(m4_axis_tready),
    .m_axis_tdata(m4_axis_tdata),
    .m_axis_tkeep(m4_axis_tkeep),
    .m_axis_tlast(m4_axis_tlast),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  hrw_slice u_slice_5 (
    .clk(clk),
    .rst_n(spine_reset_n[2]),
    .spine_valid(spine_valid[2]),
    .spine_cmd(spine_cmd[2]),
    .spine_data(spine_data[2]),
    .spine_desc_valid(spine_desc_valid[2]),
    .spine_take(take_south[1]),
    .spine_desc(spine_desc[2]),
    .credit_word(slice_credit_word[5]),
    .credit_context(slice_credit_context[5]),
    .stream_ready(slice_stream_ready[5]),
    .cfg_reply_valid(slice_reply_valid[5]),
    .cfg_reply(slice_reply[5]),
    .m_axis_tvalid(m5_axis_tvalid),
    .m_axis_tready(m5_axis_tready),
    .m_axis_tdata(m5_axis_tdata),
    .m_axis_tkeep(m5_axis_tkeep),
    .m_axis_tlast(m5_axis_tlast),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  hrw_slice u_slice_6 (
    .clk(clk),
    .rst_n(spine_reset_n[3]),
    .spine_valid(spine_valid[3]),
    .spine_cmd(spine_cmd[3]),
    .spine_data(spine_data[3]),
    .spine_desc_valid(spine_desc_valid[3]),
    .spine_take(take_south[2]),
    .spine_desc(spine_desc[3]),
    .credit_word(slice_credit_word[6]),
    .credit_context(slice_credit_context[6]),
    .stream_ready(slice_stream_ready[6]),
    .cfg_reply_valid(slice_reply_valid[6]),
    .cfg_reply(slice_reply[6]),
    .m_axis_tvalid(m6_axis_tvalid),
    .m_axis_tready(m6_axis_tready),
    .m_axis_tdata(m6_axis_tdata),
    .m_axis_tkeep(m6_axis_tkeep),
    .m_axis_tlast(m6_axis_tlast),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  hrw_slice u_slice_7 (
    .clk(clk),
    .rst_n(spine_reset_n[4]),
    .spine_valid(spine_valid[4]),
    .spine_cmd(spine_cmd[4]),
    .spine_data(spine_data[4]),
    .spine_desc_valid(spine_desc_valid[4]),
    .spine_take(take_south[3]),
    .spine_desc(spine_desc[4]),
    .credit_word(slice_credit_word[7]),
    .credit_context(slice_credit_context[7]),
    .stream_ready(slice_stream_ready[7]),
    .cfg_reply_valid(slice_reply_valid[7]),
    .cfg_reply(slice_reply[7]),
    .m_axis_tvalid(m7_axis_tvalid),
    .m_axis_tready(m7_axis_tready),
    .m_axis_tdata(m7_axis_tdata),
    .m_axis_tkeep(m7_axis_tkeep),
    .m_axis_tlast(m7_axis_tlast),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[35:32]),
    .scan_out(scan_out[35:32])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[3:0] = '0;

endmodule
