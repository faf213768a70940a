module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic      we_in,
  input  logic [255:0] wd_in,
  input  logic      clk,
  input  logic      ce_in
);

  logic [255:0] mem [64];

  initial begin
    for (int row = 0; row < 64; row++) begin
      mem[row] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // unknown control corrupts the array, as in the kit's model
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (int row = 0; row < 64; row++) begin
          mem[row] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end else if (llc_fault_pkg::tag_armed && llc_fault_pkg::tag_rows[addr_in]) begin
        rd_out <= mem[addr_in] ^ llc_fault_pkg::tag_flip;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
