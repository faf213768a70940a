module llc_txreq_arb
  import llc_pkg::*;
(
  input  logic [GEN_WIDTH-1:0] generation,
  input  logic [4:0]           credit_count,

  // memory writes
  input  logic                wb_request,
  input  address_t            wb_address,
  input  logic [1:0]          wb_index,
  output logic                wb_ack,

  // memory reads
  input  logic                read_request,
  input  address_t            read_address,
  input  logic [3:0]          read_index,
  output logic                read_ack,

  output logic                   send_valid,
  output logic [TXREQ_WIDTH-1:0] send_flit
);

  txreq_flit_t         flit;
  address_t            address;
  logic [LA_WIDTH-1:0] la;

  // writes first, since a writeback buffer frees only after its write
  assign wb_ack = (credit_count != '0) & wb_request;
  assign read_ack = (credit_count != '0) & ~wb_request & read_request;
  assign send_valid = wb_ack | read_ack;

  // memory is addressed by la, rebuilt from the line's tag, set and bank
  assign address = wb_request ? wb_address : read_address;
  assign la = la_of(address);

  always_comb begin
    flit.write = wb_request;
    flit.stxn.gen = generation;
    if (wb_request) begin
      flit.stxn.kind = STXN_WBACK;
      flit.stxn.index = {2'b00, wb_index};
    end else begin
      flit.stxn.kind = STXN_FILL;
      flit.stxn.index = read_index;
    end
    flit.la = la;
  end

  assign send_flit = flit;

endmodule
