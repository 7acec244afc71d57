// =============================================================================
// proof_back_env.sv
// Register and tracker cases with input monitors
// =============================================================================

// -----------------------------------------------------------------------------
// Registers, command done or retry after its grant
// -----------------------------------------------------------------------------

// A command's done or retry comes from the operation that its grant put in
// P1, so exactly one of them follows each grant. A retry raises the request
// again and is answered only after the next grant. The monitor passes a done
// or a retry only while a granted command is owed one, and a done before a
// retry of the same cycle.
module proof_regs_command
  import cqc_pkg::*;
#(
  parameter int SLOTS = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        bridge_active,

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
  input  logic        command_done_free,
  input  logic        command_retry_free,

  // Status and counted events
  input  logic        back_idle,
  input  logic        store_idle,
  input  logic [6:0]  free_slots,
  input  logic [5:0]  outstanding,
  input  logic [1:0]  completion_count,
  input  logic        event_pulse,
  input  logic        overflow_pulse,
  input  logic        miss_pulse,
  input  logic        werr_pulse
);

  logic regs_active, regs_clk;
  logic command_owed, command_done, command_retry;

  // Done and retry monitor
  assign command_done  = command_done_free & command_owed;
  assign command_retry = command_retry_free & command_owed & ~command_done_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_owed <= 1'b0;
    end else if (command_grant & command_req_valid) begin
      command_owed <= 1'b1;
    end else if (command_done | command_retry) begin
      command_owed <= 1'b0;
    end
  end

  // Unit gate
  cqc_clock_gate u_gate_regs (
    .clk       (clk),
    .enable    (regs_active | bridge_active),
    .scan_en   (scan_en),
    .gated_clk (regs_clk)
  );

  cqc_regs #(
    .SLOTS (SLOTS)
  ) u_regs (
    .clk_gated (regs_clk),
    .active    (regs_active),
    .*
  );

endmodule

// -----------------------------------------------------------------------------
// Drain and tracker, a slot closes only while allocated
// -----------------------------------------------------------------------------

// The coalescer closes only an open slot, which holds its credit until the
// drain sends or drops it after the close, so slots_idle is low with every
// close_valid. The monitor drops a close while slots_idle is high. The slot
// count model is the one of proof_order_drain.
module proof_order_drain_closes
  import cqc_pkg::*;
#(
  parameter int SLOTS = 32
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic                       sweep_done,

  // From the coalescer
  input  logic                       slots_idle_free,
  input  logic                       write_valid,
  input  logic [$clog2(SLOTS)-1:0]   write_slot,
  input  logic [2:0]                 write_offset,
  input  logic [CQE_W-1:0]           write_cqe,
  input  logic                       line_valid,
  input  logic [$clog2(SLOTS)-1:0]   line_slot,
  input  logic [LINE_W-1:0]          line_address,
  input  logic                       close_valid_free,
  input  logic [$clog2(SLOTS)-1:0]   close_slot,
  input  logic [CQN_W-1:0]           info_cqn,
  input  logic [EQN_W-1:0]           info_eqn,
  input  logic [IDX_W-1:0]           info_pi,
  input  logic [7:0]                 info_present,
  input  logic [4:0]                 info_log2_size,
  input  logic [SLOTS-1:0]           slot_discard,
  input  logic                       request_valid,
  input  logic [CQN_W-1:0]           request_cqn,
  input  logic [EQN_W-1:0]           request_eqn,
  input  logic                       request_event,
  input  logic [1:0]                 request_kind,
  input  logic [IDX_W-1:0]           request_pi,
  input  logic                       request_on_slot,
  input  logic [$clog2(SLOTS)-1:0]   request_slot,
  input  logic                       request_error_op,

  // To the coalescer
  output logic [$clog2(SLOTS)-1:0]   info_slot,
  output logic                       sent_valid,
  output logic [$clog2(SLOTS)-1:0]   sent_slot,
  output logic                       dropped_valid,
  output logic [$clog2(SLOTS)-1:0]   dropped_slot,

  // AXI write
  output logic                       axi_awvalid,
  input  logic                       axi_awready,
  output logic [4:0]                 axi_awid,
  output logic [PA_W-1:0]            axi_awaddr,
  output logic [7:0]                 axi_awlen,
  output logic                       axi_wvalid,
  input  logic                       axi_wready,
  output logic [511:0]               axi_wdata,
  output logic [63:0]                axi_wstrb,
  output logic                       axi_wlast,
  input  logic                       axi_bvalid,
  output logic                       axi_bready,
  input  logic [4:0]                 axi_bid,
  input  logic [1:0]                 axi_bresp,

  // To the ingress, the events and the registers
  output logic                       error_req_valid,
  input  logic                       error_req_ready,
  output logic [CQN_W-1:0]           error_req_cqn,
  output logic                       event_valid,
  input  logic                       event_ready,
  output logic [EQN_W-1:0]           event_eqn,
  output logic [CQN_W-1:0]           event_cqn,
  output logic [1:0]                 event_kind,
  output logic [3:0]                 event_credit,
  output logic [5:0]                 outstanding,
  output logic                       werr_pulse,
  output logic                       back_idle
);

  localparam int SLOT_W = $clog2(SLOTS);

  logic              drain_active, order_active;
  logic              drain_clk, order_clk;
  logic              response_ready;
  logic              slots_idle, slots_idle_last, drain_idle;
  logic              close_valid;
  logic              burst_valid, burst_discard;
  logic [SLOT_W-1:0] burst_slot;
  logic [CQN_W-1:0]  burst_cqn;
  logic [EQN_W-1:0]  burst_eqn;
  logic [IDX_W-1:0]  burst_end_pi;
  logic [LINE_W-1:0] burst_record_line;
  logic              grant_valid, grant_drop;
  logic [4:0]        grant_stream;
  logic [5:0]        grant_entry;
  logic              record_valid, record_ready;
  logic [4:0]        record_stream;
  logic [5:0]        record_entry;
  logic [LINE_W-1:0] record_line;
  logic [IDX_W-1:0]  record_pi;
  logic              issue_valid;
  logic [4:0]        issue_stream;
  logic [5:0]        issue_entry;

  // Slot count
  always_ff @(posedge clk) begin
    slots_idle_last <= slots_idle;
  end

  assign slots_idle = slots_idle_free | (slots_idle_last & ~line_valid);

  // Close monitor
  assign close_valid = close_valid_free & ~slots_idle;

  // Unit gates
  cqc_clock_gate u_gate_drain (
    .clk       (clk),
    .enable    (drain_active | reset | write_valid | line_valid | close_valid | grant_valid
                | record_valid),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  cqc_clock_gate u_gate_order (
    .clk       (clk),
    .enable    (order_active | reset | request_valid | line_valid | burst_valid | issue_valid
                | axi_bvalid | werr_pulse),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  // Units
  cqc_drain #(
    .SLOTS (SLOTS)
  ) u_drain (
    .clk_gated (drain_clk),
    .active    (drain_active),
    .*
  );

  cqc_order #(
    .SLOTS (SLOTS)
  ) u_order (
    .clk_gated  (order_clk),
    .active     (order_active),
    .axi_bvalid (axi_bvalid & sweep_done),
    .axi_bready (response_ready),
    .*
  );

  assign axi_bready = response_ready & sweep_done;

endmodule

// -----------------------------------------------------------------------------
// Coalescer behind its unit gate
// -----------------------------------------------------------------------------

// The same unit as the unit_coalesce case, as a group so that its proof can
// take its own ABC script
module proof_coalesce
  import cqc_pkg::*;
#(
  parameter int SLOTS = 32
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  p4_op_t                     p4_op,
  input  logic [CQE_W-1:0]           p4_cqe,
  input  logic                       tick,
  input  logic [1:0]                 age_limit,
  output logic [6:0]                 free_slots,
  input  logic [3:0][CQN_W-1:0]      candidate_cqn,
  input  logic [3:0]                 candidate_valid,
  output logic [3:0]                 candidate_open,
  output logic [3:0][5:0]            candidate_slot,
  input  logic [1:0]                 join_valid,
  input  logic [1:0][5:0]            join_slot,
  input  logic [1:0][CQN_W-1:0]      push_cqn,
  input  logic [1:0]                 push_valid,
  output logic [1:0]                 push_open,
  output logic                       slots_idle,
  output logic                       write_valid,
  output logic [$clog2(SLOTS)-1:0]   write_slot,
  output logic [2:0]                 write_offset,
  output logic [CQE_W-1:0]           write_cqe,
  output logic                       line_valid,
  output logic [$clog2(SLOTS)-1:0]   line_slot,
  output logic [LINE_W-1:0]          line_address,
  output logic                       close_valid,
  output logic [$clog2(SLOTS)-1:0]   close_slot,
  input  logic [$clog2(SLOTS)-1:0]   info_slot,
  output logic [CQN_W-1:0]           info_cqn,
  output logic [EQN_W-1:0]           info_eqn,
  output logic [IDX_W-1:0]           info_pi,
  output logic [7:0]                 info_present,
  output logic [4:0]                 info_log2_size,
  output logic [SLOTS-1:0]           slot_discard,
  input  logic                       sent_valid,
  input  logic [$clog2(SLOTS)-1:0]   sent_slot,
  input  logic                       dropped_valid,
  input  logic [$clog2(SLOTS)-1:0]   dropped_slot,
  output logic                       request_valid,
  output logic [CQN_W-1:0]           request_cqn,
  output logic [EQN_W-1:0]           request_eqn,
  output logic                       request_event,
  output logic [1:0]                 request_kind,
  output logic [IDX_W-1:0]           request_pi,
  output logic                       request_on_slot,
  output logic [$clog2(SLOTS)-1:0]   request_slot,
  output logic                       request_error_op
);

  logic coalesce_active, coalesce_clk;

  cqc_clock_gate u_gate_coalesce (
    .clk       (clk),
    .enable    (coalesce_active | reset | p4_op.valid | sent_valid | dropped_valid),
    .scan_en   (scan_en),
    .gated_clk (coalesce_clk)
  );

  cqc_coalesce #(
    .SLOTS (SLOTS)
  ) u_coalesce (
    .clk_gated (coalesce_clk),
    .test_mode (1'b0),
    .active    (coalesce_active),
    .*
  );

endmodule

// -----------------------------------------------------------------------------
// Tracker alone, idle inputs as the coalescer and the drain give them
// -----------------------------------------------------------------------------

// slots_idle falls only with line_valid (T2). From an idle drain only a
// close or a record job starts work, so drain_idle falls only in the cycle
// after a close, which T1 puts in a cycle with slots_idle low, or after
// record_valid (T3). The monitors hold each input high at any other fall.
//
// With ANSWERS set, an issue is passed only for a stream that holds a grant
// or a taken record not yet issued, and a B response only for a stream with
// a write issued and not yet answered (T4). The head burst's fields are held
// unchanged until its grant or drop (T5). Without them a B response can queue
// a PI record for a stream that is not valid, which the top never does.
module proof_order_idle
  import cqc_pkg::*;
#(
  parameter int SLOTS        = 32,
  parameter bit ANSWERS      = 0,
  parameter bit INVARIANTS   = 0,
  parameter int STREAM_COUNT = STREAMS,
  parameter int ENTRY_COUNT  = OUTSTANDING
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       sweep_done,

  // From the coalescer
  input  logic                       request_valid,
  input  logic [CQN_W-1:0]           request_cqn,
  input  logic [EQN_W-1:0]           request_eqn,
  input  logic                       request_event,
  input  logic [1:0]                 request_kind,
  input  logic [IDX_W-1:0]           request_pi,
  input  logic                       request_on_slot,
  input  logic [$clog2(SLOTS)-1:0]   request_slot,
  input  logic                       request_error_op,
  input  logic                       line_valid,
  input  logic [$clog2(SLOTS)-1:0]   line_slot,
  input  logic                       slots_idle_free,

  // From and to the drain
  input  logic                       burst_valid,
  input  logic [$clog2(SLOTS)-1:0]   burst_slot,
  input  logic [CQN_W-1:0]           burst_cqn,
  input  logic [EQN_W-1:0]           burst_eqn,
  input  logic [IDX_W-1:0]           burst_end_pi,
  input  logic [LINE_W-1:0]          burst_record_line,
  input  logic                       burst_discard,
  output logic                       grant_valid,
  output logic                       grant_drop,
  output logic [4:0]                 grant_stream,
  output logic [5:0]                 grant_entry,
  output logic                       record_valid,
  input  logic                       record_ready,
  output logic [4:0]                 record_stream,
  output logic [5:0]                 record_entry,
  output logic [LINE_W-1:0]          record_line,
  output logic [IDX_W-1:0]           record_pi,
  input  logic                       issue_valid,
  input  logic [4:0]                 issue_stream,
  input  logic [5:0]                 issue_entry,
  input  logic                       drain_idle_free,

  // AXI write response
  input  logic                       axi_bvalid,
  output logic                       axi_bready,
  input  logic [4:0]                 axi_bid,
  input  logic [1:0]                 axi_bresp,

  // To the ingress, the events and the registers
  output logic                       error_req_valid,
  input  logic                       error_req_ready,
  output logic [CQN_W-1:0]           error_req_cqn,
  output logic                       event_valid,
  input  logic                       event_ready,
  output logic [EQN_W-1:0]           event_eqn,
  output logic [CQN_W-1:0]           event_cqn,
  output logic [1:0]                 event_kind,
  output logic [3:0]                 event_credit,
  output logic [5:0]                 outstanding,
  output logic                       werr_pulse,
  output logic                       back_idle,
  output logic                       invariant_broken
);

  logic                     order_active, order_clk;
  logic                     response_ready;
  logic                     slots_idle, slots_idle_last;
  logic                     drain_idle, drain_idle_last;
  logic                     record_valid_last;
  logic                     issue_seen, response_seen;
  logic                     burst_seen, burst_discard_seen;
  logic [$clog2(SLOTS)-1:0] burst_slot_seen;
  logic [CQN_W-1:0]         burst_cqn_seen;
  logic [EQN_W-1:0]         burst_eqn_seen;
  logic [IDX_W-1:0]         burst_end_pi_seen;
  logic [LINE_W-1:0]        burst_record_line_seen;

  // Burst, issue and response monitors
  if (ANSWERS) begin : answers
    logic [5:0]                                      owed   [STREAM_COUNT];
    logic [5:0]                                      listed [STREAM_COUNT];
    logic                                            burst_waiting;
    logic [$clog2(SLOTS)+CQN_W+EQN_W+IDX_W+LINE_W:0] burst_kept;

    // Head burst held. Its valid may fall while the drain's address queue
    // is full, but its fields stay until the grant or drop.
    always_ff @(posedge clk) begin
      if (reset) begin
        burst_waiting <= 1'b0;
      end else begin
        burst_waiting <= (burst_seen | burst_waiting) & ~grant_valid & ~grant_drop;
      end
      burst_kept <= {burst_slot_seen, burst_cqn_seen, burst_eqn_seen, burst_end_pi_seen,
                     burst_record_line_seen, burst_discard_seen};
    end

    assign burst_seen = burst_valid;
    assign {burst_slot_seen, burst_cqn_seen, burst_eqn_seen, burst_end_pi_seen, burst_record_line_seen,
            burst_discard_seen} = burst_waiting ? burst_kept
                                                : {burst_slot, burst_cqn, burst_eqn, burst_end_pi,
                                                   burst_record_line, burst_discard};

    assign issue_seen    = issue_valid & (32'(issue_stream) < STREAM_COUNT) & (owed[issue_stream] != 6'd0);
    assign response_seen = axi_bvalid & (32'(axi_bid) < STREAM_COUNT) & (listed[axi_bid] != 6'd0);

    always_ff @(posedge clk) begin
      for (int s = 0; s < STREAM_COUNT; s++) begin
        if (reset) begin
          owed[s]   <= '0;
          listed[s] <= '0;
        end else begin
          owed[s]   <= owed[s] + 6'(grant_valid & (grant_stream == 5'(s)))
                       + 6'(record_valid & record_ready & (record_stream == 5'(s)))
                       - 6'(issue_seen & (issue_stream == 5'(s)));
          listed[s] <= listed[s] + 6'(issue_seen & (issue_stream == 5'(s)))
                       - 6'(response_seen & sweep_done & axi_bready & (axi_bid == 5'(s)));
        end
      end
    end
  end else begin : free
    assign issue_seen    = issue_valid;
    assign response_seen = axi_bvalid;
    assign {burst_seen, burst_slot_seen, burst_cqn_seen, burst_eqn_seen, burst_end_pi_seen,
            burst_record_line_seen, burst_discard_seen} = {burst_valid, burst_slot, burst_cqn, burst_eqn,
                                                           burst_end_pi, burst_record_line, burst_discard};
  end

  // Tracker invariants, for the hold form, where they are asserted beside
  // the hold check and proved with it. Each write that a stream holds is
  // owed an issue, issued, a B in the ring or a record not yet taken. A
  // stream that holds writes or is queued for a record is valid, and the
  // held writes and the free entries add up to OUTSTANDING. The record queue
  // lists exactly the queued streams, once each, and both rings keep their
  // pointers a count apart.
  if (ANSWERS && INVARIANTS) begin : invariants
    logic [STREAM_COUNT-1:0] stream_broken;
    logic                    queue_broken;
    logic [11:0]             held_total;

    always_comb begin
      logic [11:0]                     writes;
      logic [11:0]                     queued;
      logic [$clog2(STREAM_COUNT)-1:0] position;
      logic [$clog2(STREAM_COUNT)-1:0] queue_end;
      logic [STREAM_COUNT-1:0]         listed_queued;

      queue_end  = u_order.queue_read + u_order.queue_count;
      held_total = '0;
      queued     = '0;
      for (int s = 0; s < STREAM_COUNT; s++) begin
        writes = 12'(answers.owed[s]) + 12'(answers.listed[s])
                 + 12'((u_order.b_count != 2'd0) & (u_order.b_ring[u_order.b_read][6:2] == 5'(s)))
                 + 12'((u_order.b_count == 2'd2) & (u_order.b_ring[~u_order.b_read][6:2] == 5'(s)))
                 + 12'(u_order.record_valid & (u_order.record_stream == 5'(s)));
        stream_broken[s] = (12'(u_order.stream_held[s]) != writes) |
                           ((u_order.stream_held[s] != 6'd0) & ~u_order.stream_valid[s]) |
                           (u_order.stream_queued[s] & ~u_order.stream_valid[s]);
        held_total = held_total + 12'(u_order.stream_held[s]);
        queued     = queued + 12'(u_order.stream_queued[s]);
      end

      queue_broken = (queued != 12'(u_order.queue_count)) | (u_order.b_count == 2'd3) |
                     ((u_order.b_count != 2'd0) & (32'(u_order.b_ring[u_order.b_read][6:2]) >= STREAM_COUNT)) |
                     ((u_order.b_count == 2'd2) & (32'(u_order.b_ring[~u_order.b_read][6:2]) >= STREAM_COUNT)) |
                     (held_total + 12'(u_order.entries_free) != 12'(ENTRY_COUNT)) |
                     (u_order.b_write != (u_order.b_read ^ u_order.b_count[0])) |
                     (u_order.queue_write != queue_end);
      listed_queued = '0;
      for (int p = 0; p < STREAM_COUNT; p++) begin
        position = u_order.queue_read + p;
        if (12'(p) < 12'(u_order.queue_count)) begin
          listed_queued = listed_queued | (STREAM_COUNT'(1) << u_order.queue_ring[position]);
          if (~(|(u_order.stream_queued & (STREAM_COUNT'(1) << u_order.queue_ring[position])))) begin
            queue_broken = 1'b1;
          end
        end
      end
      if (u_order.stream_queued != listed_queued) queue_broken = 1'b1;

      // Valid streams keep distinct CQs, and a burst waiting for its grant
      // matched exactly the valid streams of its CQ
      if (u_order.burst_looked != answers.burst_waiting) queue_broken = 1'b1;
      for (int s = 0; s < STREAM_COUNT; s++) begin
        if (u_order.burst_looked & u_order.stream_valid[s] &
            ((u_order.stream_cqn[s] == burst_cqn_seen) != u_order.burst_match[s])) begin
          queue_broken = 1'b1;
        end
        for (int t = s + 1; t < STREAM_COUNT; t++) begin
          if (u_order.stream_valid[s] & u_order.stream_valid[t] &
              (u_order.stream_cqn[s] == u_order.stream_cqn[t])) begin
            queue_broken = 1'b1;
          end
        end
      end
    end

    assign invariant_broken = ~reset & ((|stream_broken) | queue_broken);
  end else begin : no_invariants
    assign invariant_broken = 1'b0;
  end

  // Idle monitors
  always_ff @(posedge clk) begin
    slots_idle_last   <= slots_idle;
    drain_idle_last   <= drain_idle;
    record_valid_last <= record_valid;
  end

  assign slots_idle = slots_idle_free | (slots_idle_last & ~line_valid);
  assign drain_idle = drain_idle_free | (drain_idle_last & slots_idle_last & ~record_valid_last);

  // Unit gate
  cqc_clock_gate u_gate_order (
    .clk       (clk),
    .enable    (order_active | reset | request_valid | line_valid | burst_seen | issue_seen
                | response_seen | werr_pulse),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  cqc_order #(
    .SLOTS (SLOTS)
  ) u_order (
    .clk_gated         (order_clk),
    .test_mode         (1'b0),
    .active            (order_active),
    .issue_valid       (issue_seen),
    .burst_valid       (burst_seen),
    .burst_slot        (burst_slot_seen),
    .burst_cqn         (burst_cqn_seen),
    .burst_eqn         (burst_eqn_seen),
    .burst_end_pi      (burst_end_pi_seen),
    .burst_record_line (burst_record_line_seen),
    .burst_discard     (burst_discard_seen),
    .axi_bvalid        (response_seen & sweep_done),
    .axi_bready        (response_ready),
    .*
  );

  assign axi_bready = response_ready & sweep_done;

endmodule
