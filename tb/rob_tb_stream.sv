// Mudgee-ROB bench storage stream

module rob_tb_stream
  import rob_tb_pkg::*;
(
  input  logic        clk_stor,
  input  logic        rst_stor_n,
  input  logic        rst_core_n,
  output logic [63:0] stor_tdata,
  output logic        stor_tvalid,
  output logic        stor_tlast,
  input  logic        stor_tready,
  input  longint      position,
  input  logic        early_open,
  input  longint      tune_offset,
  output int          errors
);

  localparam int RECORDS = 4096;
  localparam realtime SKEW = 1.0;
  localparam realtime SAMPLE = 0.5;

  logic [127:0] records [RECORDS];

  // Set by the top
  logic [31:0] start_seq;
  logic [47:0] start_ts;
  int          margin;
  int          guard_slack;
  int          gap;
  logic [31:0] random_state;
  logic [31:0] probe_head;
  logic        sync_release;
  logic        skip_request;
  logic        paused;
  logic        armed;

  // Read by the top
  int          sync_ident;
  logic        sync_waiting;
  logic        finished;
  logic        in_packet;
  int          beat_index;
  int          packets_sent;
  int          record_number;
  longint      guard_margin_low;
  int          headers_taken;
  int          headers_unpaced;
  realtime     header_edge;

  // Current packet
  logic [31:0] packet_seq;
  logic [47:0] packet_ts;
  logic [7:0]  packet_salt;
  int          packet_length;
  int          packet_guard;

  initial begin
    string test;
    string path;
    stor_tdata = 64'h0;
    stor_tvalid = 1'b0;
    stor_tlast = 1'b0;
    errors = 0;
    start_seq = 32'h0;
    start_ts = 48'h0;
    margin = 32;
    guard_slack = 208;
    gap = 0;
    random_state = 32'h1;
    probe_head = 32'h0;
    sync_release = 1'b0;
    skip_request = 1'b0;
    paused = 1'b1;
    armed = 1'b0;
    sync_ident = 0;
    sync_waiting = 1'b0;
    finished = 1'b0;
    in_packet = 1'b0;
    beat_index = 0;
    packets_sent = 0;
    record_number = 0;
    guard_margin_low = 64'sh7FFF_FFFF_FFFF_FFFF;
    headers_taken = 0;
    headers_unpaced = 0;
    header_edge = 0.0;
    for (int i = 0; i < RECORDS; i++)
      records[i] = {OP_END, 124'h0};
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    path = {CASES, test, "/stream.hex"};
    $readmemh(path, records);
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR: %t ns stream: %s", $realtime, text);
  endtask

  // Step to just after the next rising edge
  task automatic tick();
    @(posedge clk_stor);
    #(SKEW);
  endtask

  // Draw an idle cycle with probability gap/256
  function automatic logic idle_draw();
    random_state = next_random(random_state);
    return random_state[7:0] < gap[7:0] && gap != 0;
  endfunction

  // Latest port position at which a header may be accepted
  function automatic longint guard_position(input int kind);
    longint index;
    longint limit;
    index = longint'($signed(packet_seq - start_seq));
    if (kind == 2)
      index = index - 128;
    limit = 64 * index - margin - guard_slack;
    return limit;
  endfunction

  // Check that a header came early enough to be decided ahead of its deadline
  task automatic check_guard();
    longint limit;
    limit = guard_position(packet_guard);
    if (limit <= 0) begin
      if (!early_open)
        fail($sformatf("block 0x%08h came after priming, too late for its deadline", packet_seq));
    end else if (position >= limit) begin
      fail($sformatf("block 0x%08h was taken at port position %0d, limit %0d: the stream or admission fell behind",
                     packet_seq, position, limit));
    end else if (limit - position < guard_margin_low) begin
      guard_margin_low = limit - position;
    end
  endtask

  // Send one beat and wait until it is taken
  task automatic send_beat(input int beat);
    logic taken;
    int   waits;
    while (idle_draw()) begin
      stor_tvalid = 1'b0;
      tick();
    end
    stor_tvalid = 1'b1;
    stor_tdata = beat_data(packet_seq, packet_ts, packet_salt, beat);
    stor_tlast = (beat == packet_length - 1);
    beat_index = beat;
    in_packet = 1'b1;

    // The ready seen after one edge holds until the next edge takes the beat
    waits = 0;
    do begin
      taken = stor_tready && rst_stor_n;
      tick();
      if (!taken)
        waits++;
    end while (!taken);

    // Note the edge that took a header, and whether the header had to wait for it
    if (beat == 0) begin
      header_edge = $realtime - SKEW;
      if (waits == 0)
        headers_unpaced++;
      headers_taken++;
    end
    if (beat == 0 && packet_guard != 0)
      check_guard();
    stor_tvalid = 1'b0;
    if (beat == packet_length - 1) begin
      in_packet = 1'b0;
      packets_sent++;
    end
  endtask

  task automatic send_part(input int first, input int last);
    for (int beat = first; beat < last; beat++)
      send_beat(beat);
  endtask

  // Skip the rest of a session after a core reset
  task automatic skip_to_mark();
    logic [127:0] record;
    forever begin
      record = records[record_number];
      record_number++;
      if (record[127:124] == OP_END) begin
        record_number--;
        return;
      end
      if (record[127:124] == OP_SYNC && record[7:0] == 8'(SYNC_MARK))
        return;
    end
  endtask

  // Play the records
  initial begin
    logic [127:0] record;
    logic         tune_next;
    longint       target;
    tune_next = 1'b0;
    while (paused)
      tick();
    forever begin
      record = records[record_number];
      record_number++;
      case (record[127:124])
        OP_PACKET: begin
          packet_guard = int'(record[123:120]);
          packet_length = int'(record[119:112]);
          packet_salt = record[111:104];
          packet_ts = record[95:48];
          packet_seq = record[47:16];
          send_part(int'(record[15:8]), int'(record[7:0]));
        end
        OP_PROBE: begin
          packet_guard = 0;
          packet_length = 34;
          packet_salt = record[111:104];
          packet_seq = probe_head + record[47:16];
          packet_ts = start_ts + 48'(64 * longint'($signed(packet_seq - start_seq)));
          if (record[96])
            packet_ts = packet_ts + 48'd1;
          send_part(0, 34);
        end
        OP_WAIT: begin
          target = longint'(record[63:0]);
          if (tune_next)
            target = target + tune_offset;
          tune_next = 1'b0;
          while (position < target)
            tick();
        end
        OP_TUNE:
          tune_next = 1'b1;
        OP_SYNC: begin
          sync_ident = int'(record[7:0]);
          sync_waiting = 1'b1;
          while (!sync_release)
            tick();
          sync_waiting = 1'b0;
          while (sync_release)
            tick();
        end
        default: begin
          finished = 1'b1;
          forever
            tick();
        end
      endcase
      if (skip_request) begin
        skip_to_mark();
        skip_request = 1'b0;
      end
      while (paused)
        tick();
    end
  end

  // Count the clk_stor edges since rst_core_n fell, the current one included.
  // A fall exactly at an edge counts as after it, and the simulation has no
  // setup time, so the design may refuse beats one edge earlier than counted.
  realtime core_fall = 0.0;
  int      core_edges = 0;

  always @(negedge rst_core_n) begin
    core_fall = $realtime;
    core_edges = 0;
  end

  // No beat is taken with rst_stor_n low, nor from the fourth edge after
  // rst_core_n fell while it stays low. The check reads the port as the edge
  // sees it, before the edge updates it.
  int beats_in_reset = 0;

  always @(posedge clk_stor) begin
    if (!rst_core_n && $realtime > core_fall)
      core_edges++;
    if (armed && stor_tready && rst_stor_n && !rst_core_n && stor_tvalid && core_edges <= 3)
      beats_in_reset++;
    if (armed && stor_tready && (!rst_stor_n || (!rst_core_n && core_edges > 3)))
      fail($sformatf("stor_tready high at a clk_stor edge with rst_stor_n=%0b rst_core_n=%0b, edge %0d of the core reset, stor_tvalid %0b",
                     rst_stor_n, rst_core_n, core_edges, stor_tvalid));
  end

  // stor_tready changes only at a rising edge of clk_stor, except that it
  // falls as rst_stor_n falls, and it never rises with rst_stor_n low
  realtime stor_edge = -1.0;

  always @(posedge clk_stor)
    stor_edge = $realtime;

  always @(stor_tready) begin
    if (armed && stor_tready && !rst_stor_n)
      fail("stor_tready rose with rst_stor_n low");
    else if (armed && $realtime != stor_edge && !(!stor_tready && !rst_stor_n))
      fail($sformatf("stor_tready %s %.3f ns after the last clk_stor edge, between edges, rst_core_n=%0b",
                     stor_tready ? "rose" : "fell", $realtime - stor_edge, rst_core_n));
  end

endmodule
