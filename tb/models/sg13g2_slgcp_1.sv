// Functional model of the kit's clock-gate cell for the make targets. The
// kit's own model takes its inputs through timing-check nets, which stay
// undriven in a two-state simulation.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_gate;

  always_latch
    if (!CLK)
      open_gate = GATE | SCE;

  assign GCLK = CLK & open_gate;

endmodule
