// Bad input of the four-state reset check: done comes from a flop without reset
module pga (clk, rst_n, s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid, s_axis_tready,
            m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid, m_axis_tready,
            done, error, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input [127:0] s_axis_tdata;
  input s_axis_tuser;
  input s_axis_tlast;
  input s_axis_tvalid;
  output s_axis_tready;
  output [127:0] m_axis_tdata;
  output m_axis_tuser;
  output m_axis_tlast;
  output m_axis_tvalid;
  input m_axis_tready;
  output done;
  output error;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire retimed;
  wire staged_n;
  wire rst;
  wire rst_inverted;
  wire zero;
  wire done_n;
  wire [3:0] hold_n;

  TIELOx1_ASAP7_75t_L u_zero (.L(zero));
  assign m_axis_tdata = {128{zero}};
  assign scan_out = {16{zero}};

  DFFHQNx1_ASAP7_75t_L u_retimed (.CLK(clk), .D(rst_n), .QN(retimed));
  DFFHQNx1_ASAP7_75t_L u_staged (.CLK(clk), .D(retimed), .QN(staged_n));
  DFFHQNx1_ASAP7_75t_L u_leaf (.CLK(clk), .D(staged_n), .QN(rst));
  INVx1_ASAP7_75t_R u_rst_inverted (.A(rst), .Y(rst_inverted));

  DFFHQNx1_ASAP7_75t_L u_ready (.CLK(clk), .D(rst), .QN(s_axis_tready));

  NAND2x1_ASAP7_75t_R u_valid_hold (.A(m_axis_tvalid), .B(rst_inverted), .Y(hold_n[0]));
  DFFHQNx1_ASAP7_75t_L u_valid (.CLK(clk), .D(hold_n[0]), .QN(m_axis_tvalid));
  NAND2x1_ASAP7_75t_R u_user_hold (.A(m_axis_tuser), .B(rst_inverted), .Y(hold_n[1]));
  DFFHQNx1_ASAP7_75t_L u_user (.CLK(clk), .D(hold_n[1]), .QN(m_axis_tuser));
  NAND2x1_ASAP7_75t_R u_last_hold (.A(m_axis_tlast), .B(rst_inverted), .Y(hold_n[2]));
  DFFHQNx1_ASAP7_75t_L u_last (.CLK(clk), .D(hold_n[2]), .QN(m_axis_tlast));
  NAND2x1_ASAP7_75t_R u_error_hold (.A(error), .B(rst_inverted), .Y(hold_n[3]));
  DFFHQNx1_ASAP7_75t_L u_error (.CLK(clk), .D(hold_n[3]), .QN(error));

  // no reset term
  INVx1_ASAP7_75t_R u_done_hold (.A(done), .Y(done_n));
  DFFHQNx1_ASAP7_75t_L u_done (.CLK(clk), .D(done_n), .QN(done));
endmodule
