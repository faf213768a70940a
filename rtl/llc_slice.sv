module llc_slice
  import llc_pkg::*;
#(
  parameter int MSHR_ENTRIES = 8
) (
  input  logic                   clk,
  input  logic                   por_n,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic [39:0]            scan_in,
  output logic [39:0]            scan_out,
  output logic                   mesh_rst_n,

  input  logic                   mesh_rxreq_valid,
  input  logic [RXREQ_WIDTH-1:0] mesh_rxreq_flit,
  output logic                   mesh_rxreq_credit,
  input  logic                   mesh_rxdat_valid,
  input  logic [RXDAT_WIDTH-1:0] mesh_rxdat_flit,
  output logic                   mesh_rxdat_credit,
  input  logic                   mesh_rxrsp_valid,
  input  logic [RXRSP_WIDTH-1:0] mesh_rxrsp_flit,
  output logic                   mesh_rxrsp_credit,

  output logic                   mesh_txreq_valid,
  output logic [TXREQ_WIDTH-1:0] mesh_txreq_flit,
  input  logic                   mesh_txreq_credit,
  output logic                   mesh_txdat_valid,
  output logic [TXDAT_WIDTH-1:0] mesh_txdat_flit,
  input  logic                   mesh_txdat_credit,
  output logic                   mesh_txrsp_valid,
  output logic [TXRSP_WIDTH-1:0] mesh_txrsp_flit,
  input  logic                   mesh_txrsp_credit,

  input  logic [FT_WIDTH-1:0]    ft_we_in,
  output logic [FT_WIDTH-1:0]    ft_ew_out,
  input  logic [FT_WIDTH-1:0]    ft_ew_in,
  output logic [FT_WIDTH-1:0]    ft_we_out
);

  localparam int ME = MSHR_ENTRIES;

  // reset and feedthrough
  logic                 reset;
  logic [GEN_WIDTH-1:0] generation;
  logic                 bank_rst_n;

  llc_reset u_reset (
    .clk       (clk),
    .por_n     (por_n),
    .rst_n     (rst_n),
    .reset     (reset),
    .generation(generation),
    .mesh_rst_n(mesh_rst_n),
    .bank_rst_n(bank_rst_n)
  );

  llc_feedthrough u_feedthrough (
    .clk      (clk),
    .ft_we_in (ft_we_in),
    .ft_ew_in (ft_ew_in),
    .ft_we_out(ft_we_out),
    .ft_ew_out(ft_ew_out)
  );

  // receive ports
  logic        rxreq_valid;
  rxreq_flit_t rxreq_flit;
  logic [4:0]  queue_free_count;
  logic        rxdat_valid;
  rxdat_flit_t rxdat_flit;
  logic        rxrsp_valid;
  rxrsp_flit_t rxrsp_flit;

  llc_rx_port #(
    .WIDTH     (RXREQ_WIDTH),
    .CREDITS   (RXREQ_CREDITS),
    .FREE_WIDTH(5)
  ) u_rxreq_port (
    .clk        (clk),
    .reset      (reset),
    .port_valid (mesh_rxreq_valid),
    .port_flit  (mesh_rxreq_flit),
    .port_credit(mesh_rxreq_credit),
    .valid      (rxreq_valid),
    .flit       (rxreq_flit),
    .free_count (queue_free_count)
  );

  llc_rx_port #(
    .WIDTH     (RXDAT_WIDTH),
    .CREDITS   (RXDAT_CREDITS),
    .FREE_WIDTH(1),
    .DIRECT    (1'b1)
  ) u_rxdat_port (
    .clk        (clk),
    .reset      (reset),
    .port_valid (mesh_rxdat_valid),
    .port_flit  (mesh_rxdat_flit),
    .port_credit(mesh_rxdat_credit),
    .valid      (rxdat_valid),
    .flit       (rxdat_flit),
    .free_count (rxdat_valid)
  );

  llc_rx_port #(
    .WIDTH     (RXRSP_WIDTH),
    .CREDITS   (RXRSP_CREDITS),
    .FREE_WIDTH(1),
    .DIRECT    (1'b1)
  ) u_rxrsp_port (
    .clk        (clk),
    .reset      (reset),
    .port_valid (mesh_rxrsp_valid),
    .port_flit  (mesh_rxrsp_flit),
    .port_credit(mesh_rxrsp_credit),
    .valid      (rxrsp_valid),
    .flit       (rxrsp_flit),
    .free_count (rxrsp_valid)
  );

  // address hash
  address_t              request_address;
  logic                  request_config;

  llc_hash u_hash (
    .la        (rxreq_flit.la),
    .address   (request_address),
    .config_hit(request_config)
  );

  // bank ports
  logic [BANKS-1:0]                    cmd_valid;
  logic [BANKS-1:0][1:0]               cmd_op;
  logic [BANKS-1:0][SET_WIDTH-1:0]     cmd_set;
  logic [BANKS-1:0][TAG_WIDTH-1:0]     cmd_tag;
  logic [BANKS-1:0][WAYS-1:0]          cmd_mask;
  logic [BANKS-1:0][WAY_WIDTH-1:0]     cmd_way;
  logic [BANKS-1:0]                    cmd_dirty;
  logic [BANKS-1:0][BANK_ID_WIDTH-1:0] cmd_id;
  logic [BANKS-1:0]                    cmd_credit;
  logic [BANKS-1:0]                    wr_valid;
  logic [BEAT_WIDTH-1:0]               wr_data;
  logic [BANKS-1:0]                    wr_credit;
  logic [BANKS-1:0]                    sts_valid;
  logic [BANKS-1:0][BANK_ID_WIDTH-1:0] sts_id;
  logic [BANKS-1:0]                    sts_hit;
  logic [BANKS-1:0][WAY_WIDTH-1:0]     sts_way;
  logic [BANKS-1:0]                    sts_alloc;
  logic [BANKS-1:0][WAY_WIDTH-1:0]     sts_victim_way;
  logic [BANKS-1:0]                    sts_victim_valid;
  logic [BANKS-1:0]                    sts_victim_dirty;
  logic [BANKS-1:0][TAG_WIDTH-1:0]     sts_victim_tag;
  logic [BANKS-1:0]                    sts_data;
  logic [BANKS-1:0]                    sts_err;
  logic [BANKS-1:0]                    rd_pop;
  logic [BANKS-1:0]                    rd_valid;
  logic [BANKS-1:0][BANK_ID_WIDTH-1:0] rd_id;
  logic [BANKS-1:0]                    rd_beat;
  logic [BANKS-1:0]                    rd_err;
  logic [BANKS-1:0][BEAT_WIDTH-1:0]    rd_data;

  // request queue
  logic [QUEUE_DEPTH-1:0]                  queue_valid;
  logic [QUEUE_DEPTH-1:0]                  queue_issued;
  logic [QUEUE_DEPTH-1:0]                  queue_pending;
  logic [QUEUE_DEPTH-1:0]                  queue_waiting;
  logic [QUEUE_DEPTH-1:0]                  queue_config;
  logic [QUEUE_DEPTH-1:0][1:0]             queue_op;
  logic [QUEUE_DEPTH-1:0][PART_WIDTH-1:0]  queue_part;
  logic [QUEUE_DEPTH-1:0][RID_WIDTH-1:0]   queue_rid;
  address_t [QUEUE_DEPTH-1:0]              queue_address;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] same_set;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] same_line;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older;
  logic [QUEUE_DEPTH-1:0][ME-1:0]          same_set_mshr;
  logic [QUEUE_DEPTH-1:0][ME-1:0]          same_line_mshr;
  logic [QUEUE_DEPTH-1:0]                  wb_hit;
  logic [QUEUE_DEPTH-1:0]                  reserve;
  logic                                    reserved;
  logic                                    respond_valid;
  logic [RID_WIDTH-1:0]                    respond_rid;
  logic                                    respond_ack;
  logic                                    fail_request;
  logic [RID_WIDTH-1:0]                    fail_rid;
  logic                                    fail_beat;
  logic                                    fail_ack;

  // miss-status table
  logic [QUEUE_DEPTH-1:0]         resolve_free;
  logic [QUEUE_DEPTH-1:0]         resolve_wait;
  logic [QUEUE_DEPTH-1:0]         resolve_respond;
  logic [QUEUE_DEPTH-1:0]         resolve_fail;
  logic                           resolve_full;
  logic                           resolve_tight;
  logic                           retire_any;
  logic [QUEUE_DEPTH-1:0]         alloc_queue;
  logic [ME-1:0]                  mshr_live;
  logic [ME-1:0]                  mshr_merge_open;
  address_t [ME-1:0]              mshr_address;
  logic [ME-1:0]                  load_entry;
  logic [QUEUE_DEPTH-1:0]         load_queue;
  address_t                       load_address;
  logic                           victim_wb_valid;
  logic [1:0]                     victim_wb_index;
  logic                           victim_wb_beat;
  logic                           wb_alloc_request;
  address_t                       wb_alloc_address;
  logic                           wb_alloc_victim;
  logic                           wb_alloc_grant;
  logic [1:0]                     wb_alloc_index;
  logic                           read_request;
  address_t                       read_address;
  logic [3:0]                     read_index;
  logic                           read_ack;
  logic                           grant_request;
  logic [RID_WIDTH-1:0]           grant_rid;
  logic [3:0]                     grant_index;
  logic                           grant_ack;
  logic [BANKS-1:0]               command_ready;
  logic [BANKS-1:0]               command_spare;
  logic [BANKS-1:0]               write_ready;
  logic [BANKS-1:0]               return_ready;
  logic [BANKS-1:0]               return_empty;
  logic [BANKS-1:0]               bank_ready;
  logic [BANKS-1:0]               bank_read_ready;
  logic [BANKS-1:0]               bank_hold;
  logic [BANKS-1:0]               read_miss;
  logic                           command_take;
  logic [BANK_WIDTH-1:0]          command_take_bank;
  logic                           command_take_write;
  logic                           stage_valid;
  logic [BANK_WIDTH-1:0]          stage_bank;
  logic [1:0]                     stage_op;
  logic [SET_WIDTH-1:0]           stage_set;
  logic [TAG_WIDTH-1:0]           stage_tag;
  logic [WAY_WIDTH-1:0]           stage_way;
  logic                           stage_dirty;
  logic [BANK_ID_WIDTH-1:0]       stage_id;
  logic                           write_valid;
  logic [BANK_WIDTH-1:0]          write_bank;
  logic                           serve_request;
  logic [RID_WIDTH-1:0]           serve_rid;
  logic                           serve_beat;
  logic                           serve_ack;
  logic [BEAT_WIDTH-1:0]          write_data;
  logic [BEAT_WIDTH-1:0]          serve_data;
  logic                           serve_err;

  // issue decision
  logic [QUEUE_DEPTH-1:0] lookup_select;
  logic [QUEUE_DEPTH-1:0] leave_select;
  logic [BANKS-1:0]       lookup_bank;
  logic [BANKS-1:0]       lookup_bank_read;
  logic                   issue_merge;
  logic                   issue_config;
  logic [ME-1:0]          merge_entry;
  logic [3:0]             issue_index;
  logic [1:0]             issue_op;
  logic [PART_WIDTH-1:0]  issue_part;
  logic [RID_WIDTH-1:0]   issue_rid;
  logic [SET_WIDTH-1:0]   issue_set;
  logic [TAG_WIDTH-1:0]   issue_tag;

  // writeback buffers
  logic                               wb_return_valid;
  logic [1:0]                         wb_return_index;
  logic                               wb_return_beat;
  logic [BEAT_WIDTH-1:0]              wb_return_data;
  logic                               wb_txreq_request;
  address_t                           wb_txreq_address;
  logic [1:0]                         wb_txreq_index;
  logic                               wb_txreq_ack;
  logic                               wb_data_request;
  logic [1:0]                         wb_data_index;
  logic                               wb_data_beat;
  logic                               wb_data_ack;
  logic [BEAT_WIDTH-1:0]              wb_data;
  logic                               wb_data_err;
  logic [WB_BUFFERS-1:0]              wb_live;
  address_t [WB_BUFFERS-1:0]          wb_address;

  // configuration
  logic                                config_idle;
  logic                                config_hold;
  logic                                config_response_request;
  logic                                config_response_complete;
  logic [RID_WIDTH-1:0]                config_response_rid;
  logic                                config_response_ack;
  logic                                config_read_request;
  logic [RID_WIDTH-1:0]                config_read_rid;
  logic                                config_read_ack;
  logic [PARTITIONS-1:0][WAYS-1:0]     masks;

  // transmit ports
  logic                   txreq_send_valid;
  logic [TXREQ_WIDTH-1:0] txreq_send_flit;
  logic [4:0]             txreq_count;
  logic                   txdat_send_valid;
  logic [TXDAT_WIDTH-1:0] txdat_send_flit;
  txdat_flit_t            txdat_arb_flit;
  txdat_flit_t            txdat_port_flit;
  logic                   txdat_spend;
  logic [4:0]             txdat_count;
  logic                   txrsp_send_valid;
  logic [TXRSP_WIDTH-1:0] txrsp_send_flit;
  logic [4:0]             txrsp_count;
  logic [BANKS-1:0]       return_slot_free;

  llc_req_queue #(
    .MSHR_ENTRIES(ME)
  ) u_req_queue (
    .clk            (clk),
    .reset          (reset),
    .enqueue_valid  (rxreq_valid),
    .enqueue_op     (rxreq_flit.op),
    .enqueue_part   (rxreq_flit.part),
    .enqueue_rid    ({rxreq_flit.src, rxreq_flit.txn}),
    .enqueue_address(request_address),
    .enqueue_config (request_config),
    .mshr_address   (mshr_address),
    .alloc_queue    (alloc_queue),
    .load_entry     (load_entry),
    .load_queue     (load_queue),
    .load_address   (load_address),
    .wb_live        (wb_live),
    .wb_address     (wb_address),
    .lookup_select  (lookup_select),
    .leave_select   (leave_select),
    .resolve_free   (resolve_free),
    .resolve_wait   (resolve_wait),
    .resolve_respond(resolve_respond),
    .resolve_fail   (resolve_fail),
    .resolve_full   (resolve_full),
    .resolve_tight  (resolve_tight),
    .mshr_retire    (retire_any),
    .reserve        (reserve),
    .reserved       (reserved),
    .respond_valid  (respond_valid),
    .respond_rid    (respond_rid),
    .respond_ack    (respond_ack),
    .fail_request   (fail_request),
    .fail_rid       (fail_rid),
    .fail_beat      (fail_beat),
    .fail_ack       (fail_ack),
    .valid          (queue_valid),
    .issued         (queue_issued),
    .pending        (queue_pending),
    .waiting        (queue_waiting),
    .config_request (queue_config),
    .op             (queue_op),
    .part           (queue_part),
    .rid            (queue_rid),
    .address        (queue_address),
    .same_set       (same_set),
    .same_line      (same_line),
    .older          (older),
    .same_set_mshr  (same_set_mshr),
    .same_line_mshr (same_line_mshr),
    .wb_hit         (wb_hit),
    .free_count     (queue_free_count)
  );

  llc_issue #(
    .MSHR_ENTRIES(ME)
  ) u_issue (
    .valid          (queue_valid),
    .issued         (queue_issued),
    .pending        (queue_pending),
    .waiting        (queue_waiting),
    .config_request (queue_config),
    .op             (queue_op),
    .part           (queue_part),
    .rid            (queue_rid),
    .address        (queue_address),
    .same_set       (same_set),
    .same_line      (same_line),
    .older          (older),
    .same_set_mshr  (same_set_mshr),
    .same_line_mshr (same_line_mshr),
    .wb_hit         (wb_hit),
    .mshr_live      (mshr_live),
    .mshr_merge_open(mshr_merge_open),
    .bank_ready     (bank_ready),
    .bank_read_ready(bank_read_ready),
    .config_idle    (config_idle),
    .config_hold    (config_hold),
    .lookup_select  (lookup_select),
    .leave_select   (leave_select),
    .lookup_bank    (lookup_bank),
    .lookup_bank_read(lookup_bank_read),
    .issue_merge    (issue_merge),
    .issue_config   (issue_config),
    .merge_entry    (merge_entry),
    .issue_index    (issue_index),
    .issue_op       (issue_op),
    .issue_part     (issue_part),
    .issue_rid      (issue_rid),
    .issue_set      (issue_set),
    .issue_tag      (issue_tag)
  );

  llc_mshr #(
    .ENTRIES(ME)
  ) u_mshr (
    .clk               (clk),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .generation        (generation),
    .sts_valid         (sts_valid),
    .sts_id            (sts_id),
    .sts_hit           (sts_hit),
    .sts_way           (sts_way),
    .sts_alloc         (sts_alloc),
    .sts_victim_way    (sts_victim_way),
    .sts_victim_valid  (sts_victim_valid),
    .sts_victim_dirty  (sts_victim_dirty),
    .sts_victim_tag    (sts_victim_tag),
    .sts_err           (sts_err),
    .read_miss         (read_miss),
    .queue_op          (queue_op),
    .queue_address     (queue_address),
    .queue_rid         (queue_rid),
    .resolve_free      (resolve_free),
    .resolve_wait      (resolve_wait),
    .resolve_respond   (resolve_respond),
    .resolve_fail      (resolve_fail),
    .resolve_full      (resolve_full),
    .resolve_tight     (resolve_tight),
    .retire_any        (retire_any),
    .reserve           (reserve),
    .reserved          (reserved),
    .alloc_queue       (alloc_queue),
    .live              (mshr_live),
    .merge_open        (mshr_merge_open),
    .entry_address     (mshr_address),
    .load_entry        (load_entry),
    .load_queue        (load_queue),
    .load_address      (load_address),
    .merge_valid       (issue_merge),
    .merge_entry       (merge_entry),
    .merge_rid         (issue_rid),
    .data_valid        (rxdat_valid),
    .data_stxn         (rxdat_flit.stxn),
    .data_beat         (rxdat_flit.beat),
    .data              (rxdat_flit.data),
    .victim_wb_valid   (victim_wb_valid),
    .victim_wb_index   (victim_wb_index),
    .victim_wb_beat    (victim_wb_beat),
    .wb_request        (wb_alloc_request),
    .wb_request_address(wb_alloc_address),
    .wb_request_victim (wb_alloc_victim),
    .wb_grant          (wb_alloc_grant),
    .wb_grant_index    (wb_alloc_index),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_index        (read_index),
    .read_ack          (read_ack),
    .grant_request     (grant_request),
    .grant_rid         (grant_rid),
    .grant_index       (grant_index),
    .grant_ack         (grant_ack),
    .command_ready     (command_ready),
    .command_spare     (command_spare),
    .write_ready       (write_ready),
    .return_ready      (return_ready),
    .return_empty      (return_empty),
    .bank_hold         (bank_hold),
    .command_take      (command_take),
    .command_take_bank (command_take_bank),
    .command_take_write(command_take_write),
    .stage_valid       (stage_valid),
    .stage_bank        (stage_bank),
    .stage_op          (stage_op),
    .stage_set         (stage_set),
    .stage_tag         (stage_tag),
    .stage_way         (stage_way),
    .stage_dirty       (stage_dirty),
    .stage_id          (stage_id),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_data        (write_data),
    .fail_request      (fail_request),
    .fail_rid          (fail_rid),
    .fail_beat         (fail_beat),
    .fail_ack          (fail_ack),
    .serve_request     (serve_request),
    .serve_rid         (serve_rid),
    .serve_beat        (serve_beat),
    .serve_ack         (serve_ack),
    .serve_data        (serve_data),
    .serve_err         (serve_err)
  );

  llc_wb_buffers u_wb_buffers (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .generation    (generation),
    .alloc_request (wb_alloc_request),
    .alloc_address (wb_alloc_address),
    .alloc_victim  (wb_alloc_victim),
    .alloc_grant   (wb_alloc_grant),
    .alloc_index   (wb_alloc_index),
    .return_valid  (wb_return_valid),
    .return_index  (wb_return_index),
    .return_beat   (wb_return_beat),
    .return_data   (wb_return_data),
    .rd_valid      (rd_valid),
    .rd_id         (rd_id),
    .rd_beat       (rd_beat),
    .rd_err        (rd_err),
    .victim_valid  (victim_wb_valid),
    .victim_index  (victim_wb_index),
    .victim_beat   (victim_wb_beat),
    .victim_data   (rxdat_flit.data),
    .response_valid(rxrsp_valid),
    .response_grant(rxrsp_flit.grant),
    .response_stxn (rxrsp_flit.stxn),
    .txreq_request (wb_txreq_request),
    .txreq_address (wb_txreq_address),
    .txreq_index   (wb_txreq_index),
    .txreq_ack     (wb_txreq_ack),
    .data_request  (wb_data_request),
    .data_index    (wb_data_index),
    .data_beat     (wb_data_beat),
    .data_ack      (wb_data_ack),
    .data          (wb_data),
    .data_err      (wb_data_err),
    .live          (wb_live),
    .address       (wb_address)
  );

  llc_config u_config (
    .clk              (clk),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .generation       (generation),
    .issue_valid      (issue_config),
    .issue_write      (issue_op == 2'd1),
    .issue_rid        (issue_rid),
    .data_valid       (rxdat_valid),
    .data_stxn        (rxdat_flit.stxn),
    .data             (rxdat_flit.data[PARTITIONS*WAYS-1:0]),
    .idle             (config_idle),
    .hold             (config_hold),
    .response_request (config_response_request),
    .response_complete(config_response_complete),
    .response_rid     (config_response_rid),
    .response_ack     (config_response_ack),
    .read_request     (config_read_request),
    .read_rid         (config_read_rid),
    .read_ack         (config_read_ack),
    .masks            (masks)
  );

  llc_xbar u_xbar (
    .clk               (clk),
    .reset             (reset),
    .lookup_bank       (lookup_bank),
    .lookup_bank_read  (lookup_bank_read),
    .issue_set         (issue_set),
    .issue_tag         (issue_tag),
    .issue_part        (issue_part),
    .issue_index       (issue_index),
    .masks             (masks),
    .command_take      (command_take),
    .command_take_bank (command_take_bank),
    .command_take_write(command_take_write),
    .stage_valid       (stage_valid),
    .stage_bank        (stage_bank),
    .stage_op          (stage_op),
    .stage_set         (stage_set),
    .stage_tag         (stage_tag),
    .stage_way         (stage_way),
    .stage_dirty       (stage_dirty),
    .stage_id          (stage_id),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_data        (write_data),
    .bank_hold         (bank_hold),
    .bank_cmd_credit   (cmd_credit),
    .bank_wr_credit    (wr_credit),
    .read_miss         (read_miss),
    .return_slot_free  (return_slot_free),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_set           (cmd_set),
    .cmd_tag           (cmd_tag),
    .cmd_mask          (cmd_mask),
    .cmd_way           (cmd_way),
    .cmd_dirty         (cmd_dirty),
    .cmd_id            (cmd_id),
    .wr_valid          (wr_valid),
    .wr_data           (wr_data),
    .bank_ready        (bank_ready),
    .bank_read_ready   (bank_read_ready),
    .command_ready     (command_ready),
    .command_spare     (command_spare),
    .write_ready       (write_ready),
    .return_ready      (return_ready),
    .return_empty      (return_empty)
  );

  llc_txdat_arb u_txdat_arb (
    .clk             (clk),
    .reset           (reset),
    .generation      (generation),
    .sts_valid       (sts_valid),
    .sts_id          (sts_id),
    .sts_data        (sts_data),
    .queue_rid       (queue_rid),
    .rd_valid        (rd_valid),
    .rd_beat         (rd_beat),
    .rd_err          (rd_err),
    .rd_data         (rd_data),
    .rd_pop          (rd_pop),
    .return_slot_free(return_slot_free),
    .wb_write_valid  (wb_return_valid),
    .wb_write_index  (wb_return_index),
    .wb_write_beat   (wb_return_beat),
    .wb_write_data   (wb_return_data),
    .config_request  (config_read_request),
    .config_rid      (config_read_rid),
    .config_data     (masks),
    .config_ack      (config_read_ack),
    .wb_request      (wb_data_request),
    .wb_index        (wb_data_index),
    .wb_beat         (wb_data_beat),
    .wb_data         (wb_data),
    .wb_ack          (wb_data_ack),
    .serve_request   (serve_request),
    .serve_rid       (serve_rid),
    .serve_beat      (serve_beat),
    .serve_data      (serve_data),
    .serve_ack       (serve_ack),
    .credit_count    (txdat_count),
    .credit_spend    (txdat_spend),
    .send_valid      (txdat_send_valid),
    .send_flit       (txdat_send_flit)
  );

  llc_txreq_arb u_txreq_arb (
    .generation  (generation),
    .credit_count(txreq_count),
    .wb_request  (wb_txreq_request),
    .wb_address  (wb_txreq_address),
    .wb_index    (wb_txreq_index),
    .wb_ack      (wb_txreq_ack),
    .read_request(read_request),
    .read_address(read_address),
    .read_index  (read_index),
    .read_ack    (read_ack),
    .send_valid  (txreq_send_valid),
    .send_flit   (txreq_send_flit)
  );

  llc_txrsp_arb u_txrsp_arb (
    .generation     (generation),
    .credit_count   (txrsp_count),
    .config_request (config_response_request),
    .config_complete(config_response_complete),
    .config_rid     (config_response_rid),
    .config_ack     (config_response_ack),
    .grant_request  (grant_request),
    .grant_rid      (grant_rid),
    .grant_index    (grant_index),
    .grant_ack      (grant_ack),
    .respond_request(respond_valid),
    .respond_rid    (respond_rid),
    .respond_ack    (respond_ack),
    .send_valid     (txrsp_send_valid),
    .send_flit      (txrsp_send_flit)
  );

  llc_tx_port #(
    .WIDTH(TXREQ_WIDTH)
  ) u_txreq_port (
    .clk        (clk),
    .reset      (reset),
    .send_valid (txreq_send_valid),
    .send_flit  (txreq_send_flit),
    .spend      (txreq_send_valid),
    .count      (txreq_count),
    .port_valid (mesh_txreq_valid),
    .port_flit  (mesh_txreq_flit),
    .port_credit(mesh_txreq_credit)
  );

  // error flags of the line buffer beats join the flit beside their data
  assign txdat_arb_flit = txdat_send_flit;
  assign txdat_port_flit = {txdat_arb_flit.to_mem, txdat_arb_flit.id, txdat_arb_flit.beat,
                            txdat_arb_flit.last, txdat_arb_flit.err | serve_err | wb_data_err,
                            txdat_arb_flit.data};

  llc_tx_port #(
    .WIDTH       (TXDAT_WIDTH),
    .HEADER_WIDTH(TXDAT_WIDTH - BEAT_WIDTH)
  ) u_txdat_port (
    .clk        (clk),
    .reset      (reset),
    .send_valid (txdat_send_valid),
    .send_flit  (txdat_port_flit),
    .spend      (txdat_spend),
    .count      (txdat_count),
    .port_valid (mesh_txdat_valid),
    .port_flit  (mesh_txdat_flit),
    .port_credit(mesh_txdat_credit)
  );

  llc_tx_port #(
    .WIDTH(TXRSP_WIDTH)
  ) u_txrsp_port (
    .clk        (clk),
    .reset      (reset),
    .send_valid (txrsp_send_valid),
    .send_flit  (txrsp_send_flit),
    .spend      (txrsp_send_valid),
    .count      (txrsp_count),
    .port_valid (mesh_txrsp_valid),
    .port_flit  (mesh_txrsp_flit),
    .port_credit(mesh_txrsp_credit)
  );

  // banks: 0 to 3 in the north row, 4 to 7 in the south row
  llc_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .cmd_valid       (cmd_valid[0]),
    .cmd_op          (cmd_op[0]),
    .cmd_set         (cmd_set[0]),
    .cmd_tag         (cmd_tag[0]),
    .cmd_mask        (cmd_mask[0]),
    .cmd_way         (cmd_way[0]),
    .cmd_dirty       (cmd_dirty[0]),
    .cmd_id          (cmd_id[0]),
    .cmd_credit      (cmd_credit[0]),
    .wr_valid        (wr_valid[0]),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[0]),
    .sts_valid       (sts_valid[0]),
    .sts_id          (sts_id[0]),
    .sts_hit         (sts_hit[0]),
    .sts_way         (sts_way[0]),
    .sts_alloc       (sts_alloc[0]),
    .sts_victim_way  (sts_victim_way[0]),
    .sts_victim_valid(sts_victim_valid[0]),
    .sts_victim_dirty(sts_victim_dirty[0]),
    .sts_victim_tag  (sts_victim_tag[0]),
    .sts_data        (sts_data[0]),
    .sts_err         (sts_err[0]),
    .rd_pop          (rd_pop[0]),
    .rd_valid        (rd_valid[0]),
    .rd_id           (rd_id[0]),
    .rd_beat         (rd_beat[0]),
    .rd_err          (rd_err[0]),
    .rd_data         (rd_data[0])
  );

  llc_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .cmd_valid       (cmd_valid[1]),
    .cmd_op          (cmd_op[1]),
    .cmd_set         (cmd_set[1]),
    .cmd_tag         (cmd_tag[1]),
    .cmd_mask        (cmd_mask[1]),
    .cmd_way         (cmd_way[1]),
    .cmd_dirty       (cmd_dirty[1]),
    .cmd_id          (cmd_id[1]),
    .cmd_credit      (cmd_credit[1]),
    .wr_valid        (wr_valid[1]),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[1]),
    .sts_valid       (sts_valid[1]),
    .sts_id          (sts_id[1]),
    .sts_hit         (sts_hit[1]),
    .sts_way         (sts_way[1]),
    .sts_alloc       (sts_alloc[1]),
    .sts_victim_way  (sts_victim_way[1]),
    .sts_victim_valid(sts_victim_valid[1]),
    .sts_victim_dirty(sts_victim_dirty[1]),
    .sts_victim_tag  (sts_victim_tag[1]),
    .sts_data        (sts_data[1]),
    .sts_err         (sts_err[1]),
    .rd_pop          (rd_pop[1]),
    .rd_valid        (rd_valid[1]),
    .rd_id           (rd_id[1]),
    .rd_beat         (rd_beat[1]),
    .rd_err          (rd_err[1]),
    .rd_data         (rd_data[1])
  );

  llc_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .cmd_valid       (cmd_valid[2]),
    .cmd_op          (cmd_op[2]),
    .cmd_set         (cmd_set[2]),
    .cmd_tag         (cmd_tag[2]),
    .cmd_mask        (cmd_mask[2]),
    .cmd_way         (cmd_way[2]),
    .cmd_dirty       (cmd_dirty[2]),
    .cmd_id          (cmd_id[2]),
    .cmd_credit      (cmd_credit[2]),
    .wr_valid        (wr_valid[2]),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[2]),
    .sts_valid       (sts_valid[2]),
    .sts_id          (sts_id[2]),
    .sts_hit         (sts_hit[2]),
    .sts_way         (sts_way[2]),
    .sts_alloc       (sts_alloc[2]),
    .sts_victim_way  (sts_victim_way[2]),
    .sts_victim_valid(sts_victim_valid[2]),
    .sts_victim_dirty(sts_victim_dirty[2]),
    .sts_victim_tag  (sts_victim_tag[2]),
    .sts_data        (sts_data[2]),
    .sts_err         (sts_err[2]),
    .rd_pop          (rd_pop[2]),
    .rd_valid        (rd_valid[2]),
    .rd_id           (rd_id[2]),
    .rd_beat         (rd_beat[2]),
    .rd_err          (rd_err[2]),
    .rd_data         (rd_data[2])
  );

  llc_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .cmd_valid       (cmd_valid[3]),
    .cmd_op          (cmd_op[3]),
    .cmd_set         (cmd_set[3]),
    .cmd_tag         (cmd_tag[3]),
    .cmd_mask        (cmd_mask[3]),
    .cmd_way         (cmd_way[3]),
    .cmd_dirty       (cmd_dirty[3]),
    .cmd_id          (cmd_id[3]),
    .cmd_credit      (cmd_credit[3]),
    .wr_valid        (wr_valid[3]),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[3]),
    .sts_valid       (sts_valid[3]),
    .sts_id          (sts_id[3]),
    .sts_hit         (sts_hit[3]),
    .sts_way         (sts_way[3]),
    .sts_alloc       (sts_alloc[3]),
    .sts_victim_way  (sts_victim_way[3]),
    .sts_victim_valid(sts_victim_valid[3]),
    .sts_victim_dirty(sts_victim_dirty[3]),
    .sts_victim_tag  (sts_victim_tag[3]),
    .sts_data        (sts_data[3]),
    .sts_err         (sts_err[3]),
    .rd_pop          (rd_pop[3]),
    .rd_valid        (rd_valid[3]),
    .rd_id           (rd_id[3]),
    .rd_beat         (rd_beat[3]),
    .rd_err          (rd_err[3]),
    .rd_data         (rd_data[3])
  );

  llc_bank u_bank4 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .cmd_valid       (cmd_valid[4]),
    .cmd_op          (cmd_op[4]),
    .cmd_set         (cmd_set[4]),
    .cmd_tag         (cmd_tag[4]),
    .cmd_mask        (cmd_mask[4]),
    .cmd_way         (cmd_way[4]),
    .cmd_dirty       (cmd_dirty[4]),
    .cmd_id          (cmd_id[4]),
    .cmd_credit      (cmd_credit[4]),
    .wr_valid        (wr_valid[4]),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[4]),
    .sts_valid       (sts_valid[4]),
    .sts_id          (sts_id[4]),
    .sts_hit         (sts_hit[4]),
    .sts_way         (sts_way[4]),
    .sts_alloc       (sts_alloc[4]),
    .sts_victim_way  (sts_victim_way[4]),
    .sts_victim_valid(sts_victim_valid[4]),
    .sts_victim_dirty(sts_victim_dirty[4]),
    .sts_victim_tag  (sts_victim_tag[4]),
    .sts_data        (sts_data[4]),
    .sts_err         (sts_err[4]),
    .rd_pop          (rd_pop[4]),
    .rd_valid        (rd_valid[4]),
    .rd_id           (rd_id[4]),
    .rd_beat         (rd_beat[4]),
    .rd_err          (rd_err[4]),
    .rd_data         (rd_data[4])
  );

  llc_bank u_bank5 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .cmd_valid       (cmd_valid[5]),
    .cmd_op          (cmd_op[5]),
    .cmd_set         (cmd_set[5]),
    .cmd_tag         (cmd_tag[5]),
    .cmd_mask        (cmd_mask[5]),
    .cmd_way         (cmd_way[5]),
    .cmd_dirty       (cmd_dirty[5]),
    .cmd_id          (cmd_id[5]),
    .cmd_credit      (cmd_credit[5]),
    .wr_valid        (wr_valid[5]),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[5]),
    .sts_valid       (sts_valid[5]),
    .sts_id          (sts_id[5]),
    .sts_hit         (sts_hit[5]),
    .sts_way         (sts_way[5]),
    .sts_alloc       (sts_alloc[5]),
    .sts_victim_way  (sts_victim_way[5]),
    .sts_victim_valid(sts_victim_valid[5]),
    .sts_victim_dirty(sts_victim_dirty[5]),
    .sts_victim_tag  (sts_victim_tag[5]),
    .sts_data        (sts_data[5]),
    .sts_err         (sts_err[5]),
    .rd_pop          (rd_pop[5]),
    .rd_valid        (rd_valid[5]),
    .rd_id           (rd_id[5]),
    .rd_beat         (rd_beat[5]),
    .rd_err          (rd_err[5]),
    .rd_data         (rd_data[5])
  );

  llc_bank u_bank6 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .cmd_valid       (cmd_valid[6]),
    .cmd_op          (cmd_op[6]),
    .cmd_set         (cmd_set[6]),
    .cmd_tag         (cmd_tag[6]),
    .cmd_mask        (cmd_mask[6]),
    .cmd_way         (cmd_way[6]),
    .cmd_dirty       (cmd_dirty[6]),
    .cmd_id          (cmd_id[6]),
    .cmd_credit      (cmd_credit[6]),
    .wr_valid        (wr_valid[6]),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[6]),
    .sts_valid       (sts_valid[6]),
    .sts_id          (sts_id[6]),
    .sts_hit         (sts_hit[6]),
    .sts_way         (sts_way[6]),
    .sts_alloc       (sts_alloc[6]),
    .sts_victim_way  (sts_victim_way[6]),
    .sts_victim_valid(sts_victim_valid[6]),
    .sts_victim_dirty(sts_victim_dirty[6]),
    .sts_victim_tag  (sts_victim_tag[6]),
    .sts_data        (sts_data[6]),
    .sts_err         (sts_err[6]),
    .rd_pop          (rd_pop[6]),
    .rd_valid        (rd_valid[6]),
    .rd_id           (rd_id[6]),
    .rd_beat         (rd_beat[6]),
    .rd_err          (rd_err[6]),
    .rd_data         (rd_data[6])
  );

  llc_bank u_bank7 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .cmd_valid       (cmd_valid[7]),
    .cmd_op          (cmd_op[7]),
    .cmd_set         (cmd_set[7]),
    .cmd_tag         (cmd_tag[7]),
    .cmd_mask        (cmd_mask[7]),
    .cmd_way         (cmd_way[7]),
    .cmd_dirty       (cmd_dirty[7]),
    .cmd_id          (cmd_id[7]),
    .cmd_credit      (cmd_credit[7]),
    .wr_valid        (wr_valid[7]),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[7]),
    .sts_valid       (sts_valid[7]),
    .sts_id          (sts_id[7]),
    .sts_hit         (sts_hit[7]),
    .sts_way         (sts_way[7]),
    .sts_alloc       (sts_alloc[7]),
    .sts_victim_way  (sts_victim_way[7]),
    .sts_victim_valid(sts_victim_valid[7]),
    .sts_victim_dirty(sts_victim_dirty[7]),
    .sts_victim_tag  (sts_victim_tag[7]),
    .sts_data        (sts_data[7]),
    .sts_err         (sts_err[7]),
    .rd_pop          (rd_pop[7]),
    .rd_valid        (rd_valid[7]),
    .rd_id           (rd_id[7]),
    .rd_beat         (rd_beat[7]),
    .rd_err          (rd_err[7]),
    .rd_data         (rd_data[7])
  );

  // top chains are stitched by scan insertion
  assign scan_out[39:32] = '0;

endmodule
