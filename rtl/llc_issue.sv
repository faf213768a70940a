module llc_issue
  import llc_pkg::*;
#(
  parameter int MSHR_ENTRIES = 12
) (
  input  logic [QUEUE_DEPTH-1:0]                   valid,
  input  logic [QUEUE_DEPTH-1:0]                   issued,
  input  logic [QUEUE_DEPTH-1:0]                   waiting,
  input  logic [QUEUE_DEPTH-1:0]                   config_request,
  input  logic [QUEUE_DEPTH-1:0][1:0]              op,
  input  logic [QUEUE_DEPTH-1:0][PART_WIDTH-1:0]   part,
  input  logic [QUEUE_DEPTH-1:0][RID_WIDTH-1:0]    rid,
  input  logic [QUEUE_DEPTH-1:0][LA_WIDTH-1:0]     la,
  input  logic [QUEUE_DEPTH-1:0][BANK_WIDTH-1:0]   bank,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]  same_set,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]  same_line,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]  older,
  input  logic [QUEUE_DEPTH-1:0][MSHR_ENTRIES-1:0] same_set_mshr,
  input  logic [QUEUE_DEPTH-1:0][MSHR_ENTRIES-1:0] same_line_mshr,

  input  logic [MSHR_ENTRIES-1:0]                  mshr_live,
  input  logic [MSHR_ENTRIES-1:0]                  mshr_merge_open,
  input  logic [WB_BUFFERS-1:0]                    wb_live,
  input  logic [WB_BUFFERS-1:0][LA_WIDTH-1:0]      wb_la,
  input  logic [BANKS-1:0]                         bank_ready,
  input  logic                                     config_idle,
  input  logic                                     config_hold,

  output logic                                     issue_valid,
  output logic [QUEUE_DEPTH-1:0]                   issue_select,
  output logic                                     issue_lookup,
  output logic                                     issue_merge,
  output logic                                     issue_config,
  output logic [MSHR_ENTRIES-1:0]                  merge_entry,
  output logic [3:0]                               issue_index,
  output logic [1:0]                               issue_op,
  output logic [PART_WIDTH-1:0]                    issue_part,
  output logic [RID_WIDTH-1:0]                     issue_rid,
  output logic [SET_WIDTH-1:0]                     issue_set,
  output logic [TAG_WIDTH-1:0]                     issue_tag,
  output logic [BANK_WIDTH-1:0]                    issue_bank
);

  logic [QUEUE_DEPTH-1:0][MSHR_ENTRIES-1:0] merge_candidates;
  logic [QUEUE_DEPTH-1:0]                   can_merge;
  logic [QUEUE_DEPTH-1:0]                   queue_block;
  logic [QUEUE_DEPTH-1:0]                   line_block;
  logic [QUEUE_DEPTH-1:0]                   mshr_block;
  logic [QUEUE_DEPTH-1:0]                   wb_block;
  logic [QUEUE_DEPTH-1:0]                   bank_ok;
  logic [QUEUE_DEPTH-1:0]                   ready;

  // ready bits
  always_comb begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      merge_candidates[q] = mshr_live & mshr_merge_open & same_line_mshr[q]
                            & {MSHR_ENTRIES{op[q] == 2'd0}};
      can_merge[q] = merge_candidates[q] != '0;
      queue_block[q] = |(issued & same_set[q]);
      line_block[q] = |(valid & older[q] & same_line[q]);
      mshr_block[q] = |(mshr_live & same_set_mshr[q] & ~merge_candidates[q]);
      wb_block[q] = 1'b0;
      for (int i = 0; i < WB_BUFFERS; i++) begin
        if (wb_live[i] && wb_la[i] == la[q]) begin
          wb_block[q] = 1'b1;
        end
      end
      bank_ok[q] = bank_ready[bank[q]];
      if (config_request[q]) begin
        ready[q] = waiting[q] & config_idle;
      end else begin
        ready[q] = waiting[q] & ~config_hold & ~queue_block[q] & ~line_block[q]
                   & ~mshr_block[q] & ~wb_block[q] & (can_merge[q] | bank_ok[q]);
      end
    end
  end

  // oldest ready request
  always_comb begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      issue_select[q] = ready[q] & ~|(ready & older[q]);
    end
  end

  assign issue_valid = ready != '0;
  assign issue_merge = |(issue_select & can_merge);
  assign issue_config = |(issue_select & config_request);
  assign issue_lookup = issue_valid & ~issue_merge & ~issue_config;

  // fields of the selected request
  always_comb begin
    merge_entry = '0;
    issue_index = '0;
    issue_op = '0;
    issue_part = '0;
    issue_rid = '0;
    issue_set = '0;
    issue_tag = '0;
    issue_bank = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (issue_select[q]) begin
        merge_entry = merge_entry | merge_candidates[q];
        issue_index = issue_index | 4'(q);
        issue_op = issue_op | op[q];
        issue_part = issue_part | part[q];
        issue_rid = issue_rid | rid[q];
        issue_set = issue_set | la[q][8:3];
        issue_tag = issue_tag | la[q][LA_WIDTH-1:9];
        issue_bank = issue_bank | bank[q];
      end
    end
  end

endmodule
