// Simulation model of the kit's fakeram_256x128 with a plain write (the kit's ORs)
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  // With +fakeram_256x128_stuck, bit 100 of word 255 of every instance is stuck at 0, so that a
  // bench run can show that BIST sees a failing body macro.
  bit stuck;

  initial begin
    stuck = $test$plusargs("fakeram_256x128_stuck");
  end

  // read before write; the output is not held after a cycle without access
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in & ~(stuck && addr_in == 8'd255 ? 128'd1 << 100 : 128'd0);
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
