module llc_bank_write_buffer
  import llc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_enable,

  input  logic                     beat_valid,
  input  logic [BEAT_WIDTH-1:0]    beat_data,

  input  logic                     pop,
  output logic                     line_ready,
  output logic [LINE_WIDTH-1:0]    head_data,
  output logic [LINE_WIDTH/8-1:0]  head_check
);

  localparam int BEATS = LINE_WIDTH / BEAT_WIDTH;
  localparam int BEAT_WORDS = BEAT_WIDTH / 64;
  localparam int POINTER_WIDTH = $clog2(BANK_WR_DEPTH);

  // check bits of the incoming beat
  logic [BEAT_WIDTH/8-1:0] beat_check;

  for (genvar k = 0; k < BEAT_WORDS; k++) begin : g_encode
    llc_secded_encode u_encode (
      .data (beat_data[64*k +: 64]),
      .check(beat_check[8*k +: 8])
    );
  end

  // beat and line pointers
  logic                     write_beat;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   lines;
  logic                     line_done;

  assign line_done = beat_valid & write_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_beat <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      lines <= '0;
    end else begin
      if (beat_valid) begin
        write_beat <= ~write_beat;
      end
      if (line_done) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (line_done && !pop) begin
        lines <= lines + 1'b1;
      end else if (pop && !line_done) begin
        lines <= lines - 1'b1;
      end
    end
  end

  // a line write may go once its last beat is stored by the end of this cycle
  assign line_ready = (lines != '0) | line_done;

  // storage, one clock gate per beat slot
  logic [BEAT_WIDTH-1:0]   slot_data  [BANK_WR_DEPTH][BEATS];
  logic [BEAT_WIDTH/8-1:0] slot_check [BANK_WR_DEPTH][BEATS];

  for (genvar e = 0; e < BANK_WR_DEPTH; e++) begin : g_line
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      logic                    slot_load;
      logic                    slot_clk;
      logic [BEAT_WIDTH-1:0]   data_q;
      logic [BEAT_WIDTH/8-1:0] check_q;

      assign slot_load = beat_valid & (write_pointer == POINTER_WIDTH'(e)) & (write_beat == b[0]);

      llc_clock_gate u_gate (
        .clk        (clk),
        .enable     (slot_load | reset),
        .test_enable(scan_enable),
        .gated_clk  (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (reset) begin
          data_q <= '0;
          check_q <= '0;
        end else begin
          data_q <= beat_data;
          check_q <= beat_check;
        end
      end

      assign slot_data[e][b] = data_q;
      assign slot_check[e][b] = check_q;
    end
  end

  // head line
  always_comb begin
    for (int b = 0; b < BEATS; b++) begin
      head_data[BEAT_WIDTH*b +: BEAT_WIDTH] = slot_data[read_pointer][b];
      head_check[BEAT_WIDTH/8*b +: BEAT_WIDTH/8] = slot_check[read_pointer][b];
    end
  end

endmodule
