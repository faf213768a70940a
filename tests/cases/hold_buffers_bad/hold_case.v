module hold_case (clk, a, b, y, q);
  input clk;
  input a;
  input b;
  output y;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire q0;

  // logic: hold buffers 0.54 of 3.672 um of cell width (14.7%)
  NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inv1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_inv2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv3 (.A(n3), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(n3), .QN(q0));
  BUFx2_ASAP7_75t_L hold1 (.A(q0), .Y(n4));
  BUFx2_ASAP7_75t_L hold2 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_L u_buf (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clk), .D(n6), .QN(q));

  // physical cells, which are not counted: with them the share would be 8.1%
  TAPCELL_ASAP7_75t_L tap_0 ();
  TAPCELL_ASAP7_75t_L tap_1 ();
  TAPCELL_ASAP7_75t_L tap_2 ();
  TAPCELL_ASAP7_75t_L tap_3 ();
  TAPCELL_ASAP7_75t_L tap_4 ();
  TAPCELL_ASAP7_75t_L tap_5 ();
  DECAPx10_ASAP7_75t_L decap_0 ();
  DECAPx10_ASAP7_75t_L decap_1 ();
endmodule
