// Attributes spine data beats to frames and feeds the stream queue and the body buffer.
// A four-entry tracker holds, in descriptor order, whether each frame is ours, whether it
// has more than one copy and how many beats it still owes. Every beat of a taken frame is
// pushed into the stream queue for copy 0, and the beats that later copies read back are
// written into the body ring in cycles that the read-ahead engine leaves free, or at the
// latest in the cycle after the merge pops them.
module hrw_body_writer
  import hrw_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // slice input register
  input  logic         descriptor_valid,
  input  logic         descriptor_take,
  input  logic [13:0]  descriptor_length,
  input  logic [1:0]   descriptor_copies_m1,
  input  logic         data_valid,
  input  logic [255:0] data,
  output logic [8:0]   descriptor_words,

  // stream queue
  input  logic         stream_pop,
  output logic [255:0] stream_data,
  output logic         stream_ready,
  output logic         stream_push,

  // body buffer write port
  input  logic         body_read,
  output logic         write_urgent,
  output logic         body_write,
  output logic [255:0] body_data,
  output logic [7:0]   body_address,
  output logic [9:0]   write_count
);

  localparam int TRACKER_DEPTH = 4;

  logic [TRACKER_DEPTH-1:0] tracker_taken;
  logic [TRACKER_DEPTH-1:0] tracker_multiple;
  logic [8:0]               tracker_beats [TRACKER_DEPTH];
  logic [2:0]               tracker_count;
  logic                     frame_done;
  logic [2:0]               insert_index;
  logic [$clog2(STREAM_DEPTH+1)-1:0] stream_count;

  assign descriptor_words = descriptor_length[13:5] + {8'd0, descriptor_length[4:0] != 5'd0};

  // tracker
  assign frame_done = data_valid && tracker_beats[0] == 9'd1;
  assign insert_index = tracker_count - (frame_done ? 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      if (descriptor_valid && insert_index == 3'(i)) begin
        tracker_taken[i] <= descriptor_take;
        tracker_multiple[i] <= descriptor_copies_m1 != 2'd0;
        tracker_beats[i] <= descriptor_words;
      end else if (frame_done && i < TRACKER_DEPTH - 1) begin
        tracker_taken[i] <= tracker_taken[i+1];
        tracker_multiple[i] <= tracker_multiple[i+1];
        tracker_beats[i] <= tracker_beats[i+1];
      end else if (data_valid && i == 0) begin
        tracker_beats[i] <= tracker_beats[i] - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_count <= '0;
    end else begin
      tracker_count <= insert_index + (descriptor_valid ? 3'd1 : 3'd0);
    end
  end

  // stream queue
  assign stream_push = data_valid && tracker_taken[0];
  assign stream_ready = stream_count != '0;

  // body ring writes
  // Stored beats are written in arrival order, so write_count marks a written prefix. A beat
  // is written on arrival when no read wants the port, or else waits in a two-entry write
  // buffer that drains in free cycles. With the buffer full, it and every later beat are
  // deferred until the merge pops them. A beat that is popped before it is written enters
  // (or stays at the head of) the buffer and is written in the next cycle, ahead of any read.
  logic [255:0] buffer_data [2];
  logic         buffer_write_pointer;
  logic         buffer_read_pointer;
  logic [1:0]   buffer_count;
  logic [9:0]   push_count;
  logic [9:0]   pop_count;
  logic         store_push;
  logic         store_pop;
  logic         none_deferred;
  logic         drain;
  logic         direct;
  logic         buffer_push;
  logic         popped_unwritten;
  logic         popped_push;
  logic [255:0] buffer_push_data;
  logic [256:0] pop_entry;

  assign store_push = stream_push && tracker_multiple[0];
  assign store_pop = stream_pop && pop_entry[256];
  assign none_deferred = push_count == write_count + 10'(buffer_count);
  assign drain = buffer_count != 2'd0 && (write_urgent || !body_read);
  assign direct = store_push && buffer_count == 2'd0 && none_deferred && !body_read;
  assign body_write = drain || direct;
  assign body_data = drain ? buffer_data[buffer_read_pointer] : data;
  assign body_address = write_count[7:0];

  assign popped_unwritten = store_pop && pop_count == write_count + 10'(body_write);
  assign popped_push = popped_unwritten && buffer_count == 2'(drain);
  assign buffer_push = popped_push
                       || (store_push && !direct && none_deferred && (buffer_count != 2'd2 || drain));
  assign buffer_push_data = popped_push ? stream_data : data;

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic entry_clk;
    logic [255:0] entry_data;

    hrw_clock_gate u_gate (
      .clk(clk),
      .enable(buffer_push && buffer_write_pointer == 1'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= buffer_push_data;
    end

    assign buffer_data[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
      buffer_count <= '0;
      write_urgent <= 1'b0;
      push_count <= '0;
      pop_count <= '0;
      write_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write_pointer <= !buffer_write_pointer;
      end
      if (drain) begin
        buffer_read_pointer <= !buffer_read_pointer;
      end
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(drain);
      write_urgent <= popped_unwritten;
      push_count <= push_count + 10'(store_push);
      pop_count <= pop_count + 10'(store_pop);
      write_count <= write_count + 10'(body_write);
    end
  end

  // each entry carries whether its frame has later copies
  hrw_fifo #(
    .WIDTH(257),
    .DEPTH(STREAM_DEPTH)
  ) u_stream_queue (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .push(stream_push),
    .push_data({tracker_multiple[0], data}),
    .pop(stream_pop),
    .pop_data(pop_entry),
    .count(stream_count)
  );

  assign stream_data = pop_entry[255:0];

  // assertion arming
  // The checks start once the reset has been held for 12 cycles, longer than
  // the register chain that brings rst_n here and shorter than its minimum
  // length. After a random start that chain can show a shorter false pulse,
  // which clears this unit while the logic upstream is still uncleared. The
  // initial values keep a random start from arming the checks. Only the
  // assertions read these registers, so synthesis drops them.
  logic [11:0] reset_history = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[10:0], reset};
    if (&reset_history) checks_armed <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset || !checks_armed) !(data_valid && tracker_count == 3'd0));
  assert property (@(posedge clk) disable iff (reset || !checks_armed) !(descriptor_valid && insert_index == 3'(TRACKER_DEPTH)));
  assert property (@(posedge clk) disable iff (reset || !checks_armed) !(write_urgent && buffer_count == 2'd0));
  assert property (@(posedge clk) disable iff (reset || !checks_armed) !(buffer_push && !drain && buffer_count == 2'd2));
  assert property (@(posedge clk) disable iff (reset || !checks_armed) !(body_write && body_read));

endmodule
