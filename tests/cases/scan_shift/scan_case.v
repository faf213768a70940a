module scan_case (clk, scan_enable, data_in, data_out, scan_in, scan_out);
  input clk;
  input scan_enable;
  input data_in;
  output data_out;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire in0;
  wire a_qn;
  wire a_inv;
  wire b_qn;
  wire c_qn;
  wire gated_clk;
  wire d_qn;
  wire e_qn;
  wire f_d;
  wire f_qn;
  wire g_qn;
  wire g_inv;
  wire h_qn;
  wire low;

  // chain 0: a, b and c, with one inverter, c behind a clock gate held off in function
  TIELOx1_ASAP7_75t_L u_tie (.L(low));
  BUFx2_ASAP7_75t_L u_in0 (.A(scan_in[0]), .Y(in0));
  SDFHx1_ASAP7_75t_L u_a (.CLK(clk), .D(data_in), .SE(scan_enable), .SI(in0), .QN(a_qn));
  INVx1_ASAP7_75t_L u_a_inv (.A(a_qn), .Y(a_inv));
  SDFHx1_ASAP7_75t_SL u_b (.CLK(clk), .D(a_qn), .SE(scan_enable), .SI(a_inv), .QN(b_qn));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(low), .SE(scan_enable), .GCLK(gated_clk));
  SDFHx2_ASAP7_75t_L u_c (.CLK(gated_clk), .D(b_qn), .SE(scan_enable), .SI(b_qn), .QN(c_qn));
  BUFx2_ASAP7_75t_L u_out0 (.A(c_qn), .Y(scan_out[0]));

  // chain 1, broken: f takes its own data input as scan input, so e drives no scan input
  SDFHx1_ASAP7_75t_L u_d (.CLK(clk), .D(c_qn), .SE(scan_enable), .SI(scan_in[1]), .QN(d_qn));
  SDFHx1_ASAP7_75t_L u_e (.CLK(clk), .D(d_qn), .SE(scan_enable), .SI(d_qn), .QN(e_qn));
  NAND2xp5_ASAP7_75t_L u_f_logic (.A(e_qn), .B(data_in), .Y(f_d));
  SDFHx1_ASAP7_75t_L u_f (.CLK(clk), .D(f_d), .SE(scan_enable), .SI(f_d), .QN(f_qn));
  BUFx2_ASAP7_75t_L u_out1 (.A(f_qn), .Y(scan_out[1]));

  // chain 2: g and h, with one inverter, so the output is inverted
  // h has an escaped name, as synthesis writes a register bit
  SDFHx1_ASAP7_75t_R u_g (.CLK(clk), .D(f_qn), .SE(scan_enable), .SI(scan_in[2]), .QN(g_qn));
  INVx1_ASAP7_75t_L u_g_inv (.A(g_qn), .Y(g_inv));
  SDFHx1_ASAP7_75t_L \u_h.data_q[1]$_DFF_P_  (.CLK(clk), .D(g_qn), .SE(scan_enable), .SI(g_inv), .QN(h_qn));
  BUFx2_ASAP7_75t_L u_out2 (.A(h_qn), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_L u_data (.A(h_qn), .Y(data_out));
endmodule
