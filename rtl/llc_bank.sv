module llc_bank
  import llc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_enable,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,

  input  logic                     cmd_valid,
  input  logic [1:0]               cmd_op,
  input  logic [SET_WIDTH-1:0]     cmd_set,
  input  logic [TAG_WIDTH-1:0]     cmd_tag,
  input  logic [WAYS-1:0]          cmd_mask,
  input  logic [WAY_WIDTH-1:0]     cmd_way,
  input  logic                     cmd_dirty,
  input  logic [BANK_ID_WIDTH-1:0] cmd_id,
  output logic                     cmd_credit,

  input  logic                     wr_valid,
  input  logic [BEAT_WIDTH-1:0]    wr_data,
  output logic                     wr_credit,

  output logic                     sts_valid,
  output logic [BANK_ID_WIDTH-1:0] sts_id,
  output logic                     sts_hit,
  output logic [WAY_WIDTH-1:0]     sts_way,
  output logic                     sts_alloc,
  output logic [WAY_WIDTH-1:0]     sts_victim_way,
  output logic                     sts_victim_valid,
  output logic                     sts_victim_dirty,
  output logic [TAG_WIDTH-1:0]     sts_victim_tag,
  output logic                     sts_data,
  output logic                     sts_err,

  input  logic                     rd_pop,
  output logic                     rd_valid,
  output logic [BANK_ID_WIDTH-1:0] rd_id,
  output logic                     rd_beat,
  output logic                     rd_err,
  output logic [BEAT_WIDTH-1:0]    rd_data
);

  localparam int FIELD_WIDTH = TAG_WIDTH + 3;
  localparam int ROW_WIDTH = WAYS * FIELD_WIDTH;
  localparam int COLUMNS = LINE_WIDTH / 128;
  localparam int CHECK_WIDTH = LINE_WIDTH / 8;
  localparam int VALID_BIT = TAG_WIDTH;
  localparam int DIRTY_BIT = TAG_WIDTH + 1;

  // chains are stitched by the scan insertion step
  assign scan_out = '0;

  // input edge registers
  logic                     reset;
  logic                     cmd_valid_q;
  logic [1:0]               cmd_op_q;
  logic [SET_WIDTH-1:0]     cmd_set_q;
  logic [TAG_WIDTH-1:0]     cmd_tag_q;
  logic [WAYS-1:0]          cmd_mask_q;
  logic [WAY_WIDTH-1:0]     cmd_way_q;
  logic                     cmd_dirty_q;
  logic [BANK_ID_WIDTH-1:0] cmd_id_q;
  logic                     wr_valid_q;
  logic [BEAT_WIDTH-1:0]    wr_data_q;
  logic                     rd_pop_q;

  // the reset input is registered like every other input, so the bank acts on it a cycle late
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid_q <= 1'b0;
      cmd_op_q <= '0;
      cmd_set_q <= '0;
      cmd_tag_q <= '0;
      cmd_mask_q <= '0;
      cmd_way_q <= '0;
      cmd_dirty_q <= 1'b0;
      cmd_id_q <= '0;
      wr_valid_q <= 1'b0;
      wr_data_q <= '0;
      rd_pop_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_op_q <= cmd_op;
      cmd_set_q <= cmd_set;
      cmd_tag_q <= cmd_tag;
      cmd_mask_q <= cmd_mask;
      cmd_way_q <= cmd_way;
      cmd_dirty_q <= cmd_dirty;
      cmd_id_q <= cmd_id;
      wr_valid_q <= wr_valid;
      wr_data_q <= wr_data;
      rd_pop_q <= rd_pop;
    end
  end

  // tag clear after reset
  logic [SET_WIDTH:0] clear_row;
  logic               clear_active;
  logic               cleared;

  assign clear_active = ~reset & ~clear_row[SET_WIDTH];
  assign cleared = ~reset & clear_row[SET_WIDTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_row <= '0;
    end else if (clear_active) begin
      clear_row <= clear_row + 1'b1;
    end
  end

  // command fifo
  logic                     fifo_push;
  logic                     fifo_pop;
  logic                     fifo_empty;
  logic [1:0]               head_op;
  logic [SET_WIDTH-1:0]     head_set;
  logic [TAG_WIDTH-1:0]     head_tag;
  logic [WAYS-1:0]          head_mask;
  logic [WAY_WIDTH-1:0]     head_way;
  logic                     head_dirty;
  logic [BANK_ID_WIDTH-1:0] head_id;

  llc_bank_cmd_fifo u_cmd_fifo (
    .clk       (clk),
    .reset     (reset),
    .push      (fifo_push),
    .push_op   (cmd_op_q),
    .push_set  (cmd_set_q),
    .push_tag  (cmd_tag_q),
    .push_mask (cmd_mask_q),
    .push_way  (cmd_way_q),
    .push_dirty(cmd_dirty_q),
    .push_id   (cmd_id_q),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .head_op   (head_op),
    .head_set  (head_set),
    .head_tag  (head_tag),
    .head_mask (head_mask),
    .head_way  (head_way),
    .head_dirty(head_dirty),
    .head_id   (head_id)
  );

  // issue from the fifo head, or from the input register when the fifo is empty
  logic                     next_valid;
  logic [1:0]               next_op;
  logic [SET_WIDTH-1:0]     next_set;
  logic [TAG_WIDTH-1:0]     next_tag;
  logic [WAYS-1:0]          next_mask;
  logic [WAY_WIDTH-1:0]     next_way;
  logic                     next_dirty;
  logic [BANK_ID_WIDTH-1:0] next_id;
  logic                     line_ready;
  logic                     tag_write;
  logic                     scrub_pending;
  logic [SET_WIDTH-1:0]     scrub_set;
  logic                     scrub_issue;
  logic                     issue;

  assign next_valid = ~fifo_empty | cmd_valid_q;
  assign next_op = fifo_empty ? cmd_op_q : head_op;
  assign next_set = fifo_empty ? cmd_set_q : head_set;
  assign next_tag = fifo_empty ? cmd_tag_q : head_tag;
  assign next_mask = fifo_empty ? cmd_mask_q : head_mask;
  assign next_way = fifo_empty ? cmd_way_q : head_way;
  assign next_dirty = fifo_empty ? cmd_dirty_q : head_dirty;
  assign next_id = fifo_empty ? cmd_id_q : head_id;

  // a row write in the compare stage owns the tag port, and a pending scrub goes first
  assign issue = cleared & next_valid & ~tag_write & ~scrub_pending & ((next_op != BANK_LINE_WRITE) | line_ready);
  assign scrub_issue = scrub_pending & ~tag_write;

  assign fifo_push = cmd_valid_q & ~(fifo_empty & issue);
  assign fifo_pop = issue & ~fifo_empty;

  // compare stage command
  logic                     compare_valid;
  logic                     compare_scrub;
  logic [1:0]               compare_op;
  logic [SET_WIDTH-1:0]     compare_set;
  logic [TAG_WIDTH-1:0]     compare_tag;
  logic [WAYS-1:0]          compare_mask;
  logic [WAY_WIDTH-1:0]     compare_way;
  logic                     compare_dirty;
  logic [BANK_ID_WIDTH-1:0] compare_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_scrub <= 1'b0;
      compare_op <= '0;
      compare_set <= '0;
      compare_tag <= '0;
      compare_mask <= '0;
      compare_way <= '0;
      compare_dirty <= 1'b0;
      compare_id <= '0;
    end else begin
      compare_valid <= issue;
      compare_scrub <= scrub_issue;
      if (issue) begin
        compare_op <= next_op;
        compare_set <= next_set;
        compare_tag <= next_tag;
        compare_mask <= next_mask;
        compare_way <= next_way;
        compare_dirty <= next_dirty;
        compare_id <= next_id;
      end
      if (scrub_issue) begin
        compare_set <= scrub_set;
      end
    end
  end

  // tag macro
  logic                 tag_enable;
  logic                 tag_write_enable;
  logic [SET_WIDTH-1:0] tag_address;
  logic [ROW_WIDTH-1:0] tag_row;
  logic [ROW_WIDTH-1:0] tag_row_next;
  logic [ROW_WIDTH-1:0] tag_write_data;

  logic                 line_write;
  logic [SET_WIDTH-1:0] read_set;

  assign line_write = compare_valid & (compare_op == BANK_LINE_WRITE);
  assign tag_write = line_write | compare_scrub;
  assign tag_enable = clear_active | tag_write | issue | scrub_issue;
  assign tag_write_enable = clear_active | tag_write;
  assign read_set = scrub_pending ? scrub_set : next_set;
  assign tag_address = clear_active ? clear_row[SET_WIDTH-1:0] : tag_write ? compare_set : read_set;
  assign tag_write_data = clear_active ? '0 : tag_row_next;

  llc_sram_tag u_tag (
    .clk       (clk),
    .enable    (tag_enable),
    .write     (tag_write_enable),
    .address   (tag_address),
    .write_data(tag_write_data),
    .read_data (tag_row)
  );

  // way compare; a field with bad parity reads as invalid
  logic [WAYS-1:0]      way_fail;
  logic [WAYS-1:0]      way_valid;
  logic [WAYS-1:0]      way_dirty;
  logic [WAYS-1:0]      way_match;
  logic [TAG_WIDTH-1:0] way_tag [WAYS];
  logic                 hit;
  logic [WAY_WIDTH-1:0] hit_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_tag[w] = tag_row[FIELD_WIDTH*w +: TAG_WIDTH];
      way_fail[w] = ^tag_row[FIELD_WIDTH*w +: FIELD_WIDTH];
      way_valid[w] = tag_row[FIELD_WIDTH*w + VALID_BIT] & ~way_fail[w];
      way_dirty[w] = tag_row[FIELD_WIDTH*w + DIRTY_BIT];
      way_match[w] = way_valid[w] & (way_tag[w] == compare_tag);
    end
  end

  assign hit = |way_match;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_match[w]) begin
        hit_way = hit_way | WAY_WIDTH'(w);
      end
    end
  end

  // row written by a line write or a scrub
  logic [FIELD_WIDTH-1:0] written_field;

  assign written_field = {^{compare_dirty, 1'b1, compare_tag}, compare_dirty, 1'b1, compare_tag};

  // one constant select per way: Verilator misreads the negative-start part
  // select that Yosys writes for a variable index
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (!compare_scrub && compare_way == WAY_WIDTH'(w)) begin
        tag_row_next[FIELD_WIDTH*w +: FIELD_WIDTH] = written_field;
      end else if (way_fail[w]) begin
        tag_row_next[FIELD_WIDTH*w +: FIELD_WIDTH] = '0;
      end else begin
        tag_row_next[FIELD_WIDTH*w +: FIELD_WIDTH] = tag_row[FIELD_WIDTH*w +: FIELD_WIDTH];
      end
    end
  end

  // scrub of a row read with failing fields
  // A command issued one cycle behind the failing one can fail too. Its error comes in the
  // cycle in which the scrub issues, so one set register is enough.
  logic row_error;

  assign row_error = compare_valid & ~line_write & (|way_fail);

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_pending <= 1'b0;
      scrub_set <= '0;
    end else if (row_error) begin
      scrub_pending <= 1'b1;
      scrub_set <= compare_set;
    end else if (scrub_issue) begin
      scrub_pending <= 1'b0;
    end
  end

  // data and check macros
  logic                            lookup_read;
  logic                            evict_read;
  logic                            data_read;
  logic [WAY_WIDTH-1:0]            access_way;
  logic [1:0]                      half_enable;
  logic [SET_WIDTH+1:0]            data_address;
  logic [LINE_WIDTH-1:0]           write_line;
  logic [CHECK_WIDTH-1:0]          write_check;
  logic [1:0][LINE_WIDTH-1:0]      read_line;
  logic [1:0][CHECK_WIDTH-1:0]     read_check;

  assign lookup_read = compare_valid & (compare_op == BANK_LOOKUP_READ);
  assign evict_read = compare_valid & (compare_op == BANK_EVICT_READ);
  assign data_read = (lookup_read & hit) | evict_read;
  assign access_way = (compare_op == BANK_LOOKUP_READ) ? hit_way : compare_way;
  assign data_address = {compare_set, access_way[1:0]};

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_enable[h] = (data_read | line_write) & (access_way[2] == h[0]);

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      llc_sram_data u_data (
        .clk       (clk),
        .enable    (half_enable[h]),
        .write     (line_write),
        .address   (data_address),
        .write_data(write_line[128*c +: 128]),
        .read_data (read_line[h][128*c +: 128])
      );
    end

    llc_sram_check u_check (
      .clk       (clk),
      .enable    (half_enable[h]),
      .write     (line_write),
      .address   (data_address),
      .write_data(write_check),
      .read_data (read_check[h])
    );
  end

  // write data
  llc_bank_write_buffer u_write_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_enable),
    .beat_valid (wr_valid_q),
    .beat_data  (wr_data_q),
    .pop        (line_write),
    .line_ready (line_ready),
    .head_data  (write_line),
    .head_check (write_check)
  );

  // replacement
  logic [WAY_WIDTH-1:0] choice_way;

  llc_plru u_plru (
    .clk       (clk),
    .reset     (reset),
    .set       (compare_set),
    .mask      (compare_mask),
    .valid     (way_valid),
    .touch     ((lookup_read & hit) | line_write),
    .touch_way (access_way),
    .victim_way(choice_way)
  );

  // status register
  logic [WAY_WIDTH-1:0] victim_way;

  assign victim_way = evict_read ? compare_way : choice_way;

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_valid <= 1'b0;
      sts_id <= '0;
      sts_hit <= 1'b0;
      sts_way <= '0;
      sts_alloc <= 1'b0;
      sts_victim_way <= '0;
      sts_victim_valid <= 1'b0;
      sts_victim_dirty <= 1'b0;
      sts_victim_tag <= '0;
      sts_data <= 1'b0;
      sts_err <= 1'b0;
    end else begin
      sts_valid <= compare_valid & ~line_write;
      if (compare_valid && !line_write) begin
        sts_id <= compare_id;
        sts_hit <= hit;
        sts_way <= hit_way;
        sts_alloc <= ~evict_read & (|compare_mask);
        sts_victim_way <= victim_way;
        sts_victim_valid <= way_valid[victim_way];
        sts_victim_dirty <= way_valid[victim_way] & way_dirty[victim_way];
        sts_victim_tag <= way_tag[victim_way];
        sts_data <= data_read;
        sts_err <= |way_fail;
      end
    end
  end

  // macro read in flight
  logic                     macro_valid;
  logic                     macro_half;
  logic [BANK_ID_WIDTH-1:0] macro_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid <= 1'b0;
      macro_half <= 1'b0;
      macro_id <= '0;
    end else begin
      macro_valid <= data_read;
      macro_half <= access_way[2];
      macro_id <= compare_id;
    end
  end

  // check and correct
  logic                             fix_valid;
  logic [BANK_ID_WIDTH-1:0]         fix_id;
  logic [LINE_WIDTH-1:0]            fix_data;
  logic [LINE_WIDTH/BEAT_WIDTH-1:0] fix_err;

  llc_bank_read_path u_read_path (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_enable),
    .macro_valid(macro_valid),
    .macro_half (macro_half),
    .macro_id   (macro_id),
    .macro_data (read_line),
    .macro_check(read_check),
    .fix_valid  (fix_valid),
    .fix_id     (fix_id),
    .fix_data   (fix_data),
    .fix_err    (fix_err)
  );

  // return fifo and read port
  llc_bank_return u_return (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_enable),
    .line_valid (fix_valid),
    .line_id    (fix_id),
    .line_data  (fix_data),
    .line_err   (fix_err),
    .pop        (rd_pop_q),
    .rd_valid   (rd_valid),
    .rd_id      (rd_id),
    .rd_beat    (rd_beat),
    .rd_err     (rd_err),
    .rd_data    (rd_data)
  );

  // credits, with the reset grant one a cycle once the tags are clear
  localparam int CMD_OWED_WIDTH = $clog2(BANK_CMD_DEPTH + 1);
  localparam int WR_OWED_WIDTH = $clog2(BANK_WR_DEPTH + 1);

  logic [CMD_OWED_WIDTH-1:0] cmd_owed;
  logic [WR_OWED_WIDTH-1:0]  wr_owed;
  logic                      cmd_grant;
  logic                      wr_grant;

  assign cmd_grant = cleared & (cmd_owed != '0) & ~issue;
  assign wr_grant = cleared & (wr_owed != '0) & ~line_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_owed <= CMD_OWED_WIDTH'(BANK_CMD_DEPTH);
      wr_owed <= WR_OWED_WIDTH'(BANK_WR_DEPTH);
      cmd_credit <= 1'b0;
      wr_credit <= 1'b0;
    end else begin
      if (cmd_grant) begin
        cmd_owed <= cmd_owed - 1'b1;
      end
      if (wr_grant) begin
        wr_owed <= wr_owed - 1'b1;
      end
      cmd_credit <= issue | cmd_grant;
      wr_credit <= line_write | wr_grant;
    end
  end

`ifndef SYNTHESIS
  // row write hazards
  // A command or scrub that issues right after a line write must read the row that the
  // line write stored. A field whose parity fails is left out, because a fault injected on the
  // read path would otherwise look like a stale row.
  logic                   written_last;
  logic [SET_WIDTH-1:0]   written_set;
  logic [WAY_WIDTH-1:0]   written_way;
  logic [FIELD_WIDTH-1:0] written_copy;
  logic                   follower;
  logic [FIELD_WIDTH-1:0] follower_field;
  logic                   reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    written_last <= line_write;
    if (line_write) begin
      written_set <= compare_set;
      written_way <= compare_way;
      written_copy <= written_field;
    end
    follower <= written_last & (issue | scrub_issue) & (read_set == written_set);
  end

  assign follower_field = tag_row[FIELD_WIDTH*written_way +: FIELD_WIDTH];

  // from the first reset on, since a netlist run starts from random values
  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !reset) begin
      tag_port_single: assert (!(tag_write && (issue || scrub_issue)))
        else $error("tag row read issued in the cycle of a tag row write");
      written_field_seen: assert (!follower || (^follower_field) || follower_field == written_copy)
        else $error("command behind a line write of set %0d read a stale field", written_set);
      scrub_set_kept: assert (!(row_error && scrub_pending) || scrub_issue)
        else $error("scrub of set %0d lost", scrub_set);
    end
  end
`endif

endmodule
