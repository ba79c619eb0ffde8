// Splices each copy's head, frame and trailer into 32-byte beats. A frame word is rotated
// by the head length modulo 32 as it leaves its queue, so within a copy every output lane
// comes either from the previous rotated word (the residue, lanes below the shift) or from
// the current one, with the head lanes and the trailer lanes laid over. Beat 0 of a copy is
// formed straight from the head buffer entry, so copies follow each other without an idle
// cycle; a head buffer entry is freed as soon as the copy's last head beat is formed.
module hrw_merge
  import hrw_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  // patched heads
  input  logic                    head_write,
  input  logic [511:0]            head_data,
  input  logic [6:0]              head_length,
  input  logic [8:0]              head_beats,
  input  logic [8:0]              head_words,
  input  logic [4:0]              head_trailer_lane,

  // copy order from the template address register
  input  logic                    copy_push,
  input  logic [4:0]              copy_shift,
  input  logic [8:0]              copy_words,
  input  logic                    copy_stream,

  // body sources
  input  logic [255:0]            stream_data,
  input  logic                    stream_ready,
  output logic                    stream_pop,
  input  logic [255:0]            read_ahead_data,
  input  logic                    read_ahead_ready,
  output logic                    read_ahead_pop,

  // trailer
  input  logic [63:0]             trailer_timestamp,

  // residue select register
  input  logic                    stall,
  output logic                    beat_valid,
  output logic [255:0]            beat_data,
  output logic [31:0]             beat_keep,
  output logic                    beat_last,
  output logic                    beat_first,

  // scheduler
  output logic                    head_release,
  output logic                    copy_done,
  output logic                    held
);

  localparam int ORDER_DEPTH = 4;

  function automatic logic [255:0] rotate_lanes(input logic [255:0] word, input logic [4:0] shift);
    logic [255:0] result;
    result = word;
    for (int s = 0; s < 5; s++) begin
      if (shift[s]) begin
        result = (result << (8 << s)) | (result >> (256 - (8 << s)));
      end
    end
    return result;
  endfunction

  // copy order for the rotate stage
  logic [4:0] order_shift [ORDER_DEPTH];
  logic [8:0] order_words_m1 [ORDER_DEPTH];
  logic       order_stream [ORDER_DEPTH];
  logic [2:0] order_count;
  logic [2:0] order_index;
  logic       order_pop;

  assign order_index = order_count - (order_pop ? 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      if (copy_push && order_index == 3'(i)) begin
        order_shift[i] <= copy_shift;
        order_words_m1[i] <= copy_words - 9'd1;
        order_stream[i] <= copy_stream;
      end else if (order_pop && i < ORDER_DEPTH - 1) begin
        order_shift[i] <= order_shift[i+1];
        order_words_m1[i] <= order_words_m1[i+1];
        order_stream[i] <= order_stream[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_count <= '0;
    end else begin
      order_count <= order_index + (copy_push ? 3'd1 : 3'd0);
    end
  end

  // rotate stage
  logic         rotate_valid;
  logic [255:0] rotate_data;
  logic [8:0]   fetch_count;
  logic         source_ready;
  logic [255:0] source_data;
  logic         fetch;
  logic         fetch_last;
  logic         take;
  logic         advance;
  logic         consume;
  logic         rotate_clk;

  assign source_ready = order_stream[0] ? stream_ready : read_ahead_ready;
  assign source_data = order_stream[0] ? stream_data : read_ahead_data;
  assign consume = advance && take;
  assign fetch = order_count != 3'd0 && source_ready && (!rotate_valid || consume);
  assign fetch_last = fetch_count == order_words_m1[0];
  assign order_pop = fetch && fetch_last;
  assign stream_pop = fetch && order_stream[0];
  assign read_ahead_pop = fetch && !order_stream[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_valid <= 1'b0;
      fetch_count <= '0;
    end else begin
      if (fetch) begin
        rotate_valid <= 1'b1;
      end else if (consume) begin
        rotate_valid <= 1'b0;
      end
      if (fetch) begin
        fetch_count <= fetch_last ? 9'd0 : fetch_count + 9'd1;
      end
    end
  end

  hrw_clock_gate u_rotate_gate (
    .clk(clk),
    .enable(fetch),
    .test_enable(test_enable),
    .gated_clk(rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate_data <= rotate_lanes(source_data, order_shift[0]);
  end

  // head buffer
  logic [511:0]            buffer_head [2];
  logic [6:0]              buffer_length [2];
  logic [8:0]              buffer_beats [2];
  logic [8:0]              buffer_words [2];
  logic [4:0]              buffer_lane [2];
  logic                    buffer_write_pointer;
  logic                    buffer_read_pointer;
  logic [1:0]              buffer_count;

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic entry_clk;

    hrw_clock_gate u_gate (
      .clk(clk),
      .enable(head_write && buffer_write_pointer == 1'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [511:0]            entry_head_data;
    logic [6:0]              entry_head_length;
    logic [8:0]              entry_copy_beats;
    logic [8:0]              entry_copy_words;
    logic [4:0]              entry_trailer_lane;

    always_ff @(posedge entry_clk) begin
      entry_head_data <= head_data;
      entry_head_length <= head_length;
      entry_copy_beats <= head_beats;
      entry_copy_words <= head_words;
      entry_trailer_lane <= head_trailer_lane;
    end

    assign buffer_head[i] = entry_head_data;
    assign buffer_length[i] = entry_head_length;
    assign buffer_beats[i] = entry_copy_beats;
    assign buffer_words[i] = entry_copy_words;
    assign buffer_lane[i] = entry_trailer_lane;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
      buffer_count <= '0;
    end else begin
      if (head_write) begin
        buffer_write_pointer <= !buffer_write_pointer;
      end
      if (head_release) begin
        buffer_read_pointer <= !buffer_read_pointer;
      end
      buffer_count <= buffer_count + (head_write ? 2'd1 : 2'd0) - (head_release ? 2'd1 : 2'd0);
    end
  end

  logic [511:0]            entry_head;
  logic [6:0]              entry_length;
  logic [8:0]              entry_beats;
  logic [8:0]              entry_words;
  logic [4:0]              entry_lane;
  logic [1:0]              entry_head_words;

  assign entry_head = buffer_head[buffer_read_pointer];
  assign entry_length = buffer_length[buffer_read_pointer];
  assign entry_beats = buffer_beats[buffer_read_pointer];
  assign entry_words = buffer_words[buffer_read_pointer];
  assign entry_lane = buffer_lane[buffer_read_pointer];
  assign entry_head_words = entry_length[6:5];

  // copy in progress after its beat 0
  logic                    busy;
  logic [8:0]              current_beats_left;
  logic [1:0]              current_head_left;
  logic [8:0]              current_words_left;
  logic                    current_first_take;
  logic                    current_release;
  logic [4:0]              current_shift;
  logic [4:0]              current_lane;
  logic                    active;
  logic                    last_beat;
  logic                    second_last_beat;

  assign active = busy || buffer_count != 2'd0;
  assign take = busy ? (current_head_left == 2'd0 && current_words_left != 9'd0) : entry_head_words == 2'd0;
  assign advance = active && !stall && (!take || rotate_valid);
  assign held = stall || (active && take && !rotate_valid);
  assign last_beat = busy && current_beats_left == 9'd1;
  assign second_last_beat = busy && current_beats_left == 9'd2;
  assign head_release = advance && (busy ? current_release : entry_length <= 7'd32);
  assign copy_done = advance && last_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (advance) begin
      if (!busy) begin
        busy <= 1'b1;
      end else if (last_beat) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (!busy) begin
        current_beats_left <= entry_beats - 9'd1;
        current_head_left <= (entry_head_words == 2'd0) ? 2'd0 : entry_head_words - 2'd1;
        current_words_left <= (entry_head_words == 2'd0) ? entry_words - 9'd1 : entry_words;
        current_first_take <= entry_head_words != 2'd0;
        current_release <= entry_length > 7'd32;
        current_shift <= entry_length[4:0];
        current_lane <= entry_lane;
      end else begin
        current_beats_left <= current_beats_left - 9'd1;
        current_release <= 1'b0;
        if (current_head_left != 2'd0) begin
          current_head_left <= current_head_left - 2'd1;
        end else if (current_words_left != 9'd0) begin
          current_words_left <= current_words_left - 9'd1;
          current_first_take <= 1'b0;
        end
      end
    end
  end

  // residue
  logic [255:0] residue;
  logic         residue_clk;

  hrw_clock_gate u_residue_gate (
    .clk(clk),
    .enable(consume),
    .test_enable(test_enable),
    .gated_clk(residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue <= rotate_data;
  end

  // lane masks
  logic [4:0]   lane_shift;
  logic [31:0]  low_lanes;
  logic         head_all;
  logic         head_part;
  logic [255:0] head_half;
  logic [255:0] trailer_word;
  logic [31:0]  trailer_window;
  logic [31:0]  at_or_above;
  logic [255:0] trailer_bytes;
  logic         spill;
  logic [31:0]  trailer_lanes;
  logic [31:0]  last_keep;

  assign lane_shift = busy ? current_shift : entry_length[4:0];
  assign head_all = busy ? current_head_left != 2'd0 : entry_head_words != 2'd0;
  assign head_part = busy ? (current_head_left == 2'd0 && current_first_take) : entry_head_words == 2'd0;
  assign head_half = busy ? entry_head[511:256] : entry_head[255:0];
  assign spill = current_lane > 5'd24;

  // trailer bytes, most significant first, rotated to the lane after the frame's last byte
  always_comb begin
    trailer_word = '0;
    for (int k = 0; k < 8; k++) begin
      trailer_word[8*k +: 8] = trailer_timestamp[63-8*k -: 8];
    end
  end

  assign trailer_bytes = rotate_lanes(trailer_word, current_lane);
  assign trailer_window = (32'hff << current_lane) | (32'hff >> (6'd32 - {1'b0, current_lane}));

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_lanes[i] = 5'(i) < lane_shift;
      at_or_above[i] = 5'(i) >= current_lane;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (spill) begin
        trailer_lanes[i] = trailer_window[i] && ((last_beat && !at_or_above[i]) || (second_last_beat && at_or_above[i]));
        last_keep[i] = trailer_window[i] && !at_or_above[i];
      end else begin
        trailer_lanes[i] = trailer_window[i] && last_beat;
        last_keep[i] = trailer_window[i] || !at_or_above[i];
      end
    end
  end

  // residue select
  // Null lanes of the last beat are zeroed, so that no byte past the frame's
  // length leaves the slice.
  logic [255:0] selected;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (last_beat && !last_keep[i]) begin
        selected[8*i +: 8] = 8'h00;
      end else if (trailer_lanes[i]) begin
        selected[8*i +: 8] = trailer_bytes[8*i +: 8];
      end else if (head_all || (head_part && low_lanes[i])) begin
        selected[8*i +: 8] = head_half[8*i +: 8];
      end else if (low_lanes[i]) begin
        selected[8*i +: 8] = residue[8*i +: 8];
      end else begin
        selected[8*i +: 8] = rotate_data[8*i +: 8];
      end
    end
  end

  // residue select register
  logic beat_clk;

  hrw_clock_gate u_beat_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= selected;
    beat_keep <= last_beat ? last_keep : 32'hffff_ffff;
    beat_last <= last_beat;
    beat_first <= !busy;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (!stall) begin
      beat_valid <= advance;
    end
  end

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

  assert property (@(posedge clk) disable iff (reset || !checks_armed) !(head_write && buffer_count == 2'd2));
  assert property (@(posedge clk) disable iff (reset || !checks_armed) !(copy_push && order_index == 3'(ORDER_DEPTH)));
  assert property (@(posedge clk) disable iff (reset || !checks_armed) !(advance && !busy && entry_beats < 9'd3));

endmodule
