// Vectoring CORDIC: phase gradient of one accumulated conjugate sum
module pga_cordic_vector (
  input  logic               clk,
  input  logic signed [31:0] sum_real,
  input  logic signed [31:0] sum_imag,
  output logic        [15:0] gradient
);

  localparam int Steps = 14;
  localparam logic [15:0] Angle [Steps] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  typedef logic signed [35:0] coordinate_t;

  coordinate_t [Steps-2:0] x;
  coordinate_t [Steps-2:0] y;
  logic [Steps-2:0][15:0]  z;

  // left half-plane folded over by half a turn
  coordinate_t x_fold;
  coordinate_t y_fold;
  logic [15:0] z_fold;

  always_ff @(posedge clk) begin
    if (sum_real < 0) begin
      x_fold <= -36'(sum_real);
      y_fold <= -36'(sum_imag);
      z_fold <= 16'h8000;
    end else begin
      x_fold <= 36'(sum_real);
      y_fold <= 36'(sum_imag);
      z_fold <= 16'h0000;
    end
  end

  assign x[0] = x_fold;
  assign y[0] = y_fold;
  assign z[0] = z_fold;

  // steps 0 to 11, one a stage
  // Each step is a module of its own, so that synthesis maps it for its own
  // delay. Mapped as one module, the steps were relaxed to the longer last
  // stage and their adders became ripple chains.
  for (genvar i = 0; i < Steps - 2; i++) begin : g_step
    pga_cordic_vector_step #(
      .Shift(i),
      .Angle(Angle[i])
    ) u_step (
      .clk  (clk),
      .x_in (x[i]),
      .y_in (y[i]),
      .z_in (z[i]),
      .x_out(x[i+1]),
      .y_out(y[i+1]),
      .z_out(z[i+1])
    );
  end

  // steps 12 and 13 share a stage because the last step only needs the sign of Y
  localparam int Last = Steps - 2;

  logic signed [35:0] y_last;
  logic        [15:0] z_last;
  logic        [15:0] z_final;

  always_comb begin
    if (y[Last] >= 0) begin
      y_last = y[Last] - (x[Last] >>> Last);
      z_last = z[Last] + Angle[Last];
    end else begin
      y_last = y[Last] + (x[Last] >>> Last);
      z_last = z[Last] - Angle[Last];
    end
    z_final = (y_last >= 0) ? z_last + Angle[Last+1] : z_last - Angle[Last+1];
  end

  // X never decreases and holds |Gr| + |Gi| after step 0, so X = 0 marks the
  // empty sum, which must give a zero gradient instead of the CORDIC's 18181.
  // Flipping bit 15 adds the half turn of the centred peak.
  always_ff @(posedge clk) begin
    if (x[Last] == 0)
      gradient <= 16'h0000;
    else
      gradient <= z_final ^ 16'h8000;
  end

endmodule
