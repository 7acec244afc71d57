// =============================================================================
// proof_front.sv
// Front units behind their gates, with the pipeline's answers modelled
// =============================================================================

// -----------------------------------------------------------------------------
// Ingress
// -----------------------------------------------------------------------------

// The pipeline answers every completion, doorbell or error operation that
// enters P1 with a commit or a rewind in the next cycle, and nothing else
// (cqc_lookup, p2_commit and p2_rewind). Only whether it hit is free.
module proof_ingress
  import cqc_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  output logic                active,
  input  logic                core_ready,
  input  logic                accept_enable,
  input  logic                cpl_tx_valid,
  output logic                cpl_tx_ready,
  input  logic [CQN_W-1:0]    cpl_tx_cqn,
  input  logic [CQE_W-1:0]    cpl_tx_cqe,
  input  logic                cpl_rx_valid,
  output logic                cpl_rx_ready,
  input  logic [CQN_W-1:0]    cpl_rx_cqn,
  input  logic [CQE_W-1:0]    cpl_rx_cqe,
  input  logic                db_valid,
  output logic                db_ready,
  input  logic [CQN_W-1:0]    db_cqn,
  input  logic [IDX_W-1:0]    db_ci,
  input  logic                db_arm,
  input  logic                error_req_valid,
  output logic                error_req_ready,
  input  logic [CQN_W-1:0]    error_req_cqn,
  input  logic                fill_req_offer,
  input  logic                fill_req_mshr,
  input  logic [CQN_W-1:0]    fill_req_cqn,
  input  logic [1:0]          fill_req_way,
  output logic                fill_grant,
  input  logic                evict_req_valid,
  input  logic [1:0]          evict_req_tag,
  input  logic [CQN_W-1:0]    evict_req_cqn,
  input  logic [1:0]          evict_req_way,
  input  logic                evict_req_victim,
  input  logic [CQN_W-1:0]    evict_req_fill_cqn,
  output logic                evict_grant,
  input  logic                timer_req_valid,
  input  logic [7:0]          timer_req_entry,
  output logic                timer_grant,
  input  logic                command_req_offer,
  input  logic                command_req_inval,
  input  logic [CQN_W-1:0]    command_req_cqn,
  output logic                command_grant,
  input  logic [6:0]          free_slots,
  input  logic [3:0]          event_credit,
  input  logic [2:0]          cs_queue_free,
  input  logic [2:0]          inflight_events,
  input  logic [2:0]          inflight_evicts,
  output logic [3:0][CQN_W-1:0] candidate_cqn,
  output logic [3:0]          candidate_valid,
  input  logic [3:0]          candidate_open,
  input  logic [3:0][5:0]     candidate_slot,
  output logic [1:0]          join_valid,
  output logic [1:0][5:0]     join_slot,
  output logic [1:0][CQN_W-1:0] push_cqn,
  output logic [1:0]          push_valid,
  input  logic [1:0]          push_open,
  input  logic                decision_valid,
  input  logic [1:0]          decision_source,
  input  logic [1:0]          decision_kind,
  input  logic [1:0]          mshr_done,
  output logic                p1_valid,
  output op_t                 p1_op,
  output logic [1:0]          p1_source,
  output logic [CQN_W-1:0]    p1_cqn,
  output logic [1:0]          p1_way,
  output logic [1:0]          p1_tag,
  output logic                p1_victim,
  output logic [1:0]          p1_index,
  output logic [IDX_W:0]      p1_aux,
  input  logic [1:0]          cqe_source,
  input  logic [1:0]          cqe_index,
  output logic [CQE_W-1:0]    cqe,
  input  logic                p2_hit
);

  logic       ingress_clk;
  logic       p2_commit, p2_rewind;
  logic [1:0] p2_source;
  logic       answer_due;
  logic [1:0] answer_source;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_due <= 1'b0;
    end else begin
      answer_due <= p1_valid & ((p1_op == OP_CPL) | (p1_op == OP_DB) | (p1_op == OP_ERROR))
                  & ~(p2_rewind & (p1_source == p2_source));
    end
    answer_source <= p1_source;
  end

  // The fill unit and the registers hold a request until its grant
  // (cqc_fill, MSHR state READY; cqc_regs, command_req_valid). The timer
  // and the evict requests may be withdrawn.
  logic fill_req_valid, command_req_valid;
  logic fill_held, command_held;

  assign fill_req_valid    = fill_req_offer | fill_held;
  assign command_req_valid = command_req_offer | command_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_held    <= 1'b0;
      command_held <= 1'b0;
    end else begin
      fill_held    <= fill_req_valid & ~fill_grant;
      command_held <= command_req_valid & ~command_grant;
    end
  end

  assign p2_commit = answer_due & p2_hit;
  assign p2_rewind = answer_due & ~p2_hit;
  assign p2_source = answer_source;

  cqc_clock_gate u_gate_ingress (
    .clk       (clk),
    .enable    (active),
    .scan_en   (1'b0),
    .gated_clk (ingress_clk)
  );

  // The coalescer reads a join slot only with its valid, and the register
  // behind it loads every cycle, so the proof compares it only then.
  logic [1:0][5:0] join_slot_raw;

  assign join_slot[0] = join_valid[0] ? join_slot_raw[0] : '0;
  assign join_slot[1] = join_valid[1] ? join_slot_raw[1] : '0;

  cqc_ingress u_ingress (
    .clk_gated            (ingress_clk),
    .reset                (reset),
    .active               (active),
    .core_ready           (core_ready),
    .accept_enable        (accept_enable),
    .cpl_tx_valid         (cpl_tx_valid),
    .cpl_tx_ready         (cpl_tx_ready),
    .cpl_tx_cqn           (cpl_tx_cqn),
    .cpl_tx_cqe           (cpl_tx_cqe),
    .cpl_rx_valid         (cpl_rx_valid),
    .cpl_rx_ready         (cpl_rx_ready),
    .cpl_rx_cqn           (cpl_rx_cqn),
    .cpl_rx_cqe           (cpl_rx_cqe),
    .db_valid             (db_valid),
    .db_ready             (db_ready),
    .db_cqn               (db_cqn),
    .db_ci                (db_ci),
    .db_arm               (db_arm),
    .error_req_valid      (error_req_valid),
    .error_req_ready      (error_req_ready),
    .error_req_cqn        (error_req_cqn),
    .fill_req_valid       (fill_req_valid),
    .fill_req_mshr        (fill_req_mshr),
    .fill_req_cqn         (fill_req_cqn),
    .fill_req_way         (fill_req_way),
    .fill_grant           (fill_grant),
    .evict_req_valid      (evict_req_valid),
    .evict_req_tag        (evict_req_tag),
    .evict_req_cqn        (evict_req_cqn),
    .evict_req_way        (evict_req_way),
    .evict_req_victim     (evict_req_victim),
    .evict_req_fill_cqn   (evict_req_fill_cqn),
    .evict_grant          (evict_grant),
    .timer_req_valid      (timer_req_valid),
    .timer_req_entry      (timer_req_entry),
    .timer_grant          (timer_grant),
    .command_req_valid    (command_req_valid),
    .command_req_inval    (command_req_inval),
    .command_req_cqn      (command_req_cqn),
    .command_grant        (command_grant),
    .free_slots           (free_slots),
    .event_credit         (event_credit),
    .cs_queue_free        (cs_queue_free),
    .inflight_events      (inflight_events),
    .inflight_evicts      (inflight_evicts),
    .candidate_cqn        (candidate_cqn),
    .candidate_valid      (candidate_valid),
    .candidate_open       (candidate_open),
    .candidate_slot       (candidate_slot),
    .join_valid           (join_valid),
    .join_slot            (join_slot_raw),
    .push_cqn             (push_cqn),
    .push_valid           (push_valid),
    .push_open            (push_open),
    .p2_commit            (p2_commit),
    .p2_rewind            (p2_rewind),
    .p2_source            (p2_source),
    .decision_valid       (decision_valid),
    .decision_source      (decision_source),
    .decision_kind        (decision_kind),
    .mshr_done            (mshr_done),
    .p1_valid             (p1_valid),
    .p1_op                (p1_op),
    .p1_source            (p1_source),
    .p1_cqn               (p1_cqn),
    .p1_way               (p1_way),
    .p1_tag               (p1_tag),
    .p1_victim            (p1_victim),
    .p1_index             (p1_index),
    .p1_aux               (p1_aux),
    .cqe_source           (cqe_source),
    .cqe_index            (cqe_index),
    .cqe                  (cqe)
  );

endmodule

// -----------------------------------------------------------------------------
// Fill unit
// -----------------------------------------------------------------------------

// The ingress grants only a standing request (cqc_ingress, fill_grant and
// evict_grant), and the pipeline reports a fill done only for an MSHR whose
// fill it was granted and has not yet reported (cqc_context, mshr_done from
// an OP_FILL in P5). When a granted fill is done is free.
module proof_fill
  import cqc_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                core_ready,
  output logic                active,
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
  input  logic                p2_commit,
  input  logic                p2_rewind,
  input  logic [1:0]          p2_source,
  output logic                decision_valid,
  output logic [1:0]          decision_source,
  output logic [1:0]          decision_kind,
  output logic                command_done,
  output logic                command_retry,
  output logic                store_idle,
  output logic                evict_req_valid,
  output logic [1:0]          evict_req_tag,
  output logic [CQN_W-1:0]    evict_req_cqn,
  output logic [1:0]          evict_req_way,
  output logic                evict_req_victim,
  output logic [CQN_W-1:0]    evict_req_fill_cqn,
  output logic                fill_req_valid,
  output logic                fill_req_mshr,
  output logic [CQN_W-1:0]    fill_req_cqn,
  output logic [1:0]          fill_req_way,
  output logic [CTX_W-1:0]    fill_context,
  input  logic                store_push,
  input  logic                store_evict,
  input  logic [CQN_W-1:0]    store_evict_cqn,
  input  logic [CTX_W-1:0]    store_data,
  input  logic                store_fill,
  input  logic [CQN_W-1:0]    store_fill_cqn,
  input  logic                store_mshr,
  input  logic                store_command,
  output logic [2:0]          cs_queue_free,
  output logic                miss_pulse,
  output logic                cs_req_valid,
  input  logic                cs_req_ready,
  output logic                cs_req_evict,
  output logic [CQN_W-1:0]    cs_req_cqn,
  output logic [CTX_W-1:0]    cs_req_data,
  input  logic                cs_rsp_valid,
  output logic                cs_rsp_ready,
  input  logic [CTX_W-1:0]    cs_rsp_data,
  input  logic                grant_fill,
  input  logic                grant_evict,
  input  logic                done_fill,
  input  logic                done_which
);

  logic       fill_clk;
  logic       fill_grant, evict_grant;
  logic [1:0] mshr_done;
  logic [1:0] fill_granted;

  assign fill_grant  = grant_fill & fill_req_valid;
  assign evict_grant = grant_evict & evict_req_valid;

  // One fill reaches P5 at a time. With both granted either may come first.
  always_comb begin
    mshr_done = '0;
    if (done_fill && fill_granted != 2'b00) begin
      mshr_done[(fill_granted == 2'b11) ? done_which : fill_granted[1]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (reset || mshr_done[index]) begin
        fill_granted[index] <= 1'b0;
      end else if (fill_grant && fill_req_mshr == 1'(index)) begin
        fill_granted[index] <= 1'b1;
      end
    end
  end

  cqc_clock_gate u_gate_fill (
    .clk       (clk),
    .enable    (active),
    .scan_en   (1'b0),
    .gated_clk (fill_clk)
  );

  cqc_fill u_fill (
    .clk_gated            (fill_clk),
    .reset                (reset),
    .core_ready           (core_ready),
    .active               (active),
    .p3_valid             (p3_valid),
    .p3_op                (p3_op),
    .p3_source            (p3_source),
    .p3_cqn               (p3_cqn),
    .p3_way               (p3_way),
    .p3_hit               (p3_hit),
    .p3_miss              (p3_miss),
    .p3_tag_valid         (p3_tag_valid),
    .p3_tag_value         (p3_tag_value),
    .p3_recent            (p3_recent),
    .p3_last_way          (p3_last_way),
    .event_pending        (event_pending),
    .p2_commit            (p2_commit),
    .p2_rewind            (p2_rewind),
    .p2_source            (p2_source),
    .decision_valid       (decision_valid),
    .decision_source      (decision_source),
    .decision_kind        (decision_kind),
    .command_done         (command_done),
    .command_retry        (command_retry),
    .store_idle           (store_idle),
    .evict_req_valid      (evict_req_valid),
    .evict_req_tag        (evict_req_tag),
    .evict_req_cqn        (evict_req_cqn),
    .evict_req_way        (evict_req_way),
    .evict_req_victim     (evict_req_victim),
    .evict_req_fill_cqn   (evict_req_fill_cqn),
    .evict_grant          (evict_grant),
    .fill_req_valid       (fill_req_valid),
    .fill_req_mshr        (fill_req_mshr),
    .fill_req_cqn         (fill_req_cqn),
    .fill_req_way         (fill_req_way),
    .fill_grant           (fill_grant),
    .fill_context         (fill_context),
    .store_push           (store_push),
    .store_evict          (store_evict),
    .store_evict_cqn      (store_evict_cqn),
    .store_data           (store_data),
    .store_fill           (store_fill),
    .store_fill_cqn       (store_fill_cqn),
    .store_mshr           (store_mshr),
    .store_command        (store_command),
    .mshr_done            (mshr_done),
    .cs_queue_free        (cs_queue_free),
    .miss_pulse           (miss_pulse),
    .cs_req_valid         (cs_req_valid),
    .cs_req_ready         (cs_req_ready),
    .cs_req_evict         (cs_req_evict),
    .cs_req_cqn           (cs_req_cqn),
    .cs_req_data          (cs_req_data),
    .cs_rsp_valid         (cs_rsp_valid),
    .cs_rsp_ready         (cs_rsp_ready),
    .cs_rsp_data          (cs_rsp_data)
  );

endmodule
