// Synchronous reset retiming and per-unit leaves
module pga_reset_tree #(
  parameter int LEAVES = 11
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [LEAVES-1:0] rst
);

  logic retimed;
  logic staged;

  always_ff @(posedge clk) begin
    retimed <= !rst_n;
    staged <= retimed;
  end

  // One leaf register per unit
  // The leaves hold equal values, and keep on each leaf process stops
  // synthesis from merging them into one register with the whole fan-out.
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      rst[leaf] <= staged;
    end
  end

endmodule
