module ICGx4_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // the stronger clock gate behaves as the x1 gate, whose model serves both
  ICGx1_ASAP7_75t_L u_gate (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
