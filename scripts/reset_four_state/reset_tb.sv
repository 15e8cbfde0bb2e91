// Four-state reset check of the pga netlist with idle inputs
module reset_four_state_tb;

  import reset_monitor::*;

  localparam int HalfPeriod = 5;
  localparam int Outputs = 6;
  localparam int FirstKnownEdge = 4;
  localparam int ReadyRiseLimit = 4;
  localparam int ReportedEvents = 5;

  int reset_cycles = 2;
  int idle_cycles = 300;
  bit check_idle_sideband = 1'b0;

  // stimulus
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         m_axis_tready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          s_axis_tready;
  wire [127:0]  m_axis_tdata;
  wire          m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  wire          done;
  wire          error;
  wire [15:0]   scan_out;

  pga dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .done         (done),
    .error        (error),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #HalfPeriod clk = !clk;

  // control outputs
  // Bits 0 to 3 must also be low while rst_n is sampled low. The sideband
  // bits 4 and 5 travel with m_axis_tdata in an output register without
  // reset and only count while m_axis_tvalid is high, as in AXI4-Stream,
  // unless +check_idle_sideband is given.
  wire [Outputs-1:0] control = {m_axis_tlast, m_axis_tuser, error, done, m_axis_tvalid, s_axis_tready};

  function automatic string output_name(int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "done";
      3: return "error";
      4: return "m_axis_tuser";
      default: return "m_axis_tlast";
    endcase
  endfunction

  int edge_count = 0;
  int release_edge;
  int last_edge;
  int first_known [Outputs];
  int last_unknown [Outputs];
  int unknown_edges [Outputs];
  int failing_unknown [Outputs];
  int high_in_reset [Outputs];
  int high_after_release [Outputs];
  int ready_rise = -1;
  int failures = 0;

  initial begin
    if ($value$plusargs("reset_cycles=%d", reset_cycles) && reset_cycles < 1)
      $fatal(1, "reset_four_state: reset_cycles must be at least 1");
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    check_idle_sideband = $test$plusargs("check_idle_sideband");
    release_edge = reset_cycles + 1;
    last_edge = release_edge + idle_cycles;
    for (int index = 0; index < Outputs; index++) begin
      first_known[index] = 0;
      last_unknown[index] = 0;
      unknown_edges[index] = 0;
      failing_unknown[index] = 0;
      high_in_reset[index] = 0;
      high_after_release[index] = 0;
    end
    $display("reset_four_state: rst_n low for %0d cycles, first sampled high at edge %0d, %0d idle cycles after that",
             reset_cycles, release_edge, idle_cycles);
  end

  // Outputs are sampled half a cycle after each rising edge, and rst_n
  // changes on the falling edge after edge reset_cycles.
  always @(negedge clk) begin
    edge_count++;
    next_edge = edge_count + 1;
    if (edge_count == FirstKnownEdge - 1)
      check_clock_gates = 1'b1;
    if (edge_count == reset_cycles)
      rst_n = 1'b1;

    for (int index = 0; index < Outputs; index++) begin
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        last_unknown[index] = edge_count;
        if (edge_count >= FirstKnownEdge) begin
          unknown_edges[index]++;
          if (index < 4 || check_idle_sideband || m_axis_tvalid !== 1'b0) begin
            failing_unknown[index]++;
            if (failing_unknown[index] <= ReportedEvents)
              $display("reset_four_state: %s is %b after edge %0d", output_name(index), control[index], edge_count);
          end
        end
      end else begin
        if (first_known[index] == 0)
          first_known[index] = edge_count;
        if (control[index] === 1'b1 && index < 4 && edge_count >= FirstKnownEdge && edge_count < release_edge) begin
          high_in_reset[index]++;
          if (high_in_reset[index] <= ReportedEvents)
            $display("reset_four_state: %s is high after edge %0d while rst_n is low", output_name(index), edge_count);
        end
        if (control[index] === 1'b1 && edge_count >= release_edge)
          high_after_release[index]++;
      end
    end

    if (ready_rise < 0 && edge_count >= release_edge && s_axis_tready === 1'b1)
      ready_rise = edge_count - release_edge;

    if (edge_count == last_edge)
      finish_check();
  end

  function automatic string edge_text(bit reached, int edge_number);
    if (!reached)
      return "never";
    return $sformatf("%0d", edge_number);
  endfunction

  task automatic finish_check();
    $display("reset_four_state: %-14s %12s %12s %14s %14s %14s", "output", "first known", "known from",
             "unknown edges", "failing edges", "high edges");
    for (int index = 0; index < Outputs; index++)
      $display("reset_four_state: %-14s %12s %12s %14d %14d %14d", output_name(index),
               edge_text(first_known[index] > 0, first_known[index]),
               edge_text(last_unknown[index] < last_edge, last_unknown[index] + 1),
               unknown_edges[index], failing_unknown[index], high_after_release[index]);
    if (!check_idle_sideband)
      $display("reset_four_state: m_axis_tuser and m_axis_tlast fail only while m_axis_tvalid is high");

    for (int index = 0; index < Outputs; index++) begin
      if (failing_unknown[index] > 0) begin
        $display("reset_four_state: %s is unknown at %0d edges from edge %0d on",
                 output_name(index), failing_unknown[index], FirstKnownEdge);
        failures++;
      end
      if (high_in_reset[index] > 0) begin
        $display("reset_four_state: %s is high at %0d edges while rst_n is low",
                 output_name(index), high_in_reset[index]);
        failures++;
      end
    end

    if (ready_rise < 0) begin
      $display("reset_four_state: s_axis_tready never rises after release");
      failures++;
    end else if (ready_rise > ReadyRiseLimit) begin
      $display("reset_four_state: s_axis_tready rises %0d cycles after release, later than %0d",
               ready_rise, ReadyRiseLimit);
      failures++;
    end else
      $display("reset_four_state: s_axis_tready rises %0d cycles after release (limit %0d)",
               ready_rise, ReadyRiseLimit);

    if (unknown_gate_edges > 0) begin
      $display("reset_four_state: clock gate enables are unknown at %0d gate edges, the first at edge %0d",
               unknown_gate_edges, first_unknown_gate_edge);
      failures++;
    end else
      $display("reset_four_state: every clock gate enable is known from edge %0d on", FirstKnownEdge);

    if (failures == 0) begin
      $display("reset_four_state PASS");
      $finish;
    end
    $display("reset_four_state FAIL");
    $fatal(1, "reset_four_state: %0d failures", failures);
  endtask

endmodule
