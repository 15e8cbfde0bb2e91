// Self-checking top-level testbench of pga, driven by the model's case files
`timescale 1ns / 1ps

module pga_tb;

  localparam int PATCH_BEATS = 1792;
  localparam int PHASE_BEATS = 34;
  localparam int OUTPUT_BEATS = PATCH_BEATS + PHASE_BEATS;
  localparam int STATUS_BEAT = PATCH_BEATS + 32;
  localparam int LENGTHS_BEAT = PATCH_BEATS + 33;
  localparam int IN_DEPTH = 32768;
  localparam int OUT_DEPTH = 16384;
  localparam logic [131:0] EMPTY_WORD = {1'b1, 131'd0};

  localparam int ITERATION_BUDGET = 40000;
  localparam int ITERATION_GOAL = 27000;
  localparam int LATENCY_LOW = 11;
  localparam int LATENCY_HIGH = 12;
  localparam int RESET_CYCLES = 2;
  localparam int RESET_PASSES = 7;
  localparam int FIRST_RESET_CYCLES = 8;
  localparam int RESET_LIVE_EDGES = 4;
  localparam int PORT_HOLD_EDGES = 3;
  localparam int READY_RISE_EDGES = 4;
  localparam int ITERATION_RESET_WAIT = 1300;
  localparam int EGRESS_RESET_BEATS = 64;
  localparam int EGRESS_RESET_HOLD = 16;
  localparam int EGRESS_CUT_BEATS = 900;
  localparam int TAIL_CYCLES = 64;
  localparam int FAILURES_SHOWN = 8;
  localparam int FAILURES_MAX = 64;

  typedef enum logic [1:0] {BODY, CONFIG, PATCH, MALFORMED} packet_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic done;
  logic error;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pga dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .done(done),
    .error(error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  logic [131:0] in_words [IN_DEPTH];
  logic [131:0] out_words [OUT_DEPTH];
  packet_t packet_end [IN_DEPTH];
  int in_total = 0;
  int out_total = 0;
  int outputs_expected = 0;
  int errors_expected = 0;
  int watchdog_limit = 100000;
  string test = "";

  // Run controls
  bit input_gaps = 1'b0;
  bit output_stalls = 1'b0;
  bit output_hold = 1'b0;
  bit output_open = 1'b0;
  bit compare_enable = 1'b1;
  int offer_index = 0;

  // Monitor state
  int cycle = 0;
  bit rst_n_before = 1'b1;
  int reset_age = 0;
  int release_age = -1;
  bit ready_seen = 1'b0;
  int accepted = 0;
  int out_index = 0;
  int out_seen = 0;
  int input_packet_beats = 0;
  int output_packet_beats = 0;
  int done_count = 0;
  int error_count = 0;
  bit done_due = 1'b0;
  bit error_due = 1'b0;
  bit released = 1'b0;
  bit busy = 1'b0;
  int idle_edges = 0;
  bit first_valid_due = 1'b0;
  int patch_end_cycle = 0;
  bit processing_valid = 1'b0;
  int processing_measured = 0;
  bit output_stalled = 1'b0;
  logic [129:0] stalled_beat = '0;
  int iterations_reported = 0;
  int longest_iteration = 0;
  int worst_latency = 0;
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= FAILURES_SHOWN) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    if (failures >= FAILURES_MAX) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  task automatic abort(input string message);
    $display("BENCH FAIL %s", message);
    $finish;
    forever @(negedge clk);
  endtask

  function automatic string beat_name(input int index);
    int output_number = index / OUTPUT_BEATS;
    int position = index % OUTPUT_BEATS;
    if (position < PATCH_BEATS) begin
      return $sformatf("output %0d patch beat %0d", output_number, position);
    end
    return $sformatf("output %0d phase beat %0d", output_number, position - PATCH_BEATS);
  endfunction

  function automatic int unsigned seed_of(input string name);
    int unsigned seed = 1;
    for (int i = 0; i < name.len(); i++) begin
      seed = seed * 31 + int'(name[i]);
    end
    return seed;
  endfunction

  // Clock
  real period_ns = 0.889;

  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Status and iteration beats
  function automatic void check_status(input int processing, input int latency, input int iterations);
    iterations_reported = iterations;
    if (!processing_valid) begin
      fail("status beat without a measured processing time");
    end else if (processing != processing_measured) begin
      fail($sformatf("processing_cycles %0d, testbench counted %0d", processing, processing_measured));
    end
    if (latency < LATENCY_LOW || latency > LATENCY_HIGH) begin
      fail($sformatf("latency %0d outside %0d to %0d", latency, LATENCY_LOW, LATENCY_HIGH));
    end
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
  endfunction

  function automatic void check_lengths(input logic [127:0] data);
    int sum = 0;
    int length;
    for (int i = 0; i < 8; i++) begin
      length = int'(data[16*i +: 16]);
      if (i < iterations_reported && length == 0) begin
        fail($sformatf("iteration %0d of %0d has length 0", i + 1, iterations_reported));
      end
      if (i >= iterations_reported && length != 0) begin
        fail($sformatf("iteration %0d has length %0d but only %0d ran", i + 1, length, iterations_reported));
      end
      if (length > longest_iteration) begin
        longest_iteration = length;
      end
      sum += length;
    end
    if (sum >= processing_measured) begin
      fail($sformatf("iteration lengths add up to %0d, not below processing_cycles %0d", sum, processing_measured));
    end
  endfunction

  // Output beat check
  function automatic void check_output_beat();
    logic [129:0] actual = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    logic [129:0] expected;
    logic [129:0] mask = '1;
    int position = out_index % OUTPUT_BEATS;
    if (out_index >= out_total) begin
      fail($sformatf("unexpected output beat %0d: %h", out_index, actual));
      out_index++;
      return;
    end
    expected = out_words[out_index][129:0];

    // Masked fields
    if (position == STATUS_BEAT) begin
      mask[79:32] = '0;
    end
    if (position == LENGTHS_BEAT) begin
      mask[127:0] = '0;
    end
    if (((actual ^ expected) & mask) != '0) begin
      fail($sformatf("%s: expected %h, got %h", beat_name(out_index), expected, actual));
    end

    if (position == STATUS_BEAT) begin
      check_status(int'(actual[63:32]), int'(actual[79:64]), int'(actual[7:0]));
    end
    if (position == LENGTHS_BEAT) begin
      check_lengths(actual[127:0]);
    end
    if (position == PATCH_BEATS - 1) begin
      $display("cycle %0d: output %0d patch received", cycle, out_index / OUTPUT_BEATS);
    end
    if (position == OUTPUT_BEATS - 1) begin
      $display("cycle %0d: output %0d phase estimate received, %0d iterations, processing %0d cycles",
               cycle, out_index / OUTPUT_BEATS, iterations_reported, processing_measured);
      processing_valid = 1'b0;
    end
    out_index++;
  endfunction

  function automatic void clear_counts();
    out_index = 0;
    out_seen = 0;
    input_packet_beats = 0;
    output_packet_beats = 0;
    done_count = 0;
    error_count = 0;
    done_due = 1'b0;
    busy = 1'b0;
    first_valid_due = 1'b0;
    processing_valid = 1'b0;
    output_stalled = 1'b0;
  endfunction

  // Transfers
  // Packets are framed by the beats actually taken since reset, so a patch cut
  // by a reset and finished afterwards is expected to be dropped as malformed.
  function automatic void take_input();
    packet_t kind = packet_end[offer_index];
    input_packet_beats++;
    if ((kind == PATCH && input_packet_beats != PATCH_BEATS) || (kind == CONFIG && input_packet_beats != 1)) begin
      kind = MALFORMED;
    end
    if (s_axis_tlast) begin
      input_packet_beats = 0;
    end

    case (kind)
      CONFIG: begin
        $display("cycle %0d: input beat %0d ends a configuration", cycle, offer_index);
      end
      PATCH: begin
        $display("cycle %0d: input beat %0d ends a patch", cycle, offer_index);
        busy = 1'b1;
        first_valid_due = 1'b1;
        patch_end_cycle = cycle;
      end
      MALFORMED: begin
        $display("cycle %0d: input beat %0d ends a malformed packet", cycle, offer_index);
        error_due = 1'b1;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void take_output();
    int packet_length = PATCH_BEATS;
    string packet_name = "image";
    if (m_axis_tuser) begin
      packet_length = PHASE_BEATS;
      packet_name = "phase-estimate";
    end
    out_seen++;
    output_packet_beats++;
    if (m_axis_tlast) begin
      if (output_packet_beats != packet_length) begin
        fail($sformatf("%s packet of %0d beats, expected %0d", packet_name, output_packet_beats, packet_length));
      end
      output_packet_beats = 0;
    end
    if (compare_enable) begin
      check_output_beat();
    end
    if (m_axis_tuser && m_axis_tlast) begin
      done_due = 1'b1;
    end
  endfunction

  // Monitor
  // Everything is sampled here on the rising edge and driven on the falling
  // edge, so no check races the design or the drivers.
  initial begin : monitor
    bit reset_edge;
    bit port_hold;
    bit done_allowed;
    bit error_allowed;

    forever begin
      @(posedge clk);
      cycle++;
      if (cycle > watchdog_limit) begin
        $display("BENCH FAIL watchdog at cycle %0d: %0d of %0d output beats, %0d input beats taken",
                 cycle, out_index, out_total, accepted);
        $finish;
      end

      // Reset tracking
      done_allowed = done_due;
      error_allowed = error_due;
      error_due = 1'b0;
      reset_edge = !rst_n && rst_n_before;
      if (reset_edge) begin
        reset_age = 0;
        release_age = -1;
        clear_counts();
      end else if (reset_age < RESET_LIVE_EDGES) begin
        reset_age++;
      end
      if (rst_n && !rst_n_before) begin
        release_age = 0;
        ready_seen = 1'b0;
        released = 1'b1;
      end else if (release_age >= 0 && release_age <= READY_RISE_EDGES) begin
        release_age++;
      end
      rst_n_before = rst_n;

      // Port handshakes
      // The ports close from the edge after rst_n is first sampled low until
      // the last edge at which the port units see their leaf reset, two edges
      // after rst_n is first sampled high.
      port_hold = reset_age >= 1 && (!rst_n || (release_age >= 0 && release_age < PORT_HOLD_EDGES));
      if (port_hold && (s_axis_tready || m_axis_tvalid)) begin
        fail($sformatf("port open in reset: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      end

      // done and error may stay live for three edges after reset is sampled,
      // so a missing pulse is not judged there, but a pulse needs a transfer
      // that ended its packet. Power-up is left out, as the outputs may start
      // at any value.
      if (reset_age < RESET_LIVE_EDGES) begin
        if (released && ((done && !done_allowed) || (error && !error_allowed))) begin
          fail($sformatf("after reset: done %b error %b with no transferred beat behind it", done, error));
        end
        output_stalled = 1'b0;
        done_due = 1'b0;
      end else if (!rst_n) begin
        if (done || error) begin
          fail($sformatf("in reset: done %b error %b", done, error));
        end
      end else begin

        // Ready after release
        if (release_age >= 1 && release_age <= READY_RISE_EDGES && s_axis_tready) begin
          ready_seen = 1'b1;
        end
        if (release_age == READY_RISE_EDGES && !ready_seen) begin
          fail("s_axis_tready did not rise within four cycles of reset release");
        end

        // Flags
        if (done_due) begin
          if (!done) begin
            fail("done missing in the cycle after the last phase-estimate beat");
          end else begin
            done_count++;
          end
          busy = 1'b0;
        end else if (done) begin
          fail("done without a finished output");
        end
        done_due = 1'b0;
        if (error) begin
          error_count++;
          $display("cycle %0d: error pulse %0d", cycle, error_count);
        end

        // Output stream
        if (first_valid_due && m_axis_tvalid) begin
          processing_measured = cycle - patch_end_cycle;
          processing_valid = 1'b1;
          first_valid_due = 1'b0;
        end
        if (output_stalled) begin
          if (!m_axis_tvalid) begin
            fail("m_axis_tvalid fell before its beat was transferred");
          end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != stalled_beat) begin
            fail($sformatf("output beat changed while stalled: %h to %h", stalled_beat,
                           {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
          end
        end
        output_stalled = m_axis_tvalid && !m_axis_tready;
        stalled_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

        // Input stream
        if (busy && s_axis_tready) begin
          fail("s_axis_tready high between the last patch beat and done");
        end
        if (busy) begin
          idle_edges = 0;
        end else if (idle_edges <= READY_RISE_EDGES) begin
          idle_edges++;
        end
        if (!busy && idle_edges > READY_RISE_EDGES && release_age > READY_RISE_EDGES && !s_axis_tready) begin
          fail("s_axis_tready low while the engine is idle");
        end
      end

      // Beats taken
      // Every transfer counts, so a beat taken while a port should be closed
      // is not offered again. A beat transferred at the edge that first
      // samples reset belongs to the packet that the reset cuts, and the
      // pulse that its tlast may still raise is allowed.
      if (s_axis_tvalid && s_axis_tready) begin
        accepted++;
        if (!reset_edge) begin
          take_input();
        end else if (s_axis_tlast) begin
          error_due = 1'b1;
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (!reset_edge) begin
          take_output();
        end else if (m_axis_tuser && m_axis_tlast) begin
          done_due = 1'b1;
        end
      end
    end
  end

  // Output ready
  int stall_left = 0;

  initial begin : output_ready
    forever begin
      @(negedge clk);
      if (output_hold) begin
        m_axis_tready = 1'b0;
      end else if (output_open) begin
        m_axis_tready = 1'b1;
      end else if (output_stalls) begin
        if (stall_left > 0) begin
          stall_left--;
          m_axis_tready = 1'b0;
        end else if ($urandom_range(255) == 0) begin
          stall_left = $urandom_range(600, 100);
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = $urandom_range(3) != 0;
        end
      end else begin
        m_axis_tready = $urandom_range(15) != 0;
      end
    end
  end

  // Input driver
  function automatic void offer(input int index);
    offer_index = index;
    {s_axis_tuser, s_axis_tlast, s_axis_tdata} = in_words[index][129:0];
    s_axis_tvalid = 1'b1;
  endfunction

  // Beats are counted by the monitor, so a beat lost to a reset is offered
  // again.
  task automatic send_beats(input int first, input int last);
    int start = accepted;
    int index = first;
    int gap_left = 0;
    while (index <= last) begin
      if (!(s_axis_tvalid && offer_index == index)) begin
        if (gap_left > 0) begin
          gap_left--;
          s_axis_tvalid = 1'b0;
        end else if (input_gaps && $urandom_range(63) == 0) begin
          gap_left = $urandom_range(80, 20);
          s_axis_tvalid = 1'b0;
        end else if (input_gaps && $urandom_range(3) == 0) begin
          s_axis_tvalid = 1'b0;
        end else begin
          offer(index);
        end
      end
      @(negedge clk);
      index = first + accepted - start;
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic reset_pulse();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_output();
    while (out_index < out_total) begin
      @(negedge clk);
    end
  endtask

  task automatic finish_run();
    wait_output();
    repeat (TAIL_CYCLES) @(negedge clk);

    if (out_index != out_total) begin
      fail($sformatf("%0d output beats, expected %0d", out_index, out_total));
    end
    if (done_count != outputs_expected) begin
      fail($sformatf("%0d done pulses, expected %0d", done_count, outputs_expected));
    end
    if (error_count != errors_expected) begin
      fail($sformatf("%0d error pulses, expected %0d", error_count, errors_expected));
    end

    if (test == "workload") begin
      $display("FIGURE iteration_cycles %0d", longest_iteration);
      $display("FIGURE rtw_latency_cycles %0d", worst_latency);
      if (longest_iteration > ITERATION_GOAL) begin
        fail($sformatf("longest iteration %0d cycles exceeds %0d", longest_iteration, ITERATION_GOAL));
      end
      if (worst_latency > LATENCY_HIGH) begin
        fail($sformatf("read-to-write-back latency %0d exceeds %0d", worst_latency, LATENCY_HIGH));
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  endtask

  // Case file loading
  task automatic load_cases();
    string base;
    int first = 0;
    int limit = 8;
    int patches = 0;
    int gap_factor;
    int stall_factor;
    int budget = 0;
    logic [35:0] error_words [2];

    base = {"tests/cases/", test};
    for (int i = 0; i < IN_DEPTH; i++) begin
      in_words[i] = EMPTY_WORD;
      packet_end[i] = BODY;
    end
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_words[i] = EMPTY_WORD;
    end
    $readmemh({base, ".in.hex"}, in_words);
    $readmemh({base, ".out.hex"}, out_words);
    while (in_total < IN_DEPTH && in_words[in_total][131:130] == 2'b00) begin
      in_total++;
    end
    while (out_total < OUT_DEPTH && out_words[out_total][131:130] == 2'b00) begin
      out_total++;
    end
    if (in_total == 0) begin
      abort({"no input beats read from ", base, ".in.hex"});
    end
    if (in_total == IN_DEPTH || out_total == OUT_DEPTH) begin
      abort("case file larger than the testbench memory");
    end
    if (in_words[in_total] != EMPTY_WORD || out_words[out_total] != EMPTY_WORD) begin
      abort("case file word with bits above 129 set");
    end

    // Packets
    for (int i = 0; i < in_total; i++) begin
      if (in_words[i][128]) begin
        if (in_words[first][129]) begin
          if (i == first && in_words[i][3:0] inside {[1:8]} && in_words[i][7:4] inside {[1:8]}) begin
            packet_end[i] = CONFIG;
            limit = int'(in_words[i][3:0]);
          end else begin
            packet_end[i] = MALFORMED;
          end
        end else begin
          packet_end[i] = PATCH;
          if (i - first + 1 != PATCH_BEATS) begin
            packet_end[i] = MALFORMED;
          end
          for (int j = first; j <= i; j++) begin
            if (in_words[j][129]) begin
              packet_end[i] = MALFORMED;
            end
          end
        end
        if (packet_end[i] == PATCH) begin
          patches++;
          budget += (limit + 1) * ITERATION_BUDGET;
        end
        if (packet_end[i] == MALFORMED) begin
          errors_expected++;
        end
        first = i + 1;
      end
    end
    if (first != in_total) begin
      abort("input file ends inside a packet");
    end

    // Expected outputs
    outputs_expected = patches;
    if (out_total != patches * OUTPUT_BEATS) begin
      abort($sformatf("%0d expected output beats for %0d patches", out_total, patches));
    end
    for (int i = 0; i < out_total; i++) begin
      if (out_words[i][129] != (i % OUTPUT_BEATS >= PATCH_BEATS)
          || out_words[i][128] != (i % OUTPUT_BEATS == PATCH_BEATS - 1 || i % OUTPUT_BEATS == OUTPUT_BEATS - 1)) begin
        abort($sformatf("expected output file has a wrong tuser or tlast at %s", beat_name(i)));
      end
    end

    if (test == "malformed") begin
      error_words[0] = {1'b1, 35'd0};
      error_words[1] = {1'b1, 35'd0};
      $readmemh({base, ".errors"}, error_words);
      if (error_words[0][35] || !error_words[1][35]) begin
        abort({"no single error count read from ", base, ".errors"});
      end
      if (int'(error_words[0]) != errors_expected) begin
        abort($sformatf("%s.errors holds %0d, the input file has %0d malformed packets",
                        base, int'(error_words[0]), errors_expected));
      end
    end

    // Watchdog
    gap_factor = input_gaps ? 4 : 2;
    stall_factor = output_stalls ? 6 : 2;
    budget += in_total * gap_factor + out_total * stall_factor + 4 * TAIL_CYCLES;
    if (test.substr(0, 5) == "reset_") begin
      budget *= RESET_PASSES;
    end
    watchdog_limit = budget;
    $display("%s: %0d input beats, %0d outputs, %0d malformed packets, watchdog %0d cycles",
             test, in_total, outputs_expected, errors_expected, watchdog_limit);
  endtask

  // Run sequence
  initial begin : run
    int first_patch;
    int cut;

    if (!$value$plusargs("test=%s", test)) begin
      abort("no +test=NAME given");
    end
    input_gaps = test == "stalls";
    output_stalls = test == "stalls";
    compare_enable = test.substr(0, 5) != "reset_";
    void'($urandom(seed_of(test)));
    load_cases();

    repeat (FIRST_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    case (test)
      "reset_ingress": begin
        first_patch = 0;
        while (first_patch < in_total && in_words[first_patch][129]) begin
          first_patch++;
        end
        if (first_patch + PATCH_BEATS > in_total) begin
          abort("reset_ingress needs a patch to interrupt");
        end
        send_beats(0, first_patch + PATCH_BEATS / 2 - 1);
        offer(first_patch + PATCH_BEATS / 2);
        compare_enable = 1'b1;
        reset_pulse();
        offer(0);
        send_beats(0, in_total - 1);

        // Sender outside the reset
        // The sender goes on with the patch through the reset. Its beat at the
        // edge that samples reset is taken and lost, and the patch's last beat
        // waits for s_axis_tready and is then dropped as a malformed patch.
        wait_output();
        cut = first_patch + PATCH_BEATS - 2;
        send_beats(0, cut - 1);
        fork
          send_beats(cut, in_total - 1);
          reset_pulse();
        join
        errors_expected = 1;
        send_beats(0, in_total - 1);
      end
      "reset_iteration": begin
        send_beats(0, in_total - 1);
        while (cycle < patch_end_cycle + ITERATION_RESET_WAIT - 1) begin
          @(negedge clk);
        end
        compare_enable = 1'b1;
        reset_pulse();
        offer(0);
        send_beats(0, in_total - 1);
      end
      "reset_egress": begin
        send_beats(0, in_total - 1);
        while (out_seen < EGRESS_RESET_BEATS) begin
          @(negedge clk);
        end
        output_hold = 1'b1;
        repeat (EGRESS_RESET_HOLD) @(negedge clk);
        compare_enable = 1'b1;
        reset_pulse();
        output_hold = 1'b0;
        offer(0);
        send_beats(0, in_total - 1);

        // Reset while idle
        // The sender shares the reset, so its configuration beat is first
        // offered at the third edge after reset is first sampled.
        wait_output();
        repeat (READY_RISE_EDGES) @(negedge clk);
        reset_pulse();
        @(negedge clk);
        send_beats(0, in_total - 1);

        // Reset with the output open
        // The extra output is cut before it is complete, so it is not compared.
        wait_output();
        compare_enable = 1'b0;
        output_open = 1'b1;
        send_beats(0, in_total - 1);
        while (out_seen < OUTPUT_BEATS + EGRESS_CUT_BEATS) begin
          @(negedge clk);
        end
        compare_enable = 1'b1;
        reset_pulse();
        @(negedge clk);
        send_beats(0, in_total - 1);

        // Reset before the last beat
        // The status beat is sent at the edge that samples reset, so the
        // lengths beat is left waiting and must raise no done.
        wait_output();
        compare_enable = 1'b0;
        send_beats(0, in_total - 1);
        while (out_seen < OUTPUT_BEATS + STATUS_BEAT) begin
          @(negedge clk);
        end
        compare_enable = 1'b1;
        reset_pulse();
        @(negedge clk);
        send_beats(0, in_total - 1);
      end
      default: begin
        send_beats(0, in_total - 1);
      end
    endcase
    finish_run();
  end

endmodule
