// =============================================================================
// cqc_regs.sv
// Configuration registers, commands and counters
// =============================================================================

module cqc_regs
  import cqc_pkg::*;
#(
  parameter int SLOTS = 32
) (
  input  logic        clk,
  input  logic        clk_gated,
  input  logic        reset,
  output logic        active,
  input  logic        core_ready,

  // Access from the bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // Settings
  output logic        enable,
  output logic [15:0] tick_interval,
  output logic [1:0]  age_limit,

  // Commands
  output logic        command_req_valid,
  output logic        command_req_inval,
  output logic [15:0] command_req_cqn,
  input  logic        command_grant,
  input  logic        command_done,
  input  logic        command_retry,

  // Status
  input  logic        back_idle,
  input  logic        store_idle,
  input  logic [6:0]  free_slots,
  input  logic [5:0]  outstanding,

  // Counted events
  input  logic [1:0]  completion_count,
  input  logic        event_pulse,
  input  logic        overflow_pulse,
  input  logic        miss_pulse,
  input  logic        werr_pulse
);

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic        mapped;
  logic        read_only;
  logic        command_busy;
  logic        write_strobe;
  logic [1:0]  age;
  logic [31:0] count_completions;
  logic [31:0] count_events;
  logic [31:0] count_overflows;
  logic [31:0] count_misses;
  logic [31:0] count_write_errors;
  logic [31:0] read_value;

  always_comb begin
    mapped     = 1'b1;
    read_only  = 1'b0;
    read_value = '0;
    case (access_address)
      REG_CTRL:     read_value = {31'b0, enable};
      REG_TICK:     read_value = {16'b0, tick_interval};
      REG_AGE:      read_value = {30'b0, age};
      REG_CMD:      read_value = {command_busy, 31'b0};
      REG_STATUS: begin
        read_only  = 1'b1;
        read_value = {10'b0, outstanding, 2'b0, free_slots[5:0], 5'b0, back_idle & store_idle, command_busy, core_ready};
      end
      REG_PARAMS: begin
        read_only  = 1'b1;
        read_value = {8'b0, 8'd32, 8'd48, 8'(SLOTS)};
      end
      REG_CNT_CPL: begin
        read_only  = 1'b1;
        read_value = count_completions;
      end
      REG_CNT_EV: begin
        read_only  = 1'b1;
        read_value = count_events;
      end
      REG_CNT_OVF: begin
        read_only  = 1'b1;
        read_value = count_overflows;
      end
      REG_CNT_MISS: begin
        read_only  = 1'b1;
        read_value = count_misses;
      end
      REG_CNT_WERR: begin
        read_only  = 1'b1;
        read_value = count_write_errors;
      end
      default:      mapped = 1'b0;
    endcase
  end

  always_comb begin
    access_error = ~core_ready | ~mapped;
    if (access_write && read_only) begin
      access_error = 1'b1;
    end
    if (access_write && access_address == REG_CMD && command_busy) begin
      access_error = 1'b1;
    end
  end

  assign access_rdata = access_error ? 32'b0 : read_value;
  assign write_strobe = access_valid & access_write & ~access_error;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      enable        <= 1'b1;
      tick_interval <= 16'd1000;
      age           <= 2'd2;
    end else if (write_strobe) begin
      case (access_address)
        REG_CTRL: enable        <= access_wdata[0];
        REG_TICK: tick_interval <= access_wdata[15:0];
        REG_AGE:  age           <= access_wdata[1:0];
        default:  ;
      endcase
    end
  end

  assign age_limit = (age == 2'd0) ? 2'd1 : age;

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  logic command_start;

  assign command_start = write_strobe & (access_address == REG_CMD)
                       & (access_wdata[31:30] == 2'd1 || access_wdata[31:30] == 2'd2);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      command_busy      <= 1'b0;
      command_req_valid <= 1'b0;
    end else begin
      if (command_start) begin
        command_busy      <= 1'b1;
        command_req_valid <= 1'b1;
      end else begin
        if (command_grant) begin
          command_req_valid <= 1'b0;
        end
        if (command_retry) begin
          command_req_valid <= 1'b1;
        end
        if (command_done) begin
          command_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (command_start) begin
      command_req_inval <= access_wdata[31];
      command_req_cqn   <= access_wdata[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // The pulses are registered on the free-running clock first. Port
  // handshakes then reach neither the adders nor the clock gate of this unit.
  logic [1:0] completions_seen;
  logic       event_seen;
  logic       overflow_seen;
  logic       miss_seen;
  logic       werr_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      completions_seen <= '0;
      event_seen       <= 1'b0;
      overflow_seen    <= 1'b0;
      miss_seen        <= 1'b0;
      werr_seen        <= 1'b0;
    end else begin
      completions_seen <= completion_count;
      event_seen       <= event_pulse;
      overflow_seen    <= overflow_pulse;
      miss_seen        <= miss_pulse;
      werr_seen        <= werr_pulse;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      count_completions  <= '0;
      count_events       <= '0;
      count_overflows    <= '0;
      count_misses       <= '0;
      count_write_errors <= '0;
    end else begin
      count_completions  <= count_completions + 32'(completions_seen);
      count_events       <= count_events + 32'(event_seen);
      count_overflows    <= count_overflows + 32'(overflow_seen);
      count_misses       <= count_misses + 32'(miss_seen);
      count_write_errors <= count_write_errors + 32'(werr_seen);
    end
  end

  assign active = reset | access_valid | command_busy
                | (|completions_seen) | event_seen | overflow_seen | miss_seen | werr_seen;

endmodule
