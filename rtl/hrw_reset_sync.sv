module hrw_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // plain flops: the kit's scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    second_stage <= first_stage;
  end

  // the tester drives the reset directly while shifting
  assign sync_rst_n = test_mode ? async_rst_n : second_stage;

endmodule
