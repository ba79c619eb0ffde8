// Slice window registers, reached by command beats on the spine. Each command is answered
// exactly once with six reply bytes: tag, status and the read data from its low byte up.
// A commit is answered once the template store has written it; every other command,
// the BIST start included, is answered at once.
module hrw_slice_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // command beat
  input  logic         command_valid,
  input  logic [7:0]   command_tag,
  input  logic         command_write,
  input  logic [7:0]   command_offset,
  input  logic [31:0]  command_data,

  // staged template and commit
  output logic [511:0] staged_head,
  output logic [15:0]  staged_descriptor,
  output logic         commit_request,
  output logic [5:0]   commit_template,
  input  logic         commit_go,

  // memory test
  output logic         bist_start,
  input  logic         bist_done,
  input  logic         bist_passed,
  input  logic [3:0]   bist_failing,

  input  logic         copy_emitted,

  // reply
  output logic         reply_valid,
  output logic [7:0]   reply
);

  localparam logic [7:0] OFFSET_HEAD_DESC = 8'h40;
  localparam logic [7:0] OFFSET_COMMIT = 8'h44;
  localparam logic [7:0] OFFSET_COPIES = 8'h48;
  localparam logic [7:0] OFFSET_STATUS = 8'h4C;
  localparam logic [7:0] OFFSET_BIST = 8'h50;

  logic [7:0]  tag;
  logic        write;
  logic [7:0]  offset;
  logic [31:0] write_data;
  logic        is_head;
  logic        is_descriptor;
  logic        is_commit;
  logic        is_copies;
  logic        is_status;
  logic        is_bist;
  logic        commit_accepted;
  logic        commit_refused;
  logic        immediate;
  logic [31:0] read_data;
  logic [7:0]  status;

  assign tag = command_tag;
  assign write = command_write;
  assign offset = command_offset;
  assign write_data = command_data;
  assign is_head = offset[7:6] == 2'b00 && offset[1:0] == 2'b00;
  assign is_descriptor = offset == OFFSET_HEAD_DESC;
  assign is_commit = offset == OFFSET_COMMIT;
  assign is_copies = offset == OFFSET_COPIES;
  assign is_status = offset == OFFSET_STATUS;
  assign is_bist = offset == OFFSET_BIST && write;
  assign commit_refused = is_commit && write && staged_descriptor[6:0] > 7'd64;
  assign commit_accepted = is_commit && write && !commit_refused;
  assign immediate = command_valid && !commit_accepted;

  // staged head
  for (genvar i = 0; i < 16; i++) begin : g_head
    logic word_clk;

    hrw_clock_gate u_gate (
      .clk(clk),
      .enable(reset || (command_valid && write && is_head && offset[5:2] == 4'(i))),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    logic [31:0] word;

    always_ff @(posedge word_clk) begin
      word <= reset ? 32'd0 : write_data;
    end

    assign staged_head[32*i +: 32] = word;
  end

  // staged descriptor: head length 6:0, L3 offset 12:7, VLAN 13, IPv4 14, UDP 15
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_descriptor <= '0;
    end else if (command_valid && write && is_descriptor) begin
      staged_descriptor <= {write_data[18:16], write_data[13:8], write_data[6:0]};
    end
  end

  // commit
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_request <= 1'b0;
    end else if (command_valid && commit_accepted) begin
      commit_request <= 1'b1;
    end else if (commit_go) begin
      commit_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid && commit_accepted) begin
      commit_template <= write_data[5:0];
    end
  end

  // memory test
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= command_valid && is_bist;
    end
  end

  // copies emitted
  logic [31:0] copies;

  always_ff @(posedge clk) begin
    if (reset) begin
      copies <= '0;
    end else if (copy_emitted) begin
      copies <= copies + 32'd1;
    end
  end

  // read data and status
  always_comb begin
    read_data = '0;
    status = 8'd0;
    if (is_head) begin
      read_data = staged_head[32*offset[5:2] +: 32];
    end else if (is_descriptor) begin
      read_data = {13'd0, staged_descriptor[15:13], 2'd0, staged_descriptor[12:7], 1'b0, staged_descriptor[6:0]};
    end else if (is_copies) begin
      read_data = copies;
    end else if (is_status) begin
      read_data = {20'd0, bist_failing, 6'd0, bist_passed, bist_done};
    end else if (!is_commit && !is_bist) begin
      status = 8'd1;
    end
    if (write) begin
      read_data = '0;
    end
    if (commit_refused) begin
      status = 8'd1;
    end
  end

  // reply
  logic [7:0]  waiting_tag;
  logic [47:0] reply_shift;
  logic [2:0]  reply_count;
  logic        reply_load;
  logic [47:0] reply_bytes;

  always_ff @(posedge clk) begin
    if (command_valid) begin
      waiting_tag <= tag;
    end
  end

  assign reply_load = immediate || (commit_request && commit_go);

  always_comb begin
    if (immediate) begin
      reply_bytes = {read_data, status, tag};
    end else begin
      reply_bytes = {32'd0, 8'd0, waiting_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid <= 1'b0;
      reply_count <= '0;
    end else if (reply_load) begin
      reply_valid <= 1'b1;
      reply_count <= 3'd6;
    end else if (reply_valid) begin
      reply_valid <= reply_count != 3'd1;
      reply_count <= reply_count - 3'd1;
    end
  end

  // The top merges the slices' reply bytes by OR, so an idle slice must drive zero.
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_shift <= '0;
    end else if (reply_load) begin
      reply_shift <= reply_bytes;
    end else if (reply_valid) begin
      reply_shift <= {8'd0, reply_shift[47:8]};
    end
  end

  assign reply = reply_shift[7:0];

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

  assert property (@(posedge clk) disable iff (reset || !checks_armed) command_valid |-> !reply_valid && !commit_request);

endmodule
