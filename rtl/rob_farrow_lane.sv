// Cubic Farrow lane

module rob_farrow_lane (
  input  logic [7:1]  stage_clock,
  input  logic [31:0] tap_a,
  input  logic [31:0] tap_b,
  input  logic [31:0] tap_c,
  input  logic [31:0] tap_d,
  input  logic [15:0] mu,
  output logic [31:0] sample
);

  // Sums as columns of bits
  // Each sum is a heap of shifted rows, reduced to two rows by full adders in
  // the Dadda order and added by a ripple-carry adder. The flow maps this far
  // smaller than its own multipliers and prefix adders, and the ripple still
  // fits a stage.
  localparam int WIDTH = 36;
  localparam int DEPTH = 16;
  localparam int LEVELS = 6;
  localparam int SUMS = 17;
  localparam int ROWS = 13;
  localparam int HEIGHTS = 0;
  localparam int FULL_ADDERS = 1;
  localparam int HALF_ADDERS = 2;
  localparam int PLAN_BITS = 3 * 8 * (LEVELS + 1) * WIDTH;

  // Kinds of sum
  // Sum 0 forms 3 mu for both channels, sums 1 to 8 serve Q and 9 to 16 I.
  localparam int TRIPLE = 0;
  localparam int H3 = 1;
  localparam int U = 2;
  localparam int Q = 3;
  localparam int S1 = 4;
  localparam int H2 = 5;
  localparam int H1 = 6;
  localparam int T = 7;
  localparam int W = 8;

  // Row flags
  localparam logic PLAIN = 1'b0;
  localparam logic SIGNED = 1'b1;
  localparam logic ADD = 1'b0;
  localparam logic NEGATE = 1'b1;

  logic [19:0]      addends [SUMS][ROWS];
  logic [WIDTH-1:0] totals [SUMS];
  logic [15:0]      mu1;
  logic [15:0]      mu2;
  logic [15:0]      mu3;
  logic [15:0]      mu4;
  logic [17:0]      triple2;
  logic [17:0]      triple3;
  logic [17:0]      triple4;
  logic [15:0]      y [2];

  // Pack a row as shift, width and flags
  function automatic logic [13:0] form(int shift, int width, logic is_signed, logic negate);
    return 14'((shift << 8) | (width << 2) | (int'(is_signed) << 1) | int'(negate));
  endfunction

  // List the rows of each kind
  // A signed row enters with its sign bit inverted and the sign's weight in a
  // constant, so it needs no extension. A negated row enters inverted with 1
  // added at its lowest bit. Rows 0 to 10 of a product are described at
  // product_row.
  function automatic int row_count(int kind);
    case (kind)
      TRIPLE: return 2;
      H3: return 6;
      U: return 3;
      Q: return 2;
      S1: return 3;
      H2: return 13;
      H1: return 12;
      T: return 11;
      default: return 4;
    endcase
  endfunction

  function automatic logic [13:0] row_form(int kind, int row);
    case (kind)
      TRIPLE:
        case (row)
          0: return form(0, 16, PLAIN, ADD);          // mu
          default: return form(1, 16, PLAIN, ADD);    // 2 mu
        endcase
      H3:
        case (row)
          0: return form(0, 16, SIGNED, NEGATE);      // -a
          1: return form(0, 16, SIGNED, ADD);         // b
          2: return form(1, 16, SIGNED, ADD);         // 2b
          3: return form(0, 16, SIGNED, NEGATE);      // -c
          4: return form(1, 16, SIGNED, NEGATE);      // -2c
          default: return form(0, 16, SIGNED, ADD);   // d
        endcase
      U:
        case (row)
          0: return form(0, 16, SIGNED, ADD);         // a
          1: return form(1, 16, SIGNED, NEGATE);      // -2b
          default: return form(0, 16, SIGNED, ADD);   // c
        endcase
      Q:
        case (row)
          0: return form(0, 16, SIGNED, ADD);         // c
          default: return form(0, 16, SIGNED, NEGATE);  // -a
        endcase
      S1:
        case (row)
          0: return form(0, 17, SIGNED, ADD);         // q
          1: return form(1, 17, SIGNED, ADD);         // 2q
          default: return form(0, 19, SIGNED, NEGATE);  // -h3
        endcase
      W:
        case (row)
          0: return form(0, 20, SIGNED, ADD);         // t
          1: return form(15, 20, SIGNED, ADD);        // t * 2^15
          2: return form(16, 16, SIGNED, ADD);        // b * 2^16
          default: return form(17, 16, SIGNED, ADD);  // b * 2^17
        endcase
      default:
        // Products h2, h1 and t
        if (row < 10)
          return form(2 * row, 18, PLAIN, ADD);       // radix-4 rows
        else if (row == 10)
          return form(18, 1, PLAIN, ADD);             // 1 of the top row
        else if (kind == H1)
          return form(16, 20, SIGNED, ADD);           // s1 * 2^16
        else if (row == 11)
          return form(16, 18, SIGNED, ADD);           // u * 2^16
        else
          return form(17, 18, SIGNED, ADD);           // u * 2^17
    endcase
  endfunction

  // Read the fields of a row
  function automatic int row_shift(int kind, int row);
    return int'(row_form(kind, row)) >> 8;
  endfunction

  function automatic int row_width(int kind, int row);
    return (int'(row_form(kind, row)) >> 2) % 64;
  endfunction

  function automatic logic row_signed(int kind, int row);
    return (int'(row_form(kind, row)) >> 1) % 2 == 1;
  endfunction

  function automatic logic row_negated(int kind, int row);
    return int'(row_form(kind, row)) % 2 == 1;
  endfunction

  function automatic logic row_flip(int kind, int row, int position);
    return row_negated(kind, row) ^ (row_signed(kind, row) && position == row_width(kind, row) - 1);
  endfunction

  function automatic int kind_of(int index);
    return index == 0 ? TRIPLE : (index - 1) % 8 + 1;
  endfunction

  // Count lower rows in a column
  function automatic int slot_of(int kind, int row, int column);
    slot_of = 0;
    for (int r = 0; r < row; r++)
      if (column >= row_shift(kind, r) && column < row_shift(kind, r) + row_width(kind, r))
        slot_of++;
  endfunction

  // Sum the row constants
  function automatic logic [WIDTH-1:0] offset_of(int kind);
    offset_of = kind == W ? WIDTH'(98304) : '0;
    for (int r = 0; r < row_count(kind); r++) begin
      if (row_signed(kind, r))
        offset_of = offset_of - (WIDTH'(1) << (row_shift(kind, r) + row_width(kind, r) - 1));
      if (row_negated(kind, r))
        offset_of = offset_of + (WIDTH'(1) << row_shift(kind, r));
    end
  endfunction

  // Give the height each level brings a column down to
  function automatic int target(int level);
    case (level)
      0: return 13;
      1: return 9;
      2: return 6;
      3: return 4;
      4: return 3;
      default: return 2;
    endcase
  endfunction

  // Plan the Dadda reduction
  // Each level brings every column down to the level's target with as few
  // adders as it can. Column c of the next level holds the bits that passed,
  // then the carries from column c - 1, then its own sums, so the early bits
  // are added first. The plan gives a byte for each level and column in three
  // blocks: the column's height, its full adders and its half adders.
  function automatic int plan_byte(int block, int level, int column);
    return 8 * ((block * (LEVELS + 1) + level) * WIDTH + column);
  endfunction

  function automatic logic [PLAN_BITS-1:0] plan_of(int kind);
    logic [WIDTH-1:0] offset;
    int               shift;
    int               goal;
    int               height;
    int               left;
    int               full;
    int               half;
    int               carries;
    plan_of = '0;
    for (int r = 0; r < row_count(kind); r++) begin
      shift = row_shift(kind, r);
      for (int c = shift; c < shift + row_width(kind, r) && c < WIDTH; c++)
        plan_of[plan_byte(HEIGHTS, 0, c) +: 8] = plan_of[plan_byte(HEIGHTS, 0, c) +: 8] + 8'd1;
    end
    offset = offset_of(kind);
    for (int c = 0; c < WIDTH; c++)
      plan_of[plan_byte(HEIGHTS, 0, c) +: 8] = plan_of[plan_byte(HEIGHTS, 0, c) +: 8] + 8'(offset[c]);
    for (int level = 0; level < LEVELS; level++) begin
      goal = target(level);
      carries = 0;
      for (int c = 0; c < WIDTH; c++) begin
        height = int'(plan_of[plan_byte(HEIGHTS, level, c) +: 8]);
        left = height;
        full = 0;
        half = 0;
        while (left >= 2 && left + carries + full + half > goal) begin
          if (left + carries + full + half - goal >= 2 && left >= 3) begin
            full++;
            left -= 3;
          end else begin
            half++;
            left -= 2;
          end
        end
        plan_of[plan_byte(HEIGHTS, level + 1, c) +: 8] = 8'(left + carries + full + half);
        plan_of[plan_byte(FULL_ADDERS, level, c) +: 8] = 8'(full);
        plan_of[plan_byte(HALF_ADDERS, level, c) +: 8] = 8'(half);
        carries = full + half;
      end
    end
  endfunction

  // Select a radix-4 row of a coefficient times mu
  // Rows 0 to 8 take a pair of coefficient bits each and select 0, mu, 2 mu
  // or 3 mu. The top pair has weights -2 and 1, so row 9 selects an inverted
  // multiple and row 10 adds the 1 that completes its negation.
  function automatic logic [19:0] product_row(input logic [19:0] coefficient, input int k,
                                              input logic [15:0] fraction, input logic [17:0] triple);
    logic [17:0] single;
    logic [17:0] double;
    logic [17:0] selected;
    logic        one;
    logic        two;
    logic        three;
    single = 18'(fraction);
    double = {1'b0, fraction, 1'b0};
    if (k < 9) begin
      one = coefficient[2*k] & ~coefficient[2*k+1];
      two = ~coefficient[2*k] & coefficient[2*k+1];
      three = coefficient[2*k] & coefficient[2*k+1];
      selected = (single & {18{one}}) | (double & {18{two}}) | (triple & {18{three}});
      return 20'(selected);
    end
    if (k == 9) begin
      one = coefficient[18];
      two = coefficient[19] & ~coefficient[18];
      selected = ((single & {18{one}}) | (double & {18{two}})) ^ {18{coefficient[19]}};
      return 20'(selected);
    end
    return 20'(coefficient[19]);
  endfunction

  // Divide by 3, rounding down
  // An offset of 3 * 2^17 makes the dividend positive and leaves the low 16
  // quotient bits unchanged.
  function automatic logic [15:0] divide_by_three(input logic [17:0] dividend);
    logic [18:0] shifted;
    logic [15:0] quotient;
    logic [2:0]  partial;
    logic [1:0]  remainder;
    shifted = {1'b1, ~dividend[17], dividend[16:0]};
    remainder = 2'd0;
    for (int i = 18; i >= 0; i--) begin
      partial = {remainder, shifted[i]};
      if (i < 16)
        quotient[i] = partial >= 3'd3;
      remainder = partial >= 3'd3 ? 2'(partial - 3'd3) : 2'(partial);
    end
    return quotient;
  endfunction

  // Saturate a third of w to 16 bits
  // w from 98304 up gives 32767, and w below -98304 gives -32768.
  function automatic logic [15:0] saturated_third(input logic [17:0] value);
    if (!value[17] && value[16] && value[15])
      return 16'h7fff;
    if (value[17] && !value[16] && !value[15])
      return 16'h8000;
    return divide_by_three(value);
  endfunction

  // Add each heap
  for (genvar s = 0; s < SUMS; s++) begin : g_sum
    localparam int KIND = kind_of(s);
    localparam logic [WIDTH-1:0] OFFSET = offset_of(KIND);
    localparam logic [PLAN_BITS-1:0] PLAN = plan_of(KIND);

    wire [DEPTH-1:0]  first [WIDTH];
    wire [DEPTH-1:0]  last [WIDTH];
    logic [WIDTH-1:0] row0;
    logic [WIDTH-1:0] row1;
    logic [WIDTH-1:0] carry;

    // Fill the columns
    for (genvar r = 0; r < row_count(KIND); r++) begin : g_row
      localparam int SHIFT = row_shift(KIND, r);

      for (genvar i = 0; i < row_width(KIND, r) && SHIFT + i < WIDTH; i++) begin : g_bit
        localparam int SLOT = slot_of(KIND, r, SHIFT + i);
        localparam logic FLIP = row_flip(KIND, r, i);

        assign first[SHIFT + i][SLOT] = addends[s][r][i] ^ FLIP;
      end
    end

    for (genvar c = 0; c < WIDTH; c++) begin : g_offset
      if (OFFSET[c]) begin : g_one
        localparam int SLOT = slot_of(KIND, row_count(KIND), c);

        assign first[c][SLOT] = 1'b1;
      end
    end

    // Reduce the columns level by level
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      wire [DEPTH-1:0] heap [WIDTH];
      wire [DEPTH-1:0] next [WIDTH];

      if (level == 0) begin : g_first
        assign heap = first;
      end else begin : g_later
        assign heap = g_level[level-1].next;
      end

      for (genvar c = 0; c < WIDTH; c++) begin : g_column
        localparam int FULL_AT = plan_byte(FULL_ADDERS, level, c);
        localparam int HALF_AT = plan_byte(HALF_ADDERS, level, c);
        localparam int FULL = int'(PLAN[FULL_AT +: 8]);
        localparam int HALF = int'(PLAN[HALF_AT +: 8]);
        localparam int BELOW_FULL = c == 0 ? 0 : int'(PLAN[FULL_AT - 8 +: 8]);
        localparam int BELOW_HALF = c == 0 ? 0 : int'(PLAN[HALF_AT - 8 +: 8]);
        localparam int PASS = int'(PLAN[plan_byte(HEIGHTS, level, c) +: 8]) - 3 * FULL - 2 * HALF;
        localparam int CARRY_AT = PASS;
        localparam int SUM_AT = PASS + BELOW_FULL + BELOW_HALF;

        for (genvar q = 0; q < PASS; q++) begin : g_pass
          assign next[c][q] = heap[c][3*FULL + 2*HALF + q];
        end

        for (genvar q = 0; q < BELOW_FULL; q++) begin : g_full_carry
          assign next[c][CARRY_AT + q] = (heap[c-1][3*q] & heap[c-1][3*q+1])
                                         | ((heap[c-1][3*q] ^ heap[c-1][3*q+1]) & heap[c-1][3*q+2]);
        end

        for (genvar q = 0; q < BELOW_HALF; q++) begin : g_half_carry
          assign next[c][CARRY_AT + BELOW_FULL + q] = heap[c-1][3*BELOW_FULL + 2*q] & heap[c-1][3*BELOW_FULL + 2*q + 1];
        end

        for (genvar q = 0; q < FULL; q++) begin : g_full_sum
          assign next[c][SUM_AT + q] = heap[c][3*q] ^ heap[c][3*q+1] ^ heap[c][3*q+2];
        end

        for (genvar q = 0; q < HALF; q++) begin : g_half_sum
          assign next[c][SUM_AT + FULL + q] = heap[c][3*FULL + 2*q] ^ heap[c][3*FULL + 2*q + 1];
        end
      end
    end

    assign last = g_level[LEVELS-1].next;

    // Ripple the last two rows
    for (genvar c = 0; c < WIDTH; c++) begin : g_ripple
      localparam int FINAL = int'(PLAN[plan_byte(HEIGHTS, LEVELS, c) +: 8]);

      assign row0[c] = FINAL > 0 ? last[c][0] : 1'b0;
      assign row1[c] = FINAL > 1 ? last[c][1] : 1'b0;
      assign totals[s][c] = row0[c] ^ row1[c] ^ carry[c];

      if (c + 1 < WIDTH) begin : g_carry
        assign carry[c+1] = (row0[c] & row1[c]) | ((row0[c] ^ row1[c]) & carry[c]);
      end
    end

    assign carry[0] = 1'b0;
  end

  // Carry mu and 3 mu along
  always_ff @(posedge stage_clock[1])
    mu1 <= mu;

  assign addends[0][0] = 20'(mu1);
  assign addends[0][1] = 20'(mu1);

  always_ff @(posedge stage_clock[2]) begin
    mu2 <= mu1;
    triple2 <= totals[0][17:0];
  end

  always_ff @(posedge stage_clock[3]) begin
    mu3 <= mu2;
    triple3 <= triple2;
  end

  always_ff @(posedge stage_clock[4]) begin
    mu4 <= mu3;
    triple4 <= triple3;
  end

  // Run Q and I alike
  // Q is in bits 15:0 and I in bits 31:16. Every register holds the whole
  // range of its value for any taps and mu, w staying within 122,880 of 0.
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    localparam int BASE = 8 * channel;

    logic [15:0] a1;
    logic [15:0] b1;
    logic [15:0] c1;
    logic [15:0] d1;
    logic [18:0] h3_2;
    logic [17:0] u2;
    logic [16:0] q2;
    logic [15:0] b2;
    logic [19:0] h2_3;
    logic [19:0] s1_3;
    logic [15:0] b3;
    logic [19:0] h1_4;
    logic [15:0] b4;
    logic [19:0] t5;
    logic [15:0] b5;
    logic [17:0] w6;

    // Take the taps in stage 1
    always_ff @(posedge stage_clock[1]) begin
      a1 <= tap_a[16*channel +: 16];
      b1 <= tap_b[16*channel +: 16];
      c1 <= tap_c[16*channel +: 16];
      d1 <= tap_d[16*channel +: 16];
    end

    // Form h3, u and q in stage 2
    // u = a - 2b + c and q = c - a, so s2 = 3u and s1 = 3q - h3.
    assign addends[BASE + H3][0] = 20'(a1);
    assign addends[BASE + H3][1] = 20'(b1);
    assign addends[BASE + H3][2] = 20'(b1);
    assign addends[BASE + H3][3] = 20'(c1);
    assign addends[BASE + H3][4] = 20'(c1);
    assign addends[BASE + H3][5] = 20'(d1);

    assign addends[BASE + U][0] = 20'(a1);
    assign addends[BASE + U][1] = 20'(b1);
    assign addends[BASE + U][2] = 20'(c1);

    assign addends[BASE + Q][0] = 20'(c1);
    assign addends[BASE + Q][1] = 20'(a1);

    always_ff @(posedge stage_clock[2]) begin
      h3_2 <= totals[BASE + H3][18:0];
      u2 <= totals[BASE + U][17:0];
      q2 <= totals[BASE + Q][16:0];
      b2 <= b1;
    end

    // Add h2 in stage 3
    // h2 = 3u + (h3 * mu) >>> 16, and 3u enters at bit 16 before the shift,
    // which keeps the floor of the product exact.
    for (genvar k = 0; k < 11; k++) begin : g_h2_row
      assign addends[BASE + H2][k] = product_row({h3_2[18], h3_2}, k, mu2, triple2);
    end

    assign addends[BASE + H2][11] = 20'(u2);
    assign addends[BASE + H2][12] = 20'(u2);

    // Form s1 in stage 3
    assign addends[BASE + S1][0] = 20'(q2);
    assign addends[BASE + S1][1] = 20'(q2);
    assign addends[BASE + S1][2] = 20'(h3_2);

    always_ff @(posedge stage_clock[3]) begin
      h2_3 <= totals[BASE + H2][35:16];
      s1_3 <= totals[BASE + S1][19:0];
      b3 <= b2;
    end

    // Add h1 in stage 4
    for (genvar k = 0; k < 11; k++) begin : g_h1_row
      assign addends[BASE + H1][k] = product_row(h2_3, k, mu3, triple3);
    end

    assign addends[BASE + H1][11] = s1_3;

    always_ff @(posedge stage_clock[4]) begin
      h1_4 <= totals[BASE + H1][35:16];
      b4 <= b3;
    end

    // Multiply t in stage 5
    for (genvar k = 0; k < 11; k++) begin : g_t_row
      assign addends[BASE + T][k] = product_row(h1_4, k, mu4, triple4);
    end

    always_ff @(posedge stage_clock[5]) begin
      t5 <= totals[BASE + T][35:16];
      b5 <= b4;
    end

    // Add w in stage 6
    // w = (t * 32769 + 98304) >>> 16 + 3b. As 10923 is 32769 / 3,
    // y = b + ((t * 10923 + 32768) >>> 16) equals floor(w / 3) exactly.
    assign addends[BASE + W][0] = t5;
    assign addends[BASE + W][1] = t5;
    assign addends[BASE + W][2] = 20'(b5);
    assign addends[BASE + W][3] = 20'(b5);

    always_ff @(posedge stage_clock[6])
      w6 <= totals[BASE + W][33:16];

    // Divide and saturate in stage 7
    assign y[channel] = saturated_third(w6);
  end

  always_ff @(posedge stage_clock[7])
    sample <= {y[1], y[0]};

endmodule
