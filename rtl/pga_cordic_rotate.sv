// Rotating CORDIC: correction phasor exp(-j phi) in Q1.15
module pga_cordic_rotate (
  input  logic        clk,
  input  logic [15:0] phase,
  output logic [31:0] phasor
);

  localparam int Steps = 14;
  localparam logic [15:0] Angle [Steps] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // 0.60725 x 32767 with four guard bits
  localparam logic signed [19:0] Radius = 20'sd318366;

  // start quadrant and step 0
  logic signed [15:0] theta;
  logic               beyond_quarter;
  logic signed [15:0] z_start;

  always_comb begin
    theta = -$signed(phase);
    beyond_quarter = (theta > 16'sd16384) || (theta < -16'sd16384);
    z_start = beyond_quarter ? (theta ^ 16'sh8000) : theta;
  end

  // X and Y are plus or minus Radius after step 0, so only their signs are kept
  logic x_negative;
  logic y_negative;

  typedef logic signed [19:0] coordinate_t;
  typedef logic signed [15:0] angle_t;

  coordinate_t [Steps-1:1] x;
  coordinate_t [Steps-1:1] y;
  angle_t [Steps-1:1]      z;

  always_ff @(posedge clk) begin
    x_negative <= beyond_quarter;
    y_negative <= beyond_quarter ^ z_start[15];
    if (z_start >= 0)
      z[1] <= z_start - Angle[0];
    else
      z[1] <= z_start + Angle[0];
  end

  assign x[1] = x_negative ? -Radius : Radius;
  assign y[1] = y_negative ? -Radius : Radius;

  // steps 1 to 12, one a stage
  for (genvar i = 1; i < Steps - 1; i++) begin : g_step
    always_ff @(posedge clk) begin
      if (z[i] >= 0) begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= z[i] - Angle[i];
      end else begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= z[i] + Angle[i];
      end
    end
  end

  // step 13 with rounding
  localparam int Last = Steps - 1;

  logic [15:0] x_round;
  logic [15:0] y_round;

  always_comb begin
    if (z[Last] >= 0) begin
      x_round = 16'((x[Last] - (y[Last] >>> Last) + 20'sd8) >>> 4);
      y_round = 16'((y[Last] + (x[Last] >>> Last) + 20'sd8) >>> 4);
    end else begin
      x_round = 16'((x[Last] + (y[Last] >>> Last) + 20'sd8) >>> 4);
      y_round = 16'((y[Last] - (x[Last] >>> Last) + 20'sd8) >>> 4);
    end
  end

  // Every 16-bit phase keeps |X| and |Y| at or below 524275, so 20 bits hold
  // them and the rounded phasor never reaches the sat16 clamp, which is left out.
  always_ff @(posedge clk) begin
    phasor <= {y_round, x_round};
  end

endmodule
