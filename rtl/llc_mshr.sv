module llc_mshr
  import llc_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_enable,
  input  logic [GEN_WIDTH-1:0] generation,

  // lookup results
  input  logic [BANKS-1:0]                    sts_valid,
  input  logic [BANKS-1:0][BANK_ID_WIDTH-1:0] sts_id,
  input  logic [BANKS-1:0]                    sts_hit,
  input  logic [BANKS-1:0][WAY_WIDTH-1:0]     sts_way,
  input  logic [BANKS-1:0]                    sts_alloc,
  input  logic [BANKS-1:0][WAY_WIDTH-1:0]     sts_victim_way,
  input  logic [BANKS-1:0]                    sts_victim_valid,
  input  logic [BANKS-1:0]                    sts_victim_dirty,
  input  logic [BANKS-1:0][TAG_WIDTH-1:0]     sts_victim_tag,

  // request queue
  input  logic [QUEUE_DEPTH-1:0][1:0]           queue_op,
  input  logic [QUEUE_DEPTH-1:0][LA_WIDTH-1:0]  queue_la,
  input  logic [QUEUE_DEPTH-1:0][RID_WIDTH-1:0] queue_rid,
  output logic [QUEUE_DEPTH-1:0]                resolve_free,
  output logic [QUEUE_DEPTH-1:0]                resolve_wait,
  output logic [QUEUE_DEPTH-1:0]                resolve_respond,
  output logic                                  resolve_full,
  output logic                                  retire_any,
  output logic                                  alloc_valid,
  output logic [ENTRIES-1:0]                    alloc_entry,
  output logic [QUEUE_DEPTH-1:0]                alloc_queue,

  // entry state for the issue decision
  output logic [ENTRIES-1:0]                  live,
  output logic [ENTRIES-1:0]                  merge_open,
  output logic [ENTRIES-1:0][LA_WIDTH-1:0]    entry_la,
  output logic [ENTRIES-1:0][BANK_WIDTH-1:0]  entry_bank,

  // merge of a read
  input  logic                 merge_valid,
  input  logic [ENTRIES-1:0]   merge_entry,
  input  logic [RID_WIDTH-1:0] merge_rid,

  // fill and victim beats
  input  logic                  data_valid,
  input  stxn_t                 data_stxn,
  input  logic                  data_beat,
  input  logic [BEAT_WIDTH-1:0] data,
  output logic                  victim_wb_valid,
  output logic [1:0]            victim_wb_index,
  output logic                  victim_wb_beat,

  // writeback buffer allocation
  output logic                wb_request,
  output logic [LA_WIDTH-1:0] wb_request_la,
  output logic                wb_request_victim,
  input  logic                wb_grant,
  input  logic [1:0]          wb_grant_index,

  // memory reads
  output logic                read_request,
  output logic [LA_WIDTH-1:0] read_la,
  output logic [3:0]          read_index,
  input  logic                read_ack,

  // data buffer grants to victim writers
  output logic                 grant_request,
  output logic [RID_WIDTH-1:0] grant_rid,
  output logic [3:0]           grant_index,
  input  logic                 grant_ack,

  // evict reads and line writes
  input  logic [BANKS-1:0]           command_ready,
  input  logic [BANKS-1:0]           command_spare,
  input  logic [BANKS-1:0]           write_ready,
  input  logic [BANKS-1:0]           return_ready,
  input  logic [BANKS-1:0]           return_empty,
  output logic [BANKS-1:0]           bank_hold,
  output logic                       command_take,
  output logic [BANK_WIDTH-1:0]      command_take_bank,
  output logic                       command_take_write,
  output logic                       stage_valid,
  output logic [BANK_WIDTH-1:0]      stage_bank,
  output logic [1:0]                 stage_op,
  output logic [SET_WIDTH-1:0]       stage_set,
  output logic [TAG_WIDTH-1:0]       stage_tag,
  output logic [WAY_WIDTH-1:0]       stage_way,
  output logic                       stage_dirty,
  output logic [BANK_ID_WIDTH-1:0]   stage_id,
  output logic                       write_valid,
  output logic [BANK_WIDTH-1:0]      write_bank,

  // read data to requesters
  output logic                 serve_request,
  output logic [RID_WIDTH-1:0] serve_rid,
  output logic                 serve_beat,
  input  logic                 serve_ack,

  // line buffer read port, shared by line writes and read data
  output logic [BEAT_WIDTH-1:0] line_data
);

  // entry state
  logic [ENTRIES-1:0]                                 is_read;
  logic [ENTRIES-1:0][WAY_WIDTH-1:0]                  way;
  logic [ENTRIES-1:0]                                 line_dirty;
  logic [ENTRIES-1:0]                                 write_line;
  logic [ENTRIES-1:0]                                 need_evict;
  logic [ENTRIES-1:0]                                 evict_sent;
  logic [ENTRIES-1:0]                                 to_wb;
  logic [ENTRIES-1:0]                                 wb_granted;
  logic [ENTRIES-1:0][1:0]                            wb_index;
  logic [ENTRIES-1:0][TAG_WIDTH-1:0]                  victim_tag;
  logic [ENTRIES-1:0]                                 read_sent;
  logic [ENTRIES-1:0]                                 grant_sent;
  logic [ENTRIES-1:0][1:0]                            beat_in;
  logic [ENTRIES-1:0]                                 write_sent;
  logic [ENTRIES-1:0][2:0]                            requester_count;
  logic [ENTRIES-1:0][MERGE_SLOTS-1:0][RID_WIDTH-1:0] requester;
  logic [ENTRIES-1:0][3:0]                            serve_count;

  // lookup results, one allocation a cycle
  logic [BANKS-1:0]                   need_entry;
  logic [BANKS-1:0]                   respond_now;
  logic [BANKS-1:0]                   read_hit;
  logic [BANKS-1:0]                   alloc_bank;
  logic [ENTRIES-1:0]                 free_entry;
  logic [3:0]                         alloc_index;
  logic [1:0]                         alloc_op;
  logic [LA_WIDTH-1:0]                alloc_la;
  logic [RID_WIDTH-1:0]               alloc_rid;
  logic [BANK_WIDTH-1:0]              alloc_bank_index;
  logic                               alloc_hit;
  logic [WAY_WIDTH-1:0]               alloc_way;
  logic                               alloc_allocate;
  logic [WAY_WIDTH-1:0]               alloc_victim_way;
  logic                               alloc_victim_valid;
  logic                               alloc_victim_dirty;
  logic [TAG_WIDTH-1:0]               alloc_victim_tag;
  logic                               alloc_read;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic lookup;
      logic [1:0] request_op;
      lookup = sts_valid[b] & ~sts_id[b][4];
      request_op = queue_op[sts_id[b][3:0]];
      if (request_op == 2'd0) begin
        need_entry[b] = lookup & ~sts_hit[b];
        respond_now[b] = 1'b0;
        read_hit[b] = lookup & sts_hit[b];
      end else if (request_op == 2'd1) begin
        need_entry[b] = lookup;
        respond_now[b] = 1'b0;
        read_hit[b] = 1'b0;
      end else begin
        need_entry[b] = lookup & ~sts_hit[b] & sts_alloc[b];
        respond_now[b] = lookup & (sts_hit[b] | ~sts_alloc[b]);
        read_hit[b] = 1'b0;
      end
    end
  end

  llc_rr_arbiter #(
    .WIDTH(BANKS)
  ) u_alloc_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(need_entry),
    .advance(alloc_valid),
    .grant  (alloc_bank)
  );

  assign free_entry = ~live & (live + ENTRIES'(1));
  assign alloc_valid = (need_entry != '0) && (free_entry != '0);
  assign alloc_entry = alloc_valid ? free_entry : '0;
  assign resolve_full = (~live & ~free_entry) == '0;

  always_comb begin
    resolve_free = '0;
    resolve_wait = '0;
    resolve_respond = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [QUEUE_DEPTH-1:0] request_bit;
      request_bit = QUEUE_DEPTH'(1) << sts_id[b][3:0];
      if (read_hit[b]) begin
        resolve_free = resolve_free | request_bit;
      end
      if (respond_now[b]) begin
        resolve_respond = resolve_respond | request_bit;
      end
      if (need_entry[b]) begin
        if (alloc_valid && alloc_bank[b]) begin
          resolve_free = resolve_free | request_bit;
        end else begin
          resolve_wait = resolve_wait | request_bit;
        end
      end
    end
  end

  // fields of the allocating request
  always_comb begin
    alloc_index = '0;
    alloc_bank_index = '0;
    alloc_hit = 1'b0;
    alloc_way = '0;
    alloc_allocate = 1'b0;
    alloc_victim_way = '0;
    alloc_victim_valid = 1'b0;
    alloc_victim_dirty = 1'b0;
    alloc_victim_tag = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (alloc_bank[b]) begin
        alloc_index = alloc_index | sts_id[b][3:0];
        alloc_bank_index = alloc_bank_index | BANK_WIDTH'(b);
        alloc_hit = alloc_hit | sts_hit[b];
        alloc_way = alloc_way | sts_way[b];
        alloc_allocate = alloc_allocate | sts_alloc[b];
        alloc_victim_way = alloc_victim_way | sts_victim_way[b];
        alloc_victim_valid = alloc_victim_valid | sts_victim_valid[b];
        alloc_victim_dirty = alloc_victim_dirty | sts_victim_dirty[b];
        alloc_victim_tag = alloc_victim_tag | sts_victim_tag[b];
      end
    end
  end

  assign alloc_queue = QUEUE_DEPTH'(1) << alloc_index;
  assign alloc_op = queue_op[alloc_index];
  assign alloc_la = queue_la[alloc_index];
  assign alloc_rid = queue_rid[alloc_index];
  assign alloc_read = alloc_op == 2'd0;

  // entry outputs
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      merge_open[e] = live[e] & is_read[e] & (beat_in[e] != 2'b11)
                      & (requester_count[e] != 3'(MERGE_SLOTS));
    end
  end

  // pending work of each entry
  logic [ENTRIES-1:0] wb_want;
  logic [ENTRIES-1:0] read_want;
  logic [ENTRIES-1:0] grant_want;
  logic [ENTRIES-1:0] evict_want;
  logic [ENTRIES-1:0] write_want;
  logic [ENTRIES-1:0] command_eligible;
  logic [ENTRIES-1:0] serve_want;
  logic [ENTRIES-1:0] retire;
  logic               write_busy;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [BANK_WIDTH-1:0] b;
      b = entry_bank[e];
      wb_want[e] = live[e] & (need_evict[e] | to_wb[e]) & ~wb_granted[e];
      read_want[e] = live[e] & is_read[e] & ~read_sent[e];
      grant_want[e] = live[e] & ~is_read[e] & ~grant_sent[e] & (~to_wb[e] | wb_granted[e]);
      evict_want[e] = live[e] & need_evict[e] & wb_granted[e] & ~evict_sent[e];
      write_want[e] = live[e] & write_line[e] & (beat_in[e] == 2'b11)
                      & (~need_evict[e] | evict_sent[e]) & ~write_sent[e];
      // without a hold, a lookup may take one credit or slot in the same cycle
      command_eligible[e] = (bank_hold[b] ? command_ready[b] : command_spare[b])
                            & ((evict_want[e] & (bank_hold[b] ? return_ready[b] : return_empty[b]))
                               | (write_want[e] & write_ready[b] & ~write_busy));
      serve_want[e] = live[e] & is_read[e] & (beat_in[e] == 2'b11)
                      & (serve_count[e] != {requester_count[e], 1'b0});
      if (is_read[e]) begin
        retire[e] = live[e] & (beat_in[e] == 2'b11)
                    & (serve_count[e] == {requester_count[e], 1'b0})
                    & (~write_line[e] | write_sent[e]);
      end else if (write_line[e]) begin
        retire[e] = live[e] & write_sent[e];
      end else begin
        retire[e] = live[e] & (beat_in[e] == 2'b11);
      end
    end
  end

  assign retire_any = retire != '0;

  // writeback buffer requests
  logic [ENTRIES-1:0] wb_select;

  llc_rr_arbiter #(
    .WIDTH(ENTRIES)
  ) u_wb_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(wb_want),
    .advance(wb_grant),
    .grant  (wb_select)
  );

  assign wb_request = wb_want != '0;
  assign wb_request_victim = |(wb_select & to_wb);

  always_comb begin
    wb_request_la = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      logic [LA_WIDTH-1:0] victim_la;
      victim_la = {victim_tag[e], entry_la[e][8:3], 3'b000};
      victim_la[2:0] = entry_bank[e] ^ bank_of(victim_la);
      if (wb_select[e]) begin
        wb_request_la = wb_request_la | (to_wb[e] ? entry_la[e] : victim_la);
      end
    end
  end

  // memory reads
  logic [ENTRIES-1:0] read_select;

  llc_rr_arbiter #(
    .WIDTH(ENTRIES)
  ) u_read_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(read_want),
    .advance(read_ack),
    .grant  (read_select)
  );

  assign read_request = read_want != '0;

  always_comb begin
    read_la = '0;
    read_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_select[e]) begin
        read_la = read_la | entry_la[e];
        read_index = read_index | 4'(e);
      end
    end
  end

  // grants
  logic [ENTRIES-1:0] grant_select;

  llc_rr_arbiter #(
    .WIDTH(ENTRIES)
  ) u_grant_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(grant_want),
    .advance(grant_ack),
    .grant  (grant_select)
  );

  assign grant_request = grant_want != '0;

  always_comb begin
    grant_rid = '0;
    grant_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (grant_select[e]) begin
        grant_rid = grant_rid | requester[e][0];
        grant_index = grant_index | 4'(e);
      end
    end
  end

  // bank commands, a command that cannot go holds its bank against lookups
  logic [ENTRIES-1:0]     command_select;
  logic                   command_evict;
  logic [LA_WIDTH-1:0]    command_la;
  logic [WAY_WIDTH-1:0]   command_way;
  logic                   command_dirty;
  logic [1:0]             command_wb_index;

  llc_rr_arbiter #(
    .WIDTH(ENTRIES)
  ) u_command_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(command_eligible),
    .advance(command_take),
    .grant  (command_select)
  );

  assign command_take = command_eligible != '0;
  assign command_evict = |(command_select & evict_want);
  assign command_take_write = command_take & ~command_evict;

  always_comb begin
    command_take_bank = '0;
    command_la = '0;
    command_way = '0;
    command_dirty = 1'b0;
    command_wb_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (command_select[e]) begin
        command_take_bank = command_take_bank | entry_bank[e];
        command_la = command_la | entry_la[e];
        command_way = command_way | way[e];
        command_dirty = command_dirty | line_dirty[e];
        command_wb_index = command_wb_index | wb_index[e];
      end
    end
  end

  logic [BANKS-1:0] hold_next;

  always_comb begin
    hold_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if ((evict_want[e] || write_want[e]) && !(command_take && command_select[e])) begin
        hold_next[entry_bank[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_hold <= '0;
    end else begin
      bank_hold <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= command_take;
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      stage_bank <= command_take_bank;
      stage_op <= command_evict ? BANK_EVICT_READ : BANK_LINE_WRITE;
      stage_set <= command_la[8:3];
      stage_tag <= command_la[LA_WIDTH-1:9];
      stage_way <= command_way;
      stage_dirty <= command_dirty & ~command_evict;
      stage_id <= command_evict ? {3'b100, command_wb_index} : '0;
    end
  end

  // read data to requesters
  logic [ENTRIES-1:0]     serve_select;
  logic [3:0]             serve_position;

  llc_rr_arbiter #(
    .WIDTH(ENTRIES)
  ) u_serve_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(serve_want),
    .advance(serve_ack),
    .grant  (serve_select)
  );

  assign serve_request = (serve_want != '0) & ~command_take_write & ~write_busy;

  always_comb begin
    serve_position = '0;
    serve_rid = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (serve_select[e]) begin
        serve_position = serve_position | serve_count[e];
        serve_rid = serve_rid | requester[e][serve_count[e][2:1]];
      end
    end
  end

  assign serve_beat = serve_position[0];

  // line buffer read port, one-hot select registered
  logic [ENTRIES-1:0][1:0] port_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_busy <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      write_busy <= command_take_write;
      write_valid <= command_take_write | write_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_select <= '0;
      write_bank <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (command_take_write) begin
          port_select[e] <= {1'b0, command_select[e]};
        end else if (write_busy) begin
          port_select[e] <= {port_select[e][0], 1'b0};
        end else if (serve_ack) begin
          port_select[e] <= {serve_select[e] & serve_beat, serve_select[e] & ~serve_beat};
        end else begin
          port_select[e] <= 2'b00;
        end
      end
      if (command_take_write) begin
        write_bank <= command_take_bank;
      end
    end
  end

  // line buffers, written from the rxdat register
  logic [ENTRIES-1:0]        data_hit;
  logic [ENTRIES-1:0][1:0]   line_write;
  wire  [BEAT_WIDTH-1:0]     line_buffer [ENTRIES][2];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic index_match;
      index_match = data_valid && data_stxn.gen == generation
                    && data_stxn.index == 4'(e) && live[e];
      data_hit[e] = index_match
                    && ((data_stxn.kind == STXN_FILL && is_read[e] && read_sent[e])
                        || (data_stxn.kind == STXN_VICTIM && !is_read[e] && grant_sent[e]));
      line_write[e][0] = data_hit[e] & ~to_wb[e] & ~data_beat;
      line_write[e][1] = data_hit[e] & ~to_wb[e] & data_beat;
    end
  end

  always_comb begin
    victim_wb_valid = 1'b0;
    victim_wb_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (data_hit[e] && to_wb[e]) begin
        victim_wb_valid = 1'b1;
        victim_wb_index = victim_wb_index | wb_index[e];
      end
    end
  end

  assign victim_wb_beat = data_beat;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar k = 0; k < 2; k++) begin : g_beat
      logic                  gated_clk;
      logic [BEAT_WIDTH-1:0] storage;

      llc_clock_gate u_gate (
        .clk        (clk),
        .enable     (line_write[e][k] | reset),
        .test_enable(scan_enable),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        storage <= data;
      end

      assign line_buffer[e][k] = storage;
    end
  end

  always_comb begin
    line_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < 2; k++) begin
        line_data = line_data | (line_buffer[e][k] & {BEAT_WIDTH{port_select[e][k]}});
      end
    end
  end

  // entry updates
  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_entry[e]) begin
          live[e] <= 1'b1;
        end else if (retire[e]) begin
          live[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_sent <= '0;
      grant_sent <= '0;
      wb_granted <= '0;
      evict_sent <= '0;
      write_sent <= '0;
      beat_in <= '0;
      requester_count <= '0;
      serve_count <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_entry[e]) begin
          read_sent[e] <= 1'b0;
          grant_sent[e] <= 1'b0;
          wb_granted[e] <= 1'b0;
          evict_sent[e] <= 1'b0;
          write_sent[e] <= 1'b0;
          beat_in[e] <= 2'b00;
          requester_count[e] <= 3'd1;
          serve_count[e] <= '0;
        end else begin
          if (read_ack && read_select[e]) begin
            read_sent[e] <= 1'b1;
          end
          if (grant_ack && grant_select[e]) begin
            grant_sent[e] <= 1'b1;
          end
          if (wb_grant && wb_select[e]) begin
            wb_granted[e] <= 1'b1;
          end
          if (command_take && command_select[e] && command_evict) begin
            evict_sent[e] <= 1'b1;
          end
          if (command_take_write && command_select[e]) begin
            write_sent[e] <= 1'b1;
          end
          if (data_hit[e] && !data_beat) begin
            beat_in[e][0] <= 1'b1;
          end
          if (data_hit[e] && data_beat) begin
            beat_in[e][1] <= 1'b1;
          end
          if (merge_valid && merge_entry[e]) begin
            requester_count[e] <= requester_count[e] + 3'd1;
          end
          if (serve_ack && serve_select[e]) begin
            serve_count[e] <= serve_count[e] + 4'd1;
          end
        end
      end
    end
  end

  // entry fields, meaningful while live
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_entry[e]) begin
        is_read[e] <= alloc_read;
        entry_la[e] <= alloc_la;
        entry_bank[e] <= alloc_bank_index;
        way[e] <= alloc_hit ? alloc_way : alloc_victim_way;
        line_dirty[e] <= alloc_op == 2'd1;
        write_line[e] <= alloc_hit | alloc_allocate;
        need_evict[e] <= ~alloc_hit & alloc_allocate & alloc_victim_valid & alloc_victim_dirty;
        to_wb[e] <= ~alloc_read & ~alloc_hit & ~alloc_allocate;
        victim_tag[e] <= alloc_victim_tag;
        requester[e][0] <= alloc_rid;
      end else begin
        if (wb_grant && wb_select[e]) begin
          wb_index[e] <= wb_grant_index;
        end
        if (merge_valid && merge_entry[e]) begin
          requester[e][requester_count[e][1:0]] <= merge_rid;
        end
      end
    end
  end

endmodule
