module llc_config
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_enable,
  input  logic [GEN_WIDTH-1:0] generation,

  // configuration requests from the issue decision
  input  logic                 issue_valid,
  input  logic                 issue_write,
  input  logic [RID_WIDTH-1:0] issue_rid,

  // configuration data beat
  input  logic                        data_valid,
  input  stxn_t                       data_stxn,
  input  logic [PARTITIONS*WAYS-1:0]  data,

  output logic idle,
  output logic hold,

  // grant and completion
  output logic                 response_request,
  output logic                 response_complete,
  output logic [RID_WIDTH-1:0] response_rid,
  input  logic                 response_ack,

  // read data
  output logic                 read_request,
  output logic [RID_WIDTH-1:0] read_rid,
  input  logic                 read_ack,

  output logic [PARTITIONS-1:0][WAYS-1:0] masks
);

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    READ     = 3'd1,
    GRANT    = 3'd2,
    DATA     = 3'd3,
    COMPLETE = 3'd4
  } state_e;

  state_e               state;
  logic [RID_WIDTH-1:0] rid;
  logic                 mask_write;
  logic                 gated_clk;

  assign mask_write = state == DATA && data_valid && data_stxn.gen == generation
                      && data_stxn.kind == STXN_CONFIG && data_stxn.index == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (issue_valid && issue_write) begin
            state <= GRANT;
          end else if (issue_valid) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_ack) begin
            state <= IDLE;
          end
        end
        GRANT: begin
          if (response_ack) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (mask_write) begin
            state <= COMPLETE;
          end
        end
        COMPLETE: begin
          if (response_ack) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rid <= '0;
    end else if (state == IDLE && issue_valid) begin
      rid <= issue_rid;
    end
  end

  assign idle = state == IDLE;
  assign hold = state == GRANT || state == DATA || state == COMPLETE;
  assign response_request = state == GRANT || state == COMPLETE;
  assign response_complete = state == COMPLETE;
  assign response_rid = rid;
  assign read_request = state == READ;
  assign read_rid = rid;

  // way masks, gated and reset to all ways
  llc_clock_gate u_gate (
    .clk        (clk),
    .enable     (mask_write | reset),
    .test_enable(scan_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      masks <= '1;
    end else begin
      masks <= data;
    end
  end

endmodule
