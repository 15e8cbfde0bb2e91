// Phase estimate and correction phasors. The first pass reads the gradient
// sums of bins 0 to 255 and adds up their CORDIC gradients for the mean. The
// second pass reads them again from bin 128 round to bin 127, one bin every two
// cycles, integrates the gradients less the mean and writes each correction and
// total with a read-modify-write of the phase macro. On request the unit then
// streams the 64 phasor sets of the correction through the rotating CORDIC.
module pga_phase (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic         first_iteration,
  input  logic [15:0]  threshold,
  output logic         busy,
  output logic         finished,
  output logic         converged,
  output logic [15:0]  mean_abs,

  output logic         acc_rd_en,
  output logic [7:0]   acc_rd_addr,
  input  logic [63:0]  acc_rd_data,

  output logic         ph_ce,
  output logic         ph_we,
  output logic [7:0]   ph_addr,
  output logic [31:0]  ph_wdata,
  input  logic [31:0]  ph_rdata,

  input  logic         phasor_start,
  output logic         phasor_valid,
  output logic [127:0] phasor_data,
  input  logic         phasor_ready
);

  localparam int Bins = 256;
  localparam int CordicLatency = 14;

  // A read decoded at count c reaches the port at c + 1, its data is captured
  // at the end of c + 2 and its gradient leaves the CORDIC at c + 3 + 14.
  localparam int GradientDelay = 3 + CordicLatency;

  // estimate schedule, in counts from the cycle after start
  localparam int SecondPass = Bins;
  localparam int LastRead = SecondPass + 2 * (Bins - 1);
  localparam int SumFirst = GradientDelay;
  localparam int SumLast = Bins - 1 + GradientDelay;
  localparam int SumEdge = Bins / 2 + GradientDelay;
  localparam int MeanLoad = SumLast + 1;
  localparam int EdgeGradient = SecondPass + GradientDelay;
  localparam int EdgeClear = EdgeGradient + 1;
  localparam int IntegrateFirst = EdgeGradient + 3;
  localparam int IntegrateLast = LastRead + GradientDelay + 1;
  localparam int MeanAbsLoad = IntegrateLast + 1;
  localparam int PhaseReadDelay = GradientDelay - 1;
  localparam int PhaseWriteDelay = GradientDelay + 2;
  localparam int EstimateEnd = LastRead + PhaseWriteDelay + 1;

  function automatic logic every_other(logic [9:0] value, int first, int last);
    return int'(value) >= first && int'(value) <= last && value[0] == first[0];
  endfunction

  // estimate control
  logic [9:0]  count;
  logic        first;
  logic [15:0] threshold_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (busy && count == 10'(EstimateEnd))
        busy <= 1'b0;
      finished <= busy && count == 10'(EstimateEnd);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count <= '0;
      first <= first_iteration;
      threshold_held <= threshold;
    end else if (busy) begin
      count <= count + 10'd1;
    end
  end

  // accumulator reads
  always_ff @(posedge clk) begin
    if (rst)
      acc_rd_en <= 1'b0;
    else
      acc_rd_en <= busy && (count < 10'(Bins) || every_other(count, SecondPass, LastRead));
  end

  always_ff @(posedge clk) begin
    if (count < 10'(Bins))
      acc_rd_addr <= count[7:0];
    else
      acc_rd_addr <= count[8:1];
  end

  // gradient
  logic [63:0] accum_word;
  logic [15:0] gradient;

  always_ff @(posedge clk) begin
    accum_word <= acc_rd_data;
  end

  pga_cordic_vector u_cordic_vector (
    .clk      (clk),
    .sum_real (accum_word[31:0]),
    .sum_imag (accum_word[63:32]),
    .gradient (gradient)
  );

  // The sum of the gradients and later the sum of |r| share one accumulator
  // and one scaling by 257/65536.
  logic signed [23:0] sum;
  logic        [15:0] scaled;
  logic signed [15:0] mean;
  logic signed [15:0] difference;
  logic        [15:0] phi;

  assign scaled = 16'(({sum, 8'd0} + 32'(sum) + 32'h0000_8000) >> 16);

  always_ff @(posedge clk) begin
    if (!busy || count == 10'(MeanLoad))
      sum <= '0;
    else if (count >= 10'(SumFirst) && count <= 10'(SumLast) && count != 10'(SumEdge))
      sum <= sum + 24'($signed(gradient));
    else if (every_other(count, IntegrateFirst, IntegrateLast))
      sum <= sum + 24'(difference ^ {16{difference[15]}}) + 24'(difference[15]);
  end

  always_ff @(posedge clk) begin
    if (busy && count == 10'(MeanLoad))
      mean <= scaled;
  end

  always_ff @(posedge clk) begin
    if (busy && count == 10'(MeanAbsLoad))
      mean_abs <= scaled;
  end

  always_ff @(posedge clk) begin
    if (rst)
      converged <= 1'b0;
    else if (busy && count == 10'(EstimateEnd))
      converged <= mean_abs < threshold_held;
  end

  // removal of the mean and integration
  always_ff @(posedge clk) begin
    difference <= gradient - mean;
  end

  always_ff @(posedge clk) begin
    if (busy && count == 10'(EdgeClear))
      phi <= '0;
    else if (busy && every_other(count, IntegrateFirst, IntegrateLast))
      phi <= phi + difference;
  end

  // phasor stream control
  localparam int ShiftFirst = 3 + CordicLatency;
  localparam int SetReady = ShiftFirst + pga_pkg::LANES;

  logic         streaming;
  logic [4:0]   set_timer;
  logic [7:0]   read_index;
  logic         phasor_read;
  logic         set_move;
  logic [127:0] assembly;
  logic [31:0]  phasor;

  assign phasor_read = streaming && set_timer < 5'(pga_pkg::LANES);
  assign set_move = streaming && set_timer == 5'(SetReady) && (!phasor_valid || phasor_ready);

  always_ff @(posedge clk) begin
    if (rst)
      streaming <= 1'b0;
    else if (phasor_start)
      streaming <= 1'b1;
    else if (set_move && read_index == 8'd0)
      streaming <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (phasor_start || set_move)
      set_timer <= '0;
    else if (set_timer != 5'(SetReady))
      set_timer <= set_timer + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (phasor_start)
      read_index <= '0;
    else if (phasor_read)
      read_index <= read_index + 8'd1;
  end

  // phase macro port
  logic        phase_read;
  logic        phase_write;
  logic [7:0]  source_bin;
  logic [31:0] phase_word;

  assign phase_read = busy && !first && every_other(count, SecondPass + PhaseReadDelay, LastRead + PhaseReadDelay);
  assign phase_write = busy && every_other(count, SecondPass + PhaseWriteDelay, LastRead + PhaseWriteDelay);
  assign source_bin = 8'((count - (phase_write ? 10'(PhaseWriteDelay) : 10'(PhaseReadDelay))) >> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ph_ce <= 1'b0;
      ph_we <= 1'b0;
    end else begin
      ph_ce <= phase_read || phase_write || phasor_read;
      ph_we <= phase_write;
    end
  end

  // Phasor set w holds bins bitrev8(4w + i), which is the reversed read index.
  always_ff @(posedge clk) begin
    if (phasor_read)
      ph_addr <= {<<{read_index}};
    else
      ph_addr <= source_bin;
  end

  always_ff @(posedge clk) begin
    if (first)
      ph_wdata <= {phi, phi};
    else
      ph_wdata <= {phase_word[31:16] + phi, phi};
  end

  always_ff @(posedge clk) begin
    phase_word <= ph_rdata;
  end

  // phasors
  pga_cordic_rotate u_cordic_rotate (
    .clk    (clk),
    .phase  (phase_word[15:0]),
    .phasor (phasor)
  );

  always_ff @(posedge clk) begin
    if (set_timer >= 5'(ShiftFirst) && set_timer < 5'(SetReady))
      assembly <= {phasor, assembly[127:32]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      phasor_valid <= 1'b0;
    else if (set_move)
      phasor_valid <= 1'b1;
    else if (phasor_ready)
      phasor_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (set_move)
      phasor_data <= assembly;
  end

  // requests arrive only while the unit is idle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && (busy || streaming)));
      assert (!(phasor_start && (busy || streaming)));
    end
  end

endmodule
