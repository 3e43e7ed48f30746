// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CAPACITY = 65536;
  localparam real PERIOD = 50.0;

  logic scan_clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic ctl_start = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic stor_tvalid = 1'b0;
  logic stor_tlast = 1'b0;
  logic [63:0] stor_tdata = '0;
  logic dac_valid;
  logic reg_ack;
  logic stor_tready;
  logic [7:0] ctl_status;
  logic [31:0] dac_sample0;
  logic [31:0] dac_sample1;
  logic [31:0] reg_rdata;

  // Shift mode drives every clock port from the scan clock
  mudgee_rob dut (
    .clk_core(scan_clock),
    .clk_stor(scan_clock),
    .clk_dac(scan_clock),
    .clk_reg(scan_clock),
    .rst_core_n(rst_n),
    .rst_stor_n(rst_n),
    .rst_dac_n(rst_n),
    .rst_reg_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ctl_start(ctl_start),
    .ctl_status(ctl_status),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .stor_tvalid(stor_tvalid),
    .stor_tlast(stor_tlast),
    .stor_tdata(stor_tdata),
    .stor_tready(stor_tready),
    .dac_valid(dac_valid),
    .dac_sample0(dac_sample0),
    .dac_sample1(dac_sample1)
  );

  always #(PERIOD / 2) scan_clock = ~scan_clock;

  int lengths [CHAINS];
  bit sent [CHAINS][CAPACITY];
  int longest;
  int length;
  int pattern_bits;
  int stream_bits;
  int errors;
  int unknowns;
  int checked;
  logic [31:0] lfsr [CHAINS];

  // Step a Galois LFSR of 32 bits
  function automatic logic [31:0] step(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length) || length < 1) begin
        $display("scan_shift_tb: no length for chain %0d", i);
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      lengths[i] = length;
      if (length > longest) longest = length;
    end

    // Make each chain's stream
    // A random pattern longer than every chain, then all ones and all
    // zeros, each long enough to fill the longest chain.
    pattern_bits = longest + 64;
    stream_bits = pattern_bits + 2 * longest;
    if (stream_bits + longest > CAPACITY) begin
      $display("scan_shift_tb: %0d bits exceed the bench's capacity of %0d", stream_bits + longest, CAPACITY);
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 32'h1234_5678 + 32'h0101_0101 * i;
      for (int s = 0; s < stream_bits; s++) begin
        lfsr[i] = step(lfsr[i]);
        if (s < pattern_bits) sent[i][s] = lfsr[i][0];
        else sent[i][s] = s < pattern_bits + longest;
      end
    end
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan_shift_tb: chain %0d, %0d flops", i, lengths[i]);
    end
    $display("scan_shift_tb: %0d pattern bits, then %0d ones and %0d zeros", pattern_bits, longest, longest);

    // Shift
    // scan_in changes and scan_out is read on the falling edge, half a
    // period from the rising edge that shifts.
    errors = 0;
    unknowns = 0;
    checked = 0;
    for (int n = 0; n < stream_bits + longest; n++) begin
      @(negedge scan_clock);
      for (int i = 0; i < CHAINS; i++) begin
        if (n >= lengths[i] && n - lengths[i] < stream_bits) begin
          checked++;
          if (scan_out[i] !== sent[i][n - lengths[i]]) begin
            if (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1) unknowns++;
            if (errors < 20) begin
              $display("scan_shift_tb: chain %0d cycle %0d bit %0d: scan_out %b, expected %b",
                       i, n, n - lengths[i], scan_out[i], sent[i][n - lengths[i]]);
            end
            errors++;
          end
        end
        scan_in[i] = n < stream_bits ? sent[i][n] : 1'b0;
      end
      if (n % 500 == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d, %0d bits checked, %0d wrong", n, stream_bits + longest, checked, errors);
        $fflush;
      end
    end

    // Verdict
    $display("scan_shift_tb: %0d bits checked, %0d wrong, %0d unknown", checked, errors, unknowns);
    if (errors == 0 && checked == CHAINS * stream_bits) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL");
    $fatal(1);
  end

endmodule
