// Input stream slave with the packet check, the configuration and the patch
// writes. Each patch beat is written to its bank in the cycle after it is
// transferred and is shown to the peak search at the same time. A malformed
// packet is discarded up to its last beat and reported with one error pulse.
// After a well-formed patch the port stays closed until the sequencer has gone
// busy and returned to idle.
module pga_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         accept,

  output logic         host_wr_en,
  output logic [2:0]   host_wr_bank,
  output logic [7:0]   host_wr_addr,
  output logic [127:0] host_wr_data,

  output logic         obs_valid,
  output logic         obs_start,
  output logic         obs_end,
  output logic [4:0]   obs_line,
  output logic [5:0]   obs_word,
  output logic [127:0] obs_data,

  output logic [3:0]   cfg_limit,
  output logic [3:0]   cfg_floor,
  output logic [15:0]  cfg_threshold,

  output logic         patch_done,
  output logic         error_pulse
);

  localparam int PATCH_BEATS = 1792;

  typedef enum logic [2:0] {
    IDLE,
    PATCH,
    DROP,
    WAIT_BUSY,
    WAIT_IDLE
  } state_t;

  state_t state;
  state_t state_next;
  logic [10:0] beat;
  logic transfer;
  logic config_beat;
  logic config_legal;
  logic patch_beat;
  logic final_beat;
  logic good_patch;
  logic bad_packet;
  logic ready;
  logic hold_retimed;
  logic hold_staged;

  // Port hold
  // The leaf reset reaches this unit three edges after rst_n is sampled low,
  // so the port's own copy of the first two reset stages closes the handshake
  // from the first edge. Keep stops synthesis from merging these registers
  // with the reset tree's, which sit far from the west edge.
  (* keep *)
  always_ff @(posedge clk) begin
    hold_retimed <= !rst_n;
    hold_staged <= hold_retimed;
  end

  assign s_axis_tready = ready && !hold_retimed && !hold_staged;

  // Beat decode
  assign transfer = s_axis_tvalid && s_axis_tready;
  assign config_beat = transfer && (state == IDLE) && s_axis_tuser;
  assign config_legal = (s_axis_tdata[3:0] inside {[4'd1:4'd8]}) && (s_axis_tdata[7:4] inside {[4'd1:4'd8]});
  assign patch_beat = transfer && !s_axis_tuser && ((state == IDLE) || (state == PATCH));
  assign final_beat = beat == 11'(PATCH_BEATS - 1);
  assign good_patch = patch_beat && s_axis_tlast && final_beat;

  always_comb begin
    state_next = state;
    bad_packet = 1'b0;
    unique case (state)
      IDLE: begin
        if (config_beat) begin
          if (!s_axis_tlast) begin
            state_next = DROP;
          end
          bad_packet = s_axis_tlast && !config_legal;
        end else if (transfer) begin
          state_next = s_axis_tlast ? IDLE : PATCH;
          bad_packet = s_axis_tlast;
        end
      end
      PATCH: begin
        if (transfer) begin
          if (s_axis_tlast) begin
            state_next = good_patch ? WAIT_BUSY : IDLE;
            bad_packet = !good_patch;
          end else if (s_axis_tuser || final_beat) begin
            state_next = DROP;
          end
        end
      end
      DROP: begin
        if (transfer && s_axis_tlast) begin
          state_next = IDLE;
          bad_packet = 1'b1;
        end
      end
      WAIT_BUSY: begin
        if (!accept) begin
          state_next = WAIT_IDLE;
        end
      end
      WAIT_IDLE: begin
        if (accept) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      beat <= '0;
      ready <= 1'b0;
      host_wr_en <= 1'b0;
      patch_done <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != PATCH) begin
        beat <= '0;
      end else if (patch_beat) begin
        beat <= beat + 11'd1;
      end
      ready <= (state_next == IDLE) || (state_next == PATCH) || (state_next == DROP);
      host_wr_en <= patch_beat;
      patch_done <= good_patch;
      error_pulse <= bad_packet;
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_limit <= 4'd8;
      cfg_floor <= 4'd4;
      cfg_threshold <= 16'd16;
    end else if (config_beat && s_axis_tlast && config_legal) begin
      cfg_limit <= s_axis_tdata[3:0];
      cfg_floor <= s_axis_tdata[7:4];
      cfg_threshold <= s_axis_tdata[23:8];
    end
  end

  // Beat register
  logic beat_clk;
  logic [4:0] line;
  logic [5:0] word;
  logic [127:0] data;
  logic first_word;
  logic last_word;

  pga_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (s_axis_tready || rst),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (patch_beat) begin
      line <= beat[10:6];
      word <= beat[5:0];
      data <= s_axis_tdata;
      first_word <= beat[5:0] == 6'd0;
      last_word <= beat[5:0] == 6'd63;
    end
  end

  // Storage map
  assign host_wr_bank = {line[1:0], ^word};
  assign host_wr_addr = {line[4:2], word[5:1]};
  assign host_wr_data = data;

  assign obs_valid = host_wr_en;
  assign obs_start = first_word;
  assign obs_end = last_word;
  assign obs_line = line;
  assign obs_word = word;
  assign obs_data = data;

endmodule
