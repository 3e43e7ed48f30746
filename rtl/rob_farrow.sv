// Farrow interpolator

module rob_farrow #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         playing,
  input  logic         dac_hold,
  input  logic         run,
  input  logic [32*(2*LANES+2)-1:0] window,
  input  logic [1:0]   lane_offset,
  input  logic [15:0]  mu0,
  input  logic [15:0]  mu1,
  input  logic [4:0]   fifo_fill,
  output logic         stall,
  output logic         pair_valid,
  output logic [32*LANES-1:0] pair_data
);

  logic        flush;
  logic        wrote_last;
  logic [5:0]  pairs_held;
  logic [7:1]  stage_valid;
  logic [7:1]  stage_enable;
  logic [7:1]  stage_clock;
  logic [31:0] sample0;

  // Hold the pipeline while the output FIFO is full
  // fifo_fill counts an entry from the second cycle after its pair_valid, so
  // the entry written in the last cycle is added here.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      wrote_last <= 1'b0;
    else
      wrote_last <= pair_valid;

  assign pairs_held = 6'(fifo_fill) + 6'(wrote_last);
  assign stall = stage_valid[7] & (pairs_held >= 6'd16);

  // Track a run through the stages
  // rst_n is the core reset taken at clk_core edges, so pair_valid, and the
  // output FIFO's write that it enables, change only at edges.
  // Entries still in the pipeline are dropped when playing stops or the DAC
  // side holds, because the output FIFO takes no entry then.
  assign flush = ~playing | dac_hold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage_valid <= '0;
    else if (flush)
      stage_valid <= '0;
    else if (!stall)
      stage_valid <= {stage_valid[6:1], run};

  // Gate each stage on the run that enters it
  assign stage_enable = {stage_valid[6:1], run} & {7{~stall}};

  rob_clock_gate gate1 (.clk(clk), .enable(stage_enable[1]), .test_enable(scan_en), .gated_clk(stage_clock[1]));
  rob_clock_gate gate2 (.clk(clk), .enable(stage_enable[2]), .test_enable(scan_en), .gated_clk(stage_clock[2]));
  rob_clock_gate gate3 (.clk(clk), .enable(stage_enable[3]), .test_enable(scan_en), .gated_clk(stage_clock[3]));
  rob_clock_gate gate4 (.clk(clk), .enable(stage_enable[4]), .test_enable(scan_en), .gated_clk(stage_clock[4]));
  rob_clock_gate gate5 (.clk(clk), .enable(stage_enable[5]), .test_enable(scan_en), .gated_clk(stage_clock[5]));
  rob_clock_gate gate6 (.clk(clk), .enable(stage_enable[6]), .test_enable(scan_en), .gated_clk(stage_clock[6]));
  rob_clock_gate gate7 (.clk(clk), .enable(stage_enable[7]), .test_enable(scan_en), .gated_clk(stage_clock[7]));

  rob_farrow_lane lane0 (
    .stage_clock (stage_clock),
    .tap_a       (window[31:0]),
    .tap_b       (window[63:32]),
    .tap_c       (window[95:64]),
    .tap_d       (window[127:96]),
    .mu          (mu0),
    .sample      (sample0)
  );

  if (LANES == 2) begin : second_lane

    logic [31:0] lane1_a;
    logic [31:0] lane1_b;
    logic [31:0] lane1_c;
    logic [31:0] lane1_d;
    logic [31:0] sample1;

    // Pick the taps of lane 1, floor(p1) - floor(p0) samples on
    always_comb
      case (lane_offset)
        2'd1: begin
          lane1_a = window[63:32];
          lane1_b = window[95:64];
          lane1_c = window[127:96];
          lane1_d = window[159:128];
        end
        2'd2: begin
          lane1_a = window[95:64];
          lane1_b = window[127:96];
          lane1_c = window[159:128];
          lane1_d = window[191:160];
        end
        default: begin
          lane1_a = window[31:0];
          lane1_b = window[63:32];
          lane1_c = window[95:64];
          lane1_d = window[127:96];
        end
      endcase

    rob_farrow_lane lane1 (
      .stage_clock (stage_clock),
      .tap_a       (lane1_a),
      .tap_b       (lane1_b),
      .tap_c       (lane1_c),
      .tap_d       (lane1_d),
      .mu          (mu1),
      .sample      (sample1)
    );

    assign pair_data = {sample1, sample0};

  end else begin : single_lane

    assign pair_data = sample0;

  end

  // Deliver the entry
  assign pair_valid = stage_valid[7] & ~stall;

endmodule
