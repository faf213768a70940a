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
  input  logic [BANKS-1:0]                    sts_err,
  output logic [BANKS-1:0]                    read_miss,

  // request queue
  input  logic [QUEUE_DEPTH-1:0][1:0]           queue_op,
  input  address_t [QUEUE_DEPTH-1:0]            queue_address,
  input  logic [QUEUE_DEPTH-1:0][RID_WIDTH-1:0] queue_rid,
  output logic [QUEUE_DEPTH-1:0]                resolve_free,
  output logic [QUEUE_DEPTH-1:0]                resolve_wait,
  output logic [QUEUE_DEPTH-1:0]                resolve_respond,
  output logic [QUEUE_DEPTH-1:0]                resolve_fail,
  output logic                                  resolve_full,
  output logic                                  resolve_tight,
  output logic                                  retire_any,
  input  logic [QUEUE_DEPTH-1:0]                reserve,
  input  logic                                  reserved,
  output logic [QUEUE_DEPTH-1:0]                alloc_queue,

  // entry state for the issue decision and the enqueue compares
  output logic [ENTRIES-1:0]                 live,
  output logic [ENTRIES-1:0]                 merge_open,
  output address_t [ENTRIES-1:0]            entry_address,
  output logic [ENTRIES-1:0]                 load_entry,
  output logic [QUEUE_DEPTH-1:0]             load_queue,
  output address_t                           load_address,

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
  output address_t            wb_request_address,
  output logic                wb_request_victim,
  input  logic                wb_grant,
  input  logic [1:0]          wb_grant_index,

  // memory reads
  output logic                read_request,
  output address_t            read_address,
  output logic [3:0]          read_index,
  input  logic                read_ack,

  // data buffer grants to victim writers
  output logic                 grant_request,
  output logic [RID_WIDTH-1:0] grant_rid,
  output logic [3:0]           grant_index,
  input  logic                 grant_ack,

  // evict reads and line writes
  input  logic [BANKS-1:0]         command_ready,
  input  logic [BANKS-1:0]         command_spare,
  input  logic [BANKS-1:0]         write_ready,
  input  logic [BANKS-1:0]         return_ready,
  input  logic [BANKS-1:0]         return_empty,
  output logic [BANKS-1:0]         bank_hold,
  output logic                     command_take,
  output logic [BANK_WIDTH-1:0]    command_take_bank,
  output logic                     command_take_write,
  output logic                     stage_valid,
  output logic [BANK_WIDTH-1:0]    stage_bank,
  output logic [1:0]               stage_op,
  output logic [SET_WIDTH-1:0]     stage_set,
  output logic [TAG_WIDTH-1:0]     stage_tag,
  output logic [WAY_WIDTH-1:0]     stage_way,
  output logic                     stage_dirty,
  output logic [BANK_ID_WIDTH-1:0] stage_id,
  output logic                     write_valid,
  output logic [BANK_WIDTH-1:0]    write_bank,
  output logic [BEAT_WIDTH-1:0]    write_data,

  // error beats of failed reads from the queue, ahead of the entries' beats
  input  logic                 fail_request,
  input  logic [RID_WIDTH-1:0] fail_rid,
  input  logic                 fail_beat,
  output logic                 fail_ack,

  // read data to requesters, on txdat three cycles after the acknowledge
  output logic                  serve_request,
  output logic [RID_WIDTH-1:0]  serve_rid,
  output logic                  serve_beat,
  input  logic                  serve_ack,
  output logic [BEAT_WIDTH-1:0] serve_data,
  output logic                  serve_err
);

  // lookup results
  typedef struct packed {
    logic [QUEUE_DEPTH-1:0] request;
    logic [1:0]             op;
    logic                   hit;
    logic [WAY_WIDTH-1:0]   way;
    logic                   allocate;
    logic [WAY_WIDTH-1:0]   victim_way;
    logic                   victim_valid;
    logic                   victim_dirty;
    logic [TAG_WIDTH-1:0]   victim_tag;
  } status_t;

  logic [BANKS-1:0]          lookup;
  logic [BANKS-1:0][1:0]     request_op;
  logic [BANKS-1:0]          need_entry;
  logic [BANKS-1:0]          may_allocate;
  logic [BANKS-1:0]          holder;
  logic [BANKS-1:0]          respond_now;
  logic [BANKS-1:0]          read_hit;
  logic [BANKS-1:0]          read_fail;
  status_t [BANKS-1:0]       status;

  // Lookup results are registered at the top before they resolve, because the
  // spine wire from an outer bank and the resolve logic do not fit one cycle.
  // The txdat arbiter takes the status unregistered, so hits keep their latency.
  // The request's slot and op are decoded ahead of the register, since an issued
  // slot keeps its fields until it resolves.
  for (genvar b = 0; b < BANKS; b++) begin : g_status
    logic                   result_valid;
    logic [QUEUE_DEPTH-1:0] result_request;
    logic [1:0]             result_op;
    logic                   result_hit;
    logic [WAY_WIDTH-1:0]   result_way;
    logic                   result_alloc;
    logic [WAY_WIDTH-1:0]   result_victim_way;
    logic                   result_victim_valid;
    logic                   result_victim_dirty;
    logic [TAG_WIDTH-1:0]   result_victim_tag;
    logic                   result_err;
    logic                   read;
    logic                   dirty;
    logic                   clean;

    always_ff @(posedge clk) begin
      if (reset) begin
        result_valid <= 1'b0;
      end else begin
        result_valid <= sts_valid[b] & ~sts_id[b][4];
      end
    end

    always_ff @(posedge clk) begin
      result_request <= QUEUE_DEPTH'(1) << sts_id[b][3:0];
      result_op <= queue_op[sts_id[b][3:0]];
      result_hit <= sts_hit[b];
      result_way <= sts_way[b];
      result_alloc <= sts_alloc[b];
      result_victim_way <= sts_victim_way[b];
      result_victim_valid <= sts_victim_valid[b];
      result_victim_dirty <= sts_victim_dirty[b];
      result_victim_tag <= sts_victim_tag[b];
      result_err <= sts_err[b];
    end

    assign lookup[b] = result_valid;
    assign request_op[b] = result_op;
    assign read = lookup[b] & (request_op[b] == 2'd0);
    assign dirty = lookup[b] & (request_op[b] == 2'd1);
    assign clean = lookup[b] & request_op[b][1];
    assign read_hit[b] = read & result_hit;
    assign read_miss[b] = read & ~result_hit;

    // a read that misses in a row with a failing tag field may have lost its line,
    // so it fails without a memory read
    assign read_fail[b] = read_miss[b] & result_err;

    // a clean victim needs an entry only when it allocates
    assign need_entry[b] = (read_miss[b] & ~result_err) | dirty
                           | (clean & ~result_hit & result_alloc);
    assign respond_now[b] = clean & (result_hit | ~result_alloc);

    assign holder[b] = |(reserve & result_request);

    assign status[b].request = result_request;
    assign status[b].op = request_op[b];
    assign status[b].hit = result_hit;
    assign status[b].way = result_way;
    assign status[b].allocate = result_alloc;
    assign status[b].victim_way = result_victim_way;
    assign status[b].victim_valid = result_victim_valid;
    assign status[b].victim_dirty = result_victim_dirty;
    assign status[b].victim_tag = result_victim_tag;
  end

  // one allocation a cycle; a second status that needs an entry is held a cycle
  // and takes one then if one is free, instead of going back for another lookup
  logic [BANKS-1:0]   first_bank;
  logic [BANKS-1:0]   other_banks;
  logic [BANKS-1:0]   second_bank;
  logic [BANKS-1:0]   alloc_bank;
  logic [BANKS-1:0]   hold_bank;
  logic [ENTRIES-1:0] free_entry;
  logic               alloc_valid;
  logic [ENTRIES-1:0] alloc_entry;
  logic               free_one;
  logic               free_two;
  logic               free_three;
  logic               held_valid;
  status_t            held_status;
  status_t            first_status;
  status_t            second_status;
  status_t            alloc_status;
  logic               hold;
  logic               held_alloc;
  logic               held_fail;
  logic               held_blocked;
  logic [QUEUE_DEPTH-1:0] held_request;

  assign free_entry = ~live & (live + ENTRIES'(1));

  // while a reservation stands, another request may take an entry only if one
  // stays free for the holder
  assign may_allocate = (!reserved || free_two) ? need_entry : need_entry & holder;
  assign other_banks = may_allocate & ~first_bank;
  assign second_bank = other_banks & (~other_banks + BANKS'(1));

  llc_rr_arbiter #(
    .WIDTH(BANKS)
  ) u_alloc_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(may_allocate),
    .advance(alloc_bank != '0 || hold_bank != '0),
    .grant  (first_bank)
  );

  assign held_blocked = reserved && (reserve & held_status.request) == '0 && !free_two;
  assign held_alloc = held_valid & free_one & ~held_blocked;
  assign held_fail = held_valid & ~held_alloc;
  assign alloc_bank = (held_valid || !free_one) ? '0 : first_bank;
  assign hold_bank = (held_valid || !free_one) ? first_bank : second_bank;
  assign hold = hold_bank != '0;
  assign alloc_valid = held_alloc || alloc_bank != '0;
  assign alloc_entry = alloc_valid ? free_entry : '0;
  assign resolve_full = alloc_valid ? !free_two : !free_one;
  assign resolve_tight = alloc_valid ? !free_three : !free_two;

  always_comb begin
    first_status = '0;
    second_status = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (first_bank[b]) begin
        first_status = first_status | status[b];
      end
      if (hold_bank[b]) begin
        second_status = second_status | status[b];
      end
    end
  end

  assign alloc_status = held_valid ? held_status : first_status;
  assign held_request = held_fail ? held_status.request : '0;
  assign alloc_queue = alloc_valid ? alloc_status.request : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= hold;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      held_status <= second_status;
    end
  end

  // An allocated request leaves the queue when its entry loads, a cycle after
  // the allocation. Its slot still holds the set in that cycle, while the queue
  // copies the slot's same-set and same-line bits into the entry's column.
  logic [QUEUE_DEPTH-1:0] load_free;

  assign load_free = (load_entry != '0) ? load_queue : '0;

  always_comb begin
    resolve_free = load_free;
    resolve_wait = held_request;
    resolve_respond = '0;
    resolve_fail = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (read_hit[b]) begin
        resolve_free = resolve_free | status[b].request;
      end
      if (read_fail[b]) begin
        resolve_fail = resolve_fail | status[b].request;
      end
      if (respond_now[b]) begin
        resolve_respond = resolve_respond | status[b].request;
      end
      if (need_entry[b] && !alloc_bank[b] && !hold_bank[b]) begin
        resolve_wait = resolve_wait | status[b].request;
      end
    end
  end

  // the entry turns live at the status and loads its fields from the queue a cycle
  // later, off the status path
  logic [1:0]             load_op;
  logic                   load_hit;
  logic [WAY_WIDTH-1:0]   load_way;
  logic                   load_allocate;
  logic [WAY_WIDTH-1:0]   load_victim_way;
  logic                   load_victim_valid;
  logic                   load_victim_dirty;
  logic [TAG_WIDTH-1:0]   load_victim_tag;
  logic [RID_WIDTH-1:0]   load_rid;
  logic                   load_to_wb;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_entry <= '0;
    end else begin
      load_entry <= alloc_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      load_queue <= alloc_status.request;
      load_op <= alloc_status.op;
      load_hit <= alloc_status.hit;
      load_way <= alloc_status.way;
      load_allocate <= alloc_status.allocate;
      load_victim_way <= alloc_status.victim_way;
      load_victim_valid <= alloc_status.victim_valid;
      load_victim_dirty <= alloc_status.victim_dirty;
      load_victim_tag <= alloc_status.victim_tag;
    end
  end

  assign load_to_wb = (load_op != 2'd0) & ~load_hit & ~load_allocate;

  always_comb begin
    load_address = '0;
    load_rid = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (load_queue[q]) begin
        load_address = load_address | queue_address[q];
        load_rid = load_rid | queue_rid[q];
      end
    end
  end

  // entries
  logic [ENTRIES-1:0]                  to_wb;
  logic [ENTRIES-1:0]                  fields;
  logic [ENTRIES-1:0][1:0]             wb_index;
  logic [ENTRIES-1:0][WAY_WIDTH-1:0]   way;
  logic [ENTRIES-1:0]                  line_dirty;
  logic [ENTRIES-1:0][TAG_WIDTH-1:0]   victim_tag;
  logic [ENTRIES-1:0][RID_WIDTH-1:0]   first_rid;
  logic [ENTRIES-1:0][RID_WIDTH-1:0]   next_rid;
  logic [ENTRIES-1:0]                  next_beat;
  logic [ENTRIES-1:0]                  wb_want;
  logic [ENTRIES-1:0]                  read_want;
  logic [ENTRIES-1:0]                  grant_want;
  logic [ENTRIES-1:0]                  evict_want;
  logic [ENTRIES-1:0]                  command_eligible;
  logic [ENTRIES-1:0]                  hold_want;
  logic                                merge_write;
  logic [ENTRIES-1:0]                  merge_write_entry;
  logic [RID_WIDTH-1:0]                merge_write_rid;
  logic [ENTRIES-1:0]                  serve_want;
  logic [ENTRIES-1:0]                  serve_next;
  logic [ENTRIES-1:0]                  serve_offer;
  logic [ENTRIES-1:0]                  retire;
  logic [ENTRIES-1:0]                  retire_settled;
  logic [ENTRIES-1:0]                  retire_at_write;
  logic [ENTRIES-1:0]                  data_hit;
  logic [ENTRIES-1:0]                  wb_select;
  logic [ENTRIES-1:0]                  read_select;
  logic [ENTRIES-1:0]                  grant_select;
  logic [ENTRIES-1:0]                  command_select;
  logic [ENTRIES-1:0]                  serve_select;
  logic [ENTRIES-1:0]                  write_start;
  logic [ENTRIES-1:0][BEAT_WIDTH-1:0]  write_part;
  logic [ENTRIES-1:0][BEAT_WIDTH-1:0]  serve_part;
  logic                                command_evict;
  logic                                write_busy;
  logic                                entry_ack;
  logic [ENTRIES-1:0]                  serve_stage1;
  logic [ENTRIES-1:0]                  serve_stage2;
  logic                                serve_beat1;
  logic                                serve_beat2;

  // merges, registered for the requester write
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_write <= 1'b0;
    end else begin
      merge_write <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_write_entry <= merge_entry;
    merge_write_rid <= merge_rid;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                                      entry_live;
    logic                                      loaded;
    logic                                      read;
    logic                                      write_line;
    logic                                      need_evict;
    logic                                      victim_to_wb;
    logic                                      wb_granted;
    logic                                      read_sent;
    logic                                      grant_sent;
    logic                                      evict_sent;
    logic                                      write_sent;
    logic [1:0]                                beat_in;
    logic [2:0]                                requester_count;
    logic [3:0]                                serve_count;
    logic [3:0]                                serve_target;
    logic [MERGE_SLOTS-1:0][RID_WIDTH-1:0]     requester;
    address_t                                  address;
    logic [BANK_WIDTH-1:0]                     bank;
    logic [WAY_WIDTH-1:0]                      line_way;
    logic                                      dirty;
    logic [TAG_WIDTH-1:0]                      displaced_tag;
    logic [1:0]                                buffer;
    logic [1:0]                                write_port;
    logic [1:0]                                serve_port;
    logic                                      write_taken;
    logic                                      write_want;
    logic                                      credit_ok;
    logic                                      slot_ok;
    logic [1:0]                                line_write;
    logic [1:0][BEAT_WIDTH-1:0]                storage;

    assign live[e] = entry_live;
    assign to_wb[e] = victim_to_wb;
    assign fields[e] = loaded;
    assign entry_address[e] = address;
    assign bank = address.bank;
    assign way[e] = line_way;
    assign line_dirty[e] = dirty;
    assign victim_tag[e] = displaced_tag;
    assign wb_index[e] = buffer;
    assign first_rid[e] = requester[0];
    assign next_rid[e] = requester[serve_count[2:1]];
    assign next_beat[e] = serve_count[0];
    assign serve_target = {requester_count, 1'b0};

    // A miss that allocates nothing takes no merges, so a read with a nonzero mask
    // does its own lookup and leaves the line in the cache. The flag is registered
    // from the entry's next state, so the issue decision reads it from a register.
    logic       open_to_merge;
    logic       open_to_merge_next;
    logic [1:0] beat_next;
    logic [2:0] requester_next;

    assign beat_next = beat_in | {data_hit[e] & data_beat, data_hit[e] & ~data_beat};
    assign requester_next = requester_count + 3'(merge_valid & merge_entry[e]);
    assign open_to_merge_next = ~alloc_entry[e] & entry_live & read & (loaded | load_entry[e])
                                & (load_entry[e] ? load_hit | load_allocate : write_line)
                                & (beat_next != 2'b11) & (requester_next != 3'(MERGE_SLOTS));

    always_ff @(posedge clk) begin
      if (reset) begin
        open_to_merge <= 1'b0;
      end else begin
        open_to_merge <= open_to_merge_next;
      end
    end

    assign merge_open[e] = open_to_merge;

    // pending work, where a memory read or grant may go out while the fields load
    assign write_taken = write_start[e];
    assign wb_want[e] = entry_live & loaded & (need_evict | victim_to_wb) & ~wb_granted;
    assign read_want[e] = entry_live & (loaded | load_entry[e]) & read & ~read_sent;
    assign grant_want[e] = entry_live & ~read & ~grant_sent
                           & (loaded ? ~victim_to_wb | wb_granted : load_entry[e] & ~load_to_wb);
    assign evict_want[e] = entry_live & need_evict & wb_granted & ~evict_sent;
    assign write_want = entry_live & write_line & (beat_in == 2'b11)
                        & (~need_evict | evict_sent) & ~write_sent;
    assign serve_want[e] = entry_live & read & (serve_count != serve_target)
                           & beat_in[serve_count[0]];
    assign serve_next[e] = entry_live & read & (serve_count + 4'd1 != serve_target)
                           & beat_in[~serve_count[0]];

    // a held bank takes no lookups, so a command on it needs no spare credit or slot
    assign credit_ok = bank_hold[bank] ? command_ready[bank] : command_spare[bank];
    assign slot_ok = bank_hold[bank] ? return_ready[bank] : return_empty[bank];
    assign command_eligible[e] = credit_ok
                                 & ((evict_want[e] & slot_ok)
                                    | (write_want & write_ready[bank] & ~write_busy));
    assign hold_want[e] = (evict_want[e] & ~(command_spare[bank] & return_empty[bank]))
                          | (write_want & write_ready[bank] & ~command_spare[bank]);

    // a line write retires its entry as it is taken, since later lookups of the set
    // reach the bank behind it
    always_comb begin
      if (read) begin
        retire_settled[e] = entry_live & (beat_in == 2'b11) & (serve_count == serve_target)
                            & (~write_line | write_sent);
        retire_at_write[e] = entry_live & (beat_in == 2'b11) & (serve_count == serve_target);
      end else if (write_line) begin
        retire_settled[e] = entry_live & write_sent;
        retire_at_write[e] = entry_live;
      end else begin
        retire_settled[e] = entry_live & (beat_in == 2'b11);
        retire_at_write[e] = 1'b0;
      end
    end

    assign retire[e] = retire_settled[e] | (write_taken & retire_at_write[e]);

    // beats of this entry
    assign data_hit[e] = data_valid && data_stxn.gen == generation
                         && data_stxn.index == 4'(e) && entry_live
                         && ((data_stxn.kind == STXN_FILL && read && read_sent)
                             || (data_stxn.kind == STXN_VICTIM && !read && grant_sent));
    assign line_write[0] = data_hit[e] & ~victim_to_wb & ~data_beat;
    assign line_write[1] = data_hit[e] & ~victim_to_wb & data_beat;

    // state
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_live <= 1'b0;
        loaded <= 1'b0;
        read_sent <= 1'b0;
        grant_sent <= 1'b0;
        wb_granted <= 1'b0;
        evict_sent <= 1'b0;
        write_sent <= 1'b0;
        beat_in <= '0;
        requester_count <= '0;
        serve_count <= '0;
      end else if (alloc_entry[e]) begin
        entry_live <= 1'b1;
        loaded <= 1'b0;
        read_sent <= 1'b0;
        grant_sent <= 1'b0;
        wb_granted <= 1'b0;
        evict_sent <= 1'b0;
        write_sent <= 1'b0;
        beat_in <= '0;
        requester_count <= 3'd1;
        serve_count <= '0;
      end else begin
        if (retire[e]) begin
          entry_live <= 1'b0;
        end
        if (load_entry[e]) begin
          loaded <= 1'b1;
        end
        if (read_ack && read_select[e]) begin
          read_sent <= 1'b1;
        end
        if (grant_ack && grant_select[e]) begin
          grant_sent <= 1'b1;
        end
        if (wb_grant && wb_select[e]) begin
          wb_granted <= 1'b1;
        end
        if (command_take && command_select[e] && command_evict) begin
          evict_sent <= 1'b1;
        end
        if (write_taken) begin
          write_sent <= 1'b1;
        end
        if (data_hit[e] && !data_beat) begin
          beat_in[0] <= 1'b1;
        end
        if (data_hit[e] && data_beat) begin
          beat_in[1] <= 1'b1;
        end
        if (merge_valid && merge_entry[e]) begin
          requester_count <= requester_count + 3'd1;
        end
        if (entry_ack && serve_select[e]) begin
          serve_count <= serve_count + 4'd1;
        end
      end
    end

    // fields, meaningful once loaded
    always_ff @(posedge clk) begin
      if (alloc_entry[e]) begin
        read <= alloc_status.op == 2'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (load_entry[e]) begin
        address <= load_address;
        line_way <= load_hit ? load_way : load_victim_way;
        dirty <= load_op == 2'd1;
        write_line <= load_hit | load_allocate;
        need_evict <= ~load_hit & load_allocate & load_victim_valid & load_victim_dirty;
        victim_to_wb <= load_to_wb;
        displaced_tag <= load_victim_tag;
      end
    end

    always_ff @(posedge clk) begin
      if (wb_grant && wb_select[e]) begin
        buffer <= wb_grant_index;
      end
    end

    // requesters, the first from the queue and up to three merged reads
    always_ff @(posedge clk) begin
      if (load_entry[e]) begin
        requester[0] <= load_rid;
      end
    end

    // A merged requester is written in the cycle after its merge, when the count
    // already includes it. Its slot is read at the earliest in the cycle after that.
    for (genvar s = 1; s < MERGE_SLOTS; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (merge_write && merge_write_entry[e] && requester_count == 3'(s + 1)) begin
          requester[s] <= merge_write_rid;
        end
      end
    end

`ifndef SYNTHESIS
    // from the first reset on, since a netlist run starts from random values
    logic checks_armed = 1'b0;

    always @(posedge clk) begin
      if (reset) begin
        checks_armed <= 1'b1;
      end
      if (checks_armed && !reset) begin
        merged_slot_written: assert (!(entry_ack && serve_select[e] && merge_write
                                       && merge_write_entry[e]
                                       && requester_count == {1'b0, serve_count[2:1]} + 3'd1))
          else $error("entry %0d serves requester slot %0d in the cycle it is written", e,
                      serve_count[2:1]);
        merge_open_match: assert (open_to_merge == (entry_live & read & loaded & write_line
                                                    & (beat_in != 2'b11)
                                                    & (requester_count != 3'(MERGE_SLOTS))))
          else $error("entry %0d merge flag differs from its state", e);
      end
    end
`endif

    // line buffer, two gated beats written from the rxdat register
    for (genvar k = 0; k < 2; k++) begin : g_beat
      logic gated_clk;

      llc_clock_gate u_gate (
        .clk        (clk),
        .enable     (line_write[k] | reset),
        .test_enable(scan_enable),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        storage[k] <= data;
      end
    end

    // read ports, one-hot selects from registers
    always_ff @(posedge clk) begin
      if (reset) begin
        write_port <= '0;
        serve_port <= '0;
      end else begin
        write_port <= {write_port[0], write_start[e]};
        serve_port <= {serve_stage2[e] & serve_beat2, serve_stage2[e] & ~serve_beat2};
      end
    end

    assign write_part[e] = ({BEAT_WIDTH{write_port[0]}} & storage[0])
                           | ({BEAT_WIDTH{write_port[1]}} & storage[1]);
    assign serve_part[e] = ({BEAT_WIDTH{serve_port[0]}} & storage[0])
                           | ({BEAT_WIDTH{serve_port[1]}} & storage[1]);
  end

  assign retire_any = retire != '0;

  // free entries
  // The flags for one, two and three free entries are counted a cycle ahead from
  // the entries that do not retire and this cycle's allocation, so the
  // allocation decision and the reservation check read them from registers.
  // A retire at a line write waits on the command pick, and at most one comes
  // in a cycle, so it selects between two sets of flags counted without it.
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]     free_later;
  logic [COUNT_WIDTH-1:0] free_next;
  logic                   write_retire;
  logic [2:0]             flags_settled;
  logic [2:0]             flags_written;

  assign free_later = ~live | retire_settled;
  assign write_retire = |(write_start & retire_at_write);

  always_comb begin
    free_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_next = free_next + COUNT_WIDTH'(free_later[e]);
    end
  end

  always_comb begin
    if (alloc_valid) begin
      flags_settled = {free_next > COUNT_WIDTH'(3), free_next > COUNT_WIDTH'(2),
                       free_next > COUNT_WIDTH'(1)};
      flags_written = {free_next > COUNT_WIDTH'(2), free_next > COUNT_WIDTH'(1),
                       free_next > COUNT_WIDTH'(0)};
    end else begin
      flags_settled = {free_next > COUNT_WIDTH'(2), free_next > COUNT_WIDTH'(1),
                       free_next > COUNT_WIDTH'(0)};
      flags_written = {free_next > COUNT_WIDTH'(1), free_next > COUNT_WIDTH'(0), 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      {free_three, free_two, free_one} <= '1;
    end else begin
      {free_three, free_two, free_one} <= write_retire ? flags_written : flags_settled;
    end
  end

`ifndef SYNTHESIS
  // registered flags and requests against the entries, from the first reset on
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !reset) begin
      free_flags_match: assert (free_one == ($countones(~live) > 0)
                                && free_two == ($countones(~live) > 1)
                                && free_three == ($countones(~live) > 2))
        else $error("free-entry flags differ from the live entries");
      serve_offer_wanted: assert ((serve_offer & ~serve_want) == '0)
        else $error("serve request of an entry with no beat to serve");
    end
  end
`endif

  // victim beats of a zero-mask miss go straight to their writeback buffer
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

  // writeback buffer requests
  logic [TAG_WIDTH-1:0]  wb_victim_tag;
  address_t              wb_entry_address;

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
    wb_victim_tag = '0;
    wb_entry_address = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (wb_select[e]) begin
        wb_victim_tag = wb_victim_tag | victim_tag[e];
        wb_entry_address = wb_entry_address | entry_address[e];
      end
    end
  end

  // the displaced line shares the bank and set of the entry
  assign wb_request_address = wb_request_victim
                              ? wb_entry_address
                              : {wb_victim_tag, wb_entry_address.set, wb_entry_address.bank};

  // memory reads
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

  address_t read_entry_address;

  always_comb begin
    read_entry_address = '0;
    read_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_select[e]) begin
        read_entry_address = read_entry_address | entry_address[e];
        read_index = read_index | 4'(e);
      end
    end
  end

  assign read_address = |(read_select & fields) ? read_entry_address : load_address;

  // grants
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

  logic [RID_WIDTH-1:0] grant_entry_rid;

  always_comb begin
    grant_entry_rid = '0;
    grant_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (grant_select[e]) begin
        grant_entry_rid = grant_entry_rid | first_rid[e];
        grant_index = grant_index | 4'(e);
      end
    end
  end

  assign grant_rid = |(grant_select & fields) ? grant_entry_rid : load_rid;

  // bank commands
  address_t             command_address;
  logic [WAY_WIDTH-1:0] command_way;
  logic                 command_dirty;
  logic [1:0]           command_wb_index;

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
  assign command_take_bank = command_address.bank;
  assign command_evict = |(command_select & evict_want);
  assign command_take_write = command_take & ~command_evict;

  always_comb begin
    command_address = '0;
    command_way = '0;
    command_dirty = 1'b0;
    command_wb_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (command_select[e]) begin
        command_address = command_address | entry_address[e];
        command_way = command_way | way[e];
        command_dirty = command_dirty | line_dirty[e];
        command_wb_index = command_wb_index | wb_index[e];
      end
    end
  end

  // a command short of a bank credit or return slot holds its bank against lookups
  logic [BANKS-1:0] hold_next;

  always_comb begin
    hold_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (hold_want[e]) begin
        hold_next[entry_address[e].bank] = 1'b1;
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
      stage_set <= command_address.set;
      stage_tag <= command_address.tag;
      stage_way <= command_way;
      stage_dirty <= command_dirty & ~command_evict;
      stage_id <= command_evict ? {3'b100, command_wb_index} : '0;
    end
  end

  // write port, two beats from the line buffer after the line write is taken
  assign write_start = command_take_write ? command_select : '0;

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
    if (command_take_write) begin
      write_bank <= command_take_bank;
    end
  end

  always_comb begin
    write_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      write_data = write_data | write_part[e];
    end
  end

  // read data to requesters
  // The serve requests come from registers, so the txdat arbiter sees them
  // early. Each is counted a cycle ahead: an entry whose beat is taken offers
  // its next beat, and a beat that arrives or a read that merges raises the
  // request a cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      serve_offer <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        serve_offer[e] <= (entry_ack && serve_select[e]) ? serve_next[e] : serve_want[e];
      end
    end
  end

  logic [RID_WIDTH-1:0] entry_rid;
  logic                 entry_beat;
  logic                 fail_stage1;
  logic                 fail_stage2;

  llc_rr_arbiter #(
    .WIDTH(ENTRIES)
  ) u_serve_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(serve_offer),
    .advance(entry_ack),
    .grant  (serve_select)
  );

  assign serve_request = serve_offer != '0 || fail_request;
  assign fail_ack = serve_ack & fail_request;
  assign entry_ack = serve_ack & ~fail_request;

  always_comb begin
    entry_rid = '0;
    entry_beat = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (serve_select[e]) begin
        entry_rid = entry_rid | next_rid[e];
        entry_beat = entry_beat | next_beat[e];
      end
    end
  end

  assign serve_rid = fail_request ? fail_rid : entry_rid;
  assign serve_beat = fail_request ? fail_beat : entry_beat;

  // the beat reaches txdat three cycles after its acknowledge, like a bank return;
  // an error beat selects no line buffer, so its data is zero
  always_ff @(posedge clk) begin
    if (reset) begin
      serve_stage1 <= '0;
      serve_stage2 <= '0;
      fail_stage1 <= 1'b0;
      fail_stage2 <= 1'b0;
      serve_err <= 1'b0;
    end else begin
      serve_stage1 <= entry_ack ? serve_select : '0;
      serve_stage2 <= serve_stage1;
      fail_stage1 <= fail_ack;
      fail_stage2 <= fail_stage1;
      serve_err <= fail_stage2;
    end
  end

  always_ff @(posedge clk) begin
    serve_beat1 <= serve_beat;
    serve_beat2 <= serve_beat1;
  end

  always_comb begin
    serve_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      serve_data = serve_data | serve_part[e];
    end
  end

endmodule
