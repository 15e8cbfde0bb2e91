// ICGx1_ASAP7_75t_R with X propagation, in place of the kit's statetable cell
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  import reset_monitor::*;

  reg enable_latched;

  // enable latch, open while CLK is low
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latched = ENA | SE;
    else if (CLK !== 1'b1 && enable_latched !== (ENA | SE))
      enable_latched = 1'bx;

  assign GCLK = CLK & enable_latched;

  // The cell models clock on a 0 to X edge as if it were a clean edge, so an
  // unknown enable would look like an open gate. Every such edge inside the
  // checked window is counted and fails the check instead.
  always @(posedge CLK)
    if (check_clock_gates && enable_latched !== 1'b0 && enable_latched !== 1'b1) begin
      if (unknown_gate_edges == 0)
        first_unknown_gate_edge = next_edge;
      unknown_gate_edges++;
      if (unknown_gate_edges <= 10)
        $display("reset_four_state: clock gate %m has an unknown enable at edge %0d", next_edge);
    end

endmodule

// The flow swaps the gates to a stronger cell of the same function.
module ICGx4_ASAP7_75t_SL (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  ICGx1_ASAP7_75t_R u_gate (
    .GCLK(GCLK),
    .CLK (CLK),
    .ENA (ENA),
    .SE  (SE)
  );

endmodule
