// Register port

module rob_regs #(
  parameter int LANES = 1
) (
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  input  logic [7:0]   ctl_status,
  input  logic [24:0]  inc,
  input  logic [31:0]  head_seq,
  input  logic [4:0]   fifo_fill,

  input  logic         admitted_event,
  input  logic         late_event,
  input  logic         duplicate_event,
  input  logic         ts_error_event,
  input  logic         far_event,
  input  logic         malformed_event,
  input  logic         missing_event,
  input  logic         underflow_event,
  input  logic         overflow_event,

  output logic         desc_read,
  output logic [7:0]   desc_address,
  input  logic [31:0]  desc_data,

  output logic [24:0]  ratio,
  output logic [25:0]  rate,
  output logic [15:0]  kp,
  output logic [15:0]  ki,
  output logic [4:0]   setpoint,
  output logic [6:0]   margin,
  output logic [15:0]  prime_cycles,
  output logic [31:0]  start_seq,
  output logic [47:0]  start_ts
);

  // Register addresses
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] RATIO = 8'h02;
  localparam logic [7:0] RATE = 8'h03;
  localparam logic [7:0] KP = 8'h04;
  localparam logic [7:0] KI = 8'h05;
  localparam logic [7:0] SETPOINT = 8'h06;
  localparam logic [7:0] DEADLINE_MARGIN = 8'h07;
  localparam logic [7:0] PRIME_CYCLES = 8'h08;
  localparam logic [7:0] START_SEQ = 8'h09;
  localparam logic [7:0] START_TS_LO = 8'h0a;
  localparam logic [7:0] START_TS_HI = 8'h0b;
  localparam logic [7:0] INC = 8'h0c;
  localparam logic [7:0] HEAD_SEQ = 8'h0d;
  localparam logic [7:0] DESC_SELECT = 8'h0e;
  localparam logic [7:0] FIFO_FILL = 8'h0f;
  localparam logic [7:0] DESC_TS_HI = 8'h1e;
  localparam logic [7:0] DESC_STATUS = 8'h1f;

  localparam int COUNTERS = 9;

  // Reset values of the grade
  // RATE is LANES x 61.44 / 78.75 in Q2.24. The rate loop's gain counted in
  // FIFO entries is the same at both grades, so KP and KI do not change.
  localparam logic [25:0] RATE_RESET = LANES == 2 ? 26'h18f7520 : 26'h0c7ba90;
  localparam logic [15:0] KP_RESET = 16'h6000;
  localparam logic [15:0] KI_RESET = 16'h0400;

  // Stored range of SETPOINT, in entries of the write side's count
  localparam logic [4:0] SETPOINT_LOW = 5'd8;
  localparam logic [4:0] SETPOINT_HIGH = 5'd12;

  // Register clock side
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] wdata_q;
  logic        cross_request;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_wdata;
  logic        cross_ack_sync;
  logic        core_running;
  logic        waiting;

  // Core clock side
  logic        cross_request_sync;
  logic        cross_ack;
  logic [31:0] core_rdata;
  logic        access;
  logic        descriptor_access;
  logic [1:0]  descriptor_wait;
  logic        descriptor_busy;
  logic        write_strobe;
  logic [31:0] read_value;
  logic [5:0]  desc_select;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic        counter_clear;
  logic [31:0] descriptor_value;

  // Register the port
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    write_q <= reg_we;
    address_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // Run the handshake toward the core.
  // The acknowledge synchronizer resets to busy, so after a register reset
  // a new request waits until the core has dropped any old acknowledge.
  rob_sync #(.RESET_VALUE(1'b1)) ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (cross_ack),
    .q     (cross_ack_sync)
  );

  // See the core reset on the register clock.
  // The flag falls as the core reset asserts and rises two clk_reg edges
  // after the core has left reset. An acknowledge is taken only while it is
  // high, so an acknowledge that the reset cut off, still held in the
  // synchronizer, is never taken, and the request is carried out again
  // after the reset.
  rob_reset_sync core_running_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_running)
  );

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      cross_request <= 1'b0;
      waiting <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (reg_ack) begin
      if (!request_q) begin
        reg_ack <= 1'b0;
      end
    end else if (waiting) begin
      if (cross_ack_sync && core_running) begin
        cross_request <= 1'b0;
        waiting <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= core_rdata;
      end
    end else if (request_q && !cross_ack_sync) begin
      cross_request <= 1'b1;
      waiting <= 1'b1;
    end
  end

  // Hold the command for the core.
  // These registers have no reset, so a register reset never changes a
  // command that the core may be reading.
  always_ff @(posedge clk_reg) begin
    if (!reg_ack && !waiting && request_q && !cross_ack_sync) begin
      command_write <= write_q;
      command_address <= address_q;
      command_wdata <= wdata_q;
    end
  end

  // Carry out the access on the core clock
  rob_sync request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (cross_request),
    .q     (cross_request_sync)
  );

  assign access = cross_request_sync && !cross_ack && !descriptor_busy;
  assign descriptor_access = !command_write && command_address[7:2] == 6'b000111;
  assign write_strobe = access && command_write;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cross_ack <= 1'b0;
      descriptor_busy <= 1'b0;
      descriptor_wait <= 2'd0;
      desc_read <= 1'b0;
    end else begin
      desc_read <= access && descriptor_access;
      if (access && descriptor_access) begin
        descriptor_busy <= 1'b1;
        descriptor_wait <= 2'd0;
      end else if (descriptor_busy) begin
        descriptor_wait <= descriptor_wait + 2'd1;
        if (descriptor_wait == 2'd3) begin
          descriptor_busy <= 1'b0;
          cross_ack <= 1'b1;
        end
      end else if (access) begin
        cross_ack <= 1'b1;
      end else if (cross_ack && !cross_request_sync) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // Latch read data; no reset, so a core reset cannot disturb a capture
  always_ff @(posedge clk_core) begin
    if (access && !descriptor_access) begin
      core_rdata <= read_value;
    end else if (descriptor_busy && descriptor_wait == 2'd3) begin
      core_rdata <= descriptor_value;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access && descriptor_access) begin
      desc_address <= {desc_select, command_address[1:0]};
    end
  end

  // Mask descriptor words to their register widths
  always_comb begin
    descriptor_value = desc_data;
    if (command_address == DESC_TS_HI) begin
      descriptor_value = {16'd0, desc_data[15:0]};
    end else if (command_address == DESC_STATUS) begin
      descriptor_value = {30'd0, desc_data[1:0]};
    end
  end

  // Write the register file, clamping where the register defines it
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ratio <= 25'h1000000;
      rate <= RATE_RESET;
      kp <= KP_RESET;
      ki <= KI_RESET;
      setpoint <= 5'd8;
      margin <= 7'd32;
      prime_cycles <= 16'd4096;
      start_seq <= 32'd0;
      start_ts <= 48'd0;
      desc_select <= 6'd0;
    end else if (write_strobe) begin
      case (command_address)
        RATIO: ratio <= command_wdata[24:0] > 25'h1010000 ? 25'h1010000 : command_wdata[24:0];
        RATE: rate <= command_wdata[25:0] > 26'h2000000 ? 26'h2000000 : command_wdata[25:0];
        KP: kp <= command_wdata[15:0];
        KI: ki <= command_wdata[15:0];
        SETPOINT: begin
          if (command_wdata[4:0] < SETPOINT_LOW) begin
            setpoint <= SETPOINT_LOW;
          end else if (command_wdata[4:0] > SETPOINT_HIGH) begin
            setpoint <= SETPOINT_HIGH;
          end else begin
            setpoint <= command_wdata[4:0];
          end
        end
        DEADLINE_MARGIN: begin
          if (command_wdata[6:0] < 7'd18) begin
            margin <= 7'd18;
          end else if (command_wdata[6:0] > 7'd64) begin
            margin <= 7'd64;
          end else begin
            margin <= command_wdata[6:0];
          end
        end
        PRIME_CYCLES: prime_cycles <= command_wdata[15:0];
        START_SEQ: start_seq <= command_wdata;
        START_TS_LO: start_ts[31:0] <= command_wdata;
        START_TS_HI: start_ts[47:32] <= command_wdata[15:0];
        DESC_SELECT: desc_select <= command_wdata[5:0];
        default: ;
      endcase
    end
  end

  // Count events; a clear wins over an event in the same cycle
  assign counter_clear = write_strobe && command_address == CONTROL && command_wdata[0];
  assign counter_event = {overflow_event, underflow_event, missing_event, malformed_event,
                          far_event, ts_error_event, duplicate_event, late_event, admitted_event};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= 32'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_clear) begin
          counter[i] <= 32'd0;
        end else if (counter_event[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    case (command_address)
      STATUS: read_value = {24'd0, ctl_status};
      RATIO: read_value = {7'd0, ratio};
      RATE: read_value = {6'd0, rate};
      KP: read_value = {16'd0, kp};
      KI: read_value = {16'd0, ki};
      SETPOINT: read_value = {27'd0, setpoint};
      DEADLINE_MARGIN: read_value = {25'd0, margin};
      PRIME_CYCLES: read_value = {16'd0, prime_cycles};
      START_SEQ: read_value = start_seq;
      START_TS_LO: read_value = start_ts[31:0];
      START_TS_HI: read_value = {16'd0, start_ts[47:32]};
      INC: read_value = {7'd0, inc};
      HEAD_SEQ: read_value = head_seq;
      DESC_SELECT: read_value = {26'd0, desc_select};
      FIFO_FILL: read_value = {27'd0, fifo_fill};
      default: begin
        if (command_address >= 8'h10 && command_address <= 8'h18) begin
          read_value = counter[command_address[3:0]];
        end
      end
    endcase
  end

endmodule
