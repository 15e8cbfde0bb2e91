// Scan flush testbench of the pga netlist
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 64;

  logic              clk = 1'b0;
  logic              rst_n;
  logic [127:0]      s_axis_tdata;
  logic              s_axis_tuser;
  logic              s_axis_tlast;
  logic              s_axis_tvalid;
  logic              s_axis_tready;
  logic [127:0]      m_axis_tdata;
  logic              m_axis_tuser;
  logic              m_axis_tlast;
  logic              m_axis_tvalid;
  logic              m_axis_tready;
  logic              done;
  logic              error;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  pga dut (.*);

  int lengths [CHAINS];
  int parities [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [CHAINS-1:0] pattern [];

  initial begin
    string chain_file;
    int file;
    int chain;
    int length;
    int parity;
    int longest;
    int cycles;
    int failed;

    // chain lengths and parities from the netlist trace
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "scan_flush FAIL: no +chains= file given");
    file = $fopen(chain_file, "r");
    if (file == 0)
      $fatal(1, "scan_flush FAIL: cannot read %s", chain_file);
    for (int index = 0; index < CHAINS; index++)
      lengths[index] = -1;
    while ($fscanf(file, "%d %d %d\n", chain, length, parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || lengths[chain] != -1)
        $fatal(1, "scan_flush FAIL: chain %0d is out of range or listed twice in %s", chain, chain_file);
      lengths[chain] = length;
      parities[chain] = parity;
    end
    if (!$feof(file))
      $fatal(1, "scan_flush FAIL: unparsed line in %s", chain_file);
    $fclose(file);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (lengths[index] <= 0)
        $fatal(1, "scan_flush FAIL: chain %0d has no length in %s", index, chain_file);
      if (parities[index] != 0 && parities[index] != 1)
        $fatal(1, "scan_flush FAIL: chain %0d has parity %0d", index, parities[index]);
      if (lengths[index] > longest)
        longest = lengths[index];
    end

    // shift
    // Every input of the functional ports toggles at random, so anything that
    // leaks into a chain in shift mode shows as a mismatch.
    cycles = longest + EXTRA_CYCLES;
    pattern = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= lengths[index]) begin
          compared[index]++;
          if (scan_out[index] !== (pattern[cycle - lengths[index]][index] ^ parities[index][0])) begin
            if (mismatches[index] == 0)
              first_mismatch[index] = cycle;
            mismatches[index]++;
          end
        end
      end
      pattern[cycle] = CHAINS'($urandom);
      scan_in = pattern[cycle];
      rst_n = 1'($urandom);
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_axis_tuser = 1'($urandom);
      s_axis_tlast = 1'($urandom);
      s_axis_tvalid = 1'($urandom);
      m_axis_tready = 1'($urandom);
      #2.5 clk = 1'b1;
      #2.5 clk = 1'b0;
    end

    // verdict
    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (mismatches[index] == 0)
        $display("chain %2d: length %0d, parity %0d, cycles compared %0d, mismatches 0",
                 index, lengths[index], parities[index], compared[index]);
      else
        $display("chain %2d: length %0d, parity %0d, cycles compared %0d, mismatches %0d, first at cycle %0d",
                 index, lengths[index], parities[index], compared[index], mismatches[index],
                 first_mismatch[index]);
      if (mismatches[index] != 0 || compared[index] == 0)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "scan_flush FAIL: %0d of %0d chains", failed, CHAINS);
    $display("scan_flush PASS");
    $finish;
  end

endmodule
