// ============================================================================
// vbin_clock_gate.sv
// Unit clock gate on the kit ICG cell
// ============================================================================

module vbin_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Strong LVT gate, placed near the clock root to save insertion delay
  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
