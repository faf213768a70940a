module llc_bank_read_path
  import llc_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_enable,

  input  logic                               macro_valid,
  input  logic                               macro_half,
  input  logic [BANK_ID_WIDTH-1:0]           macro_id,
  input  logic [1:0][LINE_WIDTH-1:0]         macro_data,
  input  logic [1:0][LINE_WIDTH/8-1:0]       macro_check,

  output logic                               fix_valid,
  output logic [BANK_ID_WIDTH-1:0]           fix_id,
  output logic [LINE_WIDTH-1:0]              fix_data,
  output logic [LINE_WIDTH/BEAT_WIDTH-1:0]   fix_err
);

  localparam int WORDS = LINE_WIDTH / 64;
  localparam int BEAT_WORDS = BEAT_WIDTH / 64;

  // macro output register
  logic                     line_valid;
  logic [BANK_ID_WIDTH-1:0] line_id;
  logic [LINE_WIDTH-1:0]    line_data;
  logic [LINE_WIDTH/8-1:0]  line_check;
  logic                     line_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      line_id <= '0;
    end else begin
      line_valid <= macro_valid;
      line_id <= macro_id;
    end
  end

  llc_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (macro_valid | reset),
    .test_enable(scan_enable),
    .gated_clk  (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (reset) begin
      line_data <= '0;
      line_check <= '0;
    end else begin
      line_data <= macro_data[macro_half];
      line_check <= macro_check[macro_half];
    end
  end

  // syndrome
  logic [LINE_WIDTH/8-1:0] recomputed;
  logic [LINE_WIDTH/8-1:0] syndrome;

  for (genvar k = 0; k < WORDS; k++) begin : g_syndrome
    llc_secded_encode u_encode (
      .data (line_data[64*k +: 64]),
      .check(recomputed[8*k +: 8])
    );
  end

  assign syndrome = recomputed ^ line_check;

  // syndrome register
  logic [LINE_WIDTH-1:0]   raw_data;
  logic [LINE_WIDTH/8-1:0] raw_syndrome;
  logic                    fix_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      fix_valid <= 1'b0;
      fix_id <= '0;
    end else begin
      fix_valid <= line_valid;
      fix_id <= line_id;
    end
  end

  llc_clock_gate u_fix_gate (
    .clk        (clk),
    .enable     (line_valid | reset),
    .test_enable(scan_enable),
    .gated_clk  (fix_clk)
  );

  always_ff @(posedge fix_clk) begin
    if (reset) begin
      raw_data <= '0;
      raw_syndrome <= '0;
    end else begin
      raw_data <= line_data;
      raw_syndrome <= syndrome;
    end
  end

  // correction
  logic [WORDS-1:0] uncorrectable;

  for (genvar k = 0; k < WORDS; k++) begin : g_correct
    llc_secded_decode u_decode (
      .data         (raw_data[64*k +: 64]),
      .syndrome     (raw_syndrome[8*k +: 8]),
      .corrected    (fix_data[64*k +: 64]),
      .uncorrectable(uncorrectable[k])
    );
  end

  for (genvar b = 0; b < LINE_WIDTH / BEAT_WIDTH; b++) begin : g_beat_err
    assign fix_err[b] = |uncorrectable[BEAT_WORDS*b +: BEAT_WORDS];
  end

endmodule
