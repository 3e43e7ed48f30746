// Rate loop sweep bench

`timescale 1ns / 1fs

module loop_tb;

  import rob_tb_pkg::*;

  // Rated clock periods
  localparam real CORE_NS = 12.698;
  localparam real STOR_NS = 13.333;
  localparam real DAC_NS = 16.276;
  localparam real REG_NS = 40.0;

  // Register not in the bench's map
  localparam logic [7:0] REG_LATE = 8'h11;

  logic        clk_core;
  logic        clk_stor;
  logic        clk_dac;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_stor_n;
  logic        rst_dac_n;
  logic        rst_reg_n;
  logic [63:0] stor_tdata = 64'd0;
  logic        stor_tvalid = 1'b0;
  logic        stor_tlast = 1'b0;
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
  logic [7:0]  scan_out;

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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // Run settings
  real         ratio;
  real         ppm;
  logic [31:0] ratio_word;
  logic [31:0] rate_word;
  logic [31:0] kp;
  logic [31:0] ki;
  int          setpoint;
  int          settle;
  int          measure;
  int          seed;
  longint      drop;
  int          timeout_cycles;
  real         dac_ns;
  real         stor_phase;
  real         dac_phase;
  real         reg_phase;

  initial begin
    if (!$value$plusargs("RATIO=%f", ratio))
      ratio = 1.0;
    ratio_word = 32'($rtoi(ratio * 16777216.0 + 0.5));
    if (!$value$plusargs("RATE=%h", rate_word))
      rate_word = 32'($rtoi(real'(ratio_word) * LANES * 61.44 / 78.75 + 0.5));
    if (!$value$plusargs("KP=%h", kp))
      kp = 32'h6000;
    if (!$value$plusargs("KI=%h", ki))
      ki = 32'h0400;
    if (!$value$plusargs("SETPOINT=%d", setpoint))
      setpoint = 8;
    if (!$value$plusargs("PPM=%f", ppm))
      ppm = 0.0;
    if (!$value$plusargs("SETTLE=%d", settle))
      settle = 8000;
    if (!$value$plusargs("MEASURE=%d", measure))
      measure = 30000;
    if (!$value$plusargs("SEED=%d", seed))
      seed = 0;
    if (!$value$plusargs("DROP=%d", drop))
      drop = -1;

    // A positive offset raises the clk_dac frequency
    dac_ns = DAC_NS / (1.0 + ppm * 1.0e-6);

    // Draw the start phases of the other clocks against clk_core from the seed
    stor_phase = 2.3 + STOR_NS * phase_fraction(seed, 1);
    dac_phase = 4.1 + dac_ns * phase_fraction(seed, 2);
    reg_phase = 1.9 + REG_NS * phase_fraction(seed, 3);
    timeout_cycles = 4096 + settle + 2 * measure + 20000;
  end

  function automatic real phase_fraction(input int seed_value, input int clock);
    logic [31:0] x;
    if (seed_value == 0)
      return 0.0;
    x = 32'(seed_value) * 32'h9E3779B1 + 32'(clock) * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return real'(x[23:0]) / 16777216.0;
  endfunction

  // Clocks
  initial begin
    clk_core = 1'b0;
    #(0.7);
    forever #(CORE_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_stor = 1'b0;
    #(1.0);
    #(stor_phase);
    forever #(STOR_NS / 2.0) clk_stor = ~clk_stor;
  end

  initial begin
    clk_dac = 1'b0;
    #(1.0);
    #(dac_phase);
    forever #(dac_ns / 2.0) clk_dac = ~clk_dac;
  end

  initial begin
    clk_reg = 1'b0;
    #(1.0);
    #(reg_phase);
    forever #(REG_NS / 2.0) clk_reg = ~clk_reg;
  end

  // Count core cycles and watch for a hang
  longint core_cycles = 0;

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    if (core_cycles > longint'(timeout_cycles)) begin
      $display("LOOP ERROR: time-out after %0d core cycles, ctl_status 0x%02h", core_cycles, ctl_status);
      $finish;
    end
  end

  // Send blocks in order from START_SEQ 0 as fast as the port takes them
  // DROP, a block number above 0, leaves that block out so that the missing
  // count can be seen to work.
  logic        streaming = 1'b0;
  logic [31:0] block = 32'd0;
  int          beat = 0;

  function automatic logic [31:0] next_block(input logic [31:0] current);
    return (longint'(current) + 1 == drop) ? current + 32'd2 : current + 32'd1;
  endfunction

  function automatic logic [63:0] beat_data(input logic [31:0] sequence_number, input int index);
    logic [47:0] timestamp;
    logic [31:0] sample;
    timestamp = 48'(sequence_number) << 6;
    if (index == 0)
      return {timestamp[31:0], sequence_number};
    if (index == 1)
      return {32'd0, 16'd0, timestamp[47:32]};
    sample = {sequence_number[9:0], 6'(2 * (index - 2)), 16'(index * 977)};
    return {sample ^ 32'h0001_8000, sample};
  endfunction

  always @(posedge clk_stor) begin
    if (streaming && stor_tvalid && stor_tready) begin
      if (beat == 33) begin
        beat <= 0;
        block <= next_block(block);
        stor_tdata <= beat_data(next_block(block), 0);
        stor_tlast <= 1'b0;
      end else begin
        beat <= beat + 1;
        stor_tdata <= beat_data(block, beat + 1);
        stor_tlast <= (beat + 1 == 33);
      end
    end else if (streaming && !stor_tvalid) begin
      stor_tvalid <= 1'b1;
      stor_tdata <= beat_data(block, 0);
      stor_tlast <= 1'b0;
    end
  end

  // Count clk_dac edges without an entry during the measurement
  logic   measuring = 1'b0;
  longint dac_edges = 0;
  longint dac_gaps = 0;

  always @(posedge clk_dac) begin
    #(0.1);
    if (measuring) begin
      dac_edges++;
      if (!dac_valid)
        dac_gaps++;
    end
  end

  // Follow the fill that the rate loop reads and the increment, in every core cycle
  int     cycle_fill_min = 99;
  int     cycle_fill_max = -1;
  longint cycle_count = 0;
  real    cycle_inc_sum = 0.0;

  always @(posedge clk_core) begin
    if (measuring) begin
      cycle_count++;
      cycle_inc_sum += real'(dut.inc);
      if (int'(dut.fifo_fill) < cycle_fill_min)
        cycle_fill_min = int'(dut.fifo_fill);
      if (int'(dut.fifo_fill) > cycle_fill_max)
        cycle_fill_max = int'(dut.fifo_fill);
    end
  end

  // Run one four-phase register access
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > 200) begin
        $display("LOOP ERROR: no acknowledge for address 0x%02h", address);
        $finish;
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    while (reg_ack)
      @(posedge clk_reg);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  // Sequence of one run
  logic [31:0] value;
  logic [31:0] setpoint_stored;
  logic [31:0] underflow_before;
  logic [31:0] underflow_after;
  logic [31:0] overflow_before;
  logic [31:0] overflow_after;
  logic [31:0] missing;
  logic [31:0] late;
  logic [31:0] admitted;
  logic [31:0] status;
  longint      measure_end;
  int          fill_reads;
  int          fill_min;
  int          fill_max;
  longint      fill_sum;
  int          inc_reads;
  logic [31:0] inc_min;
  logic [31:0] inc_max;
  real         inc_sum;
  string       verdict;
  string       line;

  initial begin
    rst_core_n = 1'b0;
    rst_stor_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'd0;
    ctl_start = 1'b0;

    // Hold every reset for 16 register cycles, then release them apart
    #(16.0 * REG_NS);
    rst_stor_n = 1'b1;
    #(3.1);
    rst_dac_n = 1'b1;
    #(5.3);
    rst_reg_n = 1'b1;
    #(7.7);
    rst_core_n = 1'b1;
    repeat (32) @(posedge clk_core);

    // Program the loop and read the stored set point back
    write_register(REG_RATIO, ratio_word);
    write_register(REG_RATE, rate_word);
    write_register(REG_KP, kp);
    write_register(REG_KI, ki);
    write_register(REG_SETPOINT, 32'(setpoint));
    read_register(REG_SETPOINT, setpoint_stored);
    $display("loop: RATIO 0x%07h RATE 0x%07h KP 0x%04h KI 0x%04h SETPOINT %0d (stored %0d), clk_dac %.6f ns (%.1f ppm)",
             ratio_word, rate_word, kp, ki, setpoint, setpoint_stored, dac_ns, ppm);

    // Start, and begin the stream once priming has begun
    @(posedge clk_core);
    ctl_start <= 1'b1;
    while (ctl_status[1:0] != 2'd1)
      @(posedge clk_core);
    @(posedge clk_stor);
    streaming <= 1'b1;
    while (ctl_status[1:0] != 2'd2)
      @(posedge clk_core);
    $display("loop: playing at core cycle %0d, settling for %0d cycles", core_cycles, settle);
    repeat (settle) @(posedge clk_core);

    // Measure
    read_register(REG_UNDERFLOW, underflow_before);
    read_register(REG_OVERFLOW, overflow_before);
    measuring = 1'b1;
    measure_end = core_cycles + longint'(measure);
    fill_reads = 0;
    fill_min = 99;
    fill_max = -1;
    fill_sum = 0;
    inc_reads = 0;
    inc_min = 32'hFFFF_FFFF;
    inc_max = 32'd0;
    inc_sum = 0.0;
    while (core_cycles < measure_end) begin
      read_register(REG_FIFO_FILL, value);
      fill_reads++;
      fill_sum += longint'(value);
      if (int'(value) < fill_min)
        fill_min = int'(value);
      if (int'(value) > fill_max)
        fill_max = int'(value);
      read_register(REG_INC, value);
      inc_reads++;
      inc_sum += real'(value);
      if (value < inc_min)
        inc_min = value;
      if (value > inc_max)
        inc_max = value;
    end
    measuring = 1'b0;
    read_register(REG_UNDERFLOW, underflow_after);
    read_register(REG_OVERFLOW, overflow_after);
    read_register(REG_MISSING, missing);
    read_register(REG_LATE, late);
    read_register(REG_ADMITTED, admitted);
    read_register(REG_STATUS, status);

    // Report one line
    if (missing != 0 || late != 0)
      verdict = "MISSING";
    else if (status[1:0] != 2'd2)
      verdict = "NOT_PLAYING";
    else if (underflow_after != underflow_before || dac_gaps != 0)
      verdict = "UNDERFLOW";
    else
      verdict = "CLEAN";
    line = $sformatf("LOOP lanes=%0d ratio=%.6f ratio_word=0x%07h rate_word=0x%07h kp=0x%04h ki=0x%04h",
                     LANES, ratio, ratio_word, rate_word, kp, ki);
    line = {line, $sformatf(" setpoint=%0d setpoint_stored=%0d ppm=%.1f seed=%0d settle=%0d measure=%0d",
                            setpoint, setpoint_stored, ppm, seed, settle, measure)};
    line = {line, $sformatf(" underflow=%0d dac_gaps=%0d dac_edges=%0d underflow_total=%0d overflow=%0d overflow_total=%0d",
                            underflow_after - underflow_before, dac_gaps, dac_edges, underflow_after,
                            overflow_after - overflow_before, overflow_after)};
    line = {line, $sformatf(" fill_min=%0d fill_max=%0d fill_mean=%.3f fill_reads=%0d cycle_fill_min=%0d cycle_fill_max=%0d",
                            fill_min, fill_max, real'(fill_sum) / real'(fill_reads), fill_reads,
                            cycle_fill_min, cycle_fill_max)};
    line = {line, $sformatf(" inc_min=0x%07h inc_max=0x%07h inc_mean=%.6f cycle_inc_mean=%.6f inc_expected=%.6f",
                            inc_min, inc_max, inc_sum / real'(inc_reads) / 16777216.0,
                            cycle_inc_sum / real'(cycle_count) / 16777216.0,
                            real'(rate_word) / 16777216.0 * dac_ns / (LANES * CORE_NS))};
    line = {line, $sformatf(" missing=%0d late=%0d admitted=%0d status=0x%02h verdict=%s",
                            missing, late, admitted,
                            status, verdict)};
    $display("%s", line);
    $finish;
  end

endmodule
