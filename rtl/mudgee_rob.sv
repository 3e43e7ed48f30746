// Mudgee-ROB top

// Lane count
// One define, ROB_LANES, chooses the grade at build time: 1 for the 61.44 MSps
// block mudgee_rob (the default), 2 for the 122.88 MSps derivative
// mudgee_rob_lanes2. The bench reads the same define and instantiates the top
// without overriding a parameter, since sign-off's bench overrides none and
// its gate-level runs use a netlist that has none.
`ifndef ROB_LANES
`define ROB_LANES 1
`endif

module mudgee_rob #(
  parameter int LANES = `ROB_LANES
) (
  input  logic        clk_core,
  input  logic        clk_stor,
  input  logic        clk_dac,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_stor_n,
  input  logic        rst_dac_n,
  input  logic        rst_reg_n,

  input  logic [63:0] stor_tdata,
  input  logic        stor_tvalid,
  input  logic        stor_tlast,
  output logic        stor_tready,

  output logic [31:0] dac_sample0,
  output logic [31:0] dac_sample1,
  output logic        dac_valid,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        ctl_start,
  output logic [7:0]  ctl_status,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Domain resets
  logic         core_rst_n;
  logic         stor_rst_n;
  logic         dac_rst_n;
  logic         reg_rst_n;
  logic         core_edge_rst_n;
  logic         core_sync_rst_n;
  logic         stor_edge_rst_n;
  logic         stor_sync_rst_n;

  // Control and registers
  logic         prime;
  logic         priming;
  logic         playing;
  logic [24:0]  ratio;
  logic [25:0]  rate;
  logic [15:0]  kp;
  logic [15:0]  ki;
  logic [4:0]   setpoint;
  logic [6:0]   margin;
  logic [15:0]  prime_cycles;
  logic [31:0]  start_seq;
  logic [47:0]  start_ts;

  // Ingress and window
  logic         header_valid;
  logic [31:0]  header_seq;
  logic [47:0]  header_ts;
  logic         header_last;
  logic         header_parity;
  logic         header_ready;
  logic         block_valid;
  logic         block_parity;
  logic         block_write;
  logic         block_admitted;
  logic [5:0]   block_slot;
  logic         write_valid;
  logic [5:0]   write_slot;
  logic [4:0]   write_pair;
  logic [63:0]  write_data;
  logic         finish_valid;
  logic         finish_good;
  logic [5:0]   finish_slot;
  logic         ingress_flush;
  logic         stor_hold;
  logic [63:0]  slot_valid;
  logic [63:0]  slot_missing;
  logic [31:0]  head_seq;

  // Descriptors
  logic         desc_admit;
  logic         desc_admit_good;
  logic [5:0]   desc_admit_slot;
  logic [31:0]  desc_seq;
  logic [47:0]  desc_ts;
  logic         desc_missing;
  logic [5:0]   desc_missing_slot;
  logic         desc_update;
  logic [5:0]   desc_update_slot;
  logic [1:0]   desc_update_code;
  logic         desc_busy;
  logic         desc_read;
  logic [7:0]   desc_address;
  logic [31:0]  desc_data;

  // Reader and playback
  logic [37:0]  read_position;
  logic         free_valid;
  logic [5:0]   free_slot;
  logic [1:0]   read_enable;
  logic [11:0]  read_index;
  logic [255:0] bank_data;
  logic         timeline_step;
  logic         run;
  logic [32*(2*LANES+2)-1:0] window;
  logic [1:0]   lane_offset;
  logic [15:0]  mu0;
  logic [15:0]  mu1;
  logic         stall;
  logic         pair_valid;
  logic [32*LANES-1:0] pair_data;
  logic [24:0]  inc;
  logic         inc_clamped;
  logic [4:0]   fifo_fill;
  logic         fifo_drained;
  logic         dac_hold;

  // Counter events
  logic         admitted_event;
  logic         late_event;
  logic         duplicate_event;
  logic         ts_error_event;
  logic         far_event;
  logic         malformed_event;
  logic         missing_event;
  logic         underflow_event;
  logic         overflow_event;
  logic         early_held;

  // Release each reset in its own clock
  rob_reset_sync core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rob_reset_sync stor_reset (
    .clk       (clk_stor),
    .rst_in_n  (rst_stor_n),
    .test_mode (test_mode),
    .rst_out_n (stor_rst_n)
  );

  rob_reset_sync dac_reset (
    .clk       (clk_dac),
    .rst_in_n  (rst_dac_n),
    .test_mode (test_mode),
    .rst_out_n (dac_rst_n)
  );

  // Take the core and storage resets again at their clock edges.
  // The write side of each asynchronous FIFO, and the logic that feeds it,
  // resets on these, so that nothing it writes changes between edges while
  // the FIFO's read side runs on (the specification, Reset of one domain).
  // Each follows its domain reset by two edges as it asserts and as it is
  // released; test mode passes the reset port as the synchronizers do.
  rob_sync core_reset_edges (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_edge_rst_n)
  );

  assign core_sync_rst_n = test_mode ? rst_core_n : core_edge_rst_n;

  rob_sync stor_reset_edges (
    .clk   (clk_stor),
    .rst_n (1'b1),
    .d     (stor_rst_n),
    .q     (stor_edge_rst_n)
  );

  assign stor_sync_rst_n = test_mode ? rst_stor_n : stor_edge_rst_n;

  rob_reset_sync reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  rob_ctrl ctrl (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .ctl_start       (ctl_start),
    .ctl_status      (ctl_status),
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

  rob_regs #(.LANES(LANES)) regs (
    .clk_reg         (clk_reg),
    .rst_reg_n       (reg_rst_n),
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .ctl_status      (ctl_status),
    .inc             (inc),
    .head_seq        (head_seq),
    .fifo_fill       (fifo_fill),
    .admitted_event  (admitted_event),
    .late_event      (late_event),
    .duplicate_event (duplicate_event),
    .ts_error_event  (ts_error_event),
    .far_event       (far_event),
    .malformed_event (malformed_event),
    .missing_event   (missing_event),
    .underflow_event (underflow_event),
    .overflow_event  (overflow_event),
    .desc_read       (desc_read),
    .desc_address    (desc_address),
    .desc_data       (desc_data),
    .ratio           (ratio),
    .rate            (rate),
    .kp              (kp),
    .ki              (ki),
    .setpoint        (setpoint),
    .margin          (margin),
    .prime_cycles    (prime_cycles),
    .start_seq       (start_seq),
    .start_ts        (start_ts)
  );

  rob_ingress ingress (
    .clk_stor        (clk_stor),
    .rst_stor_n      (stor_rst_n),
    .rst_stor_sync_n (stor_sync_rst_n),
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .stor_tdata      (stor_tdata),
    .stor_tvalid     (stor_tvalid),
    .stor_tlast      (stor_tlast),
    .stor_tready     (stor_tready),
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
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_pair      (write_pair),
    .write_data      (write_data),
    .finish_valid    (finish_valid),
    .finish_good     (finish_good),
    .finish_slot     (finish_slot),
    .ingress_flush   (ingress_flush),
    .stor_hold       (stor_hold),
    .malformed_event (malformed_event)
  );

  rob_window window_manager (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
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
    .head_seq          (head_seq),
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
    .admitted_event    (admitted_event),
    .late_event        (late_event),
    .duplicate_event   (duplicate_event),
    .ts_error_event    (ts_error_event),
    .far_event         (far_event),
    .missing_event     (missing_event),
    .early_held        (early_held)
  );

  rob_descriptor descriptor (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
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
    .read_request (desc_read),
    .read_address (desc_address),
    .read_data    (desc_data)
  );

  rob_banks banks (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_pair   (write_pair),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_index   (read_index),
    .bank_data    (bank_data)
  );

  rob_reader #(.LANES(LANES)) reader (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .prime          (prime),
    .playing        (playing),
    .dac_hold       (dac_hold),
    .start_seq      (start_seq),
    .rate           (rate),
    .inc            (inc),
    .slot_valid     (slot_valid),
    .slot_missing   (slot_missing),
    .bank_data      (bank_data),
    .stall          (stall),
    .read_position  (read_position),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .read_enable    (read_enable),
    .read_index     (read_index),
    .timeline_step  (timeline_step),
    .overflow_event (overflow_event),
    .run            (run),
    .window         (window),
    .lane_offset    (lane_offset),
    .mu0            (mu0),
    .mu1            (mu1)
  );

  rob_farrow #(.LANES(LANES)) farrow (
    .clk         (clk_core),
    .rst_n       (core_sync_rst_n),
    .scan_en     (scan_en),
    .playing     (playing),
    .dac_hold    (dac_hold),
    .run         (run),
    .window      (window),
    .lane_offset (lane_offset),
    .mu0         (mu0),
    .mu1         (mu1),
    .fifo_fill   (fifo_fill),
    .stall       (stall),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data)
  );

  rob_rate rate_loop (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .prime         (prime),
    .dac_hold      (dac_hold),
    .timeline_step (timeline_step),
    .fifo_fill     (fifo_fill),
    .setpoint      (setpoint),
    .kp            (kp),
    .ki            (ki),
    .ratio         (ratio),
    .inc           (inc),
    .inc_clamped   (inc_clamped)
  );

  rob_outfifo #(.LANES(LANES)) outfifo (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .rst_core_sync_n (core_sync_rst_n),
    .clk_dac         (clk_dac),
    .rst_dac_n       (dac_rst_n),
    .playing         (playing),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .fifo_fill       (fifo_fill),
    .fifo_drained    (fifo_drained),
    .dac_hold        (dac_hold),
    .underflow_event (underflow_event),
    .dac_sample0     (dac_sample0),
    .dac_sample1     (dac_sample1),
    .dac_valid       (dac_valid)
  );

  // Scan insertion rewires the chain outputs after synthesis
  assign scan_out = 8'd0;

endmodule
