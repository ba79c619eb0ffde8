// One header rewrite slice: takes its frames off the spine, stores them for later copies,
// and emits every copy as head, frame and timestamp trailer on its egress stream. Every
// spine input passes the slice input register first, and every return and egress output
// comes straight from a register.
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

  // slice input register
  logic         reset;
  logic         input_valid;
  logic         input_command;
  logic [255:0] input_data;
  logic         input_descriptor_valid;
  logic         input_take;
  logic [55:0]  input_descriptor;
  logic         input_clk;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
    input_valid <= spine_valid;
    input_command <= spine_cmd;
    input_descriptor_valid <= spine_desc_valid;
    input_take <= spine_take;
    input_descriptor <= spine_desc;
  end

  hrw_clock_gate u_input_gate (
    .clk(clk),
    .enable(spine_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= spine_data;
  end

  logic data_valid;
  logic command_valid;

  assign data_valid = input_valid && !input_command;
  assign command_valid = input_valid && input_command && input_take;

  // body writer and stream queue
  logic [8:0]   descriptor_words;
  logic         stream_pop;
  logic [255:0] stream_data;
  logic         stream_nonempty;
  logic         stream_push;
  logic         body_read;
  logic         write_urgent;
  logic         body_write;
  logic [255:0] body_write_data;
  logic [7:0]   body_write_address;
  logic [9:0]   write_count;

  hrw_body_writer u_body_writer (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .descriptor_valid(input_descriptor_valid),
    .descriptor_take(input_take),
    .descriptor_length(input_descriptor[45:32]),
    .descriptor_copies_m1(input_descriptor[9:8]),
    .data_valid(data_valid),
    .data(input_data),
    .descriptor_words(descriptor_words),
    .stream_pop(stream_pop),
    .stream_data(stream_data),
    .stream_ready(stream_nonempty),
    .stream_push(stream_push),
    .body_read(body_read),
    .write_urgent(write_urgent),
    .body_write(body_write),
    .body_data(body_write_data),
    .body_address(body_write_address),
    .write_count(write_count)
  );

  // body buffer
  logic         bist_active;
  logic         bist_body_enable;
  logic         bist_template_enable;
  logic         bist_write;
  logic [7:0]   bist_address;
  logic         bist_pattern;
  logic [7:0]   body_read_address;
  logic [127:0] body_low_data;
  logic [127:0] body_high_data;

  hrw_body_buffer u_body_buffer (
    .clk(clk),
    .write(body_write),
    .write_address(body_write_address),
    .write_data(body_write_data),
    .bist_active(bist_active),
    .bist_enable(bist_body_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .read(body_read),
    .read_address(body_read_address),
    .low_data(body_low_data),
    .high_data(body_high_data)
  );

  // copy scheduler
  logic                    read_ahead_pop;
  logic [255:0]            read_ahead_data;
  logic                    read_ahead_nonempty;
  logic [5:0]              lookup_template;
  logic [6:0]              lookup_head_length;
  logic [5:0]              lookup_offset;
  logic [2:0]              lookup_flags;
  logic                    commit_go;
  logic                    schedule_valid;
  logic [5:0]              schedule_template;
  logic                    schedule_stream;
  logic [6:0]              schedule_head_length;
  logic [5:0]              schedule_offset;
  logic [2:0]              schedule_flags;
  logic [13:0]             schedule_length;
  logic [15:0]             schedule_tci;
  logic [8:0]              schedule_beats;
  logic [8:0]              schedule_words;
  logic                    head_release;
  logic                    copy_done;
  logic [63:0]             trailer_timestamp;
  logic                    merge_held;
  logic                    first_beat_out;

  hrw_copy_sched u_copy_sched (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .descriptor_valid(input_descriptor_valid),
    .descriptor_take(input_take),
    .descriptor_word(input_descriptor),
    .descriptor_words(descriptor_words),
    .stream_push(stream_push),
    .write_urgent(write_urgent),
    .body_write(body_write),
    .body_write_data(body_write_data),
    .write_count(write_count),
    .body_read(body_read),
    .body_read_address(body_read_address),
    .body_read_data({body_high_data, body_low_data}),
    .read_ahead_pop(read_ahead_pop),
    .read_ahead_data(read_ahead_data),
    .read_ahead_ready(read_ahead_nonempty),
    .lookup_template(lookup_template),
    .lookup_head_length(lookup_head_length),
    .lookup_offset(lookup_offset),
    .lookup_flags(lookup_flags),
    .commit_go(commit_go),
    .bist_active(bist_active),
    .schedule_valid(schedule_valid),
    .schedule_template(schedule_template),
    .schedule_stream(schedule_stream),
    .schedule_head_length(schedule_head_length),
    .schedule_offset(schedule_offset),
    .schedule_flags(schedule_flags),
    .schedule_length(schedule_length),
    .schedule_tci(schedule_tci),
    .schedule_beats(schedule_beats),
    .schedule_words(schedule_words),
    .head_release(head_release),
    .copy_done(copy_done),
    .trailer_timestamp(trailer_timestamp),
    .merge_held(merge_held),
    .first_beat_out(first_beat_out),
    .credit_context(credit_context),
    .credit_word(credit_word)
  );

  // templates
  logic [511:0] staged_head;
  logic [15:0]  staged_descriptor;
  logic         commit_request;
  logic [5:0]   commit_template;
  logic         bist_start;
  logic [255:0] template_low_data;
  logic [255:0] template_high_data;
  logic         head_valid;
  logic [511:0] head;

  hrw_template_store u_template_store (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .lookup_template(lookup_template),
    .lookup_head_length(lookup_head_length),
    .lookup_offset(lookup_offset),
    .lookup_flags(lookup_flags),
    .read_valid(schedule_valid),
    .read_template(schedule_template),
    .commit_request(commit_request),
    .commit_template(commit_template),
    .staged_head(staged_head),
    .staged_descriptor(staged_descriptor),
    .commit_go(commit_go),
    .bist_active(bist_active),
    .bist_enable(bist_template_enable),
    .bist_write(bist_write),
    .bist_address(bist_address[5:0]),
    .bist_pattern(bist_pattern),
    .low_data(template_low_data),
    .high_data(template_high_data),
    .head_valid(head_valid),
    .head(head)
  );

  // field patch
  logic                    patched_valid;
  logic [511:0]            patched_head;
  logic [6:0]              patched_head_length;
  logic [8:0]              patched_beats;
  logic [8:0]              patched_words;
  logic [4:0]              patched_trailer_lane;

  hrw_field_patch u_field_patch (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .head_length(schedule_head_length),
    .offset(schedule_offset),
    .flags(schedule_flags),
    .length(schedule_length),
    .tci(schedule_tci),
    .copy_beats(schedule_beats),
    .copy_words(schedule_words),
    .head_valid(head_valid),
    .head(head),
    .patched_valid(patched_valid),
    .patched_head(patched_head),
    .patched_head_length(patched_head_length),
    .patched_beats(patched_beats),
    .patched_words(patched_words),
    .patched_trailer_lane(patched_trailer_lane)
  );

  // merge
  logic         stall;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic         beat_first;

  hrw_merge u_merge (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .head_write(patched_valid),
    .head_data(patched_head),
    .head_length(patched_head_length),
    .head_beats(patched_beats),
    .head_words(patched_words),
    .head_trailer_lane(patched_trailer_lane),
    .copy_push(schedule_valid),
    .copy_shift(schedule_head_length[4:0]),
    .copy_words(schedule_words),
    .copy_stream(schedule_stream),
    .stream_data(stream_data),
    .stream_ready(stream_nonempty),
    .stream_pop(stream_pop),
    .read_ahead_data(read_ahead_data),
    .read_ahead_ready(read_ahead_nonempty),
    .read_ahead_pop(read_ahead_pop),
    .trailer_timestamp(trailer_timestamp),
    .stall(stall),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .beat_first(beat_first),
    .head_release(head_release),
    .copy_done(copy_done),
    .held(merge_held)
  );

  // egress
  logic copy_emitted;

  hrw_egress u_egress (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .beat_first(beat_first),
    .stall(stall),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .copy_emitted(copy_emitted),
    .first_beat_out(first_beat_out)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_ready <= 1'b0;
    end else begin
      stream_ready <= stream_pop;
    end
  end

  // window registers and memory test
  logic       bist_done;
  logic       bist_passed;
  logic [3:0] bist_failing;

  hrw_slice_regs u_regs (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .command_valid(command_valid),
    .command_tag(input_data[15:8]),
    .command_write(input_data[16]),
    .command_offset(input_data[31:24]),
    .command_data(input_data[63:32]),
    .staged_head(staged_head),
    .staged_descriptor(staged_descriptor),
    .commit_request(commit_request),
    .commit_template(commit_template),
    .commit_go(commit_go),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_passed(bist_passed),
    .bist_failing(bist_failing),
    .copy_emitted(copy_emitted),
    .reply_valid(cfg_reply_valid),
    .reply(cfg_reply)
  );

  hrw_mbist u_mbist (
    .clk(clk),
    .reset(reset),
    .start(bist_start),
    .active(bist_active),
    .body_enable(bist_body_enable),
    .template_enable(bist_template_enable),
    .write(bist_write),
    .address(bist_address),
    .pattern(bist_pattern),
    .body_low_data(body_low_data),
    .body_high_data(body_high_data),
    .template_low_data(template_low_data),
    .template_high_data(template_high_data),
    .done(bist_done),
    .passed(bist_passed),
    .failing(bist_failing)
  );

endmodule
