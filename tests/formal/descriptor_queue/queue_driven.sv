// Descriptor driven by the window

module queue_driven (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_start,
  input  logic [15:0] prime_cycles,
  input  logic        fifo_drained,
  input  logic        dac_hold,
  input  logic        inc_clamped,
  input  logic        underflow_event,
  input  logic [31:0] start_seq,
  input  logic [47:0] start_ts,
  input  logic [6:0]  margin,
  input  logic [7:0]  fetch_step,
  input  logic        free_valid,
  input  logic [5:0]  free_slot,
  input  logic        read_request,
  input  logic [7:0]  read_address
);

  logic        prime;
  logic        priming;
  logic        playing;
  logic        stor_hold;
  logic        early_held;
  logic        missing_event;

  logic        header_valid;
  logic [31:0] header_seq;
  logic [47:0] header_ts;
  logic        header_last;
  logic        header_parity;
  logic        header_ready;
  logic        block_valid;
  logic        block_parity;
  logic        block_write;
  logic        block_admitted;
  logic [5:0]  block_slot;
  logic        finish_valid;
  logic        finish_good;
  logic [5:0]  finish_slot;
  logic        ingress_flush;

  logic [37:0] read_position;
  logic [63:0] slot_valid;
  logic [63:0] slot_missing;
  logic [63:0] decided;
  logic [5:0]  fetch_slot;
  logic        can_fetch;

  logic        desc_admit;
  logic        desc_admit_good;
  logic [5:0]  desc_admit_slot;
  logic [31:0] desc_seq;
  logic [47:0] desc_ts;
  logic        desc_missing;
  logic [5:0]  desc_missing_slot;
  logic        desc_update;
  logic [5:0]  desc_update_slot;
  logic [1:0]  desc_update_code;
  logic        desc_busy;

  logic        paced;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [2:0]  queue_base;

  logic started = 1'b0;

  // Hold reset in the first cycle only
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
  end

  // Keep the margin within the register port's clamp
  always_comb begin
    assume (margin >= 7'd18 && margin <= 7'd64);
  end

  // Move the read position as the reader can
  assign decided = slot_valid | slot_missing;
  assign fetch_slot = read_position[11:6];
  assign can_fetch = playing && !dac_hold && decided[fetch_slot]
                     && (read_position[5:0] < 6'd55 || decided[6'(fetch_slot + 6'd1)]);

  always_comb begin
`ifndef READER_UNBOUNDED
    assume (fetch_step <= 8'd2);
`endif
    if (!can_fetch) begin
      assume (fetch_step == 8'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= '0;
    end else if (prime) begin
      read_position <= {start_seq, 6'd0};
    end else begin
      read_position <= read_position + {30'd0, fetch_step};
    end
  end

  rob_ctrl ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_start       (ctl_start),
    .ctl_status      (),
    .prime_cycles    (prime_cycles),
    .fifo_drained    (fifo_drained),
    .dac_hold        (dac_hold),
    .stor_hold       (stor_hold),
    .early_held      (early_held),
    .inc_clamped     (inc_clamped),
    .underflow_event (underflow_event),
    .missing_event   (missing_event),
    .prime           (prime),
    .priming         (priming),
    .playing         (playing)
  );

  rob_ingress ingress (
    .clk_stor        (clk),
    .rst_stor_n      (rst_n),
    .rst_stor_sync_n (rst_n),
    .clk_core        (clk),
    .rst_core_n      (rst_n),
    .stor_tdata      (64'd0),
    .stor_tvalid     (1'b0),
    .stor_tlast      (1'b0),
    .stor_tready     (),
    .prime           (prime),
    .priming         (priming),
    .playing         (playing),
    .header_valid    (header_valid),
    .header_seq      (header_seq),
    .header_ts       (header_ts),
    .header_last     (header_last),
    .header_parity   (header_parity),
    .header_ready    (header_ready),
    .block_valid     (block_valid),
    .block_parity    (block_parity),
    .block_write     (block_write),
    .block_admitted  (block_admitted),
    .block_slot      (block_slot),
    .write_valid     (),
    .write_slot      (),
    .write_pair      (),
    .write_data      (),
    .finish_valid    (finish_valid),
    .finish_good     (finish_good),
    .finish_slot     (finish_slot),
    .ingress_flush   (ingress_flush),
    .stor_hold       (stor_hold),
    .malformed_event ()
  );

  rob_window window (
    .clk               (clk),
    .rst_n             (rst_n),
    .prime             (prime),
    .priming           (priming),
    .playing           (playing),
    .dac_hold          (dac_hold),
    .start_seq         (start_seq),
    .start_ts          (start_ts),
    .margin            (margin),
    .header_valid      (header_valid),
    .header_seq        (header_seq),
    .header_ts         (header_ts),
    .header_last       (header_last),
    .header_parity     (header_parity),
    .header_ready      (header_ready),
    .block_valid       (block_valid),
    .block_parity      (block_parity),
    .block_write       (block_write),
    .block_admitted    (block_admitted),
    .block_slot        (block_slot),
    .finish_valid      (finish_valid),
    .finish_good       (finish_good),
    .finish_slot       (finish_slot),
    .ingress_flush     (ingress_flush),
    .read_position     (read_position),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .slot_valid        (slot_valid),
    .slot_missing      (slot_missing),
    .head_seq          (),
    .desc_admit        (desc_admit),
    .desc_admit_good   (desc_admit_good),
    .desc_admit_slot   (desc_admit_slot),
    .desc_seq          (desc_seq),
    .desc_ts           (desc_ts),
    .desc_missing      (desc_missing),
    .desc_missing_slot (desc_missing_slot),
    .desc_update       (desc_update),
    .desc_update_slot  (desc_update_slot),
    .desc_update_code  (desc_update_code),
    .desc_busy         (desc_busy),
    .admitted_event    (),
    .late_event        (),
    .duplicate_event   (),
    .ts_error_event    (),
    .far_event         (),
    .missing_event     (missing_event),
    .early_held        (early_held)
  );

  rob_descriptor descriptor (
    .clk          (clk),
    .rst_n        (rst_n),
    .admit        (desc_admit),
    .admit_good   (desc_admit_good),
    .admit_slot   (desc_admit_slot),
    .admit_seq    (desc_seq),
    .admit_ts     (desc_ts),
    .missing      (desc_missing),
    .missing_slot (desc_missing_slot),
    .update       (desc_update),
    .update_slot  (desc_update_slot),
    .update_code  (desc_update_code),
    .busy         (desc_busy),
    .read_request (read_request),
    .read_address (read_address),
    .read_data    ()
  );

  assign queue_count = descriptor.queue_count;
  assign queue_pop = descriptor.queue_pop;
  assign queue_base = descriptor.queue_base;

  queue_pacing pacing (
    .clk     (clk),
    .rst_n   (rst_n),
    .admit   (desc_admit),
    .missing (desc_missing),
    .update  (desc_update),
    .paced   (paced)
  );

  always_comb begin
    if (rst_n) begin
      assert (paced);
    end
  end

  queue_properties properties (
    .clk         (clk),
    .rst_n       (rst_n),
    .missing     (desc_missing),
    .update      (desc_update),
    .update_code (desc_update_code),
    .queue_count (queue_count),
    .queue_pop   (queue_pop),
    .queue_base  (queue_base)
  );

endmodule
