module llc_wb_buffers
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_enable,
  input  logic [GEN_WIDTH-1:0] generation,

  // allocation
  input  logic                alloc_request,
  input  logic [LA_WIDTH-1:0] alloc_la,
  input  logic                alloc_victim,
  output logic                alloc_grant,
  output logic [1:0]          alloc_index,

  // evict data from the bank returns
  input  logic                  return_valid,
  input  logic [1:0]            return_index,
  input  logic                  return_beat,
  input  logic [BEAT_WIDTH-1:0] return_data,

  // victim data from rxdat
  input  logic                  victim_valid,
  input  logic [1:0]            victim_index,
  input  logic                  victim_beat,
  input  logic [BEAT_WIDTH-1:0] victim_data,

  // memory write completions
  input  logic                  response_valid,
  input  stxn_t                 response_stxn,

  // memory write requests
  output logic                txreq_request,
  output logic [LA_WIDTH-1:0] txreq_la,
  output logic [1:0]          txreq_index,
  input  logic                txreq_ack,

  // memory write data
  output logic                  data_request,
  output logic [1:0]            data_index,
  output logic                  data_beat,
  input  logic                  data_ack,
  output logic [BEAT_WIDTH-1:0] data,

  output logic [WB_BUFFERS-1:0]               live,
  output logic [WB_BUFFERS-1:0][LA_WIDTH-1:0] la
);

  logic [WB_BUFFERS-1:0]      from_victim;
  logic [WB_BUFFERS-1:0]      txreq_sent;
  logic [WB_BUFFERS-1:0][1:0] beat_in;
  logic [WB_BUFFERS-1:0][1:0] beat_sent;
  logic [WB_BUFFERS-1:0]      free_select;
  logic [WB_BUFFERS-1:0]      txreq_want;
  logic [WB_BUFFERS-1:0]      txreq_select;
  logic [WB_BUFFERS-1:0]      data_want;
  logic [WB_BUFFERS-1:0]      data_select;
  logic [WB_BUFFERS-1:0]      completed;
  logic [WB_BUFFERS-1:0][1:0] return_write;
  logic [WB_BUFFERS-1:0][1:0] victim_write;
  logic [WB_BUFFERS-1:0][1:0] port_select;
  wire  [BEAT_WIDTH-1:0]      buffer [WB_BUFFERS][2];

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
  assign txreq_want = live & ~txreq_sent;
  assign txreq_select = txreq_want & (~txreq_want + WB_BUFFERS'(1));
  assign txreq_request = txreq_want != '0;

  always_comb begin
    txreq_la = '0;
    txreq_index = '0;
    for (int i = 0; i < WB_BUFFERS; i++) begin
      if (txreq_select[i]) begin
        txreq_la = txreq_la | la[i];
        txreq_index = txreq_index | 2'(i);
      end
    end
  end

  // memory write data, beat 0 first
  always_comb begin
    for (int i = 0; i < WB_BUFFERS; i++) begin
      data_want[i] = live[i] & ~beat_sent[i][1]
                     & (beat_sent[i][0] ? beat_in[i][1] : beat_in[i][0]);
    end
  end

  assign data_select = data_want & (~data_want + WB_BUFFERS'(1));
  assign data_request = data_want != '0;

  always_comb begin
    data_index = '0;
    data_beat = 1'b0;
    for (int i = 0; i < WB_BUFFERS; i++) begin
      if (data_select[i]) begin
        data_index = data_index | 2'(i);
        data_beat = data_beat | beat_sent[i][0];
      end
    end
  end

  // completions of another generation are dropped
  always_comb begin
    for (int i = 0; i < WB_BUFFERS; i++) begin
      completed[i] = response_valid && response_stxn.gen == generation
                     && response_stxn.kind == STXN_WBACK
                     && response_stxn.index == 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
      txreq_sent <= '0;
      beat_in <= '0;
      beat_sent <= '0;
    end else begin
      for (int i = 0; i < WB_BUFFERS; i++) begin
        if (alloc_grant && free_select[i]) begin
          live[i] <= 1'b1;
          txreq_sent[i] <= 1'b0;
          beat_in[i] <= 2'b00;
          beat_sent[i] <= 2'b00;
        end else begin
          if (completed[i]) begin
            live[i] <= 1'b0;
          end
          if (txreq_ack && txreq_select[i]) begin
            txreq_sent[i] <= 1'b1;
          end
          if (return_write[i][0] || victim_write[i][0]) begin
            beat_in[i][0] <= 1'b1;
          end
          if (return_write[i][1] || victim_write[i][1]) begin
            beat_in[i][1] <= 1'b1;
          end
          if (data_ack && data_select[i]) begin
            beat_sent[i][data_beat] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WB_BUFFERS; i++) begin
      if (alloc_grant && free_select[i]) begin
        la[i] <= alloc_la;
        from_victim[i] <= alloc_victim;
      end
    end
  end

  // an evict buffer fills from the banks and a victim buffer from rxdat
  always_comb begin
    for (int i = 0; i < WB_BUFFERS; i++) begin
      for (int k = 0; k < 2; k++) begin
        return_write[i][k] = return_valid && return_index == 2'(i) && return_beat == 1'(k);
        victim_write[i][k] = victim_valid && victim_index == 2'(i) && victim_beat == 1'(k);
      end
    end
  end

  for (genvar i = 0; i < WB_BUFFERS; i++) begin : g_buffer
    for (genvar k = 0; k < 2; k++) begin : g_beat
      logic                  gated_clk;
      logic [BEAT_WIDTH-1:0] storage;

      llc_clock_gate u_gate (
        .clk        (clk),
        .enable     (return_write[i][k] | victim_write[i][k] | reset),
        .test_enable(scan_enable),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        storage <= from_victim[i] ? victim_data : return_data;
      end

      assign buffer[i][k] = storage;
    end
  end

  // read port, one-hot select registered a cycle ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      port_select <= '0;
    end else begin
      for (int i = 0; i < WB_BUFFERS; i++) begin
        port_select[i][0] <= data_ack & data_select[i] & ~data_beat;
        port_select[i][1] <= data_ack & data_select[i] & data_beat;
      end
    end
  end

  always_comb begin
    data = '0;
    for (int i = 0; i < WB_BUFFERS; i++) begin
      for (int k = 0; k < 2; k++) begin
        data = data | (buffer[i][k] & {BEAT_WIDTH{port_select[i][k]}});
      end
    end
  end

endmodule
