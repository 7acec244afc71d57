// =============================================================================
// cqc_coalesce.sv
// Coalescing slots, slot match and CQE write
// =============================================================================

module cqc_coalesce
  import cqc_pkg::*;
#(
  parameter int SLOTS = 32
) (
  input  logic                       clk_gated,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       test_mode,
  output logic                       active,

  // Pipeline operation in P4
  input  p4_op_t                     p4_op,
  input  logic [CQE_W-1:0]           p4_cqe,

  // Slot ageing
  input  logic                       tick,
  input  logic [1:0]                 age_limit,

  // Slot credit
  output logic [6:0]                 free_slots,
  output logic                       slots_idle,

  // Open slots of the next completions of the ingress queues, and the slots
  // that completions in P2 and P3 will join
  input  logic [3:0][CQN_W-1:0]      candidate_cqn,
  input  logic [3:0]                 candidate_valid,
  output logic [3:0]                 candidate_open,
  output logic [3:0][5:0]            candidate_slot,
  input  logic [1:0]                 join_valid,
  input  logic [1:0][5:0]            join_slot,

  // Open slots of this cycle's handshakes, from the ports
  input  logic [1:0][CQN_W-1:0]      push_cqn,
  input  logic [1:0]                 push_valid,
  output logic [1:0]                 push_open,

  // CQE write into the data macros
  output logic                       write_valid,
  output logic [$clog2(SLOTS)-1:0]   write_slot,
  output logic [2:0]                 write_offset,
  output logic [CQE_W-1:0]           write_cqe,

  // Slot line address, written on allocation
  output logic                       line_valid,
  output logic [$clog2(SLOTS)-1:0]   line_slot,
  output logic [LINE_W-1:0]          line_address,

  // Closed slots in close order
  output logic                       close_valid,
  output logic [$clog2(SLOTS)-1:0]   close_slot,

  // Slot description for the drain
  input  logic [$clog2(SLOTS)-1:0]   info_slot,
  output logic [CQN_W-1:0]           info_cqn,
  output logic [EQN_W-1:0]           info_eqn,
  output logic [IDX_W-1:0]           info_pi,
  output logic [7:0]                 info_present,
  output logic [4:0]                 info_log2_size,
  output logic [SLOTS-1:0]           slot_discard,

  // Slots released by the drain
  input  logic                       sent_valid,
  input  logic [$clog2(SLOTS)-1:0]   sent_slot,
  input  logic                       dropped_valid,
  input  logic [$clog2(SLOTS)-1:0]   dropped_slot,

  // Event and error-operation requests to the tracker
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

  localparam int SLOT_W       = $clog2(SLOTS);
  localparam int PAIRS        = SLOTS / 16;
  localparam int PAIR_W       = (PAIRS > 1) ? $clog2(PAIRS) : 1;
  localparam int ORDER_W      = SLOTS * (SLOTS - 1) / 2;
  localparam int CLOSE_MARGIN = 6;
  localparam int LINE_IDX_W   = IDX_W - 3;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic int order_index(int first, int second);
    return first * SLOTS - (first * (first + 1)) / 2 + (second - first - 1);
  endfunction

  function automatic logic [SLOT_W-1:0] encode(logic [SLOTS-1:0] one_hot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (one_hot[k]) index = index | SLOT_W'(k);
    end
    return index;
  endfunction

  function automatic logic [SLOTS-1:0] lowest(logic [SLOTS-1:0] vector);
    return vector & (~vector + SLOTS'(1));
  endfunction

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]  slot_busy;
  logic [SLOTS-1:0]  slot_open;
  logic [SLOTS-1:0]  slot_closing;
  logic [SLOTS-1:0]  slot_newest;
  logic [SLOTS-1:0]  slot_drop;
  logic [1:0]        slot_age       [SLOTS];
  logic [CQN_W-1:0]  slot_cqn       [SLOTS];
  logic [EQN_W-1:0]  slot_eqn       [SLOTS];
  logic [4:0]        slot_log2_size [SLOTS];
  logic [IDX_W-1:0]  slot_pi        [SLOTS];
  logic [7:0]        slot_present   [SLOTS];

  // Allocation order, one bit per pair of slots (set: lower index allocated first)
  logic [ORDER_W-1:0] order_bits;

  logic [6:0]         free_count;

  // ---------------------------------------------------------------------------
  // P4 slot match
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] p4_match;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      p4_match[k] = slot_busy[k] & (slot_cqn[k] == p4_op.cqn);
    end
  end

  // ---------------------------------------------------------------------------
  // P5 registers
  // ---------------------------------------------------------------------------

  p4_op_t                p5_op;
  logic [CQE_W-1:0]      p5_cqe;
  logic [SLOTS-1:0]      p5_match;
  logic                  p5_open_any;
  logic                  result_open_any;
  logic                  p5_bypass;
  logic [PAIRS-1:0]      p5_bypass_pair;
  logic [LINE_IDX_W-1:0] p5_ring_mask;
  logic [SLOTS-1:0]      result_open;
  logic [SLOTS-1:0]      result_newest;
  logic                  bypass_next;

  assign bypass_next = p4_op.valid & p5_op.valid & (p4_op.cqn == p5_op.cqn);

  // The bypass selects the open slot that addresses the data macros. One copy
  // per macro pair keeps its long wires off the shared control flop.
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      p5_op.valid    <= 1'b0;
      p5_bypass      <= 1'b0;
      p5_bypass_pair <= '0;
    end else begin
      p5_op.valid    <= p4_op.valid;
      p5_bypass      <= bypass_next;
      p5_bypass_pair <= {PAIRS{bypass_next}};
    end
  end

  always_ff @(posedge clk_gated) begin
    if (p4_op.valid) begin
      p5_op.op          <= p4_op.op;
      p5_op.cqn         <= p4_op.cqn;
      p5_op.ring_base   <= p4_op.ring_base;
      p5_op.log2_size   <= p4_op.log2_size;
      p5_op.eqn         <= p4_op.eqn;
      p5_op.cqe_write   <= p4_op.cqe_write;
      p5_op.pi          <= p4_op.pi;
      p5_op.close       <= p4_op.close;
      p5_op.discard     <= p4_op.discard;
      p5_op.event_valid <= p4_op.event_valid;
      p5_op.event_kind  <= p4_op.event_kind;
      p5_op.event_pi    <= p4_op.event_pi;
      p5_match          <= p4_match;
      p5_open_any       <= |(p4_match & slot_open);
      p5_ring_mask      <= ~({LINE_IDX_W{1'b1}} << (p4_op.log2_size - 5'd3));
    end
    if (p4_op.valid & p4_op.cqe_write) begin
      p5_cqe <= p4_cqe;
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation pair
  // ---------------------------------------------------------------------------

  // New slots go to the macro pair with the fewest closed slots still to
  // drain, and among those to the one with the fewest open slots. The CQE
  // writes then keep off the pair that the drain reads, which needs both
  // macros of a pair for a beat, even when many lines close together.
  logic [PAIR_W-1:0] lightest_pair;
  logic [SLOTS-1:0]  lightest_mask;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      lightest_pair <= '0;
    end else begin
      logic [9:0]        fewest;
      logic [4:0]        draining;
      logic [4:0]        open;
      logic              room;
      logic [PAIR_W-1:0] lightest;
      fewest   = '1;
      lightest = '0;
      for (int p = 0; p < PAIRS; p++) begin
        draining = '0;
        open     = '0;
        room     = 1'b0;
        for (int k = 16 * p; k < 16 * p + 16; k++) begin
          draining = draining + 5'(slot_busy[k] & ~slot_open[k]);
          open     = open + 5'(slot_open[k]);
          room     = room | ~slot_busy[k];
        end
        if (room && {draining, open} < fewest) begin
          fewest   = {draining, open};
          lightest = PAIR_W'(p);
        end
      end
      lightest_pair <= lightest;
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      lightest_mask[k] = (k / 16) == int'(lightest_pair);
    end
  end

  // ---------------------------------------------------------------------------
  // P5 slot decision
  // ---------------------------------------------------------------------------

  // An operation that follows one of its own CQ takes the open and newest slot
  // from the previous result, because the P4 match missed that allocation.
  logic [SLOTS-1:0] open_vector;
  logic [SLOTS-1:0] newest_vector;
  logic [SLOTS-1:0] cq_vector;
  logic [SLOTS-1:0] free_pick;
  logic             open_any;
  logic             same_line;
  logic             cqe_write;
  logic             use_open;
  logic             allocate;
  logic [SLOTS-1:0] target;
  logic             close_request;
  logic             discard_request;
  logic [SLOTS-1:0] final_open;
  logic [SLOTS-1:0] final_newest;
  logic [SLOTS-1:0] op_close;
  logic [SLOTS-1:0] op_discard;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      open_vector[k] = p5_bypass_pair[k / 16] ? (result_open[k] & slot_open[k])
                                              : (p5_match[k] & slot_open[k]);
    end
    newest_vector = p5_bypass ? (result_newest & slot_busy) : (p5_match & slot_newest & slot_busy);
    cq_vector     = (p5_match | (p5_bypass ? result_newest : '0)) & slot_busy;
    free_pick     = (|(~slot_busy & lightest_mask)) ? lowest(~slot_busy & lightest_mask) : lowest(~slot_busy);

    // The open slot of a CQ always holds its CQE at PI - 1, so a CQE belongs
    // to it unless it starts a new line.
    open_any  = p5_bypass ? result_open_any : p5_open_any;
    same_line = open_any & (p5_op.pi[2:0] != 3'd0);

    cqe_write = p5_op.valid & p5_op.cqe_write;
    use_open  = cqe_write & same_line;
    allocate  = cqe_write & ~same_line;
    target    = use_open ? open_vector : free_pick;

    discard_request = p5_op.valid & (p5_op.discard | (p5_op.op == OP_ERROR));
    close_request   = p5_op.valid & (p5_op.close | p5_op.event_valid | discard_request |
                                     (p5_op.op == OP_FLUSH) | (p5_op.op == OP_INVAL) |
                                     (p5_op.op == OP_EVICT));

    final_open   = cqe_write ? target : open_vector;
    final_newest = allocate ? free_pick : newest_vector;

    op_close = '0;
    if (close_request | (cqe_write & (p5_op.pi[2:0] == 3'd7))) begin
      op_close = final_open;
    end
    if (allocate) begin
      op_close = op_close | open_vector;
    end
    op_discard = discard_request ? cq_vector : '0;
  end

  // ---------------------------------------------------------------------------
  // Open slots for the issue credit
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] candidate_match [4];
  logic [SLOTS-1:0] candidate_hold;
  logic [SLOTS-1:0] join_hold;

  always_comb begin
    candidate_hold = '0;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < SLOTS; k++) begin
        candidate_match[c][k] = candidate_valid[c] & slot_open[k] & (slot_cqn[k] == candidate_cqn[c]);
      end
      candidate_open[c] = |candidate_match[c];
      candidate_slot[c] = 6'(encode(candidate_match[c]));
      candidate_hold    = candidate_hold | candidate_match[c];
    end
    for (int k = 0; k < SLOTS; k++) begin
      join_hold[k] = (join_valid[0] & (join_slot[0] == 6'(k))) | (join_valid[1] & (join_slot[1] == 6'(k)));
    end
  end

  // ---------------------------------------------------------------------------
  // Age and pressure closes
  // ---------------------------------------------------------------------------

  logic [1:0]       limit;
  logic [SLOTS-1:0] age_close;
  logic [SLOTS-1:0] oldest_open;
  logic [SLOTS-1:0] oldest_closing;
  logic [6:0]       open_count;
  logic             pressure;
  logic [SLOTS-1:0] close_now;
  logic [SLOTS-1:0] spared;

  assign limit  = (age_limit == 2'd0) ? 2'd1 : age_limit;
  assign spared = (p4_op.valid ? p4_match : '0) | candidate_hold | join_hold;

  always_comb begin
    open_count = '0;
    for (int k = 0; k < SLOTS; k++) begin
      open_count = open_count + 7'(slot_open[k]);
      age_close[k] = slot_open[k] & (slot_age[k] >= limit);
    end
    pressure = (7'(SLOTS) - open_count) < 7'(CLOSE_MARGIN);
  end

  // Oldest open and oldest closing slot, from the allocation order
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      oldest_open[k]    = slot_open[k];
      oldest_closing[k] = slot_closing[k];
      for (int j = 0; j < SLOTS; j++) begin
        if (j < k) begin
          if (order_bits[order_index(j, k)]) begin
            oldest_open[k]    = oldest_open[k] & ~slot_open[j];
            oldest_closing[k] = oldest_closing[k] & ~slot_closing[j];
          end
        end else if (j > k) begin
          if (!order_bits[order_index(k, j)]) begin
            oldest_open[k]    = oldest_open[k] & ~slot_open[j];
            oldest_closing[k] = oldest_closing[k] & ~slot_closing[j];
          end
        end
      end
    end
    // Age and pressure spare an open slot that a completion counted as joining
    // it will find in P5. The slot is spared while the completion waits at the
    // head of its queue, in P2 and P3 by its index and in P4 by its CQ.
    close_now = op_close | ((age_close | (pressure ? oldest_open : '0)) & ~spared);
  end

  // A handshake of this cycle is not spared from the closes above, so it
  // counts as joining only a slot that age and pressure cannot close now.
  // From the next cycle on it is a candidate and spared.
  logic [SLOTS-1:0] push_safe;

  always_comb begin
    push_safe = slot_open & ~age_close & ~(pressure ? oldest_open : '0);
    for (int p = 0; p < 2; p++) begin
      push_open[p] = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        push_open[p] |= push_valid[p] & push_safe[k] & (slot_cqn[k] == push_cqn[p]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state update
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] release_now;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      release_now[k] = (sent_valid & (sent_slot == SLOT_W'(k))) |
                       (dropped_valid & (dropped_slot == SLOT_W'(k)));
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      slot_busy    <= '0;
      slot_open    <= '0;
      slot_closing <= '0;
      slot_newest  <= '0;
      slot_drop    <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        slot_age[k] <= '0;
      end
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (allocate & free_pick[k]) begin
          slot_busy[k]   <= 1'b1;
          slot_newest[k] <= 1'b1;
          slot_drop[k]   <= 1'b0;
          slot_age[k]    <= 2'd0;
        end else begin
          if (release_now[k]) slot_busy[k] <= 1'b0;
          if (allocate & newest_vector[k]) slot_newest[k] <= 1'b0;
          if (op_discard[k]) slot_drop[k] <= 1'b1;
          if (tick & slot_open[k] & (slot_age[k] != 2'd3)) slot_age[k] <= slot_age[k] + 2'd1;
        end

        slot_open[k]    <= (slot_open[k] | (allocate & free_pick[k])) & ~close_now[k];
        slot_closing[k] <= (slot_closing[k] & ~oldest_closing[k]) | (close_now[k] & (slot_open[k] | (allocate & free_pick[k])));
      end
    end
  end

  // Slot description and allocation order change only with a CQE write in P5,
  // so they sit behind a gate of their own below the unit gate.
  logic slot_store_enable;
  logic slot_store_clk;

  assign slot_store_enable = reset | (p5_op.valid & p5_op.cqe_write);

  cqc_clock_gate u_gate_slot_store (
    .clk       (clk_gated),
    .enable    (slot_store_enable),
    .scan_en   (scan_en),
    .gated_clk (slot_store_clk)
  );

  // Slot description, loaded on allocation and on each CQE
  always_ff @(posedge slot_store_clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (allocate & free_pick[k]) begin
        slot_cqn[k]       <= p5_op.cqn;
        slot_eqn[k]       <= p5_op.eqn;
        slot_log2_size[k] <= p5_op.log2_size;
        slot_pi[k]        <= p5_op.pi;
        slot_present[k]   <= 8'(1) << p5_op.pi[2:0];
      end else if (use_open & target[k]) begin
        slot_pi[k]        <= p5_op.pi;
        slot_present[k]   <= slot_present[k] | (8'(1) << p5_op.pi[2:0]);
      end
    end
  end

  // Allocation order: every other slot is older than the one allocated
  always_ff @(posedge slot_store_clk) begin
    if (reset) begin
      order_bits <= '0;
    end else if (allocate) begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = i + 1; j < SLOTS; j++) begin
          if (free_pick[j]) order_bits[order_index(i, j)] <= 1'b1;
          if (free_pick[i]) order_bits[order_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (p5_op.valid) begin
      result_open     <= final_open & ~close_now;
      result_newest   <= final_newest;
      result_open_any <= cqe_write ? ~(close_request | (p5_op.pi[2:0] == 3'd7)) : (open_any & ~close_request);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot credit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      free_count <= 7'(SLOTS);
    end else begin
      free_count <= free_count - 7'(allocate) + 7'(sent_valid) + 7'(dropped_valid);
    end
  end

  assign free_slots = free_count;
  assign slots_idle = (free_count == 7'(SLOTS));

  // ---------------------------------------------------------------------------
  // CQE write
  // ---------------------------------------------------------------------------

  assign write_valid  = cqe_write;
  assign write_slot   = encode(target);
  assign write_offset = p5_op.pi[2:0];
  assign write_cqe    = p5_cqe;

  // ---------------------------------------------------------------------------
  // Line address of a new slot
  // ---------------------------------------------------------------------------

  logic [LINE_IDX_W-1:0] ring_line;

  assign ring_line = p5_op.pi[IDX_W-1:3] & p5_ring_mask;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= allocate;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (allocate) begin
      line_slot    <= encode(free_pick);
      line_address <= {p5_op.ring_base, 4'd0} + LINE_W'(ring_line);
    end
  end

  // ---------------------------------------------------------------------------
  // Close queue feed
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= |slot_closing;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (|slot_closing) begin
      close_slot <= encode(oldest_closing);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot description read
  // ---------------------------------------------------------------------------

  always_comb begin
    info_cqn       = '0;
    info_eqn       = '0;
    info_pi        = '0;
    info_present   = '0;
    info_log2_size = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (info_slot == SLOT_W'(k)) begin
        info_cqn       = slot_cqn[k];
        info_eqn       = slot_eqn[k];
        info_pi        = slot_pi[k];
        info_present   = slot_present[k];
        info_log2_size = slot_log2_size[k];
      end
    end
  end

  assign slot_discard = slot_drop;

  // ---------------------------------------------------------------------------
  // Requests to the tracker
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= p5_op.valid & (p5_op.event_valid | (p5_op.op == OP_ERROR));
    end
  end

  always_ff @(posedge clk_gated) begin
    if (p5_op.valid) begin
      request_cqn      <= p5_op.cqn;
      request_eqn      <= p5_op.eqn;
      request_event    <= p5_op.event_valid;
      request_kind     <= p5_op.event_kind;
      request_pi       <= p5_op.event_pi;
      request_on_slot  <= allocate | (|newest_vector);
      request_slot     <= allocate ? encode(free_pick) : encode(newest_vector);
      request_error_op <= p5_op.op == OP_ERROR;
    end
  end

  // Open slots alone need the clock only for an age tick or a close. The cycle
  // after any activity stays clocked for registers that follow the slot state
  // a cycle late, such as the lightest pair.
  logic busy;
  logic busy_last;
  logic any_open;

  assign any_open = |slot_open;
  assign busy     = reset | p4_op.valid | p5_op.valid | request_valid | line_valid |
                    close_valid | (|slot_closing) | (|age_close) | sent_valid | dropped_valid |
                    (any_open & (tick | pressure));

  always_ff @(posedge clk_gated) begin
    busy_last <= busy;
  end

  assign active = busy | busy_last;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk_gated) begin
    if (!reset && !test_mode) begin
      assert (!allocate || (|free_pick))
        else $error("CQE written with no free slot");
      assert (!(allocate | use_open) || slot_store_enable)
        else $error("slot store written behind a closed gate");
    end
  end
`endif

endmodule
