module llc_feedthrough
  import llc_pkg::*;
(
  input  logic                clk,
  input  logic [FT_WIDTH-1:0] ft_we_in,
  input  logic [FT_WIDTH-1:0] ft_ew_in,
  output logic [FT_WIDTH-1:0] ft_we_out,
  output logic [FT_WIDTH-1:0] ft_ew_out
);

  // no reset, so mesh traffic passes through a slice reset
  always_ff @(posedge clk) begin
    ft_we_out <= ft_we_in;
    ft_ew_out <= ft_ew_in;
  end

endmodule
