// =============================================================================
// aswan_cqc.sv
// Completion-queue context cache and CQE coalescer
// =============================================================================

module aswan_cqc
  import cqc_pkg::*;
#(
  parameter int SLOTS = 32
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Send completions
  input  logic         cpl_tx_valid,
  output logic         cpl_tx_ready,
  input  logic [15:0]  cpl_tx_cqn,
  input  logic [255:0] cpl_tx_cqe,

  // Receive completions
  input  logic         cpl_rx_valid,
  output logic         cpl_rx_ready,
  input  logic [15:0]  cpl_rx_cqn,
  input  logic [255:0] cpl_rx_cqe,

  // Doorbells
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [15:0]  db_cqn,
  input  logic [23:0]  db_ci,
  input  logic         db_arm,

  // Events
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [7:0]   ev_eqn,
  output logic [15:0]  ev_cqn,
  output logic [1:0]   ev_kind,

  // Context store
  output logic         cs_req_valid,
  input  logic         cs_req_ready,
  output logic         cs_req_evict,
  output logic [15:0]  cs_req_cqn,
  output logic [127:0] cs_req_data,
  input  logic         cs_rsp_valid,
  output logic         cs_rsp_ready,
  input  logic [127:0] cs_rsp_data,

  // AXI4 write
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [4:0]   axi_awid,
  output logic [53:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [4:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // APB clock and reset
  input  logic         pclk,
  input  logic         presetn,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic core_synced_n;
  logic apb_reset_n;
  logic reset;

  cqc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n),
    .synced_n    (core_synced_n)
  );

  cqc_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n),
    .synced_n    ()
  );

  assign reset = ~core_reset_n;

  // ---------------------------------------------------------------------------
  // Unit clock gates
  // ---------------------------------------------------------------------------

  logic ingress_active, lookup_active, context_active, fill_active, timer_active;
  logic regs_active, bridge_active, apb_active;
  logic coalesce_active, drain_active, order_active, event_active;
  logic ingress_enable, pipeline_enable, fill_enable, timer_enable, regs_enable;
  logic coalesce_enable, drain_enable, order_enable, event_enable;
  logic ingress_clk, pipeline_clk, fill_clk, timer_clk, regs_clk, apb_clk;
  logic coalesce_clk, drain_clk, order_clk, event_clk;

  // Port readies and valids before their reset gates
  logic tx_ready, rx_ready, doorbell_ready;
  logic aw_valid, w_valid, event_out_valid;

  cqc_clock_gate u_gate_ingress (
    .clk       (clk),
    .enable    (ingress_enable),
    .scan_en   (scan_en),
    .gated_clk (ingress_clk)
  );

  cqc_clock_gate u_gate_pipeline (
    .clk       (clk),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  cqc_clock_gate u_gate_fill (
    .clk       (clk),
    .enable    (fill_enable),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  cqc_clock_gate u_gate_timer (
    .clk       (clk),
    .enable    (timer_enable),
    .scan_en   (scan_en),
    .gated_clk (timer_clk)
  );

  cqc_clock_gate u_gate_regs (
    .clk       (clk),
    .enable    (regs_enable),
    .scan_en   (scan_en),
    .gated_clk (regs_clk)
  );

  cqc_clock_gate u_gate_apb (
    .clk       (pclk),
    .enable    (apb_active),
    .scan_en   (scan_en),
    .gated_clk (apb_clk)
  );

  cqc_clock_gate u_gate_coalesce (
    .clk       (clk),
    .enable    (coalesce_enable),
    .scan_en   (scan_en),
    .gated_clk (coalesce_clk)
  );

  cqc_clock_gate u_gate_drain (
    .clk       (clk),
    .enable    (drain_enable),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  cqc_clock_gate u_gate_order (
    .clk       (clk),
    .enable    (order_enable),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  cqc_clock_gate u_gate_event (
    .clk       (clk),
    .enable    (event_enable),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic        sweep_done;
  logic        core_ready;
  logic        ctrl_enable;
  logic [15:0] tick_interval;
  logic [1:0]  age_limit;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        command_req_valid;
  logic        command_req_inval;
  logic [15:0] command_req_cqn;
  logic        command_grant;
  logic        command_done_lookup;
  logic        command_done_pipeline;
  logic        command_retry;
  logic        store_idle;
  logic [1:0]  completion_count;
  logic        overflow_pulse;
  logic        miss_pulse;
  logic [6:0]  free_slots;
  logic [3:0]  event_credit;
  logic [5:0]  outstanding;
  logic        werr_pulse;
  logic        back_idle;

  assign core_ready = core_reset_n & sweep_done;

  cqc_apb u_apb (
    .pclk           (pclk),
    .pclk_gated     (apb_clk),
    .apb_reset_n    (apb_reset_n),
    .apb_active     (apb_active),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .clk_gated      (regs_clk),
    .presetn        (presetn),
    .core_active    (bridge_active),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  cqc_regs #(
    .SLOTS (SLOTS)
  ) u_regs (
    .clk               (clk),
    .clk_gated         (regs_clk),
    .reset             (reset),
    .active            (regs_active),
    .core_ready        (core_ready),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .enable            (ctrl_enable),
    .tick_interval     (tick_interval),
    .age_limit         (age_limit),
    .command_req_valid (command_req_valid),
    .command_req_inval (command_req_inval),
    .command_req_cqn   (command_req_cqn),
    .command_grant     (command_grant),
    .command_done      (command_done_lookup | command_done_pipeline),
    .command_retry     (command_retry),
    .back_idle         (back_idle),
    .store_idle        (store_idle),
    .free_slots        (free_slots),
    .outstanding       (outstanding),
    .completion_count  (completion_count),
    .event_pulse       (event_out_valid & ev_ready),
    .overflow_pulse    (overflow_pulse),
    .miss_pulse        (miss_pulse),
    .werr_pulse        (werr_pulse)
  );

  assign completion_count = 2'(cpl_tx_valid & tx_ready) + 2'(cpl_rx_valid & rx_ready);

  // ---------------------------------------------------------------------------
  // Ingress and arbiter
  // ---------------------------------------------------------------------------

  logic             error_req_valid, error_req_ready;
  logic [15:0]      error_req_cqn;
  logic             fill_req_valid, fill_req_mshr, fill_grant;
  logic [15:0]      fill_req_cqn;
  logic [1:0]       fill_req_way;
  logic             evict_req_valid, evict_req_victim, evict_grant;
  logic [1:0]       evict_req_tag, evict_req_way;
  logic [15:0]      evict_req_cqn, evict_req_fill_cqn;
  logic             timer_req_valid, timer_grant;
  logic [7:0]       timer_req_entry;
  logic [2:0]       cs_queue_free;
  logic [2:0]       inflight_events, inflight_evicts;
  logic [3:0][15:0] candidate_cqn;
  logic [3:0]       candidate_valid, candidate_open;
  logic [3:0][5:0]  candidate_slot;
  logic [1:0]       join_valid;
  logic [1:0][5:0]  join_slot;
  logic [1:0][15:0] push_cqn;
  logic [1:0]       push_valid, push_open;
  logic             p2_valid, p2_commit, p2_rewind, p2_read, p2_static_write;
  op_t              p2_op;
  logic [1:0]       p2_source;
  logic [7:0]       p2_entry;
  logic             decision_valid;
  logic [1:0]       decision_source, decision_kind;
  logic [1:0]       mshr_done;
  logic             p1_valid, p1_victim;
  op_t              p1_op;
  logic [1:0]       p1_source, p1_way, p1_tag, p1_index;
  logic [15:0]      p1_cqn;
  logic [24:0]      p1_aux;
  logic             p1_enter;
  logic [1:0]       p4_source, p4_index;
  logic [255:0]     p4_cqe;

  cqc_ingress u_ingress (
    .clk_gated            (ingress_clk),
    .reset                (reset),
    .active               (ingress_active),
    .core_ready           (core_ready),
    .accept_enable        (core_ready & ctrl_enable),
    .cpl_tx_valid         (cpl_tx_valid),
    .cpl_tx_ready         (tx_ready),
    .cpl_tx_cqn           (cpl_tx_cqn),
    .cpl_tx_cqe           (cpl_tx_cqe),
    .cpl_rx_valid         (cpl_rx_valid),
    .cpl_rx_ready         (rx_ready),
    .cpl_rx_cqn           (cpl_rx_cqn),
    .cpl_rx_cqe           (cpl_rx_cqe),
    .db_valid             (db_valid),
    .db_ready             (doorbell_ready),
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
    .join_slot            (join_slot),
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
    .cqe_source           (p4_source),
    .cqe_index            (p4_index),
    .cqe                  (p4_cqe)
  );

  // ---------------------------------------------------------------------------
  // Lookup pipeline
  // ---------------------------------------------------------------------------

  logic             p3_valid, p3_hit, p3_miss;
  op_t              p3_op;
  logic [1:0]       p3_source, p3_way, p3_tag, p3_index;
  logic [15:0]      p3_cqn;
  logic [24:0]      p3_aux;
  logic [3:0]       p3_tag_valid;
  logic [9:0]       p3_tag_value [4];
  logic [3:0]       p3_recent;
  logic [1:0]       p3_last_way;
  logic [127:0]     fill_context;
  p4_op_t           p4_op;
  logic             timer_update, timer_start, timer_stop;
  logic [7:0]       timer_entry;
  logic [1:0]       timer_period;
  logic             store_push, store_evict, store_fill, store_mshr, store_command;
  logic             store_request_valid, store_response_ready;
  logic [15:0]      store_evict_cqn, store_fill_cqn;
  logic [127:0]     store_data;
  logic             tick;
  logic [255:0]     event_pending;

  cqc_lookup u_lookup (
    .clk_gated       (pipeline_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .active          (lookup_active),
    .sweep_done      (sweep_done),
    .p1_valid        (p1_valid),
    .p1_op           (p1_op),
    .p1_source       (p1_source),
    .p1_cqn          (p1_cqn),
    .p1_way          (p1_way),
    .p1_tag          (p1_tag),
    .p1_victim       (p1_victim),
    .p1_index        (p1_index),
    .p1_aux          (p1_aux),
    .p1_enter        (p1_enter),
    .p2_valid        (p2_valid),
    .p2_op           (p2_op),
    .p2_commit       (p2_commit),
    .p2_rewind       (p2_rewind),
    .p2_source       (p2_source),
    .p2_read         (p2_read),
    .p2_static_write (p2_static_write),
    .p2_entry        (p2_entry),
    .p3_valid        (p3_valid),
    .p3_op           (p3_op),
    .p3_source       (p3_source),
    .p3_cqn          (p3_cqn),
    .p3_way          (p3_way),
    .p3_tag          (p3_tag),
    .p3_index        (p3_index),
    .p3_hit          (p3_hit),
    .p3_miss         (p3_miss),
    .p3_aux          (p3_aux),
    .p3_tag_valid    (p3_tag_valid),
    .p3_tag_value    (p3_tag_value),
    .p3_recent       (p3_recent),
    .p3_last_way     (p3_last_way)
  );

  cqc_context u_context (
    .clk_gated            (pipeline_clk),
    .reset                (reset),
    .test_mode            (test_mode),
    .active               (context_active),
    .p1_enter             (p1_enter),
    .p1_op                (p1_op),
    .p2_valid             (p2_valid),
    .p2_op                (p2_op),
    .p2_read              (p2_read),
    .p2_static_write      (p2_static_write),
    .p2_entry             (p2_entry),
    .p3_valid             (p3_valid),
    .p3_op                (p3_op),
    .p3_cqn               (p3_cqn),
    .p3_way               (p3_way),
    .p3_source            (p3_source),
    .p3_tag               (p3_tag),
    .p3_index             (p3_index),
    .p3_hit               (p3_hit),
    .p3_aux               (p3_aux),
    .fill_context         (fill_context),
    .p4_op                (p4_op),
    .p4_source            (p4_source),
    .p4_index             (p4_index),
    .timer_update         (timer_update),
    .timer_entry          (timer_entry),
    .timer_start          (timer_start),
    .timer_stop           (timer_stop),
    .timer_period         (timer_period),
    .store_push           (store_push),
    .store_evict          (store_evict),
    .store_evict_cqn      (store_evict_cqn),
    .store_data           (store_data),
    .store_fill           (store_fill),
    .store_fill_cqn       (store_fill_cqn),
    .store_mshr           (store_mshr),
    .store_command        (store_command),
    .mshr_done            (mshr_done),
    .command_done         (command_done_pipeline),
    .overflow_pulse       (overflow_pulse),
    .inflight_events      (inflight_events),
    .inflight_evicts      (inflight_evicts)
  );

  // ---------------------------------------------------------------------------
  // Misses and context store
  // ---------------------------------------------------------------------------

  cqc_fill u_fill (
    .clk_gated          (fill_clk),
    .reset              (reset),
    .core_ready         (core_ready),
    .active             (fill_active),
    .p3_valid           (p3_valid),
    .p3_op              (p3_op),
    .p3_source          (p3_source),
    .p3_cqn             (p3_cqn),
    .p3_way             (p3_way),
    .p3_hit             (p3_hit),
    .p3_miss            (p3_miss),
    .p3_tag_valid       (p3_tag_valid),
    .p3_tag_value       (p3_tag_value),
    .p3_recent          (p3_recent),
    .p3_last_way        (p3_last_way),
    .event_pending      (event_pending),
    .p2_commit          (p2_commit),
    .p2_rewind          (p2_rewind),
    .p2_source          (p2_source),
    .decision_valid     (decision_valid),
    .decision_source    (decision_source),
    .decision_kind      (decision_kind),
    .command_done       (command_done_lookup),
    .command_retry      (command_retry),
    .store_idle         (store_idle),
    .evict_req_valid    (evict_req_valid),
    .evict_req_tag      (evict_req_tag),
    .evict_req_cqn      (evict_req_cqn),
    .evict_req_way      (evict_req_way),
    .evict_req_victim   (evict_req_victim),
    .evict_req_fill_cqn (evict_req_fill_cqn),
    .evict_grant        (evict_grant),
    .fill_req_valid     (fill_req_valid),
    .fill_req_mshr      (fill_req_mshr),
    .fill_req_cqn       (fill_req_cqn),
    .fill_req_way       (fill_req_way),
    .fill_grant         (fill_grant),
    .fill_context       (fill_context),
    .store_push         (store_push),
    .store_evict        (store_evict),
    .store_evict_cqn    (store_evict_cqn),
    .store_data         (store_data),
    .store_fill         (store_fill),
    .store_fill_cqn     (store_fill_cqn),
    .store_mshr         (store_mshr),
    .store_command      (store_command),
    .mshr_done          (mshr_done),
    .cs_queue_free      (cs_queue_free),
    .miss_pulse         (miss_pulse),
    .cs_req_valid       (store_request_valid),
    .cs_req_ready       (cs_req_ready),
    .cs_req_evict       (cs_req_evict),
    .cs_req_cqn         (cs_req_cqn),
    .cs_req_data        (cs_req_data),
    .cs_rsp_valid       (cs_rsp_valid),
    .cs_rsp_ready       (store_response_ready),
    .cs_rsp_data        (cs_rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Moderation timers
  // ---------------------------------------------------------------------------

  cqc_timer u_timer (
    .clk           (clk),
    .clk_gated     (timer_clk),
    .reset         (reset),
    .active        (timer_active),
    .tick_interval (tick_interval),
    .tick          (tick),
    .update_valid  (timer_update),
    .update_entry  (timer_entry),
    .update_start  (timer_start),
    .update_stop   (timer_stop),
    .update_period (timer_period),
    .request_valid (timer_req_valid),
    .request_entry (timer_req_entry),
    .request_grant (timer_grant),
    .event_pending (event_pending)
  );

  // ---------------------------------------------------------------------------
  // Coalescer, drain, tracker and events
  // ---------------------------------------------------------------------------

  localparam int SLOT_W = $clog2(SLOTS);

  logic              slots_idle, drain_idle;
  logic              write_valid;
  logic [SLOT_W-1:0] write_slot;
  logic [2:0]        write_offset;
  logic [255:0]      write_cqe;
  logic              line_valid;
  logic [SLOT_W-1:0] line_slot;
  logic [45:0]       line_address;
  logic              close_valid;
  logic [SLOT_W-1:0] close_slot;
  logic [SLOT_W-1:0] info_slot;
  logic [15:0]       info_cqn;
  logic [7:0]        info_eqn;
  logic [23:0]       info_pi;
  logic [7:0]        info_present;
  logic [4:0]        info_log2_size;
  logic [SLOTS-1:0]  slot_discard;
  logic              sent_valid, dropped_valid;
  logic [SLOT_W-1:0] sent_slot, dropped_slot;
  logic              request_valid, request_event, request_on_slot, request_error_op;
  logic [15:0]       request_cqn;
  logic [7:0]        request_eqn;
  logic [1:0]        request_kind;
  logic [23:0]       request_pi;
  logic [SLOT_W-1:0] request_slot;
  logic              burst_valid, burst_discard;
  logic [SLOT_W-1:0] burst_slot;
  logic [15:0]       burst_cqn;
  logic [7:0]        burst_eqn;
  logic [23:0]       burst_end_pi;
  logic [45:0]       burst_record_line;
  logic              grant_valid, grant_drop;
  logic [4:0]        grant_stream;
  logic [5:0]        grant_entry;
  logic              record_valid, record_ready;
  logic [4:0]        record_stream;
  logic [5:0]        record_entry;
  logic [45:0]       record_line;
  logic [23:0]       record_pi;
  logic              issue_valid;
  logic [4:0]        issue_stream;
  logic [5:0]        issue_entry;
  logic              event_valid, event_ready;
  logic              response_ready;
  logic [7:0]        event_eqn;
  logic [15:0]       event_cqn;
  logic [1:0]        event_kind;

  cqc_coalesce #(
    .SLOTS (SLOTS)
  ) u_coalesce (
    .clk_gated        (coalesce_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .active           (coalesce_active),
    .p4_op            (p4_op),
    .p4_cqe           (p4_cqe),
    .tick             (tick),
    .age_limit        (age_limit),
    .free_slots       (free_slots),
    .slots_idle       (slots_idle),
    .candidate_cqn    (candidate_cqn),
    .candidate_valid  (candidate_valid),
    .candidate_open   (candidate_open),
    .candidate_slot   (candidate_slot),
    .join_valid       (join_valid),
    .join_slot        (join_slot),
    .push_cqn         (push_cqn),
    .push_valid       (push_valid),
    .push_open        (push_open),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_offset     (write_offset),
    .write_cqe        (write_cqe),
    .line_valid       (line_valid),
    .line_slot        (line_slot),
    .line_address     (line_address),
    .close_valid      (close_valid),
    .close_slot       (close_slot),
    .info_slot        (info_slot),
    .info_cqn         (info_cqn),
    .info_eqn         (info_eqn),
    .info_pi          (info_pi),
    .info_present     (info_present),
    .info_log2_size   (info_log2_size),
    .slot_discard     (slot_discard),
    .sent_valid       (sent_valid),
    .sent_slot        (sent_slot),
    .dropped_valid    (dropped_valid),
    .dropped_slot     (dropped_slot),
    .request_valid    (request_valid),
    .request_cqn      (request_cqn),
    .request_eqn      (request_eqn),
    .request_event    (request_event),
    .request_kind     (request_kind),
    .request_pi       (request_pi),
    .request_on_slot  (request_on_slot),
    .request_slot     (request_slot),
    .request_error_op (request_error_op)
  );

  cqc_drain #(
    .SLOTS (SLOTS)
  ) u_drain (
    .clk               (clk),
    .clk_gated         (drain_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .active            (drain_active),
    .drain_idle        (drain_idle),
    .write_valid       (write_valid),
    .write_slot        (write_slot),
    .write_offset      (write_offset),
    .write_cqe         (write_cqe),
    .line_valid        (line_valid),
    .line_slot         (line_slot),
    .line_address      (line_address),
    .close_valid       (close_valid),
    .close_slot        (close_slot),
    .info_slot         (info_slot),
    .info_cqn          (info_cqn),
    .info_eqn          (info_eqn),
    .info_pi           (info_pi),
    .info_present      (info_present),
    .info_log2_size    (info_log2_size),
    .slot_discard      (slot_discard),
    .sent_valid        (sent_valid),
    .sent_slot         (sent_slot),
    .dropped_valid     (dropped_valid),
    .dropped_slot      (dropped_slot),
    .burst_valid       (burst_valid),
    .burst_slot        (burst_slot),
    .burst_cqn         (burst_cqn),
    .burst_eqn         (burst_eqn),
    .burst_end_pi      (burst_end_pi),
    .burst_record_line (burst_record_line),
    .burst_discard     (burst_discard),
    .grant_valid       (grant_valid),
    .grant_drop        (grant_drop),
    .grant_stream      (grant_stream),
    .grant_entry       (grant_entry),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_stream     (record_stream),
    .record_entry      (record_entry),
    .record_line       (record_line),
    .record_pi         (record_pi),
    .issue_valid       (issue_valid),
    .issue_stream      (issue_stream),
    .issue_entry       (issue_entry),
    .axi_awvalid       (aw_valid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_wvalid        (w_valid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast)
  );

  cqc_order #(
    .SLOTS (SLOTS)
  ) u_order (
    .clk_gated         (order_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .active            (order_active),
    .request_valid     (request_valid),
    .request_cqn       (request_cqn),
    .request_eqn       (request_eqn),
    .request_event     (request_event),
    .request_kind      (request_kind),
    .request_pi        (request_pi),
    .request_on_slot   (request_on_slot),
    .request_slot      (request_slot),
    .request_error_op  (request_error_op),
    .line_valid        (line_valid),
    .line_slot         (line_slot),
    .burst_valid       (burst_valid),
    .burst_slot        (burst_slot),
    .burst_cqn         (burst_cqn),
    .burst_eqn         (burst_eqn),
    .burst_end_pi      (burst_end_pi),
    .burst_record_line (burst_record_line),
    .burst_discard     (burst_discard),
    .grant_valid       (grant_valid),
    .grant_drop        (grant_drop),
    .grant_stream      (grant_stream),
    .grant_entry       (grant_entry),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_stream     (record_stream),
    .record_entry      (record_entry),
    .record_line       (record_line),
    .record_pi         (record_pi),
    .issue_valid       (issue_valid),
    .issue_stream      (issue_stream),
    .issue_entry       (issue_entry),
    .axi_bvalid        (axi_bvalid & sweep_done),
    .axi_bready        (response_ready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .error_req_valid   (error_req_valid),
    .error_req_ready   (error_req_ready),
    .error_req_cqn     (error_req_cqn),
    .event_valid       (event_valid),
    .event_ready       (event_ready),
    .event_eqn         (event_eqn),
    .event_cqn         (event_cqn),
    .event_kind        (event_kind),
    .slots_idle        (slots_idle),
    .drain_idle        (drain_idle),
    .event_credit      (event_credit),
    .outstanding       (outstanding),
    .werr_pulse        (werr_pulse),
    .back_idle         (back_idle)
  );

  cqc_event u_event (
    .clk_gated  (event_clk),
    .reset      (reset),
    .active     (event_active),
    .push_valid (event_valid),
    .push_ready (event_ready),
    .push_eqn   (event_eqn),
    .push_cqn   (event_cqn),
    .push_kind  (event_kind),
    .ev_valid   (event_out_valid),
    .ev_ready   (ev_ready),
    .ev_eqn     (ev_eqn),
    .ev_cqn     (ev_cqn),
    .ev_kind    (ev_kind)
  );

  // ---------------------------------------------------------------------------
  // Port handshakes in reset
  // ---------------------------------------------------------------------------

  // The flops behind these outputs reset at the first clock edge after rst_n
  // falls, one edge late. The synchronizer's flop clears at once, so each is
  // gated with it, taken ahead of the test bypass, whose mux would otherwise
  // give rst_n a path into the core's registers. The tracker also raises its
  // B ready before the tag sweep ends, so that ready waits for the sweep too.
  assign cpl_tx_ready = tx_ready & core_synced_n;
  assign cpl_rx_ready = rx_ready & core_synced_n;
  assign db_ready     = doorbell_ready & core_synced_n;
  assign ev_valid     = event_out_valid & core_synced_n;
  assign cs_req_valid = store_request_valid & core_synced_n;
  assign cs_rsp_ready = store_response_ready & core_synced_n;
  assign axi_awvalid  = aw_valid & core_synced_n;
  assign axi_wvalid   = w_valid & core_synced_n;
  assign axi_bready   = response_ready & sweep_done & core_synced_n;

  // ---------------------------------------------------------------------------
  // Activity of each unit
  // ---------------------------------------------------------------------------

  assign ingress_enable  = ingress_active;
  assign pipeline_enable = lookup_active | context_active;
  assign fill_enable     = fill_active;
  assign timer_enable    = timer_active;
  assign regs_enable     = regs_active | bridge_active;
  assign coalesce_enable = coalesce_active | reset | p4_op.valid | sent_valid | dropped_valid;
  assign drain_enable    = drain_active | reset | write_valid | line_valid | close_valid
                         | grant_valid | record_valid;
  assign order_enable    = order_active | reset | request_valid | line_valid | burst_valid
                         | issue_valid | axi_bvalid | werr_pulse;
  assign event_enable    = event_active | reset | event_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Every check of the design is off in test mode, where the core reset
  // follows rst_n and the flops hold shifted data.
`ifndef SYNTHESIS
  logic [1:0] join_late;

  always_ff @(posedge clk) begin
    if (reset || test_mode) begin
      join_late <= '0;
    end else begin
      join_late <= {join_late[0], u_ingress.join_stage_valid[1]};
    end
    if (!reset && !test_mode) begin
      assert (!(join_late[1] && u_coalesce.allocate))
        else $error("completion counted as joining an open slot took a new slot");
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
