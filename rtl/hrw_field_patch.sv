// Writes the VLAN TCI, the outer IPv4 total length and header checksum and the UDP length
// into a 64-byte head. The L3 offset is decoded one cycle ahead, so the checksum needs no
// extraction: every aligned 16-bit word of the head is masked to the IPv4 header window and
// summed in an end-around-carry carry-save tree (first stage), then added and folded
// (second stage). For an odd offset the aligned sum is the header sum with its bytes swapped.
module hrw_field_patch
  import hrw_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  // copy information from the template address register, one cycle before the head
  input  logic [6:0]              head_length,
  input  logic [5:0]              offset,
  input  logic [2:0]              flags,
  input  logic [13:0]             length,
  input  logic [15:0]             tci,
  input  logic [8:0]              copy_beats,
  input  logic [8:0]              copy_words,

  // head register
  input  logic                    head_valid,
  input  logic [511:0]            head,

  // patched head, one cycle after the second stage
  output logic                    patched_valid,
  output logic [511:0]            patched_head,
  output logic [6:0]              patched_head_length,
  output logic [8:0]              patched_beats,
  output logic [8:0]              patched_words,
  output logic [4:0]              patched_trailer_lane
);

  localparam int OPERANDS = 33;
  localparam int LEVELS = 8;

  function automatic int level_operands(input int level);
    int count;
    count = OPERANDS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  logic vlan_flag;
  logic ipv4_flag;
  logic udp_flag;

  // offset decode
  logic [63:0]             offset_decode;
  logic [63:0]             sum_mask;
  logic [15:0]             total_length;
  logic [15:0]             udp_length;

  always_comb begin
    offset_decode = 64'd1 << offset;
    sum_mask = '0;
    for (int k = 0; k < 20; k++) begin
      if (k != 2 && k != 3 && k != 10 && k != 11) begin
        sum_mask = sum_mask | (offset_decode << k);
      end
    end
  end

  assign total_length = {9'd0, head_length} + {2'd0, length} + 16'd8 - {10'd0, offset};
  assign udp_length = total_length - 16'd20;

  logic [15:0]             decode_tci;
  logic [2:0]              decode_flags;
  logic [15:0]             decode_total;
  logic [15:0]             decode_udp;
  logic [63:0]             decode_offset;
  logic [63:0]             decode_mask;
  logic                    decode_odd;
  logic [6:0]              decode_head_length;
  logic [8:0]              decode_beats;
  logic [8:0]              decode_words;
  logic [4:0]              decode_lane;

  // The template address register holds its copy for two cycles and the decode registers
  // are read only in the cycle after it, so they load every cycle.
  always_ff @(posedge clk) begin
    decode_tci <= tci;
    decode_flags <= flags;
    decode_total <= total_length;
    decode_udp <= udp_length;
    decode_offset <= offset_decode;
    decode_mask <= sum_mask;
    decode_odd <= offset[0];
    decode_head_length <= head_length;
    decode_beats <= copy_beats;
    decode_words <= copy_words;
    decode_lane <= head_length[4:0] + length[4:0];
  end

  assign vlan_flag = decode_flags[0];
  assign ipv4_flag = decode_flags[1];
  assign udp_flag = decode_flags[2];

  // first stage: VLAN field and masked header words
  logic [7:0]  vlan_bytes [64];

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      vlan_bytes[p] = head[8*p +: 8];
    end
    if (vlan_flag) begin
      vlan_bytes[14] = decode_tci[15:8];
      vlan_bytes[15] = decode_tci[7:0];
    end
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int INPUTS = level_operands(level);

    logic [15:0] operand [INPUTS];

    if (level == 0) begin : g_first
      for (genvar k = 0; k < 32; k++) begin : g_word
        assign operand[k] = {vlan_bytes[2*k] & {8{decode_mask[2*k]}}, vlan_bytes[2*k+1] & {8{decode_mask[2*k+1]}}};
      end
      assign operand[32] = decode_odd ? {decode_total[7:0], decode_total[15:8]} : decode_total;
    end else begin : g_reduce
      // end-around-carry compressors keep every partial sum in 16 bits modulo 65535
      localparam int PREVIOUS = level_operands(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_compress
        logic [15:0] a;
        logic [15:0] b;
        logic [15:0] c;
        logic [15:0] majority;

        assign a = g_level[level-1].operand[3*g];
        assign b = g_level[level-1].operand[3*g+1];
        assign c = g_level[level-1].operand[3*g+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign operand[2*g] = a ^ b ^ c;
        assign operand[2*g+1] = {majority[14:0], majority[15]};
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : g_pass
        assign operand[r - GROUPS] = g_level[level-1].operand[r];
      end
    end
  end

  logic                    stage_valid;
  logic [511:0]            stage_head;
  logic [15:0]             stage_sum;
  logic [15:0]             stage_carry;
  logic                    stage_ipv4;
  logic                    stage_udp;
  logic                    stage_odd;
  logic [63:0]             stage_offset;
  logic [15:0]             stage_total;
  logic [15:0]             stage_udp_length;
  logic                    stage_clk;
  logic [511:0]            vlan_head;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      vlan_head[8*p +: 8] = vlan_bytes[p];
    end
  end

  hrw_clock_gate u_stage_gate (
    .clk(clk),
    .enable(head_valid),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_head <= vlan_head;
    stage_sum <= g_level[LEVELS].operand[0];
    stage_carry <= g_level[LEVELS].operand[1];
    stage_ipv4 <= ipv4_flag;
    stage_udp <= udp_flag;
    stage_odd <= decode_odd;
    stage_offset <= decode_offset;
    stage_total <= decode_total;
    stage_udp_length <= decode_udp;
    patched_head_length <= decode_head_length;
    patched_beats <= decode_beats;
    patched_words <= decode_words;
    patched_trailer_lane <= decode_lane;
  end

  // second stage: end-around-carry add, byte order, complement
  logic [16:0] carry_sum;
  logic [15:0] carry_sum_plus;
  logic [15:0] ones_sum;
  logic [15:0] header_sum;
  logic [15:0] checksum;

  // the end-around carry selects between two sums computed side by side
  assign carry_sum = {1'b0, stage_sum} + {1'b0, stage_carry};
  assign carry_sum_plus = stage_sum + stage_carry + 16'd1;
  assign ones_sum = carry_sum[16] ? carry_sum_plus : carry_sum[15:0];
  assign header_sum = stage_odd ? {ones_sum[7:0], ones_sum[15:8]} : ones_sum;

  // the checksum register is read only in the cycle after it is loaded
  always_ff @(posedge clk) begin
    checksum <= ~header_sum;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      patched_valid <= 1'b0;
    end else begin
      stage_valid <= head_valid;
      patched_valid <= stage_valid;
    end
  end

  // length and checksum fields into the head, which the first stage register still holds
  always_comb begin
    patched_head = stage_head;
    for (int p = 2; p < 64; p++) begin
      if (stage_ipv4 && stage_offset[p-2]) begin
        patched_head[8*p +: 8] = stage_total[15:8];
      end
    end
    for (int p = 3; p < 64; p++) begin
      if (stage_ipv4 && stage_offset[p-3]) begin
        patched_head[8*p +: 8] = stage_total[7:0];
      end
    end
    for (int p = 10; p < 64; p++) begin
      if (stage_ipv4 && stage_offset[p-10]) begin
        patched_head[8*p +: 8] = checksum[15:8];
      end
    end
    for (int p = 11; p < 64; p++) begin
      if (stage_ipv4 && stage_offset[p-11]) begin
        patched_head[8*p +: 8] = checksum[7:0];
      end
    end
    for (int p = 24; p < 64; p++) begin
      if (stage_udp && stage_offset[p-24]) begin
        patched_head[8*p +: 8] = stage_udp_length[15:8];
      end
    end
    for (int p = 25; p < 64; p++) begin
      if (stage_udp && stage_offset[p-25]) begin
        patched_head[8*p +: 8] = stage_udp_length[7:0];
      end
    end
  end

endmodule
