// =============================================================================
// cqc_fill.sv
// Miss status registers, victim choice and context store port
// =============================================================================

module cqc_fill
  import cqc_pkg::*;
(
  input  logic                clk_gated,
  input  logic                reset,
  input  logic                core_ready,
  output logic                active,

  // Operation in P3
  input  logic                p3_valid,
  input  op_t                 p3_op,
  input  logic [1:0]          p3_source,
  input  logic [CQN_W-1:0]    p3_cqn,
  input  logic [1:0]          p3_way,
  input  logic                p3_hit,
  input  logic                p3_miss,
  input  logic [WAYS-1:0]     p3_tag_valid,
  input  logic [9:0]          p3_tag_value [WAYS],
  input  logic [WAYS-1:0]     p3_recent,
  input  logic [1:0]          p3_last_way,
  input  logic [255:0]        event_pending,

  // Outcome in P2
  input  logic                p2_commit,
  input  logic                p2_rewind,
  input  logic [1:0]          p2_source,

  // Miss decision for the ingress
  output logic                decision_valid,
  output logic [1:0]          decision_source,
  output logic [1:0]          decision_kind,
  output logic                command_done,
  output logic                command_retry,
  output logic                store_idle,

  // Evict operations
  output logic                evict_req_valid,
  output logic [1:0]          evict_req_tag,
  output logic [CQN_W-1:0]    evict_req_cqn,
  output logic [1:0]          evict_req_way,
  output logic                evict_req_victim,
  output logic [CQN_W-1:0]    evict_req_fill_cqn,
  input  logic                evict_grant,

  // Fill operations
  output logic                fill_req_valid,
  output logic                fill_req_mshr,
  output logic [CQN_W-1:0]    fill_req_cqn,
  output logic [1:0]          fill_req_way,
  input  logic                fill_grant,
  output logic [CTX_W-1:0]    fill_context,

  // Store requests from P5
  input  logic                store_push,
  input  logic                store_evict,
  input  logic [CQN_W-1:0]    store_evict_cqn,
  input  logic [CTX_W-1:0]    store_data,
  input  logic                store_fill,
  input  logic [CQN_W-1:0]    store_fill_cqn,
  input  logic                store_mshr,
  input  logic                store_command,
  input  logic [1:0]          mshr_done,
  output logic [2:0]          cs_queue_free,
  output logic                miss_pulse,

  // Context store
  output logic                cs_req_valid,
  input  logic                cs_req_ready,
  output logic                cs_req_evict,
  output logic [CQN_W-1:0]    cs_req_cqn,
  output logic [CTX_W-1:0]    cs_req_data,
  input  logic                cs_rsp_valid,
  output logic                cs_rsp_ready,
  input  logic [CTX_W-1:0]    cs_rsp_data
);

  localparam logic [1:0] DECIDE_WAIT0 = 2'd0;
  localparam logic [1:0] DECIDE_WAIT1 = 2'd1;
  localparam logic [1:0] DECIDE_ANY   = 2'd2;

  localparam logic [2:0] MSHR_FREE    = 3'd0;
  localparam logic [2:0] MSHR_EVICT   = 3'd1;
  localparam logic [2:0] MSHR_WAIT    = 3'd2;
  localparam logic [2:0] MSHR_READY   = 3'd3;
  localparam logic [2:0] MSHR_FILLING = 3'd4;

  // Every evict waits for a free request entry at issue
  localparam int QUEUE_DEPTH = 3;

  // ---------------------------------------------------------------------------
  // Miss status registers
  // ---------------------------------------------------------------------------

  logic [2:0]       mshr_state [2];
  logic [CQN_W-1:0] mshr_cqn [2];
  logic [1:0]       mshr_way [2];
  logic             mshr_victim [2];
  logic [CQN_W-1:0] mshr_victim_cqn [2];
  logic [1:0]       mshr_source [2];
  logic [1:0]       mshr_busy;

  assign mshr_busy[0] = mshr_state[0] != MSHR_FREE;
  assign mshr_busy[1] = mshr_state[1] != MSHR_FREE;

  // Invalidate command waiting for its evict
  logic             hold_valid;
  logic [CQN_W-1:0] hold_cqn;
  logic [1:0]       hold_way;
  logic [1:0]       hold_after;
  logic             hold_issued;

  // Write-back of a CQ that an error operation filled
  logic             error_refill;
  logic             error_hold_valid;
  logic [CQN_W-1:0] error_hold_cqn;
  logic [1:0]       error_hold_way;
  logic [1:0]       error_hold_after;
  logic             error_hold_issued;

  // ---------------------------------------------------------------------------
  // Filled ways kept for the missed source
  // ---------------------------------------------------------------------------

  // A filled way is kept from eviction until the source that missed on it
  // issues again, so that a busy set cannot evict it before every retry.
  logic [3:0] keep_valid;
  logic [7:0] keep_entry [4];

  always_ff @(posedge clk_gated) begin
    for (int source = 0; source < 4; source++) begin
      if (reset) begin
        keep_valid[source] <= 1'b0;
      end else if ((p2_commit || p2_rewind) && p2_source == 2'(source)) begin
        keep_valid[source] <= 1'b0;
      end else begin
        for (int index = 0; index < 2; index++) begin
          if (mshr_done[index] && mshr_source[index] == 2'(source)) begin
            keep_valid[source] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int source = 0; source < 4; source++) begin
      for (int index = 0; index < 2; index++) begin
        if (mshr_done[index] && mshr_source[index] == 2'(source)) begin
          keep_entry[source] <= {mshr_way[index], mshr_cqn[index][5:0]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Victim choice in P3
  // ---------------------------------------------------------------------------

  logic            miss_rewound;
  logic            inval_lookup;
  logic [WAYS-1:0] held;
  logic [WAYS-1:0] kept;
  logic [WAYS-1:0] last_used;
  logic [WAYS-1:0] pending_ways;
  logic [WAYS-1:0] choice;
  logic [1:0]      victim_way;
  logic [1:0]      mshr_match;
  logic            allocate;
  logic            allocate_index;
  logic            entry_held;

  assign miss_rewound = p3_valid & p3_miss & ((p3_op == OP_CPL) | (p3_op == OP_DB) | (p3_op == OP_ERROR));
  assign inval_lookup = p3_valid & (p3_op == OP_INVAL);

  // Ways that a miss status register or a command holds are never chosen again
  always_comb begin
    held = '0;
    for (int index = 0; index < 2; index++) begin
      if (mshr_busy[index] && mshr_cqn[index][5:0] == p3_cqn[5:0]) begin
        held[mshr_way[index]] = 1'b1;
      end
    end
    if (hold_valid && hold_cqn[5:0] == p3_cqn[5:0]) begin
      held[hold_way] = 1'b1;
    end
    if (error_hold_valid && error_hold_cqn[5:0] == p3_cqn[5:0]) begin
      held[error_hold_way] = 1'b1;
    end
    kept = '0;
    for (int source = 0; source < 4; source++) begin
      if (keep_valid[source] && keep_entry[source][5:0] == p3_cqn[5:0]) begin
        kept[keep_entry[source][7:6]] = 1'b1;
      end
    end
    last_used = '0;
    last_used[p3_last_way] = 1'b1;
    for (int way = 0; way < WAYS; way++) begin
      pending_ways[way] = event_pending[{2'(way), p3_cqn[5:0]}];
    end
  end

  // Invalid way, then not recently used without a pending event, then not
  // recently used, then any way but the last one used. Held ways and the last
  // way used are never taken. Kept ways give way only when nothing else is
  // left, which needs misses of three sources in one set at once.
  logic [WAYS-1:0] allowed;
  logic [WAYS-1:0] preferred;

  assign allowed   = ~held & ~last_used;
  assign preferred = allowed & ~kept;

  always_comb begin
    if (|(~p3_tag_valid & ~held)) begin
      choice = ~p3_tag_valid & ~held;
    end else if (|(~p3_recent & ~pending_ways & preferred)) begin
      choice = ~p3_recent & ~pending_ways & preferred;
    end else if (|(~p3_recent & preferred)) begin
      choice = ~p3_recent & preferred;
    end else if (|preferred) begin
      choice = preferred;
    end else begin
      choice = allowed;
    end
  end

  always_comb begin
    victim_way = 2'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (choice[way]) begin
        victim_way = 2'(way);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      mshr_match[index] = mshr_busy[index] & (mshr_cqn[index] == p3_cqn);
    end
  end

  assign allocate       = miss_rewound & ~(|mshr_match) & ~(&mshr_busy);
  assign allocate_index = mshr_busy[0];

  always_comb begin
    decision_valid  = miss_rewound;
    decision_source = p3_source;
    decision_kind   = DECIDE_ANY;
    if (mshr_match[0]) begin
      decision_kind = DECIDE_WAIT0;
    end else if (mshr_match[1]) begin
      decision_kind = DECIDE_WAIT1;
    end else if (allocate) begin
      decision_kind = allocate_index ? DECIDE_WAIT1 : DECIDE_WAIT0;
    end
  end

  // ---------------------------------------------------------------------------
  // Invalidate commands
  // ---------------------------------------------------------------------------

  // An entry that a miss status register holds is already on its way out
  logic [1:0] entry_match;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      entry_match[index] = mshr_busy[index] & (mshr_cqn[index][5:0] == p3_cqn[5:0])
                         & (mshr_way[index] == p3_way);
    end
  end

  logic error_entry;

  assign error_entry = error_hold_valid & (error_hold_cqn[5:0] == p3_cqn[5:0]) & (error_hold_way == p3_way);
  assign entry_held  = (|entry_match) | error_entry;

  // An invalidate that finds its entry held by a miss, or its CQ waiting for a
  // fill, looks up again once that miss status register is free. Only then is
  // the write-back of the miss taken on cs_, or the fill written.
  logic inval_waits;
  logic inval_missed;
  logic command_wait;
  logic command_wait_index;
  logic command_wait_error;

  assign inval_waits  = inval_lookup & (p3_hit ? entry_held : (|mshr_match));
  assign inval_missed = inval_lookup & ~p3_hit & ~(|mshr_match);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      command_wait <= 1'b0;
    end else if (inval_waits) begin
      command_wait <= 1'b1;
    end else if (command_retry) begin
      command_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (inval_waits) begin
      command_wait_index <= p3_hit ? entry_match[1] : mshr_match[1];
      command_wait_error <= p3_hit & error_entry;
    end
  end

  assign command_retry = command_wait & (command_wait_error ? ~error_hold_valid : ~mshr_busy[command_wait_index]);

  // An invalidate that acts is done once its evict request has been taken
  logic command_sent;

  // ---------------------------------------------------------------------------
  // Evict requests
  // ---------------------------------------------------------------------------

  // Tag 2'b10 marks the evict of an invalidate and 2'b11 the write-back after
  // an error operation. Neither queues a fill.
  logic evict_hold, evict_error, evict_mshr0, evict_mshr1;

  assign evict_hold  = hold_valid & ~hold_issued;
  assign evict_error = ~evict_hold & error_hold_valid & ~error_hold_issued;
  assign evict_mshr0 = ~evict_hold & ~evict_error & (mshr_state[0] == MSHR_EVICT);
  assign evict_mshr1 = ~evict_hold & ~evict_error & ~evict_mshr0 & (mshr_state[1] == MSHR_EVICT);

  always_comb begin
    evict_req_valid    = evict_hold | evict_error | evict_mshr0 | evict_mshr1;
    evict_req_tag      = 2'b10;
    evict_req_cqn      = hold_cqn;
    evict_req_way      = hold_way;
    evict_req_victim   = 1'b1;
    evict_req_fill_cqn = hold_cqn;
    if (evict_error) begin
      evict_req_tag      = 2'b11;
      evict_req_cqn      = error_hold_cqn;
      evict_req_way      = error_hold_way;
      evict_req_fill_cqn = error_hold_cqn;
    end else if (!evict_hold) begin
      evict_req_tag      = {1'b0, evict_mshr1};
      evict_req_cqn      = mshr_victim_cqn[evict_mshr1];
      evict_req_way      = mshr_way[evict_mshr1];
      evict_req_victim   = mshr_victim[evict_mshr1];
      evict_req_fill_cqn = mshr_cqn[evict_mshr1];
    end
  end

  // The hold stays for two cycles after the grant. A lookup that read the
  // tags in the evict's P1 cycle or the one before reaches its victim choice
  // in that time and still sees the way valid.
  assign hold_issued = |hold_after;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_after <= '0;
    end else begin
      hold_after <= {hold_after[0], evict_grant & evict_hold};
      if (hold_after[1]) begin
        hold_valid <= 1'b0;
      end else if (inval_lookup && p3_hit && !entry_held) begin
        hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (inval_lookup && p3_hit && !entry_held) begin
      hold_cqn <= p3_cqn;
      hold_way <= p3_way;
    end
  end

  // An error operation that had to fill its CQ writes it back once it has
  // set the error state, so the CQ is not left cached. An invalidate may have
  // written the CQ back before its last write failed, and software then
  // rewrites the context in the store.
  logic error_lookup;
  logic error_to_hold;

  assign error_lookup  = p3_valid & (p3_op == OP_ERROR);
  assign error_to_hold = error_lookup & p3_hit & error_refill & ~error_hold_valid
                       & ~(hold_valid & (hold_cqn[5:0] == p3_cqn[5:0]) & (hold_way == p3_way));

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      error_refill <= 1'b0;
    end else if (error_lookup) begin
      error_refill <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (mshr_done[index] && mshr_source[index] == 2'd3) begin
          error_refill <= 1'b1;
        end
      end
    end
  end

  assign error_hold_issued = |error_hold_after;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      error_hold_valid <= 1'b0;
      error_hold_after <= '0;
    end else begin
      error_hold_after <= {error_hold_after[0], evict_grant & evict_error};
      if (error_hold_after[1]) begin
        error_hold_valid <= 1'b0;
      end else if (error_to_hold) begin
        error_hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (error_to_hold) begin
      error_hold_cqn <= p3_cqn;
      error_hold_way <= p3_way;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill order and responses
  // ---------------------------------------------------------------------------

  // The store answers fills in request order, so a two-entry queue of register
  // numbers tells which one a response belongs to
  logic [1:0] order_entry;
  logic [1:0] order_count;
  logic       order_head;
  logic       order_push;
  logic       response_valid;
  logic       response_owner;
  logic       response_accept;
  logic       response_release;

  logic       response_valid_next;

  assign order_push      = store_push & store_fill;
  assign order_head      = (order_count == 2'd2) ? order_entry[1] : order_entry[0];
  assign response_accept = cs_rsp_valid & cs_rsp_ready;

  // The response is read by the fill operation in P2 and P3
  assign response_release = p3_valid & (p3_op == OP_FILL);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      order_count <= '0;
    end else begin
      order_count <= order_count + 2'(order_push) - 2'(response_accept);
    end
  end

  // order_entry[0] is the newest
  always_ff @(posedge clk_gated) begin
    if (order_push) begin
      order_entry <= {order_entry[0], store_mshr};
    end
  end

  always_comb begin
    response_valid_next = response_valid;
    if (response_accept) begin
      response_valid_next = 1'b1;
    end else if (response_release) begin
      response_valid_next = 1'b0;
    end
  end

  // The response ready is a flop, low in reset and during the tag sweep
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      response_valid <= 1'b0;
      cs_rsp_ready   <= 1'b0;
    end else begin
      response_valid <= response_valid_next;
      cs_rsp_ready   <= core_ready & ~response_valid_next;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (response_accept) begin
      response_owner <= order_head;
      fill_context   <= cs_rsp_data;
    end
  end

  assign fill_req_valid = response_valid & (mshr_state[response_owner] == MSHR_READY);
  assign fill_req_mshr  = response_owner;
  assign fill_req_cqn   = mshr_cqn[response_owner];
  assign fill_req_way   = mshr_way[response_owner];

  // ---------------------------------------------------------------------------
  // Miss status register states
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_gated) begin
    for (int index = 0; index < 2; index++) begin
      if (reset) begin
        mshr_state[index] <= MSHR_FREE;
      end else begin
        case (mshr_state[index])
          MSHR_FREE: begin
            if (allocate && allocate_index == 1'(index)) begin
              mshr_state[index] <= MSHR_EVICT;
            end
          end
          MSHR_EVICT: begin
            if (evict_grant && !evict_hold && !evict_error && evict_mshr1 == 1'(index)) begin
              mshr_state[index] <= MSHR_WAIT;
            end
          end
          MSHR_WAIT: begin
            if (response_accept && order_head == 1'(index)) begin
              mshr_state[index] <= MSHR_READY;
            end
          end
          MSHR_READY: begin
            if (fill_grant && fill_req_mshr == 1'(index)) begin
              mshr_state[index] <= MSHR_FILLING;
            end
          end
          default: begin
            if (mshr_done[index]) begin
              mshr_state[index] <= MSHR_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (allocate) begin
      mshr_cqn[allocate_index]        <= p3_cqn;
      mshr_way[allocate_index]        <= victim_way;
      mshr_victim[allocate_index]     <= p3_tag_valid[victim_way];
      mshr_victim_cqn[allocate_index] <= {p3_tag_value[victim_way], p3_cqn[5:0]};
      mshr_source[allocate_index]     <= p3_source;
    end
  end

  // ---------------------------------------------------------------------------
  // Request queue to the store
  // ---------------------------------------------------------------------------

  // One entry carries an evict, a fill or both, sent evict first. Entries
  // shift towards entry 0, which drives the port straight from its flops.
  // When the evict of a combined entry is taken, the entry turns into its
  // fill in place.
  logic             queue_evict [QUEUE_DEPTH];
  logic             queue_fill [QUEUE_DEPTH];
  logic             queue_command [QUEUE_DEPTH];
  logic [CQN_W-1:0] queue_cqn [QUEUE_DEPTH];
  logic [CQN_W-1:0] queue_fill_cqn [QUEUE_DEPTH];
  logic [CTX_W-1:0] queue_data [QUEUE_DEPTH];
  logic [2:0]       queue_count;
  logic [2:0]       queue_count_next;
  logic [2:0]       queue_slot;
  logic             queue_push;
  logic             queue_pop;
  logic             queue_turn;
  logic             request_sent;

  assign queue_push    = store_push & (store_evict | store_fill);
  assign request_sent  = cs_req_valid & cs_req_ready;
  assign queue_turn    = request_sent & queue_evict[0] & queue_fill[0];
  assign queue_pop     = request_sent & ~queue_turn;
  assign queue_slot    = queue_count - 3'(queue_pop);
  assign cs_queue_free = 3'(QUEUE_DEPTH) - queue_count;

  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      queue_count  <= '0;
      cs_req_valid <= 1'b0;
    end else begin
      queue_count  <= queue_count_next;
      cs_req_valid <= queue_count_next != 3'd0;
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (queue_push && queue_slot == 3'(index)) begin
        queue_evict[index]    <= store_evict;
        queue_fill[index]     <= store_fill;
        queue_command[index]  <= store_command & ~store_fill & ~store_mshr;
        queue_cqn[index]      <= store_evict ? store_evict_cqn : store_fill_cqn;
        queue_fill_cqn[index] <= store_fill_cqn;
        queue_data[index]     <= store_evict ? store_data : '0;
      end else if (queue_pop && index < QUEUE_DEPTH - 1) begin
        queue_evict[index]    <= queue_evict[index + 1];
        queue_fill[index]     <= queue_fill[index + 1];
        queue_command[index]  <= queue_command[index + 1];
        queue_cqn[index]      <= queue_cqn[index + 1];
        queue_fill_cqn[index] <= queue_fill_cqn[index + 1];
        queue_data[index]     <= queue_data[index + 1];
      end else if (queue_turn && index == 0) begin
        queue_evict[index] <= 1'b0;
        queue_cqn[index]   <= queue_fill_cqn[index];
        queue_data[index]  <= '0;
      end
    end
  end

  assign cs_req_evict = queue_evict[0];
  assign cs_req_cqn   = queue_cqn[0];
  assign cs_req_data  = queue_data[0];
  assign miss_pulse   = request_sent & ~queue_evict[0];
  assign command_sent = request_sent & queue_command[0];

  // ---------------------------------------------------------------------------
  // Invalidates that find nothing cached
  // ---------------------------------------------------------------------------

  // An invalidate that finds nothing cached is done once the write-backs
  // queued ahead of it have been taken on cs_. Evicts in P4 and P5 at its
  // lookup reach the queue within two cycles, so the count is taken then.
  logic [1:0] drain_delay;
  logic [1:0] drain_left;
  logic [1:0] queue_evicts;
  logic       evict_sent;
  logic [1:0] drain_count;
  logic       drain_done;

  always_comb begin
    queue_evicts = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (3'(index) < queue_count && queue_evict[index]) begin
        queue_evicts = queue_evicts + 2'd1;
      end
    end
  end

  assign evict_sent  = request_sent & queue_evict[0];
  assign drain_count = drain_delay[1] ? queue_evicts : drain_left;
  assign drain_done  = (drain_delay[1] | (drain_left != 2'd0)) & (drain_count == 2'(evict_sent));

  assign command_done = drain_done | command_sent;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      drain_delay <= '0;
      drain_left  <= '0;
    end else begin
      drain_delay <= {drain_delay[0], inval_missed};
      if (drain_delay[1] || drain_left != 2'd0) begin
        drain_left <= drain_count - 2'(evict_sent);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status and activity
  // ---------------------------------------------------------------------------

  // Nothing waits at the store and no fill is pending, for STATUS.idle
  logic store_idle_next;

  assign store_idle_next = ~(|mshr_busy) & ~hold_valid & ~error_hold_valid & ~error_refill
                         & (queue_count_next == 3'd0)
                         & ~response_valid_next & (order_count == 2'd0);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      store_idle <= 1'b0;
    end else begin
      store_idle <= store_idle_next;
    end
  end

  assign active = reset | p3_valid | cs_rsp_valid | store_push | (|mshr_busy) | hold_valid
                | error_hold_valid | error_refill | command_wait | (|drain_delay) | (drain_left != 2'd0) | (store_idle != store_idle_next)
                | (|keep_valid)
                | response_valid | (queue_count != 3'd0) | (order_count != 2'd0)
                | (cs_rsp_ready != core_ready);

endmodule
