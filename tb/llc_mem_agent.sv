package llc_mem_agent_pkg;

  import llc_pkg::*;
  import llc_tb_pkg::*;
  import llc_ref_model_pkg::*;

  typedef struct {
    stxn_t stxn;
    la_t la;
    line_t data;
    longint unsigned ready;
    bit stale;
  } mem_read_t;

  typedef struct {
    stxn_t stxn;
    logic beat;
    beat_t data;
    bit stale;
    bit final_beat;
  } mem_beat_t;

  // rxrsp toward the slice: a buffer grant or a write completion
  typedef struct {
    stxn_t stxn;
    bit grant;
    la_t la;
    longint unsigned ready;
    bit stale;
  } mem_response_t;

  typedef struct {
    bit have_request;
    bit pooled;
    bit grant_sent;
    longint unsigned grant_cycle;
    bit have_beat [2];
    bit complete;
    stxn_t stxn;
    la_t la;
    beat_t beat_data [2];
    bit beat_err [2];
    int version;
    bit poisoned;
    line_t line;
  } mem_write_t;

  class llc_mem_agent;

    llc_ref_model model;
    logic [GEN_WIDTH-1:0] gen;

    int delay;
    int write_delay;
    int grant_delay;
    int pool_size;
    int grant_order;
    bit hold_read;
    bit hold_write;
    bit hold_grant;
    bit hold_stale;
    int order;

    bit entry_busy [16];
    mem_read_t reads [$];
    mem_beat_t beats [$];
    mem_response_t responses [$];
    mem_write_t writes [WB_BUFFERS];
    int grant_waiting [$];
    la_t write_log [$];
    la_t read_log [$];
    int pool_used;

    int read_count;
    int write_count;
    int grant_count;
    int poison_count;
    int stale_sent;
    bit err_possible;
    bit [1:0] poison_expect [la_t];

    function new(llc_ref_model model);
      this.model = model;
      gen = '0;
      delay = 4;
      write_delay = 4;
      grant_delay = 2;
      pool_size = 2;
      grant_order = 2;
      hold_read = 1'b0;
      hold_write = 1'b0;
      hold_grant = 1'b0;
      hold_stale = 1'b0;
      order = 0;
      read_count = 0;
      write_count = 0;
      grant_count = 0;
      poison_count = 0;
      stale_sent = 0;
      err_possible = 1'b0;
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < 16; i++) begin
        entry_busy[i] = 1'b0;
      end
      for (int i = 0; i < WB_BUFFERS; i++) begin
        clear_write(i);
      end
      reads.delete();
      beats.delete();
      responses.delete();
      grant_waiting.delete();
      pool_used = 0;
    endfunction

    function void clear_write(int index);
      writes[index].have_request = 1'b0;
      writes[index].pooled = 1'b0;
      writes[index].grant_sent = 1'b0;
      writes[index].grant_cycle = 0;
      writes[index].have_beat[0] = 1'b0;
      writes[index].have_beat[1] = 1'b0;
      writes[index].complete = 1'b0;
      writes[index].stxn = '0;
      writes[index].la = '0;
      writes[index].beat_data[0] = '0;
      writes[index].beat_data[1] = '0;
      writes[index].beat_err[0] = 1'b0;
      writes[index].beat_err[1] = 1'b0;
      writes[index].version = -1;
      writes[index].poisoned = 1'b0;
      writes[index].line = '0;
    endfunction

    function bit write_open(la_t la);
      for (int i = 0; i < WB_BUFFERS; i++) begin
        if (writes[i].have_request && writes[i].la == la) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit check_stxn(stxn_t stxn, stxn_kind_e kind, int limit, string what);
      if (stxn.gen != gen) begin
        fail($sformatf("%s with stxn %s of generation %0d, current generation is %0d", what, stxn_text(stxn), stxn.gen, gen));
        return 1'b0;
      end
      if (stxn.kind != kind) begin
        fail($sformatf("%s with stxn %s of kind %0d, expected kind %0d", what, stxn_text(stxn), stxn.kind, kind));
        return 1'b0;
      end
      if (stxn.index >= limit) begin
        fail($sformatf("%s with stxn %s, index out of range", what, stxn_text(stxn)));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // txreq from the slice
    function void request(txreq_flit_t flit);
      if (!flit.write) begin
        read_request(flit);
      end else begin
        write_request(flit);
      end
    endfunction

    function void read_request(txreq_flit_t flit);
      mem_read_t read;
      llc_request matched;
      read_count++;
      note($sformatf("memory read %h stxn %s", flit.la, stxn_text(flit.stxn)));
      if (!check_stxn(flit.stxn, STXN_FILL, 16, $sformatf("memory read of %h", flit.la))) begin
        return;
      end
      if (is_config(flit.la)) begin
        fail($sformatf("memory read of configuration line %h", flit.la));
      end
      if (entry_busy[flit.stxn.index]) begin
        fail($sformatf("memory read of %h uses miss-status entry %0d, which is still busy", flit.la, flit.stxn.index));
      end
      if (write_open(flit.la)) begin
        fail($sformatf("memory read of %h while a memory write of the line is not complete", flit.la));
      end
      matched = model.match_memory_read(flit.la);
      if (matched == null) begin
        if (model.read_open(flit.la)) begin
          fail($sformatf("memory read of %h, which the cache holds for every open read", flit.la));
        end else begin
          fail($sformatf("memory read of %h with no read of the line open", flit.la));
        end
      end else begin
        matched.memrd_cycle = cycle;
        if (matched.expect_fail) begin
          fail($sformatf("memory read of %h for a read whose tag row fails", flit.la));
        end
      end
      entry_busy[flit.stxn.index] = 1'b1;
      read_log.push_back(flit.la);
      read.stxn = flit.stxn;
      read.la = flit.la;
      read.data = model.memory(flit.la);
      read.ready = cycle + 1 + delay;
      read.stale = 1'b0;
      reads.push_back(read);
    endfunction

    // a memory write waits for a buffer of the pool, then for its grant
    function void write_request(txreq_flit_t flit);
      int index;
      if (!check_stxn(flit.stxn, STXN_WBACK, WB_BUFFERS, $sformatf("memory write of %h", flit.la))) begin
        return;
      end
      index = flit.stxn.index;
      note($sformatf("memory write %h stxn %s", flit.la, stxn_text(flit.stxn)));
      if (is_config(flit.la)) begin
        fail($sformatf("memory write of configuration line %h", flit.la));
      end
      if (writes[index].have_request) begin
        fail($sformatf("memory write of %h uses writeback buffer %0d before its write of %h completed", flit.la, index, writes[index].la));
        return;
      end
      if (write_open(flit.la)) begin
        fail($sformatf("second memory write of %h before the first completed", flit.la));
      end
      writes[index].have_request = 1'b1;
      writes[index].stxn = flit.stxn;
      writes[index].la = flit.la;
      grant_waiting.push_back(index);
      write_log.push_back(flit.la);
      try_complete(index);
    endfunction

    // txdat beat with to_mem set
    function void write_beat(txdat_flit_t flit);
      stxn_t stxn;
      int index;
      if (flit.id[RID_WIDTH-1:STXN_WIDTH] != 0) begin
        fail($sformatf("memory data beat with id %h, not a zero-extended stxn", flit.id));
        return;
      end
      stxn = stxn_t'(flit.id[STXN_WIDTH-1:0]);
      if (!check_stxn(stxn, STXN_WBACK, WB_BUFFERS, "memory data beat")) begin
        return;
      end
      index = stxn.index;
      note($sformatf("memory data beat %0d stxn %s", flit.beat, stxn_text(stxn)));
      if (!writes[index].have_request) begin
        fail($sformatf("memory data beat %0d of stxn %s before its request and its grant", flit.beat, stxn_text(stxn)));
      end else if (!writes[index].grant_sent || cycle <= writes[index].grant_cycle) begin
        fail($sformatf("memory data beat %0d of stxn %s before its grant", flit.beat, stxn_text(stxn)));
      end
      if (flit.last != flit.beat) begin
        fail($sformatf("memory data beat %0d of stxn %s with last %0d", flit.beat, stxn_text(stxn), flit.last));
      end
      if (flit.beat == 1'b1 && !writes[index].have_beat[0]) begin
        fail($sformatf("memory data beat 1 of stxn %s before beat 0", stxn_text(stxn)));
      end
      if (writes[index].have_beat[flit.beat]) begin
        fail($sformatf("memory data beat %0d of stxn %s sent twice", flit.beat, stxn_text(stxn)));
        return;
      end
      if (writes[index].complete) begin
        fail($sformatf("memory data beat of stxn %s for a writeback buffer whose write is complete", stxn_text(stxn)));
        return;
      end
      writes[index].have_beat[flit.beat] = 1'b1;
      writes[index].beat_data[flit.beat] = flit.data;
      writes[index].beat_err[flit.beat] = flit.err;
      writes[index].stxn = stxn;
      try_complete(index);
    endfunction

    function void try_complete(int index);
      mem_response_t completion;
      line_t line;
      int version;
      bit [1:0] err;
      if (!(writes[index].have_request && writes[index].have_beat[0] && writes[index].have_beat[1])) begin
        return;
      end
      line = {writes[index].beat_data[1], writes[index].beat_data[0]};
      err = {writes[index].beat_err[1], writes[index].beat_err[0]};
      version = model.write_version(writes[index].la, line);
      write_count++;
      if (poison_expect.exists(writes[index].la)) begin
        if (err != poison_expect[writes[index].la]) begin
          fail($sformatf("memory write of %h with err %b on beats 1 and 0, expected %b", writes[index].la, err, poison_expect[writes[index].la]));
        end
        poison_expect.delete(writes[index].la);
      end else if (err != 0 && !err_possible) begin
        fail($sformatf("memory write of %h carries an uncorrectable error with no fault armed", writes[index].la));
      end
      if (err != 0) begin
        poison_count++;
        writes[index].poisoned = 1'b1;
        writes[index].line = line;
      end else if (version < 0) begin
        if (model.history.exists(writes[index].la) && model.memory(writes[index].la) == line) begin
          fail($sformatf("memory write of %h carries the data that memory already holds (a clean line written back)", writes[index].la));
        end else begin
          fail($sformatf("memory write of %h carries data that the line never held since memory was written (%h...)", writes[index].la, line[63:0]));
        end
      end
      writes[index].complete = 1'b1;
      writes[index].version = version;
      completion.stxn = writes[index].stxn;
      completion.grant = 1'b0;
      completion.la = writes[index].la;
      completion.ready = cycle + 1 + write_delay;
      completion.stale = 1'b0;
      responses.push_back(completion);
    endfunction

    // memory holds what a complete write carried
    function void perform(int index);
      if (writes[index].poisoned) begin
        model.store(writes[index].la, writes[index].line);
      end else if (writes[index].version >= 0) begin
        model.commit(writes[index].la, writes[index].version);
      end
    endfunction

    // replies that are due, and grants for writes that find a free buffer
    function void tick();
      int i;
      int pick;
      int index;
      mem_response_t grant;
      i = 0;
      while (i < reads.size()) begin
        if (!hold_read && cycle >= reads[i].ready) begin
          answer(reads[i]);
          reads.delete(i);
        end else begin
          i++;
        end
      end
      while (!hold_grant && pool_used < pool_size && grant_waiting.size() > 0) begin
        case (grant_order)
          0: pick = 0;
          1: pick = grant_waiting.size() - 1;
          default: pick = $urandom_range(grant_waiting.size() - 1, 0);
        endcase
        index = grant_waiting[pick];
        grant_waiting.delete(pick);
        pool_used++;
        writes[index].pooled = 1'b1;
        grant.stxn = writes[index].stxn;
        grant.grant = 1'b1;
        grant.la = writes[index].la;
        grant.ready = cycle + 1 + grant_delay;
        grant.stale = 1'b0;
        responses.push_back(grant);
      end
    endfunction

    function void answer(mem_read_t read);
      mem_beat_t first;
      mem_beat_t second;
      bit swap;
      swap = order == 1 || (order == 2 && $urandom_range(1, 0) == 1);
      first.stxn = read.stxn;
      first.stale = read.stale;
      first.beat = swap;
      first.data = read.data[swap*BEAT_WIDTH +: BEAT_WIDTH];
      first.final_beat = 1'b0;
      second.stxn = read.stxn;
      second.stale = read.stale;
      second.beat = !swap;
      second.data = read.data[(!swap)*BEAT_WIDTH +: BEAT_WIDTH];
      second.final_beat = 1'b1;
      beats.push_back(first);
      beats.push_back(second);
    endfunction

    function bit beat_ready();
      return beats.size() > 0;
    endfunction

    function mem_beat_t take_beat();
      mem_beat_t beat;
      beat = beats.pop_front();
      if (beat.stale) begin
        stale_sent++;
      end else if (beat.final_beat) begin
        entry_busy[beat.stxn.index] = 1'b0;
      end
      return beat;
    endfunction

    // the first response that is due and not held, in queue order
    function int next_response();
      foreach (responses[i]) begin
        if (cycle >= responses[i].ready) begin
          if (responses[i].stale ? !hold_stale : (responses[i].grant ? !hold_grant : !hold_write)) begin
            return i;
          end
        end
      end
      return -1;
    endfunction

    function bit response_ready();
      return next_response() >= 0;
    endfunction

    function mem_response_t take_response();
      mem_response_t response;
      int i;
      int index;
      i = next_response();
      response = responses[i];
      responses.delete(i);
      index = response.stxn.index;
      if (response.stale) begin
        stale_sent++;
      end else if (response.grant) begin
        grant_count++;
        writes[index].grant_sent = 1'b1;
        writes[index].grant_cycle = cycle;
      end else begin
        perform(index);
        if (writes[index].pooled) begin
          pool_used--;
        end
        clear_write(index);
      end
      return response;
    endfunction

    // the crosspoint port enters reset: complete writes reach memory at once, partial
    // writes are dropped, and after a warm reset the replies still come, with the old generation
    function void port_reset();
      for (int i = 0; i < WB_BUFFERS; i++) begin
        if (writes[i].complete) begin
          perform(i);
        end
        clear_write(i);
      end
      grant_waiting.delete();
      pool_used = 0;
      foreach (responses[i]) begin
        responses[i].stale = 1'b1;
      end
      foreach (reads[i]) begin
        reads[i].stale = 1'b1;
      end
      foreach (beats[i]) begin
        beats[i].stale = 1'b1;
      end
      for (int i = 0; i < 16; i++) begin
        entry_busy[i] = 1'b0;
      end
    endfunction

    // held replies from before a reset that a new generation would take for its own
    function int aliasing(logic [GEN_WIDTH-1:0] new_gen);
      int count;
      count = 0;
      foreach (reads[i]) begin
        count += int'(reads[i].stale && reads[i].stxn.gen == new_gen);
      end
      foreach (beats[i]) begin
        count += int'(beats[i].stale && beats[i].stxn.gen == new_gen);
      end
      foreach (responses[i]) begin
        count += int'(responses[i].stale && responses[i].stxn.gen == new_gen);
      end
      return count;
    endfunction

    function bit idle();
      if (reads.size() > 0 || beats.size() > 0 || responses.size() > 0 || grant_waiting.size() > 0) begin
        return 1'b0;
      end
      for (int i = 0; i < WB_BUFFERS; i++) begin
        if (writes[i].have_request || writes[i].have_beat[0] || writes[i].have_beat[1]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function string state_text();
      string text;
      text = $sformatf("memory: %0d reads, %0d beats, %0d responses queued, %0d writes wait for a buffer, %0d of %0d buffers used",
                       reads.size(), beats.size(), responses.size(), grant_waiting.size(), pool_used, pool_size);
      for (int i = 0; i < WB_BUFFERS; i++) begin
        if (writes[i].have_request || writes[i].have_beat[0] || writes[i].have_beat[1]) begin
          text = {text, $sformatf("; buffer %0d request %0d grant %0d beats %0d%0d la %h", i, writes[i].have_request, writes[i].grant_sent,
                                  writes[i].have_beat[0], writes[i].have_beat[1], writes[i].la)};
        end
      end
      return text;
    endfunction

  endclass

endpackage
