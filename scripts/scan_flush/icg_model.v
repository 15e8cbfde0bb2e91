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

// The flow swaps the gates to a stronger cell of the same function.
module ICGx4_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK (CLK),
    .ENA (ENA),
    .SE  (SE),
    .GCLK(GCLK)
  );

endmodule
