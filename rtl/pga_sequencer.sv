// Iteration sequencer. It walks the autofocus loop of a patch as a list of
// passes over the fourteen line pairs and issues one bank operation a cycle
// with its read addresses and its record, so the network and lanes never
// stall. An operation is planned from the counters, gets its words in the
// next cycle and its banks, addresses and peak answer in the third. The unit
// also keeps the status fields of the patch.
module pga_sequencer
  import pga_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  patch_done,
  input  logic [3:0]            cfg_limit,
  input  logic [3:0]            cfg_floor,
  output logic                  accept,

  output logic                  q_valid,
  output logic [4:0]            q_line,
  output logic [5:0]            q_op,
  output logic [3:0]            q_window_log2,
  input  logic [5:0]            a_word_lo,
  input  logic [5:0]            a_word_hi,
  input  logic [1:0]            a_rotation,
  input  logic [3:0]            a_mask_lo,
  input  logic [3:0]            a_mask_hi,

  output logic                  phase_start,
  output logic                  phase_first_iteration,
  input  logic                  phase_finished,
  input  logic                  phase_converged,
  input  logic [15:0]           phase_mean_abs,
  output logic                  phasor_start,
  input  logic                  phasor_valid,

  output op_t                   issue,
  output logic [BANKS-1:0]      read_en,
  output logic [BANKS-1:0][7:0] read_addr,
  input  logic                  latency_valid,
  input  logic [4:0]            latency,
  input  logic [2*LANES-1:0]    saturated,

  output logic                  acc_valid,
  output logic                  acc_first,
  output logic                  acc_last,
  output logic [7:0]            acc_bin,
  input  logic                  reduce_finished,

  output logic                  egress_start,
  input  logic                  egress_first_valid,
  input  logic                  egress_done,
  output logic [127:0]          status0,
  output logic [127:0]          status1
);

  // Idle cycles between passes. The shifted stage waits until the peak of the
  // last inverse stage is stored. A pass that reads what the previous one
  // wrote, or a bank pair that the previous one still writes, waits for the
  // write-back to drain.
  localparam logic [9:0] PeakDrain = 10'd15;
  localparam logic [9:0] WriteDrain = 10'd11;
  localparam logic [9:0] FinishDrain = 10'd14;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PAIRS,
    STATE_REDUCE,
    STATE_PHASE,
    STATE_CORRECT,
    STATE_FINISH,
    STATE_EGRESS
  } state_t;

  typedef enum logic [1:0] {
    SCHEDULE_FIRST,
    SCHEDULE_LATER,
    SCHEDULE_FINAL
  } schedule_t;

  typedef enum logic [1:0] {
    SEGMENT_PAIR,
    SEGMENT_SHIFT,
    SEGMENT_CONJUGATE,
    SEGMENT_DRAIN
  } segment_kind_t;

  typedef struct packed {
    segment_kind_t kind;
    logic [9:0]    length;
    logic          forward;
    logic          from_stage_one;
    logic          observe;
    logic          slot;
    logic [4:0]    source_a;
    logic [4:0]    target_a;
    logic [4:0]    source_b;
    logic [4:0]    target_b;
    logic          last;
  } segment_t;

  typedef struct packed {
    logic       valid;
    logic       active;
    kind_t      kind;
    logic       shifted;
    logic [2:0] distance;
    logic [5:0] op;
    logic [4:0] line_lo;
    logic [4:0] line_hi;
    logic [4:0] target;
    logic [7:0] bin;
    logic       new_set;
    logic       observe;
    logic       slot;
    logic       obs_start;
    logic       obs_end;
    logic [4:0] peak_line;
    logic       acc_first;
    logic       acc_last;
  } plan_t;

  typedef struct packed {
    plan_t      plan;
    logic [5:0] read_lo;
    logic [5:0] read_hi;
    logic [5:0] word_lo;
    logic [5:0] word_hi;
    logic [1:0] position;
  } order_t;

  function automatic logic [3:0] window_of(logic [3:0] iteration, logic [3:0] floor_code);
    logic [3:0] width;
    width = 4'd9 - iteration;
    return (width > floor_code) ? width : floor_code;
  endfunction

  // control state
  state_t     state;
  schedule_t   schedule;
  logic [2:0] step;
  logic [3:0] pair;
  logic [9:0] count;
  logic [3:0] iteration;
  logic [3:0] window_log2;
  logic [5:0] correct_word;
  logic [4:0] correct_line;
  logic       correct_drain;
  logic [3:0] quiet;
  logic       converged;
  logic [15:0] mean_abs;

  // segments of one line pair
  logic [4:0] line_a;
  logic [4:0] line_b;
  logic [4:0] cross_a;
  logic [4:0] cross_b;
  logic [4:0] own_a;
  logic [4:0] own_b;
  segment_t   segment;

  assign line_a = {pair, 1'b0};
  assign line_b = {pair, 1'b1};
  assign cross_a = {3'b111, !pair[0], 1'b0};
  assign cross_b = {3'b111, !pair[0], 1'b1};
  assign own_a = {3'b111, pair[0], 1'b0};
  assign own_b = {3'b111, pair[0], 1'b1};

  always_comb begin
    segment = '{kind: SEGMENT_DRAIN, length: WriteDrain, forward: 1'b1, from_stage_one: 1'b0,
                observe: 1'b0, slot: 1'b0, source_a: line_a, target_a: line_a,
                source_b: line_b, target_b: line_b, last: 1'b0};
    case (schedule)
      SCHEDULE_FIRST: begin
        case (step)
          3'd0: begin
            segment.kind = SEGMENT_SHIFT;
            segment.length = 10'd33;
            segment.target_a = cross_a;
          end
          3'd1: begin
            segment.kind = SEGMENT_SHIFT;
            segment.length = 10'd33;
            segment.slot = 1'b1;
            segment.target_b = cross_b;
          end
          3'd2: begin
          end
          3'd3: begin
            segment.kind = SEGMENT_PAIR;
            segment.length = 10'd448;
            segment.from_stage_one = 1'b1;
            segment.source_a = cross_a;
            segment.target_a = cross_a;
            segment.source_b = cross_b;
            segment.target_b = cross_b;
          end
          3'd4: begin
            segment.kind = SEGMENT_PAIR;
            segment.length = 10'd512;
          end
          default: begin
            segment.kind = SEGMENT_CONJUGATE;
            segment.length = 10'd514;
            segment.source_a = cross_a;
            segment.source_b = cross_b;
            segment.last = 1'b1;
          end
        endcase
      end
      SCHEDULE_LATER: begin
        case (step)
          3'd0: begin
            segment.kind = SEGMENT_PAIR;
            segment.length = 10'd512;
            segment.forward = 1'b0;
            segment.observe = 1'b1;
            segment.target_a = cross_a;
            segment.target_b = cross_b;
          end
          3'd1: begin
            segment.length = PeakDrain;
          end
          3'd2: begin
            segment.kind = SEGMENT_SHIFT;
            segment.length = 10'd33;
            segment.source_a = cross_a;
            segment.target_a = own_a;
          end
          3'd3: begin
            segment.kind = SEGMENT_SHIFT;
            segment.length = 10'd33;
            segment.slot = 1'b1;
            segment.source_b = cross_b;
            segment.target_b = own_b;
          end
          3'd5: begin
            segment.kind = SEGMENT_PAIR;
            segment.length = 10'd448;
            segment.from_stage_one = 1'b1;
            segment.source_a = own_a;
            segment.target_a = own_a;
            segment.source_b = own_b;
            segment.target_b = own_b;
          end
          3'd7: begin
            segment.kind = SEGMENT_CONJUGATE;
            segment.length = 10'd514;
            segment.source_a = own_a;
            segment.source_b = own_b;
            segment.last = 1'b1;
          end
          default: begin
          end
        endcase
      end
      default: begin
        segment.kind = SEGMENT_PAIR;
        segment.length = 10'd512;
        segment.forward = 1'b0;
        segment.last = 1'b1;
      end
    endcase
  end

  // plan of the next operation
  logic        segment_end;
  logic        pair_slot;
  logic [2:0]  stage_index;
  logic [8:0]  bin_step;
  logic        correct_go;
  plan_t       plan_next;

  assign segment_end = count == segment.length - 10'd1;
  assign pair_slot = count[0];
  assign stage_index = count[8:6] + 3'(segment.from_stage_one);
  assign bin_step = count[9:1];

  // A correction word waits for its phasor set. After a wait the write-back
  // of the previous word is drained first, because a gap of a few cycles can
  // put a read on a bank that is being written.
  assign correct_go = !correct_drain
                      && (correct_line != 5'd0 || (phasor_valid && (quiet == 4'd0 || quiet >= 4'd11)));

  always_comb begin
    plan_next = '0;
    plan_next.line_lo = segment.source_a;
    plan_next.line_hi = segment.source_a;
    plan_next.target = segment.target_a;
    plan_next.peak_line = line_a;
    plan_next.op = {1'b0, count[5:1]};
    plan_next.kind = segment.forward ? KIND_FORWARD : KIND_INVERSE;
    plan_next.acc_first = pair == 4'd0;
    if (state == STATE_PAIRS) begin
      case (segment.kind)
        SEGMENT_PAIR: begin
          plan_next.valid = 1'b1;
          plan_next.active = 1'b1;
          plan_next.distance = segment.forward ? 3'd7 - stage_index : stage_index;
          plan_next.slot = pair_slot;
          if (pair_slot) begin
            plan_next.line_lo = (stage_index == 3'd0) ? segment.source_b : segment.target_b;
            plan_next.target = segment.target_b;
            plan_next.peak_line = line_b;
          end else begin
            plan_next.line_lo = (stage_index == 3'd0) ? segment.source_a : segment.target_a;
          end
          plan_next.line_hi = plan_next.line_lo;
          plan_next.observe = segment.observe && stage_index == 3'd7;
          plan_next.obs_start = count[5:1] == 5'd0;
          plan_next.obs_end = count[5:1] == 5'd31;
        end
        SEGMENT_SHIFT: begin
          plan_next.valid = 1'b1;
          plan_next.active = count != 10'd0;
          plan_next.kind = KIND_FORWARD;
          plan_next.shifted = 1'b1;
          plan_next.distance = 3'd7;
          plan_next.op = count[5:0];
          plan_next.slot = segment.slot;
          if (segment.slot) begin
            plan_next.line_lo = segment.source_b;
            plan_next.target = segment.target_b;
            plan_next.peak_line = line_b;
          end
          plan_next.line_hi = plan_next.line_lo;
        end
        SEGMENT_CONJUGATE: begin
          plan_next.valid = !count[0];
          plan_next.active = bin_step != 9'd0;
          plan_next.kind = KIND_CONJUGATE;
          plan_next.line_hi = segment.source_b;
          plan_next.bin = 8'(bin_step - 9'd1);
          plan_next.acc_last = bin_step == 9'd256;
        end
        default: begin
        end
      endcase
    end else if (state == STATE_CORRECT) begin
      plan_next.valid = correct_go;
      plan_next.active = 1'b1;
      plan_next.kind = KIND_CORRECT;
      plan_next.op = correct_word;
      plan_next.line_lo = correct_line;
      plan_next.line_hi = correct_line;
      plan_next.target = correct_line;
      plan_next.new_set = correct_line == 5'd0;
    end
  end

  // sequence
  logic final_pass;

  assign final_pass = phase_converged || iteration >= cfg_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      accept <= 1'b0;
      phase_start <= 1'b0;
      phasor_start <= 1'b0;
      egress_start <= 1'b0;
    end else begin
      accept <= state == STATE_IDLE && !patch_done;
      phase_start <= 1'b0;
      phasor_start <= 1'b0;
      egress_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (patch_done)
            state <= STATE_PAIRS;
        end
        STATE_PAIRS: begin
          if (segment_end && segment.last && pair == 4'd13)
            state <= (schedule == SCHEDULE_FINAL) ? STATE_FINISH : STATE_REDUCE;
        end
        STATE_REDUCE: begin
          if (reduce_finished) begin
            state <= STATE_PHASE;
            phase_start <= 1'b1;
          end
        end
        STATE_PHASE: begin
          if (phase_finished) begin
            state <= STATE_CORRECT;
            phasor_start <= 1'b1;
          end
        end
        STATE_CORRECT: begin
          if (correct_drain && count == WriteDrain - 10'd1)
            state <= STATE_PAIRS;
        end
        STATE_FINISH: begin
          if (count == FinishDrain - 10'd1) begin
            state <= STATE_EGRESS;
            egress_start <= 1'b1;
          end
        end
        STATE_EGRESS: begin
          if (egress_done)
            state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // pass counters
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        schedule <= SCHEDULE_FIRST;
        step <= '0;
        pair <= '0;
        count <= '0;
        iteration <= 4'd1;
        window_log2 <= window_of(4'd1, cfg_floor);
      end
      STATE_PAIRS: begin
        count <= segment_end ? '0 : count + 10'd1;
        if (segment_end) begin
          step <= segment.last ? '0 : step + 3'd1;
          if (segment.last)
            pair <= pair + 4'd1;
        end
      end
      STATE_PHASE: begin
        correct_word <= '0;
        correct_line <= '0;
        correct_drain <= 1'b0;
        count <= '0;
        if (phase_finished) begin
          converged <= phase_converged;
          mean_abs <= phase_mean_abs;
          schedule <= final_pass ? SCHEDULE_FINAL : SCHEDULE_LATER;
          if (!final_pass) begin
            iteration <= iteration + 4'd1;
            window_log2 <= window_of(iteration + 4'd1, cfg_floor);
          end
        end
      end
      STATE_CORRECT: begin
        step <= '0;
        pair <= '0;
        if (correct_drain) begin
          count <= (count == WriteDrain - 10'd1) ? '0 : count + 10'd1;
        end else if (correct_go) begin
          correct_line <= (correct_line == 5'(LINES - 1)) ? '0 : correct_line + 5'd1;
          if (correct_line == 5'(LINES - 1)) begin
            correct_word <= correct_word + 6'd1;
            correct_drain <= correct_word == 6'(WORDS - 1);
          end
        end
      end
      STATE_FINISH: begin
        count <= count + 10'd1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (plan_next.valid)
      quiet <= '0;
    else if (quiet != 4'd15)
      quiet <= quiet + 4'd1;
  end

  // planned operation, with the peak query of the shifted stage
  plan_t plan;

  always_ff @(posedge clk) begin
    plan <= plan_next;
    if (rst)
      plan.valid <= 1'b0;
  end

  assign q_valid = plan.valid && plan.shifted;
  assign q_line = plan.peak_line;
  assign q_op = plan.op;
  assign q_window_log2 = window_log2;

  // words of the operation
  // A stage with word distance 2^b pairs word w0, which is the operation
  // index with a zero inserted at bit b, with w0 + 2^b.
  function automatic logic [5:0] spread(logic [4:0] op, logic [2:0] distance);
    logic [2:0] bit_index;
    logic [5:0] low_mask;
    bit_index = (distance >= 3'd2) ? distance - 3'd2 : 3'd0;
    low_mask = (6'd1 << bit_index) - 6'd1;
    return ({1'b0, op} & low_mask) | (({1'b0, op} & ~low_mask) << 1);
  endfunction

  function automatic logic [5:0] partner(logic [2:0] distance);
    return 6'd1 << ((distance >= 3'd2) ? distance - 3'd2 : 3'd0);
  endfunction

  order_t order;
  logic [7:0] position;

  assign position = {<<{plan.bin}};

  always_ff @(posedge clk) begin
    order.plan <= plan;
    order.position <= position[1:0];
    case (plan.kind)
      KIND_CORRECT: begin
        order.read_lo <= plan.op;
        order.read_hi <= plan.op;
        order.word_lo <= plan.op;
        order.word_hi <= plan.op;
      end
      KIND_CONJUGATE: begin
        order.read_lo <= position[7:2];
        order.read_hi <= position[7:2];
        order.word_lo <= position[7:2];
        order.word_hi <= position[7:2];
      end
      default: begin
        order.read_lo <= spread(plan.op[4:0], plan.distance);
        order.read_hi <= spread(plan.op[4:0], plan.distance) | partner(plan.distance);
        if (plan.shifted) begin
          order.word_lo <= plan.op - 6'd1;
          order.word_hi <= plan.op + 6'd31;
        end else begin
          order.word_lo <= spread(plan.op[4:0], plan.distance);
          order.word_hi <= spread(plan.op[4:0], plan.distance) | partner(plan.distance);
        end
      end
    endcase
    if (rst)
      order.plan.valid <= 1'b0;
  end

  // banks and addresses
  logic [5:0] read_lo;
  logic [5:0] read_hi;
  logic [2:0] bank_lo;
  logic [2:0] bank_hi;
  logic [7:0] addr_lo;
  logic [7:0] addr_hi;
  logic       reads_hi;

  assign read_lo = order.plan.shifted ? a_word_lo : order.read_lo;
  assign read_hi = order.plan.shifted ? a_word_hi : order.read_hi;
  assign bank_lo = {order.plan.line_lo[1:0], ^read_lo};
  assign bank_hi = {order.plan.line_hi[1:0], ^read_hi};
  assign addr_lo = {order.plan.line_lo[4:2], read_lo[5:1]};
  assign addr_hi = {order.plan.line_hi[4:2], read_hi[5:1]};
  assign reads_hi = order.plan.kind != KIND_CORRECT;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst)
        read_en[bank] <= 1'b0;
      else
        read_en[bank] <= order.plan.valid && (bank_lo == 3'(bank) || (reads_hi && bank_hi == 3'(bank)));
      read_addr[bank] <= (bank_lo == 3'(bank)) ? addr_lo : addr_hi;
    end
  end

  // issued record
  always_ff @(posedge clk) begin
    issue.valid <= order.plan.valid;
    issue.active <= order.plan.active;
    issue.kind <= order.plan.kind;
    issue.distance <= order.plan.distance;
    issue.shifted <= order.plan.shifted;
    issue.new_set <= order.plan.new_set;
    issue.gather_lo <= bank_lo;
    issue.gather_hi <= bank_hi;
    issue.line <= order.plan.target;
    issue.word_lo <= order.word_lo;
    issue.word_hi <= order.word_hi;
    issue.position <= order.position;
    issue.rotation <= a_rotation;
    issue.mask_lo <= a_mask_lo;
    issue.mask_hi <= a_mask_hi;
    issue.observe <= order.plan.observe;
    issue.slot <= order.plan.slot;
    issue.obs_start <= order.plan.obs_start;
    issue.obs_end <= order.plan.obs_end;
    issue.peak_line <= order.plan.peak_line;
    acc_valid <= order.plan.valid && order.plan.active && order.plan.kind == KIND_CONJUGATE;
    acc_first <= order.plan.acc_first;
    acc_last <= order.plan.acc_last;
    acc_bin <= order.plan.bin;
    if (rst) begin
      issue.valid <= 1'b0;
      acc_valid <= 1'b0;
    end
  end

  // status
  // Processing time runs from the edge that takes the last patch beat to the
  // first edge with m_axis_tvalid high. An iteration runs until its last
  // accumulator write.
  logic        processing_run;
  logic [31:0] processing_cycles;
  logic [15:0] iteration_cycles;
  logic [7:0][15:0] iteration_lengths;
  logic [4:0]  latency_max;
  logic [3:0]  saturated_now;
  logic [31:0] saturated_total;
  logic [32:0] saturated_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      processing_run <= 1'b0;
    end else if (patch_done) begin
      processing_run <= 1'b1;
    end else if (egress_first_valid) begin
      processing_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (patch_done)
      processing_cycles <= 32'd1;
    else if (processing_run)
      processing_cycles <= processing_cycles + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (patch_done || (state == STATE_REDUCE && reduce_finished))
      iteration_cycles <= 16'd1;
    else if (iteration_cycles != 16'hffff)
      iteration_cycles <= iteration_cycles + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (patch_done)
      iteration_lengths <= '0;
    else if (state == STATE_REDUCE && reduce_finished)
      iteration_lengths[iteration - 4'd1] <= iteration_cycles;
  end

  always_ff @(posedge clk) begin
    if (patch_done)
      latency_max <= '0;
    else if (latency_valid && latency > latency_max)
      latency_max <= latency;
  end

  function automatic logic [3:0] count_flags(logic [2*LANES-1:0] flags);
    logic [3:0] total;
    total = '0;
    for (int index = 0; index < 2 * LANES; index++)
      total = total + 4'(flags[index]);
    return total;
  endfunction

  assign saturated_sum = 33'(saturated_total) + 33'(saturated_now);

  always_ff @(posedge clk) begin
    saturated_now <= count_flags(saturated);
    if (patch_done)
      saturated_total <= '0;
    else
      saturated_total <= saturated_sum[32] ? 32'hffff_ffff : saturated_sum[31:0];
  end

  assign phase_first_iteration = iteration == 4'd1;

  assign status0 = {16'd0, saturated_total, 11'd0, latency_max, processing_cycles, mean_abs, 7'd0, converged,
                    4'd0, iteration};
  assign status1 = iteration_lengths;

endmodule
