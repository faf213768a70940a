module llc_reset
  import llc_pkg::*;
#(
  // bank_rst_n register in the top, then the edge register in the bank
  parameter int BANK_RESET_DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 por_n,
  input  logic                 rst_n,
  output logic                 reset,
  output logic [GEN_WIDTH-1:0] generation,
  output logic                 mesh_rst_n,
  output logic                 bank_rst_n
);

  localparam int STRETCH = BANK_RESET_DEPTH + 1;
  localparam int COUNT_WIDTH = $clog2(STRETCH + 1);

  logic                   por_sync_n;
  logic                   rst_sync_n;
  logic                   request;
  logic                   reset_next;
  logic                   reset_end;
  logic                   both_low;
  logic                   power_on;
  logic [COUNT_WIDTH-1:0] stretch_count;

  llc_sync u_por_sync (
    .clk(clk),
    .d  (por_n),
    .q  (por_sync_n)
  );

  llc_sync u_rst_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_sync_n)
  );

  assign request = ~por_sync_n | ~rst_sync_n;
  assign reset_next = request | (stretch_count != '0);
  assign reset_end = reset & ~reset_next;

  // stretch past the bank reset pipeline
  always_ff @(posedge clk) begin
    if (request) begin
      stretch_count <= COUNT_WIDTH'(STRETCH);
    end else if (stretch_count != '0) begin
      stretch_count <= stretch_count - COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    reset <= reset_next;
  end

  // reset generation: cleared while both reset inputs are low together, as at
  // power-up, and advanced by one at the end of every other reset, so that
  // replies to transactions from before a reset of either input alone carry
  // another generation than the transactions after it
  assign both_low = ~por_sync_n & ~rst_sync_n;

  always_ff @(posedge clk) begin
    if (both_low) begin
      power_on <= 1'b1;
    end else if (reset_end) begin
      power_on <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (both_low) begin
      generation <= '0;
    end else if (reset_end && !power_on) begin
      generation <= generation + GEN_WIDTH'(1);
    end
  end

  // the port registers clear one edge after reset rises and leave reset one edge
  // after it falls, so the crosspoint port follows this stage rather than reset
  always_ff @(posedge clk) begin
    if (reset) begin
      mesh_rst_n <= 1'b0;
    end else begin
      mesh_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_rst_n <= 1'b0;
    end else begin
      bank_rst_n <= 1'b1;
    end
  end

endmodule
