// Behavioural model of the kit's clock gate for builds outside the sign-off
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);
  logic enable;

  // transparent while the clock is low
  always_latch if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
