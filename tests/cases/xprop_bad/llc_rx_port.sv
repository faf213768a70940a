module llc_rx_port #(
  parameter int WIDTH = 8,
  parameter int CREDITS = 4,
  parameter int FREE_WIDTH = 1,
  // return a credit in the cycle after its entry frees, not a cycle later
  parameter bit DIRECT = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  port_valid,
  input  logic [WIDTH-1:0]      port_flit,
  output logic                  port_credit,
  output logic                  valid,
  output logic [WIDTH-1:0]      flit,
  input  logic [FREE_WIDTH-1:0] free_count
);

  localparam int COUNT_WIDTH = $clog2(CREDITS + 1);

  logic [COUNT_WIDTH-1:0] owed;
  logic                   returning;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit <= port_flit;
  end

  // full count after reset, then one credit a cycle
  assign returning = (owed != '0) | (DIRECT && free_count != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_credit <= 1'b0;
    end else begin
      owed <= owed + COUNT_WIDTH'(free_count) - COUNT_WIDTH'(returning);
      port_credit <= returning;
    end
  end

endmodule
