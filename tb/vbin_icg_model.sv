// =============================================================================
// vbin_icg_model.sv: clock gate cell model for local bench builds
// =============================================================================

`timescale 1ns/1ps

// The kit's own model relies on a UDP and on delayed inputs driven only by
// its specify block, so local Verilator builds use this latch and AND.
module ICGx8DC_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
