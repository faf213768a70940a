module llc_secded_decode (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        uncorrectable
);

  // same rows as the encoder, row 7 first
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

  function automatic logic [7:0] column(logic [5:0] bit_index);
    logic [7:0] value;
    for (int r = 0; r < 8; r++) begin
      value[r] = ROWS[64*r + 32'(bit_index)];
    end
    return value;
  endfunction

  logic [63:0] flip;
  logic [7:0]  check_error;

  // data bit errors
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flip[i] = syndrome == column(6'(i));
    end
  end

  // check bit errors
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      check_error[r] = syndrome == 8'(1 << r);
    end
  end

  assign corrected = data ^ flip;

  // a nonzero syndrome that matches no column is a double or worse error
  assign uncorrectable = (|syndrome) & ~(|flip) & ~(|check_error);

endmodule
