package llc_fault_pkg;

  // read-path faults, applied to every macro of the kind while armed
  bit           data_armed = 1'b0;
  logic [7:0]   data_row = '0;
  logic [127:0] data_flip = '0;

  bit           check_armed = 1'b0;
  logic [7:0]   check_row = '0;
  logic [63:0]  check_flip = '0;

  bit           tag_armed = 1'b0;
  logic [63:0]  tag_rows = '0;
  logic [255:0] tag_flip = '0;

endpackage
