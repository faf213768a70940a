module llc_secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // hsiao (72,64) rows, row 7 first: 56 weight-3 columns, then the eight rotations of 8'h1f
  localparam logic [511:0] ROWS = {
    64'hf8fffff800000000,
    64'h7cfc0007fff00000,
    64'h3e83e007c00ffc00,
    64'h1f421e043c0f03f0,
    64'h8f2111c22388e38e,
    64'hc710893112649a6d,
    64'he30844a88952555b,
    64'hf104225844b12cb7
  };

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      check[r] = ^(data & ROWS[64*r +: 64]);
    end
  end

endmodule
