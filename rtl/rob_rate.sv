// Output rate loop

module rob_rate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prime,
  input  logic        dac_hold,
  input  logic        timeline_step,
  input  logic [4:0]  fifo_fill,
  input  logic [4:0]  setpoint,
  input  logic [15:0] kp,
  input  logic [15:0] ki,
  input  logic [24:0] ratio,
  output logic [24:0] inc,
  output logic        inc_clamped
);

  localparam logic [24:0] INC_LIMIT = 25'h1010000;

  logic [24:0]        ratio_start;
  logic [5:0]         step_count;
  logic               tick;
  logic [3:1]         update_valid;
  logic signed [5:0]  error;
  logic signed [22:0] ki_term;
  logic signed [22:0] kp_term;
  logic signed [31:0] accumulator;
  logic signed [32:0] next_accumulator;
  logic signed [27:0] base;
  logic signed [33:0] control;
  logic               below;
  logic               above;

  // Take the start ratio at prime
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ratio_start <= 25'h1000000;
    else if (prime)
      ratio_start <= ratio;

  // Tick once every 64 timeline steps
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      step_count <= '0;
    else if (prime)
      step_count <= '0;
    else if (timeline_step)
      step_count <= step_count + 6'd1;

  assign tick = timeline_step & (step_count == 6'd63);

  // Carry one update through three stages
  // Ticks are at least 64 cycles apart, so the accumulator is steady while
  // an update is in the pipeline. The DAC side holding cancels the update.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      update_valid <= '0;
    else if (prime | dac_hold)
      update_valid <= '0;
    else
      update_valid <= {update_valid[2:1], tick};

  // Sample the fill error
  always_ff @(posedge clk)
    if (tick)
      error <= 6'(fifo_fill) - 6'(setpoint);

  // Scale the error by both gains
  always_ff @(posedge clk)
    if (update_valid[1]) begin
      ki_term <= 23'($signed({1'b0, ki})) * 23'(error);
      kp_term <= 23'($signed({1'b0, kp})) * 23'(error);
    end

  // Form the new integrator and the base of the increment
  always_ff @(posedge clk)
    if (update_valid[2]) begin
      next_accumulator <= 33'(accumulator) + 33'(ki_term);
      base <= 28'($signed({1'b0, ratio_start})) + 28'(kp_term);
    end

  // Clamp and update
  assign control = 34'(base) + 34'(next_accumulator);
  assign below = control < 34'sd0;
  assign above = control > 34'($signed({1'b0, INC_LIMIT}));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      inc <= 25'h1000000;
    else if (prime)
      inc <= ratio;
    else if (update_valid[3] & below)
      inc <= '0;
    else if (update_valid[3] & above)
      inc <= INC_LIMIT;
    else if (update_valid[3])
      inc <= control[24:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      accumulator <= '0;
    else if (prime)
      accumulator <= '0;
    else if (update_valid[3] & ~below & ~above)
      accumulator <= next_accumulator[31:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      inc_clamped <= 1'b0;
    else if (prime)
      inc_clamped <= 1'b0;
    else if (update_valid[3])
      inc_clamped <= below | above;

endmodule
