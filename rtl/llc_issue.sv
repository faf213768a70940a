module llc_issue
  import llc_pkg::*;
#(
  parameter int MSHR_ENTRIES = 12
) (
  input  logic [QUEUE_DEPTH-1:0]                   valid,
  input  logic [QUEUE_DEPTH-1:0]                   issued,
  input  logic [QUEUE_DEPTH-1:0]                   pending,
  input  logic [QUEUE_DEPTH-1:0]                   waiting,
  input  logic [QUEUE_DEPTH-1:0]                   config_request,
  input  logic [QUEUE_DEPTH-1:0][1:0]              op,
  input  logic [QUEUE_DEPTH-1:0][PART_WIDTH-1:0]   part,
  input  logic [QUEUE_DEPTH-1:0][RID_WIDTH-1:0]    rid,
  input  address_t [QUEUE_DEPTH-1:0]               address,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]  same_set,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]  same_line,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]  older,
  input  logic [QUEUE_DEPTH-1:0][MSHR_ENTRIES-1:0] same_set_mshr,
  input  logic [QUEUE_DEPTH-1:0][MSHR_ENTRIES-1:0] same_line_mshr,
  input  logic [QUEUE_DEPTH-1:0]                   wb_hit,

  input  logic [MSHR_ENTRIES-1:0]                  mshr_live,
  input  logic [MSHR_ENTRIES-1:0]                  mshr_merge_open,
  input  logic [BANKS-1:0]                         bank_ready,
  input  logic [BANKS-1:0]                         bank_read_ready,
  input  logic                                     config_idle,
  input  logic                                     config_hold,

  output logic [QUEUE_DEPTH-1:0]                   lookup_select,
  output logic [QUEUE_DEPTH-1:0]                   leave_select,
  output logic [BANKS-1:0]                         lookup_bank,
  output logic [BANKS-1:0]                         lookup_bank_read,
  output logic                                     issue_merge,
  output logic                                     issue_config,
  output logic [MSHR_ENTRIES-1:0]                  merge_entry,
  output logic [3:0]                               issue_index,
  output logic [1:0]                               issue_op,
  output logic [PART_WIDTH-1:0]                    issue_part,
  output logic [RID_WIDTH-1:0]                     issue_rid,
  output logic [SET_WIDTH-1:0]                     issue_set,
  output logic [TAG_WIDTH-1:0]                     issue_tag
);

  logic [QUEUE_DEPTH-1:0][MSHR_ENTRIES-1:0] merge_candidates;
  logic [QUEUE_DEPTH-1:0]                   can_merge;
  logic [QUEUE_DEPTH-1:0]                   ready;
  logic [QUEUE_DEPTH-1:0]                   issue_select;

  // ready bits; lookups of one set go in port order, because a read also waits for
  // a return slot and could otherwise be passed by a victim write of its set
  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_ready
    logic read;
    logic queue_block;
    logic order_block;
    logic line_block;
    logic mshr_block;
    logic bank_ok;

    assign read = op[q] == 2'd0;
    assign merge_candidates[q] = mshr_live & mshr_merge_open & same_line_mshr[q]
                                 & {MSHR_ENTRIES{read}};
    assign can_merge[q] = merge_candidates[q] != '0;
    assign queue_block = |(issued & same_set[q]);
    assign order_block = |(pending & older[q] & same_set[q]);
    assign line_block = |(valid & older[q] & same_line[q]);
    assign mshr_block = |(mshr_live & same_set_mshr[q] & ~merge_candidates[q]);
    assign bank_ok = read ? bank_read_ready[address[q].bank] : bank_ready[address[q].bank];

    assign ready[q] = config_request[q]
                      ? waiting[q] & config_idle
                      : waiting[q] & ~config_hold & ~queue_block & ~line_block
                        & ~mshr_block & ~wb_hit[q] & (can_merge[q] | (bank_ok & ~order_block));
  end

  // oldest ready request and its fields
  localparam int FIELD_WIDTH = MSHR_ENTRIES + 4 + 2 + PART_WIDTH + RID_WIDTH + TAG_WIDTH + SET_WIDTH;

  logic [QUEUE_DEPTH-1:0][FIELD_WIDTH-1:0] field;
  logic [FIELD_WIDTH-1:0]                  selected;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_pick
    assign issue_select[q] = ready[q] & ~|(ready & older[q]);
    assign field[q] = issue_select[q]
                      ? {merge_candidates[q], 4'(q), op[q], part[q], rid[q], address[q].tag,
                         address[q].set}
                      : '0;
  end

  always_comb begin
    selected = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      selected = selected | field[q];
    end
  end

  assign {merge_entry, issue_index, issue_op, issue_part, issue_rid, issue_tag, issue_set} = selected;

  // a merge or a configuration request leaves the queue at issue, a lookup stays
  assign lookup_select = issue_select & ~can_merge & ~config_request;
  assign leave_select = issue_select & (can_merge | config_request);

  // the lookup's bank, one bit a bank, from each slot's own bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [QUEUE_DEPTH-1:0] in_bank;
    logic [QUEUE_DEPTH-1:0] read_in_bank;

    for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_slot
      assign in_bank[q] = address[q].bank == BANK_WIDTH'(b);
      assign read_in_bank[q] = in_bank[q] & (op[q] == 2'd0);
    end

    assign lookup_bank[b] = |(lookup_select & in_bank);
    assign lookup_bank_read[b] = |(lookup_select & read_in_bank);
  end
  assign issue_merge = |(issue_select & can_merge);
  assign issue_config = |(issue_select & config_request);

endmodule
