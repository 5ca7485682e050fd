// ====================================================================
// vrf_clock_gate.sv   Integrated clock gate from the cell library
// ====================================================================

module vrf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (enable),
    .SE   (test_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
