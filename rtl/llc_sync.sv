module llc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // two-stage synchronizer, no reset because its input is the reset
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
