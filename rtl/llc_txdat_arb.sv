module llc_txdat_arb
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [GEN_WIDTH-1:0] generation,

  // return notices
  input  logic [BANKS-1:0]                    sts_valid,
  input  logic [BANKS-1:0][BANK_ID_WIDTH-1:0] sts_id,
  input  logic [BANKS-1:0]                    sts_data,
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
  input  logic                           config_request,
  input  logic [RID_WIDTH-1:0]           config_rid,
  input  logic [PARTITIONS*WAYS-1:0]     config_data,
  output logic                           config_ack,

  // memory write data
  input  logic                  wb_request,
  input  logic [1:0]            wb_index,
  input  logic                  wb_beat,
  input  logic [BEAT_WIDTH-1:0] wb_data,
  output logic                  wb_ack,

  // read data from the miss-status line buffers
  input  logic                  serve_request,
  input  logic [RID_WIDTH-1:0]  serve_rid,
  input  logic                  serve_beat,
  input  logic [BEAT_WIDTH-1:0] serve_data,
  output logic                  serve_ack,

  // txdat port
  input  logic [4:0]             credit_count,
  output logic [1:0]             credit_spend,
  output logic                   send_valid,
  output logic [TXDAT_WIDTH-1:0] send_flit
);

  typedef struct packed {
    logic                  valid;
    logic [BANK_WIDTH-1:0] bank;
    logic                  to_wb;
    logic [RID_WIDTH-1:0]  id;
  } return_stage_t;

  typedef enum logic [1:0] {
    SOURCE_CONFIG = 2'd0,
    SOURCE_WB     = 2'd1,
    SOURCE_SERVE  = 2'd2
  } source_e;

  // lines announced by sts_data, two per bank
  logic [BANKS-1:0][1:0]                line_to_wb;
  logic [BANKS-1:0][1:0][RID_WIDTH-1:0] line_id;
  logic [BANKS-1:0][1:0]                line_count;
  logic [BANKS-1:0]                     head;
  logic [BANKS-1:0]                     tail;
  logic [BANKS-1:0]                     head_beat;

  logic [BANKS-1:0]                     arriving;
  logic [BANKS-1:0]                     arrive_to_wb;
  logic [BANKS-1:0][RID_WIDTH-1:0]      arrive_id;
  logic [BANKS-1:0]                     head_to_wb;
  logic [BANKS-1:0][RID_WIDTH-1:0]      head_id;
  logic [BANKS-1:0]                     candidate;
  logic [BANKS-1:0]                     second_beat;
  logic [BANKS-1:0]                     rotate_grant;
  logic [BANKS-1:0]                     pick;
  logic                                 picked;
  logic                                 pick_to_wb;
  logic [BANK_WIDTH-1:0]                pick_bank;
  logic [RID_WIDTH-1:0]                 pick_id;
  logic                                 return_spend;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      arriving[b] = sts_valid[b] & sts_data[b];
      arrive_to_wb[b] = sts_id[b][4];
      if (sts_id[b][4]) begin
        arrive_id[b] = RID_WIDTH'(sts_id[b][1:0]);
      end else begin
        arrive_id[b] = queue_rid[sts_id[b][3:0]];
      end
      if (line_count[b] != '0) begin
        head_to_wb[b] = line_to_wb[b][head[b]];
        head_id[b] = line_id[b][head[b]];
      end else begin
        head_to_wb[b] = arrive_to_wb[b];
        head_id[b] = arrive_id[b];
      end
      // a pop may follow its status in the next cycle
      candidate[b] = ((line_count[b] != '0) | arriving[b])
                     & (head_to_wb[b] | (credit_count != '0));
    end
  end

  // finish a started line first, else rotate over the banks
  assign second_beat = candidate & head_beat;

  llc_rr_arbiter #(
    .WIDTH(BANKS)
  ) u_return_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(candidate),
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

  always_comb begin
    picked = pick != '0;
    pick_to_wb = 1'b0;
    pick_bank = '0;
    pick_id = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (pick[b]) begin
        pick_to_wb = pick_to_wb | head_to_wb[b];
        pick_bank = pick_bank | BANK_WIDTH'(b);
        pick_id = pick_id | head_id[b];
      end
    end
  end

  assign return_spend = picked & ~pick_to_wb;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_count <= '0;
      head <= '0;
      tail <= '0;
      head_beat <= '0;
      rd_pop <= '0;
      return_slot_free <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic pop_line;
        pop_line = pick[b] & head_beat[b];
        line_count[b] <= line_count[b] + 2'(arriving[b]) - 2'(pop_line);
        if (arriving[b]) begin
          tail[b] <= ~tail[b];
        end
        if (pop_line) begin
          head[b] <= ~head[b];
        end
        if (pick[b]) begin
          head_beat[b] <= ~head_beat[b];
        end
      end
      rd_pop <= pick;
      return_slot_free <= pick & head_beat;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (arriving[b]) begin
        line_to_wb[b][tail[b]] <= arrive_to_wb[b];
        line_id[b][tail[b]] <= arrive_id[b];
      end
    end
  end

  // a beat is on rd_ two cycles after its pop
  return_stage_t stage1;
  return_stage_t stage2;
  return_stage_t stage3;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= '{valid: picked, bank: pick_bank, to_wb: pick_to_wb, id: pick_id};
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // column merge of bank k and k+4, then the four columns
  logic [3:0][BEAT_WIDTH-1:0] column_data;
  logic [3:0]                 column_valid;
  logic [3:0]                 column_beat;
  logic [3:0]                 column_err;
  logic [BEAT_WIDTH-1:0]      return_data;
  logic                       return_valid;
  logic                       return_beat;
  logic                       return_err;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_data[c] = stage3.bank[2] ? rd_data[c + 4] : rd_data[c];
      column_valid[c] = stage3.bank[2] ? rd_valid[c + 4] : rd_valid[c];
      column_beat[c] = stage3.bank[2] ? rd_beat[c + 4] : rd_beat[c];
      column_err[c] = stage3.bank[2] ? rd_err[c + 4] : rd_err[c];
    end
  end

  assign return_data = column_data[stage3.bank[1:0]];
  assign return_valid = stage3.valid & column_valid[stage3.bank[1:0]];
  assign return_beat = column_beat[stage3.bank[1:0]];
  assign return_err = column_err[stage3.bank[1:0]];

  assign wb_write_valid = return_valid & stage3.to_wb;
  assign wb_write_index = stage3.id[1:0];
  assign wb_write_beat = return_beat;
  assign wb_write_data = return_data;

  // other sources take the slots that no return holds, a cycle ahead
  logic       other_ok;
  logic       other_valid;
  source_e    other_source;
  logic       other_to_mem;
  logic [RID_WIDTH-1:0] other_id;
  logic       other_beat;
  logic       other_last;
  logic       other_spend;

  assign other_ok = ~(stage2.valid & ~stage2.to_wb)
                    & (return_spend ? (credit_count >= 5'd2) : (credit_count != '0));
  assign config_ack = other_ok & config_request;
  assign wb_ack = other_ok & ~config_request & wb_request;
  assign serve_ack = other_ok & ~config_request & ~wb_request & serve_request;
  assign other_spend = config_ack | wb_ack | serve_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      other_valid <= 1'b0;
      other_source <= SOURCE_CONFIG;
      other_to_mem <= 1'b0;
      other_id <= '0;
      other_beat <= 1'b0;
      other_last <= 1'b0;
    end else begin
      other_valid <= other_spend;
      if (config_ack) begin
        other_source <= SOURCE_CONFIG;
        other_to_mem <= 1'b0;
        other_id <= config_rid;
        other_beat <= 1'b0;
        other_last <= 1'b1;
      end else if (wb_ack) begin
        other_source <= SOURCE_WB;
        other_to_mem <= 1'b1;
        other_id <= {(RID_WIDTH - STXN_WIDTH)'(0), generation, STXN_WBACK, 2'b00, wb_index};
        other_beat <= wb_beat;
        other_last <= wb_beat;
      end else if (serve_ack) begin
        other_source <= SOURCE_SERVE;
        other_to_mem <= 1'b0;
        other_id <= serve_rid;
        other_beat <= serve_beat;
        other_last <= serve_beat;
      end
    end
  end

  assign credit_spend = 2'(return_spend) + 2'(other_spend);

  // txdat flit
  txdat_flit_t flit;
  logic        return_send;

  assign return_send = return_valid & ~stage3.to_wb;

  always_comb begin
    if (return_send) begin
      flit.to_mem = 1'b0;
      flit.id = stage3.id;
      flit.beat = return_beat;
      flit.last = return_beat;
      flit.err = return_err;
      flit.data = return_data;
    end else begin
      flit.to_mem = other_to_mem;
      flit.id = other_id;
      flit.beat = other_beat;
      flit.last = other_last;
      flit.err = 1'b0;
      case (other_source)
        SOURCE_WB: flit.data = wb_data;
        SOURCE_SERVE: flit.data = serve_data;
        default: flit.data = BEAT_WIDTH'(config_data);
      endcase
    end
  end

  assign send_valid = return_send | other_valid;
  assign send_flit = flit;

endmodule
