module b0_case (clk, a, q);
  input clk;
  input a;
  output q;
  wire d;

  INVx1_ASAP7_75t_L u_inv (.A(a), .Y(d));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(q));
endmodule
