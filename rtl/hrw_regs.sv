// Top register block on core_clk. An access from hrw_axil is taken once, in
// the core cycle after the lite_clk edge that raised it, and answered from the
// top registers or sent to a slice window as a command beat with a new tag;
// the command ends with the six reply bytes that carry its tag. The same
// single command path carries the BIST commands: each slice in BIST is held
// at the ingress, gets its BIST command once the ingress reports it idle, and
// then has its STATUS read every 256 cycles until the run is done, while
// window accesses to the other slices go on.
module hrw_regs
  import hrw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_phase,

  // access from hrw_axil
  input  logic        request_start,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        core_busy,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,

  // ingress
  output logic        control_enable,
  output logic [7:0]  bist_hold,
  input  logic [7:0]  slice_idle,
  output logic        command_valid,
  output logic [63:0] command_word,
  input  logic        command_sent,
  input  logic        event_frame,
  input  logic        event_dropped,
  input  logic [1:0]  event_short,
  input  logic        event_long,
  input  logic        event_keep_error,
  input  logic        event_discarded,

  // replies from the spine
  input  logic        reply_valid,
  input  logic [7:0]  reply,

  // time of day
  input  logic [31:0] time_of_day_low,
  input  logic [31:0] captured_high,
  output logic        tod_set_valid,
  output logic [63:0] tod_set_value,
  output logic        tod_adjust_valid,
  output logic [31:0] tod_adjust_value,
  output logic        tod_capture
);

  localparam logic [31:0] ID_VALUE = 32'h4852_5701;
  localparam logic [7:0]  OFFSET_STATUS = 8'h4C;
  localparam logic [7:0]  OFFSET_BIST = 8'h50;

  // access capture
  logic        access_decode;
  logic        access_window;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        take;

  assign take = request_start && !lite_phase && !core_busy;

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // address decode
  logic       top_space;
  logic       window_space;
  logic [2:0] window_slice;
  logic [7:0] window_offset;
  logic       window_refused;
  logic       window_start;
  logic       top_done;
  logic       register_mapped;
  logic [5:0] register_index;
  logic [7:0] bist_running;

  assign top_space = access_address[15:12] == 4'h0;
  assign window_space = access_address[15:11] == 5'b00010;
  assign window_slice = access_address[10:8];
  assign window_offset = access_address[7:0];
  assign register_index = access_address[7:2];
  assign window_refused = (window_offset == OFFSET_BIST) || bist_running[window_slice];
  assign window_start = access_decode && window_space && (access_address[1:0] == 2'b00) && !window_refused;
  assign top_done = access_decode && !window_start;

  always_comb begin
    case (register_index)
      6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09,
      6'h0C, 6'h0D, 6'h0E, 6'h0F, 6'h10, 6'h11: register_mapped = 1'b1;
      default: register_mapped = 1'b0;
    endcase
  end

  logic write_enable;
  logic top_error;

  assign top_error = !(top_space && register_mapped && (access_address[11:8] == 4'h0)
                       && (access_address[1:0] == 2'b00));
  assign write_enable = access_decode && access_write && !top_error;

  // top registers
  logic [31:0] tod_set_low;
  logic [31:0] tod_set_high;
  logic [7:0]  bist_done;
  logic [7:0]  bist_passed;
  logic [31:0] frames;
  logic [31:0] dropped;
  logic [31:0] short_frames;
  logic [31:0] long_frames;
  logic [31:0] keep_errors;
  logic [31:0] discarded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      tod_set_low <= '0;
      tod_set_high <= '0;
    end else if (write_enable) begin
      case (register_index)
        6'h01: control_enable <= access_data[0];
        6'h06: tod_set_low <= access_data;
        6'h07: tod_set_high <= access_data;
        default: begin
        end
      endcase
    end
  end

  assign tod_set_valid = write_enable && (register_index == 6'h07);
  assign tod_set_value = {access_data, tod_set_low};
  assign tod_adjust_valid = write_enable && (register_index == 6'h08);
  assign tod_adjust_value = access_data;
  assign tod_capture = access_decode && !access_write && !top_error && (register_index == 6'h04);

  // event counters in 8-bit blocks, each block carried into when the blocks
  // below it overflow
  function automatic logic [31:0] count_up(input logic [31:0] value, input logic [1:0] amount);
    logic [8:0]  low;
    logic        carry;
    logic [31:0] result;
    low = {1'b0, value[7:0]} + {7'd0, amount};
    carry = low[8];
    result[7:0] = low[7:0];
    for (int block = 1; block < 4; block++) begin
      result[8*block +: 8] = carry ? value[8*block +: 8] + 8'd1 : value[8*block +: 8];
      carry = carry && (&value[8*block +: 8]);
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= '0;
      dropped <= '0;
      short_frames <= '0;
      long_frames <= '0;
      keep_errors <= '0;
      discarded <= '0;
    end else begin
      frames <= count_up(frames, {1'b0, event_frame});
      dropped <= count_up(dropped, {1'b0, event_dropped});
      short_frames <= count_up(short_frames, event_short);
      long_frames <= count_up(long_frames, {1'b0, event_long});
      keep_errors <= count_up(keep_errors, {1'b0, event_keep_error});
      discarded <= count_up(discarded, {1'b0, event_discarded});
    end
  end

  logic [31:0] read_value;

  always_comb begin
    case (register_index)
      6'h00: read_value = ID_VALUE;
      6'h01: read_value = {31'd0, control_enable};
      6'h03: read_value = {8'd0, bist_passed, bist_done, bist_running};
      6'h04: read_value = time_of_day_low;
      6'h05: read_value = captured_high;
      6'h06: read_value = tod_set_low;
      6'h07: read_value = tod_set_high;
      6'h0C: read_value = frames;
      6'h0D: read_value = dropped;
      6'h0E: read_value = short_frames;
      6'h0F: read_value = long_frames;
      6'h10: read_value = keep_errors;
      6'h11: read_value = discarded;
      default: read_value = 32'd0;
    endcase
  end

  // command path, shared by window accesses and the BIST commands
  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_SEND,
    COMMAND_WAIT
  } command_state_t;

  command_state_t command_state;
  logic        command_for_window;
  logic [2:0]  command_slice;
  logic [7:0]  tag;
  logic        window_pending;
  logic [7:0]  bist_start_due;
  logic [7:0]  bist_poll_due;
  logic [7:0]  bist_request;
  logic [2:0]  bist_slice;
  logic        bist_slice_start;
  logic        command_done;
  logic        reply_ok;
  logic [31:0] reply_data;
  logic        command_issue;
  logic        bist_issue;
  logic [63:0] window_word;
  logic [63:0] bist_word;
  logic [7:0]  window_select;
  logic [7:0]  bist_select;

  // lowest slice first among the BIST commands that are due
  assign bist_request = bist_start_due | bist_poll_due;

  always_comb begin
    bist_slice = 3'd0;
    for (int slice = 7; slice >= 0; slice--) begin
      if (bist_request[slice]) begin
        bist_slice = 3'(slice);
      end
    end
  end

  assign bist_slice_start = bist_start_due[bist_slice];
  assign window_select = 8'b1 << window_slice;
  assign bist_select = 8'b1 << bist_slice;
  assign window_word = {access_write ? access_data : 32'd0, access_address[7:0], 7'd0, access_write, tag, window_select};
  assign bist_word = {32'd0, bist_slice_start ? OFFSET_BIST : OFFSET_STATUS, 7'd0, bist_slice_start, tag, bist_select};

  assign command_issue = (command_state == COMMAND_IDLE) && (window_pending || (bist_request != 8'd0));
  assign bist_issue = command_issue && !window_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      command_valid <= 1'b0;
      tag <= 8'd0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (command_issue) begin
            command_valid <= 1'b1;
            command_state <= COMMAND_SEND;
          end
        end
        COMMAND_SEND: begin
          if (command_sent) begin
            command_valid <= 1'b0;
            command_state <= COMMAND_WAIT;
          end
        end
        COMMAND_WAIT: begin
          if (command_done) begin
            tag <= tag + 8'd1;
            command_state <= COMMAND_IDLE;
          end
        end
        default: begin
          command_state <= COMMAND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_issue) begin
      command_for_window <= window_pending;
      command_slice <= bist_slice;
      command_word <= window_pending ? window_word : bist_word;
    end
  end

  // reply bytes: tag, status, then read data from bits 7:0 up
  logic [2:0]  reply_index;
  logic        reply_tag_match;
  logic        reply_status_ok;
  logic [23:0] reply_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_index <= 3'd0;
    end else if (!reply_valid || reply_index == 3'd5) begin
      reply_index <= 3'd0;
    end else begin
      reply_index <= reply_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_valid) begin
      case (reply_index)
        3'd0: reply_tag_match <= reply == tag;
        3'd1: reply_status_ok <= reply == 8'd0;
        3'd2: reply_low[7:0] <= reply;
        3'd3: reply_low[15:8] <= reply;
        3'd4: reply_low[23:16] <= reply;
        default: begin
        end
      endcase
    end
  end

  // a reply whose tag is not the outstanding command's is dropped
  assign command_done = (command_state == COMMAND_WAIT) && reply_valid && (reply_index == 3'd5) && reply_tag_match;
  assign reply_ok = reply_status_ok;
  assign reply_data = {reply, reply_low};

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      access_decode <= 1'b0;
      access_window <= 1'b0;
      window_pending <= 1'b0;
    end else begin
      access_decode <= take;
      if (take) begin
        core_busy <= 1'b1;
      end else if (top_done || (access_window && command_done && command_for_window)) begin
        core_busy <= 1'b0;
      end
      if (window_start) begin
        access_window <= 1'b1;
        window_pending <= 1'b1;
      end else begin
        if (command_issue && window_pending) begin
          window_pending <= 1'b0;
        end
        if (command_done && command_for_window) begin
          access_window <= 1'b0;
        end
      end
    end
  end

  // The response is held until the end of the next cycle with lite_phase
  // high, so that the AXI4-Lite slave sees it at exactly one lite_clk edge.
  logic window_answer;

  assign window_answer = access_window && command_done && command_for_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= top_done || window_answer || (response_valid && !lite_phase);
    end
  end

  always_ff @(posedge clk) begin
    if (top_done) begin
      response_error <= top_error || window_space;
      response_data <= (top_error || window_space || access_write) ? 32'd0 : read_value;
    end else if (window_answer) begin
      response_error <= !reply_ok;
      response_data <= (access_write || !reply_ok) ? 32'd0 : reply_data;
    end
  end

  // BIST, one sequence per slice
  localparam int POLL_BITS = 8;

  typedef enum logic [2:0] {
    BIST_OFF,
    BIST_ARM,
    BIST_DRAIN,
    BIST_SEND,
    BIST_START_WAIT,
    BIST_POLL_WAIT,
    BIST_POLL,
    BIST_POLL_REPLY
  } bist_state_t;

  logic [POLL_BITS-1:0] poll_timer;
  logic                 poll_tick;
  logic                 bist_start_write;
  logic                 bist_release_write;

  assign bist_start_write = write_enable && (register_index == 6'h02);
  assign bist_release_write = write_enable && (register_index == 6'h09);

  // STATUS is read at most once per 256 cycles, about ten times in a run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_timer <= '0;
    end else begin
      poll_timer <= poll_timer - POLL_BITS'(1);
    end
  end

  assign poll_tick = poll_timer == '0;

  for (genvar slice = 0; slice < 8; slice++) begin : g_bist
    bist_state_t state;
    logic        start;
    logic        issued;
    logic        answered;
    logic        finished;

    assign start = bist_start_write && access_data[slice] && (state == BIST_OFF);
    assign issued = bist_issue && (bist_slice == 3'(slice));
    assign answered = command_done && !command_for_window && (command_slice == 3'(slice));
    assign finished = answered && (!reply_ok || ((state == BIST_POLL_REPLY) && reply_data[0]));

    // The hold reaches the admission check a cycle after it is set, so the
    // credits are looked at only from the cycle after that.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= BIST_OFF;
      end else begin
        case (state)
          BIST_OFF: begin
            if (start) begin
              state <= BIST_ARM;
            end
          end
          BIST_ARM: begin
            state <= BIST_DRAIN;
          end
          BIST_DRAIN: begin
            if (slice_idle[slice]) begin
              state <= BIST_SEND;
            end
          end
          BIST_SEND: begin
            if (issued) begin
              state <= BIST_START_WAIT;
            end
          end
          BIST_START_WAIT: begin
            if (finished) begin
              state <= BIST_OFF;
            end else if (answered) begin
              state <= BIST_POLL_WAIT;
            end
          end
          BIST_POLL_WAIT: begin
            if (poll_tick) begin
              state <= BIST_POLL;
            end
          end
          BIST_POLL: begin
            if (issued) begin
              state <= BIST_POLL_REPLY;
            end
          end
          BIST_POLL_REPLY: begin
            if (finished) begin
              state <= BIST_OFF;
            end else if (answered) begin
              state <= BIST_POLL_WAIT;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bist_hold[slice] <= 1'b0;
        bist_done[slice] <= 1'b0;
        bist_passed[slice] <= 1'b0;
      end else if (start) begin
        bist_hold[slice] <= 1'b1;
        bist_done[slice] <= 1'b0;
        bist_passed[slice] <= 1'b0;
      end else if (finished) begin
        bist_done[slice] <= 1'b1;
        bist_passed[slice] <= reply_ok && reply_data[1];
      end else if (bist_release_write && access_data[slice] && (state == BIST_OFF)) begin
        bist_hold[slice] <= 1'b0;
      end
    end

    assign bist_running[slice] = state != BIST_OFF;
    assign bist_start_due[slice] = state == BIST_SEND;
    assign bist_poll_due[slice] = state == BIST_POLL;
  end

endmodule
