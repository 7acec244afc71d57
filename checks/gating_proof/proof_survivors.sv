// =============================================================================
// proof_survivors.sv
// Wrappers for the proofs of mutant survivors 7, 28 and 91
// =============================================================================

// The context unit forms its P4 operation in one always_comb block
// (cqc_context, next_state and p4_op). A CQE write comes only with OP_CPL,
// a discard with every OP_ERROR and only with it, an event only with a
// completion, doorbell, timer or evict, a close only with an event, a flush
// or an evict, and OP_INVAL and OP_FILL never reach the back. The wrapper
// gives the coalescer exactly such operations. Every other field is free.
module proof_coalesce_p4
  import cqc_pkg::*;
#(
  parameter int SLOTS = 32
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  output logic active,
  input  p4_op_t p4_op,
  input  logic [CQE_W-1:0] p4_cqe,
  input  logic tick,
  input  logic [1:0] age_limit,
  output logic [6:0] free_slots,
  output logic slots_idle,
  output logic write_valid,
  output logic [$clog2(SLOTS)-1:0] write_slot,
  output logic [2:0] write_offset,
  output logic [CQE_W-1:0] write_cqe,
  output logic line_valid,
  output logic [$clog2(SLOTS)-1:0] line_slot,
  output logic [LINE_W-1:0] line_address,
  output logic close_valid,
  output logic [$clog2(SLOTS)-1:0] close_slot,
  input  logic [$clog2(SLOTS)-1:0] info_slot,
  output logic [CQN_W-1:0] info_cqn,
  output logic [EQN_W-1:0] info_eqn,
  output logic [IDX_W-1:0] info_pi,
  output logic [7:0] info_present,
  output logic [4:0] info_log2_size,
  output logic [SLOTS-1:0] slot_discard,
  input  logic sent_valid,
  input  logic [$clog2(SLOTS)-1:0] sent_slot,
  input  logic dropped_valid,
  input  logic [$clog2(SLOTS)-1:0] dropped_slot,
  output logic request_valid,
  output logic [CQN_W-1:0] request_cqn,
  output logic [EQN_W-1:0] request_eqn,
  output logic request_event,
  output logic [1:0] request_kind,
  output logic [IDX_W-1:0] request_pi,
  output logic request_on_slot,
  output logic [$clog2(SLOTS)-1:0] request_slot,
  output logic request_error_op
);
  p4_op_t p4_op_top;
  logic   op_known, event_op;
  logic   coalesce_clk;

  always_comb begin
    op_known  = (p4_op.op != OP_INVAL) & (p4_op.op != OP_FILL);
    event_op  = (p4_op.op == OP_CPL) | (p4_op.op == OP_DB) | (p4_op.op == OP_TIMER) | (p4_op.op == OP_EVICT);
    p4_op_top = p4_op;
    p4_op_top.valid       = p4_op.valid & op_known;
    p4_op_top.cqe_write   = p4_op_top.valid & p4_op.cqe_write & (p4_op.op == OP_CPL);
    p4_op_top.discard     = p4_op_top.valid & (p4_op.op == OP_ERROR);
    p4_op_top.event_valid = p4_op_top.valid & p4_op.event_valid & event_op;
    p4_op_top.close       = p4_op_top.event_valid | (p4_op_top.valid & ((p4_op.op == OP_FLUSH) | (p4_op.op == OP_EVICT)));
  end

  cqc_clock_gate u_gate_unit (
    .clk       (clk),
    .enable    (active | reset | p4_op_top.valid | sent_valid | dropped_valid),
    .scan_en   (scan_en),
    .gated_clk (coalesce_clk)
  );

  cqc_coalesce #(.SLOTS(SLOTS)) u_coalesce (
    .clk_gated (coalesce_clk),
    .reset (reset),
    .scan_en (scan_en),
    .test_mode (1'b0),
    .active (active),
    .p4_op (p4_op_top),
    .p4_cqe (p4_cqe),
    .tick (tick),
    .age_limit (age_limit),
    .free_slots (free_slots),
    .slots_idle (slots_idle),
    .candidate_cqn ('0),
    .candidate_valid ('0),
    .candidate_open (),
    .candidate_slot (),
    .join_valid ('0),
    .join_slot ('0),
    .push_cqn ('0),
    .push_valid ('0),
    .push_open (),
    .write_valid (write_valid),
    .write_slot (write_slot),
    .write_offset (write_offset),
    .write_cqe (write_cqe),
    .line_valid (line_valid),
    .line_slot (line_slot),
    .line_address (line_address),
    .close_valid (close_valid),
    .close_slot (close_slot),
    .info_slot (info_slot),
    .info_cqn (info_cqn),
    .info_eqn (info_eqn),
    .info_pi (info_pi),
    .info_present (info_present),
    .info_log2_size (info_log2_size),
    .slot_discard (slot_discard),
    .sent_valid (sent_valid),
    .sent_slot (sent_slot),
    .dropped_valid (dropped_valid),
    .dropped_slot (dropped_slot),
    .request_valid (request_valid),
    .request_cqn (request_cqn),
    .request_eqn (request_eqn),
    .request_event (request_event),
    .request_kind (request_kind),
    .request_pi (request_pi),
    .request_on_slot (request_on_slot),
    .request_slot (request_slot),
    .request_error_op (request_error_op)
  );
endmodule

// The same coalescer with any P4 operation, the failing case of the proof
module proof_coalesce_free
  import cqc_pkg::*;
#(
  parameter int SLOTS = 32
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  output logic active,
  input  p4_op_t p4_op,
  input  logic [CQE_W-1:0] p4_cqe,
  input  logic tick,
  input  logic [1:0] age_limit,
  output logic [6:0] free_slots,
  output logic slots_idle,
  output logic write_valid,
  output logic [$clog2(SLOTS)-1:0] write_slot,
  output logic [2:0] write_offset,
  output logic [CQE_W-1:0] write_cqe,
  output logic line_valid,
  output logic [$clog2(SLOTS)-1:0] line_slot,
  output logic [LINE_W-1:0] line_address,
  output logic close_valid,
  output logic [$clog2(SLOTS)-1:0] close_slot,
  input  logic [$clog2(SLOTS)-1:0] info_slot,
  output logic [CQN_W-1:0] info_cqn,
  output logic [EQN_W-1:0] info_eqn,
  output logic [IDX_W-1:0] info_pi,
  output logic [7:0] info_present,
  output logic [4:0] info_log2_size,
  output logic [SLOTS-1:0] slot_discard,
  input  logic sent_valid,
  input  logic [$clog2(SLOTS)-1:0] sent_slot,
  input  logic dropped_valid,
  input  logic [$clog2(SLOTS)-1:0] dropped_slot,
  output logic request_valid,
  output logic [CQN_W-1:0] request_cqn,
  output logic [EQN_W-1:0] request_eqn,
  output logic request_event,
  output logic [1:0] request_kind,
  output logic [IDX_W-1:0] request_pi,
  output logic request_on_slot,
  output logic [$clog2(SLOTS)-1:0] request_slot,
  output logic request_error_op
);
  p4_op_t p4_op_top;
  logic   coalesce_clk;

  assign p4_op_top = p4_op;

  cqc_clock_gate u_gate_unit (
    .clk       (clk),
    .enable    (active | reset | p4_op_top.valid | sent_valid | dropped_valid),
    .scan_en   (scan_en),
    .gated_clk (coalesce_clk)
  );

  cqc_coalesce #(.SLOTS(SLOTS)) u_coalesce (
    .clk_gated (coalesce_clk),
    .reset (reset),
    .scan_en (scan_en),
    .test_mode (1'b0),
    .active (active),
    .p4_op (p4_op_top),
    .p4_cqe (p4_cqe),
    .tick (tick),
    .age_limit (age_limit),
    .free_slots (free_slots),
    .slots_idle (slots_idle),
    .candidate_cqn ('0),
    .candidate_valid ('0),
    .candidate_open (),
    .candidate_slot (),
    .join_valid ('0),
    .join_slot ('0),
    .push_cqn ('0),
    .push_valid ('0),
    .push_open (),
    .write_valid (write_valid),
    .write_slot (write_slot),
    .write_offset (write_offset),
    .write_cqe (write_cqe),
    .line_valid (line_valid),
    .line_slot (line_slot),
    .line_address (line_address),
    .close_valid (close_valid),
    .close_slot (close_slot),
    .info_slot (info_slot),
    .info_cqn (info_cqn),
    .info_eqn (info_eqn),
    .info_pi (info_pi),
    .info_present (info_present),
    .info_log2_size (info_log2_size),
    .slot_discard (slot_discard),
    .sent_valid (sent_valid),
    .sent_slot (sent_slot),
    .dropped_valid (dropped_valid),
    .dropped_slot (dropped_slot),
    .request_valid (request_valid),
    .request_cqn (request_cqn),
    .request_eqn (request_eqn),
    .request_event (request_event),
    .request_kind (request_kind),
    .request_pi (request_pi),
    .request_on_slot (request_on_slot),
    .request_slot (request_slot),
    .request_error_op (request_error_op)
  );
endmodule

// -----------------------------------------------------------------------------
// Survivor 28, tracker state exposed
// -----------------------------------------------------------------------------

// The tracker behind the top's unit gate, every input free. With PROBE set,
// the registers of the tracker are outputs as well, so the miter's check of
// equal outputs is an invariant of equal state. Row 2 of the age matrix is
// shown only while entry 2 is valid, because the mutant leaves that row
// uncleared by a reset. The sizes tell the probe how large a reduced copy is.
module proof_order_probe
  import cqc_pkg::*;
#(
  parameter int SLOTS        = 32,
  parameter int STREAM_COUNT = STREAMS,
  parameter int ENTRY_COUNT  = OUTSTANDING,
  parameter bit PROBE        = 1
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  output logic                       active,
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
  input  logic                       axi_bvalid,
  output logic                       axi_bready,
  input  logic [4:0]                 axi_bid,
  input  logic [1:0]                 axi_bresp,
  output logic                       error_req_valid,
  input  logic                       error_req_ready,
  output logic [CQN_W-1:0]           error_req_cqn,
  output logic                       event_valid,
  input  logic                       event_ready,
  output logic [EQN_W-1:0]           event_eqn,
  output logic [CQN_W-1:0]           event_cqn,
  output logic [1:0]                 event_kind,
  input  logic                       slots_idle,
  input  logic                       drain_idle,
  output logic [3:0]                 event_credit,
  output logic [5:0]                 outstanding,
  output logic                       werr_pulse,
  output logic                       back_idle,
  output logic [STREAM_COUNT*160-1:0] probe_streams,
  output logic [ENTRY_COUNT*12-1:0]  probe_entries,
  output logic [SLOTS*8-1:0]         probe_slots,
  output logic [16*64-1:0]           probe_waiting,
  output logic [159:0]               probe_other
);

  logic order_clk;

  // Unit gate
  cqc_clock_gate u_gate_unit (
    .clk       (clk),
    .enable    (active | reset | request_valid | line_valid | burst_valid | issue_valid | axi_bvalid |
                werr_pulse),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  cqc_order #(
    .SLOTS (SLOTS)
  ) u_order (
    .clk_gated (order_clk),
    .test_mode (1'b0),
    .*
  );

  // State probe
  if (PROBE) begin : probe
    always_comb begin
      for (int s = 0; s < STREAM_COUNT; s++) begin
        probe_streams[s*160 +: 160] = 160'({
          u_order.stream_valid[s], u_order.stream_error[s], u_order.stream_error_done[s],
          u_order.stream_error_request[s], u_order.stream_in_flight[s], u_order.stream_queued[s],
          u_order.update_select[s], u_order.burst_match[s], u_order.stream_freed[s],
          u_order.queue_ring[s], u_order.stream_cqn[s], u_order.stream_eqn[s], u_order.stream_line[s],
          u_order.stream_safe_pi[s], u_order.stream_record_pi[s], u_order.stream_end_low[s],
          u_order.stream_held[s], u_order.stream_listed[s], u_order.stream_head[s],
          u_order.stream_tail[s]});
      end
      for (int e = 0; e < ENTRY_COUNT; e++) begin
        probe_entries[e*12 +: 12] = {u_order.entry_busy[e], u_order.entry_record[e], u_order.entry_step[e],
                                     u_order.entry_next[e]};
      end
      for (int k = 0; k < SLOTS; k++) begin
        probe_slots[k*8 +: 8] = {u_order.map_streamed[k], u_order.map_dropped[k], u_order.map_freed[k],
                                 u_order.map_stream[k]};
      end
      for (int i = 0; i < 16; i++) begin
        probe_waiting[i*64 +: 64] = 64'({
          u_order.wait_valid[i], u_order.wait_ready[i], u_order.wait_on_stream[i], 6'(u_order.wait_tag[i]),
          u_order.wait_cqn[i], u_order.wait_eqn[i], u_order.wait_kind[i], u_order.wait_pi[i],
          ((i == 2) && !u_order.wait_valid[i]) ? 16'd0 : u_order.wait_older[i]});
      end
      probe_other = 160'({
        u_order.b_ring[0], u_order.b_ring[1], u_order.b_read, u_order.b_write, u_order.b_count,
        u_order.update_valid, u_order.update_stream, u_order.update_pi,
        5'(u_order.queue_read), 5'(u_order.queue_write), u_order.queue_count,
        u_order.burst_looked, u_order.burst_step, u_order.ack_valid, u_order.ack_stream, u_order.ack_pi,
        u_order.line_pending, u_order.line_pending_stream, u_order.line_pending_value,
        u_order.entries_free, u_order.error_request_valid, u_order.error_request_stream,
        u_order.error_room, u_order.error_held, u_order.busy_last});
    end
  end else begin : no_probe
    assign probe_streams = '0;
    assign probe_entries = '0;
    assign probe_slots   = '0;
    assign probe_waiting = '0;
    assign probe_other   = '0;
  end

endmodule

// -----------------------------------------------------------------------------
// Survivor 7, context unit with reserved bits at 0
// -----------------------------------------------------------------------------

// The context unit behind the pipeline gate, with the lookup's activity a
// free input. With FILL_RULE set, a fill's context reaches the unit with its
// reserved bits at 0, as the interface requires. The dynamic arrays are cut
// at their pins, so what they return is set by the case (run_proofs.py).
module proof_context_reserved
  import cqc_pkg::*;
#(
  parameter bit FILL_RULE = 1
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic                lookup_active,
  output logic                active,
  input  logic                p1_enter,
  input  op_t                 p1_op,
  input  logic                p2_valid,
  input  op_t                 p2_op,
  input  logic                p2_read,
  input  logic                p2_static_write,
  input  logic [7:0]          p2_entry,
  input  logic                p3_valid,
  input  op_t                 p3_op,
  input  logic [CQN_W-1:0]    p3_cqn,
  input  logic [1:0]          p3_way,
  input  logic [1:0]          p3_source,
  input  logic [1:0]          p3_tag,
  input  logic [1:0]          p3_index,
  input  logic                p3_hit,
  input  logic [IDX_W:0]      p3_aux,
  input  logic [CTX_W-1:0]    fill_context,
  output p4_op_t              p4_op,
  output logic [1:0]          p4_source,
  output logic [1:0]          p4_index,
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
  output logic [2:0]          inflight_events,
  output logic [2:0]          inflight_evicts
);

  logic             pipeline_clk;
  ctx_dynamic_t     fill_state;
  logic [CTX_W-1:0] fill_context_given;

  // Fill data
  always_comb begin
    fill_state = fill_context[127:64];
    if (FILL_RULE) fill_state.reserved = '0;
    fill_context_given = {fill_state, fill_context[63:0]};
  end

  // Pipeline gate
  cqc_clock_gate u_gate_unit (
    .clk       (clk),
    .enable    (active | lookup_active),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  cqc_context u_context (
    .clk_gated    (pipeline_clk),
    .fill_context (fill_context_given),
    .*
  );

endmodule
