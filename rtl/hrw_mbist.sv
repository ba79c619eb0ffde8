// March C- on the two body macros (256 words) and the two template macros (64 words) side
// by side: write 0; up read 0 write 1; up read 1 write 0; down read 0 write 1; down read 1
// write 0; read 0. The template macros take part while the address is below 64, so they
// see every element in the same order. Reads are compared one cycle later, when the macro
// output is valid, and each macro keeps its own fail flag.
module hrw_mbist (
  input  logic         clk,
  input  logic         reset,

  input  logic         start,
  output logic         active,

  // macro ports
  output logic         body_enable,
  output logic         template_enable,
  output logic         write,
  output logic [7:0]   address,
  output logic         pattern,
  input  logic [127:0] body_low_data,
  input  logic [127:0] body_high_data,
  input  logic [255:0] template_low_data,
  input  logic [255:0] template_high_data,

  // results: body low, body high, template low, template high
  output logic         done,
  output logic         passed,
  output logic [3:0]   failing
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] element;
  logic       second_half;
  logic       paired;
  logic       descending;
  logic       read;
  logic       read_value;
  logic       address_step;
  logic       address_end;
  logic       element_end;
  logic       compare_body;
  logic       compare_template;
  logic       expected;
  logic       last_compare;
  logic       finished;

  assign paired = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read = element == LAST_ELEMENT || (paired && !second_half);
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write = !read;
  assign pattern = (element == 3'd1 || element == 3'd3) ? 1'b1 : 1'b0;
  assign body_enable = active;
  assign template_enable = active && address[7:6] == 2'b00;
  assign address_step = !paired || second_half;
  assign address_end = descending ? address == 8'd0 : address == 8'd255;
  assign element_end = address_step && address_end;

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      element <= '0;
      second_half <= 1'b0;
      address <= '0;
    end else if (start && !active) begin
      active <= 1'b1;
      element <= '0;
      second_half <= 1'b0;
      address <= '0;
    end else if (active) begin
      second_half <= paired && !second_half;
      if (element_end) begin
        if (element == LAST_ELEMENT) begin
          active <= 1'b0;
        end
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end else if (address_step) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // compare one cycle after each read
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_body <= 1'b0;
      compare_template <= 1'b0;
      last_compare <= 1'b0;
      finished <= 1'b0;
    end else begin
      compare_body <= active && read;
      compare_template <= template_enable && read;
      last_compare <= active && element == LAST_ELEMENT && element_end;
      finished <= last_compare;
    end
  end

  always_ff @(posedge clk) begin
    expected <= read_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      failing <= '0;
      done <= 1'b0;
      passed <= 1'b0;
    end else if (start && !active) begin
      failing <= '0;
      done <= 1'b0;
      passed <= 1'b0;
    end else begin
      if (compare_body && body_low_data != {128{expected}}) begin
        failing[0] <= 1'b1;
      end
      if (compare_body && body_high_data != {128{expected}}) begin
        failing[1] <= 1'b1;
      end
      if (compare_template && template_low_data != {256{expected}}) begin
        failing[2] <= 1'b1;
      end
      if (compare_template && template_high_data != {256{expected}}) begin
        failing[3] <= 1'b1;
      end
      if (finished) begin
        done <= 1'b1;
        passed <= failing == 4'd0;
      end
    end
  end

endmodule
