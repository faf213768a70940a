module llc_rr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;

  assign masked = request & above;

  always_comb begin
    if (masked != '0) begin
      grant = masked & (~masked + WIDTH'(1));
    end else begin
      grant = request & (~request + WIDTH'(1));
    end
  end

  // priority starts just above the last winner
  always_ff @(posedge clk) begin
    if (reset) begin
      above <= '1;
    end else if (advance && grant != '0) begin
      above <= ~(grant | (grant - WIDTH'(1)));
    end
  end

endmodule
