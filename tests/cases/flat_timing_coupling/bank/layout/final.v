module llc_bank (clk, d, a, b);
  input clk;
  input d;
  output a;
  output b;
  wire n;
  DFFHQNx1_ASAP7_75t_L r (.CLK(clk), .D(d), .QN(n));
  BUFx2_ASAP7_75t_L buffer_a (.A(n), .Y(a));
  BUFx2_ASAP7_75t_L buffer_b (.A(n), .Y(b));
endmodule
