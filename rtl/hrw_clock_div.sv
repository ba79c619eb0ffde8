// Divide-by-two AXI4-Lite clock from a toggle register and a clock gate
module hrw_clock_div (
  input  logic clk,
  input  logic core_rst_n,
  input  logic lite_rst_n,
  input  logic scan_en,
  output logic lite_clk,
  output logic lite_phase
);

  logic phase;

  // The toggle runs through either reset alone, so that the AXI4-Lite slave
  // can answer during a core reset and its own synchroniser can clear. It is
  // held low only while both domains are in reset, which gives it a defined
  // value after power-up.
  always_ff @(posedge clk) begin
    if (!core_rst_n && !lite_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  hrw_clock_gate u_gate (
    .clk(clk),
    .enable(phase),
    .test_enable(scan_en),
    .gated_clk(lite_clk)
  );

  assign lite_phase = phase;

endmodule
