// Checks that the simulation models start unknown and still work
module model_probe_tb;

  import reset_monitor::*;

  localparam int HalfPeriod = 5;

  int failures = 0;

  // Only the low width bits are compared.
  task automatic expect_value(string what, logic [127:0] actual, logic [127:0] expected, int width = 1);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (actual[bit_index] !== expected[bit_index]) begin
        $display("model_probe: %s is %h, expected %h in the low %0d bits", what, actual, expected, width);
        failures++;
        return;
      end
  endtask

  // flops of the netlist
  // flop_probes.svh is written by reset_four_state.sh with one probe per
  // sequential cell type of the netlist. It declares flop_clock,
  // flop_outputs and flop_output_name().
  `include "flop_probes.svh"

  // clock gate
  logic gate_clock = 1'b0;
  logic gate_enable;
  logic gate_test_enable = 1'b0;
  wire  gated_clock;

  ICGx1_ASAP7_75t_R u_gate (
    .GCLK(gated_clock),
    .CLK (gate_clock),
    .ENA (gate_enable),
    .SE  (gate_test_enable)
  );

  // SRAM macros
  logic         ram_clock = 1'b0;
  logic         ram_ce = 1'b0;
  logic         ram_we = 1'b0;
  logic [7:0]   ram_addr = '0;
  logic [127:0] ram_wdata = '0;
  wire  [127:0] bank_rdata;
  wire  [63:0]  accum_rdata;
  wire  [31:0]  phase_rdata;

  fakeram_256x128 u_bank (
    .rd_out (bank_rdata),
    .addr_in(ram_addr),
    .we_in  (ram_we),
    .wd_in  (ram_wdata),
    .clk    (ram_clock),
    .ce_in  (ram_ce)
  );

  fakeram_256x64 u_accum (
    .rd_out (accum_rdata),
    .addr_in(ram_addr),
    .we_in  (ram_we),
    .wd_in  (ram_wdata[63:0]),
    .clk    (ram_clock),
    .ce_in  (ram_ce)
  );

  fakeram7_256x32 u_phase (
    .rd_out (phase_rdata),
    .addr_in(ram_addr),
    .we_in  (ram_we),
    .wd_in  (ram_wdata[31:0]),
    .clk    (ram_clock),
    .ce_in  (ram_ce)
  );

  task automatic ram_cycle(logic ce, logic we, logic [7:0] addr, logic [127:0] wdata);
    ram_ce = ce;
    ram_we = we;
    ram_addr = addr;
    ram_wdata = wdata;
    #HalfPeriod ram_clock = 1'b1;
    #HalfPeriod ram_clock = 1'b0;
  endtask

  localparam logic [127:0] Pattern = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;

  initial begin
    // flops start unknown, then capture
    #1;
    for (int index = 0; index < FlopOutputs; index++)
      if (flop_outputs[index] === 1'b0 || flop_outputs[index] === 1'b1) begin
        $display("model_probe: %s starts at %b instead of X", flop_output_name(index), flop_outputs[index]);
        failures++;
      end
    repeat (2) begin
      #HalfPeriod flop_clock = 1'b1;
      #HalfPeriod flop_clock = 1'b0;
    end
    for (int index = 0; index < FlopOutputs; index++)
      if (flop_outputs[index] !== 1'b0 && flop_outputs[index] !== 1'b1) begin
        $display("model_probe: %s is still %b after two clock edges", flop_output_name(index), flop_outputs[index]);
        failures++;
      end

    // unknown enable gives an unknown gated clock and is counted
    check_clock_gates = 1'b1;
    #HalfPeriod gate_clock = 1'b1;
    #1 expect_value("gated clock with an unknown enable", gated_clock, 'x);
    expect_value("count of unknown gate edges", unknown_gate_edges, 1, 32);
    #HalfPeriod gate_clock = 1'b0;
    check_clock_gates = 1'b0;

    // gate opens, closes, and ignores the enable while the clock is high
    gate_enable = 1'b1;
    #HalfPeriod gate_clock = 1'b1;
    #1 expect_value("gated clock, enable high", gated_clock, 1'b1);
    #HalfPeriod gate_clock = 1'b0;
    gate_enable = 1'b0;
    #HalfPeriod gate_clock = 1'b1;
    #1 expect_value("gated clock, enable low", gated_clock, 1'b0);
    gate_enable = 1'b1;
    #1 expect_value("gated clock, enable raised while the clock is high", gated_clock, 1'b0);
    #HalfPeriod gate_clock = 1'b0;
    gate_enable = 1'b0;
    gate_test_enable = 1'b1;
    #HalfPeriod gate_clock = 1'b1;
    #1 expect_value("gated clock, test enable high", gated_clock, 1'b1);
    #HalfPeriod gate_clock = 1'b0;

    // words read X until written
    ram_cycle(1'b1, 1'b0, 8'd3, '0);
    expect_value("bank word 3 before any write", bank_rdata, 'x, 128);
    expect_value("accumulator word 3 before any write", accum_rdata, 'x, 64);
    expect_value("phase word 3 before any write", phase_rdata, 'x, 32);
    ram_cycle(1'b1, 1'b1, 8'd3, Pattern);
    ram_cycle(1'b1, 1'b0, 8'd3, '0);
    expect_value("bank word 3 after a write", bank_rdata, Pattern, 128);
    expect_value("accumulator word 3 after a write", accum_rdata, Pattern[63:0], 64);
    expect_value("phase word 3 after a write", phase_rdata, Pattern[31:0], 32);
    ram_cycle(1'b0, 1'b0, 8'd4, '0);
    expect_value("bank read data held without ce", bank_rdata, Pattern, 128);
    ram_cycle(1'b1, 1'b0, 8'd4, '0);
    expect_value("bank word 4 never written", bank_rdata, 'x, 128);
    ram_cycle(1'b1, 1'bx, 8'd5, '0);
    ram_cycle(1'b1, 1'b0, 8'd3, '0);
    expect_value("bank word 3 after a write enable X elsewhere", bank_rdata, Pattern, 128);
    ram_cycle(1'b1, 1'b1, 8'bx, '0);
    ram_cycle(1'b1, 1'b0, 8'd3, '0);
    expect_value("bank word 3 after a write to an unknown address", bank_rdata, 'x, 128);

    if (failures == 0) begin
      $display("model_probe PASS, flop outputs probed: %0d", FlopOutputs);
      $finish;
    end
    $display("model_probe FAIL");
    $fatal(1, "model_probe: %0d failures", failures);
  end

endmodule
