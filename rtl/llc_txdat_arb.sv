module llc_txdat_arb
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [GEN_WIDTH-1:0] generation,

  // return notices
  input  logic [BANKS-1:0]                      sts_valid,
  input  logic [BANKS-1:0][BANK_ID_WIDTH-1:0]   sts_id,
  input  logic [BANKS-1:0]                      sts_data,
  input  logic [QUEUE_DEPTH-1:0][RID_WIDTH-1:0] queue_rid,

  // bank returns
  input  logic [BANKS-1:0]                 rd_valid,
  input  logic [BANKS-1:0]                 rd_beat,
  input  logic [BANKS-1:0]                 rd_err,
  input  logic [BANKS-1:0][BEAT_WIDTH-1:0] rd_data,
  output logic [BANKS-1:0]                 rd_pop,
  output logic [BANKS-1:0]                 return_slot_free,

  // evict data into the writeback buffers
  output logic                  wb_write_valid,
  output logic [1:0]            wb_write_index,
  output logic                  wb_write_beat,
  output logic [BEAT_WIDTH-1:0] wb_write_data,

  // configuration read
  input  logic                       config_request,
  input  logic [RID_WIDTH-1:0]       config_rid,
  input  logic [PARTITIONS*WAYS-1:0] config_data,
  output logic                       config_ack,

  // memory write data, zero when not selected
  input  logic                  wb_request,
  input  logic [1:0]            wb_index,
  input  logic                  wb_beat,
  input  logic [BEAT_WIDTH-1:0] wb_data,
  output logic                  wb_ack,

  // read data from the miss-status line buffers, zero when not selected
  input  logic                  serve_request,
  input  logic [RID_WIDTH-1:0]  serve_rid,
  input  logic                  serve_beat,
  input  logic [BEAT_WIDTH-1:0] serve_data,
  output logic                  serve_ack,

  // txdat port
  input  logic [4:0]             credit_count,
  output logic                   credit_spend,
  output logic                   send_valid,
  output logic [TXDAT_WIDTH-1:0] send_flit
);

  // every txdat slot is given three cycles ahead, to a bank pop or to another
  // source, so all sources compete for one slot and every output select is a register
  typedef struct packed {
    logic [BANKS-1:0]     bank;
    logic                 bank_to_wb;
    logic [1:0]           wb_line;
    logic                 send;
    logic                 from_bank;
    logic                 config_read;
    logic                 to_mem;
    logic [RID_WIDTH-1:0] id;
    logic                 beat;
    logic                 last;
  } slot_t;

  logic credit_ok;

  assign credit_ok = credit_count != '0;

  // lines announced by sts_data, two per bank
  logic [BANKS-1:0]                 stored;
  logic [BANKS-1:0]                 head_to_wb;
  logic [BANKS-1:0][RID_WIDTH-1:0]  head_id;
  logic [BANKS-1:0]                 head_beat;
  logic [BANKS-1:0]                 candidate;
  logic [BANKS-1:0]                 allowed;
  logic [BANKS-1:0]                 second_beat;
  logic [BANKS-1:0]                 rotate_grant;
  logic [BANKS-1:0]                 pick;
  logic                             block_new;
  logic                             other_want;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                            arriving;
    logic                            arrive_to_wb;
    logic [RID_WIDTH-1:0]            arrive_id;
    logic [1:0]                      line_count;
    logic                            head;
    logic                            tail;
    logic                            beat;
    logic [1:0]                      line_to_wb;
    logic [1:0][RID_WIDTH-1:0]       line_id;
    logic                            pop_line;

    assign arriving = sts_valid[b] & sts_data[b];
    assign arrive_to_wb = sts_id[b][4];
    assign arrive_id = sts_id[b][4] ? RID_WIDTH'(sts_id[b][1:0]) : queue_rid[sts_id[b][3:0]];

    // A pop may follow its status in the next cycle. A txdat line whose status
    // arrives in this cycle takes the slot only when no other source wants it, so
    // the other sources' acknowledge does not wait on the status from the spine.
    assign stored[b] = line_count != '0;
    assign head_to_wb[b] = stored[b] ? line_to_wb[head] : arrive_to_wb;
    assign head_id[b] = stored[b] ? line_id[head] : arrive_id;
    assign head_beat[b] = beat;
    assign candidate[b] = (stored[b] | arriving)
                          & (head_to_wb[b] | (credit_ok & (stored[b] | ~other_want)));

    // another source that lost the slot once keeps new txdat lines out of the next one
    assign allowed[b] = candidate[b] & ~(block_new & ~beat & ~head_to_wb[b]);

    assign pop_line = pick[b] & beat;

    always_ff @(posedge clk) begin
      if (reset) begin
        line_count <= '0;
        head <= 1'b0;
        tail <= 1'b0;
        beat <= 1'b0;
      end else begin
        line_count <= line_count + 2'(arriving) - 2'(pop_line);
        if (arriving) begin
          tail <= ~tail;
        end
        if (pop_line) begin
          head <= ~head;
        end
        if (pick[b]) begin
          beat <= ~beat;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (arriving) begin
        line_to_wb[tail] <= arrive_to_wb;
        line_id[tail] <= arrive_id;
      end
    end
  end

  // finish a started line first, else rotate over the banks
  assign second_beat = allowed & head_beat;

  llc_rr_arbiter #(
    .WIDTH(BANKS)
  ) u_return_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(allowed),
    .advance(second_beat == '0),
    .grant  (rotate_grant)
  );

  always_comb begin
    if (second_beat != '0) begin
      pick = second_beat & (~second_beat + BANKS'(1));
    end else begin
      pick = rotate_grant;
    end
  end

  logic                 pick_to_wb;
  logic [RID_WIDTH-1:0] pick_id;
  logic                 pick_txdat;

  always_comb begin
    pick_to_wb = 1'b0;
    pick_id = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (pick[b]) begin
        pick_to_wb = pick_to_wb | head_to_wb[b];
        pick_id = pick_id | head_id[b];
      end
    end
  end

  assign pick_txdat = (pick != '0) & ~pick_to_wb;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_pop <= '0;
      return_slot_free <= '0;
    end else begin
      rd_pop <= pick;
      return_slot_free <= pick & head_beat;
    end
  end

  // other sources take a slot that no stored txdat line may take
  logic other_go;
  logic other_first;

  assign other_want = (config_request | wb_request | serve_request) & credit_ok;
  assign other_go = other_want & ~|(allowed & stored & ~head_to_wb);
  assign config_ack = other_go & config_request;
  assign wb_ack = other_go & ~config_request & wb_request;
  assign serve_ack = other_go & ~config_request & ~wb_request & serve_request;
  assign credit_spend = pick_txdat | other_go;

  // The block comes from the flag alone, so the bank pick does not wait on the
  // other sources' requests. Every such request stays up until it is taken, and
  // a flag left by one that drops while credits are there is cleared a cycle later.
  assign block_new = other_first & credit_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      other_first <= 1'b0;
    end else if (other_go) begin
      other_first <= 1'b0;
    end else if (other_want) begin
      other_first <= 1'b1;
    end else if (credit_ok) begin
      other_first <= 1'b0;
    end
  end

  // slot pipeline
  slot_t slot;
  slot_t stage1;
  slot_t stage2;
  slot_t stage3;

  logic [RID_WIDTH-1:0] other_id;
  logic                 other_beat;
  logic                 other_last;

  always_comb begin
    if (config_request) begin
      other_id = config_rid;
      other_beat = 1'b0;
      other_last = 1'b1;
    end else if (wb_request) begin
      other_id = {(RID_WIDTH - STXN_WIDTH)'(0), generation, STXN_WBACK, 2'b00, wb_index};
      other_beat = wb_beat;
      other_last = wb_beat;
    end else begin
      other_id = serve_rid;
      other_beat = serve_beat;
      other_last = serve_beat;
    end
  end

  assign slot.bank = pick;
  assign slot.bank_to_wb = pick_to_wb;
  assign slot.wb_line = pick_id[1:0];
  assign slot.send = pick_txdat | other_go;
  assign slot.from_bank = pick_txdat;
  assign slot.config_read = config_ack;
  assign slot.to_mem = wb_ack;
  assign slot.id = other_id;
  assign slot.beat = ~pick_txdat & other_beat;
  assign slot.last = ~pick_txdat & other_last;

  // The bank line's requester and the other source's are registered apart and
  // chosen a stage later, since both the bank pick and the line buffer serve
  // settle late in the cycle.
  logic [RID_WIDTH-1:0] stage1_bank_id;
  slot_t                stage1_chosen;

  always_comb begin
    stage1_chosen = stage1;
    if (stage1.from_bank) begin
      stage1_chosen.id = stage1_bank_id;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= slot;
      stage2 <= stage1_chosen;
      stage3 <= stage2;
    end
  end

  always_ff @(posedge clk) begin
    stage1_bank_id <= pick_id;
  end

  // column merge of bank k and k+4, then the four columns
  // Every bank's select has its own register for each 32-bit group, which
  // placement puts by that group's gates, so no select is buffered along the
  // spine. keep stops synthesis from merging the copies. The column sums are
  // kept as nets, so that mapping cannot fold the merge into one AND-OR chain
  // that passes every column on its way to the txdat register.
  localparam int GROUP_WIDTH = 32;
  localparam int GROUPS = BEAT_WIDTH / GROUP_WIDTH;

  (* keep *) logic [3:0][BEAT_WIDTH-1:0] column_data;
  logic [BEAT_WIDTH-1:0]                 return_data;
  logic                                  return_valid;
  logic                                  return_beat;
  logic                                  return_err;

  for (genvar c = 0; c < 4; c++) begin : g_column
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic north_select;
      logic south_select;

      (* keep *)
      always_ff @(posedge clk) begin
        north_select <= stage2.bank[c];
        south_select <= stage2.bank[c + 4];
      end

      assign column_data[c][GROUP_WIDTH*g +: GROUP_WIDTH] =
        ({GROUP_WIDTH{north_select}} & rd_data[c][GROUP_WIDTH*g +: GROUP_WIDTH])
        | ({GROUP_WIDTH{south_select}} & rd_data[c + 4][GROUP_WIDTH*g +: GROUP_WIDTH]);
    end
  end

  assign return_data = column_data[0] | column_data[1] | column_data[2] | column_data[3];

  assign return_valid = |(stage3.bank & rd_valid);
  assign return_beat = |(stage3.bank & rd_beat);
  assign return_err = |(stage3.bank & rd_err);

  // Evict beats are registered once more before they load the writeback
  // buffers, which are spread along the spine. Nothing waits on the buffer
  // fill but the buffer's own memory write.
  always_ff @(posedge clk) begin
    if (reset) begin
      wb_write_valid <= 1'b0;
    end else begin
      wb_write_valid <= return_valid & stage3.bank_to_wb;
    end
  end

  always_ff @(posedge clk) begin
    wb_write_index <= stage3.wb_line;
    wb_write_beat <= return_beat;
    wb_write_data <= return_data;
  end

  // txdat flit
  txdat_flit_t flit;

  assign flit.to_mem = stage3.to_mem;
  assign flit.id = stage3.id;
  assign flit.beat = stage3.from_bank ? return_beat : stage3.beat;
  assign flit.last = stage3.from_bank ? return_beat : stage3.last;
  assign flit.err = stage3.from_bank & return_err;
  assign flit.data = ({BEAT_WIDTH{~stage3.bank_to_wb}} & return_data) | wb_data | serve_data
                     | ({BEAT_WIDTH{stage3.config_read}} & BEAT_WIDTH'(config_data));

  assign send_valid = stage3.send & (~stage3.from_bank | return_valid);
  assign send_flit = flit;

endmodule
