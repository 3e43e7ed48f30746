// Output FIFO

module rob_outfifo #(
  parameter int LANES = 1
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_core_sync_n,
  input  logic         clk_dac,
  input  logic         rst_dac_n,

  input  logic         playing,
  input  logic         pair_valid,
  input  logic [32*LANES-1:0] pair_data,
  output logic [4:0]   fifo_fill,
  output logic         fifo_drained,
  output logic         dac_hold,
  output logic         underflow_event,

  output logic [31:0]  dac_sample0,
  output logic [31:0]  dac_sample1,
  output logic         dac_valid
);

  // Fill at which the DAC side starts to take entries in playing
  localparam logic [4:0] START_LEVEL = 5'd8;

  logic [4:0]  write_fill;
  logic        write_run;
  logic        write_open;
  logic        read_pop;
  logic [32*LANES-1:0] read_data;
  logic        read_empty;
  logic [4:0]  read_fill;
  logic        read_run;
  logic        read_release;

  logic        playing_dac;
  logic        level_reached;
  logic        started;
  logic        underflow;
  logic [3:0]  underflow_binary;
  logic [3:0]  underflow_gray;
  logic        dac_empty;

  logic [3:0]  underflow_gray_sync;
  logic [3:0]  underflow_seen;
  logic [3:0]  underflow_target;
  logic        dac_empty_sync;

  rob_fifo_flush #(.WIDTH(32 * LANES), .ADDR_BITS(4)) fifo (
    .write_clk    (clk_core),
    .write_rst_n  (rst_core_n),
    .write_sync_rst_n (rst_core_sync_n),
    .write_enable (pair_valid),
    .write_data   (pair_data),
    .write_fill   (write_fill),
    .write_run    (write_run),
    .write_open   (write_open),
    .read_clk     (clk_dac),
    .read_rst_n   (rst_dac_n),
    .read_pop     (read_pop),
    .read_data    (read_data),
    .read_empty   (read_empty),
    .read_fill    (read_fill),
    .read_run     (read_run),
    .read_release (read_release)
  );

  // Present one entry per DAC cycle
  // In playing, the first entry after a start or a flush waits until the
  // DAC side sees START_LEVEL entries, so that the gaps between runs do not
  // empty the FIFO before the rate loop has built up its fill.
  assign level_reached = read_fill >= START_LEVEL;
  assign read_pop = !read_empty && (started || !playing_dac || level_reached);

  always_ff @(posedge clk_dac or negedge rst_dac_n) begin
    if (!rst_dac_n) begin
      dac_valid <= 1'b0;
      dac_sample0 <= 32'd0;
    end else begin
      dac_valid <= read_pop;
      if (read_pop) begin
        dac_sample0 <= read_data[31:0];
      end
    end
  end

  // Hold the second sample at zero at the one-lane grade
  if (LANES == 2) begin : second_sample
    always_ff @(posedge clk_dac or negedge rst_dac_n) begin
      if (!rst_dac_n) begin
        dac_sample1 <= 32'd0;
      end else if (read_pop) begin
        dac_sample1 <= read_data[63:32];
      end
    end
  end else begin : no_second_sample
    assign dac_sample1 = 32'd0;
  end

  // Count underflow once the first entry of a run has gone out
  // playing crosses as a single bit, so no mixture of state codes is seen.
  rob_sync playing_sync (
    .clk   (clk_dac),
    .rst_n (rst_dac_n),
    .d     (playing),
    .q     (playing_dac)
  );

  always_ff @(posedge clk_dac or negedge rst_dac_n) begin
    if (!rst_dac_n) begin
      started <= 1'b0;
      dac_empty <= 1'b1;
    end else begin
      started <= read_run && playing_dac && (started || read_pop);
      dac_empty <= read_empty;
    end
  end

  assign underflow = read_run && playing_dac && started && !read_pop;

  // Keep the underflow count in Gray code for the core clock.
  // The count has no reset and is cleared only while the write side waits
  // in the flush, so the core never sees it jump while it is counting.
  always_ff @(posedge clk_dac) begin
    if (read_release) begin
      underflow_binary <= 4'd0;
      underflow_gray <= 4'd0;
    end else if (underflow) begin
      underflow_binary <= underflow_binary + 4'd1;
      underflow_gray <= (underflow_binary + 4'd1) ^ ((underflow_binary + 4'd1) >> 1);
    end
  end

  // The core side takes the core reset at clk_core edges (rst_core_sync_n),
  // as the FIFO's write side does, since the fill that it reports holds the
  // interpolator's writes.
  rob_sync #(.WIDTH(4)) underflow_sync (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (underflow_gray),
    .q     (underflow_gray_sync)
  );

  rob_sync empty_sync (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (dac_empty),
    .q     (dac_empty_sync)
  );

  // Turn each step of the count into one event
  assign underflow_target[3] = underflow_gray_sync[3];
  assign underflow_target[2] = underflow_target[3] ^ underflow_gray_sync[2];
  assign underflow_target[1] = underflow_target[2] ^ underflow_gray_sync[1];
  assign underflow_target[0] = underflow_target[1] ^ underflow_gray_sync[0];

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      underflow_seen <= 4'd0;
      underflow_event <= 1'b0;
    end else if (!write_run) begin
      underflow_seen <= underflow_target;
      underflow_event <= 1'b0;
    end else begin
      underflow_event <= underflow_seen != underflow_target;
      if (underflow_seen != underflow_target) begin
        underflow_seen <= underflow_seen + 4'd1;
      end
    end
  end

  // Report fill, drain and hold on the core clock
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      fifo_fill <= 5'd0;
      fifo_drained <= 1'b0;
      dac_hold <= 1'b1;
    end else begin
      fifo_fill <= write_run ? write_fill : 5'd0;
      fifo_drained <= (!write_run || write_fill == 5'd0) && dac_empty_sync;
      dac_hold <= !write_open;
    end
  end

endmodule
