// ==================================================================
// rbf_clock_gate.sv
// Integrated clock gate wrapper
// ==================================================================
module rbf_clock_gate (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  ICGx1_ASAP7_75t_L u_cell (
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK),
    .GCLK (GCLK)
  );

endmodule
