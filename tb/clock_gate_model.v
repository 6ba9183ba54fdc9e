// ============================================================================
// clock_gate_model.v  Behavioural sg13g2_slgcp_1 for standalone simulation
// ============================================================================

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latch;

  // Transparent while CLK is low, as in the cell
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
