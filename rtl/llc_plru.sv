module llc_plru
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [SET_WIDTH-1:0] set,
  input  logic [WAYS-1:0]      mask,
  input  logic [WAYS-1:0]      valid,
  input  logic                 touch,
  input  logic [WAY_WIDTH-1:0] touch_way,
  output logic [WAY_WIDTH-1:0] victim_way
);

  // node 0 is the root, nodes 1 and 2 split the way quads and nodes 3 to 6 the way pairs.
  // a node at one points at its upper subtree as the least recently used.
  logic [WAYS-2:0] tree [SETS];
  logic [WAYS-2:0] node;
  logic [WAYS-2:0] node_next;

  assign node = tree[set];

  // lowest free way in the mask
  logic [WAYS-1:0]      free;
  logic [WAY_WIDTH-1:0] free_way;

  assign free = mask & ~valid;

  always_comb begin
    free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free[w]) begin
        free_way = WAY_WIDTH'(w);
      end
    end
  end

  // tree walk that skips subtrees without a masked way
  logic [WAYS-2:0]      go_upper;
  logic [WAY_WIDTH-1:0] tree_way;

  assign go_upper[0] = node[0] ? |mask[7:4] : ~|mask[3:0];
  assign go_upper[1] = node[1] ? |mask[3:2] : ~|mask[1:0];
  assign go_upper[2] = node[2] ? |mask[7:6] : ~|mask[5:4];
  assign go_upper[3] = node[3] ? mask[1] : ~mask[0];
  assign go_upper[4] = node[4] ? mask[3] : ~mask[2];
  assign go_upper[5] = node[5] ? mask[5] : ~mask[4];
  assign go_upper[6] = node[6] ? mask[7] : ~mask[6];

  assign tree_way[2] = go_upper[0];
  assign tree_way[1] = tree_way[2] ? go_upper[2] : go_upper[1];
  assign tree_way[0] = go_upper[3 + {tree_way[2], tree_way[1]}];

  assign victim_way = |free ? free_way : tree_way;

  // point every node on the path away from the touched way
  assign node_next[0] = ~touch_way[2];
  assign node_next[1] = touch_way[2] ? node[1] : ~touch_way[1];
  assign node_next[2] = touch_way[2] ? ~touch_way[1] : node[2];
  assign node_next[3] = (touch_way[2:1] == 2'd0) ? ~touch_way[0] : node[3];
  assign node_next[4] = (touch_way[2:1] == 2'd1) ? ~touch_way[0] : node[4];
  assign node_next[5] = (touch_way[2:1] == 2'd2) ? ~touch_way[0] : node[5];
  assign node_next[6] = (touch_way[2:1] == 2'd3) ? ~touch_way[0] : node[6];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SETS; s++) begin
        tree[s] <= '0;
      end
    end else if (touch) begin
      tree[set] <= node_next;
    end
  end

endmodule
