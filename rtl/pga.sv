// Pencader-PGA top level
module pga
  import pga_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         done,
  output logic         error,

  input  logic         scan_en,
  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // reset leaves
  localparam int LeafIngress = 0;
  localparam int LeafEgress = 1;
  localparam int LeafPeak = 2;
  localparam int LeafSequencer = 3;
  localparam int LeafNetwork = 4;
  localparam int LeafLane = 5;
  localparam int LeafReduce = 9;
  localparam int LeafPhase = 10;

  logic [10:0] rst;

  pga_reset_tree #(
    .LEAVES(11)
  ) u_reset_tree (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  // sample banks
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [BANKS-1:0][127:0] bank_wdata;
  logic [BANKS-1:0][127:0] bank_rdata;

  pga_bank_ram u_bank_ram [BANKS-1:0] (
    .clk  (clk),
    .ce   (bank_ce),
    .we   (bank_we),
    .addr (bank_addr),
    .wdata(bank_wdata),
    .rdata(bank_rdata)
  );

  // ingress
  logic         host_wr_en;
  logic [2:0]   host_wr_bank;
  logic [7:0]   host_wr_addr;
  logic [127:0] host_wr_data;
  logic         ingress_obs_valid;
  logic         ingress_obs_start;
  logic         ingress_obs_end;
  logic [4:0]   ingress_obs_line;
  logic [5:0]   ingress_obs_word;
  logic [127:0] ingress_obs_data;
  logic [3:0]   cfg_limit;
  logic [3:0]   cfg_floor;
  logic [15:0]  cfg_threshold;
  logic         patch_done;
  logic         accept;

  pga_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst          (rst[LeafIngress]),
    .scan_en      (scan_en),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .accept       (accept),
    .host_wr_en   (host_wr_en),
    .host_wr_bank (host_wr_bank),
    .host_wr_addr (host_wr_addr),
    .host_wr_data (host_wr_data),
    .obs_valid    (ingress_obs_valid),
    .obs_start    (ingress_obs_start),
    .obs_end      (ingress_obs_end),
    .obs_line     (ingress_obs_line),
    .obs_word     (ingress_obs_word),
    .obs_data     (ingress_obs_data),
    .cfg_limit    (cfg_limit),
    .cfg_floor    (cfg_floor),
    .cfg_threshold(cfg_threshold),
    .patch_done   (patch_done),
    .error_pulse  (error)
  );

  // egress
  logic         egress_start;
  logic         host_rd_en;
  logic [2:0]   host_rd_bank;
  logic [7:0]   host_rd_addr;
  logic [127:0] host_rdata;
  logic         ph_rd_en;
  logic [7:0]   ph_rd_addr;
  logic [31:0]  ph_rdata;
  logic [127:0] status0;
  logic [127:0] status1;
  logic         egress_busy;
  logic         egress_first_valid;

  pga_egress u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst          (rst[LeafEgress]),
    .scan_en      (scan_en),
    .start        (egress_start),
    .host_rd_en   (host_rd_en),
    .host_rd_bank (host_rd_bank),
    .host_rd_addr (host_rd_addr),
    .host_rd_data (host_rdata),
    .ph_rd_en     (ph_rd_en),
    .ph_rd_addr   (ph_rd_addr),
    .ph_rd_data   (ph_rdata),
    .status0      (status0),
    .status1      (status1),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .busy         (egress_busy),
    .first_valid  (egress_first_valid),
    .done         (done)
  );

  // peak search
  // The ingress feeds it in the first iteration and the last inverse stage
  // after that.
  logic         net_obs_valid;
  logic         net_obs_slot;
  logic         net_obs_start;
  logic         net_obs_end;
  logic [4:0]   net_obs_line;
  logic [5:0]   net_obs_word_lo;
  logic [127:0] net_obs_lo;
  logic         net_obs_hi_valid;
  logic [5:0]   net_obs_word_hi;
  logic [127:0] net_obs_hi;
  logic         q_valid;
  logic [4:0]   q_line;
  logic [5:0]   q_op;
  logic [3:0]   q_window_log2;
  logic [5:0]   a_word_lo;
  logic [5:0]   a_word_hi;
  logic [1:0]   a_rotation;
  logic [3:0]   a_mask_lo;
  logic [3:0]   a_mask_hi;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   peak_index;
  /* verilator lint_on UNUSEDSIGNAL */

  pga_peak_addr u_peak_addr (
    .clk          (clk),
    .rst          (rst[LeafPeak]),
    .scan_en      (scan_en),
    .obs_valid    (net_obs_valid || ingress_obs_valid),
    .obs_slot     (net_obs_valid && net_obs_slot),
    .obs_start    (net_obs_valid ? net_obs_start : ingress_obs_start),
    .obs_end      (net_obs_valid ? net_obs_end : ingress_obs_end),
    .obs_line     (net_obs_valid ? net_obs_line : ingress_obs_line),
    .obs_word_lo  (net_obs_valid ? net_obs_word_lo : ingress_obs_word),
    .obs_lo       (net_obs_valid ? net_obs_lo : ingress_obs_data),
    .obs_hi_valid (net_obs_valid && net_obs_hi_valid),
    .obs_word_hi  (net_obs_word_hi),
    .obs_hi       (net_obs_hi),
    .q_valid      (q_valid),
    .q_line       (q_line),
    .q_op         (q_op),
    .q_window_log2(q_window_log2),
    .a_word_lo    (a_word_lo),
    .a_word_hi    (a_word_hi),
    .a_rotation   (a_rotation),
    .a_mask_lo    (a_mask_lo),
    .a_mask_hi    (a_mask_hi),
    .peak_index   (peak_index)
  );

  // phase unit
  logic         phase_start;
  logic         phase_first_iteration;
  logic         phase_busy;
  logic         phase_finished;
  logic         phase_converged;
  logic [15:0]  phase_mean_abs;
  logic         phase_acc_rd_en;
  logic [7:0]   phase_acc_rd_addr;
  logic [63:0]  acc_rdata;
  logic         phase_ph_ce;
  logic         phase_ph_we;
  logic [7:0]   phase_ph_addr;
  logic [31:0]  phase_ph_wdata;
  logic         phasor_start;
  logic         phasor_valid;
  logic [127:0] phasor_data;
  logic         phasor_take;

  pga_phase u_phase (
    .clk            (clk),
    .rst            (rst[LeafPhase]),
    .start          (phase_start),
    .first_iteration(phase_first_iteration),
    .threshold      (cfg_threshold),
    .busy           (phase_busy),
    .finished       (phase_finished),
    .converged      (phase_converged),
    .mean_abs       (phase_mean_abs),
    .acc_rd_en      (phase_acc_rd_en),
    .acc_rd_addr    (phase_acc_rd_addr),
    .acc_rd_data    (acc_rdata),
    .ph_ce          (phase_ph_ce),
    .ph_we          (phase_ph_we),
    .ph_addr        (phase_ph_addr),
    .ph_wdata       (phase_ph_wdata),
    .ph_rdata       (ph_rdata),
    .phasor_start   (phasor_start),
    .phasor_valid   (phasor_valid),
    .phasor_data    (phasor_data),
    .phasor_ready   (phasor_take)
  );

  // phase macro
  // The egress reads it while it sends.
  pga_phase_ram u_phase_ram (
    .clk  (clk),
    .ce   (egress_busy ? ph_rd_en : phase_ph_ce),
    .we   (!egress_busy && phase_ph_we),
    .addr (egress_busy ? ph_rd_addr : phase_ph_addr),
    .wdata(phase_ph_wdata),
    .rdata(ph_rdata)
  );

  // sequencer
  op_t                   issue;
  logic [BANKS-1:0]      read_en;
  logic [BANKS-1:0][7:0] read_addr;
  logic                  latency_valid;
  logic [4:0]            latency;
  logic [2*LANES-1:0]    saturated;
  logic                  acc_valid;
  logic                  acc_first;
  logic                  acc_last;
  logic [7:0]            acc_bin;
  logic                  reduce_finished;

  pga_sequencer u_sequencer (
    .clk                  (clk),
    .rst                  (rst[LeafSequencer]),
    .patch_done           (patch_done),
    .cfg_limit            (cfg_limit),
    .cfg_floor            (cfg_floor),
    .accept               (accept),
    .q_valid              (q_valid),
    .q_line               (q_line),
    .q_op                 (q_op),
    .q_window_log2        (q_window_log2),
    .a_word_lo            (a_word_lo),
    .a_word_hi            (a_word_hi),
    .a_rotation           (a_rotation),
    .a_mask_lo            (a_mask_lo),
    .a_mask_hi            (a_mask_hi),
    .phase_start          (phase_start),
    .phase_first_iteration(phase_first_iteration),
    .phase_finished       (phase_finished),
    .phase_converged      (phase_converged),
    .phase_mean_abs       (phase_mean_abs),
    .phasor_start         (phasor_start),
    .phasor_valid         (phasor_valid),
    .issue                (issue),
    .read_en              (read_en),
    .read_addr            (read_addr),
    .latency_valid        (latency_valid),
    .latency              (latency),
    .saturated            (saturated),
    .acc_valid            (acc_valid),
    .acc_first            (acc_first),
    .acc_last             (acc_last),
    .acc_bin              (acc_bin),
    .reduce_finished      (reduce_finished),
    .egress_start         (egress_start),
    .egress_first_valid   (egress_first_valid),
    .egress_done          (done),
    .status0              (status0),
    .status1              (status1)
  );

  // network
  // Ingress writes and egress reads share the host port and never overlap.
  logic [LANES-1:0]        lane_valid;
  kind_t [LANES-1:0]       lane_kind;
  logic [LANES-1:0][31:0]  lane_a;
  logic [LANES-1:0][31:0]  lane_b;
  logic [LANES-1:0][31:0]  lane_coeff;
  logic [LANES-1:0][31:0]  lane_top;
  logic [LANES-1:0][31:0]  lane_bottom;

  pga_network u_network (
    .clk          (clk),
    .rst          (rst[LeafNetwork]),
    .scan_en      (scan_en),
    .issue        (issue),
    .read_en      (read_en),
    .read_addr    (read_addr),
    .host_en      (host_wr_en || host_rd_en),
    .host_we      (host_wr_en),
    .host_bank    (host_wr_en ? host_wr_bank : host_rd_bank),
    .host_addr    (host_wr_en ? host_wr_addr : host_rd_addr),
    .host_wdata   (host_wr_data),
    .host_rdata   (host_rdata),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata),
    .phasor_data  (phasor_data),
    .phasor_take  (phasor_take),
    .lane_valid   (lane_valid),
    .lane_kind    (lane_kind),
    .lane_a       (lane_a),
    .lane_b       (lane_b),
    .lane_coeff   (lane_coeff),
    .lane_top     (lane_top),
    .lane_bottom  (lane_bottom),
    .obs_valid    (net_obs_valid),
    .obs_slot     (net_obs_slot),
    .obs_start    (net_obs_start),
    .obs_end      (net_obs_end),
    .obs_line     (net_obs_line),
    .obs_word_lo  (net_obs_word_lo),
    .obs_lo       (net_obs_lo),
    .obs_hi_valid (net_obs_hi_valid),
    .obs_word_hi  (net_obs_word_hi),
    .obs_hi       (net_obs_hi),
    .latency_valid(latency_valid),
    .latency      (latency)
  );

  // lanes
  // Only lanes 0 and 1 carry conjugate products.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [LANES-1:0][32:0] product_re;
  logic signed [LANES-1:0][32:0] product_im;
  /* verilator lint_on UNUSEDSIGNAL */

  pga_lane u_lane [LANES-1:0] (
    .clk          (clk),
    .rst          (rst[LeafLane +: LANES]),
    .scan_en      (scan_en),
    .in_valid     (lane_valid),
    .in_kind      (lane_kind),
    .in_a         (lane_a),
    .in_b         (lane_b),
    .in_coeff     (lane_coeff),
    .out_top      (lane_top),
    .out_bottom   (lane_bottom),
    .out_saturated(saturated),
    .product_re   (product_re),
    .product_im   (product_im)
  );

  // reduction tree
  // The phase unit takes the accumulator port while it is busy.
  logic        reduce_ce;
  logic        reduce_we;
  logic [7:0]  reduce_addr;
  logic [63:0] reduce_wdata;

  pga_reduce u_reduce (
    .clk         (clk),
    .rst         (rst[LeafReduce]),
    .acc_valid   (acc_valid),
    .acc_first   (acc_first),
    .acc_last    (acc_last),
    .acc_bin     (acc_bin),
    .product_re_a(product_re[0]),
    .product_im_a(product_im[0]),
    .product_re_b(product_re[1]),
    .product_im_b(product_im[1]),
    .port_ce     (reduce_ce),
    .port_we     (reduce_we),
    .port_addr   (reduce_addr),
    .port_wdata  (reduce_wdata),
    .port_rdata  (acc_rdata),
    .finished    (reduce_finished)
  );

  pga_accum_ram u_accum_ram (
    .clk  (clk),
    .ce   (phase_busy ? phase_acc_rd_en : reduce_ce),
    .we   (!phase_busy && reduce_we),
    .addr (phase_busy ? phase_acc_rd_addr : reduce_addr),
    .wdata(reduce_wdata),
    .rdata(acc_rdata)
  );

endmodule
