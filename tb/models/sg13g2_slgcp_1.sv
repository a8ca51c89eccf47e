// ----------------------------------------------------------------
// sg13g2_slgcp_1.sv
// Behavioral clock gate for cycle-based simulation
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
