// Peak search of each line and read addresses of the shifted first stage.
// Two slots each track the sample with the largest I^2 + Q^2 of one line,
// the lowest index winning a tie, over observations of one or two words. Each
// stage holds one carry chain at most (absolute values, carry-save squares,
// the final add, the compare of all samples, the compare with the slot), so a
// line's peak is stored five cycles after its last observation. A query
// returns the shifted word addresses, the rotation and the window masks of one
// operation.
module pga_peak_addr (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         obs_valid,
  input  logic         obs_slot,
  input  logic         obs_start,
  input  logic         obs_end,
  input  logic [4:0]   obs_line,
  input  logic [5:0]   obs_word_lo,
  input  logic [127:0] obs_lo,
  input  logic         obs_hi_valid,
  input  logic [5:0]   obs_word_hi,
  input  logic [127:0] obs_hi,

  input  logic         q_valid,
  input  logic [4:0]   q_line,
  input  logic [5:0]   q_op,
  input  logic [3:0]   q_window_log2,

  output logic [5:0]   a_word_lo,
  output logic [5:0]   a_word_hi,
  output logic [1:0]   a_rotation,
  output logic [3:0]   a_mask_lo,
  output logic [3:0]   a_mask_hi,
  output logic [7:0]   peak_index
);

  localparam int LINES = 28;

  // Stage valids
  logic square_valid;
  logic partial_valid;
  logic magnitude_valid;
  logic candidate_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      partial_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      square_valid <= obs_valid;
      partial_valid <= square_valid;
      magnitude_valid <= partial_valid;
      candidate_valid <= magnitude_valid;
    end
  end

  // Squarer clock
  logic square_clk;

  pga_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (obs_valid || square_valid || partial_valid || magnitude_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  // Absolute values
  logic [255:0] samples;
  logic [15:0]  absolute_i [8];
  logic [15:0]  absolute_q [8];
  logic         square_slot;
  logic         square_start;
  logic         square_end;
  logic [4:0]   square_line;
  logic         square_hi_valid;
  logic [5:0]   square_word_lo;
  logic [5:0]   square_word_hi;

  assign samples = {obs_hi, obs_lo};

  for (genvar sample = 0; sample < 8; sample++) begin : g_absolute
    logic [15:0] component_i;
    logic [15:0] component_q;

    assign component_i = samples[32*sample+15 -: 16];
    assign component_q = samples[32*sample+31 -: 16];

    always_ff @(posedge square_clk) begin
      absolute_i[sample] <= component_i[15] ? -component_i : component_i;
      absolute_q[sample] <= component_q[15] ? -component_q : component_q;
    end
  end

  always_ff @(posedge square_clk) begin
    square_slot <= obs_slot;
    square_start <= obs_start;
    square_end <= obs_end;
    square_line <= obs_line;
    square_hi_valid <= obs_hi_valid;
    square_word_lo <= obs_word_lo;
    square_word_hi <= obs_word_hi;
  end

  // Carry-save squares
  // We build I^2 + Q^2 from the partial-product rows of the two squares and
  // reduce them with 3:2 compressors to a sum and a carry word, because a
  // mapped multiplier with its final add does not fit one stage at the slow
  // corner. Row k of the square of u holds u_k at bit 2k and u_k u_j at bit
  // k+j+1 for every j > k, so rows k and k+9 never overlap and share a term.
  localparam int TERMS = 18;
  localparam int LEVELS = levels(TERMS);

  function automatic int rows_at(int level);
    int rows;
    rows = TERMS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int levels(int rows);
    int count;
    count = 0;
    while (rows > 2) begin
      rows = 2 * (rows / 3) + rows % 3;
      count++;
    end
    return count;
  endfunction

  function automatic logic [31:0] square_row(logic [15:0] value, int position);
    logic [31:0] row;
    row = (32'(value) >> (position + 1)) << (2 * position + 2);
    row[2*position] = 1'b1;
    return value[position] ? row : '0;
  endfunction

  function automatic logic [31:0] square_term(logic [15:0] value, int lane);
    return (lane < 7) ? (square_row(value, lane) | square_row(value, lane + 9)) : square_row(value, lane);
  endfunction

  logic [31:0] partial_sum [8];
  logic [31:0] partial_carry [8];
  logic        partial_slot;
  logic        partial_start;
  logic        partial_end;
  logic [4:0]  partial_line;
  logic        partial_hi_valid;
  logic [5:0]  partial_word_lo;
  logic [5:0]  partial_word_hi;

  for (genvar sample = 0; sample < 8; sample++) begin : g_square
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      logic [31:0] row [rows_at(level)];

      if (level == 0) begin : g_rows
        for (genvar lane = 0; lane < 9; lane++) begin : g_lane
          assign row[2*lane] = square_term(absolute_i[sample], lane);
          assign row[2*lane+1] = square_term(absolute_q[sample], lane);
        end
      end else begin : g_compress
        localparam int ABOVE = rows_at(level - 1);

        for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
          logic [31:0] first;
          logic [31:0] second;
          logic [31:0] third;

          assign first = g_level[level-1].row[3*group];
          assign second = g_level[level-1].row[3*group+1];
          assign third = g_level[level-1].row[3*group+2];
          assign row[2*group] = first ^ second ^ third;
          assign row[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
        end

        for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
          assign row[2*(ABOVE/3)+rest] = g_level[level-1].row[3*(ABOVE/3)+rest];
        end
      end
    end

    always_ff @(posedge square_clk) begin
      partial_sum[sample] <= g_level[LEVELS].row[0];
      partial_carry[sample] <= g_level[LEVELS].row[1];
    end
  end

  always_ff @(posedge square_clk) begin
    partial_slot <= square_slot;
    partial_start <= square_start;
    partial_end <= square_end;
    partial_line <= square_line;
    partial_hi_valid <= square_hi_valid;
    partial_word_lo <= square_word_lo;
    partial_word_hi <= square_word_hi;
  end

  // Magnitudes
  // The magnitude is at most 2^31, so the 32-bit words may wrap on the way.
  logic [31:0] magnitude [8];
  logic        magnitude_slot;
  logic        magnitude_start;
  logic        magnitude_end;
  logic [4:0]  magnitude_line;
  logic        magnitude_hi_valid;
  logic [5:0]  magnitude_word_lo;
  logic [5:0]  magnitude_word_hi;

  for (genvar sample = 0; sample < 8; sample++) begin : g_magnitude
    always_ff @(posedge square_clk) begin
      magnitude[sample] <= partial_sum[sample] + partial_carry[sample];
    end
  end

  always_ff @(posedge square_clk) begin
    magnitude_slot <= partial_slot;
    magnitude_start <= partial_start;
    magnitude_end <= partial_end;
    magnitude_line <= partial_line;
    magnitude_hi_valid <= partial_hi_valid;
    magnitude_word_lo <= partial_word_lo;
    magnitude_word_hi <= partial_word_hi;
  end

  // Best sample of the observation
  // Every pair is compared at once to keep one comparator level in the stage.
  // Samples 0 to 3 come from the low word and 4 to 7 from the high word, so
  // the lower position of a pair has the lower index unless the high word
  // comes first.
  logic        lo_first;
  logic [7:0]  beats [8];
  logic [7:0]  wins;
  logic [31:0] best_magnitude;
  logic [7:0]  best_index;
  logic [31:0] candidate_magnitude;
  logic [7:0]  candidate_index;
  logic        candidate_slot;
  logic        candidate_start;
  logic        candidate_end;
  logic [4:0]  candidate_line;

  assign lo_first = magnitude_word_lo < magnitude_word_hi;

  for (genvar first = 0; first < 8; first++) begin : g_first
    for (genvar second = 0; second < 8; second++) begin : g_second
      if (first < second) begin : g_pair
        logic below;

        assign below = magnitude[first] < magnitude[second];

        if ((first < 4) && (second >= 4)) begin : g_cross
          logic equal;

          assign equal = magnitude[first] == magnitude[second];
          assign beats[first][second] = !below && (lo_first || !equal);
          assign beats[second][first] = below || (equal && !lo_first);
        end else begin : g_same
          assign beats[first][second] = !below;
          assign beats[second][first] = below;
        end
      end else if (first == second) begin : g_self
        assign beats[first][second] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      if (sample < 4) begin
        wins[sample] = &beats[sample][3:0] && (!magnitude_hi_valid || &beats[sample][7:4]);
      end else begin
        wins[sample] = magnitude_hi_valid && &beats[sample];
      end
    end
  end

  always_comb begin
    best_magnitude = '0;
    best_index = '0;
    for (int sample = 0; sample < 8; sample++) begin
      if (wins[sample]) begin
        best_magnitude |= magnitude[sample];
        best_index |= (sample < 4) ? {magnitude_word_lo, 2'(sample)} : {magnitude_word_hi, 2'(sample)};
      end
    end
  end

  always_ff @(posedge square_clk) begin
    candidate_magnitude <= best_magnitude;
    candidate_index <= best_index;
    candidate_slot <= magnitude_slot;
    candidate_start <= magnitude_start;
    candidate_end <= magnitude_end;
    candidate_line <= magnitude_line;
  end

  // Running search
  // The candidate is compared with both slots at once and the slot picks its
  // own answer afterwards, to keep the slot mux out of the compare.
  logic [31:0] slot_magnitude [2];
  logic [7:0]  slot_index [2];
  logic [1:0]  candidate_beats;
  logic        candidate_wins;
  logic [7:0]  winner_index;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign candidate_beats[slot] = (candidate_magnitude > slot_magnitude[slot]) || ((candidate_magnitude == slot_magnitude[slot]) && (candidate_index < slot_index[slot]));
  end

  assign candidate_wins = candidate_start || candidate_beats[candidate_slot];
  assign winner_index = candidate_wins ? candidate_index : slot_index[candidate_slot];

  always_ff @(posedge clk) begin
    if (candidate_valid && candidate_wins) begin
      slot_magnitude[candidate_slot] <= candidate_magnitude;
      slot_index[candidate_slot] <= candidate_index;
    end
  end

  // Stored peaks
  logic [7:0] peak [LINES];

  always_ff @(posedge clk) begin
    if (candidate_valid && candidate_end) begin
      peak[candidate_line] <= winner_index;
    end
  end

  // Query
  // The shift s = (p - 128) mod 256 only inverts the top bit of the peak.
  logic [7:0] query_peak;
  logic [7:0] shift;
  logic [5:0] read_word;
  logic [5:0] output_word;
  logic [8:0] half_width;
  logic [8:0] first_kept;
  logic [8:0] last_kept;
  logic [3:0] mask_lo;
  logic [3:0] mask_hi;

  assign query_peak = peak[q_line];
  assign shift = {!query_peak[7], query_peak[6:0]};
  assign read_word = shift[7:2] + q_op;
  assign output_word = q_op - 6'd1;

  always_comb begin
    if (q_window_log2 == 4'd0) begin
      half_width = '0;
    end else if (q_window_log2 >= 4'd8) begin
      half_width = 9'd128;
    end else begin
      half_width = 9'd1 << (q_window_log2 - 4'd1);
    end
  end

  assign first_kept = 9'd128 - half_width;
  assign last_kept = 9'd127 + half_width;

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      mask_lo[sample] = ({1'b0, output_word, 2'(sample)} >= first_kept) && ({1'b0, output_word, 2'(sample)} <= last_kept);
      mask_hi[sample] = ({1'b0, !output_word[5], output_word[4:0], 2'(sample)} >= first_kept) && ({1'b0, !output_word[5], output_word[4:0], 2'(sample)} <= last_kept);
    end
  end

  always_ff @(posedge clk) begin
    if (q_valid) begin
      a_word_lo <= read_word;
      a_word_hi <= {!read_word[5], read_word[4:0]};
      a_rotation <= shift[1:0];
      a_mask_lo <= mask_lo;
      a_mask_hi <= mask_hi;
      peak_index <= query_peak;
    end
  end

endmodule
