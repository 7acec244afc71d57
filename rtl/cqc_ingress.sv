// =============================================================================
// cqc_ingress.sv
// Ingress FIFOs, operation arbiter and issue credits
// =============================================================================

module cqc_ingress
  import cqc_pkg::*;
(
  input  logic                clk_gated,
  input  logic                reset,
  output logic                active,
  input  logic                core_ready,
  input  logic                accept_enable,

  // Send completions
  input  logic                cpl_tx_valid,
  output logic                cpl_tx_ready,
  input  logic [CQN_W-1:0]    cpl_tx_cqn,
  input  logic [CQE_W-1:0]    cpl_tx_cqe,

  // Receive completions
  input  logic                cpl_rx_valid,
  output logic                cpl_rx_ready,
  input  logic [CQN_W-1:0]    cpl_rx_cqn,
  input  logic [CQE_W-1:0]    cpl_rx_cqe,

  // Doorbells
  input  logic                db_valid,
  output logic                db_ready,
  input  logic [CQN_W-1:0]    db_cqn,
  input  logic [IDX_W-1:0]    db_ci,
  input  logic                db_arm,

  // Error operations from the tracker
  input  logic                error_req_valid,
  output logic                error_req_ready,
  input  logic [CQN_W-1:0]    error_req_cqn,

  // Fill operations
  input  logic                fill_req_valid,
  input  logic                fill_req_mshr,
  input  logic [CQN_W-1:0]    fill_req_cqn,
  input  logic [1:0]          fill_req_way,
  output logic                fill_grant,

  // Evict operations
  input  logic                evict_req_valid,
  input  logic [1:0]          evict_req_tag,
  input  logic [CQN_W-1:0]    evict_req_cqn,
  input  logic [1:0]          evict_req_way,
  input  logic                evict_req_victim,
  input  logic [CQN_W-1:0]    evict_req_fill_cqn,
  output logic                evict_grant,

  // Timer operations
  input  logic                timer_req_valid,
  input  logic [7:0]          timer_req_entry,
  output logic                timer_grant,

  // Command operations
  input  logic                command_req_valid,
  input  logic                command_req_inval,
  input  logic [CQN_W-1:0]    command_req_cqn,
  output logic                command_grant,

  // Credits
  input  logic [6:0]          free_slots,
  input  logic [3:0]          event_credit,
  input  logic [2:0]          cs_queue_free,
  input  logic [2:0]          inflight_events,
  input  logic [2:0]          inflight_evicts,

  // Open slots of the next completions, matched by the coalescer
  output logic [3:0][CQN_W-1:0] candidate_cqn,
  output logic [3:0]          candidate_valid,
  input  logic [3:0]          candidate_open,
  input  logic [3:0][5:0]     candidate_slot,
  output logic [1:0]          join_valid,
  output logic [1:0][5:0]     join_slot,
  output logic [1:0][CQN_W-1:0] push_cqn,
  output logic [1:0]          push_valid,
  input  logic [1:0]          push_open,

  // Outcome in P2
  input  logic                p2_commit,
  input  logic                p2_rewind,
  input  logic [1:0]          p2_source,

  // Miss decision in P3 and fill completion
  input  logic                decision_valid,
  input  logic [1:0]          decision_source,
  input  logic [1:0]          decision_kind,
  input  logic [1:0]          mshr_done,

  // Operation issued in P1
  output logic                p1_valid,
  output op_t                 p1_op,
  output logic [1:0]          p1_source,
  output logic [CQN_W-1:0]    p1_cqn,
  output logic [1:0]          p1_way,
  output logic [1:0]          p1_tag,
  output logic                p1_victim,
  output logic [1:0]          p1_index,
  output logic [IDX_W:0]      p1_aux,

  // CQE of the completion in P4, read from its queue entry
  input  logic [1:0]          cqe_source,
  input  logic [1:0]          cqe_index,
  output logic [CQE_W-1:0]    cqe
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int CPL_DEPTH = 4;
  localparam int DB_DEPTH  = 2;

  // A waiting operation other than a completion gets this many cycles before
  // the completion readies drop for it
  localparam logic [2:0] WAIT_LIMIT = 3'd4;

  localparam logic [1:0] SOURCE_TX  = 2'd0;
  localparam logic [1:0] SOURCE_RX  = 2'd1;
  localparam logic [1:0] SOURCE_DB  = 2'd2;
  localparam logic [1:0] SOURCE_ERR = 2'd3;

  localparam logic [1:0] DECIDE_WAIT0 = 2'd0;
  localparam logic [1:0] DECIDE_WAIT1 = 2'd1;
  localparam logic [1:0] DECIDE_ANY   = 2'd2;

  // Rewindable source states
  localparam logic [2:0] STATE_FREE   = 3'd0;
  localparam logic [2:0] STATE_MISSED = 3'd1;
  localparam logic [2:0] STATE_WAIT0  = 3'd2;
  localparam logic [2:0] STATE_WAIT1  = 3'd3;
  localparam logic [2:0] STATE_ANY    = 3'd4;

  // Other requesters, in priority order
  localparam int REQ_FILL    = 0;
  localparam int REQ_EVICT   = 1;
  localparam int REQ_TIMER   = 2;
  localparam int REQ_COMMAND = 3;
  localparam int REQ_ERROR   = 4;
  localparam int REQ_DB      = 5;
  localparam int REQUESTERS  = 6;

  // ---------------------------------------------------------------------------
  // Source blocking after a miss
  // ---------------------------------------------------------------------------

  logic [2:0] source_state [4];
  logic [3:0] blocked;

  always_ff @(posedge clk_gated) begin
    for (int source = 0; source < 4; source++) begin
      if (reset) begin
        source_state[source] <= STATE_FREE;
      end else if (p2_rewind && p2_source == 2'(source)) begin
        source_state[source] <= STATE_MISSED;
      end else begin
        case (source_state[source])
          STATE_MISSED: begin
            if (decision_valid && decision_source == 2'(source)) begin
              case (decision_kind)
                DECIDE_WAIT0: source_state[source] <= mshr_done[0] ? STATE_FREE : STATE_WAIT0;
                DECIDE_WAIT1: source_state[source] <= mshr_done[1] ? STATE_FREE : STATE_WAIT1;
                DECIDE_ANY:   source_state[source] <= (|mshr_done) ? STATE_FREE : STATE_ANY;
                default:      source_state[source] <= STATE_FREE;
              endcase
            end
          end
          STATE_WAIT0: if (mshr_done[0]) source_state[source] <= STATE_FREE;
          STATE_WAIT1: if (mshr_done[1]) source_state[source] <= STATE_FREE;
          STATE_ANY:   if (|mshr_done)   source_state[source] <= STATE_FREE;
          default:     source_state[source] <= STATE_FREE;
        endcase
      end
    end
  end

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      blocked[source] = source_state[source] != STATE_FREE;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion FIFOs
  // ---------------------------------------------------------------------------

  // Pointers are one bit wider than the index. The issue pointer runs ahead
  // of the commit pointer by the entry in P2, and a miss rewinds it there.
  logic [CQN_W-1:0]       tx_cqn [CPL_DEPTH];
  logic [CQN_W-1:0]       rx_cqn [CPL_DEPTH];
  logic [CQE_W-1:0]       tx_cqe [CPL_DEPTH];
  logic [CQE_W-1:0]       rx_cqe [CPL_DEPTH];
  logic [1:0]             tx_age [CPL_DEPTH];
  logic [1:0]             rx_age [CPL_DEPTH];
  logic [2:0]             tx_write, tx_issue, tx_commit;
  logic [2:0]             rx_write, rx_issue, rx_commit;
  logic [2:0]             tx_issue_next, rx_issue_next;
  logic [2:0]             tx_write_next, rx_write_next;
  logic                   tx_push, rx_push;
  logic                   tx_pop, rx_pop;
  logic                   tx_commit_pulse, rx_commit_pulse;
  logic                   tx_rewind, rx_rewind;
  logic [2:0]             tx_unissued, rx_unissued;
  logic [1:0]             tx_head_age, rx_head_age;

  assign tx_push = cpl_tx_valid & cpl_tx_ready;
  assign rx_push = cpl_rx_valid & cpl_rx_ready;

  assign tx_commit_pulse = p2_commit & (p2_source == SOURCE_TX);
  assign rx_commit_pulse = p2_commit & (p2_source == SOURCE_RX);
  assign tx_rewind       = p2_rewind & (p2_source == SOURCE_TX);
  assign rx_rewind       = p2_rewind & (p2_source == SOURCE_RX);

  assign tx_unissued = tx_write - tx_issue;
  assign rx_unissued = rx_write - rx_issue;
  assign tx_head_age = tx_age[tx_issue[1:0]];
  assign rx_head_age = rx_age[rx_issue[1:0]];

  assign tx_write_next = tx_write + 3'(tx_push);
  assign rx_write_next = rx_write + 3'(rx_push);
  assign tx_issue_next = tx_rewind ? tx_commit : tx_issue + 3'(tx_pop);
  assign rx_issue_next = rx_rewind ? rx_commit : rx_issue + 3'(rx_pop);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      tx_write  <= '0;
      tx_issue  <= '0;
      tx_commit <= '0;
      rx_write  <= '0;
      rx_issue  <= '0;
      rx_commit <= '0;
    end else begin
      tx_write  <= tx_write_next;
      tx_issue  <= tx_issue_next;
      tx_commit <= tx_commit + 3'(tx_commit_pulse);
      rx_write  <= rx_write_next;
      rx_issue  <= rx_issue_next;
      rx_commit <= rx_commit + 3'(rx_commit_pulse);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (tx_push) begin
      tx_cqn[tx_write[1:0]] <= cpl_tx_cqn;
      tx_cqe[tx_write[1:0]] <= cpl_tx_cqe;
    end
    if (rx_push) begin
      rx_cqn[rx_write[1:0]] <= cpl_rx_cqn;
      rx_cqe[rx_write[1:0]] <= cpl_rx_cqe;
    end
  end

  // Waiting cycles of each entry
  always_ff @(posedge clk_gated) begin
    for (int index = 0; index < CPL_DEPTH; index++) begin
      if (reset || (tx_push && tx_write[1:0] == 2'(index))) begin
        tx_age[index] <= '0;
      end else if (tx_age[index] != 2'd3) begin
        tx_age[index] <= tx_age[index] + 2'd1;
      end
      if (reset || (rx_push && rx_write[1:0] == 2'(index))) begin
        rx_age[index] <= '0;
      end else if (rx_age[index] != 2'd3) begin
        rx_age[index] <= rx_age[index] + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Doorbell FIFO
  // ---------------------------------------------------------------------------

  logic [CQN_W+IDX_W:0] db_entry [DB_DEPTH];
  logic [1:0]           db_write, db_issue, db_commit;
  logic [1:0]           db_write_next, db_issue_next, db_commit_next;
  logic                 db_push, db_pop;
  logic                 db_commit_pulse, db_rewind;
  logic                 db_pending;
  logic [CQN_W+IDX_W:0] db_head;

  assign db_push         = db_valid & db_ready;
  assign db_commit_pulse = p2_commit & (p2_source == SOURCE_DB);
  assign db_rewind       = p2_rewind & (p2_source == SOURCE_DB);
  assign db_pending      = db_write != db_issue;
  assign db_head         = db_entry[db_issue[0]];

  assign db_write_next  = db_write + 2'(db_push);
  assign db_issue_next  = db_rewind ? db_commit : db_issue + 2'(db_pop);
  assign db_commit_next = db_commit + 2'(db_commit_pulse);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      db_write  <= '0;
      db_issue  <= '0;
      db_commit <= '0;
    end else begin
      db_write  <= db_write_next;
      db_issue  <= db_issue_next;
      db_commit <= db_commit_next;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (db_push) begin
      db_entry[db_write[0]] <= {db_arm, db_ci, db_cqn};
    end
  end

  // ---------------------------------------------------------------------------
  // Error operation register
  // ---------------------------------------------------------------------------

  logic             error_valid;
  logic             error_issued;
  logic [CQN_W-1:0] error_cqn;
  logic             error_pop;
  logic             error_commit_pulse, error_rewind;

  assign error_commit_pulse = p2_commit & (p2_source == SOURCE_ERR);
  assign error_rewind       = p2_rewind & (p2_source == SOURCE_ERR);
  assign error_req_ready    = ~error_valid & core_ready;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      error_valid  <= 1'b0;
      error_issued <= 1'b0;
    end else begin
      if (error_req_valid && error_req_ready) begin
        error_valid <= 1'b1;
      end else if (error_commit_pulse) begin
        error_valid <= 1'b0;
      end
      if (error_rewind || error_commit_pulse) begin
        error_issued <= 1'b0;
      end else if (error_pop) begin
        error_issued <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (error_req_valid && error_req_ready) begin
      error_cqn <= error_req_cqn;
    end
  end

  // ---------------------------------------------------------------------------
  // Backlog after a fill
  // ---------------------------------------------------------------------------

  // Completions that stood behind a miss have no latency bound. When their
  // port is released they issue as fresh completions, behind the waiting ones
  // of the other port, whose bound they would otherwise break.
  logic [1:0] released;    // send, receive
  logic [1:0] blocked_before;
  logic [2:0] tx_backlog, rx_backlog;
  logic       tx_backlog_clear, rx_backlog_clear;

  assign released = blocked_before & ~blocked[1:0];

  // Backlog empty after this cycle's issue
  assign tx_backlog_clear = released[0] ? (tx_unissued <= 3'(tx_pop)) : (tx_backlog <= 3'(tx_pop));
  assign rx_backlog_clear = released[1] ? (rx_unissued <= 3'(rx_pop)) : (rx_backlog <= 3'(rx_pop));

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      blocked_before <= '0;
      tx_backlog     <= '0;
      rx_backlog     <= '0;
    end else begin
      blocked_before <= blocked[1:0];
      if (released[0]) begin
        tx_backlog <= tx_unissued - 3'(tx_pop);
      end else if (tx_backlog != 3'd0) begin
        tx_backlog <= tx_backlog - 3'(tx_pop);
      end
      if (released[1]) begin
        rx_backlog <= rx_unissued - 3'(rx_pop);
      end else if (rx_backlog != 3'd0) begin
        rx_backlog <= rx_backlog - 3'(rx_pop);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completions that join an open slot
  // ---------------------------------------------------------------------------

  // A completion joins the open slot of its CQ, and needs no free slot, when
  // the slot is open in its issue cycle and no operation of the CQ stands in
  // P2 to P5. The coalescer then spares the slot from age and pressure closes
  // until the completion reaches P5. A timer operation carries no CQ number
  // before P3, so one in flight stops every join. The candidates are the two
  // oldest unissued entries of each queue, all read from flops.
  localparam int FLIGHT = 4;

  logic [CQN_W-1:0]  flight_cqn [FLIGHT];
  logic [FLIGHT-1:0] flight_valid;
  logic [FLIGHT-1:0] flight_timer;
  logic [3:0]        candidate_ahead;
  logic [3:0]        candidate_twin;
  logic [3:0]        candidate_joins;
  logic              tx_join, rx_join;
  logic              issue_allocates;
  logic [2:0]        allocating;
  logic [2:0]        inflight_completions;
  logic [1:0]        join_stage_valid;
  logic [5:0]        join_stage_slot [2];

  assign candidate_cqn[0]   = tx_cqn[tx_issue[1:0]];
  assign candidate_cqn[1]   = tx_cqn[tx_issue[1:0] + 2'd1];
  assign candidate_cqn[2]   = rx_cqn[rx_issue[1:0]];
  assign candidate_cqn[3]   = rx_cqn[rx_issue[1:0] + 2'd1];
  assign candidate_valid[0] = ~blocked[SOURCE_TX] & (tx_unissued >= 3'd1);
  assign candidate_valid[1] = ~blocked[SOURCE_TX] & (tx_unissued >= 3'd2);
  assign candidate_valid[2] = ~blocked[SOURCE_RX] & (rx_unissued >= 3'd1);
  assign candidate_valid[3] = ~blocked[SOURCE_RX] & (rx_unissued >= 3'd2);

  // Operations in P2 to P5
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      flight_valid <= '0;
      flight_timer <= '0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT-2:0], p1_valid};
      flight_timer <= {flight_timer[FLIGHT-2:0], p1_valid & (p1_op == OP_TIMER)};
    end
  end

  always_ff @(posedge clk_gated) begin
    flight_cqn[0] <= p1_cqn;
    for (int stage = 1; stage < FLIGHT; stage++) begin
      flight_cqn[stage] <= flight_cqn[stage-1];
    end
  end

  // A candidate that shares its CQ with another may follow it, so neither
  // counts as joining for the readies
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate_ahead[c] = |flight_timer;
      candidate_twin[c]  = 1'b0;
      for (int stage = 0; stage < FLIGHT; stage++) begin
        candidate_ahead[c] |= flight_valid[stage] & (flight_cqn[stage] == candidate_cqn[c]);
      end
      for (int other = 0; other < 4; other++) begin
        if (other != c) begin
          candidate_twin[c] |= candidate_valid[other] & (candidate_cqn[other] == candidate_cqn[c]);
        end
      end
      candidate_joins[c] = candidate_open[c] & ~candidate_ahead[c] & ~candidate_twin[c];
    end
  end

  // This cycle's handshakes, judged the same way from the ports. A push that
  // shares its CQ with a candidate or with the other port's push may follow
  // it, and an operation of another source picked now may be of its CQ.
  logic [1:0] push_ahead;
  logic [1:0] push_twin;
  logic [1:0] push_joins;

  assign push_cqn[0]   = cpl_tx_cqn;
  assign push_cqn[1]   = cpl_rx_cqn;
  assign push_valid[0] = tx_push & ~blocked[SOURCE_TX];
  assign push_valid[1] = rx_push & ~blocked[SOURCE_RX];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      push_ahead[p] = |flight_timer;
      push_twin[p]  = push_valid[1-p] & (push_cqn[1-p] == push_cqn[p]);
      for (int stage = 0; stage < FLIGHT; stage++) begin
        push_ahead[p] |= flight_valid[stage] & (flight_cqn[stage] == push_cqn[p]);
      end
      for (int c = 0; c < 4; c++) begin
        push_twin[p] |= candidate_valid[c] & (candidate_cqn[c] == push_cqn[p]);
      end
      push_joins[p] = push_open[p] & ~push_ahead[p] & ~push_twin[p];
    end
  end

  assign tx_join         = candidate_open[0] & ~candidate_ahead[0];
  assign rx_join         = candidate_open[2] & ~candidate_ahead[2];
  assign issue_allocates = (tx_pop & ~tx_join) | (rx_pop & ~rx_join);

  // Completions in P2 to P5 that may open a slot. The count is registered
  // from the picks, so only the late select of the pick lies in front of it.
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      allocating           <= '0;
      inflight_completions <= '0;
      join_stage_valid     <= '0;
    end else begin
      allocating           <= {allocating[1:0], issue_allocates};
      inflight_completions <= 3'(issue_allocates) + 3'(allocating[0]) + 3'(allocating[1]) + 3'(allocating[2]);
      join_stage_valid     <= {join_stage_valid[0], (tx_pop & tx_join) | (rx_pop & rx_join)};
    end
  end

  always_ff @(posedge clk_gated) begin
    join_stage_slot[0] <= tx_pop ? candidate_slot[0] : candidate_slot[2];
    join_stage_slot[1] <= join_stage_slot[0];
  end

  assign join_valid   = join_stage_valid;
  assign join_slot[0] = join_stage_slot[0];
  assign join_slot[1] = join_stage_slot[1];

  // ---------------------------------------------------------------------------
  // Issue credits
  // ---------------------------------------------------------------------------

  // Every term comes from flops. The outcome of the tag compare in P2 is left
  // out, and a rewind can only make the credit look smaller than it is. The
  // readies count a waiting completion only when it may open a slot.
  logic [2:0]        tx_waiting, rx_waiting;
  logic [3:0]        waiting_completions;
  logic [2:0]        waiting_joins;
  logic [3:0]        waiting_allocations;
  logic signed [7:0] slot_credit;
  logic signed [7:0] event_free;
  logic signed [7:0] evict_free;
  logic signed [7:0] slot_after_waiting;
  logic signed [7:0] slot_after_all;
  logic signed [7:0] event_after_waiting;
  logic [5:0]        slot_at_least;
  logic [5:0]        slot_at_least_all;
  logic [5:0]        event_at_least;
  logic              credit_completion;
  logic              credit_event_other;
  logic              credit_evict;

  assign tx_waiting          = blocked[SOURCE_TX] ? 3'd0 : tx_unissued;
  assign rx_waiting          = blocked[SOURCE_RX] ? 3'd0 : rx_unissued;
  assign waiting_completions = 4'(tx_waiting) + 4'(rx_waiting);
  assign waiting_joins       = 3'(candidate_joins[0]) + 3'(candidate_joins[1])
                             + 3'(candidate_joins[2]) + 3'(candidate_joins[3]);
  assign waiting_allocations = waiting_completions - 4'(waiting_joins);

  assign slot_credit = $signed({1'b0, free_slots}) - $signed({5'b0, inflight_completions});
  assign event_free  = $signed({4'b0, event_credit}) - $signed({5'b0, inflight_events});
  assign evict_free  = $signed({5'b0, cs_queue_free}) - $signed({5'b0, inflight_evicts});

  assign slot_after_waiting  = slot_credit - $signed({4'b0, waiting_allocations});
  assign slot_after_all      = slot_credit - $signed({4'b0, waiting_completions});
  assign event_after_waiting = event_free - $signed({4'b0, waiting_completions});

  always_comb begin
    for (int count = 0; count < 6; count++) begin
      slot_at_least[count]  = slot_after_waiting >= 8'(count);
      slot_at_least_all[count] = slot_after_all >= 8'(count);
      event_at_least[count] = event_after_waiting >= 8'(count);
    end
  end

  // Other event-raising operations leave credit for the completions waiting
  // and for one on each port whose ready is high. The readies stand in for
  // this cycle's handshakes, which arrive too late for the arbiter.
  logic [1:0] readies;

  assign readies            = 2'(cpl_tx_ready) + 2'(cpl_rx_ready);
  assign credit_completion  = (slot_credit > 0) & (event_free > 0);
  assign credit_event_other = event_at_least[3'd1 + 3'(readies)];
  assign credit_evict       = credit_event_other & (evict_free > 0);

  // ---------------------------------------------------------------------------
  // Commands behind the operations taken before them
  // ---------------------------------------------------------------------------

  // A command issues only once every completion, doorbell and error operation
  // taken before it has passed the P2 commit, so none of them can miss after
  // an invalidate and act on a context that software has rewritten. The queue
  // positions are marked in the first cycle of the request.
  logic       command_seen;
  logic       tx_before, rx_before, db_before, error_before;
  logic [2:0] tx_mark, rx_mark;
  logic [1:0] db_mark;
  logic       command_behind;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      command_seen <= 1'b0;
      tx_before    <= 1'b0;
      rx_before    <= 1'b0;
      db_before    <= 1'b0;
      error_before <= 1'b0;
    end else begin
      command_seen <= command_req_valid;
      if (command_req_valid && !command_seen) begin
        tx_before    <= tx_write != tx_commit;
        rx_before    <= rx_write != rx_commit;
        db_before    <= db_write != db_commit;
        error_before <= error_valid;
      end else begin
        tx_before    <= tx_before & (tx_commit != tx_mark);
        rx_before    <= rx_before & (rx_commit != rx_mark);
        db_before    <= db_before & (db_commit != db_mark);
        error_before <= error_before & error_valid;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (command_req_valid && !command_seen) begin
      tx_mark <= tx_write;
      rx_mark <= rx_write;
      db_mark <= db_write;
    end
  end

  assign command_behind = ~command_seen | tx_before | rx_before | db_before | error_before;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  logic tx_request, rx_request;
  logic tx_aged, rx_aged;
  logic [REQUESTERS-1:0] other_request;
  logic [REQUESTERS-1:0] other_expired;
  logic [2:0]            other_wait [REQUESTERS];

  logic tx_in_backlog, rx_in_backlog, tx_backlog_credit, rx_backlog_credit;
  assign tx_in_backlog = released[0] | (tx_backlog != 3'd0);
  assign rx_in_backlog = released[1] | (rx_backlog != 3'd0);
  assign tx_backlog_credit = (slot_credit > $signed({5'b0, rx_waiting}) + $signed({7'b0, cpl_rx_ready}))
                           & (event_free  > $signed({5'b0, rx_waiting}) + $signed({7'b0, cpl_rx_ready}));
  assign rx_backlog_credit = (slot_credit > $signed({5'b0, tx_waiting}) + $signed({7'b0, cpl_tx_ready}))
                           & (event_free  > $signed({5'b0, tx_waiting}) + $signed({7'b0, cpl_tx_ready}));
  // A head that joins an open slot needs no free one
  logic tx_credit, rx_credit;

  assign tx_credit  = (credit_completion | (tx_join & (event_free > 0))) & (~tx_in_backlog | tx_backlog_credit);
  assign rx_credit  = (credit_completion | (rx_join & (event_free > 0))) & (~rx_in_backlog | rx_backlog_credit);
  assign tx_request = (tx_unissued != 0) & ~blocked[SOURCE_TX] & tx_credit;
  assign rx_request = (rx_unissued != 0) & ~blocked[SOURCE_RX] & rx_credit;
  assign tx_aged    = tx_request & (tx_head_age != 2'd0) & ~tx_in_backlog;
  assign rx_aged    = rx_request & (rx_head_age != 2'd0) & ~rx_in_backlog;

  // An invalidate can fire an event through its evict and waits for event room
  logic [REQUESTERS-1:0] other_raw;
  logic [REQUESTERS-1:0] other_pending;
  logic [REQUESTERS-1:0] other_seen;
  logic                  other_any;

  assign other_raw[REQ_FILL]    = fill_req_valid;
  assign other_raw[REQ_EVICT]   = evict_req_valid & credit_evict;
  assign other_raw[REQ_TIMER]   = timer_req_valid & credit_event_other;
  assign other_raw[REQ_COMMAND] = command_req_valid & ~command_behind & (~command_req_inval | credit_event_other);
  assign other_raw[REQ_ERROR]   = error_valid & ~error_issued & ~blocked[SOURCE_ERR];
  assign other_raw[REQ_DB]      = db_pending & ~blocked[SOURCE_DB] & credit_event_other;

  // The readies count waiting and new completions as joining only while no
  // other source has an operation pending, because an operation of their CQ
  // would end the join. An operation that was not pending in the previous
  // cycle therefore waits one cycle while completions wait, so that the
  // readies saw it first. Credits are left out here, since they follow the
  // readies and would make a waiting operation look new again.
  assign other_pending[REQ_FILL]    = fill_req_valid;
  assign other_pending[REQ_EVICT]   = evict_req_valid;
  assign other_pending[REQ_TIMER]   = timer_req_valid;
  assign other_pending[REQ_COMMAND] = command_req_valid & ~command_behind;
  assign other_pending[REQ_ERROR]   = error_valid & ~error_issued & ~blocked[SOURCE_ERR];
  assign other_pending[REQ_DB]      = db_pending & ~blocked[SOURCE_DB];
  assign other_any                  = |other_pending;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      other_seen <= '0;
    end else begin
      other_seen <= other_pending;
    end
  end

  assign other_request = other_raw & (other_seen | {REQUESTERS{~(|candidate_valid)}});

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  logic                  completion_turn;
  logic                  pick_tx, pick_rx;
  logic [REQUESTERS-1:0] pick_other;
  logic                  any_aged;
  logic                  any_expired;

  assign any_aged    = tx_aged | rx_aged;
  assign any_expired = |(other_expired & other_request);

  always_comb begin
    pick_tx    = 1'b0;
    pick_rx    = 1'b0;
    pick_other = '0;

    // A completion that has waited wins, the longer wait first
    if (any_aged) begin
      if (tx_aged && rx_aged) begin
        if (tx_head_age == rx_head_age) begin
          pick_tx = ~completion_turn;
          pick_rx = completion_turn;
        end else begin
          pick_tx = tx_head_age > rx_head_age;
          pick_rx = ~pick_tx;
        end
      end else begin
        pick_tx = tx_aged;
        pick_rx = rx_aged;
      end

    // Expired requesters, then the rest, in priority order
    end else if (any_expired) begin
      for (int index = REQUESTERS - 1; index >= 0; index--) begin
        if (other_expired[index] && other_request[index]) begin
          pick_other = '0;
          pick_other[index] = 1'b1;
        end
      end
    end else if (|other_request) begin
      for (int index = REQUESTERS - 1; index >= 0; index--) begin
        if (other_request[index]) begin
          pick_other = '0;
          pick_other[index] = 1'b1;
        end
      end

    // Fresh completions alternate
    end else if (tx_request && rx_request) begin
      pick_tx = ~completion_turn;
      pick_rx = completion_turn;
    end else begin
      pick_tx = tx_request;
      pick_rx = rx_request;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      completion_turn <= 1'b0;
    end else if (pick_tx || pick_rx) begin
      completion_turn <= pick_tx;
    end
  end

  // Maximum wait of the other requesters
  always_ff @(posedge clk_gated) begin
    for (int index = 0; index < REQUESTERS; index++) begin
      if (reset || !other_request[index] || pick_other[index]) begin
        other_wait[index] <= '0;
      end else if (other_wait[index] != WAIT_LIMIT) begin
        other_wait[index] <= other_wait[index] + 3'd1;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < REQUESTERS; index++) begin
      other_expired[index] = other_wait[index] == WAIT_LIMIT;
    end
  end

  assign tx_pop        = pick_tx;
  assign rx_pop        = pick_rx;
  assign db_pop        = pick_other[REQ_DB];
  assign error_pop     = pick_other[REQ_ERROR];
  assign fill_grant    = pick_other[REQ_FILL];
  assign evict_grant   = pick_other[REQ_EVICT];
  assign timer_grant   = pick_other[REQ_TIMER];
  assign command_grant = pick_other[REQ_COMMAND];

  // ---------------------------------------------------------------------------
  // Operation in P1
  // ---------------------------------------------------------------------------

  // A completion carries only its queue entry. The CQE stays in the queue and
  // is read in P4.

  always_comb begin
    p1_valid  = pick_tx | pick_rx | (|pick_other);
    p1_op     = OP_CPL;
    p1_source = SOURCE_TX;
    p1_cqn    = tx_cqn[tx_issue[1:0]];
    p1_way    = '0;
    p1_tag    = '0;
    p1_victim = 1'b0;
    p1_index  = tx_issue[1:0];
    p1_aux    = '0;

    if (pick_rx) begin
      p1_source = SOURCE_RX;
      p1_cqn    = rx_cqn[rx_issue[1:0]];
      p1_index  = rx_issue[1:0];
    end else if (pick_other[REQ_FILL]) begin
      p1_op     = OP_FILL;
      p1_cqn    = fill_req_cqn;
      p1_way    = fill_req_way;
      p1_tag    = {1'b0, fill_req_mshr};
    end else if (pick_other[REQ_EVICT]) begin
      p1_op     = OP_EVICT;
      p1_cqn    = evict_req_cqn;
      p1_way    = evict_req_way;
      p1_tag    = evict_req_tag;
      p1_victim = evict_req_victim;
      p1_aux    = {{(IDX_W+1-CQN_W){1'b0}}, evict_req_fill_cqn};
    end else if (pick_other[REQ_TIMER]) begin
      p1_op     = OP_TIMER;
      p1_cqn    = {10'b0, timer_req_entry[5:0]};
      p1_way    = timer_req_entry[7:6];
    end else if (pick_other[REQ_COMMAND]) begin
      p1_op     = command_req_inval ? OP_INVAL : OP_FLUSH;
      p1_cqn    = command_req_cqn;
    end else if (pick_other[REQ_ERROR]) begin
      p1_op     = OP_ERROR;
      p1_source = SOURCE_ERR;
      p1_cqn    = error_cqn;
    end else if (pick_other[REQ_DB]) begin
      p1_op     = OP_DB;
      p1_source = SOURCE_DB;
      p1_cqn    = db_head[CQN_W-1:0];
      p1_aux    = db_head[CQN_W +: IDX_W+1];
    end
  end

  // ---------------------------------------------------------------------------
  // CQE in P4
  // ---------------------------------------------------------------------------

  // The entry of an operation in P4 is still intact. Its commit in P2 reaches
  // the readies only through the commit pointer, and the earliest handshake
  // that can reuse the entry falls in the operation's P4 cycle.
  assign cqe = (cqe_source == SOURCE_RX) ? rx_cqe[cqe_index] : tx_cqe[cqe_index];

  // ---------------------------------------------------------------------------
  // Port readies
  // ---------------------------------------------------------------------------

  // At most two unissued completions stand at the start of any cycle, and an
  // entry left over from this cycle is sure to issue next cycle. Every
  // completion therefore issues within two cycles of its handshake. The flags
  // above are early, and the handshakes and picks of this cycle only select
  // among them.
  logic [1:0]        pushes;
  logic              other_pick;
  logic              aged_next;
  logic signed [4:0] slack;
  logic              slack_one, slack_two;
  logic              room_one, room_two;
  logic              allow_one, allow_two;
  logic              tx_space, rx_space;
  logic              tx_wants, rx_wants;
  logic              tx_ready_next, rx_ready_next, db_ready_next;
  logic              port_turn;

  assign pushes     = {1'b0, tx_push & ~blocked[SOURCE_TX]} + {1'b0, rx_push & ~blocked[SOURCE_RX]};
  assign other_pick = |pick_other;
  assign aged_next  = (tx_waiting > 3'(tx_pop)) | (rx_waiting > 3'(rx_pop));

  assign slack     = 5'sd2 - $signed({1'b0, waiting_completions}) - $signed({3'b0, pushes})
                   + $signed({4'b0, tx_pop | rx_pop}) + $signed({4'b0, aged_next});
  assign slack_one = slack >= 1;
  assign slack_two = slack >= 2;

  // Handshakes count against the slots only when they may open one
  logic [1:0] push_allocations;
  logic       slot_room_one, slot_room_two;

  assign push_allocations = {1'b0, push_valid[0] & ~push_joins[0]} + {1'b0, push_valid[1] & ~push_joins[1]};
  assign slot_room_one    = other_any ? slot_at_least_all[3'd1 + 3'(pushes)] : slot_at_least[3'd1 + 3'(push_allocations)];
  assign slot_room_two    = other_any ? slot_at_least_all[3'd2 + 3'(pushes)] : slot_at_least[3'd2 + 3'(push_allocations)];

  assign room_one = slot_room_one & event_at_least[3'd1 + 3'(pushes) + 3'(other_pick)];
  assign room_two = slot_room_two & event_at_least[3'd2 + 3'(pushes) + 3'(other_pick)];

  assign allow_one = accept_enable & ~any_expired & slack_one & room_one;
  assign allow_two = accept_enable & ~any_expired & slack_two & room_two;

  // A rewind in this cycle is not known here, so a port may take one more
  // completion after its miss. It waits in the queue with the missed one.
  // A port takes nothing new until its backlog has issued, because the
  // backlog yields to every other source and would hold a new completion
  // past its bound.
  assign tx_space = ~blocked[SOURCE_TX] & tx_backlog_clear
                  & ((tx_write - tx_commit) + 3'(tx_push) < 3'(CPL_DEPTH));
  assign rx_space = ~blocked[SOURCE_RX] & rx_backlog_clear
                  & ((rx_write - rx_commit) + 3'(rx_push) < 3'(CPL_DEPTH));

  // With room for one, the port that is offering gets it
  assign tx_wants = cpl_tx_valid & ~tx_push;
  assign rx_wants = cpl_rx_valid & ~rx_push;

  always_comb begin
    tx_ready_next = 1'b0;
    rx_ready_next = 1'b0;
    if (allow_two) begin
      tx_ready_next = tx_space;
      rx_ready_next = rx_space;
    end else if (allow_one) begin
      if (tx_space && rx_space) begin
        if (cpl_tx_valid != cpl_rx_valid) begin
          tx_ready_next = cpl_tx_valid;
          rx_ready_next = cpl_rx_valid;
        end else if (tx_wants != rx_wants) begin
          tx_ready_next = tx_wants;
          rx_ready_next = rx_wants;
        end else begin
          tx_ready_next = ~port_turn;
          rx_ready_next = port_turn;
        end
      end else begin
        tx_ready_next = tx_space;
        rx_ready_next = rx_space;
      end
    end
  end

  assign db_ready_next = accept_enable & ~blocked[SOURCE_DB]
                       & (db_write_next - db_commit < 2'(DB_DEPTH));

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      cpl_tx_ready <= 1'b0;
      cpl_rx_ready <= 1'b0;
      db_ready     <= 1'b0;
      port_turn    <= 1'b0;
    end else begin
      cpl_tx_ready <= tx_ready_next;
      cpl_rx_ready <= rx_ready_next;
      db_ready     <= db_ready_next;
      if (tx_ready_next != rx_ready_next) begin
        port_turn <= tx_ready_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  // An idle unit keeps both completion readies high only while the credits
  // allow two completions. Otherwise it stays clocked and the readies follow
  // the credits that the back returns. With credit for one completion the
  // readies alternate between the ports, so a short credit alone keeps the
  // clock on (design review, finding B4).
  logic ready_goal;
  logic waits_counted;

  // A wait count clears in the cycle after its request is withdrawn without
  // a grant (a timer request cancelled by its CQ's update), which needs the
  // clock (design review, finding B5).
  always_comb begin
    waits_counted = 1'b0;
    for (int index = 0; index < REQUESTERS; index++) begin
      waits_counted |= other_wait[index] != '0;
    end
  end

  assign ready_goal = accept_enable & slot_at_least[2] & event_at_least[2];

  assign active = reset
                | cpl_tx_valid | cpl_rx_valid | db_valid | error_req_valid
                | (tx_write != tx_commit) | (rx_write != rx_commit)
                | (db_write != db_commit) | error_valid | (|blocked)
                | fill_req_valid | evict_req_valid | timer_req_valid | command_req_valid | command_seen
                | decision_valid
                | (accept_enable & ~ready_goal) | waits_counted
                | (cpl_tx_ready != ready_goal) | (cpl_rx_ready != ready_goal)
                | (db_ready != accept_enable)
                | (|flight_valid) | (|allocating) | (|join_stage_valid) | (inflight_completions != 3'd0)
                | (other_pending != other_seen);

endmodule
