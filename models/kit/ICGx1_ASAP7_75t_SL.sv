module ICGx1_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // the SLVT clock gate behaves as the LVT one, whose model serves both
  ICGx1_ASAP7_75t_L u_gate (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
