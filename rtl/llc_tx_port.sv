module llc_tx_port #(
  parameter int WIDTH = 8,
  // the data field below the header needs no reset
  parameter int HEADER_WIDTH = WIDTH
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             send_valid,
  input  logic [WIDTH-1:0] send_flit,
  input  logic             spend,
  output logic [4:0]       count,
  output logic             port_valid,
  output logic [WIDTH-1:0] port_flit,
  input  logic             port_credit
);

  logic       credit_q;
  logic [4:0] held;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_flit[WIDTH-1 -: HEADER_WIDTH] <= '0;
    end else begin
      port_flit[WIDTH-1 -: HEADER_WIDTH] <= send_flit[WIDTH-1 -: HEADER_WIDTH];
    end
  end

  if (HEADER_WIDTH < WIDTH) begin : g_data
    always_ff @(posedge clk) begin
      port_flit[WIDTH-HEADER_WIDTH-1:0] <= send_flit[WIDTH-HEADER_WIDTH-1:0];
    end
  end

  // credits granted by the crosspoint, counted from zero after reset and usable
  // in the cycle after the input register takes them
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
      held <= '0;
    end else begin
      credit_q <= port_credit;
      held <= count - 5'(spend);
    end
  end

  assign count = held + 5'(credit_q);

endmodule
