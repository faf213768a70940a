`timescale 1ns/1ps

// Inverting scan flip-flop of the SDFH cells, QN = !(SE ? SI : D) at the
// rising clock edge. An unknown select or data gives an unknown QN.
primitive scan_flop_inverting (qn, clk, d, se, si);
  output qn;
  reg qn;
  input clk, d, se, si;
  table
    (01) 0 0 ? : ? : 1;
    (01) 1 0 ? : ? : 0;
    (01) ? 1 0 : ? : 1;
    (01) ? 1 1 : ? : 0;
    (01) 0 ? 0 : ? : 1;
    (01) 1 ? 1 : ? : 0;
    (?0) ? ? ? : ? : -;
    (1?) ? ? ? : ? : -;
    ? * ? ? : ? : -;
    ? ? * ? : ? : -;
    ? ? ? * : ? : -;
  endtable
endprimitive
