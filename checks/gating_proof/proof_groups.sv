// =============================================================================
// proof_groups.sv
// Units behind their unit gates, wired as in aswan_cqc.sv
// =============================================================================

// -----------------------------------------------------------------------------
// Lookup pipeline
// -----------------------------------------------------------------------------

module proof_pipeline
  import cqc_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                test_mode,
  output logic                sweep_done,

  // From the ingress
  input  logic                p1_valid,
  input  op_t                 p1_op,
  input  logic [1:0]          p1_source,
  input  logic [CQN_W-1:0]    p1_cqn,
  input  logic [1:0]          p1_way,
  input  logic [1:0]          p1_tag,
  input  logic                p1_victim,
  input  logic [1:0]          p1_index,
  input  logic [IDX_W:0]      p1_aux,

  // To the ingress and the fill unit
  output logic                p2_commit,
  output logic                p2_rewind,
  output logic [1:0]          p2_source_taken,
  output logic                p3_valid,
  output op_t                 p3_op,
  output logic [1:0]          p3_source,
  output logic [CQN_W-1:0]    p3_cqn,
  output logic [1:0]          p3_way,
  output logic                p3_hit,
  output logic                p3_miss,
  output logic [WAYS-1:0]     p3_tag_valid,
  output logic [9:0]          p3_tag_value [WAYS],
  output logic [WAYS-1:0]     p3_recent,
  output logic [1:0]          p3_last_way,

  // From the fill unit
  input  logic [CTX_W-1:0]    fill_context,

  // To the back, the timer and the fill unit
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

  logic             lookup_active, context_active, pipeline_clk;
  logic             p1_enter;
  logic             p2_valid, p2_read, p2_static_write;
  op_t              p2_op;
  logic [1:0]       p2_source;
  logic [7:0]       p2_entry;
  logic [1:0]       p3_tag, p3_index;
  logic [IDX_W:0]   p3_aux;

  cqc_clock_gate u_gate_pipeline (
    .clk       (clk),
    .enable    (lookup_active | context_active),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // The ingress takes nothing in before core_ready, which waits for the tag
  // sweep, so P1 stays empty until sweep_done
  cqc_lookup u_lookup (
    .clk_gated (pipeline_clk),
    .active    (lookup_active),
    .p1_valid  (p1_valid & sweep_done),
    .*
  );

  cqc_context u_context (
    .clk_gated (pipeline_clk),
    .active    (context_active),
    .*
  );

  // The ingress and the fill unit use the source only with a commit or rewind
  assign p2_source_taken = (p2_commit | p2_rewind) ? p2_source : 2'd0;

endmodule

// -----------------------------------------------------------------------------
// Coalescer, drain and tracker
// -----------------------------------------------------------------------------

module proof_back
  import cqc_pkg::*;
#(
  parameter int SLOTS = 32
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic                       sweep_done,

  // From the pipeline, the timer and the registers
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

  logic              coalesce_active, drain_active, order_active;
  logic              coalesce_clk, drain_clk, order_clk;
  logic              response_ready;
  logic              slots_idle, drain_idle;
  logic              write_valid;
  logic [SLOT_W-1:0] write_slot;
  logic [2:0]        write_offset;
  logic [CQE_W-1:0]  write_cqe;
  logic              line_valid;
  logic [SLOT_W-1:0] line_slot;
  logic [LINE_W-1:0] line_address;
  logic              close_valid;
  logic [SLOT_W-1:0] close_slot;
  logic [SLOT_W-1:0] info_slot;
  logic [CQN_W-1:0]  info_cqn;
  logic [EQN_W-1:0]  info_eqn;
  logic [IDX_W-1:0]  info_pi;
  logic [7:0]        info_present;
  logic [4:0]        info_log2_size;
  logic [SLOTS-1:0]  slot_discard;
  logic              sent_valid, dropped_valid;
  logic [SLOT_W-1:0] sent_slot, dropped_slot;
  logic              request_valid, request_event, request_on_slot, request_error_op;
  logic [CQN_W-1:0]  request_cqn;
  logic [EQN_W-1:0]  request_eqn;
  logic [1:0]        request_kind;
  logic [IDX_W-1:0]  request_pi;
  logic [SLOT_W-1:0] request_slot;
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

  // Unit gates
  cqc_clock_gate u_gate_coalesce (
    .clk       (clk),
    .enable    (coalesce_active | reset | p4_op.valid | sent_valid | dropped_valid),
    .scan_en   (scan_en),
    .gated_clk (coalesce_clk)
  );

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
  cqc_coalesce #(
    .SLOTS (SLOTS)
  ) u_coalesce (
    .clk_gated (coalesce_clk),
    .active    (coalesce_active),
    .*
  );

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
// Drain and tracker, coalescer outputs free
// -----------------------------------------------------------------------------

module proof_order_drain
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
  input  logic                       close_valid,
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

  // The coalescer's slot count falls only by an allocation, which raises
  // line_valid in the first cycle of the lower count. The free input may
  // therefore fall only while line_valid is high.
  always_ff @(posedge clk) begin
    slots_idle_last <= slots_idle;
  end

  assign slots_idle = slots_idle_free | (slots_idle_last & ~line_valid);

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
// APB bridge on two clocks
// -----------------------------------------------------------------------------

// The APB side is reset from the proof's reset. The raw presetn that the core
// side synchronizes is a free input, which covers the top's reset synchronizer.
module proof_apb (
  input  logic        clk,
  input  logic        pclk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        presetn,
  input  logic        regs_active,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // To the registers
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic apb_reset_n;
  logic apb_active, bridge_active;
  logic apb_clk, regs_clk;

  assign apb_reset_n = ~reset;

  cqc_clock_gate u_gate_apb (
    .clk       (pclk),
    .enable    (apb_active),
    .scan_en   (scan_en),
    .gated_clk (apb_clk)
  );

  cqc_clock_gate u_gate_regs (
    .clk       (clk),
    .enable    (regs_active | bridge_active),
    .scan_en   (scan_en),
    .gated_clk (regs_clk)
  );

  cqc_apb u_apb (
    .pclk_gated  (apb_clk),
    .clk_gated   (regs_clk),
    .core_active (bridge_active),
    .*
  );

endmodule
