// Attributes spine data beats to frames and feeds the stream queue and the body buffer.
// A four-entry tracker holds, in descriptor order, whether each frame is ours, whether it
// has more than one copy and how many beats it still owes. Every beat of a taken frame is
// pushed into the stream queue for copy 0. A write pointer walks the queue behind the pushes
// and writes the beats that later copies read back into the body ring, in cycles that the
// read-ahead engine leaves free. A beat that the merge pops before it was written is written
// in the next cycle from a register, and that write wins the port.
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
  output logic         pop_write,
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

  // write pointer
  // The pointer never falls behind the pops: when the merge pops the entry under it, the
  // pointer moves on with the pop, and the beat is written from store_data if it has not
  // been written yet.
  localparam int COUNT_BITS = $clog2(STREAM_DEPTH + 1);

  logic [STREAM_DEPTH-1:0] write_select;
  logic [COUNT_BITS-1:0]   unwritten;
  logic                    write_stored;
  logic                    write_present;
  logic                    write_popped;
  logic                    queue_write;
  logic                    write_advance;
  logic                    write_late;
  logic [255:0]            write_data;
  logic [256:0]            pop_entry;
  logic [255:0]            store_data;
  logic                    store_clk;

  assign write_present = unwritten != '0;
  assign write_popped = stream_pop && unwritten == stream_count;
  assign queue_write = write_present && write_stored && !body_read && !pop_write;
  assign write_advance = write_present && (!write_stored || queue_write || write_popped);
  assign write_late = write_popped && write_stored && !queue_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= STREAM_DEPTH'(1);
      unwritten <= '0;
      pop_write <= 1'b0;
      write_count <= '0;
    end else begin
      if (write_advance) begin
        write_select <= {write_select[STREAM_DEPTH-2:0], write_select[STREAM_DEPTH-1]};
      end
      unwritten <= unwritten + COUNT_BITS'(stream_push) - COUNT_BITS'(write_advance);
      pop_write <= write_late;
      write_count <= write_count + 10'(body_write);
    end
  end

  hrw_clock_gate u_store_gate (
    .clk(clk),
    .enable(write_late),
    .test_enable(test_enable),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= stream_data;
  end

  assign body_write = queue_write || pop_write;
  assign body_data = pop_write ? store_data : write_data;
  assign body_address = write_count[7:0];

  // each entry carries whether its frame has later copies
  hrw_fifo #(
    .WIDTH(257),
    .DEPTH(STREAM_DEPTH),
    .PEEK(1'b1)
  ) u_stream_queue (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .push(stream_push),
    .push_data({tracker_multiple[0], data}),
    .pop(stream_pop),
    .pop_data(pop_entry),
    .count(stream_count),
    .peek_select(write_select),
    .peek_data({write_stored, write_data})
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
  assert property (@(posedge clk) disable iff (reset || !checks_armed) unwritten <= stream_count);
  assert property (@(posedge clk) disable iff (reset || !checks_armed) !(body_write && body_read));

endmodule
