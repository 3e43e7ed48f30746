// Gap fill and fades

module rob_fill (
  input  logic [31:0] sample0,
  input  logic [31:0] sample1,
  input  logic [3:0]  gain0,
  input  logic [3:0]  gain1,
  output logic [31:0] faded0,
  output logic [31:0] faded1
);

  logic signed [4:0]  gain0_signed;
  logic signed [4:0]  gain1_signed;
  logic signed [18:0] product0_i;
  logic signed [18:0] product0_q;
  logic signed [18:0] product1_i;
  logic signed [18:0] product1_q;

  // Scale by gain/8, gain 0 for a missing block and 8 for no fade
  // The product of a sample and a gain up to 8 fits in 19 bits.
  assign gain0_signed = {1'b0, gain0};
  assign gain1_signed = {1'b0, gain1};
  assign product0_i = 19'($signed(sample0[31:16])) * 19'(gain0_signed);
  assign product0_q = 19'($signed(sample0[15:0])) * 19'(gain0_signed);
  assign product1_i = 19'($signed(sample1[31:16])) * 19'(gain1_signed);
  assign product1_q = 19'($signed(sample1[15:0])) * 19'(gain1_signed);

  // Drop three bits, rounding toward minus infinity
  assign faded0 = {16'(product0_i >>> 3), 16'(product0_q >>> 3)};
  assign faded1 = {16'(product1_i >>> 3), 16'(product1_q >>> 3)};

endmodule
