module slvt_case (clk, a, b, y, q);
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
  wire n7;
  wire high;
  wire [63:0] read_data;

  // logic: 4 of 13 cells SLVT
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf1 (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_SL u_nor (.A(n3), .B(a), .Y(n4));
  INVx1_ASAP7_75t_L u_inv2 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_L u_buf2 (.A(n5), .Y(n6));
  AND2x2_ASAP7_75t_L u_and (.A(n6), .B(high), .Y(n7));
  BUFx2_ASAP7_75t_L u_buf3 (.A(n7), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clk), .D(n7), .QN(q));
  INVx1_ASAP7_75t_L u_inv3 (.A(b));
  INVx1_ASAP7_75t_L u_inv4 (.A(a));
  INVx1_ASAP7_75t_L u_inv5 (.A(clk));
  TIEHIx1_ASAP7_75t_L u_tie (.H(high));

  // physical cells and a macro, which are not counted
  TAPCELL_ASAP7_75t_L tap_0 ();
  TAPCELL_ASAP7_75t_L tap_1 ();
  TAPCELL_ASAP7_75t_L tap_2 ();
  DECAPx1_ASAP7_75t_L decap_0 ();
  FILLER_ASAP7_75t_L fill_0 ();
  FILLERxp5_ASAP7_75t_L fill_1 ();
  fakeram_256x64 u_macro (.clk(clk), .rd_out(read_data), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'd0),
    .wd_in(64'd0));
endmodule
