// Mudgee-ROB top-level testbench

`timescale 1ns / 1ps

module mudgee_rob_tb;
  import rob_tb_pkg::*;

  localparam int CONFIG_WORDS = SESSION_BASE + 6 * SESSION_WORDS;

  logic        clk_core;
  logic        clk_stor;
  logic        clk_dac;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_stor_n;
  logic        rst_dac_n;
  logic        rst_reg_n;
  logic [63:0] stor_tdata;
  logic        stor_tvalid;
  logic        stor_tlast;
  logic        stor_tready;
  logic [31:0] dac_sample0;
  logic [31:0] dac_sample1;
  logic        dac_valid;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        ctl_start;
  logic [7:0]  ctl_status;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // The design takes its lane count from ROB_LANES, as a netlist does from
  // its build, so no parameter is passed at either lane count.
  mudgee_rob dut (
    .clk_core    (clk_core),
    .clk_stor    (clk_stor),
    .clk_dac     (clk_dac),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_stor_n  (rst_stor_n),
    .rst_dac_n   (rst_dac_n),
    .rst_reg_n   (rst_reg_n),
    .stor_tdata  (stor_tdata),
    .stor_tvalid (stor_tvalid),
    .stor_tlast  (stor_tlast),
    .stor_tready (stor_tready),
    .dac_sample0 (dac_sample0),
    .dac_sample1 (dac_sample1),
    .dac_valid   (dac_valid),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .ctl_start   (ctl_start),
    .ctl_status  (ctl_status),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bench agents
  longint position;
  longint tune_offset;
  logic   early_open;
  int     stream_errors;
  int     dac_errors;
  int     register_errors;

  rob_tb_stream u_stream (
    .clk_stor    (clk_stor),
    .rst_stor_n  (rst_stor_n),
    .rst_core_n  (rst_core_n),
    .stor_tdata  (stor_tdata),
    .stor_tvalid (stor_tvalid),
    .stor_tlast  (stor_tlast),
    .stor_tready (stor_tready),
    .position    (position),
    .early_open  (early_open),
    .tune_offset (tune_offset),
    .errors      (stream_errors)
  );

  rob_tb_dac_monitor u_dac (
    .clk_dac     (clk_dac),
    .rst_dac_n   (rst_dac_n),
    .rst_core_n  (rst_core_n),
    .dac_sample0 (dac_sample0),
    .dac_sample1 (dac_sample1),
    .dac_valid   (dac_valid),
    .position    (position),
    .tune_offset (tune_offset),
    .errors      (dac_errors)
  );

  rob_tb_register_master u_reg (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .errors     (register_errors)
  );

  // Run settings
  string       test;
  logic [31:0] config_words [CONFIG_WORDS];
  realtime     core_ns;
  realtime     stor_ns;
  realtime     dac_ns;
  realtime     reg_ns;
  int          errors;
  logic        armed;

  // Clocks, each from its own phase
  initial begin
    clk_core = 1'b0;
    #(0.7);
    forever begin
      #(core_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_stor = 1'b0;
    #(2.3);
    forever begin
      #(stor_ns / 2.0);
      clk_stor = ~clk_stor;
    end
  end

  initial begin
    clk_dac = 1'b0;
    #(4.1);
    forever begin
      #(dac_ns / 2.0);
      clk_dac = ~clk_dac;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(1.9);
    forever begin
      #(reg_ns / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // Core cycle count and engine state
  longint core_cycles;
  longint start_cycle;
  longint priming_cycles;
  longint held_cycles;
  int     prime_expected;
  longint prime_cycle;
  longint held_cycle;
  logic   session_running;
  logic [1:0] state_before;
  logic   missing_watch;
  logic   missing_seen;

  initial begin
    core_cycles = 0;
    start_cycle = 0;
    priming_cycles = 0;
    held_cycles = 0;
    prime_expected = 4096;
    prime_cycle = 0;
    held_cycle = -1;
    session_running = 1'b0;
    state_before = 2'd0;
    missing_watch = 1'b0;
    missing_seen = 1'b0;
  end

  always @(posedge clk_core) begin
    logic [1:0] state;
    #(0.5);
    core_cycles++;
    state = ctl_status[1:0];
    u_dac.playing = rst_core_n && state == 2'd2;
    if (rst_core_n && state == 2'd1 && state_before != 2'd1)
      prime_cycle = core_cycles;
    if (rst_core_n && state == 2'd1 && ctl_status[2] && held_cycle < prime_cycle)
      held_cycle = core_cycles;
    early_open = !session_running
                 || (core_cycles - start_cycle < longint'(prime_expected) - 64);
    if (missing_watch && rst_core_n && ctl_status[5] && !missing_seen) begin
      missing_seen = 1'b1;
      fail($sformatf("ctl_status bit 5: a block was declared missing at port position %0d, head near block %0d",
                     position, position / 64));
    end
    if (armed) begin
      if (!rst_core_n && state != 2'd0)
        fail($sformatf("ctl_status state %0d while rst_core_n is low", state));
      if (rst_core_n) begin
        if (state == 2'd1)
          priming_cycles++;
        if (ctl_status[2])
          held_cycles++;
        if (state != state_before) begin
          case ({state_before, state})
            {2'd0, 2'd1}, {2'd1, 2'd2}, {2'd1, 2'd3}, {2'd2, 2'd3}, {2'd3, 2'd0}: ;
            default: fail($sformatf("engine went from state %0d to %0d", state_before, state));
          endcase
          if (state == 2'd2 && (priming_cycles < longint'(prime_expected) - 2
                                || priming_cycles > longint'(prime_expected) + 6))
            fail($sformatf("priming took %0d core cycles, PRIME_CYCLES is %0d",
                           priming_cycles, prime_expected));
          if (state == 2'd1)
            priming_cycles = 1;
          $display("%t ns engine state %0d", $realtime, state);
        end
      end
    end
    state_before = rst_core_n ? state : 2'd0;
  end

  // Report and count one error of the top
  task automatic fail(input string text);
    errors++;
    $display("ERROR: %t ns %s", $realtime, text);
  endtask

  // The storage port is closed from the third clk_stor edge after rst_core_n
  // falls. A fall exactly at an edge counts as after it, and the simulation
  // has no setup time, so the third edge holds at any offset of the fall.
  always @(negedge rst_core_n) begin : core_reset_ready
    realtime fall;
    int      edges;
    fall = $realtime;
    edges = 0;
    while (edges < 3 && !rst_core_n) begin
      @(posedge clk_stor or posedge rst_core_n);
      if (!rst_core_n && $realtime > fall)
        edges++;
    end
    #(0.1);
    if (armed && edges == 3 && !rst_core_n && stor_tready)
      fail("stor_tready still high 0.1 ns after the third clk_stor edge after rst_core_n fell");
  end

  function automatic logic [31:0] word(input int session, input int index);
    return config_words[SESSION_BASE + session * SESSION_WORDS + index];
  endfunction

  function automatic longint end_position(input int session);
    return longint'({word(session, S_END_HI), word(session, S_END_LO)});
  endfunction

  // Wait a number of cycles of one clock
  task automatic core_tick();
    @(posedge clk_core);
    #(1.0);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic reg_wait(input int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  task automatic wait_position(input longint target);
    while (position < target)
      @(posedge clk_core);
  endtask

  // Power-up: every reset low while the clocks run
  task automatic power_up();
    rst_core_n = 1'b1;
    rst_stor_n = 1'b1;
    rst_dac_n = 1'b1;
    rst_reg_n = 1'b1;
    #(1.0);
    rst_core_n = 1'b0;
    rst_stor_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_reg_n = 1'b0;
    #(4.0 * reg_ns);
    armed = 1'b1;
    u_stream.armed = 1'b1;
    u_dac.armed = 1'b1;
    u_reg.armed = 1'b1;
    #(10.0 * reg_ns);
    #(0.37 * stor_ns);
    rst_stor_n = 1'b1;
    #(0.81 * dac_ns);
    rst_dac_n = 1'b1;
    #(1.13 * reg_ns);
    rst_reg_n = 1'b1;
    #(0.59 * core_ns);
    rst_core_n = 1'b1;
    core_wait(16);
    $display("%t ns every reset released", $realtime);
  endtask

  // Write a session's registers and read them back
  task automatic program_session(input int session, input logic start_only = 1'b0);
    logic [7:0] address [10];
    address = '{REG_RATIO, REG_RATE, REG_KP, REG_KI, REG_SETPOINT, REG_MARGIN,
                REG_PRIME_CYCLES, REG_START_SEQ, REG_START_TS_LO, REG_START_TS_HI};
    for (int i = 0; i < 10; i++) begin
      if (start_only && (i >= 2 && i <= 5))
        continue;
      u_reg.write(address[i], word(session, i));
    end
    for (int i = 0; i < 10; i++) begin
      if (start_only && (i >= 2 && i <= 5))
        continue;
      u_reg.expect_read(address[i], word(session, i), $sformatf("register 0x%02h", address[i]));
    end
  endtask

  task automatic program_loop(input int session);
    u_reg.write(REG_KP, word(session, S_KP));
    u_reg.write(REG_KI, word(session, S_KI));
    u_reg.write(REG_SETPOINT, word(session, S_SETPOINT));
    u_reg.write(REG_MARGIN, word(session, S_MARGIN));
  endtask

  // Counters
  logic [31:0] baseline [COUNTERS];
  logic [31:0] underflow_baseline;

  // UNDERFLOW with the port's gaps that it may hold: those more than eight
  // edges before the request surely, and up to every gap before the acknowledge
  typedef struct {
    logic [31:0] value;
    longint      due_low;
    longint      due_high;
    longint      loose_low;
    longint      loose_high;
  } underflow_t;

  underflow_t session_underflow;

  function automatic underflow_t underflow_now(input logic [31:0] value);
    underflow_t count;
    count.value = value;
    count.due_low = u_dac.due_gaps;
    count.due_high = u_dac.due_gaps;
    count.loose_low = u_dac.loose_gaps;
    count.loose_high = u_dac.loose_gaps;
    return count;
  endfunction

  task automatic read_underflow(output underflow_t count, input logic immediate = 1'b0);
    logic [31:0] data;
    logic        ok;
    count.due_low = u_dac.due_gaps - longint'($countones(u_dac.recent_gaps));
    count.loose_low = u_dac.loose_gaps;
    u_reg.access(1'b0, REG_UNDERFLOW, 32'h0, data, ok, immediate);
    if (!ok)
      fail("read of UNDERFLOW did not finish");
    count.value = data;
    count.due_high = u_dac.due_gaps;
    count.loose_high = u_dac.loose_gaps;
  endtask

  // Every edge that was due and left without an entry is counted, and no other.
  // The count crosses to clk_core one step at a time, so it is exact only
  // while clk_dac is slower than clk_core, which the capacity run breaks.
  task automatic check_underflow(input string name, input underflow_t first, input underflow_t last);
    longint counted;
    longint least;
    longint most;
    counted = longint'(last.value - first.value);
    if (dac_ns < core_ns) begin
      $display("%t ns %s: UNDERFLOW rose by %0d, not checked with clk_dac faster than clk_core",
               $realtime, name, counted);
      return;
    end
    least = last.due_low - first.due_high;
    most = last.due_high - first.due_low + last.loose_high - first.loose_low;
    $display("%t ns %s: UNDERFLOW rose by %0d, the port left %0d to %0d due edges without an entry",
             $realtime, name, counted, least < 0 ? 0 : least, most);
    if (counted < least || counted > most)
      fail($sformatf("%s: UNDERFLOW rose by %0d, %0d to %0d expected from the port",
                     name, counted, least, most));
  endtask

  // Neither the port nor UNDERFLOW shows an underflow between two reads
  task automatic expect_no_underflow(input string name, input underflow_t first, input underflow_t last);
    $display("%t ns %s: %0d due edges without an entry, UNDERFLOW rose by %0d, none expected",
             $realtime, name, last.due_high - first.due_low, last.value - first.value);
    if (last.due_high != first.due_low || last.value != first.value)
      fail($sformatf("%s: %0d due edges without an entry and UNDERFLOW up by %0d, no underflow expected",
                     name, last.due_high - first.due_low, last.value - first.value));
  endtask

  // Cadence for a while after a reset, from a read in its first cycle
  task automatic cadence_after(input string name, input underflow_t first);
    underflow_t last;
    repeat (400)
      @(posedge clk_dac);
    read_underflow(last);
    check_underflow({name, ", 400 clk_dac edges after it"}, first, last);
  endtask

  task automatic read_counters(output logic [31:0] values [COUNTERS]);
    for (int i = 0; i < COUNTERS; i++)
      u_reg.read(REG_ADMITTED + 8'(i), values[i]);
  endtask

  function automatic string counter_name(input int index);
    case (index)
      0: return "ADMITTED";
      1: return "LATE";
      2: return "DUPLICATE";
      3: return "TS_ERROR";
      4: return "FAR";
      5: return "MALFORMED";
      default: return "MISSING";
    endcase
  endfunction

  // Start one session
  task automatic start_session(input int session);
    read_counters(baseline);
    read_underflow(session_underflow);
    underflow_baseline = session_underflow.value;
    u_stream.start_seq = word(session, S_START_SEQ);
    u_stream.start_ts = {word(session, S_START_TS_HI)[15:0], word(session, S_START_TS_LO)};
    u_stream.margin = int'(word(session, S_MARGIN));
    u_dac.begin_session(int'(word(session, S_EXPECT_OFFSET)), int'(word(session, S_EXPECT_COUNT)),
                        int'(word(session, S_VARIANT_OFFSET)), int'(word(session, S_VARIANT_COUNT)),
                        word(session, S_RATIO), word(session, S_EXACT_ONLY_FIRST) == 0);
    prime_expected = int'(word(session, S_PRIME));
    core_tick();
    start_cycle = core_cycles;
    session_running = 1'b1;
    ctl_start = 1'b1;
    if (u_stream.sync_waiting)
      release_stream();
    u_stream.paused = 1'b0;
    $display("%t ns start %0d: START_SEQ 0x%08h RATIO 0x%07h RATE 0x%07h KP 0x%04h KI 0x%04h",
             $realtime, session, word(session, S_START_SEQ), word(session, S_RATIO),
             word(session, S_RATE), word(session, S_KP), word(session, S_KI));
  endtask

  // Let the stream past its sync point
  task automatic release_stream();
    u_stream.sync_release = 1'b1;
    while (u_stream.sync_waiting)
      core_tick();
    u_stream.sync_release = 1'b0;
  endtask

  task automatic wait_sync(input int ident);
    while (!(u_stream.sync_waiting && u_stream.sync_ident == ident))
      core_tick();
  endtask

  function automatic logic stream_done();
    return u_stream.finished || (u_stream.sync_waiting && u_stream.sync_ident == SYNC_NEXT);
  endfunction

  // Stop, drain and check one session
  task automatic finish_session(input int session, input logic absolute = 1'b0);
    logic [31:0] values [COUNTERS];
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] underflow;
    longint      target;
    longint      waited;
    int          missing_extra;

    // Wait for the end position and the end of the session's stream
    target = end_position(session);
    wait_position(target);
    if (!stream_done()) begin
      fail($sformatf("the stream had not finished when the port reached position %0d", target));
      while (!stream_done())
        core_tick();
    end
    core_tick();
    ctl_start = 1'b0;
    waited = 0;
    while (ctl_status[1:0] != 2'd0 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (ctl_status[1:0] != 2'd0)
      fail("the engine did not return to idle after ctl_start fell");
    session_running = 1'b0;
    reg_wait(4);
    u_dac.session_active = 1'b0;
    $display("%t ns stop %0d: %0d pairs, %0d lost in flushes, %0d packets sent, guard slack at least %0d samples",
             $realtime, session, u_dac.pairs, u_dac.pairs_lost, u_stream.packets_sent,
             u_stream.guard_margin_low);

    // Counters
    read_counters(values);
    missing_extra = u_dac.variants_missing;
    for (int i = 0; i < COUNTERS; i++) begin
      expected = word(session, S_COUNTERS + i);
      if (i == COUNTERS - 1)
        expected = expected + 32'(missing_extra);
      if (!absolute)
        expected = expected + baseline[i];
      if (values[i] !== expected)
        fail($sformatf("%s is %0d, expected %0d", counter_name(i), values[i], expected));
      else
        $display("  %s %0d", counter_name(i), values[i] - (absolute ? 32'h0 : baseline[i]));
    end

    // Status bits since the start
    begin
      underflow_t last;
      u_reg.read(REG_STATUS, status);
      read_underflow(last);
      underflow = last.value;
      check_underflow($sformatf("start %0d", session), session_underflow, last);
      if ((word(session, S_CHECKS) & CHECK_NO_UNDERFLOW) != 0)
        expect_no_underflow($sformatf("start %0d", session), session_underflow, last);
    end
    if (status[1:0] != 2'd0)
      fail($sformatf("STATUS state %0d in idle", status[1:0]));
    if (status[5] != (word(session, S_ANY_MISSING) != 0 || missing_extra != 0))
      fail($sformatf("STATUS bit 5 is %0b after %0d missing blocks", status[5],
                     word(session, S_COUNTERS + 6) + 32'(missing_extra)));
    if (status[4] != (underflow != underflow_baseline))
      fail($sformatf("STATUS bit 4 is %0b while UNDERFLOW went from %0d to %0d", status[4],
                     underflow_baseline, underflow));
    u_reg.expect_read(REG_FIFO_FILL, 32'h0, "FIFO_FILL in idle");

    // Silence of missing blocks where the data is not compared
    if (word(session, S_EXACT_ONLY_FIRST) != 0 && u_dac.zero_runs != int'(word(session, S_ZERO_RUNS)))
      fail($sformatf("%0d runs of silence at the port, %0d missing stretches expected",
                     u_dac.zero_runs, word(session, S_ZERO_RUNS)));

    // Descriptors
    for (int i = 0; i < int'(word(session, S_DESCRIPTOR_COUNT)); i++)
      check_descriptor(session, i);
  endtask

  task automatic check_descriptor(input int session, input int number);
    logic [31:0] select;
    logic [7:0]  mask;
    int          base;
    base = S_DESCRIPTORS + 5 * number;
    select = word(session, base);
    mask = select[15:8];
    u_reg.write(REG_DESC_SELECT, {26'h0, select[5:0]});
    if (mask[0])
      u_reg.expect_read(REG_DESC_SEQ, word(session, base + 1), $sformatf("DESC_SEQ of slot %0d", select[5:0]));
    if (mask[1]) begin
      u_reg.expect_read(REG_DESC_TS_LO, word(session, base + 2), $sformatf("DESC_TS_LO of slot %0d", select[5:0]));
      u_reg.expect_read(REG_DESC_TS_HI, word(session, base + 3), $sformatf("DESC_TS_HI of slot %0d", select[5:0]));
    end
    if (mask[2])
      u_reg.expect_read(REG_DESC_STATUS, word(session, base + 4), $sformatf("DESC_STATUS of slot %0d", select[5:0]));
  endtask

  // Register access in the first clk_reg cycle after a reset ends
  task automatic first_cycle_read(input logic [7:0] address, input logic [31:0] expected,
                                  input string name);
    logic [31:0] data;
    logic ok;
    u_reg.access(1'b0, address, 32'h0, data, ok, 1'b1);
    if (!ok)
      fail($sformatf("first read of %s after the reset did not finish", name));
    else if (data !== expected)
      fail($sformatf("%s read 0x%08h after the reset, expected 0x%08h", name, data, expected));
  endtask

  // Progress
  initial begin
    #(20000.0);
    forever begin
      $display("%t ns position %0d, %0d pairs, %0d packets, engine state %0d",
               $realtime, position, u_dac.pairs_total, u_stream.packets_sent, ctl_status[1:0]);
      #(25000.0);
    end
  end

  // Watchdog
  initial begin
    int limit_us;
    #(1.0);
    limit_us = int'(config_words[W_WATCHDOG_US]);
    #(1000.0 * limit_us);
    $display("ERROR: watchdog after %0d us, position %0d, %0d pairs", limit_us, position, u_dac.pairs);
    $display("BENCH FAIL");
    $finish;
  end

  // Sustained workload at every nominal clock
  task automatic test_workload();
    logic [31:0] admitted_start;
    logic [31:0] admitted_end;
    logic [31:0] underflow_start;
    logic [31:0] underflow_end;
    logic [31:0] fill;
    longint      pairs_start;
    longint      pairs_end;
    realtime     time_start;
    realtime     time_end;
    longint      steady;
    real         output_msps;
    real         input_msps;
    int          polls;
    int          fill_total;

    program_session(0);
    start_session(0);

    // Steady state from block 100 on
    steady = 64 * 100;
    wait_position(steady);
    time_start = $realtime;
    pairs_start = u_dac.pairs_total;
    u_dac.gap_cycles = 0;
    u_dac.count_gaps = 1'b1;
    u_reg.read(REG_ADMITTED, admitted_start);
    u_reg.read(REG_UNDERFLOW, underflow_start);
    polls = 0;
    fill_total = 0;
    while (position < end_position(0) - 64 * 8) begin
      u_reg.read(REG_FIFO_FILL, fill);
      polls++;
      fill_total += int'(fill);
      if (int'(fill) < int'(word(0, S_SETPOINT)) - 3 || int'(fill) > int'(word(0, S_SETPOINT)) + 3)
        fail($sformatf("FIFO_FILL %0d in steady state, SETPOINT %0d", fill, word(0, S_SETPOINT)));
      reg_wait(100);
    end
    u_reg.read(REG_ADMITTED, admitted_end);
    u_reg.read(REG_UNDERFLOW, underflow_end);
    u_dac.count_gaps = 1'b0;
    time_end = $realtime;
    pairs_end = u_dac.pairs_total;
    if (underflow_end != underflow_start)
      fail($sformatf("UNDERFLOW rose by %0d in steady state", underflow_end - underflow_start));
    if (u_dac.gap_cycles != 0)
      fail($sformatf("%0d clk_dac cycles without a pair in steady state", u_dac.gap_cycles));

    // Delivered rates
    output_msps = real'(LANES) * real'(pairs_end - pairs_start) * 1000.0 / (time_end - time_start);
    input_msps = 64.0 * real'(admitted_end - admitted_start) * 1000.0 / (time_end - time_start);
    $display("workload: %.1f us of steady playback, mean FIFO_FILL %.2f over %0d reads",
             (time_end - time_start) / 1000.0, real'(fill_total) / real'(polls), polls);
    $display("FIGURE workload_output_msps %.3f", output_msps);
    $display("FIGURE workload_admitted_msps %.3f", input_msps);
    $display("FIGURE workload_steady_from_ns %.0f", time_start);
    $display("FIGURE workload_steady_to_ns %.0f", time_end);
    finish_session(0);
  endtask

  // Throughput with clk_stor and clk_dac raised
  task automatic test_capacity();
    if (LANES == 2)
      capacity_lanes2();
    else
      capacity_priming();
  endtask

  // One lane: admission into the empty window in priming, output in playback
  task automatic capacity_priming();
    logic [31:0] admitted;
    longint      cycle_start;
    longint      cycle_end;
    longint      pairs_start;
    longint      pairs_end;
    real         samples_per_cycle;
    real         cycles_per_block;
    int          window;

    // Let the stream fill the ingress FIFO before the start
    program_session(0);
    u_stream.paused = 1'b0;
    core_wait(100);
    start_session(0);
    window = int'(config_words[W_WINDOW_CYCLES]);

    // Admission from the empty window until a header finds it full.
    // The count runs from the first priming cycle to the cycle in which the
    // first held header shows on ctl_status, so it includes the latency of
    // the first decision and of the status bit, and errs high.
    while (!(held_cycle > prime_cycle && ctl_status[1:0] == 2'd1)) begin
      if (ctl_status[1:0] == 2'd2) begin
        fail("priming ended before the window was full");
        break;
      end
      core_tick();
    end
    u_reg.read(REG_ADMITTED, admitted);
    admitted = admitted - baseline[0];
    cycles_per_block = real'(held_cycle - prime_cycle) / real'(admitted == 0 ? 1 : admitted);
    $display("capacity: %0d blocks admitted in the %0d core cycles from the start of priming to the first held header",
             admitted, held_cycle - prime_cycle);
    if (admitted != 32'd62)
      fail($sformatf("%0d blocks admitted before the window was full, 62 expected", admitted));

    // Output samples in steady playback
    wait_position(longint'(word(0, S_EVENTS)));
    @(posedge clk_core);
    cycle_start = core_cycles;
    pairs_start = u_dac.pairs_total;
    while (core_cycles < cycle_start + longint'(window))
      @(posedge clk_core);
    cycle_end = core_cycles;
    pairs_end = u_dac.pairs_total;
    samples_per_cycle = real'(LANES) * real'(pairs_end - pairs_start) / real'(cycle_end - cycle_start);
    $display("capacity: %0d entries of %0d samples in %0d core cycles",
             pairs_end - pairs_start, LANES, cycle_end - cycle_start);
    $display("FIGURE samples_per_cycle %.4f", samples_per_cycle);
    $display("FIGURE cycles_per_block %.4f", cycles_per_block);
    if (samples_per_cycle < real'(LANES) - 0.01)
      fail($sformatf("%.4f samples per core cycle, at least %.2f expected with %0d lanes",
                     samples_per_cycle, real'(LANES) - 0.01, LANES));
    if (cycles_per_block > 32.2)
      fail($sformatf("%.4f core cycles per admitted block, at most 32.2 expected", cycles_per_block));
    finish_session(0);
  endtask

  // Two lanes: admission and output over one interval of playback.
  // Playback takes a block every 32 cycles, the most that admission gives, so
  // the lead at the start of playing can only shrink. The stream is faster
  // than admission and keeps the ingress FIFO full, so the port takes a
  // header only as the core frees an entry, and the edges that take two
  // headers are as far apart as two admissions a fixed count of entries back.
  task automatic capacity_lanes2();
    logic [31:0] admitted;
    logic [31:0] admitted_start;
    logic [31:0] admitted_end;
    logic [31:0] seq;
    int          lead;
    int          first;
    int          blocks;
    int          polls;
    int          unpaced_start;
    realtime     edge_start;
    realtime     edge_end;
    longint      pairs_start;
    longint      pairs_end;
    real         cycles;
    real         samples_per_cycle;
    real         cycles_per_block;

    lead = int'(word(0, S_EVENTS));
    first = int'(word(0, S_EVENTS + 1));
    blocks = int'(word(0, S_EVENTS + 2));
    program_session(0);
    start_session(0);
    missing_watch = 1'b1;
    missing_seen = 1'b0;

    // Hold the stream after the lead and check that every block of it is valid
    wait_sync(SYNC_PRIMED);
    polls = 0;
    do begin
      u_reg.read(REG_ADMITTED, admitted);
      admitted = admitted - baseline[0];
      polls++;
    end while (admitted < 32'(lead) && polls < 100);
    for (int index = 0; index < lead; index++)
      expect_desc_status(word(0, S_START_SEQ) + 32'(index), 32'd2, $sformatf("block %0d of the lead", index));
    u_reg.read(REG_ADMITTED, admitted);
    admitted = admitted - baseline[0];
    $display("%t ns capacity: %0d blocks admitted and valid in priming, engine state %0d",
             $realtime, admitted, ctl_status[1:0]);
    if (admitted != 32'(lead))
      fail($sformatf("%0d blocks admitted in priming, a lead of %0d expected", admitted, lead));
    if (ctl_status[1:0] != 2'd1)
      fail("priming ended before the lead was checked");

    // Let the stream go as playing begins
    while (ctl_status[1:0] == 2'd1)
      core_tick();
    release_stream();
    $display("%t ns capacity: playing, stream released", $realtime);

    // Time the headers of block first and of block first + blocks at the port
    while (u_stream.headers_taken <= first)
      #(0.5);
    edge_start = u_stream.header_edge;
    pairs_start = u_dac.pairs_total;
    unpaced_start = u_stream.headers_unpaced;
    u_reg.read(REG_ADMITTED, admitted_start);
    while (u_stream.headers_taken <= first + blocks)
      #(0.5);
    edge_end = u_stream.header_edge;
    pairs_end = u_dac.pairs_total;
    u_reg.read(REG_ADMITTED, admitted_end);

    cycles = (edge_end - edge_start) / core_ns;
    samples_per_cycle = real'(LANES) * real'(pairs_end - pairs_start) / cycles;
    cycles_per_block = cycles / real'(blocks);
    $display("capacity: headers of blocks %0d and %0d taken %.1f core cycles apart, %0d entries of %0d samples between them",
             first, first + blocks, cycles, pairs_end - pairs_start, LANES);
    $display("capacity: ADMITTED rose by %0d over the interval, %0d headers taken without waiting",
             admitted_end - admitted_start, u_stream.headers_unpaced - unpaced_start);
    $display("FIGURE samples_per_cycle %.4f", samples_per_cycle);
    $display("FIGURE cycles_per_block %.4f", cycles_per_block);
    if (samples_per_cycle < real'(LANES) - 0.01)
      fail($sformatf("%.4f samples per core cycle, at least %.2f expected with %0d lanes",
                     samples_per_cycle, real'(LANES) - 0.01, LANES));
    if (u_stream.headers_unpaced != unpaced_start)
      fail("a header was taken without waiting for stor_tready, so the stream and not admission paced it");
    if (admitted_end - admitted_start < 32'(blocks - 1) || admitted_end - admitted_start > 32'(blocks + 1))
      fail($sformatf("ADMITTED rose by %0d over the interval, %0d blocks taken at the port",
                     admitted_end - admitted_start, blocks));
    if (cycles_per_block > 32.16)
      fail($sformatf("%.4f core cycles per admitted block, at most 32.16 expected with two lanes",
                     cycles_per_block));
    finish_session(0);
    missing_watch = 1'b0;

    // Check that none of the last 64 blocks was declared missing
    for (int index = first + blocks + lead - 64; index < first + blocks + lead; index++) begin
      seq = word(0, S_START_SEQ) + 32'(index);
      expect_desc_status(seq, 32'd2, $sformatf("block %0d", index));
    end
  endtask

  // rst_core_n alone across register accesses, in mid-traffic and against
  // the beats of a block
  task automatic test_reset_core();
    logic [31:0] data;
    core_reset_ack();
    program_session(0);
    start_session(0);

    // The first start plays slower than the port, so UNDERFLOW counts before the reset
    wait_position(longint'(word(0, S_EVENTS)));
    u_reg.read(REG_UNDERFLOW, data);
    $display("%t ns UNDERFLOW %0d before the core reset", $realtime, data);
    if (data == 32'h0)
      fail("UNDERFLOW still 0 before the core reset, the case should underflow");
    while (!(u_stream.in_packet && u_stream.beat_index >= 4 && u_stream.beat_index < 28))
      @(posedge clk_stor);
    #(0.31 * core_ns);
    core_reset_fall(1'b1);
    $display("%t ns rst_core_n asserted at beat %0d of a block", $realtime, u_stream.beat_index);

    // A read made during the reset waits for the core, which answers it in
    // its first cycles out of reset
    fork
      begin
        reg_wait(2);
        u_reg.expect_read(REG_UNDERFLOW, 32'h0, "UNDERFLOW read across the core reset");
        u_reg.expect_read(REG_SETPOINT, 32'd8, "SETPOINT after the core reset");
      end
      begin
        core_wait(24);
        if (ctl_status[1:0] != 2'd0)
          fail("ctl_status not idle in core reset");
        rst_core_n = 1'b1;
        $display("%t ns rst_core_n released", $realtime);
        u_stream.start_seq = word(1, S_START_SEQ);
        u_stream.start_ts = {word(1, S_START_TS_HI)[15:0], word(1, S_START_TS_LO)};
        u_stream.margin = int'(word(1, S_MARGIN));
        u_dac.begin_session(int'(word(1, S_EXPECT_OFFSET)), int'(word(1, S_EXPECT_COUNT)),
                            int'(word(1, S_VARIANT_OFFSET)), int'(word(1, S_VARIANT_COUNT)),
                            word(1, S_RATIO), word(1, S_EXACT_ONLY_FIRST) == 0);
        prime_expected = int'(word(1, S_PRIME));
        start_cycle = core_cycles;
        session_running = 1'b1;
        session_underflow = underflow_now(32'h0);
      end
    join

    // Registers and counters are back at their reset values
    u_reg.expect_read(REG_KP, 32'h6000, "KP after the core reset");
    u_reg.expect_read(REG_RATE, RATE_RESET, "RATE after the core reset");
    u_reg.expect_read(REG_MISSING, 32'h0, "MISSING after the core reset");
    u_reg.expect_read(REG_OVERFLOW, 32'h0, "OVERFLOW after the core reset");
    for (int i = 0; i < COUNTERS; i++)
      baseline[i] = 32'h0;
    underflow_baseline = 32'h0;
    finish_session(1, 1'b1);

    core_reset_full_fifo(2);
    core_reset_short(3);
    core_reset_beats(4);
  endtask

  // Assert rst_core_n and skip the stream to the end of the start.
  // A stream that already waits for the next start has nothing to skip, and
  // a skip left pending there would drop the next start's blocks.
  task automatic core_reset_fall(input logic keep_start);
    rst_core_n = 1'b0;
    if (!keep_start)
      ctl_start = 1'b0;
    u_dac.session_active = 1'b0;
    session_running = 1'b0;
    if (u_stream.sync_waiting && u_stream.sync_ident == SYNC_MARK)
      release_stream();
    else if (!stream_done())
      u_stream.skip_request = 1'b1;
  endtask

  // Entries presented after a core reset that finds the output FIFO full must
  // be the next ones in order, never an old entry again
  task automatic core_reset_full_fifo(input int session);
    logic [31:0] fill;
    longint      entries_before;
    program_session(session);
    start_session(session);
    wait_position(longint'(word(session, S_EVENTS)));
    u_reg.read(REG_FIFO_FILL, fill);
    $display("%t ns FIFO_FILL %0d before the core reset", $realtime, fill);
    if (int'(fill) < 8)
      fail($sformatf("FIFO_FILL %0d before the core reset, a full output FIFO expected", fill));
    @(posedge clk_dac);
    #(0.37 * dac_ns);
    entries_before = u_dac.pairs_total;
    core_reset_fall(1'b0);
    $display("%t ns rst_core_n asserted with the output FIFO full", $realtime);
    core_wait(12);
    rst_core_n = 1'b1;
    first_cycle_read(REG_UNDERFLOW, 32'h0, "UNDERFLOW");
    core_wait(40);
    $display("%t ns %0d entries presented after rst_core_n fell", $realtime,
             u_dac.pairs_total - entries_before);
    if (u_dac.pairs_total - entries_before > 4)
      fail($sformatf("%0d entries presented after rst_core_n fell, at most 4 expected",
                     u_dac.pairs_total - entries_before));
    u_reg.expect_read(REG_FIFO_FILL, 32'h0, "FIFO_FILL after the core reset");
    u_reg.expect_read(REG_STATUS, 32'h0, "STATUS after the core reset");
  endtask

  // Core resets of eight core cycles, the least allowed, each falling just
  // after an underflow so that its count is still crossing to clk_core. The
  // first trial plays the case, the others play silence at the same rate.
  localparam int SHORT_RESET_TRIALS = 4;

  task automatic core_reset_short(input int session);
    logic [31:0] data;
    longint      gaps;
    wait_sync(SYNC_NEXT);
    for (int trial = 0; trial < SHORT_RESET_TRIALS; trial++) begin
      program_session(session);
      if (trial == 0) begin
        start_session(session);
        wait_position(longint'(word(session, S_EVENTS)));
      end else begin
        u_dac.compare = 1'b0;
        u_dac.session_active = 1'b1;
        prime_expected = int'(word(session, S_PRIME));
        core_tick();
        start_cycle = core_cycles;
        session_running = 1'b1;
        ctl_start = 1'b1;
        gaps = u_dac.due_gaps;
        while (u_dac.due_gaps < gaps + 20)
          @(posedge clk_dac);
      end
      u_reg.read(REG_UNDERFLOW, data);
      if (data == 32'h0)
        fail("UNDERFLOW still 0 before the short core reset, the case should underflow");

      // Fall a little later after the counted edge in each trial
      do begin
        @(posedge clk_dac);
        #(1.0);
      end while (!u_dac.recent_gaps[0]);
      #(4.0 * trial);
      core_reset_fall(1'b0);
      $display("%t ns rst_core_n asserted for 8 core cycles, %.0f ns after an underflow, UNDERFLOW %0d",
               $realtime, 1.0 + 4.0 * trial, data);
      repeat (8)
        @(posedge clk_core);
      #(0.5 * core_ns);
      rst_core_n = 1'b1;
      first_cycle_read(REG_UNDERFLOW, 32'h0, "UNDERFLOW");
      repeat (100)
        @(posedge clk_dac);
      u_reg.expect_read(REG_UNDERFLOW, 32'h0, "UNDERFLOW 100 clk_dac edges after the short core reset");
      u_reg.expect_read(REG_STATUS, 32'h0, "STATUS after the short core reset");
    end
  endtask

  // A held register request with rst_core_n falling at a swept offset from
  // its rise. The access is carried out once, either before the fall or
  // after the reset, and reg_ack never rises in the reset.
  localparam int ACK_TRIALS = 24;
  localparam realtime ACK_STEP_NS = 12.0;
  localparam logic [31:0] ACK_START_SEQ = 32'h1234_560A;

  task automatic ack_trial(input int trial, input logic write, inout int cut);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic        ok;
    realtime     offset;
    realtime     fall;
    realtime     acknowledged;
    int          cycles;
    string       access;
    string       side;

    offset = ACK_STEP_NS * trial;
    access = write ? "write of KP" : "read of START_SEQ";
    cycles = 8 + (7 * trial + (write ? 11 : 0)) % 23;
    value = 32'h1000 + 32'(trial);
    u_reg.write(REG_START_SEQ, ACK_START_SEQ);
    fork
      u_reg.access(write, write ? REG_KP : REG_START_SEQ, value, data, ok);
      begin
        @(posedge reg_req);
        #(offset);
        fall = $realtime;
        rst_core_n = 1'b0;
        repeat (cycles)
          @(posedge clk_core);
        #(0.5 * core_ns);
        rst_core_n = 1'b1;
      end
    join
    core_wait(8);

    // The edge that raised reg_ack lies one bench skew before the master saw it
    acknowledged = u_reg.ack_time - 1.0;
    if (!ok) begin
      fail($sformatf("%s cut by the core reset did not finish", access));
      return;
    end
    side = acknowledged > fall ? "after" : "before";
    $display("%t ns reset_core: %s, rst_core_n fell %.0f ns after reg_req rose for %0d core cycles, reg_ack rose %.1f ns %s the fall",
             $realtime, access, offset, cycles, acknowledged > fall ? acknowledged - fall : fall - acknowledged,
             side);
    if (acknowledged > fall)
      cut++;

    // An access acknowledged after the fall was carried out after the reset
    if (write) begin
      expected = acknowledged > fall ? value : 32'h6000;
      u_reg.expect_read(REG_KP, expected, $sformatf("KP after a write of 0x%04h, reg_ack %s the core reset fell",
                                                    value, side));
    end else begin
      expected = acknowledged > fall ? 32'h0 : ACK_START_SEQ;
      if (data !== expected)
        fail($sformatf("START_SEQ read 0x%08h with reg_ack %s the core reset fell, expected 0x%08h",
                       data, side, expected));
    end
    u_reg.expect_read(REG_START_SEQ, 32'h0, "START_SEQ after the core reset");
  endtask

  task automatic core_reset_ack();
    int cut [2];
    cut = '{0, 0};
    for (int trial = 0; trial < ACK_TRIALS; trial++)
      for (int kind = 0; kind < 2; kind++)
        ack_trial(trial, kind == 1, cut[kind]);

    // The master's reset check sees requests waiting across the reset
    $display("reset_core: %0d of %0d reads and %0d of %0d writes were waiting for reg_ack when rst_core_n fell",
             cut[0], ACK_TRIALS, cut[1], ACK_TRIALS);
    if (cut[0] < ACK_TRIALS / 4 || cut[1] < ACK_TRIALS / 4)
      fail($sformatf("only %0d reads and %0d writes waited across a core reset, at least %0d each expected",
                     cut[0], cut[1], ACK_TRIALS / 4));
  endtask

  // Wait for the cycle in which beat of block seq is presented with
  // stor_tready high, and return the edge that will take it
  task automatic beat_edge(input logic [31:0] seq, input int beat, output realtime taken);
    realtime last;
    realtime period;
    @(posedge clk_stor);
    last = $realtime;
    forever begin
      @(posedge clk_stor);
      period = $realtime - last;
      last = $realtime;
      #(1.5);
      if (u_stream.in_packet && u_stream.packet_seq == seq && u_stream.beat_index == beat
          && stor_tvalid && stor_tready)
        break;
    end
    taken = last + period;
  endtask

  // Core resets placed against the beats of a block, each followed by a
  // start whose blocks must all be admitted and played. The offset is from
  // the clk_stor edge that takes the beat, and 0 falls at that edge.
  localparam int READY_TRIALS = 12;

  task automatic core_reset_beats(input int session);
    int          beats [READY_TRIALS];
    real         offsets [READY_TRIALS];
    int          cycles [READY_TRIALS];
    logic [31:0] carrier;
    realtime     taken;
    int          beats_before;
    int          trials_with_beats;
    string       side;

    beats = '{33, 33, 32, 31, 30, 33, 33, 12, 0, 1, 20, 16};
    offsets = '{-2.0, -0.3, -2.0, -2.0, -2.0, 0.0, 0.5, -6.5, -1.0, -2.0, 0.0, 3.0};
    cycles = '{8, 12, 9, 10, 11, 8, 14, 20, 16, 9, 30, 8};
    if (int'(word(session, S_EVENTS + 1)) != READY_TRIALS)
      fail($sformatf("the case holds %0d trials, the bench %0d", word(session, S_EVENTS + 1), READY_TRIALS));
    carrier = word(session, S_START_SEQ) + word(session, S_EVENTS);
    trials_with_beats = 0;

    // Send the blocks of every trial back to back
    wait_sync(SYNC_NEXT);
    u_stream.gap = 0;

    for (int trial = 0; trial < READY_TRIALS; trial++) begin
      program_session(session);
      start_session(session);

      // Drop rst_core_n near the chosen beat of the carrier block
      beat_edge(carrier, beats[trial], taken);
      if (offsets[trial] < 0.0) begin
        #(taken + offsets[trial] - $realtime);
      end else begin
        @(posedge clk_stor);
        #(offsets[trial]);
      end
      beats_before = u_stream.beats_in_reset;
      rst_core_n = 1'b0;
      ctl_start = 1'b0;
      u_dac.session_active = 1'b0;
      session_running = 1'b0;
      side = offsets[trial] < 0.0 ? "before" : "after";
      $display("%t ns reset_core: trial %0d, rst_core_n fell %.1f ns %s the clk_stor edge that takes beat %0d of block %0d",
               $realtime, trial, offsets[trial] < 0.0 ? -offsets[trial] : offsets[trial], side,
               beats[trial], word(session, S_EVENTS));

      // Beats taken after the fall belong to the cut block, even the first
      // beats of a block begun then, so the stream moves on to the next
      // start only once the port has closed
      fork
        begin
          wait (!stor_tready);
          if (u_stream.sync_waiting && u_stream.sync_ident == SYNC_MARK)
            release_stream();
          else
            u_stream.skip_request = 1'b1;
        end
        begin
          repeat (cycles[trial])
            @(posedge clk_core);
          #(0.5 * core_ns);
          rst_core_n = 1'b1;
        end
      join
      $display("%t ns reset_core: rst_core_n released after %0d core cycles, %0d beats taken after the fall",
               $realtime, cycles[trial], u_stream.beats_in_reset - beats_before);
      if (u_stream.beats_in_reset != beats_before)
        trials_with_beats++;
      core_wait(8);

      // Every block of the next start is admitted and played
      for (int i = 0; i < COUNTERS; i++)
        baseline[i] = 32'h0;
      program_session(session + 1);
      start_session(session + 1);
      finish_session(session + 1, 1'b1);
    end
    $display("reset_core: %0d of %0d core resets took beats after rst_core_n fell", trials_with_beats, READY_TRIALS);
    if (trials_with_beats == 0)
      fail("no beat was taken after rst_core_n fell, so no trial cut a block at the port");
  endtask

  // rst_stor_n alone in mid-traffic
  task automatic test_reset_stor();
    underflow_t first;
    program_session(0);
    start_session(0);
    wait_sync(SYNC_STORAGE_RESET);
    #(0.43 * stor_ns);
    rst_stor_n = 1'b0;
    $display("%t ns rst_stor_n asserted after beat %0d of block 0x%08h", $realtime,
             u_stream.beat_index, u_stream.packet_seq);
    repeat (12)
      @(posedge clk_stor);
    if (!ctl_status[6])
      fail("ctl_status bit 6 low during the storage reset");

    // Release with a beat, a register access and playback going on
    @(negedge clk_stor);
    rst_stor_n = 1'b1;
    fork
      release_stream();
      read_underflow(first, 1'b1);
    join
    check_underflow("storage reset", session_underflow, first);
    u_reg.expect_read(REG_RATIO, word(0, S_RATIO), "RATIO after the storage reset");
    cadence_after("storage reset", first);
    finish_session(0);
  endtask

  // rst_dac_n alone in mid-traffic
  task automatic test_reset_dac();
    logic [31:0] head_first;
    logic [31:0] head_last;
    logic [31:0] inc_first;
    logic [31:0] inc_last;
    longint      pairs_mark;
    longint      pairs_before;
    longint      pairs_after;
    realtime     window_ns;
    int          difference;
    logic [31:0] underflow_first;
    logic [31:0] underflow_last;
    longint      gaps;
    underflow_t  first;

    program_session(0);
    start_session(0);
    window_ns = real'(config_words[W_RATE_WINDOW_NS]);

    // UNDERFLOW counts the clk_dac cycles without a pair
    wait_position(600);
    u_dac.gap_cycles = 0;
    u_dac.count_gaps = 1'b1;
    u_reg.read(REG_UNDERFLOW, underflow_first);
    #(4.0 * window_ns);
    gaps = u_dac.gap_cycles;
    u_reg.read(REG_UNDERFLOW, underflow_last);
    u_dac.count_gaps = 1'b0;
    $display("reset_dac: UNDERFLOW rose by %0d while the port went without a pair for %0d cycles",
             underflow_last - underflow_first, gaps);
    if (gaps == 0 || longint'(underflow_last - underflow_first) > gaps + 4
        || longint'(underflow_last - underflow_first) < gaps - 4)
      fail($sformatf("UNDERFLOW rose by %0d, the port went without a pair for %0d cycles",
                     underflow_last - underflow_first, gaps));

    // Rate before the reset
    wait_position(longint'(word(0, S_EVENTS)) - 800);
    pairs_mark = u_dac.pairs_total;
    #(window_ns);
    pairs_before = u_dac.pairs_total - pairs_mark;

    // Hold the DAC side in reset for longer than a block
    #(0.29 * dac_ns);
    rst_dac_n = 1'b0;
    u_dac.resync = 1'b1;
    $display("%t ns rst_dac_n asserted at pair %0d", $realtime, u_dac.pairs);
    core_wait(8);
    if (!ctl_status[7])
      fail("ctl_status bit 7 low during the DAC reset");
    u_reg.read(REG_HEAD_SEQ, head_first);
    u_reg.read(REG_INC, inc_first);
    #(3000.0);
    u_reg.read(REG_HEAD_SEQ, head_last);
    u_reg.read(REG_INC, inc_last);
    if (head_first != head_last)
      fail($sformatf("HEAD_SEQ moved from 0x%08h to 0x%08h during the DAC reset", head_first, head_last));
    if (inc_first != inc_last || inc_first != word(0, S_RATIO))
      fail($sformatf("INC 0x%07h then 0x%07h during the DAC reset, RATIO 0x%07h",
                     inc_first, inc_last, word(0, S_RATIO)));
    @(negedge clk_dac);
    rst_dac_n = 1'b1;
    pairs_mark = u_dac.pairs_total;
    read_underflow(first, 1'b1);

    // Playback resumes at the timeline's rate, not faster
    #(window_ns);
    pairs_after = u_dac.pairs_total - pairs_mark;
    check_underflow("DAC reset", session_underflow, first);
    u_reg.expect_read(REG_INC, word(0, S_RATIO), "INC after the DAC reset");
    cadence_after("DAC reset", first);
    difference = int'(pairs_after - pairs_before);
    $display("reset_dac: %0d pairs in %.0f ns before the reset, %0d after", pairs_before, window_ns, pairs_after);
    if (difference > 4 || difference < -8)
      fail($sformatf("%0d pairs in %.0f ns after the DAC reset, %0d before", pairs_after, window_ns, pairs_before));

    // Second reset with the rate loop running
    wait_position(longint'(word(0, S_EVENTS + 1)));
    u_dac.compare = 1'b0;
    u_reg.write(REG_KP, 32'h6000);
    u_reg.write(REG_KI, 32'h0400);
    core_wait(1200);
    rst_dac_n = 1'b0;
    core_wait(8);
    u_reg.read(REG_INC, inc_first);
    #(1500.0);
    u_reg.read(REG_INC, inc_last);
    if (inc_first != inc_last)
      fail($sformatf("INC moved from 0x%07h to 0x%07h while the DAC side was in reset", inc_first, inc_last));
    if (inc_first == word(0, S_RATIO))
      fail("INC still at RATIO with the rate loop running");
    @(negedge clk_dac);
    rst_dac_n = 1'b1;
    fork
      first_cycle_read(REG_SETPOINT, word(0, S_SETPOINT), "SETPOINT");
    join
    finish_session(0);
    reset_dac_matched(1);
  endtask

  // With RATE at its reset value and the loop off the fill does not build up,
  // so only the start level keeps the port from running empty after the start
  // and after a DAC reset
  task automatic reset_dac_matched(input int session);
    underflow_t first;
    underflow_t last;
    program_session(session);
    start_session(session);
    wait_position(longint'(word(session, S_EVENTS)));
    read_underflow(first);
    expect_no_underflow("from the start at the reset RATE", session_underflow, first);
    #(0.29 * dac_ns);
    rst_dac_n = 1'b0;
    u_dac.resync = 1'b1;
    $display("%t ns rst_dac_n asserted at pair %0d", $realtime, u_dac.pairs);
    #(2000.0);
    @(negedge clk_dac);
    rst_dac_n = 1'b1;
    read_underflow(first, 1'b1);
    check_underflow("DAC reset at the reset RATE", session_underflow, first);
    repeat (400)
      @(posedge clk_dac);
    read_underflow(last);
    expect_no_underflow("400 clk_dac edges after the DAC reset", first, last);
    finish_session(session);
  endtask

  // rst_reg_n alone in mid-traffic
  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] admitted;
    logic [31:0] admitted_before;
    logic [31:0] previous;
    logic ok;
    underflow_t first;
    program_session(0);
    start_session(0);

    // Counters read while they count never go back
    admitted_before = 32'h0;
    while (position < longint'(word(0, S_EVENTS))) begin
      u_reg.read(REG_ADMITTED, admitted);
      if (admitted < admitted_before)
        fail($sformatf("ADMITTED read %0d after %0d", admitted, admitted_before));
      admitted_before = admitted;
    end

    // Cut a write in progress
    u_reg.read(REG_START_TS_LO, previous);
    @(negedge clk_reg);
    fork
      u_reg.access(1'b1, REG_START_TS_LO, 32'h5A5A_1234, data, ok, 1'b1);
      begin
        #(1.5 * reg_ns);
        rst_reg_n = 1'b0;
        $display("%t ns rst_reg_n asserted with a write in progress", $realtime);
      end
    join
    if (ok)
      fail("the write finished although rst_reg_n cut it");
    repeat (10)
      @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    read_underflow(first, 1'b1);
    check_underflow("register reset", session_underflow, first);
    u_reg.access(1'b0, REG_START_TS_LO, 32'h0, data, ok);
    // A cut request is lost, or finished if it had reached the core
    if (!ok || (data != 32'h5A5A_1234 && data != previous))
      fail($sformatf("START_TS_LO read 0x%08h after the register reset, neither 0x%08h nor the cut write 0x5a5a1234",
                     data, previous));
    $display("%t ns START_TS_LO after the cut write: 0x%08h", $realtime, data);
    u_reg.expect_read(REG_RATIO, word(0, S_RATIO), "RATIO after the register reset");
    u_reg.expect_read(REG_START_SEQ, word(0, S_START_SEQ), "START_SEQ after the register reset");
    cadence_after("register reset", first);
    finish_session(0);
  endtask

  // Full window with an early block held and a full output FIFO
  task automatic test_window_full();
    logic [31:0] status;
    logic [31:0] overflow_start;
    logic [31:0] overflow_end;
    int          held_reads;
    program_session(0);
    u_reg.read(REG_OVERFLOW, overflow_start);
    start_session(0);
    held_reads = 0;
    while (position < end_position(0) - 64 * 4) begin
      u_reg.read(REG_STATUS, status);
      if (status[2])
        held_reads++;
      reg_wait(40);
    end
    u_reg.read(REG_OVERFLOW, overflow_end);
    $display("window_full: early block held in %0d core cycles, %0d STATUS reads saw it, OVERFLOW %0d",
             held_cycles, held_reads, overflow_end - overflow_start);
    if (held_cycles == 0 || held_reads == 0)
      fail("no early block was ever seen waiting for admission");
    if (overflow_end == overflow_start)
      fail("OVERFLOW did not count although the output FIFO held the reader back");
    finish_session(0);

    // Missing blocks at the floor of DEADLINE_MARGIN, every entry compared
    program_session(1);
    start_session(1);
    finish_session(1);
  endtask

  // Abandoned block, and a deadline during the last write
  task automatic test_abandon();
    program_session(0);
    u_dac.tune_offset = longint'(config_words[W_TUNE_BASE]);
    u_dac.tune_limit = 2 * longint'(config_words[W_TUNE_BASE]);
    u_dac.tune_step = 32;
    start_session(0);
    finish_session(0);
    $display("abandon: %0d late writes kept the block, %0d lost it to the deadline",
             u_dac.variants_valid, u_dac.variants_missing);
    if (u_dac.variants_valid == 0 || u_dac.variants_missing == 0)
      fail("the last-write trials never straddled the deadline");
  endtask

  // Sequence number wrap
  task automatic test_seq_wrap();
    logic [31:0] head;
    for (int session = 0; session < 2; session++) begin
      program_session(session);
      start_session(session);
      finish_session(session);
      u_reg.read(REG_HEAD_SEQ, head);
      $display("%t ns HEAD_SEQ 0x%08h after start %0d", $realtime, head, session);
      if (head > 32'h100)
        fail($sformatf("HEAD_SEQ 0x%08h after the wrap", head));
    end
  endtask

  // Fill after the step of clk_dac, read as often as the port allows.
  // The loop's limit cycle keeps the fill moving between neighbouring values,
  // so the fill counts as settled from the last read more than one entry
  // from SETPOINT.
  task automatic step_trace(input real ppm, input int setpoint);
    logic [31:0] fill;
    logic [31:0] underflow_start;
    logic [31:0] underflow_end;
    longint      due_start;
    longint      first;
    longint      cycles;
    longint      settled;
    int          step_fill;
    int          low;
    int          high;
    int          deviation;
    int          reads;
    int          quarter_reads [4];
    int          quarter_total [4];
    int          quarter;

    first = core_cycles;
    cycles = longint'(config_words[W_SETTLE_CYCLES]);
    due_start = u_dac.due_gaps;
    u_reg.read(REG_UNDERFLOW, underflow_start);
    u_reg.read(REG_FIFO_FILL, fill);
    step_fill = int'(fill);
    low = step_fill;
    high = step_fill;
    settled = 0;
    reads = 0;
    quarter_reads = '{0, 0, 0, 0};
    quarter_total = '{0, 0, 0, 0};
    while (core_cycles < first + cycles) begin
      u_reg.read(REG_FIFO_FILL, fill);
      reads++;
      quarter = int'(4 * (core_cycles - first) / cycles);
      if (quarter > 3)
        quarter = 3;
      quarter_reads[quarter]++;
      quarter_total[quarter] += int'(fill);
      low = int'(fill) < low ? int'(fill) : low;
      high = int'(fill) > high ? int'(fill) : high;
      if (int'(fill) < setpoint - 1 || int'(fill) > setpoint + 1)
        settled = core_cycles - first;
    end
    u_reg.read(REG_UNDERFLOW, underflow_end);

    // Report the trajectory
    deviation = (setpoint - low > high - setpoint) ? setpoint - low : high - setpoint;
    $display("dac_ppm: step to %.0f ppm: FIFO_FILL %0d at the step, %0d to %0d over %0d reads in %0d core cycles, peak deviation %0d",
             ppm, step_fill, low, high, reads, cycles, deviation);
    $display("dac_ppm: mean FIFO_FILL by quarter after the step %.2f %.2f %.2f %.2f",
             real'(quarter_total[0]) / real'(quarter_reads[0]), real'(quarter_total[1]) / real'(quarter_reads[1]),
             real'(quarter_total[2]) / real'(quarter_reads[2]), real'(quarter_total[3]) / real'(quarter_reads[3]));
    if (settled == 0)
      $display("dac_ppm: FIFO_FILL never more than 1 from SETPOINT %0d after the step", setpoint);
    else
      $display("dac_ppm: FIFO_FILL within 1 of SETPOINT %0d from cycle %0d after the step (%.1f us)",
               setpoint, settled, real'(settled) * core_ns / 1000.0);
    $display("dac_ppm: after the step UNDERFLOW rose by %0d and the port left %0d due edges without an entry",
             underflow_end - underflow_start, u_dac.due_gaps - due_start);
    if (underflow_end != underflow_start || u_dac.due_gaps != due_start)
      fail($sformatf("underflow after the step to %.0f ppm: UNDERFLOW up by %0d, %0d due edges without an entry",
                     ppm, underflow_end - underflow_start, u_dac.due_gaps - due_start));
    if (low == 0)
      fail($sformatf("FIFO_FILL read 0 after the step to %.0f ppm", ppm));
    if (settled > cycles / 2)
      fail($sformatf("FIFO_FILL more than 1 from SETPOINT %0d at cycle %0d after the step, not settled within %0d cycles",
                     setpoint, settled, cycles / 2));
  endtask

  // Fill and increment settle with clk_dac off its nominal rate
  task automatic settle_check(input string name, input int session, input real ppm,
                              input logic [31:0] model_inc);
    logic [31:0] fill;
    logic [31:0] inc;
    logic [31:0] underflow_start;
    logic [31:0] underflow_end;
    logic [31:0] overflow_start;
    logic [31:0] overflow_end;
    int          incs [$];
    real         inc_mean;
    real         mean_ppm;
    int          reads;
    int          setpoint;
    int          fill_total;
    real         fill_mean;

    setpoint = int'(word(session, S_SETPOINT));
    if (ppm > 0.0)
      step_trace(ppm, setpoint);
    else
      core_wait(int'(config_words[W_SETTLE_CYCLES]));
    u_reg.read(REG_UNDERFLOW, underflow_start);
    u_reg.read(REG_OVERFLOW, overflow_start);
    u_dac.gap_cycles = 0;
    u_dac.count_gaps = 1'b1;
    fill_total = 0;
    reads = int'(config_words[W_PPM_READS]);
    for (int i = 0; i < reads; i++) begin
      u_reg.read(REG_FIFO_FILL, fill);
      u_reg.read(REG_INC, inc);
      incs.push_back(int'(inc));
      fill_total += int'(fill);
      if (int'(fill) < setpoint - 2 || int'(fill) > setpoint + 2)
        fail($sformatf("FIFO_FILL %0d with clk_dac at %.0f ppm, SETPOINT %0d", fill, ppm, setpoint));
      reg_wait(12);
    end
    u_dac.count_gaps = 1'b0;
    u_reg.read(REG_UNDERFLOW, underflow_end);
    u_reg.read(REG_OVERFLOW, overflow_end);
    if (underflow_end != underflow_start)
      fail($sformatf("UNDERFLOW rose by %0d after settling at %.0f ppm", underflow_end - underflow_start, ppm));
    if (overflow_end != overflow_start)
      fail($sformatf("OVERFLOW rose by %0d after settling at %.0f ppm", overflow_end - overflow_start, ppm));
    if (u_dac.gap_cycles != 0)
      fail($sformatf("%0d clk_dac cycles without a pair after settling at %.0f ppm", u_dac.gap_cycles, ppm));

    // The fill settles at the setpoint on average
    fill_mean = real'(fill_total) / real'(reads);
    $display("%s: clk_dac %.0f ppm, mean FIFO_FILL %.2f over %0d reads, SETPOINT %0d",
             name, ppm, fill_mean, reads, setpoint);
    if (fill_mean < real'(setpoint) - 1.0 || fill_mean > real'(setpoint) + 1.0)
      fail($sformatf("mean FIFO_FILL %.2f with clk_dac at %.0f ppm, SETPOINT %0d", fill_mean, ppm, setpoint));

    // The mean increment matches the model of the loop. The loop's limit
    // cycle between neighbouring fills moves INC by KP at a time, so the
    // median of a few reads can sit a step away from the mean.
    inc_mean = 0.0;
    foreach (incs[i])
      inc_mean += real'(incs[i]) / real'(incs.size());
    incs.sort();
    mean_ppm = (inc_mean / real'(model_inc) - 1.0) * 1.0e6;
    $display("%s: clk_dac %.0f ppm, mean INC 0x%07h, median 0x%07h, model mean 0x%07h, %.0f ppm apart",
             name, ppm, longint'(inc_mean), incs[reads / 2], model_inc, mean_ppm);
    if (mean_ppm > 200.0 || mean_ppm < -200.0)
      fail($sformatf("mean INC 0x%07h is %.0f ppm from the model's 0x%07h", longint'(inc_mean), mean_ppm,
                     model_inc));
  endtask

  task automatic test_dac_ppm();
    real ppm;
    real nominal;
    ppm = real'(config_words[W_PPM]);
    nominal = dac_ns;
    dac_ns = nominal * (1.0 + ppm * 1.0e-6);
    program_session(0);
    start_session(0);
    settle_check("dac_ppm", 0, -ppm, config_words[W_SLOW_INC]);
    dac_ns = nominal * (1.0 - ppm * 1.0e-6);
    $display("%t ns clk_dac now %.6f ns", $realtime, dac_ns);
    settle_check("dac_ppm", 0, ppm, config_words[W_FAST_INC]);
    finish_session(0);
  endtask

  // Malformed packets, far blocks and the admission boundaries
  task automatic test_packets();
    logic [31:0] head;
    logic [31:0] head_after;
    logic [31:0] counts_before [COUNTERS];
    logic [31:0] counts_after [COUNTERS];
    logic [31:0] status;
    int          change [COUNTERS];
    program_session(0);
    start_session(0);

    // Hold the head with the DAC side in reset
    wait_sync(SYNC_FREEZE);
    rst_dac_n = 1'b0;
    u_dac.resync = 1'b1;
    #(1500.0);
    u_reg.read(REG_HEAD_SEQ, head);
    read_counters(counts_before);
    u_stream.probe_head = head;
    $display("%t ns head 0x%08h held, probing the admission boundaries", $realtime, head);
    release_stream();
    wait_sync(SYNC_PROBED);
    #(1500.0);
    read_counters(counts_after);
    change = '{1, 1, 1, 1, 1, 0, 0};
    for (int i = 0; i < COUNTERS; i++)
      if (counts_after[i] - counts_before[i] != 32'(change[i]))
        fail($sformatf("%s rose by %0d for the probes, expected %0d", counter_name(i),
                       counts_after[i] - counts_before[i], change[i]));
    u_reg.read(REG_HEAD_SEQ, head_after);
    if (head_after != head)
      fail($sformatf("HEAD_SEQ moved from 0x%08h to 0x%08h with the DAC side in reset", head, head_after));

    // A block 62 ahead waits at the head of the ingress FIFO
    release_stream();
    core_wait(400);
    u_reg.read(REG_STATUS, status);
    if (!status[2] || !ctl_status[2])
      fail("a block 62 ahead of the head is not shown waiting for admission");
    @(negedge clk_dac);
    rst_dac_n = 1'b1;
    first_cycle_read(REG_RATIO, word(0, S_RATIO), "RATIO");
    wait_sync(SYNC_HELD);
    release_stream();
    open_copy();
    finish_session(0);
  endtask

  // Slot state of one descriptor
  task automatic expect_desc_status(input logic [31:0] seq, input logic [31:0] expected,
                                    input string name);
    u_reg.write(REG_DESC_SELECT, {26'h0, seq[5:0]});
    u_reg.expect_read(REG_DESC_STATUS, expected, $sformatf("DESC_STATUS of %s (slot %0d)", name, seq[5:0]));
  endtask

  // A malformed copy stays open while the head passes the slot two below it
  task automatic open_copy();
    logic [31:0] seq;
    logic [31:0] head;
    int          polls;
    seq = word(0, S_EVENTS);
    wait_sync(SYNC_SPLIT);
    u_reg.read(REG_HEAD_SEQ, head);
    if ($signed(head - seq) > -2)
      fail($sformatf("HEAD_SEQ 0x%08h when the malformed copy of 0x%08h opened, two blocks below expected",
                     head, seq));
    expect_desc_status(seq, 32'd1, "the open malformed copy");

    // Wait for the head to pass the slot two below, then hold it there
    polls = 0;
    while ($signed(head - seq) < -1) begin
      u_reg.read(REG_HEAD_SEQ, head);
      polls++;
    end
    rst_dac_n = 1'b0;
    u_dac.resync = 1'b1;
    core_wait(8);
    u_reg.read(REG_HEAD_SEQ, head);
    $display("%t ns head 0x%08h held after %0d polls, block 0x%08h still open", $realtime, head, polls, seq);
    if ($signed(head - seq) < -1 || $signed(head - seq) > 0)
      fail($sformatf("HEAD_SEQ 0x%08h with the DAC side in reset, 0x%08h or 0x%08h expected",
                     head, seq - 1, seq));

    // The rest of the malformed copy and a good copy right behind it
    release_stream();
    wait_sync(SYNC_COPIED);
    core_wait(200);
    expect_desc_status(seq, 32'd2, "the good copy after the malformed one");
    @(negedge clk_dac);
    rst_dac_n = 1'b1;
    release_stream();
  endtask

  // Register map, stop and restart with old blocks in the window
  task automatic register_map();
    logic [79:0] checks [128];
    logic [79:0] check;
    logic [31:0] data;
    for (int i = 0; i < 128; i++)
      checks[i] = 80'h0;
    $readmemh({CASES, test, "/registers.hex"}, checks);
    if (checks[0][79:76] == 4'h0)
      fail("no register checks in the case");

    // Reset values, unmapped and read-only addresses, widths and clamps
    for (int i = 0; i < 128 && checks[i][79:76] != 4'h0; i++) begin
      check = checks[i];
      case (check[79:76])
        4'h1:
          u_reg.expect_read(check[71:64], check[31:0], $sformatf("reset value of 0x%02h", check[71:64]));
        4'h2: begin
          u_reg.write(check[71:64], check[63:32]);
          u_reg.expect_read(check[71:64], check[31:0],
                            $sformatf("0x%02h after writing 0x%08h", check[71:64], check[63:32]));
        end
        default: begin
          u_reg.read(check[71:64], data);
          u_reg.write(check[71:64], ~data);
          u_reg.expect_read(check[71:64], data, $sformatf("read-only 0x%02h after a write", check[71:64]));
        end
      endcase
    end

    // A start withdrawn during priming goes through stopping to idle
    u_reg.write(REG_PRIME_CYCLES, 32'd4096);
    core_tick();
    ctl_start = 1'b1;
    core_wait(200);
    if (ctl_status[1:0] != 2'd1)
      fail($sformatf("state %0d 200 cycles into priming", ctl_status[1:0]));
    ctl_start = 1'b0;
    core_wait(200);
    u_reg.expect_read(REG_STATUS, 32'h0, "STATUS after a start withdrawn in priming");
  endtask

  // Reset the storage and DAC sides while the engine is idle
  task automatic idle_resets();
    logic [31:0] status;
    #(0.37 * dac_ns);
    rst_dac_n = 1'b0;
    repeat (12)
      @(posedge clk_dac);
    #(0.41 * dac_ns);
    rst_dac_n = 1'b1;
    #(0.23 * stor_ns);
    rst_stor_n = 1'b0;
    repeat (12)
      @(posedge clk_stor);
    #(0.52 * stor_ns);
    rst_stor_n = 1'b1;
    core_wait(100);
    u_reg.read(REG_STATUS, status);
    if (status[1:0] != 2'd0 || status[7:6] != 2'd0)
      fail($sformatf("STATUS 0x%02h after resets in idle", status[7:0]));
  endtask


  // Short starts around the first loop update and a burst of status writes.
  // Each start plays a few more cycles and primes one cycle longer than the
  // one before. The timeline outruns the port at either lane count, so the
  // output FIFO holds more than SETPOINT 8 entries at the first update, and
  // the update moves INC up by KP times 1 to 8.
  localparam int SHORT_PRIME = 28;
  localparam int SHORT_STOP = 56;
  localparam logic [31:0] SHORT_KP = 32'h1000;
  localparam logic [31:0] SHORT_RATE = (LANES == 2) ? 32'h200_0000 : 32'h18F_7520;
  localparam logic [31:0] SHORT_SETPOINT = 32'd8;

  task automatic short_starts();
    logic [31:0] start;
    logic [31:0] inc;
    logic [31:0] status;
    logic [31:0] above;
    int          prime;
    int          playing;
    logic        before_seen;
    logic        after_seen;

    // Settings of every short start
    u_reg.write(REG_RATIO, 32'h100_0000);
    u_reg.write(REG_RATE, SHORT_RATE);
    u_reg.write(REG_KP, SHORT_KP);
    u_reg.write(REG_KI, 32'h0);
    u_reg.write(REG_SETPOINT, SHORT_SETPOINT);
    u_reg.write(REG_MARGIN, 32'd64);
    u_dac.session_active = 1'b1;
    u_dac.compare = 1'b0;
    u_stream.paused = 1'b0;
    before_seen = 1'b0;
    after_seen = 1'b0;

    for (int trial = 0; trial < int'(config_words[W_SHORT_STARTS]); trial++) begin
      start = config_words[W_TRIAL_SEQ] + 32'(trial);
      prime = SHORT_PRIME + trial;
      u_reg.write(REG_PRIME_CYCLES, 32'(prime));
      u_reg.write(REG_START_SEQ, start);
      u_reg.write(REG_START_TS_LO, {start[25:0], 6'd0});
      u_reg.write(REG_START_TS_HI, {26'd0, start[31:26]});

      // Fill the ingress FIFO with block 2 and the held block 62 while idle
      wait_sync(SYNC_SHORT_START);
      release_stream();
      core_wait(100);
      prime_expected = prime;
      core_tick();
      ctl_start = 1'b1;

      // Count the playing cycles and stop after a set number
      while (ctl_status[1:0] != 2'd2)
        core_tick();
      playing = 0;
      while (ctl_status[1:0] == 2'd2) begin
        playing++;
        if (ctl_status[7])
          fail("ctl_status bit 7 set in a short start, the timeline may have held");
        if (playing == SHORT_STOP + trial)
          ctl_start = 1'b0;
        core_tick();
      end
      while (ctl_status[1:0] != 2'd0)
        core_tick();

      // The first update comes after 64 playing cycles, never earlier
      u_reg.read(REG_INC, inc);
      u_reg.read(REG_STATUS, status);
      above = inc - 32'h100_0000;
      $display("%t ns short start %0d: %0d priming and %0d playing cycles, INC 0x%07h",
               $realtime, trial, prime, playing, inc);
      if (playing < 64 && inc != 32'h100_0000)
        fail($sformatf("INC 0x%07h after %0d playing cycles, RATIO 0x1000000 expected before the first update",
                       inc, playing));
      if (playing >= 64 && (above % SHORT_KP != 0 || above / SHORT_KP < 1 || above / SHORT_KP > 8))
        fail($sformatf("INC 0x%07h after %0d playing cycles, one update by KP 0x%0h times 1 to 8 expected",
                       inc, playing, SHORT_KP));
      if (status[3])
        fail($sformatf("STATUS bit 3 set after a short start, INC 0x%07h", inc));
      before_seen = before_seen || playing == 63;
      after_seen = after_seen || playing == 64;

      // Status words written around the first two head advances
      expect_desc_status(start, 32'd3, "block 0 of a short start");
      expect_desc_status(start + 32'd1, 32'd3, "block 1 of a short start");
      expect_desc_status(start + 32'd2, 32'd2, "block 2 of a short start");
      expect_desc_status(start + 32'd62, 32'd0, "the malformed block 62 of a short start");
    end
    if (!before_seen || !after_seen)
      fail("no short start stopped after exactly 63 and 64 playing cycles");
    u_dac.session_active = 1'b0;
  endtask

  task automatic test_restart_regs();
    logic [31:0] values [COUNTERS];
    logic [31:0] inc;
    logic [31:0] value;
    int          updates;
    longint      first_cycle;
    logic [31:0] status;
    logic        nonzero;
    register_map();
    short_starts();

    // First start
    program_session(0);
    start_session(0);
    wait_position(64 * 10);
    program_session(1, 1'b1);
    finish_session(0);

    // A write of 0 to CONTROL bit 0 keeps the counters, a write of 1 clears them
    u_reg.write(REG_CONTROL, 32'hFFFF_FFFE);
    read_counters(values);
    nonzero = 1'b0;
    for (int i = 0; i < COUNTERS; i++)
      nonzero = nonzero || values[i] != 32'h0;
    if (!nonzero)
      fail("counters were cleared by a write of 0 to CONTROL bit 0");
    u_reg.write(REG_CONTROL, 32'h1);
    for (int i = 0; i < 9; i++)
      u_reg.expect_read(REG_ADMITTED + 8'(i), 32'h0, $sformatf("counter 0x%02h after the clear", REG_ADMITTED + 8'(i)));

    // Second start inside the old window, with the loop on at the end
    idle_resets();
    program_loop(1);
    start_session(1);
    wait_position(longint'(word(1, S_EVENTS)));

    // The loop updates once every 64 cycles of the timeline
    u_reg.write(REG_KI, 32'h1);
    core_wait(200);
    u_reg.read(REG_INC, inc);
    updates = 0;
    first_cycle = core_cycles;
    while (core_cycles < first_cycle + 6400) begin
      u_reg.read(REG_INC, value);
      if (value != inc)
        updates++;
      inc = value;
    end
    $display("restart_regs: INC changed %0d times in 6400 core cycles", updates);
    if (updates < 98 || updates > 102)
      fail($sformatf("INC changed %0d times in 6400 core cycles, 100 updates expected", updates));
    u_reg.write(REG_KI, 32'h0);
    u_reg.write(REG_KP, 32'h6000);
    reg_wait(60);
    u_reg.read(REG_INC, inc);
    u_reg.read(REG_STATUS, status);
    if (inc != 32'h101_0000 || !status[3])
      fail($sformatf("INC 0x%07h, STATUS bit 3 %0b with a full FIFO and KP on, expected the 0x1010000 limit",
                     inc, status[3]));
    finish_session(1);

    setpoint_limits(2);
  endtask

  // Playback at the lowest and highest stored SETPOINT, each written out of range
  task automatic setpoint_limits(input int first);
    logic [31:0] written;
    for (int session = first; session < first + 2; session++) begin
      program_session(session);
      written = word(session, S_EVENTS);
      u_reg.write(REG_SETPOINT, written);
      u_reg.expect_read(REG_SETPOINT, word(session, S_SETPOINT),
                        $sformatf("SETPOINT after a write of %0d", written));
      start_session(session);
      settle_check("setpoint", session, 0.0, word(session, S_EVENTS + 1));
      finish_session(session);
    end
  endtask

  // Each test runs in a process of its own, which keeps the built model small
  logic test_go;
  logic test_done;

  initial begin
    test_go = 1'b0;
    test_done = 1'b0;
  end

  `define ROB_TEST(NAME) \
    initial begin \
      while (!test_go) \
        #(100.0); \
      if (test == `"NAME`") begin \
        test_``NAME(); \
        test_done = 1'b1; \
      end \
    end

  `ROB_TEST(workload)
  `ROB_TEST(capacity)
  `ROB_TEST(reset_core)
  `ROB_TEST(reset_stor)
  `ROB_TEST(reset_dac)
  `ROB_TEST(reset_reg)
  `ROB_TEST(window_full)
  `ROB_TEST(abandon)
  `ROB_TEST(seq_wrap)
  `ROB_TEST(dac_ppm)
  `ROB_TEST(packets)
  `ROB_TEST(restart_regs)

  initial begin
    real value;
    $timeformat(-9, 0, "", 1);
    errors = 0;
    armed = 1'b0;
    ctl_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    for (int i = 0; i < CONFIG_WORDS; i++)
      config_words[i] = 32'h0;

    // Settings from plusargs
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    core_ns = 12.698;
    stor_ns = 13.333;
    dac_ns = 16.276;
    reg_ns = 40.0;
    if ($value$plusargs("period_ns=%f", value))
      core_ns = value;
    if ($value$plusargs("stor_ns=%f", value))
      stor_ns = value;
    if ($value$plusargs("dac_ns=%f", value))
      dac_ns = value;
    if ($value$plusargs("reg_ns=%f", value))
      reg_ns = value;
    $readmemh({CASES, test, "/config.hex"}, config_words);
    if (config_words[W_MAGIC] != 32'h524F4231) begin
      $display("ERROR: no case for test %s in tests/cases", test);
      $display("BENCH FAIL");
      $finish;
    end
    u_stream.gap = int'(config_words[W_GAP]);
    u_stream.random_state = config_words[W_SEED];
    u_stream.guard_slack = int'(config_words[W_GUARD_SLACK]);
    $display("test %s: clk_core %.3f ns, clk_stor %.3f ns, clk_dac %.3f ns, clk_reg %.3f ns",
             test, core_ns, stor_ns, dac_ns, reg_ns);

    power_up();
    if (!(test inside {"workload", "capacity", "reset_core", "reset_stor", "reset_dac",
                       "reset_reg", "window_full", "abandon", "seq_wrap", "dac_ppm",
                       "packets", "restart_regs"})) begin
      fail($sformatf("unknown test %s", test));
      test_done = 1'b1;
    end
    test_go = 1'b1;
    while (!test_done)
      #(100.0);

    // Verdict
    reg_wait(8);
    errors = errors + stream_errors + dac_errors + register_errors;
    $display("test %s: %0d errors, %0d pairs, %0d register accesses, %0d core cycles",
             test, errors, u_dac.pairs_total, u_reg.accesses, core_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
