// Storage stream ingress

module rob_ingress (
  input  logic         clk_stor,
  input  logic         rst_stor_n,
  input  logic         rst_stor_sync_n,
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [63:0]  stor_tdata,
  input  logic         stor_tvalid,
  input  logic         stor_tlast,
  output logic         stor_tready,

  input  logic         prime,
  input  logic         priming,
  input  logic         playing,

  output logic         header_valid,
  output logic [31:0]  header_seq,
  output logic [47:0]  header_ts,
  output logic         header_last,
  output logic         header_parity,
  input  logic         header_ready,

  input  logic         block_valid,
  input  logic         block_parity,
  input  logic         block_write,
  input  logic         block_admitted,
  input  logic [5:0]   block_slot,

  output logic         write_valid,
  output logic [5:0]   write_slot,
  output logic [4:0]   write_pair,
  output logic [63:0]  write_data,

  output logic         finish_valid,
  output logic         finish_good,
  output logic [5:0]   finish_slot,
  output logic         ingress_flush,
  output logic         stor_hold,
  output logic         malformed_event
);

  localparam int ENTRY_BITS = 130;
  localparam int LAST_BIT = 129;
  localparam int SINGLE_BIT = 128;

  // Storage side
  logic                  beat_valid;
  logic [63:0]           beat_data;
  logic                  beat_last;
  logic                  mid_block;
  logic                  discarding;
  logic                  half_valid;
  logic [63:0]           half_data;
  logic                  keep;
  logic                  entry_write;
  logic [ENTRY_BITS-1:0] entry;
  logic [3:0]            write_fill;
  logic                  write_run;
  logic                  write_open;
  logic [3:0]            committed;

  // Core side
  logic                  read_pop;
  logic [ENTRY_BITS-1:0] read_data;
  logic                  read_empty;
  logic                  read_run;
  logic                  read_release;
  logic                  read_run_delayed;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_data;
  logic                  head_last;
  logic                  head_single;
  logic                  head_take;
  logic                  active;
  logic [4:0]            count;
  logic                  dropping;
  logic                  parity;
  logic                  at_header;
  logic                  at_data;
  logic                  header_go;
  logic                  single_go;
  logic                  data_go;
  logic                  drop_go;
  logic                  entry_end;
  logic                  entry_bad;
  logic                  stage_valid;
  logic [127:0]          stage_data;
  logic [3:0]            stage_index;
  logic                  stage_end;
  logic                  stage_bad;
  logic                  stage_parity;
  logic                  stage_half;
  logic                  stage_run;
  logic                  stage_done;
  logic                  stage_ready;

  // Register the stream
  // The storage side's logic up to the FIFO takes the storage reset at
  // clk_stor edges (rst_stor_sync_n), as the FIFO's write side does, so the
  // entries that it writes change only at edges.
  always_ff @(posedge clk_stor or negedge rst_stor_sync_n) begin
    if (!rst_stor_sync_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= stor_tvalid && stor_tready;
    end
  end

  always_ff @(posedge clk_stor) begin
    beat_data <= stor_tdata;
    beat_last <= stor_tlast;
  end

  // Track block boundaries across a core reset.
  // A core reset does not clear this flag, so after the flush the storage
  // side drops exactly the rest of the block that the reset cut.
  always_ff @(posedge clk_stor or negedge rst_stor_sync_n) begin
    if (!rst_stor_sync_n) begin
      mid_block <= 1'b0;
    end else if (beat_valid) begin
      mid_block <= !beat_last;
    end
  end

  always_ff @(posedge clk_stor or negedge rst_stor_sync_n) begin
    if (!rst_stor_sync_n) begin
      discarding <= 1'b0;
    end else if (!write_run) begin
      discarding <= mid_block;
    end else if (beat_valid && beat_last) begin
      discarding <= 1'b0;
    end
  end

  // Pair beats into entries, closing one at every TLAST
  assign keep = beat_valid && write_run && !discarding;
  assign entry_write = keep && (half_valid || beat_last);
  assign entry = {beat_last, !half_valid, beat_data, half_data};

  always_ff @(posedge clk_stor or negedge rst_stor_sync_n) begin
    if (!rst_stor_sync_n) begin
      half_valid <= 1'b0;
    end else if (!write_run) begin
      half_valid <= 1'b0;
    end else if (keep) begin
      half_valid <= !half_valid && !beat_last;
    end
  end

  always_ff @(posedge clk_stor) begin
    if (keep && !half_valid) begin
      half_data <= beat_data;
    end
  end

  // Accept a beat only if every beat already accepted still fits
  assign committed = write_fill + {3'b000, beat_valid} + {3'b000, stor_tready};

  // Drop the ready flag at once with the storage reset.
  // A core reset reaches the flag only through the FIFO: the write side sees
  // the core side's flush request through its synchronizer, write_open
  // falls, and the flag falls at the next clk_stor edge. The flag thus
  // changes only at clk_stor edges while the storage side runs, and the
  // source and beat_valid agree on every beat, so mid_block stays true to
  // the stream. Beats taken after the core reset fell are flushed or
  // dropped, and the rest of their block is discarded after the flush.
  always_ff @(posedge clk_stor or negedge rst_stor_n) begin
    if (!rst_stor_n) begin
      stor_tready <= 1'b0;
    end else begin
      stor_tready <= write_open && committed < 4'd8;
    end
  end

  rob_fifo_flush #(.WIDTH(ENTRY_BITS), .ADDR_BITS(3)) fifo (
    .write_clk    (clk_stor),
    .write_rst_n  (rst_stor_n),
    .write_sync_rst_n (rst_stor_sync_n),
    .write_enable (entry_write),
    .write_data   (entry),
    .write_fill   (write_fill),
    .write_run    (write_run),
    .write_open   (write_open),
    .read_clk     (clk_core),
    .read_rst_n   (rst_core_n),
    .read_pop     (read_pop),
    .read_data    (read_data),
    .read_empty   (read_empty),
    .read_run     (read_run),
    .read_release (read_release),
    .read_fill    ()
  );

  // Load the head entry
  assign read_pop = !head_valid || head_take;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head_valid <= 1'b0;
    end else if (!read_run) begin
      head_valid <= 1'b0;
    end else if (read_pop) begin
      head_valid <= !read_empty;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_pop && !read_empty) begin
      head_data <= read_data;
    end
  end

  assign head_last = head_data[LAST_BIT];
  assign head_single = head_data[SINGLE_BIT];

  // Classify the head entry
  assign active = (priming || playing) && !prime;
  assign at_header = head_valid && !dropping && count == 5'd0;
  assign at_data = head_valid && !dropping && count != 5'd0;
  assign header_valid = active && at_header && !head_single;
  assign header_seq = head_data[31:0];
  assign header_ts = {head_data[79:64], head_data[63:32]};
  assign header_last = head_last;
  assign header_parity = !parity;
  assign header_go = header_valid && header_ready;
  assign single_go = active && at_header && head_single;
  assign data_go = active && at_data && stage_ready;
  assign drop_go = active && head_valid && dropping;
  assign head_take = header_go || single_go || data_go || drop_go;
  assign entry_end = count == 5'd16 && head_last && !head_single;
  assign entry_bad = head_last ? (count != 5'd16 || head_single) : count == 5'd16;

  // Count entries within the packet
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count <= 5'd0;
      dropping <= 1'b0;
      parity <= 1'b0;
    end else if (!read_run) begin
      count <= 5'd0;
      dropping <= 1'b0;
      parity <= 1'b0;
    end else if (prime) begin
      count <= 5'd0;
      dropping <= dropping || count != 5'd0;
    end else if (drop_go) begin
      dropping <= !head_last;
    end else if (header_go) begin
      count <= head_last ? 5'd0 : 5'd1;
      parity <= !parity;
    end else if (data_go) begin
      if (head_last) begin
        count <= 5'd0;
      end else if (count == 5'd16) begin
        count <= 5'd0;
        dropping <= 1'b1;
      end else begin
        count <= count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      malformed_event <= 1'b0;
    end else begin
      malformed_event <= single_go || (header_go && head_last) || (data_go && entry_bad);
    end
  end

  // Hold one data entry for the write stage.
  // The stage runs an entry only when the window has decided the block with
  // the same parity, so data of a held block waits here and the header of
  // the next block can be decided while this block finishes.
  assign stage_run = stage_valid && block_valid && block_parity == stage_parity;
  assign stage_done = stage_run && (stage_bad || stage_half);
  assign stage_ready = !stage_valid || stage_done;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_valid <= 1'b0;
      stage_half <= 1'b0;
    end else if (!read_run || prime) begin
      stage_valid <= 1'b0;
      stage_half <= 1'b0;
    end else if (data_go) begin
      stage_valid <= 1'b1;
      stage_half <= 1'b0;
    end else if (stage_done) begin
      stage_valid <= 1'b0;
      stage_half <= 1'b0;
    end else if (stage_run) begin
      stage_half <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (data_go) begin
      stage_data <= head_data[127:0];
      stage_index <= 4'(count - 5'd1);
      stage_end <= entry_end;
      stage_bad <= entry_bad;
      stage_parity <= parity;
    end
  end

  // Issue two samples a cycle to the banks
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_valid <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      write_valid <= stage_run && !stage_bad && block_write;
      finish_valid <= stage_done && block_admitted && (stage_bad || stage_end);
    end
  end

  always_ff @(posedge clk_core) begin
    write_slot <= block_slot;
    write_pair <= {stage_index, stage_half};
    write_data <= stage_half ? stage_data[127:64] : stage_data[63:0];
    finish_good <= !stage_bad;
    finish_slot <= block_slot;
  end

  // Report a flush of the ingress FIFO
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_run_delayed <= 1'b0;
      ingress_flush <= 1'b0;
    end else begin
      read_run_delayed <= read_run;
      ingress_flush <= read_run_delayed && !read_run;
    end
  end

  assign stor_hold = !read_run;

endmodule
