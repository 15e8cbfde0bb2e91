// Simulation model of the kit's integrated clock gate
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // The enable latch is transparent while CLK is low, as in the Liberty
  // statetable that read_liberty skips.
  reg enable_latched;

  always @(*)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
