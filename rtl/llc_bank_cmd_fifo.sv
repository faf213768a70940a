module llc_bank_cmd_fifo
  import llc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     push,
  input  logic [1:0]               push_op,
  input  logic [SET_WIDTH-1:0]     push_set,
  input  logic [TAG_WIDTH-1:0]     push_tag,
  input  logic [WAYS-1:0]          push_mask,
  input  logic [WAY_WIDTH-1:0]     push_way,
  input  logic                     push_dirty,
  input  logic [BANK_ID_WIDTH-1:0] push_id,

  input  logic                     pop,
  output logic                     empty,
  output logic [1:0]               head_op,
  output logic [SET_WIDTH-1:0]     head_set,
  output logic [TAG_WIDTH-1:0]     head_tag,
  output logic [WAYS-1:0]          head_mask,
  output logic [WAY_WIDTH-1:0]     head_way,
  output logic                     head_dirty,
  output logic [BANK_ID_WIDTH-1:0] head_id
);

  localparam int POINTER_WIDTH = $clog2(BANK_CMD_DEPTH);

  logic [1:0]               op_q    [BANK_CMD_DEPTH];
  logic [SET_WIDTH-1:0]     set_q   [BANK_CMD_DEPTH];
  logic [TAG_WIDTH-1:0]     tag_q   [BANK_CMD_DEPTH];
  logic [WAYS-1:0]          mask_q  [BANK_CMD_DEPTH];
  logic [WAY_WIDTH-1:0]     way_q   [BANK_CMD_DEPTH];
  logic                     dirty_q [BANK_CMD_DEPTH];
  logic [BANK_ID_WIDTH-1:0] id_q    [BANK_CMD_DEPTH];

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;

  assign empty = count == '0;

  assign head_op = op_q[read_pointer];
  assign head_set = set_q[read_pointer];
  assign head_tag = tag_q[read_pointer];
  assign head_mask = mask_q[read_pointer];
  assign head_way = way_q[read_pointer];
  assign head_dirty = dirty_q[read_pointer];
  assign head_id = id_q[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int e = 0; e < BANK_CMD_DEPTH; e++) begin
        op_q[e] <= '0;
        set_q[e] <= '0;
        tag_q[e] <= '0;
        mask_q[e] <= '0;
        way_q[e] <= '0;
        dirty_q[e] <= 1'b0;
        id_q[e] <= '0;
      end
    end else if (push) begin
      op_q[write_pointer] <= push_op;
      set_q[write_pointer] <= push_set;
      tag_q[write_pointer] <= push_tag;
      mask_q[write_pointer] <= push_mask;
      way_q[write_pointer] <= push_way;
      dirty_q[write_pointer] <= push_dirty;
      id_q[write_pointer] <= push_id;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
