// Simulation models of the kit's clock gates
// The Liberty gives these cells as a state table, which the model generator
// does not read. The enable latch is transparent while CLK is low, so an
// enable that changes on the rising edge reaches GCLK only in the next cycle.
// always_latch also runs at time zero, so an enable that is constant from the
// start still opens the latch before the first edge.
`timescale 1ns/1ps

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  logic enable;

  always_latch
    if (CLK === 1'b0)
      enable = GATE | SCE;
    else if (CLK !== 1'b1 && enable !== (GATE | SCE))
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  logic enable;

  always_latch
    if (CLK === 1'b0)
      enable = GATE;
    else if (CLK !== 1'b1 && enable !== GATE)
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule
