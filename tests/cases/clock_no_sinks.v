// Bad input of the clock tree check: clk drives one buffer and no register
module pga (clk, probe);
  input clk;
  output probe;

  BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(probe));
endmodule
