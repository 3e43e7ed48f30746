// Window manager

module rob_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         prime,
  input  logic         priming,
  input  logic         playing,
  input  logic         dac_hold,
  input  logic [31:0]  start_seq,
  input  logic [47:0]  start_ts,
  input  logic [6:0]   margin,

  input  logic         header_valid,
  input  logic [31:0]  header_seq,
  input  logic [47:0]  header_ts,
  input  logic         header_last,
  input  logic         header_parity,
  output logic         header_ready,

  output logic         block_valid,
  output logic         block_parity,
  output logic         block_write,
  output logic         block_admitted,
  output logic [5:0]   block_slot,

  input  logic         finish_valid,
  input  logic         finish_good,
  input  logic [5:0]   finish_slot,
  input  logic         ingress_flush,

  input  logic [37:0]  read_position,
  input  logic         free_valid,
  input  logic [5:0]   free_slot,
  output logic [63:0]  slot_valid,
  output logic [63:0]  slot_missing,
  output logic [31:0]  head_seq,

  output logic         desc_admit,
  output logic         desc_admit_good,
  output logic [5:0]   desc_admit_slot,
  output logic [31:0]  desc_seq,
  output logic [47:0]  desc_ts,
  output logic         desc_missing,
  output logic [5:0]   desc_missing_slot,
  output logic         desc_update,
  output logic [5:0]   desc_update_slot,
  output logic [1:0]   desc_update_code,
  input  logic         desc_busy,

  output logic         admitted_event,
  output logic         late_event,
  output logic         duplicate_event,
  output logic         ts_error_event,
  output logic         far_event,
  output logic         missing_event,
  output logic         early_held
);

  // Slot states, which are also the descriptor status codes
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] VALID = 2'd2;
  localparam logic [1:0] MISSING = 2'd3;

  // Outcome bits
  localparam int TS_ERROR = 5;
  localparam int LATE = 4;
  localparam int DUPLICATE = 3;
  localparam int ADMIT = 2;
  localparam int HOLD = 1;
  localparam int FAR = 0;

  logic [1:0]  state [64];
  logic [31:0] head;
  logic [37:0] base_low;
  logic [9:0]  base_high;
  logic [31:0] deadline_block;

  logic        pending;
  logic [31:0] pending_seq;
  logic [47:0] pending_ts;
  logic [9:0]  pending_high;
  logic        pending_match;
  logic        pending_last;
  logic        pending_parity;

  logic        abandon_pending;
  logic [5:0]  abandon_slot;

  logic        load;
  logic [47:0] header_base;
  logic [47:0] start_base;
  logic [31:0] deadline_next;
  logic        advance;
  logic [5:0]  head_slot;
  logic [1:0]  head_state;
  logic        deadline_missing;
  logic [5:0]  pending_slot;
  logic [1:0]  pending_state;
  logic        slot_empty;
  logic        match_zero;
  logic        match_plus;
  logic        match_minus;
  logic [32:0] offset_stay;
  logic [32:0] offset_move;
  logic [5:0]  outcome_stay;
  logic [5:0]  outcome_move;
  logic [5:0]  outcome;
  logic        deciding;
  logic        block_open;
  logic        slot_closing;
  logic        decide;
  logic        hold;
  logic        admit;
  logic [1:0]  finish_state;
  logic        finish_apply;
  logic [1:0]  abandon_state;
  logic        abandon_go;
  logic        abandon_missing;

  // Judge one header against one head position.
  // The timestamp check needs no 48-bit arithmetic here. The expected
  // timestamp equals base + 64 * seq + 2^38 * k, where base is head_ts minus
  // 64 * head and k (-1, 0 or 1) follows from the borrow and sign of the
  // offset. The low 38 bits of base never change after priming, so they are
  // compared when the header is loaded; the high 10 bits are compared here
  // against base_high + k.
  function automatic logic [5:0] judge(
    input logic [32:0] offset,
    input logic        low_equal,
    input logic        high_below,
    input logic        high_equal,
    input logic        high_above,
    input logic        empty
  );
    logic wrap_up;
    logic wrap_down;
    logic ts_ok;
    logic negative;
    logic near;
    logic early;
    logic [5:0] result;
    negative = offset[31];
    wrap_up = offset[32] && !negative;
    wrap_down = !offset[32] && negative;
    ts_ok = low_equal && (wrap_up ? high_above : (wrap_down ? high_below : high_equal));
    near = offset[31:6] == 26'd0 && offset[5:0] <= 6'd61;
    early = offset[31:7] == 25'd0 && !near;
    result[TS_ERROR] = !ts_ok;
    result[LATE] = ts_ok && negative;
    result[DUPLICATE] = ts_ok && near && !empty;
    result[ADMIT] = ts_ok && near && empty;
    result[HOLD] = ts_ok && early;
    result[FAR] = ts_ok && !negative && offset[31:7] != 25'd0;
    return result;
  endfunction

  // Accept a header only while the descriptor writer is idle
  assign header_ready = !pending && !desc_busy && !desc_admit;
  assign load = header_valid && header_ready;
  assign header_base = header_ts - {10'd0, header_seq, 6'd0};
  assign start_base = start_ts - {10'd0, start_seq, 6'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (prime || ingress_flush) begin
      pending <= 1'b0;
    end else if (load) begin
      pending <= 1'b1;
    end else if (decide) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pending_seq <= header_seq;
      pending_ts <= header_ts;
      pending_high <= header_base[47:38];
      pending_match <= header_base[37:0] == base_low;
      pending_last <= header_last;
      pending_parity <= header_parity;
    end
  end

  // Find the first block that the reader's position has not yet claimed.
  // The position is taken one cycle late, which keeps the subtraction out of
  // the admission loop; the head then advances when head < deadline_block.
  assign deadline_next = 32'((read_position + {31'd0, margin} + 38'd64) >> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deadline_block <= 32'd0;
    end else begin
      deadline_block <= deadline_next;
    end
  end

  assign advance = playing && !dac_hold && signed'(head - deadline_block) < 0;
  assign head_slot = head[5:0];
  assign head_state = state[head_slot];
  assign deadline_missing = advance && (head_state == EMPTY || head_state == FILLING);

  // Move the head and its timestamp base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 32'd0;
      base_low <= 38'd0;
      base_high <= 10'd0;
    end else if (prime) begin
      head <= start_seq;
      base_low <= start_base[37:0];
      base_high <= start_base[47:38];
    end else if (advance) begin
      head <= head + 32'd1;
      if (head == 32'hffff_ffff) begin
        base_high <= base_high + 10'd1;
      end
    end
  end

  assign head_seq = head;

  // Decide the pending header against the head before and after an advance
  assign pending_slot = pending_seq[5:0];
  assign pending_state = state[pending_slot];
  assign slot_empty = pending_state == EMPTY || (free_valid && free_slot == pending_slot);
  assign match_zero = pending_high == base_high;
  assign match_plus = pending_high == base_high + 10'd1;
  assign match_minus = pending_high == base_high - 10'd1;
  assign offset_stay = {1'b0, pending_seq} - {1'b0, head};
  assign offset_move = {1'b0, pending_seq} + {1'b1, ~head};
  assign outcome_stay = judge(offset_stay, pending_match, match_minus, match_zero, match_plus, slot_empty);
  assign outcome_move = judge(offset_move, pending_match, match_minus, match_zero, match_plus, slot_empty);
  assign outcome = advance ? outcome_move : outcome_stay;
  // Wait while the block being written still owns the pending header's slot.
  // A malformed copy frees its slot only when its last entry leaves the write
  // stage, and a good copy right behind it must see the slot empty.
  assign slot_closing = block_open && pending_slot == block_slot;
  assign deciding = pending && (priming || playing) && !prime && !slot_closing;
  assign decide = deciding && !outcome[HOLD];
  assign hold = deciding && outcome[HOLD];
  assign admit = decide && outcome[ADMIT];

  // Close the block that the ingress finished, unless its deadline came first
  assign finish_state = state[finish_slot];
  assign finish_apply = finish_valid && !prime && finish_state == FILLING
                        && !(advance && head_slot == finish_slot);

  // Abandon the block cut by a storage reset in a cycle free of other updates
  assign abandon_state = state[abandon_slot];
  assign abandon_go = abandon_pending && !prime && !deadline_missing && !finish_valid;
  assign abandon_missing = abandon_go && abandon_state == FILLING;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandon_pending <= 1'b0;
      abandon_slot <= 6'd0;
    end else if (prime) begin
      abandon_pending <= 1'b0;
    end else if (ingress_flush && block_admitted) begin
      abandon_pending <= 1'b1;
      abandon_slot <= block_slot;
    end else if (abandon_go) begin
      abandon_pending <= 1'b0;
    end
  end

  // Update every slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        state[i] <= EMPTY;
      end
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (prime) begin
          state[i] <= EMPTY;
        end else if (admit && pending_slot == 6'(i)) begin
          state[i] <= pending_last ? EMPTY : FILLING;
        end else if (advance && head_slot == 6'(i)) begin
          if (state[i] != VALID) begin
            state[i] <= MISSING;
          end
        end else if (finish_apply && finish_slot == 6'(i)) begin
          state[i] <= finish_good ? VALID : EMPTY;
        end else if (abandon_missing && abandon_slot == 6'(i)) begin
          state[i] <= MISSING;
        end else if (free_valid && free_slot == 6'(i)) begin
          state[i] <= EMPTY;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      slot_valid[i] = state[i] == VALID;
      slot_missing[i] = state[i] == MISSING;
    end
  end

  // Describe the block whose data the ingress writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_parity <= 1'b0;
      block_write <= 1'b0;
      block_admitted <= 1'b0;
      block_slot <= 6'd0;
    end else if (prime || ingress_flush) begin
      block_valid <= 1'b0;
      block_write <= 1'b0;
      block_admitted <= 1'b0;
    end else if (decide) begin
      block_valid <= 1'b1;
      block_parity <= pending_parity;
      block_write <= outcome[ADMIT] && !pending_last;
      block_admitted <= outcome[ADMIT];
      block_slot <= pending_slot;
    end else if (advance && head_slot == block_slot) begin
      block_write <= 1'b0;
    end
  end

  // Track whether the block being written still owns its slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open <= 1'b0;
    end else if (prime || ingress_flush) begin
      block_open <= 1'b0;
    end else if (decide) begin
      block_open <= outcome[ADMIT] && !pending_last;
    end else if (finish_valid && finish_slot == block_slot) begin
      block_open <= 1'b0;
    end else if (advance && head_slot == block_slot) begin
      block_open <= 1'b0;
    end
  end

  // Report events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admitted_event <= 1'b0;
      late_event <= 1'b0;
      duplicate_event <= 1'b0;
      ts_error_event <= 1'b0;
      far_event <= 1'b0;
      missing_event <= 1'b0;
      early_held <= 1'b0;
    end else begin
      admitted_event <= admit;
      late_event <= decide && outcome[LATE];
      duplicate_event <= decide && outcome[DUPLICATE];
      ts_error_event <= decide && outcome[TS_ERROR];
      far_event <= decide && outcome[FAR];
      missing_event <= deadline_missing || abandon_missing;
      early_held <= hold;
    end
  end

  // Request descriptor writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_admit <= 1'b0;
      desc_missing <= 1'b0;
      desc_update <= 1'b0;
    end else begin
      desc_admit <= admit;
      desc_missing <= deadline_missing;
      desc_update <= finish_apply || abandon_missing;
    end
  end

  always_ff @(posedge clk) begin
    desc_admit_good <= !pending_last;
    desc_admit_slot <= pending_slot;
    desc_missing_slot <= head_slot;
    desc_update_slot <= finish_apply ? finish_slot : abandon_slot;
    desc_update_code <= finish_apply ? (finish_good ? VALID : EMPTY) : MISSING;
  end

  // The pending header stays loaded while the descriptor writer is busy
  assign desc_seq = pending_seq;
  assign desc_ts = pending_ts;

endmodule
