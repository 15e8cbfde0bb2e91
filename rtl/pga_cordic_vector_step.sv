// One vectoring CORDIC step, a pipeline stage of its own
module pga_cordic_vector_step #(
  parameter int          Shift = 0,
  parameter logic [15:0] Angle = 16'd0
) (
  input  logic               clk,
  input  logic signed [35:0] x_in,
  input  logic signed [35:0] y_in,
  input  logic        [15:0] z_in,
  output logic signed [35:0] x_out,
  output logic signed [35:0] y_out,
  output logic        [15:0] z_out
);

  always_ff @(posedge clk) begin
    if (y_in >= 0) begin
      x_out <= x_in + (y_in >>> Shift);
      y_out <= y_in - (x_in >>> Shift);
      z_out <= z_in + Angle;
    end else begin
      x_out <= x_in - (y_in >>> Shift);
      y_out <= y_in + (x_in >>> Shift);
      z_out <= z_in - Angle;
    end
  end

endmodule
