// Output stream master for the refocused patch and the phase-estimate packet.
// Reads are issued against credits for the free places in a small FIFO and
// the output register, so a read is made only when its beat has a place and
// back-pressure never loses or repeats a beat. Bank data returns two cycles
// after the read and phase data one cycle after, and the eight total phases
// of a beat are packed before the beat enters the FIFO.
module pga_egress #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,

  output logic         host_rd_en,
  output logic [2:0]   host_rd_bank,
  output logic [7:0]   host_rd_addr,
  input  logic [127:0] host_rd_data,

  output logic         ph_rd_en,
  output logic [7:0]   ph_rd_addr,
  // The correction phase in the low half is not sent.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ph_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [127:0] status0,
  input  logic [127:0] status1,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         busy,
  output logic         first_valid,
  output logic         done
);

  localparam int CAPACITY = DEPTH + 1;
  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = $clog2(CAPACITY + 1);

  typedef enum logic [2:0] {
    IDLE,
    PATCH,
    PHASE,
    STATUS,
    FINISH
  } state_t;

  state_t state;
  logic [10:0] index;
  logic [COUNT-1:0] credits;
  logic has_credit;
  logic issue_patch;
  logic issue_phase;
  logic issue_status;
  logic consume;
  logic transfer;
  logic last_transfer;
  logic push;
  logic pop;
  logic [129:0] push_beat;
  logic [129:0] fifo [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [COUNT-1:0] fifo_count;
  logic valid;
  logic hold_retimed;
  logic hold_staged;

  // Port hold
  // The leaf reset reaches this unit three edges after rst_n is sampled low,
  // so the port's own copy of the first two reset stages closes the handshake
  // from the first edge. Keep stops synthesis from merging these registers
  // with the reset tree's, which sit far from the east edge.
  (* keep *)
  always_ff @(posedge clk) begin
    hold_retimed <= !rst_n;
    hold_staged <= hold_retimed;
  end

  assign m_axis_tvalid = valid && !hold_retimed && !hold_staged;

  // Read issue
  // A beat of phases takes its credit at its first bin, and its other seven
  // bins follow without a check.
  assign has_credit = credits != '0;
  assign issue_patch = (state == PATCH) && has_credit;
  assign issue_phase = (state == PHASE) && ((index[2:0] != 3'd0) || has_credit);
  assign issue_status = (state == STATUS) && has_credit;
  assign consume = issue_patch || (issue_phase && (index[2:0] == 3'd0)) || issue_status;
  assign transfer = m_axis_tvalid && m_axis_tready;
  assign last_transfer = transfer && m_axis_tuser && m_axis_tlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      index <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= PATCH;
          end
        end
        PATCH: begin
          if (issue_patch) begin
            index <= (index == 11'd1791) ? '0 : index + 11'd1;
            if (index == 11'd1791) begin
              state <= PHASE;
            end
          end
        end
        PHASE: begin
          if (issue_phase) begin
            index <= (index == 11'd255) ? '0 : index + 11'd1;
            if (index == 11'd255) begin
              state <= STATUS;
            end
          end
        end
        STATUS: begin
          if (issue_status) begin
            index <= (index == 11'd1) ? '0 : index + 11'd1;
            if (index == 11'd1) begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          if (last_transfer) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= COUNT'(CAPACITY);
    end else begin
      credits <= credits - COUNT'(consume) + COUNT'(transfer);
    end
  end

  // Status flags
  logic first_pending;

  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b0;
      first_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      first_valid <= 1'b0;
      if ((state == IDLE) && start) begin
        first_pending <= 1'b1;
      end else if (first_pending && pop && !valid) begin
        first_pending <= 1'b0;
        first_valid <= 1'b1;
      end
      done <= last_transfer;
    end
  end

  // Datapath clock
  logic data_clk;

  pga_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (busy || rst),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // Read requests
  logic status_valid;
  logic status_select;
  logic patch_last;
  logic [2:0] phase_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_rd_en <= 1'b0;
      ph_rd_en <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      host_rd_en <= issue_patch;
      ph_rd_en <= issue_phase;
      status_valid <= issue_status;
    end
  end

  always_ff @(posedge data_clk) begin
    host_rd_bank <= {index[7:6], ^index[5:0]};
    host_rd_addr <= {index[10:8], index[5:1]};
    ph_rd_addr <= index[7:0];
    phase_slot <= index[2:0];
    patch_last <= index == 11'd1791;
    status_select <= index[0];
  end

  // Read returns
  logic patch_valid_data;
  logic phase_valid_data;
  logic status_valid_data;
  logic patch_valid_beat;
  logic phase_valid_beat;
  logic status_valid_beat;
  logic [2:0] phase_slot_data;
  logic patch_last_data;
  logic patch_last_beat;
  logic status_select_data;
  logic status_select_beat;
  logic [127:0] phases;

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_valid_data <= 1'b0;
      phase_valid_data <= 1'b0;
      status_valid_data <= 1'b0;
      patch_valid_beat <= 1'b0;
      phase_valid_beat <= 1'b0;
      status_valid_beat <= 1'b0;
    end else begin
      patch_valid_data <= host_rd_en;
      phase_valid_data <= ph_rd_en;
      status_valid_data <= status_valid;
      patch_valid_beat <= patch_valid_data;
      phase_valid_beat <= phase_valid_data && (phase_slot_data == 3'd7);
      status_valid_beat <= status_valid_data;
    end
  end

  always_ff @(posedge data_clk) begin
    phase_slot_data <= phase_slot;
    patch_last_data <= patch_last;
    status_select_data <= status_select;
    patch_last_beat <= patch_last_data;
    status_select_beat <= status_select_data;
  end

  // Phase packing
  for (genvar slot = 0; slot < 8; slot++) begin : g_pack
    always_ff @(posedge data_clk) begin
      if (phase_valid_data && (phase_slot_data == 3'(slot))) begin
        phases[16*slot+15 -: 16] <= ph_rd_data[31:16];
      end
    end
  end

  // Output FIFO
  assign push = patch_valid_beat || phase_valid_beat || status_valid_beat;
  assign pop = (fifo_count != '0) && (!valid || transfer);

  always_comb begin
    if (patch_valid_beat) begin
      push_beat = {1'b0, patch_last_beat, host_rd_data};
    end else if (phase_valid_beat) begin
      push_beat = {1'b1, 1'b0, phases};
    end else if (status_select_beat) begin
      push_beat = {1'b1, 1'b1, status1};
    end else begin
      push_beat = {1'b1, 1'b0, status0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT'(push) - COUNT'(pop);
    end
  end

  always_ff @(posedge data_clk) begin
    if (push) begin
      fifo[write_pointer] <= push_beat;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (pop) begin
      valid <= 1'b1;
    end else if (transfer) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge data_clk) begin
    if (pop) begin
      {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= fifo[read_pointer];
    end
  end

endmodule
