module llc_xbar
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // lookups from the issue decision
  input  logic [BANKS-1:0]      lookup_bank,
  input  logic [BANKS-1:0]      lookup_bank_read,
  input  logic [SET_WIDTH-1:0]  issue_set,
  input  logic [TAG_WIDTH-1:0]  issue_tag,
  input  logic [PART_WIDTH-1:0] issue_part,
  input  logic [3:0]            issue_index,
  input  logic [PARTITIONS-1:0][WAYS-1:0] masks,

  // evict reads and line writes from the miss-status table
  input  logic                     command_take,
  input  logic [BANK_WIDTH-1:0]    command_take_bank,
  input  logic                     command_take_write,
  input  logic                     stage_valid,
  input  logic [BANK_WIDTH-1:0]    stage_bank,
  input  logic [1:0]               stage_op,
  input  logic [SET_WIDTH-1:0]     stage_set,
  input  logic [TAG_WIDTH-1:0]     stage_tag,
  input  logic [WAY_WIDTH-1:0]     stage_way,
  input  logic                     stage_dirty,
  input  logic [BANK_ID_WIDTH-1:0] stage_id,
  input  logic                     write_valid,
  input  logic [BANK_WIDTH-1:0]    write_bank,
  input  logic [BEAT_WIDTH-1:0]    write_data,
  input  logic [BANKS-1:0]         bank_hold,

  // bank feedback
  input  logic [BANKS-1:0] bank_cmd_credit,
  input  logic [BANKS-1:0] bank_wr_credit,
  input  logic [BANKS-1:0] read_miss,
  input  logic [BANKS-1:0] return_slot_free,

  // bank command and write ports
  output logic [BANKS-1:0]                    cmd_valid,
  output logic [BANKS-1:0][1:0]               cmd_op,
  output logic [BANKS-1:0][SET_WIDTH-1:0]     cmd_set,
  output logic [BANKS-1:0][TAG_WIDTH-1:0]     cmd_tag,
  output logic [BANKS-1:0][WAYS-1:0]          cmd_mask,
  output logic [BANKS-1:0][WAY_WIDTH-1:0]     cmd_way,
  output logic [BANKS-1:0]                    cmd_dirty,
  output logic [BANKS-1:0][BANK_ID_WIDTH-1:0] cmd_id,
  output logic [BANKS-1:0]                    wr_valid,
  output logic [BEAT_WIDTH-1:0]               wr_data,

  output logic [BANKS-1:0] bank_ready,
  output logic [BANKS-1:0] bank_read_ready,
  output logic [BANKS-1:0] command_ready,
  output logic [BANKS-1:0] command_spare,
  output logic [BANKS-1:0] write_ready,
  output logic [BANKS-1:0] return_ready,
  output logic [BANKS-1:0] return_empty
);

  logic [BANKS-1:0][2:0] command_count;
  logic [BANKS-1:0][1:0] write_count;
  logic [BANKS-1:0][1:0] return_used;
  logic [BANKS-1:0]      take;
  logic [BANKS-1:0]      evict;
  logic [BANKS-1:0]      spine_bank;
  logic [BANKS-1:0]      spine_bank_read;
  logic [BANKS-1:0]      staged;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      take[b] = command_take && command_take_bank == BANK_WIDTH'(b);
      evict[b] = take[b] & ~command_take_write;
    end
  end

  // lookups in the spine register and staged commands, a bit for each bank
  always_ff @(posedge clk) begin
    if (reset) begin
      spine_bank <= '0;
      spine_bank_read <= '0;
      staged <= '0;
    end else begin
      spine_bank <= lookup_bank;
      spine_bank_read <= lookup_bank_read;
      staged <= take;
    end
  end

  // credit and return slot counts
  // A lookup is counted as it leaves the spine register, so no count waits on
  // the issue decision. The flags below take the lookup in the spine register
  // off the counts, which gives the same flags as counting at the decision.
  logic [BANKS-1:0][2:0] command_base;
  logic [BANKS-1:0][1:0] return_base;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      command_base[b] = command_count[b] + 3'(bank_cmd_credit[b]);
      // a lookup read or evict read holds a slot until a miss status or its last pop
      return_base[b] = return_used[b] - 2'(read_miss[b]) - 2'(return_slot_free[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_count <= '0;
      write_count <= '0;
      return_used <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        case ({spine_bank[b], take[b]})
          2'b00: command_count[b] <= command_base[b];
          2'b11: command_count[b] <= command_base[b] - 3'd2;
          default: command_count[b] <= command_base[b] - 3'd1;
        endcase
        write_count[b] <= write_count[b] + 2'(bank_wr_credit[b]) - 2'(take[b] & command_take_write);
        case ({spine_bank_read[b], evict[b]})
          2'b00: return_used[b] <= return_base[b];
          2'b11: return_used[b] <= return_base[b] + 2'd2;
          default: return_used[b] <= return_base[b] + 2'd1;
        endcase
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      command_ready[b] = spine_bank[b] ? command_count[b] > 3'd1 : command_count[b] != '0;
      command_spare[b] = spine_bank[b] ? command_count[b] > 3'd2 : command_count[b] > 3'd1;
      write_ready[b] = write_count[b] != '0;
      return_ready[b] = spine_bank_read[b] ? return_used[b] < 2'(BANK_RET_DEPTH - 1)
                                           : return_used[b] != 2'(BANK_RET_DEPTH);
      return_empty[b] = return_used[b] == '0 && !spine_bank_read[b];
      // a staged command owns the bank's command register in this cycle
      bank_ready[b] = command_ready[b] & ~bank_hold[b] & ~staged[b];
      bank_read_ready[b] = bank_ready[b] & return_ready[b];
    end
  end

`ifndef SYNTHESIS
  // Counts kept at the issue decision, as before the spine stage took them over,
  // against the counts and flags above. The staged bits against the command stage.
  logic                  reset_seen = 1'b0;
  logic [BANKS-1:0][2:0] decision_command_count;
  logic [BANKS-1:0][1:0] decision_return_used;

  always @(posedge clk) begin
    if (reset) begin
      decision_command_count <= '0;
      decision_return_used <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        decision_command_count[b] <= decision_command_count[b] + 3'(bank_cmd_credit[b])
                                     - 3'(lookup_bank[b]) - 3'(take[b]);
        decision_return_used[b] <= decision_return_used[b] - 2'(read_miss[b])
                                   - 2'(return_slot_free[b]) + 2'(lookup_bank_read[b])
                                   + 2'(evict[b]);
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !reset) begin
      staged_match: assert (staged == (stage_valid ? BANKS'(1) << stage_bank : '0))
        else $error("staged bank bits differ from the command stage");
      for (int b = 0; b < BANKS; b++) begin
        credits_match: assert (command_count[b] >= 3'(spine_bank[b])
                               && command_count[b] - 3'(spine_bank[b]) == decision_command_count[b]
                               && command_ready[b] == (decision_command_count[b] != '0)
                               && command_spare[b] == (decision_command_count[b] > 3'd1))
          else $error("bank %0d credits differ from those counted at the issue decision", b);
        slots_match: assert (return_used[b] + 2'(spine_bank_read[b]) == decision_return_used[b]
                             && return_ready[b] == (decision_return_used[b] != 2'(BANK_RET_DEPTH))
                             && return_empty[b] == (decision_return_used[b] == '0))
          else $error("bank %0d return slots differ from those counted at the issue decision", b);
      end
    end
  end
`endif

  // spine register
  // Commands and write data take one register stage between the issue decision
  // and the bank command registers.
  logic [SET_WIDTH-1:0]     spine_set;
  logic [TAG_WIDTH-1:0]     spine_tag;
  logic [PART_WIDTH-1:0]    spine_part;
  logic [WAYS-1:0]          spine_mask;
  logic [3:0]               spine_index;
  logic                     spine_staged;
  logic [BANK_WIDTH-1:0]    spine_stage_bank;
  logic [1:0]               spine_stage_op;
  logic [SET_WIDTH-1:0]     spine_stage_set;
  logic [TAG_WIDTH-1:0]     spine_stage_tag;
  logic [WAY_WIDTH-1:0]     spine_stage_way;
  logic                     spine_stage_dirty;
  logic [BANK_ID_WIDTH-1:0] spine_stage_id;
  logic                     spine_write;
  logic [BANK_WIDTH-1:0]    spine_write_bank;
  logic [BEAT_WIDTH-1:0]    spine_write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      spine_staged <= 1'b0;
      spine_write <= 1'b0;
    end else begin
      spine_staged <= stage_valid;
      spine_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_set <= issue_set;
    spine_tag <= issue_tag;
    spine_part <= issue_part;
    spine_index <= issue_index;
    spine_stage_bank <= stage_bank;
    spine_stage_op <= stage_op;
    spine_stage_set <= stage_set;
    spine_stage_tag <= stage_tag;
    spine_stage_way <= stage_way;
    spine_stage_dirty <= stage_dirty;
    spine_stage_id <= stage_id;
    spine_write_bank <= write_bank;
    spine_write_data <= write_data;
  end

  // The partition's mask is read a cycle after the issue. A mask write comes
  // only while the configuration holds the issue, so the mask is the same.
  assign spine_mask = masks[spine_part];

  // command registers, one per bank
  logic [BANKS-1:0] bank_lookup;
  logic [BANKS-1:0] bank_staged;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_lookup[b] = spine_bank[b];
      bank_staged[b] = spine_staged && spine_stage_bank == BANK_WIDTH'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= bank_lookup | bank_staged;
    end
  end

  // payload loads every cycle, cmd_valid qualifies it
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_lookup[b]) begin
        cmd_op[b] <= spine_bank_read[b] ? BANK_LOOKUP_READ : BANK_LOOKUP_VICTIM;
        cmd_set[b] <= spine_set;
        cmd_tag[b] <= spine_tag;
        cmd_mask[b] <= spine_mask;
        cmd_way[b] <= '0;
        cmd_dirty[b] <= 1'b0;
        cmd_id[b] <= {1'b0, spine_index};
      end else begin
        cmd_op[b] <= spine_stage_op;
        cmd_set[b] <= spine_stage_set;
        cmd_tag[b] <= spine_stage_tag;
        cmd_mask[b] <= '0;
        cmd_way[b] <= spine_stage_way;
        cmd_dirty[b] <= spine_stage_dirty;
        cmd_id[b] <= spine_stage_id;
      end
    end
  end

  // shared write bus
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        wr_valid[b] <= spine_write && spine_write_bank == BANK_WIDTH'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= spine_write_data;
  end

endmodule
