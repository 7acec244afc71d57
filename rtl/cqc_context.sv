// =============================================================================
// cqc_context.sv
// Context arrays, forwarding, PI update and event decision
// =============================================================================

module cqc_context
  import cqc_pkg::*;
(
  input  logic                clk_gated,
  input  logic                reset,
  input  logic                test_mode,
  output logic                active,

  // Operation entering P2
  input  logic                p1_enter,
  input  op_t                 p1_op,

  // Array access in P2
  input  logic                p2_valid,
  input  op_t                 p2_op,
  input  logic                p2_read,
  input  logic                p2_static_write,
  input  logic [7:0]          p2_entry,

  // Operation in P3
  input  logic                p3_valid,
  input  op_t                 p3_op,
  input  logic [CQN_W-1:0]    p3_cqn,
  input  logic [1:0]          p3_way,
  input  logic [1:0]          p3_source,
  input  logic [1:0]          p3_tag,
  input  logic [1:0]          p3_index,
  input  logic                p3_hit,
  input  logic [IDX_W:0]      p3_aux,

  // Context from the store for a fill
  input  logic [CTX_W-1:0]    fill_context,

  // Operation to the back in P4, with the ingress entry that holds its CQE
  output p4_op_t              p4_op,
  output logic [1:0]          p4_source,
  output logic [1:0]          p4_index,

  // Results in P5
  output logic                timer_update,
  output logic [7:0]          timer_entry,
  output logic                timer_start,
  output logic                timer_stop,
  output logic [1:0]          timer_period,
  output logic                store_push,
  output logic                store_evict,
  output logic [CQN_W-1:0]    store_evict_cqn,
  output logic [CTX_W-1:0]    store_data,
  output logic                store_fill,
  output logic [CQN_W-1:0]    store_fill_cqn,
  output logic                store_mshr,
  output logic                store_command,
  output logic [1:0]          mshr_done,
  output logic                command_done,
  output logic                overflow_pulse,

  // Operations in P2 to P5 for the issue credits
  output logic [2:0]          inflight_events,
  output logic [2:0]          inflight_evicts
);

  // ---------------------------------------------------------------------------
  // Static array
  // ---------------------------------------------------------------------------

  logic [63:0] static_read_data;

  // A fill writes the static half in its own P2, so the next operation reads it
  cqc_sram_static u_static (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (p2_read | p2_static_write),
    .write      (p2_static_write),
    .address    (p2_entry),
    .write_data (fill_context[63:0]),
    .read_data  (static_read_data)
  );

  // ---------------------------------------------------------------------------
  // Dynamic arrays
  // ---------------------------------------------------------------------------

  // Entry {way, set} sits in macro way[1] at row {way[0], set}
  logic               write_back;
  logic [7:0]         write_entry;
  ctx_dynamic_t       write_state;
  logic [63:0]        dynamic_read_data [2];

  cqc_sram_dynamic u_dyn0 (
    .clk           (clk_gated),
    .test_mode     (test_mode),
    .read_enable   (p2_read & ~p2_entry[7]),
    .read_address  (p2_entry[6:0]),
    .read_data     (dynamic_read_data[0]),
    .write_enable  (write_back & ~write_entry[7]),
    .write_address (write_entry[6:0]),
    .write_data    (write_state)
  );

  cqc_sram_dynamic u_dyn1 (
    .clk           (clk_gated),
    .test_mode     (test_mode),
    .read_enable   (p2_read & p2_entry[7]),
    .read_address  (p2_entry[6:0]),
    .read_data     (dynamic_read_data[1]),
    .write_enable  (write_back & write_entry[7]),
    .write_address (write_entry[6:0]),
    .write_data    (write_state)
  );

  // ---------------------------------------------------------------------------
  // Forwarding match in P3
  // ---------------------------------------------------------------------------

  // P4, P5 and the previous write-back hold states that the P2 read missed.
  // A write in the cycle of the read is not seen by it, so WB1 is needed.
  logic         p4_valid;
  logic         p4_writes;
  logic [7:0]   p4_entry;
  logic         p5_valid;
  logic         p5_writes;
  logic [7:0]   p5_entry;
  ctx_dynamic_t p5_state;
  logic         wb1_writes;
  logic [7:0]   wb1_entry;
  ctx_dynamic_t wb1_state;
  logic         wb2_writes;
  ctx_dynamic_t wb2_state;

  logic [7:0]   p3_entry;
  logic         p3_writes;
  logic         match_p4, match_p5, match_wb1;
  ctx_static_t  p3_static;
  ctx_dynamic_t p3_state;

  assign p3_entry = {p3_way, p3_cqn[5:0]};

  always_comb begin
    case (p3_op)
      OP_CPL, OP_DB, OP_ERROR, OP_TIMER: p3_writes = p3_valid & p3_hit;
      OP_FILL:                           p3_writes = p3_valid;
      default:                           p3_writes = 1'b0;
    endcase
  end

  assign match_p4  = p4_valid & p4_writes & (p4_entry == p3_entry);
  assign match_p5  = p5_valid & p5_writes & (p5_entry == p3_entry);
  assign match_wb1 = wb1_writes & (wb1_entry == p3_entry);

  assign p3_static = (p3_op == OP_FILL) ? fill_context[63:0] : static_read_data;
  assign p3_state  = (p3_op == OP_FILL) ? fill_context[127:64] : dynamic_read_data[p3_way[1]];

  // ---------------------------------------------------------------------------
  // P4 register
  // ---------------------------------------------------------------------------

  op_t              p4_op_code;
  logic [CQN_W-1:0] p4_cqn;
  logic [1:0]       p4_tag;
  logic             p4_hit;
  logic [IDX_W:0]   p4_aux;
  ctx_static_t      p4_static;
  ctx_dynamic_t     p4_base;
  logic             p4_from_p5, p4_from_wb1, p4_from_wb2, p4_from_base;
  logic [IDX_W-1:0] p4_size_mask;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (p3_valid) begin
      p4_op_code   <= p3_op;
      p4_cqn       <= p3_cqn;
      p4_entry     <= p3_entry;
      p4_tag       <= p3_tag;
      p4_hit       <= p3_hit;
      p4_writes    <= p3_writes;
      p4_source    <= p3_source;
      p4_index     <= p3_index;
      p4_aux       <= p3_aux;
      p4_static    <= p3_static;
      p4_base      <= p3_state;
      p4_from_p5   <= match_p4 & (p3_op != OP_FILL);
      p4_from_wb1  <= match_p5 & ~match_p4 & (p3_op != OP_FILL);
      p4_from_wb2  <= match_wb1 & ~match_p5 & ~match_p4 & (p3_op != OP_FILL);
      p4_from_base <= ~(match_p4 | match_p5 | match_wb1) | (p3_op == OP_FILL);
    end
  end

  // Ring size as a mask of the occupancy bits at or above log2 size
  always_ff @(posedge clk_gated) begin
    if (p3_valid) begin
      for (int index = 0; index < IDX_W; index++) begin
        p4_size_mask[index] <= 5'(index) >= p3_static.log2_size;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Update in P4
  // ---------------------------------------------------------------------------

  // The newest state goes straight into the increment, the one-cycle loop of
  // back-to-back completions to one CQ
  ctx_dynamic_t     state;
  ctx_dynamic_t     next_state;
  logic [IDX_W-1:0] occupancy;
  logic [IDX_W-1:0] pi_plus_one;
  logic [5:0]       pending_plus_one;
  logic [5:0]       moderation_count;
  logic             ring_full;
  logic             cqe_write;
  logic             drop_counted;
  logic             event_valid;
  logic [1:0]       event_kind;
  logic [IDX_W-1:0] event_pi;
  logic             close;
  logic             discard;
  logic             to_back;
  logic             was_timed;
  logic [IDX_W-1:0] db_ci;
  logic             db_arm;

  // One-hot select of the newest state
  assign state = ({64{p4_from_p5}} & p5_state)
               | ({64{p4_from_wb1}} & wb1_state)
               | ({64{p4_from_wb2}} & wb2_state)
               | ({64{p4_from_base}} & p4_base);

  assign occupancy        = state.pi - state.ci;
  assign ring_full        = |(occupancy & p4_size_mask);
  assign pi_plus_one      = state.pi + 24'd1;
  assign pending_plus_one = (state.pending == 6'd63) ? 6'd63 : state.pending + 6'd1;
  assign moderation_count = (p4_static.mod_count == 6'd0) ? 6'd1 : p4_static.mod_count;
  assign db_ci            = p4_aux[IDX_W-1:0];
  assign db_arm           = p4_aux[IDX_W];

  always_comb begin
    next_state   = state;
    cqe_write    = 1'b0;
    drop_counted = 1'b0;
    event_valid  = 1'b0;
    event_kind   = EV_COMPLETION;
    event_pi     = state.pi;
    close        = 1'b0;
    discard      = 1'b0;
    to_back      = p4_valid & p4_hit;

    case (p4_op_code)
      OP_CPL: begin
        if (state.error) begin
          drop_counted = 1'b0;
        end else if (state.overflow) begin
          drop_counted = 1'b1;
        end else if (ring_full) begin
          drop_counted        = 1'b1;
          next_state.overflow = 1'b1;
          event_valid         = 1'b1;
          event_kind          = EV_OVERFLOW;
        end else begin
          cqe_write          = 1'b1;
          next_state.pi      = pi_plus_one;
          next_state.pending = pending_plus_one;
          event_pi           = pi_plus_one;
          if (state.armed && pending_plus_one >= moderation_count) begin
            event_valid        = 1'b1;
            next_state.armed   = 1'b0;
            next_state.pending = '0;
          end
        end
      end

      OP_DB: begin
        next_state.ci = db_ci;
        if (db_arm && !state.error) begin
          if (state.pi != db_ci) begin
            event_valid        = 1'b1;
            next_state.armed   = 1'b0;
            next_state.pending = '0;
          end else begin
            next_state.armed = 1'b1;
          end
        end
      end

      OP_TIMER, OP_EVICT: begin
        if (state.armed && state.pending != '0 && !state.error) begin
          event_valid        = 1'b1;
          next_state.armed   = 1'b0;
          next_state.pending = '0;
        end
      end

      OP_ERROR: begin
        next_state.error = 1'b1;
        discard          = 1'b1;
      end

      OP_FLUSH: ;

      default: to_back = 1'b0;
    endcase

    close = event_valid | (p4_op_code == OP_FLUSH) | (p4_op_code == OP_EVICT);
  end

  assign was_timed = state.armed & (state.pending != '0) & ~state.error & (p4_static.mod_period != 2'd0);

  // Static fields come from P4 registers, the rest follow the update
  always_comb begin
    p4_op.valid       = to_back;
    p4_op.op          = p4_op_code;
    p4_op.cqn         = p4_cqn;
    p4_op.ring_base   = p4_static.ring_base;
    p4_op.log2_size   = p4_static.log2_size;
    p4_op.eqn         = p4_static.eqn;
    p4_op.cqe_write   = to_back & cqe_write;
    p4_op.pi          = state.pi;
    p4_op.close       = to_back & close;
    p4_op.discard     = to_back & discard;
    p4_op.event_valid = to_back & event_valid;
    p4_op.event_kind  = event_kind;
    p4_op.event_pi    = event_pi;
  end

  // ---------------------------------------------------------------------------
  // P5 register
  // ---------------------------------------------------------------------------

  op_t              p5_op_code;
  logic [1:0]       p5_tag;
  logic             p5_hit;
  logic [CQN_W-1:0] p5_cqn;
  logic [CQN_W-1:0] p5_fill_cqn;
  ctx_static_t      p5_static;
  logic             p5_was_timed;
  logic             p5_is_timed;
  logic             p5_start;
  logic             p5_stop;
  logic             p5_overflow;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (p4_valid) begin
      p5_op_code   <= p4_op_code;
      p5_tag       <= p4_tag;
      p5_hit       <= p4_hit;
      p5_cqn       <= p4_cqn;
      p5_fill_cqn  <= p4_aux[CQN_W-1:0];
      p5_entry     <= p4_entry;
      p5_writes    <= p4_writes;
      p5_state     <= next_state;
      p5_static    <= p4_static;
      p5_was_timed <= was_timed;
      p5_overflow  <= to_back & drop_counted;
    end
  end

  // Timer start and stop are decoded from the written-back state to keep the
  // forwarding select of P4 off the timer path
  assign p5_is_timed = p5_state.armed & (p5_state.pending != '0) & ~p5_state.error
                     & (p5_static.mod_period != 2'd0);
  assign p5_start    = p5_is_timed & (~p5_was_timed | (p5_op_code == OP_FILL));
  assign p5_stop     = ~p5_is_timed | (p5_op_code == OP_EVICT);

  // ---------------------------------------------------------------------------
  // Write-back in P5
  // ---------------------------------------------------------------------------

  assign write_back  = p5_valid & p5_writes;
  assign write_entry = p5_entry;
  assign write_state = p5_state;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      wb1_writes <= 1'b0;
      wb2_writes <= 1'b0;
    end else begin
      wb1_writes <= write_back;
      wb2_writes <= wb1_writes;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (write_back) begin
      wb1_entry <= p5_entry;
      wb1_state <= p5_state;
    end
    if (wb1_writes) begin
      wb2_state <= wb1_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Results in P5
  // ---------------------------------------------------------------------------

  logic p5_evict;

  assign p5_evict = p5_valid & (p5_op_code == OP_EVICT);

  assign timer_update = (write_back | (p5_evict & p5_hit)) & (p5_start | p5_stop);
  assign timer_entry  = p5_entry;
  assign timer_start  = p5_start & ~p5_evict;
  assign timer_stop   = p5_stop | p5_evict;
  assign timer_period = p5_static.mod_period;

  assign store_push      = p5_evict;
  assign store_evict     = p5_hit;
  assign store_evict_cqn = p5_cqn;
  assign store_data      = {p5_state, p5_static};
  assign store_fill      = ~p5_tag[1];
  assign store_fill_cqn  = p5_fill_cqn;
  assign store_mshr      = p5_tag[0];
  assign store_command   = p5_tag[1];

  always_comb begin
    mshr_done = '0;
    if (p5_valid && p5_op_code == OP_FILL) begin
      mshr_done[p5_tag[0]] = 1'b1;
    end
  end

  assign command_done   = p5_valid & (p5_op_code == OP_FLUSH);
  assign overflow_pulse = p5_valid & p5_overflow;

  // ---------------------------------------------------------------------------
  // Operations in flight
  // ---------------------------------------------------------------------------

  // The counts are registered from the operations that will stand in P2 to P5
  // next cycle, to keep the adders out of the arbiter path. Event operations
  // are counted for one more cycle, because the tracker's credit takes in a
  // request from P5 one cycle after it has left P5.
  function automatic logic raises_event(input op_t op);
    return (op == OP_CPL) | (op == OP_DB) | (op == OP_TIMER) | (op == OP_EVICT) | (op == OP_INVAL);
  endfunction

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      inflight_events      <= '0;
      inflight_evicts      <= '0;
    end else begin
      inflight_events      <= 3'(p1_enter & raises_event(p1_op))
                            + 3'(p2_valid & raises_event(p2_op))
                            + 3'(p3_valid & raises_event(p3_op))
                            + 3'(p4_valid & raises_event(p4_op_code))
                            + 3'(p5_valid & raises_event(p5_op_code));
      inflight_evicts      <= 3'(p1_enter & (p1_op == OP_EVICT))
                            + 3'(p2_valid & (p2_op == OP_EVICT))
                            + 3'(p3_valid & (p3_op == OP_EVICT))
                            + 3'(p4_valid & (p4_op_code == OP_EVICT));
    end
  end

  // An event operation stays counted for a cycle after P5, so the count must
  // be clocked once more to clear it
  assign active = reset | p2_valid | p3_valid | p4_valid | p5_valid | wb1_writes | wb2_writes |
                  (inflight_events != 3'd0);

endmodule
