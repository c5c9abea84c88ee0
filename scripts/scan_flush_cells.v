// Clock gates of the IHP SG13G2 cells, which Yosys's read_liberty leaves out.

// The enable is caught while the clock is low, so the gated clock has no glitch.
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;

  always @(CLK or GATE)
    if (!CLK) enable = GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
