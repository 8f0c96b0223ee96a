// Clock gate models, which read_liberty leaves out of the cell library.

// CLOCK GATE WITH TEST ENABLE
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;

  reg enable;

  always @(*)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

// CLOCK GATE
module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input GATE;
  input CLK;
  output GCLK;

  reg enable;

  always @(*)
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule
