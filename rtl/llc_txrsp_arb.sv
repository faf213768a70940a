module llc_txrsp_arb
  import llc_pkg::*;
(
  input  logic [GEN_WIDTH-1:0] generation,
  input  logic [4:0]           credit_count,

  // configuration grant and completion
  input  logic                 config_request,
  input  logic                 config_complete,
  input  logic [RID_WIDTH-1:0] config_rid,
  output logic                 config_ack,

  // line buffer grants to victim writers
  input  logic                 grant_request,
  input  logic [RID_WIDTH-1:0] grant_rid,
  input  logic [3:0]           grant_index,
  output logic                 grant_ack,

  // completions of clean victims and window writes
  input  logic                 respond_request,
  input  logic [RID_WIDTH-1:0] respond_rid,
  output logic                 respond_ack,

  output logic                   send_valid,
  output logic [TXRSP_WIDTH-1:0] send_flit
);

  txrsp_flit_t flit;
  logic        credit_ok;

  assign credit_ok = credit_count != '0;
  assign config_ack = credit_ok & config_request;
  assign grant_ack = credit_ok & ~config_request & grant_request;
  assign respond_ack = credit_ok & ~config_request & ~grant_request & respond_request;
  assign send_valid = config_ack | grant_ack | respond_ack;

  // completions carry a zero slice transaction number
  always_comb begin
    flit.stxn = '0;
    if (config_request) begin
      flit.comp = config_complete;
      {flit.src, flit.txn} = config_rid;
      if (!config_complete) begin
        flit.stxn.gen = generation;
        flit.stxn.kind = STXN_CONFIG;
        flit.stxn.index = 4'd0;
      end
    end else if (grant_request) begin
      flit.comp = 1'b0;
      {flit.src, flit.txn} = grant_rid;
      flit.stxn.gen = generation;
      flit.stxn.kind = STXN_VICTIM;
      flit.stxn.index = grant_index;
    end else begin
      flit.comp = 1'b1;
      {flit.src, flit.txn} = respond_rid;
    end
  end

  assign send_flit = flit;

endmodule
