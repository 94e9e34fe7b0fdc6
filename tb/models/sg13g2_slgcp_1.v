// Behavioural model of the kit's sg13g2_slgcp_1 clock gate, for the project's own simulations
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  // enable latch, transparent while CLK is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
