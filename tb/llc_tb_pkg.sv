package llc_tb_pkg;

  import llc_pkg::*;

  typedef logic [LA_WIDTH-1:0] la_t;
  typedef logic [LINE_WIDTH-1:0] line_t;
  typedef logic [BEAT_WIDTH-1:0] beat_t;

  typedef enum int {
    PRED_ABSENT,
    PRED_PRESENT,
    PRED_UNKNOWN
  } pred_e;

  typedef enum int {
    RSP_NONE,
    RSP_GRANT,
    RSP_COMP,
    RSP_EITHER
  } rsp_e;

  // run state shared by the bench classes
  longint unsigned cycle = 0;
  int errors = 0;
  int max_errors = 12;
  bit trace = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    if (trace) begin
      $display("[%0d] %s", cycle, message);
    end
  endfunction

  // address hash: the bank folds the tag to three bits, the set to six
  function automatic logic [2:0] fold3(logic [TAG_WIDTH-1:0] tag);
    logic [2:0] fold;
    fold = '0;
    for (int i = 0; i < TAG_WIDTH; i += 3) begin
      for (int b = 0; b < 3; b++) begin
        if (i + b < TAG_WIDTH) begin
          fold[b] = fold[b] ^ tag[i+b];
        end
      end
    end
    return fold;
  endfunction

  function automatic logic [5:0] fold6(logic [TAG_WIDTH-1:0] tag);
    logic [5:0] fold;
    fold = '0;
    for (int i = 0; i < TAG_WIDTH; i += 6) begin
      for (int b = 0; b < 6; b++) begin
        if (i + b < TAG_WIDTH) begin
          fold[b] = fold[b] ^ tag[i+b];
        end
      end
    end
    return fold;
  endfunction

  function automatic int bank_of_la(la_t la);
    return int'(la[2:0] ^ fold3(la[LA_WIDTH-1:9]));
  endfunction

  function automatic int set_of_la(la_t la);
    return int'(la[8:3] ^ fold6(la[LA_WIDTH-1:9]));
  endfunction

  // line addresses
  function automatic la_t make_la(int bank, int set, longint unsigned tag);
    la_t la;
    la = '0;
    la[LA_WIDTH-1:9] = tag[TAG_WIDTH-1:0];
    la[8:3] = set[5:0] ^ fold6(la[LA_WIDTH-1:9]);
    la[2:0] = bank[2:0] ^ fold3(la[LA_WIDTH-1:9]);
    return la;
  endfunction

  function automatic int set_key(la_t la);
    return bank_of_la(la) * SETS + set_of_la(la);
  endfunction

  function automatic la_t config_la(int line);
    la_t la;
    la = '1;
    la[5:0] = line[5:0];
    return la;
  endfunction

  // data patterns
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic line_t initial_line(la_t la);
    line_t line;
    for (int word = 0; word < 16; word++) begin
      line[word*32 +: 32] = mix32(la[31:0] ^ {la[37:32], 26'h0} ^ (word * 32'h9e3779b9) ^ 32'h5bd1e995);
    end
    return line;
  endfunction

  function automatic line_t random_line(la_t la, int version);
    line_t line;
    for (int word = 0; word < 16; word++) begin
      line[word*32 +: 32] = $urandom();
    end
    line[63:0] = {la, version[15:0], 10'h2a5};
    return line;
  endfunction

  function automatic string stxn_text(stxn_t stxn);
    return $sformatf("g%0d/k%0d/i%0d", stxn.gen, stxn.kind, stxn.index);
  endfunction

  // queues kept in arrays are wrapped in classes, because Verilator 5.046 empties a
  // queue element of an array when it is popped or deleted through a loop index
  class cycle_fifo;
    longint unsigned items [$];

    function void push(longint unsigned value);
      items.push_back(value);
    endfunction

    function longint unsigned pop();
      return items.pop_front();
    endfunction

    function longint unsigned head();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class line_list;
    la_t items [$];

    function void add(la_t la);
      foreach (items[i]) begin
        if (items[i] == la) begin
          return;
        end
      end
      items.push_back(la);
    endfunction

    function void remove(la_t la);
      foreach (items[i]) begin
        if (items[i] == la) begin
          items.delete(i);
          return;
        end
      end
    endfunction

    function int size();
      return items.size();
    endfunction

    function la_t get(int index);
      return items[index];
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class line_history;
    line_t versions [$];

    function void add(line_t line);
      versions.push_back(line);
    endfunction

    function int size();
      return versions.size();
    endfunction

    function line_t get(int version);
      return versions[version];
    endfunction

    function void truncate(int count);
      while (versions.size() > count) begin
        void'(versions.pop_back());
      end
    endfunction
  endclass

  // one request from a core or a configuration agent
  class llc_request;
    req_op_e op;
    bit config_space;
    la_t la;
    int part;
    int src;
    int txn;
    int id;
    longint unsigned queued_cycle;
    longint unsigned port_cycle;

    // expected read data, or the data a writer sends
    line_t data;
    logic [BEAT_WIDTH-1:0] config_data;
    logic [BEAT_WIDTH-1:0] config_alt;
    bit config_either;

    pred_e pred;
    rsp_e expect_rsp;
    bit may_alloc;
    bit merge_possible;
    bit memrd_matched;
    longint unsigned memrd_cycle;
    bit resolved;
    bit err_possible;
    bit expect_err;
    bit err_seen;
    bit err_exact;
    bit [1:0] err_beats;
    bit fail_possible;
    bit expect_fail;
    bit failed;
    bit behind_victim;
    longint unsigned victim_cycle;
    bit check_latency;

    bit got_beat [2];
    bit got_grant;
    stxn_t grant_stxn;
    int beats_queued;
    int beats_sent;
    longint unsigned first_beat_cycle;
    longint unsigned last_beat_cycle;

    function new(req_op_e op, la_t la, int part, int src);
      this.op = op;
      this.la = la;
      this.part = part;
      this.src = src;
      this.config_space = is_config(la);
      this.txn = 0;
      this.id = 0;
      this.queued_cycle = cycle;
      this.port_cycle = 0;
      this.data = '0;
      this.config_data = '0;
      this.config_alt = '0;
      this.config_either = 1'b0;
      this.pred = PRED_UNKNOWN;
      this.expect_rsp = RSP_NONE;
      this.may_alloc = 1'b0;
      this.merge_possible = 1'b0;
      this.memrd_matched = 1'b0;
      this.memrd_cycle = 0;
      this.resolved = 1'b0;
      this.err_possible = 1'b0;
      this.expect_err = 1'b0;
      this.err_seen = 1'b0;
      this.err_exact = 1'b0;
      this.err_beats = 2'b00;
      this.fail_possible = 1'b0;
      this.expect_fail = 1'b0;
      this.failed = 1'b0;
      this.behind_victim = 1'b0;
      this.victim_cycle = 0;
      this.check_latency = 1'b0;
      this.got_beat[0] = 1'b0;
      this.got_beat[1] = 1'b0;
      this.got_grant = 1'b0;
      this.grant_stxn = '0;
      this.beats_queued = 0;
      this.beats_sent = 0;
      this.first_beat_cycle = 0;
      this.last_beat_cycle = 0;
    endfunction

    function string text();
      string name;
      case (op)
        REQ_READ: name = config_space ? "cfgrd" : "read";
        REQ_WRITE_DIRTY: name = config_space ? "cfgwr" : "dirty";
        REQ_WRITE_CLEAN: name = config_space ? "cfgclean" : "clean";
        default: name = "reserved";
      endcase
      return $sformatf("%s src %0d txn %0d la %h part %0d (port cycle %0d)", name, src, txn, la, part, port_cycle);
    endfunction
  endclass

endpackage
