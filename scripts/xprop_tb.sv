module llc_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import llc_pkg::*;

  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 200;
  localparam int TX_CREDITS = 4;
  localparam int MEMORY_DELAY = 8;
  localparam int DRAIN_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;
  localparam int CYCLE_LIMIT = 5000;

  logic clk;
  logic por_n;
  logic rst_n;
  logic scan_enable;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic mesh_rst_n;
  logic mesh_rxreq_valid;
  rxreq_flit_t mesh_rxreq_flit;
  logic mesh_rxreq_credit;
  logic mesh_rxdat_valid;
  rxdat_flit_t mesh_rxdat_flit;
  logic mesh_rxdat_credit;
  logic mesh_rxrsp_valid;
  rxrsp_flit_t mesh_rxrsp_flit;
  logic mesh_rxrsp_credit;
  logic mesh_txreq_valid;
  txreq_flit_t mesh_txreq_flit;
  logic mesh_txreq_credit;
  logic mesh_txdat_valid;
  txdat_flit_t mesh_txdat_flit;
  logic mesh_txdat_credit;
  logic mesh_txrsp_valid;
  txrsp_flit_t mesh_txrsp_flit;
  logic mesh_txrsp_credit;
  logic [FT_WIDTH-1:0] ft_we_in;
  logic [FT_WIDTH-1:0] ft_ew_out;
  logic [FT_WIDTH-1:0] ft_ew_in;
  logic [FT_WIDTH-1:0] ft_we_out;

  llc_slice dut (
    .clk              (clk),
    .por_n            (por_n),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mesh_rst_n       (mesh_rst_n),
    .mesh_rxreq_valid (mesh_rxreq_valid),
    .mesh_rxreq_flit  (mesh_rxreq_flit),
    .mesh_rxreq_credit(mesh_rxreq_credit),
    .mesh_rxdat_valid (mesh_rxdat_valid),
    .mesh_rxdat_flit  (mesh_rxdat_flit),
    .mesh_rxdat_credit(mesh_rxdat_credit),
    .mesh_rxrsp_valid (mesh_rxrsp_valid),
    .mesh_rxrsp_flit  (mesh_rxrsp_flit),
    .mesh_rxrsp_credit(mesh_rxrsp_credit),
    .mesh_txreq_valid (mesh_txreq_valid),
    .mesh_txreq_flit  (mesh_txreq_flit),
    .mesh_txreq_credit(mesh_txreq_credit),
    .mesh_txdat_valid (mesh_txdat_valid),
    .mesh_txdat_flit  (mesh_txdat_flit),
    .mesh_txdat_credit(mesh_txdat_credit),
    .mesh_txrsp_valid (mesh_txrsp_valid),
    .mesh_txrsp_flit  (mesh_txrsp_flit),
    .mesh_txrsp_credit(mesh_txrsp_credit),
    .ft_we_in         (ft_we_in),
    .ft_ew_out        (ft_ew_out),
    .ft_ew_in         (ft_ew_in),
    .ft_we_out        (ft_we_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  // control outputs
  localparam int CONTROLS = 47;

  logic [CONTROLS-1:0] controls;
  string control_names [CONTROLS];

  assign controls = {scan_out, mesh_rst_n, mesh_rxreq_credit, mesh_rxdat_credit, mesh_rxrsp_credit,
                     mesh_txreq_valid, mesh_txdat_valid, mesh_txrsp_valid};

  initial begin
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      control_names[bit_index + 7] = $sformatf("scan_out[%0d]", bit_index);
    end
    control_names[6] = "mesh_rst_n";
    control_names[5] = "mesh_rxreq_credit";
    control_names[4] = "mesh_rxdat_credit";
    control_names[3] = "mesh_rxrsp_credit";
    control_names[2] = "mesh_txreq_valid";
    control_names[1] = "mesh_txdat_valid";
    control_names[0] = "mesh_txrsp_valid";
  end

  // checked from the release of the reset pins to the end, once a cycle
  longint unsigned cycle;
  bit checking;
  int checked_cycles;
  int unknown_cycles;
  int reported;
  int first_unknown [CONTROLS];

  initial begin
    cycle = 0;
    checking = 1'b0;
    checked_cycles = 0;
    unknown_cycles = 0;
    reported = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
    end
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
    checked_cycles <= checked_cycles + int'(checking);
    if (checking && $isunknown(controls)) begin
      unknown_cycles = unknown_cycles + 1;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index]) && first_unknown[index] < 0) begin
          first_unknown[index] = int'(cycle);
          if (reported < REPORT_LIMIT) begin
            $display("unknown: %s is %b in cycle %0d", control_names[index], controls[index], cycle);
          end
          reported = reported + 1;
        end
      end
    end
  end

  // rx credits granted by the slice, counted from zero while it is in reset
  int rxreq_granted;
  int rxdat_granted;
  int rxrsp_granted;

  always @(negedge clk) begin
    if (mesh_rst_n !== 1'b1) begin
      rxreq_granted <= 0;
      rxdat_granted <= 0;
      rxrsp_granted <= 0;
    end else begin
      rxreq_granted <= rxreq_granted + int'(mesh_rxreq_credit === 1'b1);
      rxdat_granted <= rxdat_granted + int'(mesh_rxdat_credit === 1'b1);
      rxrsp_granted <= rxrsp_granted + int'(mesh_rxrsp_credit === 1'b1);
    end
  end

  // tx credits granted to the slice once it is out of reset, one back for each
  // transfer taken
  int txreq_owed;
  int txdat_owed;
  int txrsp_owed;

  always @(negedge clk) begin
    if (mesh_rst_n !== 1'b1) begin
      mesh_txreq_credit <= 1'b0;
      mesh_txdat_credit <= 1'b0;
      mesh_txrsp_credit <= 1'b0;
      txreq_owed <= TX_CREDITS;
      txdat_owed <= TX_CREDITS;
      txrsp_owed <= TX_CREDITS;
    end else begin
      mesh_txreq_credit <= txreq_owed > 0;
      mesh_txdat_credit <= txdat_owed > 0;
      mesh_txrsp_credit <= txrsp_owed > 0;
      txreq_owed <= txreq_owed - int'(txreq_owed > 0) + int'(mesh_txreq_valid === 1'b1);
      txdat_owed <= txdat_owed - int'(txdat_owed > 0) + int'(mesh_txdat_valid === 1'b1);
      txrsp_owed <= txrsp_owed - int'(txrsp_owed > 0) + int'(mesh_txrsp_valid === 1'b1);
    end
  end

  // memory and requester beats, sent in order when a credit is held
  localparam int BEAT_SLOTS = 64;

  rxdat_flit_t beat_queue [BEAT_SLOTS];
  longint unsigned beat_ready [BEAT_SLOTS];
  int beat_head;
  int beat_tail;
  stxn_t completion_queue [BEAT_SLOTS];
  longint unsigned completion_ready [BEAT_SLOTS];
  int completion_head;
  int completion_tail;

  task automatic push_beat(input stxn_t stxn, input logic beat, input longint unsigned ready);
    rxdat_flit_t flit;
    flit.stxn = stxn;
    flit.beat = beat;
    flit.data = {8{32'h5a5a0000 | 32'(beat_tail)}};
    beat_queue[beat_tail % BEAT_SLOTS] = flit;
    beat_ready[beat_tail % BEAT_SLOTS] = ready;
    beat_tail = beat_tail + 1;
  endtask

  int memory_reads;
  int memory_writes;
  int grants;
  int completions;
  int read_beats;

  always @(negedge clk) begin
    if (mesh_txreq_valid === 1'b1) begin
      if (mesh_txreq_flit.write) begin
        completion_queue[completion_tail % BEAT_SLOTS] = mesh_txreq_flit.stxn;
        completion_ready[completion_tail % BEAT_SLOTS] = cycle + MEMORY_DELAY;
        completion_tail = completion_tail + 1;
        memory_writes = memory_writes + 1;
      end else begin
        push_beat(mesh_txreq_flit.stxn, 1'b0, cycle + MEMORY_DELAY);
        push_beat(mesh_txreq_flit.stxn, 1'b1, cycle + MEMORY_DELAY);
        memory_reads = memory_reads + 1;
      end
    end
    if (mesh_txrsp_valid === 1'b1) begin
      if (mesh_txrsp_flit.comp) begin
        completions = completions + 1;
      end else begin
        grants = grants + 1;
        push_beat(mesh_txrsp_flit.stxn, 1'b0, cycle + 2);
        if (mesh_txrsp_flit.stxn.kind == STXN_VICTIM) begin
          push_beat(mesh_txrsp_flit.stxn, 1'b1, cycle + 2);
        end
      end
    end
    if (mesh_txdat_valid === 1'b1 && !mesh_txdat_flit.to_mem) begin
      read_beats = read_beats + 1;
    end
  end

  int rxdat_sent;
  int rxrsp_sent;

  always @(negedge clk) begin
    mesh_rxdat_valid <= 1'b0;
    mesh_rxrsp_valid <= 1'b0;
    if (mesh_rst_n !== 1'b1) begin
      beat_head <= beat_tail;
      completion_head <= completion_tail;
      rxdat_sent <= 0;
      rxrsp_sent <= 0;
    end else begin
      if (beat_head != beat_tail && rxdat_granted > rxdat_sent && beat_ready[beat_head % BEAT_SLOTS] <= cycle) begin
        mesh_rxdat_valid <= 1'b1;
        mesh_rxdat_flit <= beat_queue[beat_head % BEAT_SLOTS];
        beat_head <= beat_head + 1;
        rxdat_sent <= rxdat_sent + 1;
      end
      if (completion_head != completion_tail && rxrsp_granted > rxrsp_sent && completion_ready[completion_head % BEAT_SLOTS] <= cycle) begin
        mesh_rxrsp_valid <= 1'b1;
        mesh_rxrsp_flit <= completion_queue[completion_head % BEAT_SLOTS];
        completion_head <= completion_head + 1;
        rxrsp_sent <= rxrsp_sent + 1;
      end
    end
  end

  // requests
  int rxreq_sent;

  task automatic send_request(input req_op_e op, input logic [LA_WIDTH-1:0] la, input int txn);
    rxreq_flit_t flit;
    while (rxreq_granted <= rxreq_sent) begin
      @(negedge clk);
    end
    rxreq_sent = rxreq_sent + 1;
    flit.op = op;
    flit.part = 4'd1;
    flit.src = 7'd3;
    flit.txn = 8'(txn);
    flit.la = la;
    mesh_rxreq_valid <= 1'b1;
    mesh_rxreq_flit <= flit;
    @(negedge clk);
    mesh_rxreq_valid <= 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic reset_pins(input bit power_on, input bit warm);
    @(negedge clk);
    rst_n <= !warm;
    por_n <= !power_on;
    wait_cycles(RESET_CYCLES);
    rxreq_sent = 0;
    rst_n <= 1'b1;
    por_n <= 1'b1;
  endtask

  localparam logic [LA_WIDTH-1:0] LINE_A = 38'h01_2345_6780;
  localparam logic [LA_WIDTH-1:0] LINE_B = 38'h00_0bad_c0d8;
  localparam logic [LA_WIDTH-1:0] LINE_C = 38'h02_7777_1110;
  localparam logic [LA_WIDTH-1:0] CONFIG_LINE = {{(LA_WIDTH-6){1'b1}}, 6'd0};

  int expected_beats;
  int failures;

  initial begin
    por_n = 1'b0;
    rst_n = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    mesh_rxreq_valid = 1'b0;
    mesh_rxreq_flit = '0;
    mesh_rxdat_valid = 1'b0;
    mesh_rxdat_flit = '0;
    mesh_rxrsp_valid = 1'b0;
    mesh_rxrsp_flit = '0;
    mesh_txreq_credit = 1'b0;
    mesh_txdat_credit = 1'b0;
    mesh_txrsp_credit = 1'b0;
    ft_we_in = '0;
    ft_ew_in = '0;
    rxreq_sent = 0;
    beat_head = 0;
    beat_tail = 0;
    completion_head = 0;
    completion_tail = 0;
    memory_reads = 0;
    memory_writes = 0;
    grants = 0;
    completions = 0;
    read_beats = 0;
    failures = 0;

    // power-on reset with both pins, then idle
    reset_pins(1'b1, 1'b1);
    checking = 1'b1;
    $display("reset pins released in cycle %0d", cycle);
    wait_cycles(IDLE_CYCLES);

    // read miss and fill, read hit, victim write, clean victim, configuration read
    send_request(REQ_READ, LINE_A, 1);
    wait_cycles(60);
    send_request(REQ_READ, LINE_A, 2);
    send_request(REQ_WRITE_DIRTY, LINE_B, 3);
    send_request(REQ_WRITE_CLEAN, LINE_C, 4);
    send_request(REQ_READ, CONFIG_LINE, 5);
    wait_cycles(80);
    send_request(REQ_READ, LINE_B, 6);
    expected_beats = 2 + 2 + 1 + 2;
    wait_cycles(DRAIN_CYCLES);

    if (read_beats != expected_beats || memory_reads < 1 || grants < 2) begin
      $display("FAIL traffic: %0d of %0d read beats, %0d memory reads, %0d grants, %0d completions",
               read_beats, expected_beats, memory_reads, grants, completions);
      failures = failures + 1;
    end else begin
      $display("traffic: %0d read beats, %0d memory reads, %0d memory writes, %0d grants, %0d completions",
               read_beats, memory_reads, memory_writes, grants, completions);
    end

    // warm reset alone after traffic, then one read
    reset_pins(1'b0, 1'b1);
    wait_cycles(IDLE_CYCLES);
    read_beats = 0;
    send_request(REQ_READ, LINE_A, 7);
    wait_cycles(DRAIN_CYCLES);
    if (read_beats != 2) begin
      $display("FAIL traffic: %0d of 2 read beats after the warm reset", read_beats);
      failures = failures + 1;
    end

    // power-on reset alone after traffic, then one read
    reset_pins(1'b1, 1'b0);
    wait_cycles(IDLE_CYCLES);
    read_beats = 0;
    send_request(REQ_READ, LINE_C, 8);
    wait_cycles(DRAIN_CYCLES);
    if (read_beats != 2) begin
      $display("FAIL traffic: %0d of 2 read beats after the power-on reset", read_beats);
      failures = failures + 1;
    end

    finish();
  end

  task automatic finish();
    if (unknown_cycles > 0) begin
      $display("FAIL unknowns: %0d control outputs unknown in %0d of %0d cycles", reported, unknown_cycles, checked_cycles);
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("PASS xprop: %0d control outputs known in every one of %0d cycles after the reset pins were released",
               CONTROLS, checked_cycles);
    end
    $finish;
  endtask

  // the traffic above stalls when credits are unknown
  always @(negedge clk) begin
    if (cycle == CYCLE_LIMIT) begin
      $display("FAIL watchdog: traffic not done after %0d cycles", cycle);
      failures = failures + 1;
      finish();
    end
  end

endmodule
