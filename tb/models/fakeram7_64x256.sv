// Simulation model of the kit's fakeram7_64x256, which ships only an empty stub
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:63];

  // With +fakeram7_64x256_stuck, bit 200 of word 63 of every instance is stuck at 0, so that a
  // bench run can show that BIST sees a failing template macro.
  bit stuck;

  initial begin
    stuck = $test$plusargs("fakeram7_64x256_stuck");
  end

  // read before write; the output is not held after a cycle without access
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in & ~(stuck && addr_in == 6'd63 ? 256'd1 << 200 : 256'd0);
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
