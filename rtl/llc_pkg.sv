package llc_pkg;

  // address
  localparam int LA_WIDTH = 38;
  localparam int TAG_WIDTH = 29;
  localparam int SET_WIDTH = 6;
  localparam int BANK_WIDTH = 3;
  localparam int BANKS = 8;
  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int WAY_WIDTH = 3;

  // partitions and configuration window
  localparam int PART_WIDTH = 4;
  localparam int PARTITIONS = 16;
  localparam logic [LA_WIDTH-7:0] CFG_PAGE = '1;

  // data
  localparam int BEAT_WIDTH = 256;
  localparam int LINE_WIDTH = 512;

  // requesters and slice transaction numbers
  localparam int SRC_WIDTH = 7;
  localparam int TXN_WIDTH = 8;
  localparam int RID_WIDTH = SRC_WIDTH + TXN_WIDTH;
  localparam int GEN_WIDTH = 2;
  localparam int STXN_WIDTH = 8;

  // top-level sizes
  localparam int QUEUE_DEPTH = 16;
  localparam int WB_BUFFERS = 3;
  localparam int MERGE_SLOTS = 4;

  // credits the slice returns after reset
  localparam int RXREQ_CREDITS = QUEUE_DEPTH;
  localparam int RXDAT_CREDITS = 4;
  localparam int RXRSP_CREDITS = 4;

  // bank sizes
  localparam int BANK_CMD_DEPTH = 4;
  localparam int BANK_WR_DEPTH = 2;
  localparam int BANK_RET_DEPTH = 2;
  localparam int BANK_ID_WIDTH = 5;

  typedef enum logic [1:0] {
    REQ_READ        = 2'd0,
    REQ_WRITE_DIRTY = 2'd1,
    REQ_WRITE_CLEAN = 2'd2
  } req_op_e;

  typedef enum logic [1:0] {
    STXN_FILL   = 2'd0,
    STXN_WBACK  = 2'd1,
    STXN_VICTIM = 2'd2,
    STXN_CONFIG = 2'd3
  } stxn_kind_e;

  typedef enum logic [1:0] {
    BANK_LOOKUP_READ   = 2'd0,
    BANK_LOOKUP_VICTIM = 2'd1,
    BANK_EVICT_READ    = 2'd2,
    BANK_LINE_WRITE    = 2'd3
  } bank_op_e;

  typedef struct packed {
    logic [GEN_WIDTH-1:0] gen;
    stxn_kind_e           kind;
    logic [3:0]           index;
  } stxn_t;

  typedef struct packed {
    req_op_e               op;
    logic [PART_WIDTH-1:0] part;
    logic [SRC_WIDTH-1:0]  src;
    logic [TXN_WIDTH-1:0]  txn;
    logic [LA_WIDTH-1:0]   la;
  } rxreq_flit_t;

  typedef struct packed {
    stxn_t                 stxn;
    logic                  beat;
    logic [BEAT_WIDTH-1:0] data;
  } rxdat_flit_t;

  typedef struct packed {
    logic  grant;
    stxn_t stxn;
  } rxrsp_flit_t;

  typedef struct packed {
    logic                write;
    stxn_t               stxn;
    logic [LA_WIDTH-1:0] la;
  } txreq_flit_t;

  typedef struct packed {
    logic                  to_mem;
    logic [RID_WIDTH-1:0]  id;
    logic                  beat;
    logic                  last;
    logic                  err;
    logic [BEAT_WIDTH-1:0] data;
  } txdat_flit_t;

  typedef struct packed {
    logic                 comp;
    logic [SRC_WIDTH-1:0] src;
    logic [TXN_WIDTH-1:0] txn;
    stxn_t                stxn;
  } txrsp_flit_t;

  localparam int RXREQ_WIDTH = $bits(rxreq_flit_t);
  localparam int RXDAT_WIDTH = $bits(rxdat_flit_t);
  localparam int RXRSP_WIDTH = $bits(rxrsp_flit_t);
  localparam int TXREQ_WIDTH = $bits(txreq_flit_t);
  localparam int TXDAT_WIDTH = $bits(txdat_flit_t);
  localparam int TXRSP_WIDTH = $bits(txrsp_flit_t);

  localparam int FT_WIDTH = 300;

  // a line inside the top, its tag beside the hashed set and bank
  typedef struct packed {
    logic [TAG_WIDTH-1:0]  tag;
    logic [SET_WIDTH-1:0]  set;
    logic [BANK_WIDTH-1:0] bank;
  } address_t;

  // the tag bits la[37:9] folded onto the bank and set fields
  function automatic logic [BANK_WIDTH-1:0] bank_fold(input logic [TAG_WIDTH-1:0] tag);
    logic [BANK_WIDTH-1:0] fold;
    fold = '0;
    for (int i = 0; i < TAG_WIDTH; i++) begin
      fold[i % BANK_WIDTH] = fold[i % BANK_WIDTH] ^ tag[i];
    end
    return fold;
  endfunction

  function automatic logic [SET_WIDTH-1:0] set_fold(input logic [TAG_WIDTH-1:0] tag);
    logic [SET_WIDTH-1:0] fold;
    fold = '0;
    for (int i = 0; i < TAG_WIDTH; i++) begin
      fold[i % SET_WIDTH] = fold[i % SET_WIDTH] ^ tag[i];
    end
    return fold;
  endfunction

  // address hash; la[5:0] selects the slice, so the set folds in la[8:6] and the
  // tag to reach every set of every bank
  function automatic logic [BANK_WIDTH-1:0] bank_of(input logic [LA_WIDTH-1:0] la);
    logic [BANK_WIDTH-1:0] fold;
    fold = la[2:0];
    for (int i = 9; i < LA_WIDTH; i += BANK_WIDTH) begin
      for (int b = 0; b < BANK_WIDTH; b++) begin
        if (i + b < LA_WIDTH) begin
          fold[b] = fold[b] ^ la[i+b];
        end
      end
    end
    return fold;
  endfunction

  function automatic logic [SET_WIDTH-1:0] set_of(input logic [LA_WIDTH-1:0] la);
    logic [SET_WIDTH-1:0] fold;
    fold = la[8:3];
    for (int i = 9; i < LA_WIDTH; i += SET_WIDTH) begin
      for (int b = 0; b < SET_WIDTH; b++) begin
        if (i + b < LA_WIDTH) begin
          fold[b] = fold[b] ^ la[i+b];
        end
      end
    end
    return fold;
  endfunction

  function automatic address_t address_of(input logic [LA_WIDTH-1:0] la);
    return {la[LA_WIDTH-1:9], set_of(la), bank_of(la)};
  endfunction

  // line address of a stored line
  function automatic logic [LA_WIDTH-1:0] la_of(input address_t address);
    return {address.tag, address.set ^ set_fold(address.tag),
            address.bank ^ bank_fold(address.tag)};
  endfunction

  function automatic logic is_config(input logic [LA_WIDTH-1:0] la);
    return la[LA_WIDTH-1:6] == CFG_PAGE;
  endfunction

endpackage
