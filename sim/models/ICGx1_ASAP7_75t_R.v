// Behavioural model of the kit's integrated clock gate for simulation.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Blocking update: the latch only opens while CLK is low, so it cannot race the rising edge.
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
