// Cubic Farrow lane

module rob_farrow_lane (
  input  logic [8:1]  stage_clock,
  input  logic [31:0] tap_a,
  input  logic [31:0] tap_b,
  input  logic [31:0] tap_c,
  input  logic [31:0] tap_d,
  input  logic [15:0] mu,
  output logic [31:0] sample
);

  logic signed [15:0] a_i;
  logic signed [15:0] b_i;
  logic signed [15:0] c_i;
  logic signed [15:0] d_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_q;
  logic signed [15:0] c_q;
  logic signed [15:0] d_q;
  logic signed [18:0] h3_sum_i;
  logic signed [18:0] h3_sum_q;
  logic signed [19:0] s2_sum_i;
  logic signed [19:0] s2_sum_q;
  logic signed [19:0] s1_sum_i;
  logic signed [19:0] s1_sum_q;

  logic signed [18:0] h3_i;
  logic signed [18:0] h3_q;
  logic signed [19:0] s2_i1;
  logic signed [19:0] s2_q1;
  logic signed [19:0] s1_i1;
  logic signed [19:0] s1_q1;
  logic signed [15:0] b_i1;
  logic signed [15:0] b_q1;
  logic [15:0]        mu1;

  logic signed [8:0]  mu_high;
  logic signed [8:0]  mu_low;
  logic signed [27:0] p3_high_i;
  logic signed [27:0] p3_low_i;
  logic signed [27:0] p3_high_q;
  logic signed [27:0] p3_low_q;
  logic signed [19:0] s2_i2;
  logic signed [19:0] s2_q2;
  logic signed [19:0] s1_i2;
  logic signed [19:0] s1_q2;
  logic signed [15:0] b_i2;
  logic signed [15:0] b_q2;
  logic [15:0]        mu2;

  logic signed [35:0] h2_sum_i;
  logic signed [35:0] h2_sum_q;
  logic signed [19:0] h2_i;
  logic signed [19:0] h2_q;
  logic signed [19:0] s1_i3;
  logic signed [19:0] s1_q3;
  logic signed [15:0] b_i3;
  logic signed [15:0] b_q3;
  logic [15:0]        mu3;

  logic signed [8:0]  mu3_high;
  logic signed [8:0]  mu3_low;
  logic signed [28:0] p2_high_i;
  logic signed [28:0] p2_low_i;
  logic signed [28:0] p2_high_q;
  logic signed [28:0] p2_low_q;
  logic signed [19:0] s1_i4;
  logic signed [19:0] s1_q4;
  logic signed [15:0] b_i4;
  logic signed [15:0] b_q4;
  logic [15:0]        mu4;

  logic signed [35:0] h1_sum_i;
  logic signed [35:0] h1_sum_q;
  logic signed [19:0] h1_i;
  logic signed [19:0] h1_q;
  logic signed [15:0] b_i5;
  logic signed [15:0] b_q5;
  logic [15:0]        mu5;

  logic signed [8:0]  mu5_high;
  logic signed [8:0]  mu5_low;
  logic signed [28:0] p1_high_i;
  logic signed [28:0] p1_low_i;
  logic signed [28:0] p1_high_q;
  logic signed [28:0] p1_low_q;
  logic signed [15:0] b_i6;
  logic signed [15:0] b_q6;

  logic signed [35:0] t_sum_i;
  logic signed [35:0] t_sum_q;
  logic signed [19:0] t_i;
  logic signed [19:0] t_q;
  logic signed [22:0] t5_i;
  logic signed [22:0] t5_q;
  logic signed [22:0] t3_i;
  logic signed [22:0] t3_q;
  logic signed [15:0] b_i7;
  logic signed [15:0] b_q7;

  logic signed [34:0] y_sum_i;
  logic signed [34:0] y_sum_q;
  logic signed [18:0] y_wide_i;
  logic signed [18:0] y_wide_q;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  // Saturate a result to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'sd32767;
    if (value < -19'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  // Split the taps into I and Q
  assign a_i = tap_a[31:16];
  assign b_i = tap_b[31:16];
  assign c_i = tap_c[31:16];
  assign d_i = tap_d[31:16];
  assign a_q = tap_a[15:0];
  assign b_q = tap_b[15:0];
  assign c_q = tap_c[15:0];
  assign d_q = tap_d[15:0];

  // Form h3 and the constant parts of h2 and h1 in stage 1
  assign h3_sum_i = 19'(d_i) - 19'(a_i) + 19'sd3 * (19'(b_i) - 19'(c_i));
  assign h3_sum_q = 19'(d_q) - 19'(a_q) + 19'sd3 * (19'(b_q) - 19'(c_q));
  assign s2_sum_i = 20'sd3 * (20'(a_i) + 20'(c_i) - 20'sd2 * 20'(b_i));
  assign s2_sum_q = 20'sd3 * (20'(a_q) + 20'(c_q) - 20'sd2 * 20'(b_q));
  assign s1_sum_i = 20'sd6 * 20'(c_i) - 20'sd2 * 20'(a_i) - 20'sd3 * 20'(b_i) - 20'(d_i);
  assign s1_sum_q = 20'sd6 * 20'(c_q) - 20'sd2 * 20'(a_q) - 20'sd3 * 20'(b_q) - 20'(d_q);

  always_ff @(posedge stage_clock[1]) begin
    h3_i <= h3_sum_i;
    h3_q <= h3_sum_q;
    s2_i1 <= s2_sum_i;
    s2_q1 <= s2_sum_q;
    s1_i1 <= s1_sum_i;
    s1_q1 <= s1_sum_q;
    b_i1 <= b_i;
    b_q1 <= b_q;
    mu1 <= mu;
  end

  // Multiply h3 by both halves of mu in stage 2
  assign mu_high = {1'b0, mu1[15:8]};
  assign mu_low = {1'b0, mu1[7:0]};

  always_ff @(posedge stage_clock[2]) begin
    p3_high_i <= 28'(h3_i) * 28'(mu_high);
    p3_low_i <= 28'(h3_i) * 28'(mu_low);
    p3_high_q <= 28'(h3_q) * 28'(mu_high);
    p3_low_q <= 28'(h3_q) * 28'(mu_low);
    s2_i2 <= s2_i1;
    s2_q2 <= s2_q1;
    s1_i2 <= s1_i1;
    s1_q2 <= s1_q1;
    b_i2 <= b_i1;
    b_q2 <= b_q1;
    mu2 <= mu1;
  end

  // Add h2 = s2 + (h3 * mu) >>> 16 in stage 3
  // The sum is formed before the shift, which keeps the floor of the product
  // exact. Every sum below fits its width by the range of the samples.
  assign h2_sum_i = (36'(s2_i2) <<< 16) + (36'(p3_high_i) <<< 8) + 36'(p3_low_i);
  assign h2_sum_q = (36'(s2_q2) <<< 16) + (36'(p3_high_q) <<< 8) + 36'(p3_low_q);

  always_ff @(posedge stage_clock[3]) begin
    h2_i <= 20'(h2_sum_i >>> 16);
    h2_q <= 20'(h2_sum_q >>> 16);
    s1_i3 <= s1_i2;
    s1_q3 <= s1_q2;
    b_i3 <= b_i2;
    b_q3 <= b_q2;
    mu3 <= mu2;
  end

  // Multiply h2 by both halves of mu in stage 4
  assign mu3_high = {1'b0, mu3[15:8]};
  assign mu3_low = {1'b0, mu3[7:0]};

  always_ff @(posedge stage_clock[4]) begin
    p2_high_i <= 29'(h2_i) * 29'(mu3_high);
    p2_low_i <= 29'(h2_i) * 29'(mu3_low);
    p2_high_q <= 29'(h2_q) * 29'(mu3_high);
    p2_low_q <= 29'(h2_q) * 29'(mu3_low);
    s1_i4 <= s1_i3;
    s1_q4 <= s1_q3;
    b_i4 <= b_i3;
    b_q4 <= b_q3;
    mu4 <= mu3;
  end

  // Add h1 = s1 + (h2 * mu) >>> 16 in stage 5
  assign h1_sum_i = (36'(s1_i4) <<< 16) + (36'(p2_high_i) <<< 8) + 36'(p2_low_i);
  assign h1_sum_q = (36'(s1_q4) <<< 16) + (36'(p2_high_q) <<< 8) + 36'(p2_low_q);

  always_ff @(posedge stage_clock[5]) begin
    h1_i <= 20'(h1_sum_i >>> 16);
    h1_q <= 20'(h1_sum_q >>> 16);
    b_i5 <= b_i4;
    b_q5 <= b_q4;
    mu5 <= mu4;
  end

  // Multiply h1 by both halves of mu in stage 6
  assign mu5_high = {1'b0, mu5[15:8]};
  assign mu5_low = {1'b0, mu5[7:0]};

  always_ff @(posedge stage_clock[6]) begin
    p1_high_i <= 29'(h1_i) * 29'(mu5_high);
    p1_low_i <= 29'(h1_i) * 29'(mu5_low);
    p1_high_q <= 29'(h1_q) * 29'(mu5_high);
    p1_low_q <= 29'(h1_q) * 29'(mu5_low);
    b_i6 <= b_i5;
    b_q6 <= b_q5;
  end

  // Add t = (h1 * mu) >>> 16 in stage 7, kept as 5t and 3t
  // 10923 = 5 * (2^11 + 2^7 + 2^3) + 3, so the last stage adds five rows
  // instead of nine.
  assign t_sum_i = (36'(p1_high_i) <<< 8) + 36'(p1_low_i);
  assign t_sum_q = (36'(p1_high_q) <<< 8) + 36'(p1_low_q);
  assign t_i = 20'(t_sum_i >>> 16);
  assign t_q = 20'(t_sum_q >>> 16);

  always_ff @(posedge stage_clock[7]) begin
    t5_i <= 23'sd5 * 23'(t_i);
    t5_q <= 23'sd5 * 23'(t_q);
    t3_i <= 23'sd3 * 23'(t_i);
    t3_q <= 23'sd3 * 23'(t_q);
    b_i7 <= b_i6;
    b_q7 <= b_q6;
  end

  // Add y = b + ((t * 10923 + 32768) >>> 16) in stage 8 and saturate
  assign y_sum_i = (35'(b_i7) <<< 16) + 35'sd32768 + (35'(t5_i) <<< 11) + (35'(t5_i) <<< 7)
                   + (35'(t5_i) <<< 3) + 35'(t3_i);
  assign y_sum_q = (35'(b_q7) <<< 16) + 35'sd32768 + (35'(t5_q) <<< 11) + (35'(t5_q) <<< 7)
                   + (35'(t5_q) <<< 3) + 35'(t3_q);
  assign y_wide_i = 19'(y_sum_i >>> 16);
  assign y_wide_q = 19'(y_sum_q >>> 16);
  assign y_i = saturate(y_wide_i);
  assign y_q = saturate(y_wide_q);

  always_ff @(posedge stage_clock[8])
    sample <= {y_i, y_q};

endmodule
