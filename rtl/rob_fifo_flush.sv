// Asynchronous FIFO with flush handshake

module rob_fifo_flush #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 3
) (
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_sync_rst_n,
  input  logic                 write_enable,
  input  logic [WIDTH-1:0]     write_data,
  output logic [ADDR_BITS:0]   write_fill,
  output logic                 write_run,
  output logic                 write_open,

  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_pop,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_empty,
  output logic [ADDR_BITS:0]   read_fill,
  output logic                 read_run,
  output logic                 read_release
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int POINTER_BITS = ADDR_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic                    write_need;
  logic                    write_flush;
  logic                    write_flush_next;
  logic                    write_ack;
  logic                    write_ack_next;
  logic                    write_run_next;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic                    read_request_sync;
  logic                    read_run_sync;
  logic                    write_clear;
  logic                    write_accept;
  logic [POINTER_BITS-1:0] write_next;

  logic                    read_request;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic                    write_ack_sync;
  logic                    write_need_sync;
  logic                    read_clear;
  logic                    read_accept;
  logic [POINTER_BITS-1:0] read_next;

  logic [WIDTH-1:0]        storage [DEPTH];

  // Bring the read side state to the write clock
  // Every write side flop but the flush request takes the write reset at
  // write_clk edges (write_sync_rst_n). The read side keeps running through
  // a write reset, and the pointer, the words and the control that moves
  // them then change together, at an edge, so that no pointer advances past
  // a word that was not written whole.
  rob_sync #(.WIDTH(POINTER_BITS)) read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_sync_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  rob_sync #(.WIDTH(2)) read_state_sync (
    .clk   (write_clk),
    .rst_n (write_sync_rst_n),
    .d     ({read_request, read_run}),
    .q     ({read_request_sync, read_run_sync})
  );

  // Write side flush states: flush, ack, wait (no flag) and run.
  // A write reset leaves the pointer as it is and asks the reader for a
  // flush; the pointer is cleared only once the reader has stopped, so the
  // reader never sees it move back.
  always_comb begin
    write_flush_next = write_flush;
    write_ack_next = write_ack;
    write_run_next = write_run;
    if (write_flush) begin
      if (read_request_sync) begin
        write_flush_next = 1'b0;
        write_ack_next = 1'b1;
      end
    end else if (write_ack) begin
      if (!read_request_sync && read_gray_sync == '0) begin
        write_ack_next = 1'b0;
      end
    end else if (write_run) begin
      if (read_request_sync) begin
        write_run_next = 1'b0;
        write_ack_next = 1'b1;
      end
    end else if (read_request_sync) begin
      write_ack_next = 1'b1;
    end else if (read_run_sync) begin
      write_run_next = 1'b1;
    end
  end

  always_ff @(posedge write_clk or negedge write_sync_rst_n) begin
    if (!write_sync_rst_n) begin
      write_flush <= 1'b1;
      write_ack <= 1'b0;
      write_run <= 1'b0;
    end else begin
      write_flush <= write_flush_next;
      write_ack <= write_ack_next;
      write_run <= write_run_next;
    end
  end

  // Ask the reader for a flush as the write reset asserts.
  // The request follows the flush state, and the write reset sets it at
  // once, so the reader stops as early as it would for an asynchronous
  // reset while the write side still runs to the edge that resets it.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_need <= 1'b1;
    end else begin
      write_need <= !write_sync_rst_n || write_flush_next;
    end
  end

  assign write_open = write_run && !read_request_sync;
  assign write_fill = write_binary - gray_to_binary(read_gray_sync);
  assign write_clear = read_request_sync && (write_flush || write_run);
  assign write_accept = write_enable && write_open && write_fill != POINTER_BITS'(DEPTH);
  assign write_next = write_binary + 1'b1;

  // Move the write pointer; it has no reset because the flush clears it
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_next;
      write_gray <= binary_to_gray(write_next);
    end
  end

  // Store entries on the write clock
  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_binary[ADDR_BITS-1:0]] <= write_data;
    end
  end

  // Bring the write side state to the read clock
  rob_sync #(.WIDTH(POINTER_BITS)) write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  rob_sync #(.WIDTH(2)) write_state_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     ({write_ack, write_need}),
    .q     ({write_ack_sync, write_need_sync})
  );

  // Read side flush states: request, release (no flag) and run.
  // The reader leaves the request only when it sees the acknowledge and the
  // cleared write pointer together, and runs only after the acknowledge has
  // fallen again.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_request <= 1'b1;
      read_run <= 1'b0;
    end else if (read_request) begin
      if (write_ack_sync && write_gray_sync == '0) begin
        read_request <= 1'b0;
      end
    end else if (!read_run) begin
      if (!write_ack_sync) begin
        read_run <= 1'b1;
      end
    end else if (write_need_sync) begin
      read_run <= 1'b0;
      read_request <= 1'b1;
    end
  end

  assign read_release = !read_request && !read_run;
  assign read_clear = read_request && write_ack_sync && write_gray_sync == '0;
  assign read_empty = !read_run || read_gray == write_gray_sync;
  assign read_fill = gray_to_binary(write_gray_sync) - read_binary;
  assign read_accept = read_pop && !read_empty;
  assign read_next = read_binary + 1'b1;

  // Move the read pointer; it has no reset because the flush clears it
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_next;
      read_gray <= binary_to_gray(read_next);
    end
  end

  // Select the oldest entry; it was written before its pointer crossed
  assign read_data = storage[read_binary[ADDR_BITS-1:0]];

endmodule
