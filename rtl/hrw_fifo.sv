// First-in first-out queue of any depth with one clock-gated register bank per entry. The
// pointers are one-hot, so the read is a plain AND-OR across the entries.
module hrw_fifo #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             pop_data,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] entry [DEPTH];

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    hrw_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_select[i]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entry[i] = entry_data;
  end

  always_comb begin
    pop_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pop_data = pop_data | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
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

  assert property (@(posedge clk) disable iff (reset || !checks_armed) !(push && !pop && count == COUNT_BITS'(DEPTH)));
  assert property (@(posedge clk) disable iff (reset || !checks_armed) !(pop && count == 0));

endmodule
