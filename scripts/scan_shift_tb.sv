module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `CHAINS;
  localparam int WIDTH = `SCAN_WIDTH;
  localparam int MARGIN = 256;
  localparam int TRANSITIONS_MINIMUM = 16;
  localparam int CYCLES = `LONGEST + MARGIN;
  localparam int MATCH_MINIMUM = 32;

  logic clk;
  logic scan_enable;
  logic [WIDTH-1:0] scan_in;
  wire [WIDTH-1:0] scan_out;

  `include "dut.svh"

  // chain table: scan_in bit, scan_out bit, flops, parity
  int chain_table [4*CHAINS];
  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES:0] observed [CHAINS];

  function automatic bit emerges(input int chain, input int delay, input bit parity);
    for (int cycle = delay; cycle <= CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ parity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int seed;
  int failed;
  int in_bit;
  int out_bit;
  int length;
  bit parity;
  int errors;
  int first_error;
  int transitions;
  int found;
  string diagnosis;
  string polarity_name [2];
  int capture_cycle;
  int low_samples;

  initial begin
    $readmemh("chains.hex", chain_table);
    polarity_name[0] = "not inverted";
    polarity_name[1] = "inverted";
    // The pattern changes in about one cycle of eight, and only in the cycles
    // whose bits reach the chain's output before the run ends. Every flop's
    // fanout toggles with it, so later changes would only cost time.
    seed = 7;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_table[4*chain+2];
      pattern[chain][0] = 1'b0;
      for (int cycle = 1; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = pattern[chain][cycle - 1] ^ ((($random(seed) & 7) == 0) && cycle <= CYCLES - length);
      end
    end

    // shift with scan_enable high: sample every output, then drive the next bit
    // +capture_cycle=N holds scan_enable low through cycle N, as a capture.
    if (!$value$plusargs("capture_cycle=%d", capture_cycle)) begin
      capture_cycle = -1;
    end
    low_samples = 0;
    clk = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      scan_enable = cycle != capture_cycle;
      #5;
      // The func mode of the constraints has no setup check on scan_out, which
      // holds only while the test controller reads it with scan_enable high.
      if (scan_enable !== 1'b1) begin
        low_samples = low_samples + 1;
        $display("FAIL scan_out sampled in cycle %0d with scan_enable %b", cycle, scan_enable);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain_table[4*chain+1]];
        if (cycle < CYCLES) begin
          scan_in[chain_table[4*chain]] = pattern[chain][cycle];
        end
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // A bit driven before edge c leaves the chain of L flops after edge c+L-1,
    // so the output sampled before edge c equals the input of cycle c-L.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      in_bit = chain_table[4*chain];
      out_bit = chain_table[4*chain+1];
      length = chain_table[4*chain+2];
      parity = chain_table[4*chain+3][0];
      errors = 0;
      first_error = -1;
      transitions = 0;
      for (int cycle = 1; cycle <= CYCLES - length; cycle++) begin
        transitions = transitions + int'(pattern[chain][cycle] != pattern[chain][cycle - 1]);
      end
      for (int cycle = length; cycle <= CYCLES; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ parity)) begin
          errors = errors + 1;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end
      if (length == 0 || transitions < TRANSITIONS_MINIMUM) begin
        failed = failed + 1;
        $display("FAIL chain scan_in[%0d] to scan_out[%0d]: %0d flops, %0d pattern transitions checked, too few to judge",
                 in_bit, out_bit, length, transitions);
      end else if (errors == 0) begin
        $display("PASS chain scan_in[%0d] to scan_out[%0d]: %0d flops, %s, %0d bits with %0d transitions checked",
                 in_bit, out_bit, length, polarity_name[parity], CYCLES + 1 - length, transitions);
      end else begin
        failed = failed + 1;
        found = -1;
        for (int delay = 0; delay <= CYCLES - MATCH_MINIMUM && found < 0; delay++) begin
          for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
            if (emerges(chain, delay, polarity[0])) begin
              found = 2 * delay + polarity;
            end
          end
        end
        if (found < 0) begin
          diagnosis = "the pattern emerges at no delay";
        end else begin
          diagnosis = $sformatf("the pattern emerges after %0d cycles, %s", found / 2, polarity_name[found % 2]);
        end
        $display("FAIL chain scan_in[%0d] to scan_out[%0d]: %0d of %0d bits wrong, first in cycle %0d (%b), expected %0d flops, %s; %s",
                 in_bit, out_bit, errors, CYCLES + 1 - length, first_error, observed[chain][first_error], length,
                 polarity_name[parity], diagnosis);
      end
    end
    $display("scan shift: %0d chains, %0d failed, %0d shift cycles, %0d samples with scan_enable low", CHAINS, failed, CYCLES,
             low_samples);
    $finish;
  end

endmodule
