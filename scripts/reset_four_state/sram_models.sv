// Single-port SRAM macros whose words read X until written

module reset_sram_model #(
  parameter int Bits = 128
) (
  output reg [Bits-1:0] rd_out,
  input      [7:0]      addr_in,
  input                 we_in,
  input      [Bits-1:0] wd_in,
  input                 clk,
  input                 ce_in
);

  reg [Bits-1:0] memory [0:255];

  // The macro views leave the read port undefined in a write cycle, so it
  // reads X there. An unknown control or address corrupts every word that
  // the access could have written.
  always @(posedge clk)
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in))
      rd_out <= memory[addr_in];
    else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in))
          for (int word = 0; word < 256; word++)
            memory[word] <= 'x;
        else
          memory[addr_in] <= 'x;
      end
    end

endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);

  reset_sram_model #(.Bits(128)) u_model (.*);

endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  reset_sram_model #(.Bits(64)) u_model (.*);

endmodule

module fakeram7_256x32 (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);

  reset_sram_model #(.Bits(32)) u_model (.*);

endmodule
