// Clock-path transition case: one BUFx2 drives the clock pins of 24 flip-flops,
// 80.95 ps at SS on pin loads alone, under the design's limit of 100 ps and
// over the clock-path limit of 75 ps.
module clock_case (clk, d, q);
  input clk;
  input d;
  output [23:0] q;
  wire gclk;
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(gclk));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(gclk), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(gclk), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(gclk), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(gclk), .D(d), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_flop4 (.CLK(gclk), .D(d), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R u_flop5 (.CLK(gclk), .D(d), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R u_flop6 (.CLK(gclk), .D(d), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R u_flop7 (.CLK(gclk), .D(d), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R u_flop8 (.CLK(gclk), .D(d), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R u_flop9 (.CLK(gclk), .D(d), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_R u_flop10 (.CLK(gclk), .D(d), .QN(q[10]));
  DFFHQNx1_ASAP7_75t_R u_flop11 (.CLK(gclk), .D(d), .QN(q[11]));
  DFFHQNx1_ASAP7_75t_R u_flop12 (.CLK(gclk), .D(d), .QN(q[12]));
  DFFHQNx1_ASAP7_75t_R u_flop13 (.CLK(gclk), .D(d), .QN(q[13]));
  DFFHQNx1_ASAP7_75t_R u_flop14 (.CLK(gclk), .D(d), .QN(q[14]));
  DFFHQNx1_ASAP7_75t_R u_flop15 (.CLK(gclk), .D(d), .QN(q[15]));
  DFFHQNx1_ASAP7_75t_R u_flop16 (.CLK(gclk), .D(d), .QN(q[16]));
  DFFHQNx1_ASAP7_75t_R u_flop17 (.CLK(gclk), .D(d), .QN(q[17]));
  DFFHQNx1_ASAP7_75t_R u_flop18 (.CLK(gclk), .D(d), .QN(q[18]));
  DFFHQNx1_ASAP7_75t_R u_flop19 (.CLK(gclk), .D(d), .QN(q[19]));
  DFFHQNx1_ASAP7_75t_R u_flop20 (.CLK(gclk), .D(d), .QN(q[20]));
  DFFHQNx1_ASAP7_75t_R u_flop21 (.CLK(gclk), .D(d), .QN(q[21]));
  DFFHQNx1_ASAP7_75t_R u_flop22 (.CLK(gclk), .D(d), .QN(q[22]));
  DFFHQNx1_ASAP7_75t_R u_flop23 (.CLK(gclk), .D(d), .QN(q[23]));
endmodule
