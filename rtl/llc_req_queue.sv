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
  input  address_t              enqueue_address,
  input  logic                  enqueue_config,

  // miss-status entries, this cycle's allocation and the entry that loads its fields
  input  address_t [MSHR_ENTRIES-1:0]             mshr_address,
  input  logic [QUEUE_DEPTH-1:0]                  alloc_queue,
  input  logic [MSHR_ENTRIES-1:0]                 load_entry,
  input  logic [QUEUE_DEPTH-1:0]                  load_queue,
  input  address_t                                load_address,

  // writeback buffers
  input  logic [WB_BUFFERS-1:0]               wb_live,
  input  address_t [WB_BUFFERS-1:0]          wb_address,

  // issue
  input  logic [QUEUE_DEPTH-1:0] lookup_select,
  input  logic [QUEUE_DEPTH-1:0] leave_select,

  // lookup results
  input  logic [QUEUE_DEPTH-1:0] resolve_free,
  input  logic [QUEUE_DEPTH-1:0] resolve_wait,
  input  logic [QUEUE_DEPTH-1:0] resolve_respond,
  input  logic [QUEUE_DEPTH-1:0] resolve_fail,
  input  logic                   resolve_full,
  input  logic                   resolve_tight,
  input  logic                   mshr_retire,
  output logic [QUEUE_DEPTH-1:0] reserve,
  output logic                   reserved,

  // completions sent without data
  output logic                   respond_valid,
  output logic [RID_WIDTH-1:0]   respond_rid,
  input  logic                   respond_ack,

  // failed reads, answered with two error beats
  output logic                   fail_request,
  output logic [RID_WIDTH-1:0]   fail_rid,
  output logic                   fail_beat,
  input  logic                   fail_ack,

  output logic [QUEUE_DEPTH-1:0]                    valid,
  output logic [QUEUE_DEPTH-1:0]                    issued,
  output logic [QUEUE_DEPTH-1:0]                    pending,
  output logic [QUEUE_DEPTH-1:0]                    waiting,
  output logic [QUEUE_DEPTH-1:0]                    config_request,
  output logic [QUEUE_DEPTH-1:0][1:0]               op,
  output logic [QUEUE_DEPTH-1:0][PART_WIDTH-1:0]    part,
  output logic [QUEUE_DEPTH-1:0][RID_WIDTH-1:0]     rid,
  output address_t [QUEUE_DEPTH-1:0]                address,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]   same_set,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]   same_line,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]   older,
  output logic [QUEUE_DEPTH-1:0][MSHR_ENTRIES-1:0]  same_set_mshr,
  output logic [QUEUE_DEPTH-1:0][MSHR_ENTRIES-1:0]  same_line_mshr,
  output logic [QUEUE_DEPTH-1:0]                    wb_hit,
  output logic [4:0]                                free_count
);

  logic [QUEUE_DEPTH-1:0]  respond;
  logic [QUEUE_DEPTH-1:0]  mshr_wait;
  logic [QUEUE_DEPTH-1:0]  slot;
  logic [QUEUE_DEPTH-1:0]  set_match;
  logic [QUEUE_DEPTH-1:0]  line_match;
  logic [MSHR_ENTRIES-1:0] mshr_set_match;
  logic [MSHR_ENTRIES-1:0] mshr_line_match;
  logic                    load_set_match;
  logic                    load_line_match;
  logic [WB_BUFFERS-1:0]   enqueue_wb_match;
  logic [QUEUE_DEPTH-1:0]  release_wait;
  logic [QUEUE_DEPTH-1:0]  wait_flag;
  logic [QUEUE_DEPTH-1:0]  retire_release;
  logic                    retired;
  logic [QUEUE_DEPTH-1:0]  release_one;
  logic [QUEUE_DEPTH-1:0]  older_wait;
  logic [QUEUE_DEPTH-1:0]  oldest_wait;
  logic [QUEUE_DEPTH-1:0]  turned_away;
  logic                    reserve_release;
  logic                    reserve_keep;
  logic                    table_full;
  logic [QUEUE_DEPTH-1:0]  respond_pending;
  logic [QUEUE_DEPTH-1:0]  respond_select;
  logic [QUEUE_DEPTH-1:0]  failed;
  logic [QUEUE_DEPTH-1:0]  fail_second;
  logic [QUEUE_DEPTH-1:0]  fail_pending;
  logic [QUEUE_DEPTH-1:0]  fail_choice;
  logic [RID_WIDTH-1:0]    fail_choice_rid;
  logic [QUEUE_DEPTH-1:0]  fail_select;
  logic [QUEUE_DEPTH-1:0]  fail_done;
  logic [QUEUE_DEPTH-1:0]  issue_free;
  logic [QUEUE_DEPTH-1:0]  free;
  logic [QUEUE_DEPTH-1:0]  freed;
  logic                    enqueue_respond;

  // lowest free slot, which the credits guarantee
  assign slot = ~valid & (valid + QUEUE_DEPTH'(1));

  // configuration window requests never take part in set or line ordering
  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_match
    assign set_match[j] = enqueue_address.bank == address[j].bank
                          && enqueue_address.set == address[j].set
                          && !enqueue_config
                          && !config_request[j]
                          && !slot[j];
    assign line_match[j] = set_match[j] && enqueue_address.tag == address[j].tag;
  end

  // An entry that loads its fields in this cycle is compared through those fields.
  // An entry allocated in this cycle is compared with its old address, and its
  // column is copied from the allocated slot's bits in the next cycle.
  assign load_set_match = enqueue_address.bank == load_address.bank
                          && enqueue_address.set == load_address.set
                          && !enqueue_config;
  assign load_line_match = load_set_match && enqueue_address.tag == load_address.tag;

  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_mshr_match
    logic entry_set_match;
    logic entry_line_match;

    assign entry_set_match = enqueue_address.bank == mshr_address[e].bank
                             && enqueue_address.set == mshr_address[e].set
                             && !enqueue_config;
    assign entry_line_match = entry_set_match && enqueue_address.tag == mshr_address[e].tag;

    assign mshr_set_match[e] = load_entry[e] ? load_set_match : entry_set_match;
    assign mshr_line_match[e] = load_entry[e] ? load_line_match : entry_line_match;
  end

  // pairwise bits, one register a pair, since same set and same line are symmetric
  // and of two valid entries exactly one is older
  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_row
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_pair
      if (j < q) begin : g_store
        logic pair_set;
        logic pair_line;
        logic pair_older;

        always_ff @(posedge clk) begin
          if (enqueue_valid && slot[q]) begin
            pair_set <= set_match[j];
            pair_line <= line_match[j];
            pair_older <= valid[j];
          end else if (enqueue_valid && slot[j]) begin
            pair_set <= set_match[q];
            pair_line <= line_match[q];
            pair_older <= 1'b0;
          end
        end

        assign same_set[q][j] = pair_set;
        assign same_line[q][j] = pair_line;
        assign older[q][j] = pair_older;
      end else if (j > q) begin : g_mirror
        assign same_set[q][j] = same_set[j][q];
        assign same_line[q][j] = same_line[j][q];
        assign older[q][j] = ~older[j][q];
      end else begin : g_self
        assign same_set[q][j] = 1'b0;
        assign same_line[q][j] = 1'b0;
        assign older[q][j] = 1'b0;
      end
    end
  end

  // bits against the miss-status entries, with the column of a new entry copied
  // in its load cycle, off the lookup path
  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_row_mshr
    for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_entry
      logic set_bit;
      logic line_bit;

      always_ff @(posedge clk) begin
        if (enqueue_valid && slot[q]) begin
          set_bit <= mshr_set_match[e];
          line_bit <= mshr_line_match[e];
        end else if (load_entry[e]) begin
          set_bit <= |(same_set[q] & load_queue);
          line_bit <= |(same_line[q] & load_queue);
        end
      end

      assign same_set_mshr[q][e] = set_bit;
      assign same_line_mshr[q][e] = line_bit;
    end
  end

  // the writeback buffer compares run every cycle into a register; the cycle of lag
  // is covered by the live entry of the set, which outlives its buffer grant by two
  for (genvar i = 0; i < WB_BUFFERS; i++) begin : g_wb_match
    assign enqueue_wb_match[i] = wb_live[i] && wb_address[i] == enqueue_address;
  end

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_wb_row
    logic [WB_BUFFERS-1:0] match;
    logic                  hit;

    for (genvar i = 0; i < WB_BUFFERS; i++) begin : g_buffer
      assign match[i] = wb_live[i] && wb_address[i] == address[q];
    end

    always_ff @(posedge clk) begin
      if (enqueue_valid && slot[q]) begin
        hit <= enqueue_wb_match != '0;
      end else begin
        hit <= match != '0;
      end
    end

    assign wb_hit[q] = hit;
  end

  // request fields
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (enqueue_valid && slot[q]) begin
        op[q] <= enqueue_op;
        part[q] <= enqueue_part;
        rid[q] <= enqueue_rid;
        address[q] <= enqueue_address;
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

  // error beats of failed reads
  // The oldest-slot choice is registered, so the serve arbiters see the request
  // from a register. An entry's state lags its register by a cycle, so the
  // request drops for the cycle after each beat is taken.
  assign fail_pending = valid & failed;
  assign fail_choice = fail_pending & (~fail_pending + QUEUE_DEPTH'(1));

  always_comb begin
    fail_choice_rid = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (fail_choice[q]) begin
        fail_choice_rid = fail_choice_rid | rid[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_request <= 1'b0;
    end else begin
      fail_request <= (fail_pending != '0) & ~fail_ack;
    end
  end

  always_ff @(posedge clk) begin
    fail_select <= fail_choice;
    fail_rid <= fail_choice_rid;
    fail_beat <= |(fail_choice & fail_second);
  end

  assign fail_done = fail_ack ? fail_select & fail_second : '0;

  // merges and configuration requests leave the queue at issue
  assign issue_free = leave_select;
  assign free = resolve_free | issue_free | (respond_ack ? respond_select : '0) | fail_done;

  // credits are counted from a register, off the lookup and issue paths
  always_ff @(posedge clk) begin
    if (reset) begin
      freed <= '0;
    end else begin
      freed <= free;
    end
  end

  always_comb begin
    free_count = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      free_count = free_count + 5'(freed[q]);
    end
  end

  // miss-status reservation of the oldest request turned away; while it stands the
  // table keeps its last free entry for the holder, so lookups in flight cannot take
  // the entry that frees for it
  assign table_full = resolve_full | (reserved & resolve_tight);
  assign turned_away = table_full ? resolve_wait : '0;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_reserve
    assign older_wait[q] = |(mshr_wait & older[q]);
    assign oldest_wait[q] = mshr_wait[q] & ~older_wait[q];
  end

  // the reservation moves to the oldest waiting request in the cycle after it is
  // turned away, off the status path, and stays with it through its retry
  assign reserve_release = |(reserve & (resolve_free | alloc_queue | resolve_respond
                                        | resolve_fail | issue_free));
  assign reserve_keep = reserved & ~reserve_release & ~|(reserve & older_wait);

  // a flag beside the register says whether a reservation stands
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve <= '0;
      reserved <= 1'b0;
    end else if (!reserve_keep) begin
      reserve <= oldest_wait;
      reserved <= oldest_wait != '0;
    end
  end

  // a retire or a spare entry lets the holder of the reservation, else the oldest
  // request turned away, try again; with entries to spare beside it all go
  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_release
    assign release_one[q] = reserved ? reserve[q] : oldest_wait[q];
    assign release_wait[q] = ~table_full | (~resolve_full & release_one[q]);
  end

  // The retire settles late in the miss-status table, so the slot that it releases
  // and the retire are registered, and the wait flag drops a register later. The
  // flag reads the same as when the retire released it in its own cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      retired <= 1'b0;
      retire_release <= '0;
    end else begin
      retired <= mshr_retire;
      retire_release <= release_one & ~turned_away;
    end
  end

  assign mshr_wait = retired ? wait_flag & ~retire_release : wait_flag;

  // a clean victim in the window is completed at once
  assign enqueue_respond = enqueue_config && enqueue_op[1];

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      issued <= '0;
      respond <= '0;
      failed <= '0;
      fail_second <= '0;
      wait_flag <= '0;
    end else begin
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (enqueue_valid && slot[q]) begin
          valid[q] <= 1'b1;
          issued[q] <= 1'b0;
          respond[q] <= enqueue_respond;
          failed[q] <= 1'b0;
          fail_second[q] <= 1'b0;
          wait_flag[q] <= 1'b0;
        end else begin
          if (free[q]) begin
            valid[q] <= 1'b0;
            respond[q] <= 1'b0;
          end
          if (lookup_select[q]) begin
            issued[q] <= 1'b1;
          end
          if (resolve_free[q] || resolve_wait[q] || resolve_respond[q]
              || resolve_fail[q]) begin
            issued[q] <= 1'b0;
          end
          if (resolve_fail[q]) begin
            failed[q] <= 1'b1;
          end
          if (fail_ack && fail_select[q]) begin
            fail_second[q] <= 1'b1;
          end
          if (resolve_respond[q]) begin
            respond[q] <= 1'b1;
          end
          if (turned_away[q]) begin
            wait_flag[q] <= 1'b1;
          end else if (release_wait[q]) begin
            wait_flag[q] <= 1'b0;
          end else begin
            wait_flag[q] <= mshr_wait[q];
          end
        end
      end
    end
  end

  assign pending = valid & ~issued & ~respond & ~failed;
  assign waiting = pending & ~mshr_wait;

`ifndef SYNTHESIS
  // wait flags released in the retire's own cycle, against the flags above
  logic                   reset_seen = 1'b0;
  logic [QUEUE_DEPTH-1:0] wait_at_retire;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
      wait_at_retire <= '0;
    end else begin
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (enqueue_valid && slot[q]) begin
          wait_at_retire[q] <= 1'b0;
        end else if (turned_away[q]) begin
          wait_at_retire[q] <= 1'b1;
        end else if (release_wait[q] || (mshr_retire && release_one[q])) begin
          wait_at_retire[q] <= 1'b0;
        end
      end
    end
    if (reset_seen && !reset) begin
      wait_flags_match: assert (mshr_wait == wait_at_retire)
        else $error("wait flags differ from those released in the retire's cycle");
    end
  end
`endif

endmodule
