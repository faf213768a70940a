module llc_hash
  import llc_pkg::*;
(
  input  logic [LA_WIDTH-1:0]   la,
  output logic [BANK_WIDTH-1:0] bank,
  output logic [SET_WIDTH-1:0]  set,
  output logic                  config_hit
);

  assign bank = bank_of(la);
  assign set = set_of(la);
  assign config_hit = is_config(la);

endmodule
