// Reduction tree of the conjugate products. Lanes 0 and 1 deliver the products
// of lines A and B for one bin, which are summed at full width and added to
// the bin's gradient sum with a read-modify-write of the accumulator macro.
// Bins arrive every second cycle, and the read of each bin lands three edges
// before its write, so reads and writes never share an edge.
module pga_reduce
  import pga_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               acc_valid,
  input  logic               acc_first,
  input  logic               acc_last,
  input  logic [7:0]         acc_bin,

  input  logic signed [32:0] product_re_a,
  input  logic signed [32:0] product_im_a,
  input  logic signed [32:0] product_re_b,
  input  logic signed [32:0] product_im_b,

  output logic               port_ce,
  output logic               port_we,
  output logic [7:0]         port_addr,
  output logic [63:0]        port_wdata,
  input  logic [63:0]        port_rdata,

  output logic               finished
);

  localparam int ReadStage = 5;
  localparam int WriteStage = 8;

  function automatic logic [31:0] sat32(logic signed [34:0] value);
    if (value > 35'sh0_7fff_ffff)
      return 32'h7fff_ffff;
    if (value < -35'sh0_8000_0000)
      return 32'h8000_0000;
    return value[31:0];
  endfunction

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [7:0] bin;
  } bin_t;

  // bin records, edges 0 to 8 after the issue
  bin_t [WriteStage:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= '{valid: acc_valid, first: acc_first, last: acc_last, bin: acc_bin};
    for (int index = 1; index <= WriteStage; index++)
      stage[index] <= stage[index-1];
    if (rst) begin
      for (int index = 0; index <= WriteStage; index++)
        stage[index].valid <= 1'b0;
    end
  end

  // pair sum and stored sum, edge 8
  logic signed [33:0] pair_re;
  logic signed [33:0] pair_im;
  logic signed [31:0] stored_re;
  logic signed [31:0] stored_im;

  always_ff @(posedge clk) begin
    pair_re <= 34'(product_re_a) + 34'(product_re_b);
    pair_im <= 34'(product_im_a) + 34'(product_im_b);
    stored_re <= port_rdata[31:0];
    stored_im <= port_rdata[63:32];
  end

  // accumulator port
  // The first line pair of an iteration writes without reading.
  bin_t write_bin;
  logic read_next;
  logic write_next;
  logic signed [34:0] total_re;
  logic signed [34:0] total_im;
  logic last_written;

  assign write_bin = stage[WriteStage];
  assign read_next = stage[ReadStage].valid && !stage[ReadStage].first;
  assign write_next = write_bin.valid;
  assign total_re = 35'(pair_re) + (write_bin.first ? 35'sd0 : 35'(stored_re));
  assign total_im = 35'(pair_im) + (write_bin.first ? 35'sd0 : 35'(stored_im));

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
      last_written <= 1'b0;
      finished <= 1'b0;
    end else begin
      port_ce <= read_next || write_next;
      port_we <= write_next;
      last_written <= write_next && write_bin.last;
      finished <= last_written;
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= write_next ? write_bin.bin : stage[ReadStage].bin;
    port_wdata <= {sat32(total_im), sat32(total_re)};
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(read_next && write_next));
  end

endmodule
