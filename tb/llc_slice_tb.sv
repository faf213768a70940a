module llc_slice_tb;

  import llc_pkg::*;
  import llc_tb_pkg::*;
  import llc_ref_model_pkg::*;
  import llc_mem_agent_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CONFIG_SRC = 127;
  localparam int CHANNELS = 3;
  localparam int CH_REQ = 0;
  localparam int CH_DAT = 1;
  localparam int CH_RSP = 2;
  localparam int RX_CREDIT_BOUND = 4;
  localparam int INITIAL_CREDIT_BOUND = 32;
  localparam int RESET_ENTRY_BOUND = 8;
  localparam int RESET_EXIT_BOUND = 64;
  // two synchronizer stages, the reset register and the port register
  localparam int POR_SETTLE = 4;
  localparam int HIT_LATENCY_LIMIT = 11;
  localparam int RATE_TARGET_PCT = 90;
  localparam int RATE_TOLERANCE_PCT = 2;
  localparam int VICTIM_LOOKUP_STEPS = 4;
  localparam logic [5:0] SLICE_LINE_BITS = 6'h15;
  localparam int STARVE_MEMORY_CYCLES = 120;
  localparam int STARVE_STREAM_CYCLES = 4000;
  localparam int STARVE_SLACK_CYCLES = 300;
  localparam int RESERVE_MEMORY_CYCLES = 200;
  localparam int RESERVE_SPACING_CYCLES = 20;
  localparam int RESERVE_BURST = 6;
  localparam int RESERVE_RETRY_CYCLES = 6;
  localparam int RESERVE_LIMIT_CYCLES = 2000;

  // slice ports
  logic clk;
  logic por_n;
  logic rst_n;
  logic scan_enable;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic mesh_rst_n;
  logic mesh_rxreq_valid;
  logic [RXREQ_WIDTH-1:0] mesh_rxreq_flit;
  logic mesh_rxreq_credit;
  logic mesh_rxdat_valid;
  logic [RXDAT_WIDTH-1:0] mesh_rxdat_flit;
  logic mesh_rxdat_credit;
  logic mesh_rxrsp_valid;
  logic [RXRSP_WIDTH-1:0] mesh_rxrsp_flit;
  logic mesh_rxrsp_credit;
  logic mesh_txreq_valid;
  logic [TXREQ_WIDTH-1:0] mesh_txreq_flit;
  logic mesh_txreq_credit;
  logic mesh_txdat_valid;
  logic [TXDAT_WIDTH-1:0] mesh_txdat_flit;
  logic mesh_txdat_credit;
  logic mesh_txrsp_valid;
  logic [TXRSP_WIDTH-1:0] mesh_txrsp_flit;
  logic mesh_txrsp_credit;
  logic [FT_WIDTH-1:0] ft_we_in;
  logic [FT_WIDTH-1:0] ft_ew_out;
  logic [FT_WIDTH-1:0] ft_ew_in;
  logic [FT_WIDTH-1:0] ft_we_out;

  llc_slice dut (
    .clk               (clk),
    .por_n             (por_n),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .mesh_rst_n        (mesh_rst_n),
    .mesh_rxreq_valid  (mesh_rxreq_valid),
    .mesh_rxreq_flit   (mesh_rxreq_flit),
    .mesh_rxreq_credit (mesh_rxreq_credit),
    .mesh_rxdat_valid  (mesh_rxdat_valid),
    .mesh_rxdat_flit   (mesh_rxdat_flit),
    .mesh_rxdat_credit (mesh_rxdat_credit),
    .mesh_rxrsp_valid  (mesh_rxrsp_valid),
    .mesh_rxrsp_flit   (mesh_rxrsp_flit),
    .mesh_rxrsp_credit (mesh_rxrsp_credit),
    .mesh_txreq_valid  (mesh_txreq_valid),
    .mesh_txreq_flit   (mesh_txreq_flit),
    .mesh_txreq_credit (mesh_txreq_credit),
    .mesh_txdat_valid  (mesh_txdat_valid),
    .mesh_txdat_flit   (mesh_txdat_flit),
    .mesh_txdat_credit (mesh_txdat_credit),
    .mesh_txrsp_valid  (mesh_txrsp_valid),
    .mesh_txrsp_flit   (mesh_txrsp_flit),
    .mesh_txrsp_credit (mesh_txrsp_credit),
    .ft_we_in          (ft_we_in),
    .ft_ew_out         (ft_ew_out),
    .ft_ew_in          (ft_ew_in),
    .ft_we_out         (ft_we_out)
  );

  // bench state
  llc_ref_model model;
  llc_mem_agent mem;

  typedef struct {
    stxn_t stxn;
    logic beat;
    beat_t data;
    longint unsigned ready;
    bit stale;
    llc_request owner;
  } core_beat_t;

  llc_request pending [$];
  llc_request live [int];
  core_beat_t core_beats [$];
  int next_txn [128];
  int grant_delay;
  longint unsigned watchdog_limit;

  // crosspoint port
  bit reset_seen;
  bit port_in_reset;
  bit cause_por;
  bit cause_warm;
  bit both_low;
  logic [GEN_WIDTH-1:0] gen;
  int por_left;
  int rst_left;
  longint unsigned pin_assert_cycle;
  longint unsigned pin_release_cycle;
  bit pin_reset_open;
  longint unsigned reset_exit_cycle;
  longint unsigned reset_entry_cycle;
  int resets_seen;

  int rx_full [CHANNELS];
  int rx_held [CHANNELS];
  int rx_initial [CHANNELS];
  cycle_fifo rx_sent_cycle [CHANNELS];
  longint unsigned first_credit_cycle [CHANNELS];
  longint unsigned first_send_cycle [CHANNELS];
  int rx_credit_latency_max;
  bit rxdat_turn;

  int tx_limit [CHANNELS];
  int tx_delay [CHANNELS];
  int tx_given [CHANNELS];
  cycle_fifo tx_free_at [CHANNELS];

  // feedthrough
  logic [FT_WIDTH-1:0] ft_we_last;
  logic [FT_WIDTH-1:0] ft_ew_last;
  longint unsigned ft_checked;
  longint unsigned ft_checked_in_reset;

  // fault injection, applied on the falling edge
  bit fault_request;
  int fault_kind;
  int fault_row;
  logic [63:0] fault_tag_rows;
  logic [255:0] fault_flip;
  bit fault_double;

  // counters for expect
  int count_memrd;
  int count_memwr;
  int count_grant;
  int count_comp;
  int count_reads;
  int count_failed;

  // reads queued behind a victim write of their line
  int victim_read_count;
  int victim_read_fast;
  int victim_read_min;
  int back_to_back_cycles;

  // measurement window
  bit measure_on;
  longint unsigned measure_cycles;
  longint unsigned measure_req;
  longint unsigned measure_txdat;
  longint unsigned measure_rxdat;
  longint unsigned measure_no_credit;
  longint unsigned measure_no_request;

  // latency of reads marked for it
  int last_latency;
  int max_latency;
  int latency_samples;

  // clock
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    clk = 1'b0;
    por_n = 1'b0;
    rst_n = 1'b1;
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
    ft_we_last = '0;
    ft_ew_last = '0;
    ft_checked = 0;
    ft_checked_in_reset = 0;
    model = new();
    mem = new(model);
    for (int s = 0; s < 128; s++) begin
      next_txn[s] = 0;
    end
    grant_delay = 0;
    watchdog_limit = 400000;
    reset_seen = 1'b0;
    port_in_reset = 1'b0;
    cause_por = 1'b1;
    cause_warm = 1'b1;
    both_low = 1'b0;
    gen = '0;
    por_left = 8;
    rst_left = 8;
    pin_assert_cycle = 0;
    pin_release_cycle = 0;
    pin_reset_open = 1'b1;
    reset_exit_cycle = 0;
    reset_entry_cycle = 0;
    resets_seen = 0;
    rx_full[CH_REQ] = RXREQ_CREDITS;
    rx_full[CH_DAT] = RXDAT_CREDITS;
    rx_full[CH_RSP] = RXRSP_CREDITS;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      rx_sent_cycle[ch] = new();
      tx_free_at[ch] = new();
      rx_held[ch] = 0;
      rx_initial[ch] = 0;
      first_credit_cycle[ch] = 0;
      first_send_cycle[ch] = 0;
      tx_limit[ch] = 8;
      tx_delay[ch] = 0;
      tx_given[ch] = 0;
    end
    rx_credit_latency_max = 0;
    rxdat_turn = 1'b0;
    fault_request = 1'b0;
    fault_kind = 0;
    fault_row = 0;
    fault_tag_rows = '0;
    fault_flip = '0;
    fault_double = 1'b0;
    count_memrd = 0;
    count_memwr = 0;
    count_grant = 0;
    count_comp = 0;
    count_reads = 0;
    count_failed = 0;
    victim_read_count = 0;
    victim_read_fast = 0;
    victim_read_min = -1;
    back_to_back_cycles = -1;
    measure_on = 1'b0;
    measure_cycles = 0;
    measure_req = 0;
    measure_txdat = 0;
    measure_rxdat = 0;
    measure_no_credit = 0;
    measure_no_request = 0;
    last_latency = -1;
    max_latency = -1;
    latency_samples = 0;
    llc_fault_pkg::data_armed = 1'b0;
    llc_fault_pkg::check_armed = 1'b0;
    llc_fault_pkg::tag_armed = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    #(low_ns);
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  // the port model runs on the falling edge: it samples what the slice drives in
  // this cycle and drives the inputs that the slice takes at the next rising edge
  always @(negedge clk) begin
    kernel();
  end

  function automatic void kernel();
    cycle++;
    feedthrough();
    reset_pins();
    apply_fault();

    // outputs are judged only once the power-on reset has acted
    // Until por_n has crossed to the port register, mesh_rst_n holds whatever
    // the flip-flops powered up with, and a netlist run started from random
    // values can show it low, then high, then low.
    if (!reset_seen) begin
      if (mesh_rst_n === 1'b0 && cycle > POR_SETTLE) begin
        reset_seen = 1'b1;
        enter_port_reset();
        drive_idle();
        return;
      end else begin
        drive_idle();
        if (cycle > 64) begin
          fail("mesh_rst_n never went low after power-on reset");
          end_run();
        end
        return;
      end
    end

    if ($isunknown(mesh_rst_n)) begin
      fail("mesh_rst_n is unknown");
    end
    if (mesh_rst_n !== 1'b1) begin
      if (!port_in_reset) begin
        enter_port_reset();
      end
      quiet_in_reset();
      drive_idle();
      reset_bounds();
      return;
    end
    if (port_in_reset) begin
      leave_port_reset();
    end
    reset_bounds();

    unknown_outputs();
    receive_tx();
    mem.tick();
    send_rx();
    take_rx_credits();
    return_tx_credits();

    if (measure_on) begin
      measure_cycles++;
      if (pending.size() == 0) begin
        measure_no_request++;
      end else if (!mesh_rxreq_valid) begin
        measure_no_credit++;
      end
    end
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", watchdog_limit));
      dump_state();
      end_run();
    end
    if (errors >= max_errors) begin
      dump_state();
      end_run();
    end
  endfunction

  // feedthrough
  function automatic void feedthrough();
    logic [FT_WIDTH-1:0] next_we;
    logic [FT_WIDTH-1:0] next_ew;
    if (cycle > 2) begin
      if (ft_we_out !== ft_we_last) begin
        fail($sformatf("ft_we_out differs from ft_we_in of the previous cycle in bit %0d", first_difference(ft_we_out, ft_we_last)));
      end
      if (ft_ew_out !== ft_ew_last) begin
        fail($sformatf("ft_ew_out differs from ft_ew_in of the previous cycle in bit %0d", first_difference(ft_ew_out, ft_ew_last)));
      end
      ft_checked++;
      if (mesh_rst_n !== 1'b1 || por_n !== 1'b1 || rst_n !== 1'b1) begin
        ft_checked_in_reset++;
      end
    end
    for (int word = 0; word < (FT_WIDTH + 31) / 32; word++) begin
      logic [31:0] a;
      logic [31:0] b;
      a = $urandom();
      b = $urandom();
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (word * 32 + bit_index < FT_WIDTH) begin
          next_we[word*32+bit_index] = a[bit_index];
          next_ew[word*32+bit_index] = b[bit_index];
        end
      end
    end
    ft_we_in = next_we;
    ft_ew_in = next_ew;
    ft_we_last = next_we;
    ft_ew_last = next_ew;
  endfunction

  function automatic int first_difference(logic [FT_WIDTH-1:0] seen, logic [FT_WIDTH-1:0] expected);
    for (int i = 0; i < FT_WIDTH; i++) begin
      if (seen[i] !== expected[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // reset pins
  function automatic void reset_pins();
    bit por_was;
    bit rst_was;
    por_was = por_n;
    rst_was = rst_n;
    if (por_left > 0) begin
      por_n = 1'b0;
      por_left--;
    end else begin
      por_n = 1'b1;
    end
    if (rst_left > 0) begin
      rst_n = 1'b0;
      rst_left--;
    end else begin
      rst_n = 1'b1;
    end
    if (!por_n && !rst_n) begin
      both_low = 1'b1;
    end
    if ((por_was && !por_n) || (rst_was && !rst_n)) begin
      pin_assert_cycle = cycle;
      pin_reset_open = 1'b1;
    end
    if ((!por_was || !rst_was) && por_n && rst_n) begin
      pin_release_cycle = cycle;
    end
  endfunction

  function automatic void reset_bounds();
    if (pin_reset_open && !port_in_reset && reset_seen && cycle > pin_assert_cycle + RESET_ENTRY_BOUND) begin
      fail($sformatf("mesh_rst_n did not fall within %0d cycles of the reset pin", RESET_ENTRY_BOUND));
      pin_reset_open = 1'b0;
    end
    if (port_in_reset && por_n && rst_n && cycle > pin_release_cycle + RESET_EXIT_BOUND) begin
      fail($sformatf("mesh_rst_n stayed low %0d cycles after the reset pins rose", RESET_EXIT_BOUND));
      dump_state();
      end_run();
    end
  endfunction

  function automatic void enter_port_reset();
    note("crosspoint port enters reset");
    port_in_reset = 1'b1;
    reset_entry_cycle = cycle;
    pin_reset_open = 1'b0;
    resets_seen++;
    if (!cause_por && !cause_warm) begin
      fail("mesh_rst_n fell with no reset pin asserted");
    end

    // open requests are lost, and victim data granted before the reset still comes, stale
    foreach (core_beats[i]) begin
      core_beats[i].stale = 1'b1;
      core_beats[i].owner = null;
    end
    live.delete();
    mem.port_reset();
    model.reset();

    for (int ch = 0; ch < CHANNELS; ch++) begin
      rx_held[ch] = 0;
      rx_initial[ch] = 0;
      rx_sent_cycle[ch].clear();
      first_credit_cycle[ch] = 0;
      first_send_cycle[ch] = 0;
      tx_given[ch] = 0;
      tx_free_at[ch].clear();
    end
  endfunction

  function automatic void leave_port_reset();
    int i;
    port_in_reset = 1'b0;
    reset_exit_cycle = cycle;
    if (both_low) begin
      gen = '0;
    end else begin
      gen = gen + 1'b1;
    end
    cause_por = 1'b0;
    cause_warm = 1'b0;
    both_low = 1'b0;
    mem.gen = gen;

    // memory and the requesters still deliver every held reply, so none may carry the new generation
    i = mem.aliasing(gen);
    foreach (core_beats[k]) begin
      i += int'(core_beats[k].stale && core_beats[k].stxn.gen == gen);
    end
    if (i > 0) begin
      fail($sformatf("%0d replies from before the reset carry the new generation %0d, beyond the bench's reset schedule", i, gen));
    end
    note($sformatf("crosspoint port leaves reset, generation %0d", gen));
  endfunction

  function automatic void quiet_in_reset();
    if (mesh_txreq_valid !== 1'b0 || mesh_txdat_valid !== 1'b0 || mesh_txrsp_valid !== 1'b0) begin
      fail($sformatf("the slice drives a valid while mesh_rst_n is low (txreq %b txdat %b txrsp %b, cycle %0d of the reset)",
                     mesh_txreq_valid, mesh_txdat_valid, mesh_txrsp_valid, cycle - reset_entry_cycle + 1));
    end
    if (mesh_rxreq_credit !== 1'b0 || mesh_rxdat_credit !== 1'b0 || mesh_rxrsp_credit !== 1'b0) begin
      fail($sformatf("the slice returns a credit while mesh_rst_n is low (rxreq %b rxdat %b rxrsp %b, cycle %0d of the reset)",
                     mesh_rxreq_credit, mesh_rxdat_credit, mesh_rxrsp_credit, cycle - reset_entry_cycle + 1));
    end
  endfunction

  function automatic void unknown_outputs();
    if ($isunknown({mesh_txreq_valid, mesh_txdat_valid, mesh_txrsp_valid, mesh_rxreq_credit, mesh_rxdat_credit, mesh_rxrsp_credit})) begin
      fail("a valid or credit output of the slice is unknown");
    end
    if (mesh_txreq_valid === 1'b1 && $isunknown(mesh_txreq_flit)) begin
      fail("txreq flit is unknown");
    end
    if (mesh_txdat_valid === 1'b1 && $isunknown(mesh_txdat_flit[TXDAT_WIDTH-1:BEAT_WIDTH])) begin
      fail("txdat header is unknown");
    end
    if (mesh_txrsp_valid === 1'b1 && $isunknown(mesh_txrsp_flit)) begin
      fail("txrsp flit is unknown");
    end
  endfunction

  function automatic void drive_idle();
    mesh_rxreq_valid = 1'b0;
    mesh_rxdat_valid = 1'b0;
    mesh_rxrsp_valid = 1'b0;
    mesh_txreq_credit = 1'b0;
    mesh_txdat_credit = 1'b0;
    mesh_txrsp_credit = 1'b0;
  endfunction

  // faults
  function automatic void apply_fault();
    if (!fault_request) begin
      return;
    end
    fault_request = 1'b0;
    llc_fault_pkg::data_armed = 1'b0;
    llc_fault_pkg::check_armed = 1'b0;
    llc_fault_pkg::tag_armed = 1'b0;
    case (fault_kind)
      1: begin
        llc_fault_pkg::data_row = fault_row[7:0];
        llc_fault_pkg::data_flip = fault_flip[127:0];
        llc_fault_pkg::data_armed = 1'b1;
      end
      2: begin
        llc_fault_pkg::check_row = fault_row[7:0];
        llc_fault_pkg::check_flip = fault_flip[63:0];
        llc_fault_pkg::check_armed = 1'b1;
      end
      3: begin
        llc_fault_pkg::tag_rows = fault_tag_rows;
        llc_fault_pkg::tag_flip = fault_flip;
        llc_fault_pkg::tag_armed = 1'b1;
        for (int row = 0; row < SETS; row++) begin
          if (fault_tag_rows[row]) begin
            model.fuzz_row(row);
          end
        end
        foreach (live[id]) begin
          live[id].fail_possible = live[id].fail_possible | tag_fault_reaches(live[id]);
        end
      end
      default: begin
      end
    endcase
    mem.err_possible = mem.err_possible | fault_double;
    if (fault_double) begin
      foreach (live[id]) begin
        live[id].err_possible = 1'b1;
      end
    end
  endfunction

  // the slice's tx channels
  function automatic void tx_take(int ch, string name);
    if (tx_given[ch] == 0) begin
      fail($sformatf("%s transfer with no credit held", name));
    end else begin
      tx_given[ch]--;
    end
    tx_free_at[ch].push(cycle + 1 + tx_delay[ch]);
  endfunction

  function automatic void return_tx_credits();
    bit pulse [CHANNELS];
    for (int ch = 0; ch < CHANNELS; ch++) begin
      pulse[ch] = 1'b0;
      if (tx_free_at[ch].size() > 0 && tx_free_at[ch].head() <= cycle) begin
        void'(tx_free_at[ch].pop());
        if (tx_given[ch] + tx_free_at[ch].size() < tx_limit[ch]) begin
          pulse[ch] = 1'b1;
        end
      end else if (tx_given[ch] + tx_free_at[ch].size() < tx_limit[ch]) begin
        pulse[ch] = 1'b1;
      end
      if (pulse[ch]) begin
        tx_given[ch]++;
      end
    end
    mesh_txreq_credit = pulse[CH_REQ];
    mesh_txdat_credit = pulse[CH_DAT];
    mesh_txrsp_credit = pulse[CH_RSP];
  endfunction

  function automatic void receive_tx();
    txreq_flit_t request;
    txdat_flit_t data;
    txrsp_flit_t response;
    if (mesh_txreq_valid) begin
      tx_take(CH_REQ, "txreq");
      request = txreq_flit_t'(mesh_txreq_flit);
      if (request.write) begin
        count_memwr++;
      end else begin
        count_memrd++;
      end
      mem.request(request);
    end
    if (mesh_txdat_valid) begin
      tx_take(CH_DAT, "txdat");
      data = txdat_flit_t'(mesh_txdat_flit);
      if (measure_on) begin
        measure_txdat++;
      end
      if (data.to_mem) begin
        mem.write_beat(data);
      end else begin
        core_data(data);
      end
    end
    if (mesh_txrsp_valid) begin
      tx_take(CH_RSP, "txrsp");
      response = txrsp_flit_t'(mesh_txrsp_flit);
      core_response(response);
    end
  endfunction

  // scoreboard for the requesters
  function automatic void core_data(txdat_flit_t flit);
    llc_request r;
    int id;
    beat_t expected;
    id = int'(flit.id);
    if (!live.exists(id)) begin
      fail($sformatf("txdat beat %0d to requester src %0d txn %0d, which has no open request", flit.beat, flit.id[14:8], flit.id[7:0]));
      return;
    end
    r = live[id];
    if (r.op != REQ_READ) begin
      fail($sformatf("txdat beat to a write request: %s", r.text()));
      return;
    end
    if (!r.resolved) begin
      r.resolved = 1'b1;
    end
    if (r.first_beat_cycle == 0) begin
      r.first_beat_cycle = cycle;
      if (r.check_latency) begin
        last_latency = int'(cycle - r.port_cycle);
        latency_samples++;
        if (last_latency > max_latency) begin
          max_latency = last_latency;
        end
      end
    end

    if (r.config_space) begin
      if (flit.beat != 1'b0 || flit.last != 1'b1 || flit.err) begin
        fail($sformatf("configuration read beat with beat %0d last %0d err %0d", flit.beat, flit.last, flit.err));
      end
      if (flit.data !== r.config_data && !(r.config_either && flit.data === r.config_alt)) begin
        fail($sformatf("configuration read returned %h, expected %h", flit.data[127:0], r.config_data[127:0]));
      end
      finish_request(r);
      return;
    end

    if (r.got_beat[flit.beat]) begin
      fail($sformatf("beat %0d returned twice: %s", flit.beat, r.text()));
      return;
    end
    if (flit.beat == 1'b1 && !r.got_beat[0]) begin
      fail($sformatf("beat 1 before beat 0: %s", r.text()));
    end
    if (flit.last != flit.beat) begin
      fail($sformatf("beat %0d with last %0d: %s", flit.beat, flit.last, r.text()));
    end
    r.got_beat[flit.beat] = 1'b1;
    if (flit.beat == 1'b1) begin
      r.last_beat_cycle = cycle;
    end
    expected = r.data[flit.beat*BEAT_WIDTH +: BEAT_WIDTH];

    // a read that misses in a tag row whose parity fails is answered as failed
    if (flit.beat == 1'b0 && flit.err && r.fail_possible && flit.data === '0) begin
      r.failed = 1'b1;
    end
    if (r.failed) begin
      if (!flit.err || flit.data !== '0) begin
        fail($sformatf("failed read: beat %0d with err %0d and data %h.., expected err 1 and zero data: %s", flit.beat, flit.err, flit.data[127:0], r.text()));
      end
    end else if (r.err_exact) begin
      if (flit.err != r.err_beats[flit.beat]) begin
        fail($sformatf("beat %0d with err %0d, expected %0d: %s", flit.beat, flit.err, r.err_beats[flit.beat], r.text()));
      end
      if (!r.err_beats[flit.beat] && flit.data !== expected) begin
        fail($sformatf("beat %0d data %h.., expected %h..: %s", flit.beat, flit.data[127:0], expected[127:0], r.text()));
      end
      r.err_seen = r.err_seen | flit.err;
    end else if (flit.err) begin
      r.err_seen = 1'b1;
      if (!r.err_possible) begin
        fail($sformatf("beat %0d flagged uncorrectable with no double fault armed: %s", flit.beat, r.text()));
      end
    end else if (flit.data !== expected) begin
      fail($sformatf("beat %0d data %h.., expected %h..: %s", flit.beat, flit.data[127:0], expected[127:0], r.text()));
    end
    if (r.got_beat[0] && r.got_beat[1]) begin
      if (r.failed) begin
        count_failed++;
        model.drop_line(set_key(r.la), r.la);
        if (r.memrd_matched) begin
          fail($sformatf("failed read also read memory: %s", r.text()));
        end
      end else if (r.pred == PRED_ABSENT && !r.memrd_matched && !r.merge_possible) begin
        fail($sformatf("read predicted to miss returned with no memory read: %s", r.text()));
      end
      if (r.expect_fail && !r.failed) begin
        fail($sformatf("read of a line in a tag row whose parity fails was not answered as failed: %s", r.text()));
      end
      if (r.expect_err && !r.err_seen) begin
        fail($sformatf("uncorrectable fault not flagged on either beat: %s", r.text()));
      end
      victim_read_done(r);
      finish_request(r);
    end
  endfunction

  function automatic void core_response(txrsp_flit_t flit);
    llc_request r;
    int id;
    core_beat_t beat;
    id = int'({flit.src, flit.txn});
    if (!live.exists(id)) begin
      fail($sformatf("txrsp %s to src %0d txn %0d, which has no open request", flit.comp ? "completion" : "grant", flit.src, flit.txn));
      return;
    end
    r = live[id];
    if (r.op == REQ_READ) begin
      fail($sformatf("txrsp to a read: %s", r.text()));
      return;
    end

    if (!flit.comp) begin
      count_grant++;
      if (r.got_grant) begin
        fail($sformatf("second grant: %s", r.text()));
        return;
      end
      if (r.config_space) begin
        if (r.op != REQ_WRITE_DIRTY) begin
          fail($sformatf("grant to a clean write of the configuration window: %s", r.text()));
        end
        if (flit.stxn.gen != gen || flit.stxn.kind != STXN_CONFIG || flit.stxn.index != 0) begin
          fail($sformatf("configuration grant with stxn %s: %s", stxn_text(flit.stxn), r.text()));
        end
      end else begin
        if (r.expect_rsp == RSP_COMP) begin
          fail($sformatf("grant where a completion is due (line present or mask zero): %s", r.text()));
        end
        if (flit.stxn.gen != gen || flit.stxn.kind != STXN_VICTIM) begin
          fail($sformatf("victim grant with stxn %s, generation %0d expected: %s", stxn_text(flit.stxn), gen, r.text()));
        end else if (mem.entry_busy[flit.stxn.index]) begin
          fail($sformatf("victim grant names miss-status entry %0d, which is busy: %s", flit.stxn.index, r.text()));
        end
        mem.entry_busy[flit.stxn.index] = 1'b1;
      end
      r.got_grant = 1'b1;
      r.resolved = 1'b1;
      r.grant_stxn = flit.stxn;
      for (int b = 0; b < (r.config_space ? 1 : 2); b++) begin
        beat.stxn = flit.stxn;
        beat.beat = b[0];
        beat.data = r.config_space ? r.config_data : r.data[b*BEAT_WIDTH +: BEAT_WIDTH];
        beat.ready = cycle + 1 + grant_delay;
        beat.stale = 1'b0;
        beat.owner = r;
        core_beats.push_back(beat);
        r.beats_queued++;
      end
      return;
    end

    count_comp++;
    if (r.config_space) begin
      if (r.op == REQ_WRITE_DIRTY) begin
        if (!r.got_grant || r.beats_sent != 1) begin
          fail($sformatf("configuration completion before its data beat: %s", r.text()));
        end
        model.config_complete();
      end
      finish_request(r);
      return;
    end
    if (r.op == REQ_WRITE_DIRTY) begin
      fail($sformatf("completion to a dirty victim write: %s", r.text()));
      return;
    end
    if (r.got_grant) begin
      fail($sformatf("completion after a grant: %s", r.text()));
      return;
    end
    if (r.expect_rsp == RSP_GRANT) begin
      fail($sformatf("completion where a grant is due (line absent, mask nonzero): %s", r.text()));
    end
    r.resolved = 1'b1;
    finish_request(r);
  endfunction

  function automatic void finish_request(llc_request r);
    note($sformatf("done %s", r.text()));
    if (r.op == REQ_READ) begin
      count_reads++;
    end
    model.finish(r);
    live.delete(r.id);
  endfunction

  // the slice's rx channels
  function automatic bit assign_txn(llc_request r);
    for (int tries = 0; tries < 256; tries++) begin
      int txn;
      txn = next_txn[r.src];
      next_txn[r.src] = (next_txn[r.src] + 1) % 256;
      if (!live.exists(r.src * 256 + txn)) begin
        r.txn = txn;
        r.id = r.src * 256 + txn;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit err_possible_now();
    return (llc_fault_pkg::data_armed || llc_fault_pkg::check_armed) && fault_double;
  endfunction

  function automatic bit tag_fault_reaches(llc_request r);
    return llc_fault_pkg::tag_armed && r.op == REQ_READ && !r.config_space && llc_fault_pkg::tag_rows[set_of_la(r.la)];
  endfunction

  // a read that reaches the port while a victim write of its line still owes data
  function automatic void victim_read_accept(llc_request r);
    if (r.op != REQ_READ || r.config_space) begin
      return;
    end
    foreach (live[id]) begin
      if (live[id] != r && live[id].op == REQ_WRITE_DIRTY && !live[id].config_space && live[id].la == r.la) begin
        r.behind_victim = 1'b1;
      end
    end
  endfunction

  function automatic void victim_data_sent(llc_request victim);
    foreach (live[id]) begin
      if (live[id].behind_victim && live[id].victim_cycle == 0 && live[id].la == victim.la) begin
        live[id].victim_cycle = cycle;
      end
    end
  endfunction

  // the read issued straight behind the victim's line write when its first beat left
  // within back_to_back_cycles of the victim's last beat
  function automatic void victim_read_done(llc_request r);
    int latency;
    if (!r.behind_victim || r.victim_cycle == 0 || r.failed) begin
      return;
    end
    latency = int'(r.first_beat_cycle - r.victim_cycle);
    victim_read_count++;
    if (victim_read_min < 0 || latency < victim_read_min) begin
      victim_read_min = latency;
    end
    if (latency <= back_to_back_cycles) begin
      victim_read_fast++;
    end
  endfunction

  function automatic void send_rx();
    llc_request r;
    rxreq_flit_t request;
    rxdat_flit_t data;
    mem_response_t response;
    bit core_ready;
    bit mem_ready;
    core_beat_t beat;
    mem_beat_t fill;

    mesh_rxreq_valid = 1'b0;
    mesh_rxdat_valid = 1'b0;
    mesh_rxrsp_valid = 1'b0;

    if (pending.size() > 0 && rx_held[CH_REQ] > 0) begin
      r = pending[0];
      if (assign_txn(r)) begin
        void'(pending.pop_front());
        rx_held[CH_REQ]--;
        live[r.id] = r;
        model.accept(r);
        r.err_possible = err_possible_now();
        r.fail_possible = r.fail_possible | tag_fault_reaches(r);
        victim_read_accept(r);
        request.op = r.op;
        request.part = r.part[PART_WIDTH-1:0];
        request.src = r.src[SRC_WIDTH-1:0];
        request.txn = r.txn[TXN_WIDTH-1:0];
        request.la = r.la;
        mesh_rxreq_valid = 1'b1;
        mesh_rxreq_flit = request;
        if (first_send_cycle[CH_REQ] == 0) begin
          first_send_cycle[CH_REQ] = cycle;
        end
        if (measure_on) begin
          measure_req++;
        end
        note($sformatf("send %s pred %0d", r.text(), r.pred));
      end
    end

    if (rx_held[CH_DAT] > 0) begin
      core_ready = core_beats.size() > 0 && core_beats[0].ready <= cycle;
      mem_ready = mem.beat_ready();
      if (core_ready && (!mem_ready || rxdat_turn)) begin
        beat = core_beats.pop_front();
        data.stxn = beat.stxn;
        data.beat = beat.beat;
        data.data = beat.data;
        if (beat.owner != null) begin
          beat.owner.beats_sent++;
          if (beat.owner.beats_sent == beat.owner.beats_queued && !beat.owner.config_space) begin
            mem.entry_busy[beat.stxn.index] = 1'b0;
            if (beat.owner.op == REQ_WRITE_DIRTY) begin
              victim_data_sent(beat.owner);
            end
            finish_request(beat.owner);
          end
        end
        rxdat_turn = 1'b0;
      end else if (mem_ready) begin
        fill = mem.take_beat();
        data.stxn = fill.stxn;
        data.beat = fill.beat;
        data.data = fill.data;
        rxdat_turn = 1'b1;
      end
      if (core_ready || mem_ready) begin
        note($sformatf("rxdat stxn %s beat %0d", stxn_text(data.stxn), data.beat));
        rx_held[CH_DAT]--;
        rx_sent_cycle[CH_DAT].push(cycle);
        mesh_rxdat_valid = 1'b1;
        mesh_rxdat_flit = data;
        if (first_send_cycle[CH_DAT] == 0) begin
          first_send_cycle[CH_DAT] = cycle;
        end
        if (measure_on) begin
          measure_rxdat++;
        end
      end
    end

    if (rx_held[CH_RSP] > 0 && mem.response_ready()) begin
      response = mem.take_response();
      note($sformatf("rxrsp %s stxn %s%s", response.grant ? "grant" : "completion", stxn_text(response.stxn), response.stale ? " (stale)" : ""));
      rx_held[CH_RSP]--;
      rx_sent_cycle[CH_RSP].push(cycle);
      mesh_rxrsp_valid = 1'b1;
      mesh_rxrsp_flit = RXRSP_WIDTH'({response.grant, response.stxn});
      if (first_send_cycle[CH_RSP] == 0) begin
        first_send_cycle[CH_RSP] = cycle;
      end
    end
  endfunction

  function automatic void take_rx_credits();
    bit pulse [CHANNELS];
    string names [CHANNELS];
    names[CH_REQ] = "rxreq";
    names[CH_DAT] = "rxdat";
    names[CH_RSP] = "rxrsp";
    pulse[CH_REQ] = mesh_rxreq_credit;
    pulse[CH_DAT] = mesh_rxdat_credit;
    pulse[CH_RSP] = mesh_rxrsp_credit;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (pulse[ch]) begin
        rx_held[ch]++;
        if (first_credit_cycle[ch] == 0) begin
          first_credit_cycle[ch] = cycle;
        end
        if (rx_initial[ch] < rx_full[ch]) begin
          rx_initial[ch]++;
        end else if (ch != CH_REQ) begin
          if (rx_sent_cycle[ch].size() > 0) begin
            longint unsigned sent;
            sent = rx_sent_cycle[ch].pop();
            if (int'(cycle - sent) > rx_credit_latency_max) begin
              rx_credit_latency_max = int'(cycle - sent);
              note($sformatf("%s credit latency %0d (transfer in cycle %0d)", names[ch], rx_credit_latency_max, sent));
            end
          end
        end
        if (rx_held[ch] > rx_full[ch]) begin
          fail($sformatf("%s credits held by the crosspoint exceed %0d", names[ch], rx_full[ch]));
          rx_held[ch] = rx_full[ch];
        end
      end
      if (rx_initial[ch] < rx_full[ch] && cycle > reset_exit_cycle + INITIAL_CREDIT_BOUND) begin
        fail($sformatf("%s returned %0d of its %0d credits within %0d cycles of reset", names[ch], rx_initial[ch], rx_full[ch], INITIAL_CREDIT_BOUND));
        rx_initial[ch] = rx_full[ch];
      end
      if (ch != CH_REQ && rx_initial[ch] == rx_full[ch] && rx_sent_cycle[ch].size() > 0) begin
        if (cycle > rx_sent_cycle[ch].head() + RX_CREDIT_BOUND) begin
          fail($sformatf("%s credit for the transfer of cycle %0d not returned within %0d cycles", names[ch], rx_sent_cycle[ch].head(), RX_CREDIT_BOUND));
          void'(rx_sent_cycle[ch].pop());
        end
      end
    end
  endfunction

  // state for a timeout
  function automatic void dump_state();
    int shown;
    $display("state at cycle %0d: %0d queued, %0d open, %0d victim beats; rx credits held %0d/%0d/%0d; tx credits given %0d/%0d/%0d",
             cycle, pending.size(), live.num(), core_beats.size(), rx_held[CH_REQ], rx_held[CH_DAT], rx_held[CH_RSP],
             tx_given[CH_REQ], tx_given[CH_DAT], tx_given[CH_RSP]);
    $display("  %s", mem.state_text());
    shown = 0;
    foreach (live[id]) begin
      if (shown < 8) begin
        $display("  open: %s beats %0d%0d grant %0d sent %0d", live[id].text(), live[id].got_beat[0], live[id].got_beat[1], live[id].got_grant, live[id].beats_sent);
      end
      shown++;
    end
  endfunction

  function automatic void end_run();
    $display("run summary: %0d cycles, %0d resets, feedthrough checked in %0d cycles (%0d in reset), rx credit latency max %0d",
             cycle, resets_seen, ft_checked, ft_checked_in_reset, rx_credit_latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  // sequence primitives, called on the rising edge
  function automatic llc_request push(req_op_e op, int src, la_t la, int part);
    llc_request r;
    r = new(op, la, part, src);
    pending.push_back(r);
    return r;
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic throttle(int depth);
    while (pending.size() >= depth) begin
      @(posedge clk);
    end
  endtask

  function automatic bit config_write_open();
    foreach (live[id]) begin
      if (live[id].config_space && live[id].op == REQ_WRITE_DIRTY) begin
        return 1'b1;
      end
    end
    foreach (pending[i]) begin
      if (pending[i].config_space && pending[i].op == REQ_WRITE_DIRTY) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic config_write(logic [7:0] masks [PARTITIONS]);
    llc_request r;
    while (config_write_open()) begin
      @(posedge clk);
    end
    r = push(REQ_WRITE_DIRTY, CONFIG_SRC, config_la($urandom_range(63, 0)), 0);
    for (int i = 0; i < BEAT_WIDTH / 32; i++) begin
      r.config_data[i*32 +: 32] = $urandom();
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      r.config_data[p*8 +: 8] = masks[p];
    end
  endtask

  task automatic config_masks(logic [7:0] m0, logic [7:0] m1, logic [7:0] m2, logic [7:0] m3, logic [7:0] rest);
    logic [7:0] masks [PARTITIONS];
    for (int p = 0; p < PARTITIONS; p++) begin
      masks[p] = rest;
    end
    masks[0] = m0;
    masks[1] = m1;
    masks[2] = m2;
    masks[3] = m3;
    config_write(masks);
  endtask

  function automatic bit quiet();
    if (!reset_seen || port_in_reset || por_left > 0 || rst_left > 0) begin
      return 1'b0;
    end
    if (pending.size() > 0 || live.num() > 0 || core_beats.size() > 0 || !mem.idle()) begin
      return 1'b0;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (rx_held[ch] != rx_full[ch] || rx_initial[ch] != rx_full[ch]) begin
        return 1'b0;
      end
      if (tx_free_at[ch].size() > 0 || tx_given[ch] != tx_limit[ch]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(int limit = 20000);
    longint unsigned start;
    la_t lost [$];
    start = cycle;
    while (!quiet()) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        fail($sformatf("drain did not finish within %0d cycles", limit));
        dump_state();
        end_run();
      end
    end
    model.lost_lines(lost);
    foreach (lost[i]) begin
      if (i < 4) begin
        fail($sformatf("modified line %h is neither in memory nor possibly in the cache", lost[i]));
      end
    end
  endtask

  // the banks clear their tags for about 70 cycles after a reset
  task automatic wait_ready();
    drain();
    idle(100);
  endtask

  task automatic expect_count(string kind, int expected);
    int seen;
    drain();
    case (kind)
      "memrd": begin
        seen = count_memrd;
        count_memrd = 0;
      end
      "memwr": begin
        seen = count_memwr;
        count_memwr = 0;
      end
      "grant": begin
        seen = count_grant;
        count_grant = 0;
      end
      "comp": begin
        seen = count_comp;
        count_comp = 0;
      end
      "failed": begin
        seen = count_failed;
        count_failed = 0;
      end
      default: begin
        fail($sformatf("expect of unknown kind %s", kind));
        seen = expected;
      end
    endcase
    if (seen != expected) begin
      fail($sformatf("expected %0d %s, saw %0d", expected, kind, seen));
    end
  endtask

  task automatic clear_counts();
    count_failed = 0;
    count_memrd = 0;
    count_memwr = 0;
    count_grant = 0;
    count_comp = 0;
  endtask

  // resets return once the crosspoint port is in reset
  task automatic warm_reset(int cycles);
    wait_out_of_reset();
    rst_left = cycles < 1 ? 1 : cycles;
    cause_warm = 1'b1;
    wait_port_reset();
  endtask

  task automatic por_reset(int cycles);
    wait_out_of_reset();
    por_left = cycles < 1 ? 1 : cycles;
    cause_por = 1'b1;
    wait_port_reset();
  endtask

  task automatic wait_port_reset();
    longint unsigned start;
    start = cycle;
    @(posedge clk);
    while (!port_in_reset) begin
      @(posedge clk);
      if (cycle > start + 4 * RESET_ENTRY_BOUND) begin
        fail("reset did not reach mesh_rst_n");
        end_run();
      end
    end
  endtask

  task automatic wait_out_of_reset();
    while (port_in_reset || por_left > 0 || rst_left > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic arm(int kind, int row, logic [255:0] flip);
    fault_kind = kind;
    fault_row = row;
    fault_tag_rows = 64'h1 << row[5:0];
    fault_flip = flip;
    fault_double = double_fault(kind, flip);
    fault_request = 1'b1;
    @(posedge clk);
  endtask

  // one flip pattern in several tag rows at once
  task automatic arm_tag_rows(logic [63:0] rows, logic [255:0] flip);
    fault_kind = 3;
    fault_tag_rows = rows;
    fault_flip = flip;
    fault_double = 1'b0;
    fault_request = 1'b1;
    @(posedge clk);
  endtask

  task automatic disarm();
    fault_kind = 0;
    fault_double = 1'b0;
    fault_request = 1'b1;
    @(posedge clk);
  endtask

  // two flips in one 64-bit word, or in one word's eight check bits
  function automatic bit double_fault(int kind, logic [255:0] flip);
    if (kind == 1) begin
      return $countones(flip[63:0]) > 1 || $countones(flip[127:64]) > 1;
    end
    if (kind == 2) begin
      for (int word = 0; word < 8; word++) begin
        if ($countones(flip[word*8 +: 8]) > 1) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic set_credits(int ch, int credits);
    tx_limit[ch] = credits;
  endtask

  // every modified line is read back before the end of a run
  task automatic readback(int most);
    la_t lines [$];
    model.modified_lines(lines);
    lines.shuffle();
    foreach (lines[i]) begin
      if (i < most) begin
        void'(push(REQ_READ, 1, lines[i], 0));
        throttle(8);
      end
    end
    drain();
  endtask

  task automatic finish_run();
    readback(96);
    drain();
    end_run();
  endtask

  // random traffic over a small pool of lines
  task automatic random_traffic(int count, int banks, int first_set, int sets, int tags, int parts, int dirty_pct, int clean_pct, int gap_pct, int depth);
    for (int i = 0; i < count; i++) begin
      int pick;
      la_t la;
      req_op_e op;
      pick = $urandom_range(99, 0);
      la = make_la($urandom_range(banks - 1, 0), first_set + $urandom_range(sets - 1, 0), 64'(16 + $urandom_range(tags - 1, 0)));
      if (pick < dirty_pct) begin
        op = REQ_WRITE_DIRTY;
      end else if (pick < dirty_pct + clean_pct) begin
        op = REQ_WRITE_CLEAN;
      end else begin
        op = REQ_READ;
      end
      void'(push(op, $urandom_range(15, 0), la, $urandom_range(parts - 1, 0)));
      throttle(depth);
      if ($urandom_range(99, 0) < gap_pct) begin
        idle($urandom_range(12, 1));
      end
    end
  endtask

  // settings that every run and case starts from
  task automatic defaults();
    mem.delay = 4;
    mem.write_delay = 4;
    mem.hold_read = 1'b0;
    mem.hold_write = 1'b0;
    mem.hold_grant = 1'b0;
    mem.hold_stale = 1'b0;
    mem.grant_delay = 2;
    mem.pool_size = 2;
    mem.grant_order = 2;
    mem.poison_expect.delete();
    mem.order = 0;
    grant_delay = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      tx_limit[ch] = 8;
      tx_delay[ch] = 0;
    end
    if (llc_fault_pkg::data_armed || llc_fault_pkg::check_armed || llc_fault_pkg::tag_armed) begin
      disarm();
    end
    mem.err_possible = 1'b0;
  endtask

  function automatic la_t line(int bank, int set, int tag);
    return make_la(bank, set, 64'(tag));
  endfunction

  // a tag whose six-bit fold is zero, so that the set is la[8:3] under either hash
  function automatic la_t plain_line(int bank, int set, int number);
    longint unsigned tag;
    tag = longint'(number) ^ (longint'(number) << 6);
    return make_la(bank, set, tag);
  endfunction

  task automatic wait_done(llc_request r, int limit);
    longint unsigned start;
    start = cycle;
    while (!request_done(r)) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        return;
      end
    end
  endtask

  function automatic bit request_done(llc_request r);
    return r.port_cycle != 0 && !(live.exists(r.id) && live[r.id] == r);
  endfunction

  // a slice sees a single value of la[5:0], yet every bank and set must hold eight of its lines
  task automatic capacity_case();
    la_t lines [$];
    int per_key [BANKS*SETS];
    longint unsigned tag;
    la_t candidate;
    for (int key = 0; key < BANKS*SETS; key++) begin
      per_key[key] = 0;
    end
    tag = 64'h4000;
    while (lines.size() < BANKS*SETS*WAYS) begin
      for (int upper = 0; upper < 8; upper++) begin
        candidate = {tag[TAG_WIDTH-1:0], upper[2:0], SLICE_LINE_BITS};
        if (per_key[set_key(candidate)] < WAYS) begin
          per_key[set_key(candidate)]++;
          lines.push_back(candidate);
        end
      end
      tag++;
    end
    clear_counts();
    foreach (lines[i]) begin
      void'(push(REQ_WRITE_DIRTY, i % 64, lines[i], 0));
      throttle(8);
    end
    expect_count("memwr", 0);
    lines.shuffle();
    foreach (lines[i]) begin
      void'(push(REQ_READ, i % 64, lines[i], 0));
      throttle(8);
    end
    expect_count("memrd", 0);
    $display("FIGURE capacity_lines %0d", lines.size());
  endtask

  // reads, hits and misses
  task automatic run_basic();
    la_t lines [16];
    la_t extra;
    watchdog_limit = 120000;
    wait_ready();
    capacity_case();

    void'(push(REQ_READ, CONFIG_SRC, config_la(5), 0));
    expect_count("memrd", 0);

    for (int i = 0; i < 16; i++) begin
      lines[i] = line(i % 8, 3 + i / 8, 100 + i);
      void'(push(REQ_READ, i, lines[i], 0));
    end
    expect_count("memrd", 16);
    for (int i = 0; i < 16; i++) begin
      void'(push(REQ_READ, 16 + i, lines[i], 0));
    end
    expect_count("memrd", 0);

    // fills in either beat order
    for (int order = 1; order <= 2; order++) begin
      mem.order = order;
      for (int i = 0; i < 6; i++) begin
        void'(push(REQ_READ, i, line(i, 5 + order, 120 + i), 0));
      end
      expect_count("memrd", 6);
    end
    mem.order = 0;

    // clean victims: a hit completes, a miss is granted and allocated
    clear_counts();
    void'(push(REQ_WRITE_CLEAN, 3, lines[0], 0));
    expect_count("comp", 1);
    extra = line(2, 9, 300);
    void'(push(REQ_WRITE_CLEAN, 3, extra, 0));
    expect_count("grant", 1);
    void'(push(REQ_READ, 4, extra, 0));
    expect_count("memrd", 0);

    // dirty victims, hit and miss, each read back at once
    void'(push(REQ_WRITE_DIRTY, 5, lines[1], 0));
    void'(push(REQ_READ, 6, lines[1], 0));
    extra = line(3, 9, 301);
    void'(push(REQ_WRITE_DIRTY, 5, extra, 0));
    void'(push(REQ_READ, 6, extra, 0));
    expect_count("memrd", 0);
    expect_count("grant", 2);

    // random traffic with evictions
    mem.delay = 6;
    mem.write_delay = 6;
    mem.order = 2;
    random_traffic(1500, 4, 10, 2, 12, 1, 20, 10, 25, 6);
    drain();
    mem.delay = 30;
    mem.write_delay = 30;
    random_traffic(800, 8, 12, 1, 10, 1, 25, 10, 10, 12);
    drain();
    finish_run();
  endtask

  // merged reads
  task automatic run_merge();
    la_t target;
    int memory_reads;
    watchdog_limit = 60000;
    wait_ready();
    clear_counts();

    // four readers, then two more, while the fill is held
    mem.hold_read = 1'b1;
    target = line(1, 5, 400);
    for (int s = 0; s < 6; s++) begin
      void'(push(REQ_READ, s, target, 0));
    end
    idle(40);
    if (count_memrd != 1) begin
      fail($sformatf("six reads of one line made %0d memory reads before the fill", count_memrd));
    end
    mem.hold_read = 1'b0;
    expect_count("memrd", 1);

    // reads in every cycle around the fill and the last beat
    for (int offset = 0; offset < 12; offset++) begin
      target = line(offset % 8, 20 + offset, 500 + offset);
      mem.delay = 6;
      mem.write_delay = 6;
      mem.order = offset % 3;
      void'(push(REQ_READ, 0, target, 0));
      idle(offset);
      for (int k = 0; k < 14; k++) begin
        void'(push(REQ_READ, 1 + k % 8, target, 0));
        idle(1);
      end
      drain();
    end
    expect_count("memrd", 12);

    // with a zero mask a fill serves only the readers merged into it
    mem.order = 0;
    config_masks(8'hff, 8'h00, 8'hff, 8'hff, 8'hff);
    drain();
    clear_counts();
    mem.hold_read = 1'b1;
    target = line(2, 33, 600);
    for (int s = 0; s < 6; s++) begin
      void'(push(REQ_READ, s, target, 1));
    end
    idle(30);
    mem.hold_read = 1'b0;
    drain();
    memory_reads = count_memrd;
    if (memory_reads < 2) begin
      fail($sformatf("six reads with a zero mask made %0d memory reads; four requester slots allow at most five readers a fill", memory_reads));
    end

    // merge-heavy random traffic
    mem.delay = 24;
    mem.write_delay = 24;
    random_traffic(800, 2, 34, 1, 4, 2, 5, 0, 10, 10);
    drain();
    mem.delay = 3;
    mem.write_delay = 3;
    mem.order = 2;
    random_traffic(800, 3, 35, 1, 5, 2, 10, 5, 30, 6);
    drain();
    finish_run();
  endtask

  // victims, evictions and writebacks
  task automatic run_victims();
    la_t a;
    la_t b;
    la_t displaced;
    la_t other;
    watchdog_limit = 80000;
    wait_ready();

    // partition 1 allocates only into way 0, 2 nowhere, 3 only into way 1
    config_masks(8'hff, 8'h01, 8'h00, 8'h02, 8'hff);
    drain();
    clear_counts();

    a = line(0, 7, 600);
    void'(push(REQ_WRITE_DIRTY, 1, a, 0));
    void'(push(REQ_READ, 2, a, 0));
    expect_count("memrd", 0);
    void'(push(REQ_WRITE_DIRTY, 1, a, 0));
    void'(push(REQ_READ, 2, a, 0));
    expect_count("memrd", 0);
    expect_count("grant", 2);

    b = line(1, 7, 601);
    void'(push(REQ_WRITE_CLEAN, 3, b, 0));
    expect_count("grant", 1);
    void'(push(REQ_WRITE_CLEAN, 3, b, 0));
    expect_count("comp", 1);
    void'(push(REQ_READ, 3, b, 0));
    expect_count("memrd", 0);

    // a displaced dirty line is written back and then read from memory
    displaced = line(2, 8, 700);
    other = line(2, 8, 701);
    void'(push(REQ_WRITE_DIRTY, 4, displaced, 1));
    drain();
    void'(push(REQ_READ, 4, other, 1));
    expect_count("memwr", 1);
    expect_count("memrd", 1);
    void'(push(REQ_READ, 5, displaced, 0));
    expect_count("memrd", 1);

    // a read of a displaced dirty line while its write completion is held
    for (int gap = 0; gap < 6; gap++) begin
      displaced = line(3, 9 + gap, 800 + gap);
      other = line(3, 9 + gap, 820 + gap);
      void'(push(REQ_WRITE_DIRTY, 6, displaced, 1));
      drain();
      mem.hold_write = 1'b1;
      void'(push(REQ_READ, 6, other, 1));
      idle(gap);
      void'(push(REQ_READ, 7, displaced, 0));
      idle(60);
      mem.hold_write = 1'b0;
      drain();
    end

    // four displacements into three writeback buffers, completions held
    for (int k = 0; k < 4; k++) begin
      void'(push(REQ_WRITE_DIRTY, 8, line(5, 16 + k, 850 + k), 1));
    end
    drain();
    clear_counts();
    mem.hold_write = 1'b1;
    for (int k = 0; k < 4; k++) begin
      void'(push(REQ_READ, 8, line(5, 16 + k, 860 + k), 1));
    end
    idle(80);
    if (count_memwr != WB_BUFFERS) begin
      fail($sformatf("%0d memory writes outstanding with completions held, expected %0d", count_memwr, WB_BUFFERS));
    end
    mem.hold_write = 1'b0;
    expect_count("memwr", 4);

    // a victim write, then a read of it, with the grant answered late
    grant_delay = 40;
    a = line(6, 11, 900);
    void'(push(REQ_WRITE_DIRTY, 9, a, 0));
    void'(push(REQ_READ, 10, a, 0));
    void'(push(REQ_WRITE_DIRTY, 9, a, 0));
    void'(push(REQ_READ, 10, a, 0));
    b = line(6, 12, 901);
    void'(push(REQ_WRITE_CLEAN, 11, b, 0));
    void'(push(REQ_READ, 10, b, 0));
    drain();
    grant_delay = 0;

    // zero mask: a dirty miss goes to memory, a clean miss is completed
    clear_counts();
    b = line(7, 12, 950);
    void'(push(REQ_WRITE_DIRTY, 12, b, 2));
    expect_count("memwr", 1);
    void'(push(REQ_WRITE_CLEAN, 12, line(7, 12, 951), 2));
    expect_count("comp", 1);
    void'(push(REQ_READ, 12, b, 0));
    expect_count("memrd", 1);

    // zero mask: a dirty victim that hits is written into the cache
    void'(push(REQ_WRITE_DIRTY, 13, a, 2));
    void'(push(REQ_READ, 13, a, 2));
    expect_count("memwr", 0);
    expect_count("memrd", 0);

    back_to_back_case();

    // mixed traffic, with completions delayed and held
    mem.delay = 12;
    mem.write_delay = 40;
    random_traffic(700, 2, 40, 2, 14, 4, 40, 15, 10, 6);
    // queued without waiting for the slice, which takes at most 16 while completions are held
    mem.hold_write = 1'b1;
    random_traffic(24, 2, 40, 2, 14, 4, 40, 15, 0, 64);
    idle(100);
    mem.hold_write = 1'b0;
    random_traffic(700, 2, 40, 2, 14, 4, 40, 15, 10, 6);
    drain();
    finish_run();
  endtask

  // a read queued behind a dirty victim of its line, in a set where the victim misses
  // and in one where it hits, must return the victim's data
  task automatic back_to_back_case();
    int count_before;
    int fast_before;
    la_t target;
    llc_request r;
    config_masks(8'hff, 8'hff, 8'hff, 8'hff, 8'hff);
    drain();

    // The read's first beat is due VICTIM_LOOKUP_STEPS cycles later than an uncontended
    // hit's. Two are in the top: the victim's last beat is written into the line buffer
    // in the cycle after it reaches the port, the entry sends its line write in the next,
    // and the read then issues as a request two cycles younger than that beat would.
    // Two are in the bank: its line write starts once the second write beat is in, one
    // cycle after the command, and no command starts while it writes the tag row. One
    // more idle cycle in the bank after a line write makes the read late
    target = line(0, 43, 1690);
    void'(push(REQ_READ, 14, target, 0));
    drain();
    idle(10);
    r = push(REQ_READ, 14, target, 0);
    r.check_latency = 1'b1;
    drain();
    if (last_latency > HIT_LATENCY_LIMIT) begin
      fail($sformatf("uncontended hit returned its first beat %0d cycles after the request", last_latency));
    end
    back_to_back_cycles = last_latency + VICTIM_LOOKUP_STEPS;
    clear_counts();
    count_before = victim_read_count;
    fast_before = victim_read_fast;
    for (int k = 0; k < 16; k++) begin
      target = line(k % 8, 44 + k / 8, 1700 + k);
      if (k >= 8) begin
        void'(push(REQ_READ, 14, target, 0));
        drain();
      end
      void'(push(REQ_WRITE_DIRTY, 15, target, 0));
      void'(push(REQ_READ, 16, target, 0));
      drain();
    end
    expect_count("memrd", 8);
    $display("FIGURE victim_read_back_to_back %0d", victim_read_fast - fast_before);
    $display("reads behind a victim of their line: %0d, first beat at least %0d cycles after the victim's last beat; hit latency %0d, so %0d expected",
             victim_read_count - count_before, victim_read_min, last_latency, back_to_back_cycles);
    if (victim_read_count - count_before != 16) begin
      fail($sformatf("%0d of 16 reads reached the port while a victim write of their line owed data", victim_read_count - count_before));
    end
    if (victim_read_fast == fast_before) begin
      fail($sformatf("no read issued straight behind the victim's line write: first beat at least %0d cycles after the victim's last beat, %0d expected",
                     victim_read_min, back_to_back_cycles));
    end
  endtask

  // a hit makes its way the most recently used, so the next allocation in the set
  // passes it by: two sets of a bank go through the same history, the first shows
  // which way an allocation takes, and in the second that way is hit first. A read of
  // a third set follows each hit at once, so that nothing else reaches the second set
  task automatic replacement_case();
    la_t first [BANKS][WAYS];
    la_t second [BANKS][WAYS];
    la_t third [BANKS];
    int taken [BANKS];
    for (int way = 0; way < WAYS; way++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        first[bank][way] = line(bank, 60, 2400 + 16 * bank + way);
        second[bank][way] = line(bank, 61, 2400 + 16 * bank + way);
        void'(push(REQ_WRITE_DIRTY, 2, first[bank][way], 0));
        void'(push(REQ_WRITE_DIRTY, 2, second[bank][way], 0));
      end
      drain();
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      third[bank] = line(bank, 62, 2400 + 16 * bank);
      void'(push(REQ_WRITE_DIRTY, 2, third[bank], 0));
    end
    drain();
    mem.write_log.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      taken[bank] = -1;
      void'(push(REQ_WRITE_DIRTY, 3, line(bank, 60, 2600 + bank), 0));
    end
    drain();
    foreach (mem.write_log[i]) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (mem.write_log[i] == first[bank][way]) begin
            taken[bank] = way;
          end
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (taken[bank] < 0) begin
        fail($sformatf("an allocation in a full set of bank %0d wrote no line of the set back", bank));
      end else begin
        void'(push(REQ_READ, 4, second[bank][taken[bank]], 0));
        void'(push(REQ_READ, 5, third[bank], 0));
      end
    end
    drain();
    mem.write_log.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      void'(push(REQ_WRITE_DIRTY, 3, line(bank, 61, 2600 + bank), 0));
    end
    drain();
    foreach (mem.write_log[i]) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (taken[bank] >= 0 && mem.write_log[i] == second[bank][taken[bank]]) begin
          fail($sformatf("bank %0d allocated over way %0d of a set right after a hit in it", bank, taken[bank]));
        end
      end
    end
    if (mem.write_log.size() != BANKS) begin
      fail($sformatf("%0d lines written back by %0d allocations in full sets", mem.write_log.size(), BANKS));
    end
  endtask

  // tree pseudo-LRU of one set: node 0 is the root, node n has children 2n+1 (lower
  // half) and 2n+2 (upper half), and a bit of one points to the upper half
  function automatic logic [6:0] plru_touched(logic [6:0] tree, int way);
    int node;
    int first;
    int size;
    bit upper;
    node = 0;
    first = 0;
    size = WAYS;
    while (size > 1) begin
      upper = way >= first + size / 2;
      tree[node] = !upper;
      node = 2 * node + (upper ? 2 : 1);
      first = upper ? first + size / 2 : first;
      size = size / 2;
    end
    return tree;
  endfunction

  function automatic int plru_choice(logic [6:0] tree, logic [7:0] mask);
    int node;
    int first;
    int size;
    bit upper;
    logic [7:0] lower_ways;
    logic [7:0] upper_ways;
    node = 0;
    first = 0;
    size = WAYS;
    while (size > 1) begin
      lower_ways = '0;
      upper_ways = '0;
      for (int w = first; w < first + size / 2; w++) begin
        lower_ways[w] = mask[w];
        upper_ways[w + size / 2] = mask[w + size / 2];
      end
      upper = tree[node];
      if (upper && upper_ways == '0) begin
        upper = 1'b0;
      end else if (!upper && lower_ways == '0) begin
        upper = 1'b1;
      end
      node = 2 * node + (upper ? 2 : 1);
      first = upper ? first + size / 2 : first;
      size = size / 2;
    end
    return first;
  endfunction

  // one set of every bank is filled with dirty lines and then taken through read hits,
  // victim hits and allocations under several masks, one request per bank at a time.
  // Every line stays dirty, so each allocation writes back exactly the line of the way
  // that the tree chose
  task automatic plru_case();
    logic [7:0] masks [PARTITIONS];
    logic [6:0] tree [BANKS];
    la_t resident [BANKS][WAYS];
    la_t displaced [BANKS];
    int kind [BANKS];
    int part [BANKS];
    int choice [BANKS];
    int way;
    int next_tag;
    int reads_before;
    int set;
    set = 30;
    next_tag = 3400;
    por_reset(4);
    wait_ready();
    masks = '{8'hff, 8'h0f, 8'hf0, 8'h81, 8'h3c, 8'h66, 8'h18, 8'h55,
              8'h80, 8'h01, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff};
    config_write(masks);
    drain();

    // ways fill from the lowest
    for (int w = 0; w < WAYS; w++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        resident[bank][w] = line(bank, set, next_tag);
        next_tag++;
        void'(push(REQ_WRITE_DIRTY, 2, resident[bank][w], 0));
      end
      drain();
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      tree[bank] = '0;
      for (int w = 0; w < WAYS; w++) begin
        tree[bank] = plru_touched(tree[bank], w);
      end
    end
    mem.write_log.delete();

    for (int step = 0; step < 48; step++) begin
      reads_before = count_memrd;
      for (int bank = 0; bank < BANKS; bank++) begin
        kind[bank] = $urandom_range(2, 0);
        way = $urandom_range(WAYS - 1, 0);
        case (kind[bank])
          0: begin
            void'(push(REQ_READ, 3, resident[bank][way], 0));
            tree[bank] = plru_touched(tree[bank], way);
          end
          1: begin
            void'(push(REQ_WRITE_DIRTY, 3, resident[bank][way], 0));
            tree[bank] = plru_touched(tree[bank], way);
          end
          default: begin
            part[bank] = $urandom_range(9, 0);
            choice[bank] = plru_choice(tree[bank], masks[part[bank]]);
            displaced[bank] = resident[bank][choice[bank]];
            resident[bank][choice[bank]] = line(bank, set, next_tag);
            next_tag++;
            void'(push(REQ_WRITE_DIRTY, 4, resident[bank][choice[bank]], part[bank]));
            tree[bank] = plru_touched(tree[bank], choice[bank]);
          end
        endcase
      end
      drain();
      if (count_memrd != reads_before) begin
        fail($sformatf("pseudo-LRU step %0d: %0d memory reads for lines that the set holds", step, count_memrd - reads_before));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        int written;
        written = 0;
        foreach (mem.write_log[i]) begin
          if (bank_of_la(mem.write_log[i]) == bank) begin
            written++;
            if (kind[bank] != 2 || mem.write_log[i] != displaced[bank]) begin
              fail($sformatf("pseudo-LRU step %0d, bank %0d: line %h written back, expected %s", step, bank, mem.write_log[i],
                             kind[bank] == 2 ? $sformatf("%h of way %0d under mask %h", displaced[bank], choice[bank], masks[part[bank]]) : "none"));
            end
          end
        end
        if (kind[bank] == 2 && written == 0) begin
          fail($sformatf("pseudo-LRU step %0d, bank %0d: no write-back for an allocation under mask %h, expected %h of way %0d",
                         step, bank, masks[part[bank]], displaced[bank], choice[bank]));
        end
      end
      mem.write_log.delete();
    end
    config_masks(8'hff, 8'hff, 8'hff, 8'hff, 8'hff);
    drain();
  endtask

  // way masks
  task automatic run_config();
    llc_request r;
    logic [7:0] masks [PARTITIONS];
    la_t target;
    watchdog_limit = 60000;
    wait_ready();
    replacement_case();
    plru_case();

    void'(push(REQ_READ, CONFIG_SRC, config_la(0), 0));
    for (int p = 0; p < PARTITIONS; p++) begin
      masks[p] = $urandom_range(255, 0);
    end
    config_write(masks);
    void'(push(REQ_READ, CONFIG_SRC, config_la(63), 0));
    drain();
    clear_counts();
    void'(push(REQ_WRITE_CLEAN, CONFIG_SRC, config_la(9), 0));
    expect_count("comp", 1);
    expect_count("memrd", 0);
    expect_count("memwr", 0);

    // zero mask
    config_masks(8'hff, 8'h00, 8'hff, 8'h10, 8'hff);
    drain();
    clear_counts();
    target = line(3, 14, 1000);
    void'(push(REQ_READ, 1, target, 1));
    drain();
    void'(push(REQ_READ, 1, target, 1));
    expect_count("memrd", 2);
    void'(push(REQ_WRITE_DIRTY, 1, target, 1));
    expect_count("memwr", 1);
    void'(push(REQ_WRITE_CLEAN, 1, line(3, 14, 1001), 1));
    expect_count("comp", 1);
    expect_count("grant", 1);
    void'(push(REQ_READ, 2, target, 0));
    expect_count("memrd", 1);
    void'(push(REQ_WRITE_DIRTY, 1, target, 1));
    void'(push(REQ_READ, 1, target, 1));
    expect_count("memwr", 0);
    expect_count("memrd", 0);

    // allocation stays within the mask: partition 3 owns way 4 alone
    void'(push(REQ_READ, 3, line(4, 15, 1010), 3));
    drain();
    void'(push(REQ_READ, 3, line(4, 15, 1011), 3));
    drain();
    void'(push(REQ_READ, 4, line(4, 15, 1010), 0));
    expect_count("memrd", 3);

    // a mask changed while requests wait
    mem.hold_read = 1'b1;
    for (int i = 0; i < 6; i++) begin
      void'(push(REQ_READ, 5, line(i, 17, 1020 + i), 2));
      void'(push(REQ_WRITE_CLEAN, 5, line(i, 18, 1030 + i), 2));
    end
    idle(10);
    config_masks(8'hff, 8'h00, 8'h00, 8'h10, 8'hff);
    void'(push(REQ_READ, CONFIG_SRC, config_la(1), 0));
    for (int i = 0; i < 6; i++) begin
      void'(push(REQ_READ, 6, line(i, 19, 1040 + i), 2));
      void'(push(REQ_WRITE_DIRTY, 6, line(i, 20, 1050 + i), 2));
    end
    idle(30);
    mem.hold_read = 1'b0;
    drain();
    config_masks(8'hff, 8'h00, 8'h0f, 8'h10, 8'hff);
    drain();

    // random traffic while the masks change
    for (int round = 0; round < 5; round++) begin
      random_traffic(200, 3, 22, 2, 12, 4, 25, 15, 10, 6);
      for (int p = 0; p < PARTITIONS; p++) begin
        masks[p] = $urandom_range(3, 0) == 0 ? 8'h00 : 8'($urandom_range(255, 0));
      end
      masks[0] = 8'hff;
      config_write(masks);
    end
    drain();
    config_masks(8'hff, 8'hff, 8'hff, 8'hff, 8'hff);
    finish_run();
  endtask

  // data and tag faults, with the lines in set 0 and way 0 so that any row numbering gives row 0
  task automatic run_ecc();
    llc_request r;
    la_t fault_lines [BANKS][4];
    la_t clean_line;
    la_t dirty_line;
    la_t tag_line;
    watchdog_limit = 80000;
    wait_ready();

    // set 0 of every bank holds four lines, in ways 0 to 3 and so in rows 0 to 3 of the
    // data and check macros; even banks read them clean, odd banks hold them dirty
    for (int way = 0; way < 4; way++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        fault_lines[bank][way] = plain_line(bank, 0, 1100 + 8 * way + bank);
        void'(push(bank % 2 == 0 ? REQ_READ : REQ_WRITE_DIRTY, 1, fault_lines[bank][way], 0));
      end
      drain();
    end
    idle(30);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < 4; way++) begin
        if (model.known_way(fault_lines[bank][way]) != way) begin
          fail($sformatf("fault line %h of bank %0d is not in way %0d", fault_lines[bank][way], bank, way));
        end
      end
    end
    clean_line = fault_lines[2][0];
    dirty_line = fault_lines[5][0];

    // single flips are corrected without a sign, in every bit of a data word and its
    // check byte, in every bank
    for (int i = 0; i < 128; i++) begin
      arm(1, 0, 256'h1 << i);
      for (int bank = 0; bank < BANKS; bank++) begin
        ecc_read(2, fault_lines[bank][0], 2'b00);
      end
      drain();
    end
    for (int i = 0; i < 64; i++) begin
      arm(2, 0, 256'h1 << i);
      for (int bank = 0; bank < BANKS; bank++) begin
        ecc_read(2, fault_lines[bank][0], 2'b00);
      end
      drain();
    end
    for (int row = 1; row < 4; row++) begin
      for (int i = 0; i < 4; i++) begin
        arm(i < 2 ? 1 : 2, row, i < 2 ? 256'h1 << (64 * i + 5 * row) : 256'h1 << (32 * (i - 2) + 9 * row));
        for (int bank = 0; bank < BANKS; bank++) begin
          ecc_read(2, fault_lines[bank][row], 2'b00);
        end
        drain();
      end
    end
    arm(1, 0, (256'h1 << 64) | (256'h1 << 7));
    ecc_read(2, clean_line, 2'b00);
    ecc_read(2, dirty_line, 2'b00);
    drain();
    arm(2, 0, 256'h8040201008040201);
    ecc_read(2, dirty_line, 2'b00);
    drain();
    disarm();

    // double flips are flagged on the beat that holds the word, and on no other
    arm(1, 0, 256'h3);
    r = push(REQ_READ, 3, clean_line, 0);
    r.expect_err = 1'b1;
    drain();
    disarm();
    void'(push(REQ_READ, 3, clean_line, 0));
    drain();
    for (int word = 0; word < 8; word++) begin
      arm(2, 0, 256'h3 << (8 * word));
      for (int bank = 0; bank < BANKS; bank++) begin
        ecc_read(3, fault_lines[bank][0], word < 4 ? 2'b01 : 2'b10);
      end
      drain();
    end
    disarm();
    void'(push(REQ_READ, 3, dirty_line, 0));
    drain();

    // a tag row whose parity fails in every way: the read that misses is answered as
    // failed, without a memory read, and the row is rewritten invalid
    tag_line = plain_line(4, 33, 1200);
    void'(push(REQ_READ, 4, tag_line, 0));
    drain();
    idle(30);
    clear_counts();
    arm(3, 33, {8{32'h1}});
    r = push(REQ_READ, 4, tag_line, 0);
    r.expect_fail = 1'b1;
    expect_count("memrd", 0);
    expect_count("failed", 1);
    idle(20);
    disarm();
    void'(push(REQ_READ, 4, tag_line, 0));
    expect_count("memrd", 1);

    tag_error_case();
    poison_case();
    finish_run();
  endtask

  task automatic ecc_read(int src, la_t target, bit [1:0] err_beats);
    llc_request r;
    r = push(REQ_READ, src, target, 0);
    r.err_exact = 1'b1;
    r.err_beats = err_beats;
    r.expect_err = err_beats != 0;
  endtask

  // a tag field whose parity fails in one way of a row holding lines in three ways
  task automatic tag_error_case();
    llc_request r;
    la_t lost;
    la_t kept;
    la_t written;
    la_t added;
    int set;
    set = 37;
    lost = plain_line(6, set, 1210);
    kept = plain_line(6, set, 1211);
    written = plain_line(6, set, 1212);
    added = plain_line(6, set, 1213);
    void'(push(REQ_WRITE_DIRTY, 5, lost, 0));
    drain();
    void'(push(REQ_READ, 5, kept, 0));
    drain();
    void'(push(REQ_WRITE_DIRTY, 5, written, 0));
    drain();
    if (model.known_way(lost) != 0 || model.known_way(kept) != 1 || model.known_way(written) != 2) begin
      fail("tag fault lines are not in ways 0, 1 and 2");
    end
    clear_counts();

    // the victim's line write may still be on its way to the bank after the bench is quiet
    idle(30);

    // a read that hits in a good way is served; the row rewrite then drops the dirty line
    arm(3, set, 256'h1);
    void'(push(REQ_READ, 6, kept, 0));
    drain();
    model.lose(lost);
    expect_count("memrd", 0);
    expect_count("failed", 0);

    // a read of the dropped line is answered as failed
    r = push(REQ_READ, 6, lost, 0);
    r.expect_fail = 1'b1;
    expect_count("failed", 1);
    expect_count("memrd", 0);

    // victims that hit and that miss are served as usual
    void'(push(REQ_WRITE_DIRTY, 7, written, 0));
    void'(push(REQ_WRITE_DIRTY, 7, added, 0));
    expect_count("grant", 2);
    idle(20);
    disarm();

    // the dropped line comes from memory in its older version; the others hit
    void'(push(REQ_READ, 8, lost, 0));
    expect_count("memrd", 1);
    void'(push(REQ_READ, 8, kept, 0));
    void'(push(REQ_READ, 8, written, 0));
    void'(push(REQ_READ, 8, added, 0));
    expect_count("memrd", 0);
    expect_count("failed", 0);
  endtask

  // an evicted dirty line with a double error goes to memory poisoned on that beat alone
  task automatic poison_case();
    la_t dirty [2];
    la_t other;
    config_masks(8'hff, 8'h01, 8'hff, 8'hff, 8'hff);
    drain();
    for (int k = 0; k < 2; k++) begin
      dirty[k] = plain_line(3 + k, 2, 1220 + k);
      other = plain_line(3 + k, 2, 1230 + k);
      void'(push(REQ_WRITE_DIRTY, 9, dirty[k], 1));
      drain();
      idle(30);
      clear_counts();
      mem.poison_expect[dirty[k]] = k == 0 ? 2'b01 : 2'b10;
      mem.err_possible = 1'b1;
      arm(2, 8, 256'h3 << (8 * (k == 0 ? 1 : 6)));
      void'(push(REQ_READ, 9, other, 1));
      expect_count("memwr", 1);
      expect_count("memrd", 1);
      disarm();
      mem.err_possible = 1'b0;
      if (mem.poison_expect.exists(dirty[k])) begin
        fail($sformatf("no memory write of the poisoned line %h", dirty[k]));
        mem.poison_expect.delete(dirty[k]);
      end
      void'(push(REQ_READ, 9, dirty[k], 0));
      expect_count("memrd", 1);
    end
    config_masks(8'hff, 8'hff, 8'hff, 8'hff, 8'hff);
    drain();
  endtask

  // credit back-pressure on every channel
  task automatic run_credits();
    watchdog_limit = 120000;
    wait_ready();
    for (int round = 0; round < 5; round++) begin
      case (round)
        0: begin
          tx_limit[CH_REQ] = 1;
          tx_limit[CH_DAT] = 1;
          tx_limit[CH_RSP] = 1;
        end
        1: begin
          tx_delay[CH_REQ] = 5;
          tx_delay[CH_DAT] = 5;
          tx_delay[CH_RSP] = 5;
        end
        2: begin
          tx_limit[CH_REQ] = 2;
          tx_limit[CH_DAT] = 1;
          tx_limit[CH_RSP] = 3;
          tx_delay[CH_REQ] = 2;
          tx_delay[CH_DAT] = 9;
          tx_delay[CH_RSP] = 1;
        end
        3: begin
          tx_limit[CH_REQ] = 16;
          tx_limit[CH_DAT] = 16;
          tx_limit[CH_RSP] = 16;
          tx_delay[CH_REQ] = 20;
          tx_delay[CH_DAT] = 20;
          tx_delay[CH_RSP] = 20;
        end
        default: begin
          tx_limit[CH_REQ] = 1;
          tx_limit[CH_DAT] = 2;
          tx_limit[CH_RSP] = 1;
          tx_delay[CH_REQ] = 0;
          tx_delay[CH_DAT] = 0;
          tx_delay[CH_RSP] = 0;
        end
      endcase
      por_reset(2);
      wait_ready();
      mem.delay = round == 4 ? 0 : 5;
      mem.write_delay = round == 4 ? 0 : 5;
      config_masks(8'hff, 8'h03, 8'h00, 8'hff, 8'hff);
      random_traffic(260, 4, 50, 3, 12, 3, 25, 10, 5, 16);

      // configuration reads and writes that wait for a txdat or txrsp credit
      for (int i = 0; i < 4; i++) begin
        void'(push(REQ_READ, 20 + i, line(i, 52, 1600 + i), 0));
        void'(push(REQ_READ, CONFIG_SRC, config_la(i), 0));
      end
      config_masks(8'hff, 8'h03, 8'h00, 8'hff, 8'hff);
      drain();
    end
    finish_run();
  endtask

  // feedthrough through resets of both kinds
  task automatic run_feedthrough();
    watchdog_limit = 40000;
    wait_ready();
    random_traffic(100, 8, 0, 64, 2, 1, 20, 10, 0, 8);
    warm_reset(1);
    idle(20);
    random_traffic(60, 8, 0, 64, 2, 1, 20, 10, 0, 8);
    por_reset(3);
    idle(5);
    warm_reset(25);
    wait_out_of_reset();
    random_traffic(60, 8, 0, 64, 2, 1, 20, 10, 0, 8);
    rst_left = 6;
    por_left = 9;
    cause_por = 1'b1;
    cause_warm = 1'b1;
    wait_port_reset();
    wait_out_of_reset();
    drain();
    if (ft_checked_in_reset == 0) begin
      fail("feedthrough not checked during a reset");
    end
    finish_run();
  endtask

  // traffic that leaves fills, completions and victim data outstanding at a reset
  task automatic reset_traffic(int round);
    mem.delay = 6;
    mem.write_delay = 6;
    grant_delay = round % 2 == 0 ? 30 : 2;
    config_masks(8'hff, 8'h01, 8'hff, 8'hff, 8'hff);
    drain();
    for (int k = 0; k < 3; k++) begin
      void'(push(REQ_WRITE_DIRTY, 1, line(k, 50 + round, 1500 + k), 1));
    end
    drain();
    mem.hold_read = 1'b1;
    mem.hold_write = 1'b1;
    for (int k = 0; k < 3; k++) begin
      void'(push(REQ_READ, 2, line(k, 50 + round, 1510 + k), 1));
    end
    random_traffic(30, 8, 0, 64, 4, 1, 30, 10, 0, 16);
    idle(20 + round * 3);
  endtask

  task automatic first_access_check(string kind);
    drain();
    if (first_send_cycle[CH_REQ] != first_credit_cycle[CH_REQ] + 1) begin
      fail($sformatf("first request after the %s reset sent in cycle %0d, first rxreq credit in cycle %0d", kind, first_send_cycle[CH_REQ], first_credit_cycle[CH_REQ]));
    end
    if (first_credit_cycle[CH_REQ] == 0 || first_credit_cycle[CH_DAT] == 0 || first_credit_cycle[CH_RSP] == 0) begin
      fail($sformatf("no credit returned after the %s reset", kind));
    end
  endtask

  task automatic reset_round(bit power_on, int round, int length);
    int stale_before;
    reset_traffic(round);
    stale_before = mem.stale_sent;
    if (power_on) begin
      por_reset(length);
    end else begin
      warm_reset(length);
    end

    // requests queued in reset go at the first credit
    void'(push(REQ_READ, 3, line(3, 50 + round, 1510), 0));
    void'(push(REQ_WRITE_DIRTY, 3, line(4, 51 + round, 1520), 0));
    void'(push(REQ_READ, 3, line(4, 51 + round, 1520), 0));

    // new misses and writebacks take the entries and buffers that the held replies name
    config_masks(8'hff, 8'h01, 8'hff, 8'hff, 8'hff);
    for (int k = 0; k < 3; k++) begin
      void'(push(REQ_WRITE_DIRTY, 4, line(5 + k % 3, 56 + round, 1530 + k), 1));
      void'(push(REQ_READ, 4, line(5 + k % 3, 56 + round, 1540 + k), 1));
    end
    for (int k = 0; k < 6; k++) begin
      void'(push(REQ_READ, 5, line(k, 57 + round, 1550 + k), 0));
    end
    wait_out_of_reset();
    idle(150);
    mem.hold_read = 1'b0;
    mem.hold_write = 1'b0;
    first_access_check(power_on ? "power-on" : "warm");
    if (!power_on && mem.stale_sent == stale_before) begin
      fail("no stale reply reached the slice after the warm reset");
    end
    grant_delay = 0;
  endtask

  // a reset restores every credit and empties the slice, so the same stream of
  // requests after the resets must reach the rates it reached before them. The
  // tolerance is the bench's own, for the state that the resets leave in memory
  task automatic compare_rates(int baseline [3], int after [3]);
    string names [3];
    names = '{"lookup", "txdat", "rxdat"};
    for (int i = 0; i < 3; i++) begin
      if (after[i] + RATE_TOLERANCE_PCT < baseline[i]) begin
        fail($sformatf("%s rate %0d%% after the resets, %0d%% before them", names[i], after[i], baseline[i]));
      end
    end
  endtask

  task automatic run_warm_reset();
    int lengths [6];
    int baseline [3];
    int after [3];
    int unsigned seed;
    watchdog_limit = 120000;
    lengths = '{1, 20, 3, 40, 2, 1};
    wait_ready();
    seed = $urandom() | 1;
    run_workload(2400, 1'b0, seed, baseline);
    for (int round = 0; round < 6; round++) begin
      reset_round(1'b0, round, lengths[round]);
    end
    random_traffic(200, 4, 0, 8, 10, 1, 25, 10, 5, 8);
    drain();
    run_workload(2400, 1'b0, seed, after);
    compare_rates(baseline, after);
    finish_run();
  endtask

  task automatic run_por_reset();
    logic [GEN_WIDTH-1:0] generation_before;
    int lengths [4];
    int baseline [3];
    int after [3];
    int unsigned seed;
    watchdog_limit = 120000;
    lengths = '{1, 12, 2, 30};
    wait_ready();
    seed = $urandom() | 1;
    run_workload(2400, 1'b0, seed, baseline);
    for (int round = 0; round < 4; round++) begin
      generation_before = gen;
      reset_round(1'b1, round, lengths[round]);
      if (gen != generation_before + 1'b1) begin
        fail($sformatf("generation %0d after a power-on reset from generation %0d", gen, generation_before));
      end
    end
    random_traffic(200, 4, 0, 8, 10, 1, 25, 10, 5, 8);
    drain();
    run_workload(2400, 1'b0, seed, after);
    compare_rates(baseline, after);
    finish_run();
  endtask

  // misses to new sets keep the miss-status table full while hits keep the oldest miss's
  // bank busy; the oldest miss turned away must still take the next free entry, so no miss
  // waits much longer than the table takes to turn over
  task automatic starvation_case();
    la_t resident [8];
    llc_request misses [$];
    llc_request oldest;
    int entries;
    int busy;
    int worst;
    int bound;
    int latency;
    longint unsigned start;
    int k;
    for (int i = 0; i < 8; i++) begin
      resident[i] = line(0, 56 + i, 1890 + i);
      void'(push(REQ_READ, 39, resident[i], 0));
    end
    drain();
    mem.delay = STARVE_MEMORY_CYCLES;
    clear_counts();
    oldest = null;
    entries = 0;
    start = cycle;
    k = 0;
    while (cycle < start + STARVE_STREAM_CYCLES) begin
      if (oldest == null && cycle >= start + STARVE_STREAM_CYCLES / 4) begin
        oldest = push(REQ_READ, 37, line(0, 40, 1899), 0);
        misses.push_back(oldest);
      end
      for (int h = 0; h < 2; h++) begin
        void'(push(REQ_READ, 48 + h, resident[(k + h) % 8], 0));
      end
      misses.push_back(push(REQ_READ, 40 + k % 8, line(1 + k % 7, (k / 7) % SETS, 1900 + k), 0));
      k++;
      while (pending.size() >= 2) begin
        @(posedge clk);
        busy = 0;
        for (int i = 0; i < 16; i++) begin
          busy += mem.entry_busy[i];
        end
        if (busy > entries) begin
          entries = busy;
        end
      end
    end
    drain();
    worst = 0;
    foreach (misses[i]) begin
      latency = int'(misses[i].first_beat_cycle - misses[i].port_cycle);
      if (latency > worst) begin
        worst = latency;
      end
    end
    bound = entries * STARVE_MEMORY_CYCLES + STARVE_SLACK_CYCLES;
    $display("FIGURE miss_wait_max_cycles %0d", worst);
    $display("%0d misses over %0d cycles with %0d miss-status entries in use at most; a miss sent into the full table in the busy bank waited %0d cycles, the longest wait was %0d, bound %0d",
             misses.size(), STARVE_STREAM_CYCLES, entries, int'(oldest.first_beat_cycle - oldest.port_cycle), worst, bound);
    if (worst > bound) begin
      fail($sformatf("a miss waited %0d cycles for its first beat, more than %0d entries times the memory latency of %0d plus %0d",
                     worst, entries, STARVE_MEMORY_CYCLES, STARVE_SLACK_CYCLES));
    end
    mem.delay = 4;
  endtask

  // an entry that frees while the table is full is kept for the oldest request turned
  // away, so a younger lookup that reaches its bank just then is turned away too.
  // Seven entries hold read misses whose fills are held and the eighth a victim write
  // whose data comes 40 cycles after its grant, so that entry alone frees. The
  // younger read reaches the port at a different time in each round, around the
  // arrival of that data, and its memory read must follow the older one's
  task automatic reservation_case();
    la_t older;
    la_t younger;
    int older_position;
    int younger_position;
    int tag;
    mem.read_log.delete();
    for (int round = 0; round < 21; round++) begin
      tag = 3800 + 16 * round;
      mem.hold_read = 1'b1;
      for (int bank = 0; bank < 7; bank++) begin
        void'(push(REQ_READ, 41, line(bank, 20 + bank, tag + bank), 0));
      end
      grant_delay = 40;
      void'(push(REQ_WRITE_DIRTY, 41, line(7, 27, tag + 7), 0));
      idle(15);
      older = line(3, 28, tag + 8);
      younger = line(4, 29, tag + 9);
      void'(push(REQ_READ, 42, older, 0));
      idle(30 + round);
      void'(push(REQ_READ, 43, younger, 0));
      idle(80);
      mem.hold_read = 1'b0;
      grant_delay = 0;
      drain();
      older_position = -1;
      younger_position = -1;
      foreach (mem.read_log[i]) begin
        if (mem.read_log[i] == older) begin
          older_position = i;
        end
        if (mem.read_log[i] == younger) begin
          younger_position = i;
        end
      end
      if (older_position < 0 || younger_position < 0 || younger_position < older_position) begin
        fail($sformatf("reservation round %0d: memory read of the older read %h at %0d, of the younger read %h at %0d",
                       round, older, older_position, younger, younger_position));
      end
      mem.read_log.delete();
    end
  endtask

  // the oldest read turned away takes the first entry that frees, whatever younger lookups
  // are in flight then. Eight misses fill the table 20 cycles apart, so that their entries
  // free one at a time a memory latency later, and the older read finds the table full.
  // A burst of younger misses in banks 5 and 6 reaches the port just ahead of each of the
  // first three frees. The older read's memory read must follow the last beat of the first
  // answer that frees an entry by RESERVE_RETRY_CYCLES at most
  task automatic reservation_wait_case();
    llc_request held [8];
    llc_request oldest;
    llc_request younger [$];
    longint unsigned start;
    longint unsigned first_free;
    int step;
    int since;
    int wait_cycles;
    mem.delay = RESERVE_MEMORY_CYCLES;
    oldest = null;
    start = cycle;
    while ((oldest == null || oldest.memrd_cycle == 0) && cycle < start + RESERVE_LIMIT_CYCLES) begin
      step = int'(cycle - start);
      if (step < 8 * RESERVE_SPACING_CYCLES && step % RESERVE_SPACING_CYCLES == 0) begin
        held[step / RESERVE_SPACING_CYCLES] = push(REQ_READ, 60 + step / RESERVE_SPACING_CYCLES,
          line(step / RESERVE_SPACING_CYCLES, 44 + step / RESERVE_SPACING_CYCLES, 4200 + step / RESERVE_SPACING_CYCLES), 0);
      end
      if (step == 8 * RESERVE_SPACING_CYCLES) begin
        oldest = push(REQ_READ, 70, line(3, 56, 4210), 0);
      end
      for (int k = 0; k < 3; k++) begin
        if (held[k] != null && held[k].memrd_cycle != 0) begin
          since = int'(cycle - held[k].memrd_cycle);
          if (since >= RESERVE_MEMORY_CYCLES - 2 && since < RESERVE_MEMORY_CYCLES - 2 + RESERVE_BURST) begin
            younger.push_back(push(REQ_READ, 71 + younger.size(),
              line(5 + k % 2, 20 + younger.size(), 4220 + younger.size()), 0));
          end
        end
      end
      @(posedge clk);
    end

    first_free = 0;
    foreach (held[i]) begin
      if (held[i].last_beat_cycle != 0 && (first_free == 0 || held[i].last_beat_cycle < first_free)) begin
        first_free = held[i].last_beat_cycle;
      end
    end
    if (oldest.memrd_cycle == 0 || first_free == 0) begin
      fail($sformatf("reservation wait: no memory read of the older read within %0d cycles", RESERVE_LIMIT_CYCLES));
    end else if (oldest.memrd_cycle < first_free) begin
      fail("reservation wait: the older read found an entry free, so the table was never full");
    end else begin
      wait_cycles = int'(oldest.memrd_cycle - first_free);
      $display("FIGURE reservation_wait_cycles %0d", wait_cycles);
      $display("older read turned away at a full table: memory read %0d cycles after the last beat of the first answer that freed an entry, with %0d younger misses sent around the frees",
               wait_cycles, younger.size());
      if (wait_cycles > RESERVE_RETRY_CYCLES) begin
        fail($sformatf("reservation wait: the older read's memory read came %0d cycles after the first entry freed, more than %0d",
                       wait_cycles, RESERVE_RETRY_CYCLES));
      end
    end
    drain();
    mem.delay = 4;
  endtask

  // hit latency
  task automatic run_latency();
    llc_request r;
    la_t resident [BANKS];
    watchdog_limit = 40000;
    wait_ready();
    for (int b = 0; b < BANKS; b++) begin
      resident[b] = line(b, 40, 1300 + b);
      void'(push(REQ_READ, b, resident[b], 0));
    end
    drain();
    for (int b = 0; b < BANKS; b++) begin
      idle(10);
      r = push(REQ_READ, 20 + b, resident[b], 0);
      r.check_latency = 1'b1;
      drain();
      if (last_latency > HIT_LATENCY_LIMIT) begin
        fail($sformatf("hit in bank %0d returned its first beat %0d cycles after the request", b, last_latency));
      end
    end
    $display("FIGURE hit_latency_cycles %0d", max_latency);

    // a hit while the miss-status table is full of held misses
    mem.hold_read = 1'b1;
    for (int k = 0; k < 16; k++) begin
      void'(push(REQ_READ, 30 + k, line(k % 7, 41 + k, 1400 + k), 0));
    end
    idle(60);
    r = push(REQ_READ, 50, resident[7], 0);
    r.check_latency = 1'b1;
    wait_done(r, 200);
    if (!request_done(r)) begin
      fail("a hit waited behind misses whose fills are held");
    end else begin
      $display("hit with the miss-status table full: first beat %0d cycles after the request", last_latency);
    end
    mem.hold_read = 1'b0;
    drain();
    starvation_case();
    reservation_case();
    reservation_wait_case();
    busy_hit_case();
    finish_run();
  endtask

  // hit latency in a busy slice
  localparam int BUSY_ROUNDS = 20;
  localparam int BUSY_WINDOW = 72;
  localparam int BUSY_MIN_HITS = 60;
  localparam int BUSY_TXDAT_CREDITS = 16;
  // the specification's miss-status entries
  localparam int MISS_ENTRIES = 8;

  typedef enum int {
    BUSY_PROBE,
    BUSY_WRITES,
    BUSY_CLEAN,
    BUSY_MISSES,
    BUSY_MIXED
  } busy_kind_e;

  typedef enum int {
    WORK_HIT,
    WORK_MISS,
    WORK_GRANT,
    WORK_COMPLETION
  } busy_work_e;

  typedef struct {
    int round;
    busy_kind_e kind;
    bit timed;
    int bank;
    req_op_e op;
    bit granted;
    bit failed;
    longint unsigned port;
    longint unsigned memrd;
    longint unsigned beat0;
    longint unsigned beat1;
    longint unsigned resolve;
    longint unsigned data_sent;
  } busy_entry_t;

  typedef struct {
    req_op_e op;
    la_t la;
    int step;
  } busy_plan_t;

  busy_entry_t busy_log [$];
  llc_request busy_open [$];
  bit busy_timed [$];
  longint unsigned busy_resolve [$];
  longint unsigned busy_data_sent [$];
  int busy_lines_made = 0;

  // A victim write resolves at the port with its grant or completion, which the
  // request marks without a cycle, so the cycles are taken here. The flags are set
  // on the falling edge and read on the next rising edge, in the same cycle.
  always @(posedge clk) begin
    foreach (busy_open[i]) begin
      if (busy_resolve[i] == 0 && busy_open[i].op != REQ_READ && busy_open[i].resolved) begin
        busy_resolve[i] = cycle;
      end
      if (busy_data_sent[i] == 0 && busy_open[i].beats_queued > 0 && busy_open[i].beats_sent == busy_open[i].beats_queued) begin
        busy_data_sent[i] = cycle;
      end
    end
  end

  // lines of the busy rounds
  function automatic la_t timed_line(int bank, int which);
    return line(bank, 12 + which, 5000 + 8 * which + bank);
  endfunction

  function automatic la_t victim_line(int bank, int set_index, int which);
    return line(bank, 14 + set_index, 5100 + 32 * set_index + 8 * which + bank);
  endfunction

  function automatic la_t fresh_line(int bank, int set_index);
    busy_lines_made++;
    return line(bank, 16 + set_index, 6000 + busy_lines_made);
  endfunction

  function automatic llc_request busy_send(req_op_e op, int src, la_t la, bit timed);
    llc_request r;
    r = push(op, src, la, 0);
    busy_open.push_back(r);
    busy_timed.push_back(timed);
    busy_resolve.push_back(0);
    busy_data_sent.push_back(0);
    return r;
  endfunction

  function automatic busy_work_e busy_work(busy_entry_t entry);
    if (entry.op == REQ_READ) begin
      return entry.memrd != 0 ? WORK_MISS : WORK_HIT;
    end
    return entry.granted ? WORK_GRANT : WORK_COMPLETION;
  endfunction

  function automatic string busy_kind_text(busy_kind_e kind);
    case (kind)
      BUSY_WRITES: return "dirty victim hits";
      BUSY_CLEAN: return "clean victim hits";
      BUSY_MISSES: return "read misses";
      BUSY_MIXED: return "mixed work";
      default: return "idle probes";
    endcase
  endfunction

  // called once the round has drained
  task automatic busy_record(int round, busy_kind_e kind);
    busy_entry_t entry;
    llc_request r;
    foreach (busy_open[i]) begin
      r = busy_open[i];
      entry.round = round;
      entry.kind = kind;
      entry.timed = busy_timed[i];
      entry.bank = bank_of_la(r.la);
      entry.op = r.op;
      entry.granted = r.got_grant;
      entry.failed = r.failed;
      entry.port = r.port_cycle;
      entry.memrd = r.memrd_cycle;
      entry.beat0 = r.first_beat_cycle;
      entry.beat1 = r.last_beat_cycle;
      entry.data_sent = busy_data_sent[i];
      if (r.op == REQ_READ) begin
        entry.resolve = r.memrd_cycle != 0 ? r.memrd_cycle : r.first_beat_cycle;
      end else begin
        entry.resolve = busy_resolve[i];
      end
      if (entry.port == 0 || entry.resolve == 0) begin
        fail($sformatf("busy round %0d: no port or resolution cycle for %s", round, r.text()));
      end else begin
        busy_log.push_back(entry);
      end
    end
    busy_open.delete();
    busy_timed.delete();
    busy_resolve.delete();
    busy_data_sent.delete();
  endtask

  // Two banks take the timed hits and the other six the background work of the
  // round. A timed hit goes to its bank only once the bank's previous hit has
  // returned both beats, so its bank has no command waiting.
  task automatic busy_round(int round, busy_kind_e kind, int pass);
    busy_plan_t plan [$];
    busy_plan_t item;
    llc_request last_timed [2];
    int timed_bank [2];
    int other [$];
    int misses;
    int turn;
    int pick;
    bit sent;

    // banks
    timed_bank[0] = pass % BANKS;
    timed_bank[1] = (pass + 3) % BANKS;
    for (int b = 0; b < BANKS; b++) begin
      if (b != timed_bank[0] && b != timed_bank[1]) begin
        other.push_back(b);
      end
    end

    case (kind)
      BUSY_WRITES: begin
        grant_delay = $urandom_range(12, 0);
        foreach (other[i]) begin
          item.op = REQ_WRITE_DIRTY;
          item.la = victim_line(other[i], pass % 2, (pass / 2) % 2);
          item.step = $urandom_range(48, 0);
          plan.push_back(item);
        end
      end
      BUSY_CLEAN: begin
        foreach (other[i]) begin
          for (int s = 0; s < 2; s++) begin
            item.op = REQ_WRITE_CLEAN;
            item.la = victim_line(other[i], s, pass % 2);
            item.step = $urandom_range(56, 0);
            plan.push_back(item);
          end
        end
      end
      BUSY_MISSES: begin
        misses = pass % 4 == 3 ? $urandom_range(MISS_ENTRIES - 1, 1) : MISS_ENTRIES;
        if (pass % 2 == 0) begin
          mem.hold_read = 1'b1;
        end else begin
          mem.delay = $urandom_range(48, 8);
        end
        for (int i = 0; i < misses; i++) begin
          item.op = REQ_READ;
          item.la = fresh_line(other[i % other.size()], i / other.size() + 2 * (pass % 4));
          item.step = $urandom_range(16, 0);
          plan.push_back(item);
        end
      end
      default: begin
        // a clean victim behind a dirty victim of its set waits for the dirty one's
        // line write, so older requests become ready while the timed hits go by
        grant_delay = $urandom_range(8, 0);
        mem.delay = $urandom_range(40, 8);
        for (int k = 0; k < 2; k++) begin
          item.step = $urandom_range(40, 0);
          item.op = REQ_WRITE_DIRTY;
          item.la = victim_line(other[k], 0, 0);
          plan.push_back(item);
          item.step++;
          item.op = REQ_WRITE_CLEAN;
          item.la = victim_line(other[k], 0, 1);
          plan.push_back(item);
        end
        for (int k = 2; k < 4; k++) begin
          item.op = REQ_WRITE_CLEAN;
          item.la = victim_line(other[k], 1, pass % 2);
          item.step = $urandom_range(48, 0);
          plan.push_back(item);
        end
        for (int k = 0; k < 3; k++) begin
          item.op = REQ_READ;
          item.la = fresh_line(other[(k + 2) % other.size()], 2 + k);
          item.step = $urandom_range(24, 0);
          plan.push_back(item);
        end
      end
    endcase

    // background on its steps, timed hits between
    turn = 0;
    for (int step = 0; step < BUSY_WINDOW; step++) begin
      sent = 1'b0;
      foreach (plan[i]) begin
        if (plan[i].step == step) begin
          void'(busy_send(plan[i].op, 90 + i % 8, plan[i].la, 1'b0));
          sent = 1'b1;
        end
      end
      if (!sent && pending.size() == 0 && $urandom_range(2, 0) == 0) begin
        for (int k = 0; k < 2; k++) begin
          pick = (turn + k) % 2;
          if (last_timed[pick] == null || request_done(last_timed[pick])) begin
            last_timed[pick] = busy_send(REQ_READ, 100 + pick, timed_line(timed_bank[pick], $urandom_range(1, 0)), 1'b1);
            turn = pick + 1;
            break;
          end
        end
      end
      @(posedge clk);
    end

    mem.hold_read = 1'b0;
    drain();
    busy_record(round, kind);
    grant_delay = 0;
    mem.delay = 4;
  endtask

  // An older request can have delayed a hit at the issue when the latest cycle in
  // which it can have issued, its resolution at the port less the fastest time from
  // issue to port of its kind in the run, is not before the hit's first decision.
  task automatic busy_judge();
    busy_entry_t hit;
    busy_entry_t other;
    int fastest [4];
    int work;
    int latency;
    bit at_issue;
    bit at_txdat;
    bit bank_busy;
    bit near_write;
    bit near_fill;
    bit near_completion;
    int misses_open;
    int uncontended;
    int contended;
    int contended_issue;
    int contended_txdat;
    int contended_bank;
    int not_hit;
    int worst;
    int best;
    int contended_worst;
    int contended_late;
    int write_count;
    int write_worst;
    int fill_count;
    int fill_worst;
    int completion_count;
    int completion_worst;
    int miss_count;
    int miss_full_count;
    int miss_worst;
    int misses_max;
    int kind_count [5];
    int kind_worst [5];

    for (int w = 0; w < 4; w++) begin
      fastest[w] = -1;
    end
    foreach (busy_log[i]) begin
      work = busy_work(busy_log[i]);
      latency = int'(busy_log[i].resolve - busy_log[i].port);
      if (fastest[work] < 0 || latency < fastest[work]) begin
        fastest[work] = latency;
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (fastest[w] < 0) begin
        fail($sformatf("busy slice: no request of work kind %0d resolved, so no issue bound", w));
        fastest[w] = 2;
      end
    end

    uncontended = 0;
    contended = 0;
    contended_issue = 0;
    contended_txdat = 0;
    contended_bank = 0;
    not_hit = 0;
    worst = -1;
    best = -1;
    contended_worst = -1;
    contended_late = 0;
    write_count = 0;
    write_worst = -1;
    fill_count = 0;
    fill_worst = -1;
    completion_count = 0;
    completion_worst = -1;
    miss_count = 0;
    miss_full_count = 0;
    miss_worst = -1;
    misses_max = 0;
    for (int k = 0; k < 5; k++) begin
      kind_count[k] = 0;
      kind_worst[k] = -1;
    end

    foreach (busy_log[h]) begin
      if (!busy_log[h].timed) begin
        continue;
      end
      hit = busy_log[h];
      if (hit.memrd != 0 || hit.failed || hit.beat0 == 0) begin
        not_hit++;
        continue;
      end
      latency = int'(hit.beat0 - hit.port);
      at_issue = 1'b0;
      at_txdat = 1'b0;
      bank_busy = 1'b0;
      near_write = 1'b0;
      near_fill = 1'b0;
      near_completion = 1'b0;
      misses_open = 0;

      // the other requests of its round
      foreach (busy_log[i]) begin
        other = busy_log[i];
        if (i == h || other.round != hit.round) begin
          continue;
        end
        if (other.port < hit.port) begin
          if (longint'(other.resolve) - fastest[busy_work(other)] + 2 >= longint'(hit.port) + 2) begin
            at_issue = 1'b1;
          end
          if (other.bank == hit.bank && (other.op != REQ_READ || other.beat1 >= hit.port)) begin
            bank_busy = 1'b1;
          end
        end
        if (other.op == REQ_READ && (other.beat0 == hit.port + HIT_LATENCY_LIMIT || other.beat1 == hit.port + HIT_LATENCY_LIMIT)) begin
          at_txdat = 1'b1;
        end
        if (other.op == REQ_WRITE_DIRTY && other.data_sent != 0 && other.data_sent + 4 >= hit.port && other.data_sent <= hit.port + 8) begin
          near_write = 1'b1;
        end
        if (other.op == REQ_READ && other.memrd != 0 && other.beat0 + 1 >= hit.port && other.beat0 <= hit.port + 11) begin
          near_fill = 1'b1;
        end
        if (other.op != REQ_READ && !other.granted && other.resolve >= hit.port && other.resolve <= hit.beat0) begin
          near_completion = 1'b1;
        end
        if (other.op == REQ_READ && other.memrd != 0 && other.memrd <= hit.port && other.beat0 > hit.beat0) begin
          misses_open++;
        end
      end

      if (at_issue || at_txdat || bank_busy) begin
        contended++;
        contended_issue += at_issue;
        contended_txdat += at_txdat;
        contended_bank += bank_busy;
        contended_late += latency > HIT_LATENCY_LIMIT;
        if (latency > contended_worst) begin
          contended_worst = latency;
        end
        continue;
      end

      uncontended++;
      if (latency > worst) begin
        worst = latency;
      end
      if (best < 0 || latency < best) begin
        best = latency;
      end
      kind_count[hit.kind]++;
      if (latency > kind_worst[hit.kind]) begin
        kind_worst[hit.kind] = latency;
      end
      if (near_write) begin
        write_count++;
        if (latency > write_worst) begin
          write_worst = latency;
        end
      end
      if (near_fill) begin
        fill_count++;
        if (latency > fill_worst) begin
          fill_worst = latency;
        end
      end
      if (near_completion) begin
        completion_count++;
        if (latency > completion_worst) begin
          completion_worst = latency;
        end
      end
      if (misses_open > 0) begin
        miss_count++;
        if (latency > miss_worst) begin
          miss_worst = latency;
        end
      end
      if (misses_open >= MISS_ENTRIES) begin
        miss_full_count++;
      end
      if (misses_open > misses_max) begin
        misses_max = misses_open;
      end
      if (latency > HIT_LATENCY_LIMIT) begin
        fail($sformatf("uncontended hit in bank %0d beside %s (round %0d, port cycle %0d) returned its first beat %0d cycles after the request",
                       hit.bank, busy_kind_text(hit.kind), hit.round, hit.port, latency));
      end
    end

    // figures
    $display("FIGURE busy_hits_uncontended %0d", uncontended);
    $display("FIGURE hit_latency_busy_cycles %0d", worst);
    $display("FIGURE hit_latency_busy_best_cycles %0d", best);
    $display("FIGURE busy_hits_victim_writes %0d", write_count);
    $display("FIGURE hit_latency_victim_writes_cycles %0d", write_worst);
    $display("FIGURE busy_hits_fill_writes %0d", fill_count);
    $display("FIGURE hit_latency_fill_writes_cycles %0d", fill_worst);
    $display("FIGURE busy_hits_completions %0d", completion_count);
    $display("FIGURE hit_latency_completions_cycles %0d", completion_worst);
    $display("FIGURE busy_hits_misses %0d", miss_count);
    $display("FIGURE busy_hits_misses_table_full %0d", miss_full_count);
    $display("FIGURE hit_latency_misses_cycles %0d", miss_worst);
    $display("FIGURE busy_hits_contended %0d", contended);
    $display("FIGURE hit_latency_contended_cycles %0d", contended_worst);
    for (int k = BUSY_WRITES; k <= BUSY_MIXED; k++) begin
      $display("busy rounds of %s: %0d uncontended hits, first beat at most %0d cycles after the request",
               busy_kind_text(busy_kind_e'(k)), kind_count[k], kind_worst[k]);
    end
    $display("busy slice: %0d hits contended (%0d at the issue, %0d at txdat, %0d in their bank), %0d of them late; %0d timed reads missed; at most %0d misses in flight beside a hit; fastest resolution at the port: read hit %0d, read miss %0d, grant %0d, completion %0d cycles",
             contended, contended_issue, contended_txdat, contended_bank, contended_late, not_hit, misses_max,
             fastest[WORK_HIT], fastest[WORK_MISS], fastest[WORK_GRANT], fastest[WORK_COMPLETION]);

    if (not_hit > 0) begin
      fail($sformatf("busy slice: %0d timed reads of resident lines did not hit", not_hit));
    end
    if (write_count < BUSY_MIN_HITS || fill_count == 0 || completion_count < BUSY_MIN_HITS || miss_count < BUSY_MIN_HITS || miss_full_count == 0) begin
      fail($sformatf("busy slice: too few uncontended hits beside victims' line writes (%0d), fills' line writes (%0d), completions (%0d) or read misses (%0d, %0d with the table full)",
                     write_count, fill_count, completion_count, miss_count, miss_full_count));
    end
  endtask

  // Sixteen txdat credits, the most that the crosspoint may grant, keep one at the
  // slice throughout. The slice keeps what it holds, so the limit stays raised for
  // the rest of the run.
  task automatic busy_hit_case();
    set_credits(CH_DAT, BUSY_TXDAT_CREDITS);

    // resident lines
    for (int b = 0; b < BANKS; b++) begin
      for (int which = 0; which < 2; which++) begin
        void'(push(REQ_READ, 95, timed_line(b, which), 0));
        void'(push(REQ_READ, 95, victim_line(b, 0, which), 0));
        void'(push(REQ_READ, 95, victim_line(b, 1, which), 0));
        throttle(8);
      end
    end
    drain();
    clear_counts();

    // the fastest resolution of each kind, one request at a time
    for (int b = 0; b < BANKS; b++) begin
      void'(busy_send(REQ_READ, 96, timed_line(b, 0), 1'b0));
      drain();
      idle(8);
      void'(busy_send(REQ_READ, 96, fresh_line(b, 7), 1'b0));
      drain();
      idle(8);
      void'(busy_send(REQ_WRITE_DIRTY, 96, victim_line(b, 0, 0), 1'b0));
      drain();
      idle(8);
      void'(busy_send(REQ_WRITE_CLEAN, 96, victim_line(b, 1, 0), 1'b0));
      drain();
      idle(8);
    end
    busy_record(0, BUSY_PROBE);

    for (int round = 1; round <= BUSY_ROUNDS * 4; round++) begin
      busy_round(round, busy_kind_e'(BUSY_WRITES + (round - 1) % 4), (round - 1) / 4);
    end
    if (count_memwr != 0) begin
      fail($sformatf("busy slice: %0d memory writes, where no dirty line is displaced", count_memwr));
    end
    busy_judge();
  endtask

  // a draw for the workload mix; a nonzero seed repeats the same stream of requests
  function automatic int workload_draw(int unsigned seed, int request, int field, int span);
    if (seed == 0) begin
      return $urandom_range(span - 1, 0);
    end
    return int'(mix32(seed ^ (request * 32'h9e3779b9) ^ (field * 32'h85ebca6b)) % span);
  endfunction

  // sustained mix, shuffled within every 20 requests: 9 read hits, 9 dirty victims, one
  // clean victim and one read miss. The resident lines are dirty in ways 0 to 5, so reads
  // and victim writes hit; streaming misses go to ways 6 and 7 and displace only clean lines.
  // Memory answers a read 9 cycles after its request, and a write with a grant 3 cycles
  // after the request and a completion 9 cycles after the last beat. The specification
  // gives no memory latency. These values are the bench's own and far shorter than a
  // DRAM read, and since the mix writes nothing to memory only the read latency enters,
  // through the one read miss in 20 requests
  task automatic run_workload(int requests, bit report, int unsigned seed, output int rates [3]);
    longint unsigned start;
    int stream;
    int kind;
    la_t target;
    int lookup_pct;
    int out_pct;
    int in_pct;
    int mix [20];
    int source;
    int memory_reads;
    int memory_writes;
    start = cycle;
    config_masks(8'h3f, 8'hc0, 8'hff, 8'hff, 8'hff);
    drain();
    mem.delay = 8;
    mem.write_delay = 8;
    grant_delay = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SETS; s++) begin
        void'(push(REQ_WRITE_DIRTY, (b * SETS + s) % 64, line(b, s, 2000), 0));
        throttle(8);
      end
    end
    drain();

    measure_cycles = 0;
    measure_req = 0;
    measure_txdat = 0;
    measure_rxdat = 0;
    measure_no_credit = 0;
    measure_no_request = 0;
    stream = 0;
    memory_reads = count_memrd;
    memory_writes = count_memwr;
    for (int i = 0; i < requests; i++) begin
      if (i % 20 == 0) begin
        for (int k = 0; k < 20; k++) begin
          mix[k] = k;
        end
        for (int k = 19; k > 0; k--) begin
          int other;
          other = workload_draw(seed, i + k, 0, k + 1);
          kind = mix[k];
          mix[k] = mix[other];
          mix[other] = kind;
        end
      end
      kind = mix[i % 20];
      target = line(workload_draw(seed, i, 1, BANKS), workload_draw(seed, i, 2, SETS), 2000);
      source = workload_draw(seed, i, 3, 64);
      if (kind < 9) begin
        void'(push(REQ_READ, source, target, 0));
      end else if (kind < 18) begin
        void'(push(REQ_WRITE_DIRTY, source, target, 0));
      end else if (kind == 18) begin
        void'(push(REQ_WRITE_CLEAN, source, target, 0));
      end else begin
        target = line(workload_draw(seed, i, 1, BANKS), workload_draw(seed, i, 2, SETS), 3000 + stream);
        stream++;
        void'(push(REQ_READ, source, target, 1));
      end
      throttle(6);
      if (i == 300) begin
        measure_on = 1'b1;
      end
    end
    measure_on = 1'b0;
    drain();
    memory_reads = count_memrd - memory_reads;
    memory_writes = count_memwr - memory_writes;

    lookup_pct = measure_cycles == 0 ? 0 : int'(measure_req * 100 / measure_cycles);
    out_pct = measure_cycles == 0 ? 0 : int'(measure_txdat * 100 / measure_cycles);
    in_pct = measure_cycles == 0 ? 0 : int'(measure_rxdat * 100 / measure_cycles);
    $display("workload window: %0d cycles, %0d lookups, %0d txdat beats, %0d rxdat beats; %0d cycles without an rxreq credit, %0d without a request ready",
             measure_cycles, measure_req, measure_txdat, measure_rxdat, measure_no_credit, measure_no_request);
    $display("workload memory traffic: %0d reads, %0d writes; read latency %0d cycles, write grant %0d, completion %0d",
             memory_reads, memory_writes, mem.delay + 1, mem.grant_delay + 1, mem.write_delay + 1);
    rates[0] = lookup_pct;
    rates[1] = out_pct;
    rates[2] = in_pct;
    if (report) begin
      $display("FIGURE lookup_rate_pct %0d", lookup_pct);
      $display("FIGURE dat_out_rate_pct %0d", out_pct);
      $display("FIGURE dat_in_rate_pct %0d", in_pct);
      $display("FIGURE cycles %0d", cycle);
      if (lookup_pct < RATE_TARGET_PCT || out_pct < RATE_TARGET_PCT || in_pct < RATE_TARGET_PCT) begin
        fail($sformatf("sustained rates %0d%% lookups, %0d%% txdat, %0d%% rxdat, below %0d%%", lookup_pct, out_pct, in_pct, RATE_TARGET_PCT));
      end
    end else begin
      $display("rates: lookups %0d%%, txdat %0d%%, rxdat %0d%%", lookup_pct, out_pct, in_pct);
    end
    config_masks(8'hff, 8'hff, 8'hff, 8'hff, 8'hff);
    drain();
  endtask

  task automatic run_workload_test();
    int rates [3];
    watchdog_limit = 60000;
    wait_ready();
    run_workload(4000, 1'b1, 0, rates);
    finish_run();
  endtask

  // one directed case alone, for a look at a design by hand: +test=scenario +scenario=NAME
  task automatic run_scenario();
    string name;
    watchdog_limit = 120000;
    if (!$value$plusargs("scenario=%s", name)) begin
      name = "";
    end
    wait_ready();
    case (name)
      "back_to_back": back_to_back_case();
      "capacity": capacity_case();
      "starvation": starvation_case();
      "reservation": reservation_case();
      "tag_error": tag_error_case();
      "poison": poison_case();
      "replacement": replacement_case();
      "plru": plru_case();
      default: fail($sformatf("unknown scenario '%s': back_to_back, capacity, starvation, tag_error, poison, replacement, plru or reservation", name));
    endcase
    drain();
    end_run();
  endtask

  // case files
  function automatic void split(string text, ref string tokens [$]);
    string current;
    tokens.delete();
    current = "";
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text.getc(i);
      if (character == "#") begin
        break;
      end
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (current.len() > 0) begin
          tokens.push_back(current);
        end
        current = "";
      end else begin
        current = {current, string'(character)};
      end
    end
    if (current.len() > 0) begin
      tokens.push_back(current);
    end
  endfunction

  function automatic bit parse_hex(string text, output logic [63:0] value);
    int first;
    value = '0;
    first = 0;
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X")) begin
      first = 2;
    end
    if (text.len() <= first) begin
      return 1'b0;
    end
    for (int i = first; i < text.len(); i++) begin
      byte character;
      character = text.getc(i);
      if (character >= "0" && character <= "9") begin
        value = (value << 4) | 64'(character - "0");
      end else if (character >= "a" && character <= "f") begin
        value = (value << 4) | 64'(character - "a" + 10);
      end else if (character >= "A" && character <= "F") begin
        value = (value << 4) | 64'(character - "A" + 10);
      end else if (character != "_") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // a line is a hex line address, or BANK:SET:TAG in hex, placed by the hash
  function automatic bit parse_line(string text, output logic [63:0] value);
    int colon [$];
    logic [63:0] bank;
    logic [63:0] set;
    logic [63:0] tag;
    value = '0;
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == ":") begin
        colon.push_back(i);
      end
    end
    if (colon.size() == 0) begin
      return parse_hex(text, value);
    end
    if (colon.size() != 2) begin
      return 1'b0;
    end
    if (!parse_hex(text.substr(0, colon[0] - 1), bank) || !parse_hex(text.substr(colon[0] + 1, colon[1] - 1), set)
        || !parse_hex(text.substr(colon[1] + 1, text.len() - 1), tag)) begin
      return 1'b0;
    end
    if (bank >= BANKS || set >= SETS || tag >= (64'h1 << TAG_WIDTH)) begin
      return 1'b0;
    end
    value = 64'(make_la(int'(bank), int'(set), tag));
    return 1'b1;
  endfunction

  function automatic bit parse_dec(string text, output int value);
    value = 0;
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text.getc(i);
      if (character < "0" || character > "9") begin
        return 1'b0;
      end
      value = value * 10 + int'(character - "0");
    end
    return 1'b1;
  endfunction

  // decimal tag rows separated by commas, one bit a row
  function automatic bit parse_rows(string text, output logic [63:0] rows);
    int start;
    int row;
    rows = '0;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i == start || !parse_dec(text.substr(start, i - 1), row) || row >= SETS) begin
          return 1'b0;
        end
        rows[row] = 1'b1;
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  function automatic int channel_of(string name);
    case (name)
      "txreq": return CH_REQ;
      "txdat": return CH_DAT;
      "txrsp": return CH_RSP;
      default: return -1;
    endcase
  endfunction

  task automatic case_error(string where, string message);
    fail($sformatf("%s: %s", where, message));
  endtask

  // case files, one command a line, '#' starts a comment
  // requests: read|dirty|clean SRC LINE [PART], cfgwr M0 .. M15, cfgrd [SRC]
  // lines: a hex line address, or BANK:SET:TAG in hex, which the hash places in that bank and set
  // time: idle N, drain, expect KIND N (drains, counts since the last expect of KIND), expect_now KIND N
  // order: readorder FIRST LINE .. (drains; memory read FIRST ahead of every other line, since the last readorder)
  // counters: memrd, memwr, grant, comp, failed, reads
  // memory: memhold read|write|grant|stale on|off, memdelay N [M] (M for write completions),
  // memorder inorder|swap|random, mempool N (write buffers), memgrant inorder|reverse|random [DELAY]
  // crosspoint: credits CHANNEL N, creditdelay CHANNEL N, grantdelay N, with CHANNEL txreq|txdat|txrsp
  // resets and faults: warm_reset N, por_reset N, arm data|check|tag ROW MASKHEX, disarm
  // (a tag fault may name several rows as ROW,ROW,..), lost LINE (a dirty line that a
  // tag scrub has dropped, whose newest copy is memory's again)
  task automatic case_command(string tokens [$], string where);
    int number;
    int other;
    int count;
    logic [63:0] value;
    logic [255:0] flip;
    logic [7:0] masks [PARTITIONS];
    string verb;
    verb = tokens[0];
    count = tokens.size();
    case (verb)
      "read", "dirty", "clean": begin
        req_op_e op;
        op = verb == "read" ? REQ_READ : (verb == "dirty" ? REQ_WRITE_DIRTY : REQ_WRITE_CLEAN);
        other = 0;
        if ((count != 3 && count != 4) || !parse_dec(tokens[1], number) || !parse_line(tokens[2], value) || (count == 4 && !parse_dec(tokens[3], other))) begin
          case_error(where, "expected: read|dirty|clean SRC LA [PART]");
        end else if (number > 126 || other > 15 || value[63:LA_WIDTH] != 0) begin
          case_error(where, "source, partition or line address out of range");
        end else if (op == REQ_WRITE_DIRTY && is_config(value[LA_WIDTH-1:0])) begin
          case_error(where, "configuration writes use cfgwr");
        end else begin
          void'(push(op, number, value[LA_WIDTH-1:0], other));
        end
      end
      "cfgwr": begin
        if (count != PARTITIONS + 1) begin
          case_error(where, "expected: cfgwr M0 .. M15");
        end else begin
          for (int p = 0; p < PARTITIONS; p++) begin
            if (!parse_hex(tokens[p + 1], value) || value > 255) begin
              case_error(where, "mask is not a hex byte");
            end
            masks[p] = value[7:0];
          end
          config_write(masks);
        end
      end
      "cfgrd": begin
        number = CONFIG_SRC;
        if (count > 2 || (count == 2 && !parse_dec(tokens[1], number))) begin
          case_error(where, "expected: cfgrd [SRC]");
        end else begin
          void'(push(REQ_READ, number, config_la(0), 0));
        end
      end
      "memdelay": begin
        if ((count != 2 && count != 3) || !parse_dec(tokens[1], number) || (count == 3 && !parse_dec(tokens[2], other))) begin
          case_error(where, "expected: memdelay N [M]");
        end else begin
          mem.delay = number;
          mem.write_delay = count == 3 ? other : number;
        end
      end
      "idle", "grantdelay", "warm_reset", "por_reset": begin
        if (count != 2 || !parse_dec(tokens[1], number)) begin
          case_error(where, {"expected: ", verb, " N"});
        end else begin
          case (verb)
            "idle": idle(number);
            "grantdelay": grant_delay = number;
            "warm_reset": warm_reset(number);
            default: por_reset(number);
          endcase
        end
      end
      "drain": begin
        drain();
      end
      "memhold": begin
        if (count != 3 || (tokens[1] != "read" && tokens[1] != "write" && tokens[1] != "grant" && tokens[1] != "stale")
            || (tokens[2] != "on" && tokens[2] != "off")) begin
          case_error(where, "expected: memhold read|write|grant|stale on|off");
        end else begin
          case (tokens[1])
            "read": mem.hold_read = tokens[2] == "on";
            "write": mem.hold_write = tokens[2] == "on";
            "grant": mem.hold_grant = tokens[2] == "on";
            default: mem.hold_stale = tokens[2] == "on";
          endcase
        end
      end
      "mempool": begin
        if (count != 2 || !parse_dec(tokens[1], number) || number < 1 || number > WB_BUFFERS) begin
          case_error(where, $sformatf("expected: mempool N, with N from 1 to %0d", WB_BUFFERS));
        end else begin
          mem.pool_size = number;
        end
      end
      "memgrant": begin
        if ((count != 2 && count != 3) || (tokens[1] != "inorder" && tokens[1] != "reverse" && tokens[1] != "random")
            || (count == 3 && !parse_dec(tokens[2], number))) begin
          case_error(where, "expected: memgrant inorder|reverse|random [DELAY]");
        end else begin
          mem.grant_order = tokens[1] == "inorder" ? 0 : (tokens[1] == "reverse" ? 1 : 2);
          if (count == 3) begin
            mem.grant_delay = number;
          end
        end
      end
      "memorder": begin
        if (count != 2 || (tokens[1] != "inorder" && tokens[1] != "swap" && tokens[1] != "random")) begin
          case_error(where, "expected: memorder inorder|swap|random");
        end else begin
          mem.order = tokens[1] == "inorder" ? 0 : (tokens[1] == "swap" ? 1 : 2);
        end
      end
      "credits", "creditdelay": begin
        if (count != 3 || channel_of(tokens[1]) < 0 || !parse_dec(tokens[2], number)) begin
          case_error(where, {"expected: ", verb, " txreq|txdat|txrsp N"});
        end else if (verb == "credits") begin
          if (number < 1 || number > 16) begin
            case_error(where, "credits range from 1 to 16");
          end else begin
            tx_limit[channel_of(tokens[1])] = number;
          end
        end else begin
          tx_delay[channel_of(tokens[1])] = number;
        end
      end
      "arm": begin
        logic [63:0] rows;
        if (count != 4 || (tokens[1] != "data" && tokens[1] != "check" && tokens[1] != "tag")
            || (tokens[1] == "tag" ? !parse_rows(tokens[2], rows) : !parse_dec(tokens[2], number))) begin
          case_error(where, "expected: arm data|check|tag ROW MASKHEX, or arm tag ROW,ROW,.. MASKHEX");
        end else begin
          flip = '0;
          for (int i = 0; i < tokens[3].len(); i++) begin
            byte character;
            logic [3:0] nibble;
            character = tokens[3].getc(tokens[3].len() - 1 - i);
            if (character >= "0" && character <= "9") begin
              nibble = 4'(character - "0");
            end else if (character >= "a" && character <= "f") begin
              nibble = 4'(character - "a" + 10);
            end else if (character >= "A" && character <= "F") begin
              nibble = 4'(character - "A" + 10);
            end else begin
              nibble = 4'h0;
            end
            if (i < 64) begin
              flip[i*4 +: 4] = nibble;
            end
          end
          if (tokens[1] == "tag") begin
            arm_tag_rows(rows, flip);
          end else begin
            arm(tokens[1] == "data" ? 1 : 2, number, flip);
          end
        end
      end
      "disarm": begin
        disarm();
      end
      "lost": begin
        if (count != 2 || !parse_line(tokens[1], value) || value[63:LA_WIDTH] != 0) begin
          case_error(where, "expected: lost LINE");
        end else if (!model.modified(value[LA_WIDTH-1:0])) begin
          case_error(where, $sformatf("line %h holds no data newer than memory's", value[LA_WIDTH-1:0]));
        end else begin
          model.lose(value[LA_WIDTH-1:0]);
        end
      end
      "readorder": begin
        la_t order [$];
        int position [$];
        if (count < 3) begin
          case_error(where, "expected: readorder FIRST LINE ..");
        end else begin
          for (int i = 1; i < count; i++) begin
            if (!parse_line(tokens[i], value) || value[63:LA_WIDTH] != 0) begin
              case_error(where, {"not a line: ", tokens[i]});
            end
            order.push_back(value[LA_WIDTH-1:0]);
          end
          drain();
          foreach (order[i]) begin
            position.push_back(-1);
            foreach (mem.read_log[j]) begin
              if (position[i] < 0 && mem.read_log[j] == order[i]) begin
                position[i] = j;
              end
            end
            if (position[i] < 0) begin
              fail($sformatf("%s: no memory read of %h", where, order[i]));
            end else if (i > 0 && position[0] >= 0 && position[i] < position[0]) begin
              fail($sformatf("%s: memory read of %h came before that of %h", where, order[i], order[0]));
            end
          end
          mem.read_log.delete();
        end
      end
      "expect", "expect_now": begin
        if (count != 3 || !parse_dec(tokens[2], number)) begin
          case_error(where, {"expected: ", verb, " memrd|memwr|grant|comp|failed|reads N"});
        end else if (verb == "expect") begin
          if (tokens[1] == "reads") begin
            drain();
            if (count_reads != number) begin
              fail($sformatf("%s: expected %0d reads answered, saw %0d", where, number, count_reads));
            end
            count_reads = 0;
          end else begin
            expect_count(tokens[1], number);
          end
        end else begin
          case (tokens[1])
            "memrd": other = count_memrd;
            "memwr": other = count_memwr;
            "grant": other = count_grant;
            "comp": other = count_comp;
            "failed": other = count_failed;
            "reads": other = count_reads;
            default: other = -1;
          endcase
          if (other != number) begin
            fail($sformatf("%s: expected %0d %s by now, saw %0d", where, number, tokens[1], other));
          end
        end
      end
      default: begin
        case_error(where, {"unknown command ", verb});
      end
    endcase
  endtask

  task automatic run_case_file(string path);
    int file;
    int line_number;
    int length;
    string text;
    string tokens [$];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return;
    end
    line_number = 0;
    while (!$feof(file)) begin
      text = "";
      length = $fgets(text, file);
      if (length == 0) begin
        break;
      end
      line_number++;
      split(text, tokens);
      if (tokens.size() > 0) begin
        case_command(tokens, $sformatf("%s:%0d", path, line_number));
      end
    end
    $fclose(file);
  endtask

  task automatic run_cases();
    string list_path;
    string one;
    int file;
    int length;
    string text;
    string tokens [$];
    string names [$];
    int errors_before;
    watchdog_limit = 200000;
    max_errors = 40;
    list_path = "tests/cases/slice_cases.list";
    if ($value$plusargs("case=%s", one)) begin
      names.push_back(one);
    end else begin
      file = $fopen(list_path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", list_path));
        end_run();
      end
      while (!$feof(file)) begin
        text = "";
        length = $fgets(text, file);
        if (length == 0) begin
          break;
        end
        split(text, tokens);
        if (tokens.size() == 1) begin
          names.push_back(tokens[0]);
        end else if (tokens.size() > 1) begin
          fail($sformatf("%s: one case file a line", list_path));
        end
      end
      $fclose(file);
    end
    if (names.size() == 0) begin
      fail("no case files listed");
    end
    wait_ready();
    foreach (names[i]) begin
      errors_before = errors;
      defaults();
      por_reset(4);
      wait_ready();
      clear_counts();
      count_reads = 0;
      mem.read_log.delete();
      run_case_file({"tests/cases/", names[i]});
      drain();
      $display("case %s: %s", names[i], errors == errors_before ? "pass" : "FAIL");
    end
    finish_run();
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    trace = $test$plusargs("trace");
    wait (reset_seen);
    defaults();
    case (test)
      "basic": run_basic();
      "merge": run_merge();
      "victims": run_victims();
      "config": run_config();
      "ecc": run_ecc();
      "credits": run_credits();
      "feedthrough": run_feedthrough();
      "warm_reset": run_warm_reset();
      "por_reset": run_por_reset();
      "latency": run_latency();
      "cases": run_cases();
      "workload": run_workload_test();
      "scenario": run_scenario();
      default: begin
        fail($sformatf("unknown test %s", test));
        end_run();
      end
    endcase
  end

endmodule
