// Sample banks

module rob_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [5:0]   write_slot,
  input  logic [4:0]   write_pair,
  input  logic [63:0]  write_data,

  input  logic [1:0]   read_enable,
  input  logic [11:0]  read_index,
  output logic [255:0] bank_data
);

  logic [11:0] next_index;

  assign next_index = read_index + 12'd1;

  for (genvar b = 0; b < 8; b++) begin : bank

    logic        write_select;
    logic        write_clk;
    logic        write_select_n;
    logic [8:0]  write_address;
    logic [31:0] write_word;
    logic        first_select;
    logic        second_select;
    logic        read_select_n;
    logic [8:0]  read_address;
    logic        read_pending;
    logic        capture_clk;
    logic [31:0] macro_data;
    logic [31:0] capture;

    // Write two neighbouring banks from one beat
    assign write_select = write_valid && write_pair[1:0] == 2'(b >> 1);

    rob_clock_gate write_gate (
      .clk         (clk),
      .enable      (write_select),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_select_n <= 1'b1;
      end else begin
        write_select_n <= !write_select;
      end
    end

    always_ff @(posedge write_clk) begin
      write_address <= {write_slot, write_pair[4:2]};
      write_word <= write_data[32 * (b % 2) +: 32];
    end

    // Address the read port from registers beside the macro
    assign first_select = read_enable[0] && read_index[2:0] == 3'(b);
    assign second_select = read_enable[1] && next_index[2:0] == 3'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_select_n <= 1'b1;
        read_pending <= 1'b0;
      end else begin
        read_select_n <= !(first_select || second_select);
        read_pending <= !read_select_n;
      end
    end

    always_ff @(posedge clk) begin
      read_address <= first_select ? read_index[11:3] : next_index[11:3];
    end

    rob_sram_512x32 macro (
      .clk0   (clk),
      .csb0   (write_select_n),
      .web0   (1'b0),
      .wmask0 (4'hf),
      .addr0  (write_address),
      .din0   (write_word),
      .clk1   (clk),
      .csb1   (read_select_n),
      .addr1  (read_address),
      .dout1  (macro_data)
    );

    // Capture read data at the rising edge after the macro's falling-edge
    // read, before the macro drives its output unknown again
    rob_clock_gate capture_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= macro_data;
    end

    assign bank_data[32 * b +: 32] = capture;

  end

endmodule
