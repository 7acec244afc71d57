// =============================================================================
// assumptions_back.sv
// Input assumptions of the back unit-gate proofs
// =============================================================================

// Every checker is off in test mode, since the proofs hold test_mode at 0 and
// a scan shift fills the flops with shifted data.

// -----------------------------------------------------------------------------
// Command done or retry after its grant
// -----------------------------------------------------------------------------

// The register case passes a done or a retry only while a granted command is
// owed one, and never both in one cycle
module regs_command_assumption (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic command_req_valid,
  input  logic command_grant,
  input  logic command_done,
  input  logic command_retry
);

  logic command_owed;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_owed <= 1'b0;
    end else if (command_grant & command_req_valid) begin
      command_owed <= 1'b1;
    end else if (command_done | command_retry) begin
      command_owed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && !test_mode) begin
      assert (!command_done || command_owed)
        else $error("command done with no granted command waiting for it");
      assert (!command_retry || (command_owed && !command_done))
        else $error("command retry with no granted command waiting for it, or with a done");
    end
  end

endmodule

// cqc_regs has no test_mode port, so the checker takes the top's
bind cqc_regs regs_command_assumption u_command_assumption (.test_mode (aswan_cqc.test_mode), .*);

// -----------------------------------------------------------------------------
// Slot count seen by the tracker
// -----------------------------------------------------------------------------

// The tracker case takes slots_idle to fall only with line_valid and every
// close_valid to find it low
module back_slots_assumption (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic slots_idle,
  input  logic line_valid,
  input  logic close_valid
);

  logic slots_idle_last;

  always_ff @(posedge clk) begin
    slots_idle_last <= slots_idle;
  end

  always_ff @(posedge clk) begin
    if (!reset && !test_mode) begin
      assert (!(slots_idle_last && !slots_idle) || line_valid)
        else $error("slots_idle fell without line_valid");
      assert (!close_valid || !slots_idle)
        else $error("close_valid while every slot is free");
    end
  end

endmodule

bind aswan_cqc back_slots_assumption u_back_slots_assumption (.*);

// -----------------------------------------------------------------------------
// Tracker inputs of the reduced-size proof
// -----------------------------------------------------------------------------

// proof_order_idle keeps drain_idle high after a cycle with slots_idle high
// and no record (T3), passes an issue only for a stream owed a write and a B
// response only for a stream with a write issued and not answered (T4), and
// holds the head burst's fields from its first valid until its grant or
// drop (T5). The fields are checked in every cycle of that wait, valid or
// not, as the wrapper gives them.
module tracker_inputs_assumption
  import cqc_pkg::*;
#(
  parameter int SLOTS = 32
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_mode,
  input  logic                     sweep_done,
  input  logic                     slots_idle,
  input  logic                     drain_idle,
  input  logic                     record_valid,
  input  logic                     record_ready,
  input  logic [4:0]               record_stream,
  input  logic                     grant_valid,
  input  logic                     grant_drop,
  input  logic [4:0]               grant_stream,
  input  logic                     issue_valid,
  input  logic [4:0]               issue_stream,
  input  logic                     axi_bvalid,
  input  logic                     axi_bready,
  input  logic [4:0]               axi_bid,
  input  logic                     burst_valid,
  input  logic [$clog2(SLOTS)-1:0] burst_slot,
  input  logic [CQN_W-1:0]         burst_cqn,
  input  logic [EQN_W-1:0]         burst_eqn,
  input  logic [IDX_W-1:0]         burst_end_pi,
  input  logic [LINE_W-1:0]        burst_record_line,
  input  logic                     burst_discard
);

  localparam int BURST_W = $clog2(SLOTS) + CQN_W + EQN_W + IDX_W + LINE_W + 1;

  logic               armed;
  logic               slots_idle_last;
  logic               drain_idle_last;
  logic               record_valid_last;
  logic [5:0]         owed   [STREAMS];
  logic [5:0]         listed [STREAMS];
  logic               burst_waiting;
  logic [BURST_W-1:0] burst_kept;
  logic [BURST_W-1:0] burst_fields;

  assign burst_fields = {burst_slot, burst_cqn, burst_eqn, burst_end_pi, burst_record_line, burst_discard};

  always_ff @(posedge clk) begin
    armed             <= armed | reset;
    slots_idle_last   <= slots_idle;
    drain_idle_last   <= drain_idle;
    record_valid_last <= record_valid;
    if (reset) begin
      burst_waiting <= 1'b0;
    end else begin
      burst_waiting <= (burst_valid | burst_waiting) & ~grant_valid & ~grant_drop;
    end
    if (!burst_waiting) begin
      burst_kept <= burst_fields;
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (reset) begin
        owed[s]   <= '0;
        listed[s] <= '0;
      end else begin
        owed[s]   <= owed[s] + 6'(grant_valid & (grant_stream == 5'(s)))
                     + 6'(record_valid & record_ready & (record_stream == 5'(s)))
                     - 6'(issue_valid & (issue_stream == 5'(s)));
        listed[s] <= listed[s] + 6'(issue_valid & (issue_stream == 5'(s)))
                     - 6'(axi_bvalid & axi_bready & (axi_bid == 5'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (armed && !reset && !test_mode) begin
      assert (!(drain_idle_last && slots_idle_last && !record_valid_last) || drain_idle)
        else $error("drain_idle fell with no close or record before it");
      assert (!issue_valid || owed[issue_stream] != 6'd0)
        else $error("issue for a stream owed no write");
      assert (!(axi_bvalid && sweep_done) || listed[axi_bid] != 6'd0)
        else $error("B response for a stream with no write issued");
      assert (!burst_waiting || burst_fields == burst_kept)
        else $error("head burst changed before its grant or drop");
    end
  end

endmodule

bind aswan_cqc tracker_inputs_assumption #(.SLOTS(SLOTS)) u_tracker_inputs_assumption (.*);
