package llc_ref_model_pkg;

  import llc_pkg::*;
  import llc_tb_pkg::*;

  typedef enum int {
    LINE_SURE = 1,
    LINE_MAYBE = 2
  } line_state_e;

  class llc_ref_model;

    // every version that a line has held since the last reset, oldest first
    line_history history [la_t];
    int mem_version [la_t];
    int gold_version [la_t];

    // way masks
    logic [7:0] mask [PARTITIONS];
    logic [7:0] mask_old [PARTITIONS];
    logic [7:0] mask_new [PARTITIONS];
    bit config_pending;

    // cache contents where they are known
    bit fuzzy [BANKS*SETS];
    bit way_valid [BANKS*SETS][WAYS];
    la_t way_la [BANKS*SETS][WAYS];
    line_list set_lines [BANKS*SETS];
    line_state_e line_state [la_t];
    int line_way [la_t];

    // requests that have reached the port and are not finished
    llc_request open [$];

    function new();
      for (int key = 0; key < BANKS*SETS; key++) begin
        set_lines[key] = new();
      end
      clear_cache();
      for (int p = 0; p < PARTITIONS; p++) begin
        mask[p] = 8'hff;
        mask_old[p] = 8'hff;
        mask_new[p] = 8'hff;
      end
      config_pending = 1'b0;
    endfunction

    // memory image and golden values
    function void touch(la_t la);
      if (!history.exists(la)) begin
        history[la] = new();
        history[la].add(initial_line(la));
        mem_version[la] = 0;
        gold_version[la] = 0;
      end
    endfunction

    function line_t gold(la_t la);
      touch(la);
      return history[la].get(gold_version[la]);
    endfunction

    function line_t memory(la_t la);
      touch(la);
      return history[la].get(mem_version[la]);
    endfunction

    function line_t new_version(la_t la);
      line_t line;
      touch(la);
      line = random_line(la, history[la].size());
      history[la].add(line);
      gold_version[la] = history[la].size() - 1;
      return line;
    endfunction

    // version of a memory write: newer than memory, no newer than the golden value
    function int write_version(la_t la, line_t data);
      if (!history.exists(la)) begin
        return -1;
      end
      for (int v = gold_version[la]; v > mem_version[la]; v--) begin
        if (history[la].get(v) == data) begin
          return v;
        end
      end
      return -1;
    endfunction

    function void commit(la_t la, int version);
      touch(la);
      if (version > mem_version[la]) begin
        mem_version[la] = version;
      end
    endfunction

    // memory takes a poisoned write as it came
    function void store(la_t la, line_t line);
      touch(la);
      history[la].truncate(gold_version[la] + 1);
      history[la].add(line);
      mem_version[la] = history[la].size() - 1;
      gold_version[la] = mem_version[la];
    endfunction

    // a dirty line dropped by the cache: the newest copy is memory's again
    function void lose(la_t la);
      touch(la);
      history[la].truncate(mem_version[la] + 1);
      gold_version[la] = mem_version[la];
    endfunction

    function bit modified(la_t la);
      return history.exists(la) && gold_version[la] != mem_version[la];
    endfunction

    // presence
    function void clear_cache();
      line_state.delete();
      line_way.delete();
      for (int key = 0; key < BANKS*SETS; key++) begin
        fuzzy[key] = 1'b0;
        set_lines[key].clear();
        for (int w = 0; w < WAYS; w++) begin
          way_valid[key][w] = 1'b0;
          way_la[key][w] = '0;
        end
      end
    endfunction

    function pred_e predict(la_t la);
      if (!line_state.exists(la)) begin
        return PRED_ABSENT;
      end
      return line_state[la] == LINE_SURE ? PRED_PRESENT : PRED_UNKNOWN;
    endfunction

    function bit possibly_present(la_t la);
      return line_state.exists(la);
    endfunction

    function int known_way(la_t la);
      if (line_state.exists(la) && line_state[la] == LINE_SURE && !fuzzy[set_key(la)] && line_way.exists(la)) begin
        return line_way[la];
      end
      return -1;
    endfunction

    function void add_line(int key, la_t la);
      set_lines[key].add(la);
    endfunction

    function void drop_line(int key, la_t la);
      set_lines[key].remove(la);
      line_state.delete(la);
      line_way.delete(la);
    endfunction

    // the set's ways are no longer known: its lines may be gone, and so may the lines
    // that open requests expect to hit
    function void make_fuzzy(int key);
      fuzzy[key] = 1'b1;
      for (int i = 0; i < set_lines[key].size(); i++) begin
        line_state[set_lines[key].get(i)] = LINE_MAYBE;
      end
      foreach (open[i]) begin
        if (!open[i].config_space && set_key(open[i].la) == key && !open[i].resolved) begin
          downgrade(open[i]);
        end
      end
    endfunction

    function void downgrade(llc_request r);
      if (r.pred == PRED_PRESENT) begin
        r.pred = PRED_UNKNOWN;
        if (r.op == REQ_WRITE_CLEAN && r.may_alloc && r.expect_rsp == RSP_COMP) begin
          r.expect_rsp = RSP_EITHER;
        end
      end
    endfunction

    function void allocate(llc_request r, int key, logic [7:0] mask_a, logic [7:0] mask_b, bit concurrent);
      bit may;
      bit must;
      int chosen;
      may = mask_a != 0 || mask_b != 0;
      must = mask_a != 0 && mask_b != 0;
      if (!may) begin
        return;
      end

      // placement known only for a serial access with one mask
      if (!fuzzy[key] && !concurrent && must && mask_a == mask_b && r.pred == PRED_ABSENT) begin
        chosen = -1;
        for (int w = 0; w < WAYS; w++) begin
          if (mask_a[w] && !way_valid[key][w]) begin
            chosen = w;
            break;
          end
        end
        if (chosen < 0 && $countones(mask_a) == 1) begin
          for (int w = 0; w < WAYS; w++) begin
            if (mask_a[w]) begin
              chosen = w;
            end
          end
          drop_line(key, way_la[key][chosen]);
        end
        if (chosen >= 0) begin
          way_valid[key][chosen] = 1'b1;
          way_la[key][chosen] = r.la;
          add_line(key, r.la);
          line_state[r.la] = LINE_SURE;
          line_way[r.la] = chosen;
          return;
        end
      end

      make_fuzzy(key);
      add_line(key, r.la);
      line_way.delete(r.la);
      line_state[r.la] = (must && !concurrent) ? LINE_SURE : LINE_MAYBE;
    endfunction

    // a request reaches the port
    function void accept(llc_request r);
      int key;
      bit concurrent;
      logic [7:0] mask_a;
      logic [7:0] mask_b;

      r.port_cycle = cycle;
      if (r.config_space) begin
        accept_config(r);
        open.push_back(r);
        return;
      end

      touch(r.la);
      key = set_key(r.la);
      mask_a = config_pending ? mask_old[r.part] : mask[r.part];
      mask_b = config_pending ? mask_new[r.part] : mask[r.part];

      concurrent = 1'b0;
      foreach (open[i]) begin
        if (!open[i].config_space && !open[i].resolved && set_key(open[i].la) == key && open[i].la != r.la) begin
          concurrent = 1'b1;
        end
      end
      if (concurrent) begin
        make_fuzzy(key);
      end

      r.pred = predict(r.la);
      r.may_alloc = mask_a != 0 || mask_b != 0;
      foreach (open[i]) begin
        if (open[i].op == REQ_READ && !open[i].config_space && open[i].la == r.la) begin
          r.merge_possible = 1'b1;
        end
      end

      case (r.op)
        REQ_READ: begin
          r.data = gold(r.la);
          if (r.pred != PRED_PRESENT) begin
            allocate(r, key, mask_a, mask_b, concurrent);
          end
        end
        REQ_WRITE_DIRTY: begin
          r.data = new_version(r.la);
          r.expect_rsp = RSP_GRANT;
          if (r.pred != PRED_PRESENT) begin
            allocate(r, key, mask_a, mask_b, concurrent);
          end
        end
        default: begin
          r.data = gold(r.la);
          if (r.pred == PRED_PRESENT || (mask_a == 0 && mask_b == 0)) begin
            r.expect_rsp = RSP_COMP;
          end else if (r.pred == PRED_ABSENT && mask_a != 0 && mask_b != 0) begin
            r.expect_rsp = RSP_GRANT;
          end else begin
            r.expect_rsp = RSP_EITHER;
          end
          if (r.pred != PRED_PRESENT) begin
            allocate(r, key, mask_a, mask_b, concurrent);
          end
        end
      endcase
      open.push_back(r);
    endfunction

    function logic [BEAT_WIDTH-1:0] mask_beat(bit use_new);
      logic [BEAT_WIDTH-1:0] beat;
      beat = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        beat[p*8 +: 8] = use_new ? mask_new[p] : mask[p];
      end
      return beat;
    endfunction

    function void accept_config(llc_request r);
      case (r.op)
        REQ_READ: begin
          r.config_data = mask_beat(1'b0);
          r.config_either = config_pending;
          r.config_alt = mask_beat(1'b1);
        end
        REQ_WRITE_DIRTY: begin
          r.expect_rsp = RSP_GRANT;
          for (int p = 0; p < PARTITIONS; p++) begin
            mask_old[p] = mask[p];
            mask_new[p] = r.config_data[p*8 +: 8];
          end
          config_pending = 1'b1;

          // waiting requests may take either mask
          foreach (open[i]) begin
            if (!open[i].config_space && !open[i].resolved) begin
              make_fuzzy(set_key(open[i].la));
              if (mask_new[open[i].part] != 0) begin
                open[i].may_alloc = 1'b1;
                add_line(set_key(open[i].la), open[i].la);
                line_state[open[i].la] = LINE_MAYBE;
              end
              if (open[i].op == REQ_WRITE_CLEAN && !open[i].got_grant && open[i].pred != PRED_PRESENT) begin
                open[i].expect_rsp = RSP_EITHER;
              end
            end
          end

          // an older waiting request may now allocate the line that a later one expects to miss
          foreach (open[i]) begin
            if (!open[i].config_space && !open[i].resolved && open[i].pred == PRED_ABSENT && line_state.exists(open[i].la)) begin
              open[i].pred = PRED_UNKNOWN;
            end
          end
        end
        default: begin
          r.expect_rsp = RSP_COMP;
        end
      endcase
    endfunction

    function void config_complete();
      for (int p = 0; p < PARTITIONS; p++) begin
        mask[p] = mask_new[p];
      end
      config_pending = 1'b0;
    endfunction

    // a memory read must answer a read that may miss
    function llc_request match_memory_read(la_t la);
      foreach (open[i]) begin
        if (open[i].op == REQ_READ && !open[i].config_space && open[i].la == la && !open[i].memrd_matched && open[i].pred != PRED_PRESENT) begin
          open[i].memrd_matched = 1'b1;
          open[i].resolved = 1'b1;
          return open[i];
        end
      end
      return null;
    endfunction

    function bit read_open(la_t la);
      foreach (open[i]) begin
        if (open[i].op == REQ_READ && !open[i].config_space && open[i].la == la) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void finish(llc_request r);
      foreach (open[i]) begin
        if (open[i] == r) begin
          open.delete(i);
          break;
        end
      end
    endfunction

    // every row of a tag fault: lines in it may read as invalid
    function void fuzz_row(int set);
      for (int bank = 0; bank < BANKS; bank++) begin
        make_fuzzy(bank * SETS + set);
      end
    endfunction

    function void fuzz_all();
      for (int key = 0; key < BANKS*SETS; key++) begin
        if (set_lines[key].size() > 0) begin
          make_fuzzy(key);
        end
      end
    endfunction

    // modified lines that the cache can no longer hold
    function void lost_lines(ref la_t lines [$]);
      lines.delete();
      foreach (history[la]) begin
        if (gold_version[la] != mem_version[la] && !line_state.exists(la)) begin
          lines.push_back(la);
        end
      end
    endfunction

    function void modified_lines(ref la_t lines [$]);
      lines.delete();
      foreach (history[la]) begin
        if (gold_version[la] != mem_version[la]) begin
          lines.push_back(la);
        end
      end
    endfunction

    // a reset loses every line of the cache and every version newer than memory
    function void reset();
      foreach (history[la]) begin
        history[la].truncate(mem_version[la] + 1);
        gold_version[la] = mem_version[la];
      end
      clear_cache();
      for (int p = 0; p < PARTITIONS; p++) begin
        mask[p] = 8'hff;
        mask_old[p] = 8'hff;
        mask_new[p] = 8'hff;
      end
      config_pending = 1'b0;
      open.delete();
    endfunction

  endclass

endpackage
