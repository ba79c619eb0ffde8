// 64-bit time of day in core clock cycles. The count itself only
// increments. An adjust is added to a copy of the count as a two-stage
// conditional sum of 16-bit blocks, with the three cycles that it takes
// included, and the result is loaded like a set, so the count moves by the
// signed value exactly once.
module hrw_tod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        set_valid,
  input  logic [63:0] set_value,
  input  logic        adjust_valid,
  input  logic [31:0] adjust_value,
  input  logic        capture,
  output logic [63:0] time_of_day,
  output logic [31:0] captured_high
);

  // Request registers, with the step built from 16-bit adds. A set or adjust
  // must not follow an adjust within three cycles; writes taken one at a time
  // from AXI4-Lite are at least ten core cycles apart.
  logic        set_pending;
  logic [63:0] set_time;
  logic        adjust_pending;
  logic [63:0] adjust_step;
  logic [16:0] step_low;
  logic [16:0] step_high;
  logic [16:0] step_high_carry;

  assign step_low = {1'b0, adjust_value[15:0]} + 17'd3;
  assign step_high = {adjust_value[31], adjust_value[31:16]};
  assign step_high_carry = {adjust_value[31], adjust_value[31:16]} + 17'd1;

  always_ff @(posedge clk) begin
    if (set_valid) begin
      set_time <= set_value;
    end
    if (adjust_valid) begin
      adjust_step <= step_low[16] ? {{31{step_high_carry[16]}}, step_high_carry, step_low[15:0]}
                                  : {{31{step_high[16]}}, step_high, step_low[15:0]};
    end
  end

  // adjust, block sums with and without a carry in
  logic        adjust_low_done;
  logic [16:0] block_sum [4];
  logic [16:0] block_sum_carry [4];

  always_ff @(posedge clk) begin
    if (adjust_pending) begin
      for (int block = 0; block < 4; block++) begin
        block_sum[block] <= {1'b0, time_of_day[16*block +: 16]} + {1'b0, adjust_step[16*block +: 16]};
        block_sum_carry[block] <= {1'b0, time_of_day[16*block +: 16]} + {1'b0, adjust_step[16*block +: 16]} + 17'd1;
      end
    end
  end

  // adjust, carry select across the blocks
  logic        adjust_load;
  logic [63:0] adjust_time;
  logic [63:0] adjust_sum;

  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int block = 0; block < 4; block++) begin
      adjust_sum[16*block +: 16] = carry ? block_sum_carry[block][15:0] : block_sum[block][15:0];
      carry = carry ? block_sum_carry[block][16] : block_sum[block][16];
    end
  end

  always_ff @(posedge clk) begin
    if (adjust_low_done) begin
      adjust_time <= adjust_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_pending <= 1'b0;
      adjust_pending <= 1'b0;
      adjust_low_done <= 1'b0;
      adjust_load <= 1'b0;
    end else begin
      set_pending <= set_valid;
      adjust_pending <= adjust_valid;
      adjust_low_done <= adjust_pending;
      adjust_load <= adjust_low_done;
    end
  end

  // count in four 16-bit segments, each carried into from registered flags
  // that say which lower segments are all ones
  logic [63:0] time_next;
  logic [3:0]  segment_full;

  always_comb begin
    for (int segment = 0; segment < 4; segment++) begin
      if (set_pending) begin
        time_next[16*segment +: 16] = set_time[16*segment +: 16];
      end else if (adjust_load) begin
        time_next[16*segment +: 16] = adjust_time[16*segment +: 16];
      end else if ((segment_full | (4'b1111 << segment)) == 4'b1111) begin
        time_next[16*segment +: 16] = time_of_day[16*segment +: 16] + 16'd1;
      end else begin
        time_next[16*segment +: 16] = time_of_day[16*segment +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_of_day <= '0;
      segment_full <= '0;
    end else begin
      time_of_day <= time_next;
      for (int segment = 0; segment < 4; segment++) begin
        segment_full[segment] <= &time_next[16*segment +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_high <= '0;
    end else if (capture) begin
      captured_high <= time_of_day[63:32];
    end
  end

endmodule
