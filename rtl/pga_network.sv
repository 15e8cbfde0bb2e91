// Permutation network between the eight sample banks and the four lanes. It
// owns the bank ports, muxing the write-back, the sequencer's reads and the
// host port, and carries every operation from its read data register through
// gather and permutation to the lanes and back through scatter to the write
// register. The record of each operation travels beside its data, so nothing
// here decides a schedule.
module pga_network
  import pga_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  op_t                      issue,
  input  logic [BANKS-1:0]         read_en,
  input  logic [BANKS-1:0][7:0]    read_addr,

  input  logic                     host_en,
  input  logic                     host_we,
  input  logic [2:0]               host_bank,
  input  logic [7:0]               host_addr,
  input  word_t                    host_wdata,
  output word_t                    host_rdata,

  output logic [BANKS-1:0]         bank_ce,
  output logic [BANKS-1:0]         bank_we,
  output logic [BANKS-1:0][7:0]    bank_addr,
  output logic [BANKS-1:0][127:0]  bank_wdata,
  input  logic [BANKS-1:0][127:0]  bank_rdata,

  input  word_t                    phasor_data,
  output logic                     phasor_take,

  output logic [LANES-1:0]         lane_valid,
  output kind_t [LANES-1:0]        lane_kind,
  output logic [LANES-1:0][31:0]   lane_a,
  output logic [LANES-1:0][31:0]   lane_b,
  output logic [LANES-1:0][31:0]   lane_coeff,
  input  logic [LANES-1:0][31:0]   lane_top,
  input  logic [LANES-1:0][31:0]   lane_bottom,

  output logic                     obs_valid,
  output logic                     obs_slot,
  output logic                     obs_start,
  output logic                     obs_end,
  output logic [4:0]               obs_line,
  output logic [5:0]               obs_word_lo,
  output word_t                    obs_lo,
  output logic                     obs_hi_valid,
  output logic [5:0]               obs_word_hi,
  output word_t                    obs_hi,

  output logic                     latency_valid,
  output logic [4:0]               latency
);

  typedef logic [3:0][31:0] samples_t;

  // record at the permutation
  typedef struct packed {
    logic       valid;
    logic       active;
    logic       shifted;
    kind_t      kind;
    logic [2:0] distance;
    logic [4:0] line;
    logic [5:0] word_lo;
    logic [5:0] word_hi;
    logic       observe;
    logic       slot;
    logic       obs_start;
    logic       obs_end;
    logic [4:0] peak_line;
  } middle_t;

  // record at the write-back register
  typedef struct packed {
    logic       valid;
    logic [5:0] word_lo;
    logic [5:0] word_hi;
    logic       observe;
    logic       slot;
    logic       obs_start;
    logic       obs_end;
    logic [4:0] peak_line;
    logic [4:0] age;
  } late_t;

  // write-back registers, edge 10
  logic [BANKS-1:0]        write_en;
  logic [BANKS-1:0][7:0]   write_addr;
  logic [BANKS-1:0][127:0] write_data;
  logic [BANKS-1:0]        pick_lo;
  logic [BANKS-1:0]        pick_hi;

  // bank ports
  logic [BANKS-1:0] host_hit;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_port
    assign host_hit[bank] = host_en && host_bank == 3'(bank);
    assign bank_ce[bank] = write_en[bank] || read_en[bank] || host_hit[bank];
    assign bank_we[bank] = write_en[bank] || (host_hit[bank] && host_we);
    assign bank_addr[bank] = write_en[bank] ? write_addr[bank] : (read_en[bank] ? read_addr[bank] : host_addr);
    assign bank_wdata[bank] = write_en[bank] ? write_data[bank] : host_wdata;

    // The schedule gives every bank one access a cycle.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(write_en[bank] && read_en[bank]));
        assert (!(host_hit[bank] && (write_en[bank] || read_en[bank])));
      end
    end
  end

  // clock gate
  logic network_clk;
  op_t record0;
  op_t record1;
  middle_t record2;
  tail_t tail3;
  tail_t tail4;
  tail_t tail5;
  tail_t tail6;
  tail_t tail7;
  tail_t tail8;
  late_t tail9;
  logic host_read1;
  logic activity;

  assign activity = issue.valid || record0.valid || record1.valid || record2.valid || tail3.valid || tail4.valid
                    || tail5.valid || tail6.valid || tail7.valid || tail8.valid || tail9.valid
                    || (|pick_lo) || (|pick_hi) || (|write_en) || (|lane_valid) || host_en || host_read1;

  pga_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (activity || rst),
    .test_enable(scan_en),
    .gated_clk  (network_clk)
  );

  // record pipeline to the gather
  logic [4:0] age0;
  logic [4:0] age1;
  logic [4:0] age2;

  always_ff @(posedge network_clk) begin
    record0 <= issue;
    record1 <= record0;
    record2.valid <= record1.valid;
    record2.active <= record1.active;
    record2.shifted <= record1.shifted;
    record2.kind <= record1.kind;
    record2.distance <= record1.distance;
    record2.line <= record1.line;
    record2.word_lo <= record1.word_lo;
    record2.word_hi <= record1.word_hi;
    record2.observe <= record1.observe;
    record2.slot <= record1.slot;
    record2.obs_start <= record1.obs_start;
    record2.obs_end <= record1.obs_end;
    record2.peak_line <= record1.peak_line;
    age0 <= '0;
    age1 <= age_step(age0);
    age2 <= age_step(age1);
    if (rst) begin
      record0.valid <= 1'b0;
      record1.valid <= 1'b0;
      record2.valid <= 1'b0;
    end
  end

  // read data registers, edge 1
  logic [BANKS-1:0][127:0] read_data;
  logic [2:0] host_bank1;
  logic [2:0] host_bank2;

  always_ff @(posedge network_clk) begin
    read_data <= bank_rdata;
    host_bank1 <= host_bank;
    host_bank2 <= host_bank1;
  end

  always_ff @(posedge network_clk) begin
    if (rst)
      host_read1 <= 1'b0;
    else
      host_read1 <= host_en && !host_we;
  end

  assign host_rdata = read_data[host_bank2];

  // gather, edge 2
  // Each quarter of the two 128-bit muxes has its own copy of the selects,
  // the first being the record's own.
  logic [3:0][2:0] select_lo;
  logic [3:0][2:0] select_hi;
  samples_t gather_lo;
  samples_t gather_hi;

  assign select_lo[0] = record1.gather_lo;
  assign select_hi[0] = record1.gather_hi;

  always_ff @(posedge network_clk) begin
    for (int quarter = 1; quarter < 4; quarter++) begin
      select_lo[quarter] <= record0.gather_lo;
      select_hi[quarter] <= record0.gather_hi;
    end
  end

  always_ff @(posedge network_clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      gather_lo[quarter] <= read_data[select_lo[quarter]][32*quarter +: 32];
      gather_hi[quarter] <= read_data[select_hi[quarter]][32*quarter +: 32];
    end
  end

  // permutation controls, one copy a lane
  typedef struct packed {
    logic       active;
    kind_t      kind;
    pairing_t   pairing;
    logic       shifted;
    logic       new_set;
    logic [1:0] rotation;
    logic       keep_lo;
    logic       keep_hi;
    logic [1:0] position;
    logic [6:0] twiddle;
  } permute_t;

  function automatic pairing_t pairing_of(logic [2:0] distance);
    case (distance)
      3'd0: return PAIRING_NEIGHBOURS;
      3'd1: return PAIRING_HALVES;
      default: return PAIRING_WORDS;
    endcase
  endfunction

  // Twiddle exponent e = (n mod D) * 128 / D of the lane's first sample n
  function automatic logic [6:0] twiddle_of(logic [5:0] word, logic [2:0] distance, logic [1:0] lane);
    logic [7:0] offset;
    offset = {word, lane} & ((8'd1 << distance) - 8'd1);
    return 7'(offset << (3'd7 - distance));
  endfunction

  permute_t [LANES-1:0] permute;

  always_ff @(posedge network_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      permute[lane].active <= record1.active;
      permute[lane].kind <= record1.kind;
      permute[lane].pairing <= pairing_of(record1.distance);
      permute[lane].shifted <= record1.shifted;
      permute[lane].new_set <= record1.new_set;
      permute[lane].rotation <= record1.rotation;
      permute[lane].keep_lo <= record1.mask_lo[lane];
      permute[lane].keep_hi <= record1.mask_hi[lane];
      permute[lane].position <= record1.position;
      permute[lane].twiddle <= twiddle_of(record1.word_lo, record1.distance, 2'(lane));
    end
  end

  // permutation, edge 3
  // The shifted first stage builds each output word from the word read one
  // cycle earlier and the current one, so the gather is held for a cycle.
  samples_t hold_lo;
  samples_t hold_hi;
  logic [4:0] hold_age;
  sample_t previous_lo;
  sample_t previous_hi;
  samples_t phasor_set;
  logic [LANES-1:0][15:0] twiddle_re;
  logic [LANES-1:0][15:0] twiddle_im;
  samples_t rotated_lo;
  samples_t rotated_hi;
  samples_t next_a;
  samples_t next_b;
  samples_t next_coeff;

  always_ff @(posedge network_clk) begin
    hold_lo <= gather_lo;
    hold_hi <= gather_hi;
    hold_age <= age_step(age2);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_perm
    pga_twiddle_rom u_twiddle_rom (
      .index(permute[lane].twiddle),
      .re   (twiddle_re[lane]),
      .im   (twiddle_im[lane])
    );

    logic [2:0] source;

    assign source = 3'(lane) + 3'(permute[lane].rotation);
    assign rotated_lo[lane] = !permute[lane].keep_lo ? '0
                              : (source[2] ? gather_lo[source[1:0]] : hold_lo[source[1:0]]);
    assign rotated_hi[lane] = !permute[lane].keep_hi ? '0
                              : (source[2] ? gather_hi[source[1:0]] : hold_hi[source[1:0]]);

    always_comb begin
      next_a[lane] = gather_lo[lane];
      next_b[lane] = gather_hi[lane];
      next_coeff[lane] = {twiddle_im[lane], twiddle_re[lane]};
      case (permute[lane].kind)
        KIND_CONJUGATE: begin
          next_a[lane] = (lane == 0) ? gather_lo[permute[lane].position] : gather_hi[permute[lane].position];
          next_coeff[lane] = (lane == 0) ? previous_lo : previous_hi;
        end
        KIND_CORRECT: begin
          next_coeff[lane] = permute[lane].new_set ? phasor_data[32*lane +: 32] : phasor_set[lane];
        end
        default: begin
          if (permute[lane].shifted) begin
            next_a[lane] = rotated_lo[lane];
            next_b[lane] = rotated_hi[lane];
          end else if (permute[lane].pairing == PAIRING_HALVES) begin
            next_a[lane] = (lane < 2) ? gather_lo[lane % 2] : gather_hi[lane % 2];
            next_b[lane] = (lane < 2) ? gather_lo[lane % 2 + 2] : gather_hi[lane % 2 + 2];
          end else if (permute[lane].pairing == PAIRING_NEIGHBOURS) begin
            next_a[lane] = (lane < 2) ? gather_lo[2 * (lane % 2)] : gather_hi[2 * (lane % 2)];
            next_b[lane] = (lane < 2) ? gather_lo[2 * (lane % 2) + 1] : gather_hi[2 * (lane % 2) + 1];
          end
        end
      endcase
    end

    always_ff @(posedge network_clk) begin
      if (rst)
        lane_valid[lane] <= 1'b0;
      else
        lane_valid[lane] <= record2.valid && permute[lane].active && (permute[lane].kind != KIND_CONJUGATE || lane < 2);
    end

    always_ff @(posedge network_clk) begin
      lane_kind[lane] <= permute[lane].kind;
      lane_a[lane] <= next_a[lane];
      lane_b[lane] <= next_b[lane];
      lane_coeff[lane] <= next_coeff[lane];
    end
  end

  // conjugate products keep the sample of the previous bin
  always_ff @(posedge network_clk) begin
    if (record2.valid && permute[0].kind == KIND_CONJUGATE) begin
      previous_lo <= gather_lo[permute[0].position];
      previous_hi <= gather_hi[permute[0].position];
    end
  end

  // correction phasors, one set a word
  assign phasor_take = record2.valid && permute[0].kind == KIND_CORRECT && permute[0].new_set;

  always_ff @(posedge network_clk) begin
    if (phasor_take)
      phasor_set <= phasor_data;
  end

  // record through the lanes
  always_ff @(posedge network_clk) begin
    tail3.valid <= record2.valid && record2.active;
    tail3.kind <= record2.kind;
    tail3.pairing <= pairing_of(record2.distance);
    tail3.line <= record2.line;
    tail3.word_lo <= record2.word_lo;
    tail3.word_hi <= record2.word_hi;
    tail3.observe <= record2.observe;
    tail3.slot <= record2.slot;
    tail3.obs_start <= record2.obs_start;
    tail3.obs_end <= record2.obs_end;
    tail3.peak_line <= record2.peak_line;
    tail3.age <= record2.shifted ? age_step(hold_age) : age_step(age2);
    tail4 <= tail3;
    tail5 <= tail4;
    tail6 <= tail5;
    tail7 <= tail6;
    tail8 <= tail7;
    tail9.valid <= tail8.valid;
    tail9.word_lo <= tail8.word_lo;
    tail9.word_hi <= tail8.word_hi;
    tail9.observe <= tail8.observe;
    tail9.slot <= tail8.slot;
    tail9.obs_start <= tail8.obs_start;
    tail9.obs_end <= tail8.obs_end;
    tail9.peak_line <= tail8.peak_line;
    tail4.age <= age_step(tail3.age);
    tail5.age <= age_step(tail4.age);
    tail6.age <= age_step(tail5.age);
    tail7.age <= age_step(tail6.age);
    tail8.age <= age_step(tail7.age);
    tail9.age <= age_step(tail8.age);
    if (rst) begin
      tail3.valid <= 1'b0;
      tail4.valid <= 1'b0;
      tail5.valid <= 1'b0;
      tail6.valid <= 1'b0;
      tail7.valid <= 1'b0;
      tail8.valid <= 1'b0;
      tail9.valid <= 1'b0;
    end
  end

  // scatter, edge 9
  // The high word has its own copy of the pairing.
  pairing_t scatter_pairing;
  samples_t scatter_lo;
  samples_t scatter_hi;

  always_ff @(posedge network_clk) begin
    scatter_pairing <= tail7.pairing;
  end

  always_ff @(posedge network_clk) begin
    if (tail8.kind == KIND_CORRECT)
      scatter_lo <= lane_bottom;
    else if (tail8.pairing == PAIRING_HALVES)
      scatter_lo <= {lane_bottom[1], lane_bottom[0], lane_top[1], lane_top[0]};
    else if (tail8.pairing == PAIRING_NEIGHBOURS)
      scatter_lo <= {lane_bottom[1], lane_top[1], lane_bottom[0], lane_top[0]};
    else
      scatter_lo <= lane_top;
  end

  always_ff @(posedge network_clk) begin
    if (scatter_pairing == PAIRING_HALVES)
      scatter_hi <= {lane_bottom[3], lane_bottom[2], lane_top[3], lane_top[2]};
    else if (scatter_pairing == PAIRING_NEIGHBOURS)
      scatter_hi <= {lane_bottom[3], lane_top[3], lane_bottom[2], lane_top[2]};
    else
      scatter_hi <= lane_bottom;
  end

  // write targets, decoded for each bank
  logic [7:0]       target_addr_lo;
  logic [7:0]       target_addr_hi;

  always_ff @(posedge network_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      pick_lo[bank] <= tail8.valid && tail8.kind != KIND_CONJUGATE
                       && {tail8.line[1:0], ^tail8.word_lo} == 3'(bank);
      pick_hi[bank] <= tail8.valid && tail8.kind != KIND_CONJUGATE && tail8.kind != KIND_CORRECT
                       && {tail8.line[1:0], ^tail8.word_hi} == 3'(bank);
    end
    target_addr_lo <= {tail8.line[4:2], tail8.word_lo[5:1]};
    target_addr_hi <= {tail8.line[4:2], tail8.word_hi[5:1]};
    if (rst) begin
      pick_lo <= '0;
      pick_hi <= '0;
    end
  end

  // write-back, edge 10
  always_ff @(posedge network_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_addr[bank] <= pick_lo[bank] ? target_addr_lo : target_addr_hi;
      write_data[bank] <= pick_lo[bank] ? scatter_lo : scatter_hi;
    end
    write_en <= pick_lo | pick_hi;
    if (rst)
      write_en <= '0;
  end

  // observations of the last inverse stage
  assign obs_valid = tail9.valid && tail9.observe;
  assign obs_slot = tail9.slot;
  assign obs_start = tail9.obs_start;
  assign obs_end = tail9.obs_end;
  assign obs_line = tail9.peak_line;
  assign obs_word_lo = tail9.word_lo;
  assign obs_lo = scatter_lo;
  assign obs_hi_valid = 1'b1;
  assign obs_word_hi = tail9.word_hi;
  assign obs_hi = scatter_hi;

  // The write register and the bank latch add two edges to the age.
  assign latency_valid = |pick_lo;
  assign latency = age_step(age_step(tail9.age));

endmodule
