module llc_bank_return
  import llc_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_enable,

  input  logic                             line_valid,
  input  logic [BANK_ID_WIDTH-1:0]         line_id,
  input  logic [LINE_WIDTH-1:0]            line_data,
  input  logic [LINE_WIDTH/BEAT_WIDTH-1:0] line_err,

  input  logic                             pop,
  output logic                             rd_valid,
  output logic [BANK_ID_WIDTH-1:0]         rd_id,
  output logic                             rd_beat,
  output logic                             rd_err,
  output logic [BEAT_WIDTH-1:0]            rd_data
);

  localparam int BEATS = LINE_WIDTH / BEAT_WIDTH;
  localparam int POINTER_WIDTH = $clog2(BANK_RET_DEPTH);

  // pointers
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     beat;
  logic [POINTER_WIDTH:0]   count;
  logic                     free;

  assign free = pop & beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      beat <= 1'b0;
      count <= '0;
    end else begin
      if (line_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        beat <= ~beat;
      end
      if (free) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (line_valid && !free) begin
        count <= count + 1'b1;
      end else if (free && !line_valid) begin
        count <= count - 1'b1;
      end
    end
  end

  // line storage
  logic [LINE_WIDTH-1:0]    entry_data [BANK_RET_DEPTH];
  logic [BEATS-1:0]         entry_err  [BANK_RET_DEPTH];
  logic [BANK_ID_WIDTH-1:0] entry_id   [BANK_RET_DEPTH];

  for (genvar e = 0; e < BANK_RET_DEPTH; e++) begin : g_entry
    logic                     entry_clk;
    logic [LINE_WIDTH-1:0]    data_q;
    logic [BEATS-1:0]         err_q;
    logic [BANK_ID_WIDTH-1:0] id_q;

    llc_clock_gate u_gate (
      .clk        (clk),
      .enable     ((line_valid & (write_pointer == POINTER_WIDTH'(e))) | reset),
      .test_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        data_q <= '0;
        err_q <= '0;
        id_q <= '0;
      end else begin
        data_q <= line_data;
        err_q <= line_err;
        id_q <= line_id;
      end
    end

    assign entry_data[e] = data_q;
    assign entry_err[e] = err_q;
    assign entry_id[e] = id_q;
  end

  // next beat from the oldest stored line, else straight from correction
  logic                     stored;
  logic [BEAT_WIDTH-1:0]    next_data;
  logic                     next_err;
  logic [BANK_ID_WIDTH-1:0] next_id;

  assign stored = count != '0;
  assign next_data = stored ? entry_data[read_pointer][BEAT_WIDTH*beat +: BEAT_WIDTH] : line_data[BEAT_WIDTH-1:0];
  assign next_err = stored ? entry_err[read_pointer][beat] : line_err[0];
  assign next_id = stored ? entry_id[read_pointer] : line_id;

  // output register
  logic output_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= pop;
    end
  end

  llc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (pop | reset),
    .test_enable(scan_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      rd_id <= '0;
      rd_beat <= 1'b0;
      rd_err <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_id <= next_id;
      rd_beat <= beat;
      rd_err <= next_err;
      rd_data <= next_data;
    end
  end

endmodule
