module llc_hash
  import llc_pkg::*;
(
  input  logic [LA_WIDTH-1:0] la,
  output address_t            address,
  output logic                config_hit
);

  assign address = address_of(la);
  assign config_hit = is_config(la);

endmodule
