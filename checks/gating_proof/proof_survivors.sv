// =============================================================================
// proof_survivors.sv
// Coalescer wrappers for the proof of mutant survivor 91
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
    .active (active),
    .p4_op (p4_op_top),
    .p4_cqe (p4_cqe),
    .tick (tick),
    .age_limit (age_limit),
    .free_slots (free_slots),
    .slots_idle (slots_idle),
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
    .active (active),
    .p4_op (p4_op_top),
    .p4_cqe (p4_cqe),
    .tick (tick),
    .age_limit (age_limit),
    .free_slots (free_slots),
    .slots_idle (slots_idle),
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
