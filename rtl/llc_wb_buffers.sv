module llc_wb_buffers
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_enable,
  input  logic [GEN_WIDTH-1:0] generation,

  // allocation
  input  logic                alloc_request,
  input  address_t            alloc_address,
  input  logic                alloc_victim,
  output logic                alloc_grant,
  output logic [1:0]          alloc_index,

  // evict data from the bank returns
  input  logic                  return_valid,
  input  logic [1:0]            return_index,
  input  logic                  return_beat,
  input  logic [BEAT_WIDTH-1:0] return_data,

  // uncorrectable errors of evict beats, seen on the bank return ports
  input  logic [BANKS-1:0]                    rd_valid,
  input  logic [BANKS-1:0][BANK_ID_WIDTH-1:0] rd_id,
  input  logic [BANKS-1:0]                    rd_beat,
  input  logic [BANKS-1:0]                    rd_err,

  // victim data from rxdat
  input  logic                  victim_valid,
  input  logic [1:0]            victim_index,
  input  logic                  victim_beat,
  input  logic [BEAT_WIDTH-1:0] victim_data,

  // memory write grants and completions
  input  logic                  response_valid,
  input  logic                  response_grant,
  input  stxn_t                 response_stxn,

  // memory write requests
  output logic                txreq_request,
  output address_t            txreq_address,
  output logic [1:0]          txreq_index,
  input  logic                txreq_ack,

  // memory write data once granted, on txdat three cycles after the acknowledge
  output logic                  data_request,
  output logic [1:0]            data_index,
  output logic                  data_beat,
  input  logic                  data_ack,
  output logic [BEAT_WIDTH-1:0] data,
  output logic                  data_err,

  output logic [WB_BUFFERS-1:0]     live,
  output address_t [WB_BUFFERS-1:0] address
);

  logic [WB_BUFFERS-1:0]                 free_select;
  logic [WB_BUFFERS-1:0]                 txreq_want;
  logic [WB_BUFFERS-1:0]                 txreq_select;
  logic [WB_BUFFERS-1:0]                 data_want;
  logic [WB_BUFFERS-1:0]                 data_select;
  logic [WB_BUFFERS-1:0]                 next_beat;
  logic [WB_BUFFERS-1:0][BEAT_WIDTH-1:0] data_part;
  logic [WB_BUFFERS-1:0]                 err_part;
  logic [BANKS-1:0]                      evict_err;
  logic [WB_BUFFERS-1:0]                 data_stage1;
  logic [WB_BUFFERS-1:0]                 data_stage2;
  logic                                  beat_stage1;
  logic                                  beat_stage2;

  // allocation
  assign free_select = ~live & (live + WB_BUFFERS'(1));
  assign alloc_grant = alloc_request && free_select != '0;

  always_comb begin
    alloc_index = '0;
    for (int i = 0; i < WB_BUFFERS; i++) begin
      if (free_select[i]) begin
        alloc_index = alloc_index | 2'(i);
      end
    end
  end

  // memory write requests
  assign txreq_select = txreq_want & (~txreq_want + WB_BUFFERS'(1));
  assign txreq_request = txreq_want != '0;

  always_comb begin
    txreq_address = '0;
    txreq_index = '0;
    for (int i = 0; i < WB_BUFFERS; i++) begin
      if (txreq_select[i]) begin
        txreq_address = txreq_address | address[i];
        txreq_index = txreq_index | 2'(i);
      end
    end
  end

  // memory write data, beat 0 first
  assign data_select = data_want & (~data_want + WB_BUFFERS'(1));
  assign data_request = data_want != '0;

  always_comb begin
    data_index = '0;
    data_beat = 1'b0;
    for (int i = 0; i < WB_BUFFERS; i++) begin
      if (data_select[i]) begin
        data_index = data_index | 2'(i);
        data_beat = data_beat | next_beat[i];
      end
    end
  end

  // the beat reaches txdat three cycles after its acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      data_stage1 <= '0;
      data_stage2 <= '0;
    end else begin
      data_stage1 <= data_ack ? data_select : '0;
      data_stage2 <= data_stage1;
    end
  end

  always_ff @(posedge clk) begin
    beat_stage1 <= data_beat;
    beat_stage2 <= beat_stage1;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign evict_err[b] = rd_valid[b] & rd_err[b] & rd_id[b][4];
  end

  for (genvar i = 0; i < WB_BUFFERS; i++) begin : g_buffer
    logic                       buffer_live;
    address_t                   line;
    logic                       from_victim;
    logic                       txreq_sent;
    logic                       granted;
    logic                       response;
    logic                       grant_in;
    logic [1:0]                 beat_in;
    logic [1:0]                 beat_sent;
    logic                       allocate;
    logic                       completed;
    logic [1:0]                 write;
    logic [1:0]                 port;
    logic [1:0][BEAT_WIDTH-1:0] storage;
    logic [1:0]                 poisoned;

    assign live[i] = buffer_live;
    assign address[i] = line;
    assign allocate = alloc_grant & free_select[i];
    assign txreq_want[i] = buffer_live & ~txreq_sent;
    assign data_want[i] = buffer_live & granted & ~beat_sent[1]
                          & (beat_sent[0] ? beat_in[1] : beat_in[0]);
    assign next_beat[i] = beat_sent[0];

    // responses of another generation, or out of turn for the buffer, are stale
    // and dropped
    assign response = response_valid && response_stxn.gen == generation
                      && response_stxn.kind == STXN_WBACK
                      && response_stxn.index == 4'(i)
                      && buffer_live;
    assign grant_in = response & response_grant & txreq_sent;
    assign completed = response & ~response_grant & granted;

    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_live <= 1'b0;
        txreq_sent <= 1'b0;
        granted <= 1'b0;
        beat_in <= '0;
        beat_sent <= '0;
      end else if (allocate) begin
        buffer_live <= 1'b1;
        txreq_sent <= 1'b0;
        granted <= 1'b0;
        beat_in <= '0;
        beat_sent <= '0;
      end else begin
        if (completed) begin
          buffer_live <= 1'b0;
        end
        if (txreq_ack && txreq_select[i]) begin
          txreq_sent <= 1'b1;
        end
        if (grant_in) begin
          granted <= 1'b1;
        end
        beat_in <= beat_in | write;
        if (data_ack && data_select[i]) begin
          beat_sent <= {beat_sent[0], 1'b1};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        line <= alloc_address;
        from_victim <= alloc_victim;
      end
    end

    // an evict buffer fills from the banks and a victim buffer from rxdat
    for (genvar k = 0; k < 2; k++) begin : g_beat
      logic gated_clk;

      assign write[k] = (return_valid && return_index == 2'(i) && return_beat == 1'(k))
                        || (victim_valid && victim_index == 2'(i) && victim_beat == 1'(k));

      llc_clock_gate u_gate (
        .clk        (clk),
        .enable     (write[k] | reset),
        .test_enable(scan_enable),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        storage[k] <= from_victim ? victim_data : return_data;
      end
    end

    // one error bit a beat, sent with the beat to memory as poisoned data
    for (genvar k = 0; k < 2; k++) begin : g_err
      logic [BANKS-1:0] seen;

      for (genvar b = 0; b < BANKS; b++) begin : g_seen
        assign seen[b] = evict_err[b] && rd_id[b][1:0] == 2'(i) && rd_beat[b] == 1'(k);
      end

      always_ff @(posedge clk) begin
        if (allocate) begin
          poisoned[k] <= 1'b0;
        end else if (seen != '0) begin
          poisoned[k] <= 1'b1;
        end
      end
    end

    // read port, one-hot select from a register
    always_ff @(posedge clk) begin
      if (reset) begin
        port <= '0;
      end else begin
        port <= {data_stage2[i] & beat_stage2, data_stage2[i] & ~beat_stage2};
      end
    end

    assign data_part[i] = ({BEAT_WIDTH{port[0]}} & storage[0])
                          | ({BEAT_WIDTH{port[1]}} & storage[1]);
    assign err_part[i] = |(port & poisoned);
  end

  always_comb begin
    data = '0;
    for (int i = 0; i < WB_BUFFERS; i++) begin
      data = data | data_part[i];
    end
  end

  assign data_err = err_part != '0;

endmodule
