// Peak search of each line and read addresses of the shifted first stage.
// Two slots each track the sample with the largest I^2 + Q^2 of one line,
// the lowest index winning a tie, over observations of one or two words. The
// squares take two stages and the compare two more, so a line's peak is stored
// four cycles after its last observation. A query returns the shifted word
// addresses, the rotation and the window masks of one operation.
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
  logic magnitude_valid;
  logic word_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      square_valid <= obs_valid;
      magnitude_valid <= square_valid;
      word_valid <= magnitude_valid;
    end
  end

  // Squarer clock
  logic square_clk;

  pga_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (obs_valid || square_valid || magnitude_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  // Partial squares
  // Each component is split as h*256 + l, so its square is h*h*2^16 + h*l*2^9
  // + l*l, and h*h and l*l sit side by side without an add.
  logic [255:0] samples;
  logic [30:0]  base_i [8];
  logic [30:0]  base_q [8];
  logic [16:0]  cross_i [8];
  logic [16:0]  cross_q [8];
  logic         square_slot;
  logic         square_start;
  logic         square_end;
  logic [4:0]   square_line;
  logic         square_hi_valid;
  logic [5:0]   square_word_lo;
  logic [5:0]   square_word_hi;

  assign samples = {obs_hi, obs_lo};

  for (genvar sample = 0; sample < 8; sample++) begin : g_square
    logic signed [7:0] high_i;
    logic signed [7:0] high_q;
    logic        [7:0] low_i;
    logic        [7:0] low_q;
    logic        [14:0] high_square_i;
    logic        [14:0] high_square_q;
    logic        [15:0] low_square_i;
    logic        [15:0] low_square_q;
    logic signed [16:0] product_i;
    logic signed [16:0] product_q;

    assign high_i = samples[32*sample+15 -: 8];
    assign low_i = samples[32*sample+7 -: 8];
    assign high_q = samples[32*sample+31 -: 8];
    assign low_q = samples[32*sample+23 -: 8];
    assign high_square_i = 15'(high_i * high_i);
    assign high_square_q = 15'(high_q * high_q);
    assign low_square_i = low_i * low_i;
    assign low_square_q = low_q * low_q;
    assign product_i = high_i * $signed({1'b0, low_i});
    assign product_q = high_q * $signed({1'b0, low_q});

    always_ff @(posedge square_clk) begin
      base_i[sample] <= {high_square_i, low_square_i};
      base_q[sample] <= {high_square_q, low_square_q};
      cross_i[sample] <= product_i;
      cross_q[sample] <= product_q;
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

  // Magnitudes
  logic [31:0] magnitude [8];
  logic        magnitude_slot;
  logic        magnitude_start;
  logic        magnitude_end;
  logic [4:0]  magnitude_line;
  logic        magnitude_hi_valid;
  logic [5:0]  magnitude_word_lo;
  logic [5:0]  magnitude_word_hi;

  for (genvar sample = 0; sample < 8; sample++) begin : g_magnitude
    logic signed [17:0] cross_sum;

    assign cross_sum = 18'($signed(cross_i[sample])) + 18'($signed(cross_q[sample]));

    always_ff @(posedge square_clk) begin
      magnitude[sample] <= 32'(base_i[sample]) + 32'(base_q[sample]) + {{5{cross_sum[17]}}, cross_sum, 9'd0};
    end
  end

  always_ff @(posedge square_clk) begin
    magnitude_slot <= square_slot;
    magnitude_start <= square_start;
    magnitude_end <= square_end;
    magnitude_line <= square_line;
    magnitude_hi_valid <= square_hi_valid;
    magnitude_word_lo <= square_word_lo;
    magnitude_word_hi <= square_word_hi;
  end

  // Best sample of each word
  // All pairs are compared at once to keep one comparator level in the stage.
  // Within a word the lower position is the lower index, so it wins a tie.
  logic [31:0] word_magnitude [2];
  logic [1:0]  word_position [2];
  logic        word_slot;
  logic        word_start;
  logic        word_end;
  logic [4:0]  word_line;
  logic        word_hi_valid;
  logic [5:0]  word_index [2];

  for (genvar half = 0; half < 2; half++) begin : g_word
    logic [3:0] wins;
    logic [31:0] best_magnitude;
    logic [1:0] best_position;

    for (genvar position = 0; position < 4; position++) begin : g_wins
      always_comb begin
        wins[position] = 1'b1;
        for (int other = 0; other < 4; other++) begin
          if (other < position) begin
            wins[position] &= magnitude[4*half+position] > magnitude[4*half+other];
          end else if (other > position) begin
            wins[position] &= magnitude[4*half+position] >= magnitude[4*half+other];
          end
        end
      end
    end

    always_comb begin
      best_magnitude = '0;
      best_position = '0;
      for (int position = 0; position < 4; position++) begin
        if (wins[position]) begin
          best_magnitude |= magnitude[4*half+position];
          best_position |= 2'(position);
        end
      end
    end

    always_ff @(posedge square_clk) begin
      word_magnitude[half] <= best_magnitude;
      word_position[half] <= best_position;
    end
  end

  always_ff @(posedge square_clk) begin
    word_slot <= magnitude_slot;
    word_start <= magnitude_start;
    word_end <= magnitude_end;
    word_line <= magnitude_line;
    word_hi_valid <= magnitude_hi_valid;
    word_index[0] <= magnitude_word_lo;
    word_index[1] <= magnitude_word_hi;
  end

  // Running search
  logic [31:0] slot_magnitude [2];
  logic [7:0]  slot_index [2];
  logic [31:0] held_magnitude;
  logic [7:0]  held_index;
  logic [7:0]  lo_index;
  logic [7:0]  hi_index;
  logic        lo_beats_hi;
  logic        lo_beats_held;
  logic        hi_beats_held;
  logic        lo_wins;
  logic        hi_wins;
  logic [31:0] winner_magnitude;
  logic [7:0]  winner_index;

  assign held_magnitude = slot_magnitude[word_slot];
  assign held_index = slot_index[word_slot];
  assign lo_index = {word_index[0], word_position[0]};
  assign hi_index = {word_index[1], word_position[1]};

  assign lo_beats_hi = (word_magnitude[0] > word_magnitude[1]) || ((word_magnitude[0] == word_magnitude[1]) && (lo_index < hi_index));
  assign lo_beats_held = (word_magnitude[0] > held_magnitude) || ((word_magnitude[0] == held_magnitude) && (lo_index < held_index));
  assign hi_beats_held = (word_magnitude[1] > held_magnitude) || ((word_magnitude[1] == held_magnitude) && (hi_index < held_index));

  assign lo_wins = (!word_hi_valid || lo_beats_hi) && (word_start || lo_beats_held);
  assign hi_wins = word_hi_valid && !lo_beats_hi && (word_start || hi_beats_held);

  always_comb begin
    winner_magnitude = held_magnitude;
    winner_index = held_index;
    if (lo_wins) begin
      winner_magnitude = word_magnitude[0];
      winner_index = lo_index;
    end else if (hi_wins) begin
      winner_magnitude = word_magnitude[1];
      winner_index = hi_index;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      slot_magnitude[word_slot] <= winner_magnitude;
      slot_index[word_slot] <= winner_index;
    end
  end

  // Stored peaks
  logic [7:0] peak [LINES];

  always_ff @(posedge clk) begin
    if (word_valid && word_end) begin
      peak[word_line] <= winner_index;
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
