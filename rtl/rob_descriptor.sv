// Descriptor store

module rob_descriptor (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         admit,
  input  logic         admit_good,
  input  logic [5:0]   admit_slot,
  input  logic [31:0]  admit_seq,
  input  logic [47:0]  admit_ts,
  input  logic         missing,
  input  logic [5:0]   missing_slot,
  input  logic         update,
  input  logic [5:0]   update_slot,
  input  logic [1:0]   update_code,
  output logic         busy,

  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic [31:0]  read_data
);

  // Word offsets within a slot
  localparam logic [1:0] WORD_SEQ = 2'd0;
  localparam logic [1:0] WORD_TS_LOW = 2'd1;
  localparam logic [1:0] WORD_TS_HIGH = 2'd2;
  localparam logic [1:0] WORD_STATUS = 2'd3;

  logic        admitting;
  logic [1:0]  admit_word;
  logic [5:0]  admit_slot_held;
  logic [1:0]  admit_code;
  logic [7:0]  queue [4];
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [2:0]  queue_base;
  logic [2:0]  queue_next;
  logic        write_now;
  logic [7:0]  write_address;
  logic [31:0] write_word;

  logic        write_select_n;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        read_select_n;
  logic [7:0]  read_address_q;
  logic        read_pending;
  logic [31:0] macro_data;

  // Sequence the four words of an admission.
  // The window keeps the header loaded until busy falls, so admit_seq and
  // admit_ts stay valid through the sequence.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admitting <= 1'b0;
      admit_word <= WORD_SEQ;
    end else if (admit) begin
      admitting <= 1'b1;
      admit_word <= WORD_SEQ;
    end else if (admitting) begin
      admitting <= admit_word != WORD_STATUS;
      admit_word <= admit_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      admit_slot_held <= admit_slot;
      admit_code <= admit_good ? 2'd1 : 2'd0;
    end
  end

  // Queue status writes, up to two a cycle
  assign queue_pop = !admitting && queue_count != 3'd0;
  assign queue_base = queue_count - {2'b00, queue_pop};
  assign queue_next = queue_base + {2'b00, missing} + {2'b00, update};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (missing && queue_base == 3'(i)) begin
        queue[i] <= {missing_slot, 2'd3};
      end else if (update && queue_base + {2'b00, missing} == 3'(i)) begin
        queue[i] <= {update_slot, update_code};
      end else if (queue_pop) begin
        queue[i] <= queue[(i + 1) % 4];
      end
    end
  end

  // Busy covers a request that arrives in this cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= admit || (admitting && admit_word != WORD_STATUS) || queue_next != 3'd0;
    end
  end

  // Choose the word for port 0
  always_comb begin
    write_now = admitting || queue_count != 3'd0;
    write_address = {queue[0][7:2], WORD_STATUS};
    write_word = {30'd0, queue[0][1:0]};
    if (admitting) begin
      write_address = {admit_slot_held, admit_word};
      case (admit_word)
        WORD_SEQ: write_word = admit_seq;
        WORD_TS_LOW: write_word = admit_ts[31:0];
        WORD_TS_HIGH: write_word = {16'd0, admit_ts[47:32]};
        default: write_word = {30'd0, admit_code};
      endcase
    end
  end

  // Drive port 0 from registers beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_n <= 1'b1;
    end else begin
      write_select_n <= !write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      write_address_q <= write_address;
      write_data_q <= write_word;
    end
  end

  // Read for the register port: address, macro read, capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_n <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      read_select_n <= !read_request;
      read_pending <= !read_select_n;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_address_q <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

  rob_sram_256x32 macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address_q),
    .din0   (write_data_q),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address_q),
    .dout1  (macro_data)
  );

endmodule
