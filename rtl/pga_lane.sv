// Radix-2 butterfly lane with one complex multiplier. Inputs a and b are
// registered by the network, and the lane adds five stages: pre-add, partial
// products, full products with the rounding constant, complex add and the
// post-add with rounding and saturation. The multiplier takes x times c or x
// times conj(c), which covers the twiddle of both transforms, the correction
// phasor and the conjugate product, whose sums leave the lane unrounded.
module pga_lane
  import pga_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               in_valid,
  input  kind_t              in_kind,
  input  sample_t            in_a,
  input  sample_t            in_b,
  input  sample_t            in_coeff,

  output sample_t            out_top,
  output sample_t            out_bottom,
  output logic [1:0]         out_saturated,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  function automatic logic [15:0] sat16(logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'h7fff;
    if (value < -20'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic clamped(logic signed [19:0] value);
    return value > 20'sd32767 || value < -20'sd32768;
  endfunction

  // Halving with ties to even
  function automatic logic signed [19:0] half(logic signed [16:0] value);
    logic signed [16:0] floor_half;
    floor_half = value >>> 1;
    return 20'(floor_half) + 20'(value[0] & floor_half[0]);
  endfunction

  // clock gate
  logic lane_clk;
  logic valid_added;
  logic valid_partial;
  logic valid_product;
  logic valid_sum;

  pga_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (in_valid || valid_added || valid_partial || valid_product || valid_sum || (|out_saturated) || rst),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // valid and kind
  kind_t kind_added;
  kind_t kind_partial;
  kind_t kind_product;
  kind_t kind_sum;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      valid_added <= 1'b0;
      valid_partial <= 1'b0;
      valid_product <= 1'b0;
      valid_sum <= 1'b0;
    end else begin
      valid_added <= in_valid;
      valid_partial <= valid_added;
      valid_product <= valid_partial;
      valid_sum <= valid_product;
    end
  end

  always_ff @(posedge lane_clk) begin
    kind_added <= in_kind;
    kind_partial <= kind_added;
    kind_product <= kind_partial;
    kind_sum <= kind_product;
  end

  // pre-add
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] pass_re_added;
  logic signed [16:0] pass_im_added;
  logic signed [16:0] x_re;
  logic signed [16:0] x_im;
  logic signed [15:0] c_re;
  logic signed [15:0] c_im;

  assign a_re = in_a[15:0];
  assign a_im = in_a[31:16];
  assign b_re = in_b[15:0];
  assign b_im = in_b[31:16];

  always_ff @(posedge lane_clk) begin
    case (in_kind)
      KIND_FORWARD: begin
        pass_re_added <= 17'(a_re) + 17'(b_re);
        pass_im_added <= 17'(a_im) + 17'(b_im);
        x_re <= 17'(a_re) - 17'(b_re);
        x_im <= 17'(a_im) - 17'(b_im);
      end
      KIND_INVERSE: begin
        pass_re_added <= 17'(a_re);
        pass_im_added <= 17'(a_im);
        x_re <= 17'(b_re);
        x_im <= 17'(b_im);
      end
      default: begin
        pass_re_added <= 17'(a_re);
        pass_im_added <= 17'(a_im);
        x_re <= 17'(a_re);
        x_im <= 17'(a_im);
      end
    endcase
    c_re <= in_coeff[15:0];
    c_im <= in_coeff[31:16];
  end

  // partial products
  // Each 17x16 product is split into the four 4-bit digits of the
  // coefficient, the top digit signed, so this stage holds four short 17x4
  // arrays and the next one adds them up.
  typedef logic signed [3:0][20:0] partial_t;

  function automatic partial_t split(logic signed [16:0] x, logic signed [15:0] c);
    partial_t part;
    part[0] = x * $signed({1'b0, c[3:0]});
    part[1] = x * $signed({1'b0, c[7:4]});
    part[2] = x * $signed({1'b0, c[11:8]});
    part[3] = x * $signed(c[15:12]);
    return part;
  endfunction

  partial_t part_rr;
  partial_t part_ii;
  partial_t part_ri;
  partial_t part_ir;
  logic signed [16:0] pass_re_partial;
  logic signed [16:0] pass_im_partial;

  always_ff @(posedge lane_clk) begin
    part_rr <= split(x_re, c_re);
    part_ii <= split(x_im, c_im);
    part_ri <= split(x_re, c_im);
    part_ir <= split(x_im, c_re);
    pass_re_partial <= pass_re_added;
    pass_im_partial <= pass_im_added;
  end

  // full products
  // The rounding constant rides on the first product of each sum: half of
  // 2^16 for the forward twiddle, half of 2^15 for the inverse and the
  // correction, none for the conjugate product.
  function automatic logic signed [33:0] combine(partial_t part, logic [33:0] constant);
    return (34'($signed(part[3])) <<< 12) + (34'($signed(part[2])) <<< 8) + (34'($signed(part[1])) <<< 4)
           + 34'($signed(part[0])) + $signed(constant);
  endfunction

  logic [33:0] round_constant;
  logic signed [33:0] product_rr;
  logic signed [33:0] product_ii;
  logic signed [33:0] product_ri;
  logic signed [33:0] product_ir;
  logic signed [16:0] pass_re_product;
  logic signed [16:0] pass_im_product;

  always_comb begin
    case (kind_partial)
      KIND_FORWARD: round_constant = 34'h8000;
      KIND_CONJUGATE: round_constant = '0;
      default: round_constant = 34'h4000;
    endcase
  end

  always_ff @(posedge lane_clk) begin
    product_rr <= combine(part_rr, round_constant);
    product_ii <= combine(part_ii, '0);
    product_ri <= combine(part_ri, '0);
    product_ir <= combine(part_ir, round_constant);
    pass_re_product <= pass_re_partial;
    pass_im_product <= pass_im_partial;
  end

  // complex add
  // The inverse and the conjugate product multiply by the conjugate.
  logic conjugate;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [16:0] pass_re_sum;
  logic signed [16:0] pass_im_sum;

  assign conjugate = kind_product == KIND_INVERSE || kind_product == KIND_CONJUGATE;

  always_ff @(posedge lane_clk) begin
    if (conjugate) begin
      sum_re <= product_rr + product_ii;
      sum_im <= product_ir - product_ri;
    end else begin
      sum_re <= product_rr - product_ii;
      sum_im <= product_ir + product_ri;
    end
    pass_re_sum <= pass_re_product;
    pass_im_sum <= pass_im_product;
  end

  assign product_re = sum_re[32:0];
  assign product_im = sum_im[32:0];

  // post-add, rounding and saturation
  logic signed [19:0] top_re;
  logic signed [19:0] top_im;
  logic signed [19:0] bottom_re;
  logic signed [19:0] bottom_im;
  logic signed [18:0] twiddled_re;
  logic signed [18:0] twiddled_im;
  logic top_used;
  logic bottom_used;

  assign twiddled_re = sum_re[33:15];
  assign twiddled_im = sum_im[33:15];

  always_comb begin
    top_used = 1'b0;
    bottom_used = 1'b0;
    top_re = 20'(pass_re_sum);
    top_im = 20'(pass_im_sum);
    bottom_re = 20'(twiddled_re);
    bottom_im = 20'(twiddled_im);
    case (kind_sum)
      KIND_FORWARD: begin
        top_used = 1'b1;
        bottom_used = 1'b1;
        top_re = half(pass_re_sum);
        top_im = half(pass_im_sum);
        bottom_re = 20'($signed(sum_re[33:16]));
        bottom_im = 20'($signed(sum_im[33:16]));
      end
      KIND_INVERSE: begin
        top_used = 1'b1;
        bottom_used = 1'b1;
        top_re = 20'(pass_re_sum) + 20'(twiddled_re);
        top_im = 20'(pass_im_sum) + 20'(twiddled_im);
        bottom_re = 20'(pass_re_sum) - 20'(twiddled_re);
        bottom_im = 20'(pass_im_sum) - 20'(twiddled_im);
      end
      KIND_CORRECT: begin
        bottom_used = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge lane_clk) begin
    out_top <= {sat16(top_im), sat16(top_re)};
    out_bottom <= {sat16(bottom_im), sat16(bottom_re)};
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      out_saturated <= '0;
    end else begin
      out_saturated[0] <= valid_sum && top_used && (clamped(top_re) || clamped(top_im));
      out_saturated[1] <= valid_sum && bottom_used && (clamped(bottom_re) || clamped(bottom_im));
    end
  end

endmodule
