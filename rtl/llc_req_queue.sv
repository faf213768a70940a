module llc_req_queue
  import llc_pkg::*;
#(
  parameter int MSHR_ENTRIES = 12
) (
  input  logic clk,
  input  logic reset,

  // enqueue from the input register
  input  logic                  enqueue_valid,
  input  logic [1:0]            enqueue_op,
  input  logic [PART_WIDTH-1:0] enqueue_part,
  input  logic [RID_WIDTH-1:0]  enqueue_rid,
  input  logic [LA_WIDTH-1:0]   enqueue_la,
  input  logic [BANK_WIDTH-1:0] enqueue_bank,
  input  logic                  enqueue_config,

  // miss-status entries and this cycle's allocation
  input  logic [MSHR_ENTRIES-1:0][LA_WIDTH-1:0]   mshr_la,
  input  logic [MSHR_ENTRIES-1:0][BANK_WIDTH-1:0] mshr_bank,
  input  logic                                    alloc_valid,
  input  logic [MSHR_ENTRIES-1:0]                 alloc_entry,
  input  logic [QUEUE_DEPTH-1:0]                  alloc_queue,

  // issue
  input  logic                   issue_valid,
  input  logic [QUEUE_DEPTH-1:0] issue_select,
  input  logic                   issue_lookup,

  // lookup results
  input  logic [QUEUE_DEPTH-1:0] resolve_free,
  input  logic [QUEUE_DEPTH-1:0] resolve_wait,
  input  logic [QUEUE_DEPTH-1:0] resolve_respond,
  input  logic                   resolve_full,
  input  logic                   mshr_retire,

  // completions sent without data
  output logic                   respond_valid,
  output logic [RID_WIDTH-1:0]   respond_rid,
  input  logic                   respond_ack,

  output logic [QUEUE_DEPTH-1:0]                    valid,
  output logic [QUEUE_DEPTH-1:0]                    issued,
  output logic [QUEUE_DEPTH-1:0]                    waiting,
  output logic [QUEUE_DEPTH-1:0]                    config_request,
  output logic [QUEUE_DEPTH-1:0][1:0]               op,
  output logic [QUEUE_DEPTH-1:0][PART_WIDTH-1:0]    part,
  output logic [QUEUE_DEPTH-1:0][RID_WIDTH-1:0]     rid,
  output logic [QUEUE_DEPTH-1:0][LA_WIDTH-1:0]      la,
  output logic [QUEUE_DEPTH-1:0][BANK_WIDTH-1:0]    bank,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]   same_set,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]   same_line,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]   older,
  output logic [QUEUE_DEPTH-1:0][MSHR_ENTRIES-1:0]  same_set_mshr,
  output logic [QUEUE_DEPTH-1:0][MSHR_ENTRIES-1:0]  same_line_mshr,
  output logic [4:0]                                free_count
);

  logic [QUEUE_DEPTH-1:0]  respond;
  logic [QUEUE_DEPTH-1:0]  mshr_wait;
  logic [QUEUE_DEPTH-1:0]  slot;
  logic [QUEUE_DEPTH-1:0]  set_match;
  logic [QUEUE_DEPTH-1:0]  line_match;
  logic [MSHR_ENTRIES-1:0] mshr_set_match;
  logic [MSHR_ENTRIES-1:0] mshr_line_match;
  logic [QUEUE_DEPTH-1:0]  respond_pending;
  logic [QUEUE_DEPTH-1:0]  respond_select;
  logic [QUEUE_DEPTH-1:0]  issue_free;
  logic [QUEUE_DEPTH-1:0]  free;
  logic                    enqueue_respond;

  // lowest free slot, which the credits guarantee
  assign slot = ~valid & (valid + QUEUE_DEPTH'(1));

  // configuration window requests never take part in set or line ordering
  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      set_match[j] = enqueue_bank == bank[j]
                     && enqueue_la[8:3] == la[j][8:3]
                     && !enqueue_config
                     && !config_request[j]
                     && !slot[j];
      line_match[j] = set_match[j] && enqueue_la[LA_WIDTH-1:9] == la[j][LA_WIDTH-1:9];
    end
  end

  // an entry allocated in this cycle is compared through its queue entry
  always_comb begin
    for (int e = 0; e < MSHR_ENTRIES; e++) begin
      if (alloc_valid && alloc_entry[e]) begin
        mshr_set_match[e] = |(set_match & alloc_queue);
        mshr_line_match[e] = |(line_match & alloc_queue);
      end else begin
        mshr_set_match[e] = enqueue_bank == mshr_bank[e]
                            && enqueue_la[8:3] == mshr_la[e][8:3]
                            && !enqueue_config;
        mshr_line_match[e] = mshr_set_match[e]
                             && enqueue_la[LA_WIDTH-1:9] == mshr_la[e][LA_WIDTH-1:9];
      end
    end
  end

  // pairwise bits
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (enqueue_valid && slot[q]) begin
          same_set[q][j] <= set_match[j];
          same_line[q][j] <= line_match[j];
          older[q][j] <= valid[j];
        end else if (enqueue_valid && slot[j]) begin
          same_set[q][j] <= set_match[q];
          same_line[q][j] <= line_match[q];
          older[q][j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      for (int e = 0; e < MSHR_ENTRIES; e++) begin
        if (enqueue_valid && slot[q]) begin
          same_set_mshr[q][e] <= mshr_set_match[e];
          same_line_mshr[q][e] <= mshr_line_match[e];
        end else if (alloc_valid && alloc_entry[e]) begin
          same_set_mshr[q][e] <= |(same_set[q] & alloc_queue);
          same_line_mshr[q][e] <= |(same_line[q] & alloc_queue);
        end
      end
    end
  end

  // request fields
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (enqueue_valid && slot[q]) begin
        op[q] <= enqueue_op;
        part[q] <= enqueue_part;
        rid[q] <= enqueue_rid;
        la[q] <= enqueue_la;
        bank[q] <= enqueue_bank;
        config_request[q] <= enqueue_config;
      end
    end
  end

  // completions without a lookup or after one
  assign respond_pending = valid & respond;
  assign respond_select = respond_pending & (~respond_pending + QUEUE_DEPTH'(1));
  assign respond_valid = respond_pending != '0;

  always_comb begin
    respond_rid = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (respond_select[q]) begin
        respond_rid = respond_rid | rid[q];
      end
    end
  end

  // merges and configuration requests leave the queue at issue
  assign issue_free = (issue_valid && !issue_lookup) ? issue_select : '0;
  assign free = resolve_free | issue_free | (respond_ack ? respond_select : '0);

  always_comb begin
    free_count = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      free_count = free_count + 5'(free[q]);
    end
  end

  // a clean victim in the window is completed at once
  assign enqueue_respond = enqueue_config && enqueue_op[1];

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      issued <= '0;
      respond <= '0;
      mshr_wait <= '0;
    end else begin
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (enqueue_valid && slot[q]) begin
          valid[q] <= 1'b1;
          issued[q] <= 1'b0;
          respond[q] <= enqueue_respond;
          mshr_wait[q] <= 1'b0;
        end else begin
          if (free[q]) begin
            valid[q] <= 1'b0;
            respond[q] <= 1'b0;
          end
          if (issue_valid && issue_lookup && issue_select[q]) begin
            issued[q] <= 1'b1;
          end
          if (resolve_free[q] || resolve_wait[q] || resolve_respond[q]) begin
            issued[q] <= 1'b0;
          end
          if (resolve_respond[q]) begin
            respond[q] <= 1'b1;
          end
          if (mshr_retire) begin
            mshr_wait[q] <= 1'b0;
          end else if (resolve_wait[q] && resolve_full) begin
            mshr_wait[q] <= 1'b1;
          end
        end
      end
    end
  end

  assign waiting = valid & ~issued & ~respond & ~mshr_wait;

endmodule
