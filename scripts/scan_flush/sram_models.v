// Stand-ins for the SRAM macros, which are on no scan chain

module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);
  assign rd_out = 0;
endmodule

module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);
  assign rd_out = 0;
endmodule

module fakeram7_256x32 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [31:0] wd_in,
  output [31:0] rd_out
);
  assign rd_out = 0;
endmodule
