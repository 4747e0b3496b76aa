`timescale 1ns / 1ps

// read_liberty leaves out the kit's clock gate, whose function is a statetable
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  // enable latch, transparent while CLK is low
  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
