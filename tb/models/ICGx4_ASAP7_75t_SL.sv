// The split gates' cell behaves as the RTL's clock gate, for own simulations of netlists
module ICGx4_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_L u_gate (
    .GCLK(GCLK),
    .ENA(ENA),
    .SE(SE),
    .CLK(CLK)
  );

endmodule
