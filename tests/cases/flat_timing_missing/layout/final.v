module llc_slice (clk, scan_enable);
  input clk;
  input scan_enable;

  llc_bank u_bank0 (.clk(clk), .scan_enable(scan_enable));
endmodule
