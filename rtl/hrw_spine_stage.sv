// One register stage of the spine at slice column COLUMN (slices COLUMN and
// COLUMN+4). The forward spine and the reset pass east through one register,
// and the take of each of the stage's two slices is decoded from the
// descriptor mask or the command's slice select. On the way back the stage
// registers its own slices' credit pulses, forwards those of the columns to
// the east, and ORs the reply bytes of its slices with those from the east.
module hrw_spine_stage #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         scan_en,

  // forward from the west
  input  logic         reset_in_n,
  input  logic         valid_in,
  input  logic         cmd_in,
  input  logic [255:0] data_in,
  input  logic         desc_valid_in,
  input  logic [55:0]  desc_in,

  // forward to the east and to the stage's slices
  output logic         reset_out_n,
  output logic         valid_out,
  output logic         cmd_out,
  output logic [255:0] data_out,
  output logic         desc_valid_out,
  output logic [55:0]  desc_out,
  output logic         take_north,
  output logic         take_south,

  // return from the stage's slices
  input  logic         north_credit_word,
  input  logic         north_credit_context,
  input  logic         north_stream_ready,
  input  logic         north_reply_valid,
  input  logic [7:0]   north_reply,
  input  logic         south_credit_word,
  input  logic         south_credit_context,
  input  logic         south_stream_ready,
  input  logic         south_reply_valid,
  input  logic [7:0]   south_reply,

  // return from the east, one bit per slice; bits of this and western columns are zero
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   east_credit_word,
  input  logic [7:0]   east_credit_context,
  input  logic [7:0]   east_stream_ready,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         east_reply_valid,
  input  logic [7:0]   east_reply,

  // return to the west
  output logic [7:0]   west_credit_word,
  output logic [7:0]   west_credit_context,
  output logic [7:0]   west_stream_ready,
  output logic         west_reply_valid,
  output logic [7:0]   west_reply
);

  localparam int NORTH = COLUMN;
  localparam int SOUTH = COLUMN + 4;

  logic data_clk;
  logic desc_clk;
  logic take_north_next;
  logic take_south_next;

  // forward control
  assign take_north_next = (desc_valid_in && desc_in[NORTH]) || (valid_in && cmd_in && data_in[NORTH]);
  assign take_south_next = (desc_valid_in && desc_in[SOUTH]) || (valid_in && cmd_in && data_in[SOUTH]);

  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_in_n) begin
      valid_out <= 1'b0;
      cmd_out <= 1'b0;
      desc_valid_out <= 1'b0;
      take_north <= 1'b0;
      take_south <= 1'b0;
    end else begin
      valid_out <= valid_in;
      cmd_out <= cmd_in;
      desc_valid_out <= desc_valid_in;
      take_north <= take_north_next;
      take_south <= take_south_next;
    end
  end

  // forward data, clocked only when a beat or a descriptor word passes
  hrw_clock_gate u_data_gate (
    .clk(clk),
    .enable(valid_in),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

  // word 1 follows word 0 without a valid of its own
  hrw_clock_gate u_desc_gate (
    .clk(clk),
    .enable(desc_valid_in || desc_valid_out),
    .test_enable(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_out <= desc_in;
  end

  // credit pulses by slice
  for (genvar slice = 0; slice < 8; slice++) begin : g_credit
    if (slice == NORTH || slice == SOUTH) begin : g_own
      always_ff @(posedge clk) begin
        if (!reset_in_n) begin
          west_credit_word[slice] <= 1'b0;
          west_credit_context[slice] <= 1'b0;
          west_stream_ready[slice] <= 1'b0;
        end else if (slice == NORTH) begin
          west_credit_word[slice] <= north_credit_word;
          west_credit_context[slice] <= north_credit_context;
          west_stream_ready[slice] <= north_stream_ready;
        end else begin
          west_credit_word[slice] <= south_credit_word;
          west_credit_context[slice] <= south_credit_context;
          west_stream_ready[slice] <= south_stream_ready;
        end
      end
    end else if (slice % 4 > COLUMN) begin : g_east
      always_ff @(posedge clk) begin
        if (!reset_in_n) begin
          west_credit_word[slice] <= 1'b0;
          west_credit_context[slice] <= 1'b0;
          west_stream_ready[slice] <= 1'b0;
        end else begin
          west_credit_word[slice] <= east_credit_word[slice];
          west_credit_context[slice] <= east_credit_context[slice];
          west_stream_ready[slice] <= east_stream_ready[slice];
        end
      end
    end else begin : g_west
      assign west_credit_word[slice] = 1'b0;
      assign west_credit_context[slice] = 1'b0;
      assign west_stream_ready[slice] = 1'b0;
    end
  end

  // reply bytes, only one command is outstanding
  always_ff @(posedge clk) begin
    if (!reset_in_n) begin
      west_reply_valid <= 1'b0;
    end else begin
      west_reply_valid <= north_reply_valid || south_reply_valid || east_reply_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_reply <= (north_reply_valid ? north_reply : 8'd0)
                | (south_reply_valid ? south_reply : 8'd0)
                | (east_reply_valid ? east_reply : 8'd0);
  end

endmodule
