// Divide-by-two AXI4-Lite clock from a toggle register and a clock gate
module hrw_clock_div (
  input  logic clk,
  input  logic core_rst_n,
  input  logic lite_rst_n,
  input  logic scan_en,
  output logic lite_clk,
  output logic lite_phase,
  output logic full_rate
);

  logic phase;
  logic both_reset;

  assign both_reset = !core_rst_n && !lite_rst_n;

  // The toggle runs through either reset alone, so that the AXI4-Lite slave
  // can answer during a core reset. With both resets asserted it is held
  // high, which gives it a defined value after power-up and lets lite_clk
  // follow every core edge, so that the slave's own synchroniser still
  // clears it. Holding it low instead would stop lite_clk with the slave
  // out of reset.
  always_ff @(posedge clk) begin
    if (both_reset) begin
      phase <= 1'b1;
    end else begin
      phase <= !phase;
    end
  end

  // The slave stays in reset until the first divided edge, because its
  // paths are timed for one lite_clk period.
  always_ff @(posedge clk) begin
    full_rate <= both_reset;
  end

  hrw_clock_gate u_gate (
    .clk(clk),
    .enable(phase),
    .test_enable(scan_en),
    .gated_clk(lite_clk)
  );

  assign lite_phase = phase;

endmodule
