// =============================================================================
// aswan_cqc_tb.sv
// Self-checking top-level testbench of Aswan-CQC
// =============================================================================

module aswan_cqc_tb;

  import cqc_pkg::*;
  import cqc_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real         period_ns = 1.0;
  longint      period_ps = 1000;
  logic        clk       = 0;
  logic        pclk      = 0;
  logic        rst_n     = 0;
  logic        presetn   = 0;
  logic        clocks_on = 0;

  // clock shape from the last start
  real         clk_half_ns   = 0.5;
  real         pclk_rise_ns  = 3.3;
  real         pclk_high_ns  = 6.7;
  real         pclk_half_ns  = 5.0;
  bit          clk_running   = 0;
  bit          pclk_running  = 0;
  longint      start_cycle   = 0;
  longint      start_ps      = 0;

  // time spent with the clocks stopped or shifting, which the watchdog allows
  realtime     paused_ns     = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = longint'(period_ns * 1000.0);
    end
    clk_half_ns = period_ns / 2.0;
    clocks_on = 1;
  end

  // Both clocks stop low, at the end of their current period.
  always begin
    wait (clocks_on);
    clk_running = 1;
    while (clocks_on) begin
      #(clk_half_ns) clk = 1;
      #(clk_half_ns) clk = 0;
    end
    clk_running = 0;
  end

  // The APB clock starts off phase so that its edges never meet the core's.
  always begin
    wait (clocks_on);
    pclk_running = 1;
    #(pclk_rise_ns) pclk = 1;
    #(pclk_high_ns) pclk = 0;
    while (clocks_on) begin
      #(pclk_half_ns) pclk = 1;
      #(pclk_half_ns) pclk = 0;
    end
    pclk_running = 0;
  end

  task automatic stop_clocks();
    clocks_on = 0;
    wait (!clk_running && !pclk_running);
  endtask

  // Functional clocks restart as at time 0. In scan shift both run at 10 ns,
  // pclk a quarter period ahead of clk.
  task automatic start_clocks(input bit shift);
    start_cycle = cycle;
    start_ps    = longint'($realtime * 1000.0);
    if (shift) begin
      clk_half_ns  = 5.0;
      pclk_rise_ns = 2.5;
      pclk_high_ns = 5.0;
    end else begin
      clk_half_ns  = period_ns / 2.0;
      pclk_rise_ns = 3.3;
      pclk_high_ns = 6.7;
    end
    clocks_on = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         cpl_tx_valid = 0;
  logic         cpl_tx_ready;
  logic [15:0]  cpl_tx_cqn   = 0;
  logic [255:0] cpl_tx_cqe   = 0;
  logic         cpl_rx_valid = 0;
  logic         cpl_rx_ready;
  logic [15:0]  cpl_rx_cqn   = 0;
  logic [255:0] cpl_rx_cqe   = 0;
  logic         db_valid     = 0;
  logic         db_ready;
  logic [15:0]  db_cqn       = 0;
  logic [23:0]  db_ci        = 0;
  logic         db_arm       = 0;
  logic         ev_valid;
  logic         ev_ready     = 1;
  logic [7:0]   ev_eqn;
  logic [15:0]  ev_cqn;
  logic [1:0]   ev_kind;
  logic         cs_req_valid;
  logic         cs_req_ready = 1;
  logic         cs_req_evict;
  logic [15:0]  cs_req_cqn;
  logic [127:0] cs_req_data;
  logic         cs_rsp_valid = 0;
  logic         cs_rsp_ready;
  logic [127:0] cs_rsp_data  = 0;
  logic         axi_awvalid;
  logic         axi_awready  = 1;
  logic [4:0]   axi_awid;
  logic [53:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready   = 0;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid   = 0;
  logic         axi_bready;
  logic [4:0]   axi_bid      = 0;
  logic [1:0]   axi_bresp    = 0;
  logic         apb_psel     = 0;
  logic         apb_penable  = 0;
  logic         apb_pwrite   = 0;
  logic [11:0]  apb_paddr    = 0;
  logic [31:0]  apb_pwdata   = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en      = 0;
  logic         test_mode    = 0;
  logic [15:0]  scan_in      = 0;
  logic [15:0]  scan_out;

  aswan_cqc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cpl_tx_valid (cpl_tx_valid),
    .cpl_tx_ready (cpl_tx_ready),
    .cpl_tx_cqn   (cpl_tx_cqn),
    .cpl_tx_cqe   (cpl_tx_cqe),
    .cpl_rx_valid (cpl_rx_valid),
    .cpl_rx_ready (cpl_rx_ready),
    .cpl_rx_cqn   (cpl_rx_cqn),
    .cpl_rx_cqe   (cpl_rx_cqe),
    .db_valid     (db_valid),
    .db_ready     (db_ready),
    .db_cqn       (db_cqn),
    .db_ci        (db_ci),
    .db_arm       (db_arm),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_eqn       (ev_eqn),
    .ev_cqn       (ev_cqn),
    .ev_kind      (ev_kind),
    .cs_req_valid (cs_req_valid),
    .cs_req_ready (cs_req_ready),
    .cs_req_evict (cs_req_evict),
    .cs_req_cqn   (cs_req_cqn),
    .cs_req_data  (cs_req_data),
    .cs_rsp_valid (cs_rsp_valid),
    .cs_rsp_ready (cs_rsp_ready),
    .cs_rsp_data  (cs_rsp_data),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Stimulus settings, changed by the runs
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [15:0]  cqn;
    logic [255:0] cqe;
    int           gap;
  } completion_item_t;

  typedef struct {
    logic [15:0] cqn;
    logic [23:0] ci;
    bit          arm;
    int          gap;
  } doorbell_item_t;

  completion_item_t tx_items[$];
  completion_item_t rx_items[$];
  doorbell_item_t   doorbell_items[$];

  // generated completion streams
  bit          tx_stream      = 0;
  bit          rx_stream      = 0;
  int          tx_cqs[$];
  int          rx_cqs[$];
  int          tx_gap         = 0;
  int          rx_gap         = 0;
  int          tx_gap_left    = 0;
  int          rx_gap_left    = 0;
  int          valid_stall    = 0;
  int          stream_run     = 1;
  bit          stream_fixed   = 0;
  bit          stream_rotate  = 0;
  int          rotate_next    = 0;
  int          tx_run_left    = 0;
  int          rx_run_left    = 0;
  int          tx_current     = 0;
  int          rx_current     = 0;
  int          doorbell_gap_left = 0;

  // generated doorbells
  bit          doorbell_stream = 0;
  int          doorbell_period = 32;
  int          doorbell_arm_percent = 50;
  int          doorbell_cqs[$];
  int          doorbell_every = 0;
  longint      doorbell_next  = 0;

  // AXI slave
  int          aw_stall       = 0;
  int          w_stall        = 0;
  int          b_stall        = 0;
  int          b_latency_min  = 1;
  int          b_latency_max  = 128;
  int          error_cqn      = -1;
  int          error_bursts   = 0;
  bit          error_on_record = 0;
  int          slow_cqn       = -1;
  int          slow_latency   = 0;
  int          held_record_cqn = -1;
  int          held_burst_cqn = -1;

  // context store and events
  int          store_stall    = 0;
  int          fill_latency_max = 64;
  int          fill_latency_min = 1;
  bit          store_hold     = 0;
  int          event_stall    = 0;
  bit          event_hold     = 0;

  // run bookkeeping
  longint      handshakes     = 0;
  longint      core_release   = -1000;
  longint      reset_fall     = 0;
  bit          core_in_reset  = 1;
  bit          scan_pause     = 0;
  longint      last_progress  = 0;
  bit          progress_check = 0;
  bit          idle_check     = 0;
  longint unsigned idle_enables = 0;

  // ---------------------------------------------------------------------------
  // AXI slave state
  // ---------------------------------------------------------------------------

  burst_record aw_bursts[$];
  burst_record responses[$];
  burst_record current_response;

  // ---------------------------------------------------------------------------
  // Handshake history for the hold checks
  // ---------------------------------------------------------------------------

  logic         last_ev_valid   = 0;
  logic         last_ev_ready   = 0;
  logic [25:0]  last_ev_payload = 0;
  logic         last_cs_valid   = 0;
  logic         last_cs_ready   = 0;
  logic [144:0] last_cs_payload = 0;
  logic         last_aw_valid   = 0;
  logic         last_aw_ready   = 0;
  logic [66:0]  last_aw_payload = 0;
  logic         last_w_valid    = 0;
  logic         last_w_ready    = 0;
  logic [576:0] last_w_payload  = 0;

  // ---------------------------------------------------------------------------
  // Port timestamps for the arbitration bounds
  // ---------------------------------------------------------------------------

  longint       evict_offered_in_set[int];
  longint       fill_offered[int];
  longint       fill_answered[int];
  longint       doorbell_taken[int];
  longint       event_left[int];
  int           evicts_taken[int];
  int           events_taken[int];
  longint       accepted_at[int];
  int           data_order[$];
  longint       data_issued[int];

  // ---------------------------------------------------------------------------
  // Context store state
  // ---------------------------------------------------------------------------

  int           fill_cqns[$];
  logic [127:0] fill_data[$];
  longint       fill_ready[$];
  int           response_cqn = -1;

  // ---------------------------------------------------------------------------
  // Hit latency watch
  // ---------------------------------------------------------------------------

  typedef struct {
    longint cycle;
    int     cqn;
    int     port;
  } watch_t;

  bit          trace      = 0;
  longint      trace_from = 0;

  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs("trace_from=%d", trace_from));
  end

  watch_t      watches[int];
  watch_t      unbuffered[int];

  // A port is blocked while an older completion of it waits for a fill, or
  // while a dropped CQE that the model cannot place may wait for one.
  typedef struct {
    int     serial;
    int     cqn;
    longint free_cycle;
    longint cycle;
    bit     drop;
  } blocker_t;

  blocker_t    tx_blockers[$];
  blocker_t    rx_blockers[$];
  blocker_t    doorbell_blockers[$];
  longint      buffered[int];
  int unsigned hit_checks = 0;
  int unsigned hit_exempt = 0;

  // hit CQEs taken and those left untimed, by reason
  int unsigned hit_taken       = 0;
  int unsigned hit_behind_fill = 0;
  int unsigned hit_behind_drop = 0;
  int unsigned hit_reset       = 0;
  int unsigned drop_taken      = 0;
  int unsigned drop_placed     = 0;
  int unsigned drop_written    = 0;

  // Operations that can raise an event may wait for event room, which the
  // latency bound excludes, so hits overlapping a refused event are not timed.
  longint      event_refused = -1;
  int unsigned latency_count[16];

  function automatic void block_port(int port, int serial, int cqn, bit drop = 0);
    blocker_t blocker;
    blocker = '{serial, cqn, -1, cycle, drop};
    if (fill_issuing(cqn)) blocker.free_cycle = fill_answered[cqn] + 24;
    if (port == 0) tx_blockers.push_back(blocker);
    else if (port == 1) rx_blockers.push_back(blocker);
    else doorbell_blockers.push_back(blocker);
  endfunction

  // A doorbell taken while its CQ was cached can still wait in the doorbell
  // queue, behind older doorbells that missed, when that CQ is evicted. It then
  // misses in turn and holds the younger doorbells until its own fill returns,
  // so they can issue after evicts of their own CQs. An evict of a CQ with a
  // doorbell in the issue window therefore blocks the doorbells until the
  // CQ's next fill returns; if no fill of the CQ is offered within
  // DOORBELL_WINDOW cycles of the evict and of every older doorbell blocker,
  // the doorbell had issued before the evict and the blocker is dropped.
  localparam int EVICT_BLOCKER = -2;
  int unsigned evict_doorbell_blockers = 0;
  int unsigned evict_doorbell_fills    = 0;

  function automatic void block_doorbells_at_evict(int cqn);
    blocker_t blocker;
    if (!doorbell_taken.exists(cqn) || doorbell_taken[cqn] < issue_window_start()) return;
    blocker = '{EVICT_BLOCKER, cqn, -1, cycle, 0};
    doorbell_blockers.push_back(blocker);
    evict_doorbell_blockers++;
  endfunction

  function automatic bit older_doorbell_blocker(int index);
    foreach (doorbell_blockers[other]) begin
      if (other != index && doorbell_blockers[other].cycle < doorbell_blockers[index].cycle) return 1;
    end
    return 0;
  endfunction

  function automatic void drop_watches_of(int cqn);
    int first[2];
    int passed[$];
    bit drop[2];
    first[0] = -1;
    first[1] = -1;
    drop[0]  = 0;
    drop[1]  = 0;

    // A drop that may have met this request before it issued keeps the
    // conservative rule from then on.
    foreach (unissued_drops[serial]) begin
      if (unissued_drops[serial].cqn == cqn) begin
        if (drop_passed(serial, event_refused)) passed.push_back(serial);
        else unissued_drops[serial].placed = 0;
      end
    end
    foreach (passed[index]) begin
      unissued_drops.delete(passed[index]);
    end
    foreach (unbuffered[serial]) begin
      if (unbuffered[serial].cqn == cqn) begin
        int port;
        port = unbuffered[serial].port;
        if (first[port] < 0 || serial < first[port]) first[port] = serial;
      end
    end
    foreach (unissued_drops[serial]) begin
      if (unissued_drops[serial].cqn == cqn) begin
        int port;
        port = unissued_drops[serial].port;
        if (first[port] < 0 || serial < first[port]) begin
          first[port] = serial;
          drop[port]  = 1;
        end
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (first[port] >= 0) begin
        int dropped[$];
        foreach (watches[serial]) begin
          if (watches[serial].port == port && serial >= first[port]) begin
            dropped.push_back(serial);
          end
        end
        foreach (dropped[index]) begin
          watches.delete(dropped[index]);
          if (drop[port]) hit_behind_drop++;
          else hit_behind_fill++;
        end

        // younger drops of the port may now wait behind the blocker
        foreach (unissued_drops[serial]) begin
          if (unissued_drops[serial].port == port && serial > first[port]) unissued_drops[serial].placed = 0;
        end
        block_port(port, first[port], cqn, drop[port]);
        if (trace && cycle >= trace_from) begin
          $display("%0d drop watches of cq %h from cqe %h on port %0d", cycle, cqn, first[port], port);
        end
      end
    end
  endfunction

  function automatic void buffer_writes();
    while (macro_trace_pkg::data_writes.size() > 0) begin
      macro_trace_pkg::data_write_t write;
      int     serial;
      longint edge_index;
      write      = macro_trace_pkg::data_writes.pop_front();
      serial   = int'(write.data[31:0]);
      edge_index = start_cycle + (write.time_ps - start_ps + period_ps / 2) / period_ps;
      buffered[serial] = edge_index;
      if (unbuffered.exists(serial)) begin
        if (queues.exists(unbuffered[serial].cqn)) begin
          queues[unbuffered[serial].cqn].buffered_pi++;
        end
        issued_before(unbuffered[serial].port, serial);
        unbuffered.delete(serial);
      end

      // A CQE of a CQ in error that issues ahead of the error operation is
      // written and then discarded with its slot. A placed one is timed as a hit.
      if (unissued_drops.exists(serial)) begin
        drop_t drop;
        drop = unissued_drops[serial];
        drop_written++;
        issued_before(drop.port, serial);
        unissued_drops.delete(serial);
        if (!drop.placed) begin
          if (blocked_by_drop(drop.port)) hit_behind_drop++;
          else hit_behind_fill++;
        end else if (event_refused >= drop.cycle) begin
          hit_exempt++;
        end else begin
          hit_checks++;
          latency_count[edge_index - drop.cycle > 15 ? 15 : edge_index - drop.cycle]++;
          assert (edge_index - drop.cycle <= HIT_LATENCY)
            else fail($sformatf("CQE %0h of CQ %0h, dropped by the model, written to the buffer %0d cycles after its handshake",
                                serial, drop.cqn, edge_index - drop.cycle + 1));
        end
      end
      if (trace && cycle >= trace_from) begin
        $display("%0d buf  cqe %h edge %0d watched %0b", cycle, serial, edge_index, watches.exists(serial));
      end
      if (watches.exists(serial) && event_refused >= watches[serial].cycle) begin
        hit_exempt++;
        watches.delete(serial);
      end
      if (watches.exists(serial)) begin
        hit_checks++;
        latency_count[edge_index - watches[serial].cycle > 15 ? 15 : edge_index - watches[serial].cycle]++;
        assert (edge_index - watches[serial].cycle <= HIT_LATENCY)
          else fail($sformatf("CQE %0h of CQ %0h written to the buffer %0d cycles after its handshake",
                              serial, watches[serial].cqn, edge_index - watches[serial].cycle + 1));
        watches.delete(serial);
      end
      foreach (tx_blockers[index]) begin
        if (tx_blockers[index].serial == serial) tx_blockers[index].free_cycle = 0;
      end
      foreach (rx_blockers[index]) begin
        if (rx_blockers[index].serial == serial) rx_blockers[index].free_cycle = 0;
      end
    end
  endfunction

  // drops of the port older than a buffered CQE
  function automatic void issued_before(int port, int serial);
    int issued[$];
    foreach (unissued_drops[drop]) begin
      if (unissued_drops[drop].port == port && drop < serial) issued.push_back(drop);
    end
    foreach (issued[index]) begin
      unissued_drops.delete(issued[index]);
      foreach (tx_blockers[blocker]) begin
        if (port == 0 && tx_blockers[blocker].serial == issued[index]) tx_blockers[blocker].free_cycle = 0;
      end
      foreach (rx_blockers[blocker]) begin
        if (port == 1 && rx_blockers[blocker].serial == issued[index]) rx_blockers[blocker].free_cycle = 0;
      end
    end
  endfunction

  // Operations handshaked after this cycle may not have issued yet.
  function automatic longint issue_window_start(int cqn = -1);
    longint start;
    start = cycle - DOORBELL_WINDOW;
    foreach (unbuffered[serial]) begin
      if (unbuffered[serial].cqn == cqn && unbuffered[serial].cycle < start) start = unbuffered[serial].cycle;
    end
    foreach (tx_blockers[index]) if (tx_blockers[index].cycle < start) start = tx_blockers[index].cycle;
    foreach (rx_blockers[index]) if (rx_blockers[index].cycle < start) start = rx_blockers[index].cycle;
    foreach (doorbell_blockers[index]) begin
      if (doorbell_blockers[index].cycle < start) start = doorbell_blockers[index].cycle;
    end
    return start - 4;
  endfunction

  function automatic void age_watches();
    for (int index = tx_blockers.size() - 1; index >= 0; index--) begin
      if (tx_blockers[index].free_cycle >= 0 && cycle >= tx_blockers[index].free_cycle) tx_blockers.delete(index);
    end
    for (int index = rx_blockers.size() - 1; index >= 0; index--) begin
      if (rx_blockers[index].free_cycle >= 0 && cycle >= rx_blockers[index].free_cycle) rx_blockers.delete(index);
    end
    for (int index = doorbell_blockers.size() - 1; index >= 0; index--) begin
      int cqn;
      cqn = doorbell_blockers[index].cqn;
      if (doorbell_blockers[index].free_cycle >= 0 && cycle >= doorbell_blockers[index].free_cycle) begin
        doorbell_blockers.delete(index);
      end else if (doorbell_blockers[index].serial == EVICT_BLOCKER && doorbell_blockers[index].free_cycle < 0 &&
                   !(fill_offered.exists(cqn) && fill_offered[cqn] >= doorbell_blockers[index].cycle) &&
                   cycle > doorbell_blockers[index].cycle + DOORBELL_WINDOW && !older_doorbell_blocker(index)) begin
        doorbell_blockers.delete(index);
      end
    end
    foreach (watches[serial]) begin
      if (cycle > watches[serial].cycle + 2000 && watches[serial].port >= 0) begin
        fail($sformatf("CQE %0h of cached CQ %0h never written to the buffer", serial, watches[serial].cqn));
        watches[serial].port = -1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Event and PI record latency watch
  // ---------------------------------------------------------------------------

  // Events are timed from the later of the hit handshake that fires them and
  // the B response that releases them, to the first cycle of ev_valid, with
  // ev_ready high and no other event offered in between. The model names the
  // firing operation and the PIs the event may wait for, because CQEs of the
  // other ports can issue between the handshake and the issue of that
  // operation. The last B before the offer that covers another of those PIs
  // is taken as the release. PI records are timed from
  // the B response after which they are due to the first cycle of their AW
  // request, counting only those with AWREADY and WREADY high meanwhile.
  localparam int EVENT_BOUND  = 48;
  localparam int RECORD_BOUND = 80;

  typedef struct {
    longint      cycle;
    logic [23:0] end_pi;
  } data_ack_t;

  typedef struct {
    burst_record burst;
    longint      offered;
  } record_offer_t;

  int             event_bound  = EVENT_BOUND;
  int             record_bound = RECORD_BOUND;
  int             missed_cqn[3];
  cq_model        timed_model[int];
  data_ack_t      data_acks[int][$];
  logic [23:0]    record_last[int];
  longint         record_acked[int];
  record_offer_t  record_offers[$];
  burst_record    current_response_seen;
  longint         watch_reset       = -1;
  longint         aw_offer_start    = 0;
  longint         aw_refused_last   = -1;
  longint         w_refused_last    = -1;
  longint         ev_refused_last   = -1;
  longint         ev_offer_start    = -1;
  longint         ev_offer_previous = -1;
  bit             watch_aw_valid    = 0;
  bit             watch_aw_ready    = 0;
  bit             watch_ev_valid    = 0;
  bit             watch_ev_ready    = 0;
  int             event_worst       = -1;
  int             event_worst_any   = -1;
  int unsigned    events_timed      = 0;
  int unsigned    events_untimed    = 0;
  int unsigned    events_unmatched  = 0;
  int             record_worst      = -1;
  int             record_worst_any  = -1;
  int unsigned    records_timed     = 0;
  int unsigned    records_untimed   = 0;

  initial begin
    void'($value$plusargs("event_bound=%d", event_bound));
    void'($value$plusargs("record_bound=%d", record_bound));
  end

  function automatic bit operation_hits(int cqn, int port);
    bit blocked;
    blocked = port == 0 ? tx_blockers.size() != 0 :
              port == 1 ? rx_blockers.size() != 0 : doorbell_blockers.size() != 0;
    return cache_holds(cqn) && !fill_issuing(cqn) && !blocked;
  endfunction

  // A CQ programmed again starts afresh
  function automatic void watch_cq(int cqn);
    if (!queues.exists(cqn)) return;
    if (!timed_model.exists(cqn) || timed_model[cqn] != queues[cqn]) begin
      timed_model[cqn] = queues[cqn];
      data_acks[cqn].delete();
      record_last[cqn]  = queues[cqn].published;
      record_acked[cqn] = -1;
    end
  endfunction

  // Called before the bench handles the handshakes of the cycle
  function automatic void latency_handshakes();
    if (watch_reset != reset_fall) begin
      watch_reset = reset_fall;
      timed_model.delete();
      data_acks.delete();
      record_last.delete();
      record_acked.delete();
      record_offers.delete();
    end
    current_response_seen = (axi_bvalid && axi_bready) ? current_response : null;
    missed_cqn = '{-1, -1, -1};
    if (cpl_tx_valid && cpl_tx_ready && !operation_hits(int'(cpl_tx_cqn), 0)) missed_cqn[0] = int'(cpl_tx_cqn);
    if (cpl_rx_valid && cpl_rx_ready && !operation_hits(int'(cpl_rx_cqn), 1)) missed_cqn[1] = int'(cpl_rx_cqn);
    if (db_valid && db_ready && !operation_hits(int'(db_cqn), 2)) missed_cqn[2] = int'(db_cqn);
  endfunction

  // An evict can pass lookup before an operation handshaked earlier issues,
  // so that operation misses although the cache held its CQ at the handshake.
  // Events whose firing handshake falls in the evict's issue window are left
  // untimed.
  function automatic void latency_evict(int cqn, longint window_start);
    if (!queues.exists(cqn)) return;
    foreach (queues[cqn].events[index]) begin
      if (queues[cqn].events[index].handshake >= window_start) queues[cqn].events[index].handshake = -1;
    end
  endfunction

  // Events of the model that no hit fired, or that wait for a PI record no B
  // covered, count as unmatched.
  function automatic void time_event(int cqn, logic [1:0] kind);
    event_entry_t timed;
    longint       start;
    int           latency;
    if (!event_matched) begin
      events_unmatched++;
      return;
    end
    timed = matched_event;
    if (timed.handshake < 0 || (queues.exists(cqn) && queues[cqn].write_error)) begin
      events_untimed++;
      return;
    end
    if (timed.released < 0) begin
      events_unmatched++;
      return;
    end
    start   = timed.released > timed.handshake ? timed.released : timed.handshake;
    latency = int'(ev_offer_start - start);
    if (latency > event_worst_any) event_worst_any = latency;
    if (ev_refused_last >= start || ev_offer_previous >= start) begin
      events_untimed++;
      return;
    end
    events_timed++;
    if (latency > event_worst) event_worst = latency;
    if (latency > event_bound) begin
      fail($sformatf("event kind %0d of CQ %0h offered %0d cycles after its handshake or releasing B, bound %0d",
                     kind, cqn, latency, event_bound));
    end
  endfunction

  // Called by the bench for each AW handshake
  function automatic void latency_address(burst_record burst);
    longint offered;
    offered = (watch_aw_valid && !watch_aw_ready) ? aw_offer_start : cycle;
    if (burst.owner != null && burst.record) record_offers.push_back('{burst, offered});
  endfunction

  function automatic void time_record(record_offer_t offer);
    int          cqn;
    longint      due;
    int          latency;
    data_ack_t   kept[$];
    logic [23:0] value;
    cqn   = offer.burst.cqn;
    value = offer.burst.record_value;
    if (!timed_model.exists(cqn) || timed_model[cqn] != offer.burst.owner || offer.burst.owner.write_error) begin
      records_untimed++;
      return;
    end
    due = -1;
    foreach (data_acks[cqn][index]) begin
      if (due < 0 && mod_less(record_last[cqn], data_acks[cqn][index].end_pi)) due = data_acks[cqn][index].cycle;
      if (!mod_at_most(data_acks[cqn][index].end_pi, value)) kept.push_back(data_acks[cqn][index]);
    end
    data_acks[cqn] = kept;
    record_last[cqn] = value;
    if (due < 0) begin
      records_untimed++;
      return;
    end
    if (record_acked[cqn] > due) due = record_acked[cqn];
    latency = int'(offer.offered - due);
    if (latency > record_worst_any) record_worst_any = latency;
    if (aw_refused_last >= due || w_refused_last >= due) begin
      records_untimed++;
      return;
    end
    records_timed++;
    if (latency > record_worst) record_worst = latency;
    if (latency > record_bound) begin
      fail($sformatf("PI record %0h of CQ %0h offered on AW %0d cycles after the B that made it due, bound %0d",
                     value, cqn, latency, record_bound));
    end
  endfunction

  // Called after the bench has handled the cycle
  function automatic void latency_watch();
    // events fired by operations that missed
    foreach (missed_cqn[port]) begin
      if (missed_cqn[port] >= 0 && queues.exists(missed_cqn[port])) begin
        cq_model model;
        model = queues[missed_cqn[port]];
        foreach (model.events[index]) begin
          if (model.events[index].handshake == cycle && model.events[index].source == port) begin
            model.events[index].handshake = -1;
          end
        end
      end
    end

    // releases and acknowledgements
    if (axi_bvalid && axi_bready && current_response_seen != null && current_response_seen.owner != null) begin
      burst_record burst;
      int          cqn;
      burst = current_response_seen;
      cqn   = burst.cqn;
      watch_cq(cqn);
      if (!axi_bresp[1] && burst.record) begin
        foreach (burst.owner.events[index]) begin
          event_entry_t waiting;
          bit           releases;
          waiting  = burst.owner.events[index];
          releases = waiting.released < 0 ? mod_at_most(waiting.record_pi, burst.record_value) :
                     mod_less(waiting.released_pi, burst.record_value) &&
                     mod_less(waiting.released_pi, waiting.record_pi_top);
          if (releases) begin
            burst.owner.events[index].released    = cycle;
            burst.owner.events[index].released_pi = burst.record_value;
          end
        end
      end
      if (!axi_bresp[1] && timed_model.exists(cqn) && timed_model[cqn] == burst.owner) begin
        if (burst.record) begin
          record_acked[cqn] = cycle;
        end else if (burst.indices.size() > 0) begin
          data_acks[cqn].push_back('{cycle, 24'(burst.indices[burst.indices.size() - 1] + 1)});
        end
      end
    end

    // events offered, timed at their handshake
    if (ev_valid && !(watch_ev_valid && !watch_ev_ready)) begin
      ev_offer_previous = ev_offer_start;
      ev_offer_start    = cycle;
    end
    if (ev_valid && ev_ready && ev_kind != EV_WRITE_ERR) time_event(int'(ev_cqn), ev_kind);
    if (ev_valid && !ev_ready) ev_refused_last = cycle;
    watch_ev_valid = ev_valid;
    watch_ev_ready = ev_ready;

    // PI records offered, timed once their data beat is seen
    while (record_offers.size() > 0 && record_offers[0].burst.beats > 0) begin
      time_record(record_offers.pop_front());
    end
    if (axi_awvalid && !(watch_aw_valid && !watch_aw_ready)) aw_offer_start = cycle;
    if (axi_awvalid && !axi_awready) aw_refused_last = cycle;
    if (axi_wvalid && !axi_wready) w_refused_last = cycle;
    watch_aw_valid = axi_awvalid;
    watch_aw_ready = axi_awready;
  endfunction

  function automatic void latency_report();
    $display("measured: event offered at most %0d cycles after its handshake or releasing B, %0d events timed, %0d not timed, %0d unmatched, %0d with stalls counted",
             event_worst, events_timed, events_untimed, events_unmatched, event_worst_any);
    $display("measured: PI record offered at most %0d cycles after the B that made it due, %0d records timed, %0d not timed, %0d with stalls counted",
             record_worst, records_timed, records_untimed, record_worst_any);
  endfunction

  // ---------------------------------------------------------------------------
  // Completion and doorbell generation
  // ---------------------------------------------------------------------------

  function automatic completion_item_t next_completion(int port);
    completion_item_t item;
    int               cqn;
    // Both ports take the next CQ of one shared turn
    if (stream_rotate) begin
      int cqs[$];
      cqs = port == 0 ? tx_cqs : rx_cqs;
      cqn = cqs[rotate_next % cqs.size()];
      rotate_next++;
    end else if (port == 0) begin
      if (tx_run_left == 0) begin
        tx_current  = tx_cqs[random_range(0, tx_cqs.size() - 1)];
        tx_run_left = stream_fixed ? stream_run : random_range(1, stream_run);
      end
      tx_run_left--;
      cqn = tx_current;
    end else begin
      if (rx_run_left == 0) begin
        rx_current  = rx_cqs[random_range(0, rx_cqs.size() - 1)];
        rx_run_left = stream_fixed ? stream_run : random_range(1, stream_run);
      end
      rx_run_left--;
      cqn = rx_current;
    end
    item.cqn = 16'(cqn);
    item.cqe = random_cqe(cqe_serial++, 16'(cqn), port);
    item.gap = port == 0 ? tx_gap : rx_gap;
    return item;
  endfunction

  function automatic void queue_completion(int port, int cqn, int gap = 0);
    completion_item_t item;
    item.cqn = 16'(cqn);
    item.cqe = random_cqe(cqe_serial++, 16'(cqn), port);
    item.gap = gap;
    if (port == 0) tx_items.push_back(item);
    else rx_items.push_back(item);
  endfunction

  function automatic void queue_doorbell(int cqn, logic [23:0] ci, bit arm, int gap = 0);
    doorbell_item_t item;
    item.cqn = 16'(cqn);
    item.ci  = ci;
    item.arm = arm;
    item.gap = gap;
    doorbell_items.push_back(item);
  endfunction

  function automatic void generate_doorbell();
    cq_model     model;
    logic [23:0] ci;
    int          cqn;
    cqn   = doorbell_cqs[random_range(0, doorbell_cqs.size() - 1)];
    model = queues[cqn];

    // CI trails the CQEs already in memory, which have surely issued, so it never passes PI.
    ci    = model.next_written - 24'(random_range(1, 24));
    if (mod_less(ci, model.state.ci)) begin
      ci = model.state.ci;
    end

    // An arm with CI equal to PI would race the CQEs in flight, which only the arm run does.
    queue_doorbell(cqn, ci, mod_less(ci, model.next_written) && chance(doorbell_arm_percent));
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset of the bench side
  // ---------------------------------------------------------------------------

  function automatic void abandon_everything();
    reset_model();
    store.delete();
    tx_items.delete();
    rx_items.delete();
    doorbell_items.delete();
    aw_bursts.delete();
    responses.delete();
    current_response = null;
    fill_cqns.delete();
    fill_data.delete();
    fill_ready.delete();
    response_cqn = -1;
    hit_reset += watches.num();
    watches.delete();
    unbuffered.delete();
    unissued_drops.delete();
    tx_blockers.delete();
    rx_blockers.delete();
    doorbell_blockers.delete();
    tx_stream = 0;
    rx_stream = 0;
    doorbell_stream = 0;
    last_ev_valid = 0;
    last_cs_valid = 0;
    last_aw_valid = 0;
    last_w_valid  = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Per-cycle monitors, slave models and drivers
  // ---------------------------------------------------------------------------


  bit quiet_failed = 0;

  function automatic void check_quiet_outputs(string when);
    if (!quiet_failed && (cpl_tx_ready !== 0 || cpl_rx_ready !== 0 || db_ready !== 0 || ev_valid !== 0 || cs_req_valid !== 0 ||
        cs_rsp_ready !== 0 || axi_awvalid !== 0 || axi_wvalid !== 0 || axi_bready !== 0)) begin
      quiet_failed = 1;
      fail($sformatf("core ready or valid outputs not low %s (tx %b rx %b db %b ev %b cs %b rsp %b aw %b w %b b %b)",
                     when, cpl_tx_ready, cpl_rx_ready, db_ready, ev_valid, cs_req_valid, cs_rsp_ready,
                     axi_awvalid, axi_wvalid, axi_bready));
    end
  endfunction

  function automatic void check_known_outputs();
    if ($isunknown({cpl_tx_ready, cpl_rx_ready, db_ready, ev_valid, cs_req_valid, cs_rsp_ready,
                    axi_awvalid, axi_wvalid, axi_bready, scan_out})) begin
      fail("a control output is unknown");
    end
  endfunction

  function automatic void check_held(string port, logic last_valid, logic last_ready, logic valid,
                                     logic [576:0] last_payload, logic [576:0] payload);
    if (last_valid && !last_ready && (!valid || payload != last_payload)) begin
      fail($sformatf("%s dropped or changed a transfer before it was taken", port));
    end
  endfunction

  // Nothing on the ports is a transfer in scan shift, so the bench holds its
  // port checks, slave models, drivers and progress count from the stop of
  // the clocks to the reset after the shift. The edges are still counted.
  always @(posedge clk) begin
    cycle++;
    if (!scan_pause) begin
      buffer_writes();

      // reset window; at power-up the synchronizer clears at the first edge
      if (!rst_n) begin
        if (cycle > 2 && cycle > reset_fall) begin
          check_quiet_outputs("while rst_n is low");
        end
      end else if (cycle - core_release < 66) begin
        check_quiet_outputs($sformatf("%0d cycles after rst_n rose", cycle - core_release));
      end else begin
        check_known_outputs();
      end

      if (rst_n && !core_in_reset) begin
        monitor_ports();
      end

      if (idle_check) begin
        if (macro_trace_pkg::total_enables() != idle_enables) begin
          fail($sformatf("%0d macro enables in the idle window", macro_trace_pkg::total_enables() - idle_enables));
          idle_enables = macro_trace_pkg::total_enables();
        end
        if (ev_valid || cs_req_valid || axi_awvalid || axi_wvalid) begin
          fail("an output became valid in the idle window");
        end
      end

      if (progress_check && cycle > last_progress + 3000) begin
        fail("no completion accepted for 3000 cycles while both ports offer");
        last_progress = cycle;
      end

      drive_ports();
    end
  end

  task automatic trace_ports();
    if (db_valid && db_ready)
      $display("%0d db   cq %h ci %h arm %0b", cycle, db_cqn, db_ci, db_arm);
    if (cpl_tx_valid && cpl_tx_ready)
      $display("%0d tx   cq %h cqe %h", cycle, cpl_tx_cqn, cpl_tx_cqe[31:0]);
    if (cpl_rx_valid && cpl_rx_ready)
      $display("%0d rx   cq %h cqe %h", cycle, cpl_rx_cqn, cpl_rx_cqe[31:0]);
    if (cs_req_valid && cs_req_ready)
      $display("%0d cs   %s cq %h data %h", cycle, cs_req_evict ? "evict" : "fill ", cs_req_cqn, cs_req_data);
    if (cs_rsp_valid && cs_rsp_ready)
      $display("%0d rsp  cq %h", cycle, response_cqn);
    if (axi_awvalid && axi_awready)
      $display("%0d aw   id %0d addr %h len %0d", cycle, axi_awid, axi_awaddr, axi_awlen);
    if (axi_bvalid && axi_bready)
      $display("%0d b    id %0d resp %0d", cycle, axi_bid, axi_bresp);
    if (ev_valid && ev_ready)
      $display("%0d ev   cq %h eqn %0d kind %0d", cycle, ev_cqn, ev_eqn, ev_kind);
    if (!cpl_tx_ready || !cpl_rx_ready || !db_ready)
      $display("%0d held tx %0b rx %0b db %0b", cycle, !cpl_tx_ready, !cpl_rx_ready, !db_ready);
  endtask

  task automatic monitor_ports();
    if (trace && cycle >= trace_from) begin
      trace_ports();
    end
    latency_handshakes();
    // completions and doorbells, doorbell first as the arbiter prefers it
    if (db_valid && db_ready) begin
      doorbell_taken[int'(db_cqn)] = cycle;
      if (!(cached.exists(int'(db_cqn)) && cached[int'(db_cqn)]) ||
          (fill_pending.exists(int'(db_cqn)) && fill_pending[int'(db_cqn)]) ||
          fill_issuing(int'(db_cqn))) begin
        block_port(2, -1, int'(db_cqn));
      end
      doorbell_seen(db_cqn, db_ci, db_arm);
    end
    if (cpl_tx_valid && cpl_tx_ready) begin
      completion_handshake(0, cpl_tx_cqn, cpl_tx_cqe);
    end
    if (cpl_rx_valid && cpl_rx_ready) begin
      completion_handshake(1, cpl_rx_cqn, cpl_rx_cqe);
    end

    // context store
    check_held("cs_req", last_cs_valid, last_cs_ready, cs_req_valid, 577'(last_cs_payload),
               577'({cs_req_evict, cs_req_cqn, cs_req_data}));
    if (cs_req_valid && !(last_cs_valid && !last_cs_ready)) begin
      drop_watches_of(int'(cs_req_cqn));
      if (cs_req_evict) begin
        evict_offered_in_set[int'(cs_req_cqn[5:0])] = cycle;
        block_doorbells_at_evict(int'(cs_req_cqn));
      end else begin
        foreach (doorbell_blockers[index]) begin
          if (doorbell_blockers[index].serial == EVICT_BLOCKER && doorbell_blockers[index].cqn == int'(cs_req_cqn) &&
              !(fill_offered.exists(int'(cs_req_cqn)) && fill_offered[int'(cs_req_cqn)] >= doorbell_blockers[index].cycle)) begin
            evict_doorbell_fills++;
          end
        end
        fill_offered[int'(cs_req_cqn)] = cycle;
      end
    end
    if (cs_req_valid && cs_req_ready) begin
      if (cs_req_evict) begin
        bit     command;
        longint window_start;
        evicts_taken[int'(cs_req_cqn)] = evicts_taken.exists(int'(cs_req_cqn)) ? evicts_taken[int'(cs_req_cqn)] + 1 : 1;
        command      = int'(cs_req_cqn) == command_cqn;
        window_start = issue_window_start(int'(cs_req_cqn));
        evict_seen(cs_req_cqn, cs_req_data, command, window_start);
        latency_evict(int'(cs_req_cqn), window_start);
        if (command) command_cqn = -1;
      end else begin
        fill_seen(cs_req_cqn, cs_req_data);
        fill_cqns.push_back(int'(cs_req_cqn));
        fill_data.push_back(store.exists(int'(cs_req_cqn)) ? store[int'(cs_req_cqn)] : 128'h0);
        fill_ready.push_back(cycle + random_range(fill_latency_min, fill_latency_max));
      end
    end
    if (cs_rsp_valid && cs_rsp_ready) begin
      fill_answered[response_cqn] = cycle;
      fill_response_taken(response_cqn);
      foreach (tx_blockers[index]) begin
        if (tx_blockers[index].cqn == response_cqn && tx_blockers[index].free_cycle < 0) begin
          tx_blockers[index].free_cycle = cycle + 24;
        end
      end
      foreach (rx_blockers[index]) begin
        if (rx_blockers[index].cqn == response_cqn && rx_blockers[index].free_cycle < 0) begin
          rx_blockers[index].free_cycle = cycle + 24;
        end
      end
      foreach (doorbell_blockers[index]) begin
        if (doorbell_blockers[index].cqn == response_cqn && doorbell_blockers[index].free_cycle < 0) begin
          doorbell_blockers[index].free_cycle = cycle + 24;
        end
      end
      response_cqn = -1;
    end
    last_cs_valid   = cs_req_valid;
    last_cs_ready   = cs_req_ready;
    last_cs_payload = {cs_req_evict, cs_req_cqn, cs_req_data};
    if (!cs_req_valid) request_queued = cycle + 1;

    // AXI address and data
    check_held("AW", last_aw_valid, last_aw_ready, axi_awvalid, 577'(last_aw_payload),
               577'({axi_awid, axi_awaddr, axi_awlen}));
    check_held("W", last_w_valid, last_w_ready, axi_wvalid, 577'(last_w_payload),
               577'({axi_wdata, axi_wstrb, axi_wlast}));
    if (axi_awvalid && axi_awready) begin
      burst_record burst;
      if (axi_awlen > 3) begin
        fail($sformatf("AWLEN %0d", axi_awlen));
      end
      burst = address_seen(int'(axi_awid), axi_awaddr, int'(axi_awlen));
      if (burst == null) begin
        burst = new();
        burst.id     = int'(axi_awid);
        burst.length = int'(axi_awlen);
        burst.owner  = null;
      end else begin
        if (int'(burst.cqn) == error_cqn && error_bursts > 0 && burst.record == error_on_record) begin
          burst.inject_error = 1;
          error_bursts--;
        end
      end
      if (burst.owner != null && !burst.record) begin
        data_order.push_back(burst.cqn);
        data_issued[burst.cqn] = cycle;
      end
      aw_bursts.push_back(burst);
      latency_address(burst);
    end
    if (axi_wvalid && axi_wready) begin
      burst_record burst;
      burst = aw_bursts[0];
      if (burst.owner != null) begin
        beat_seen(burst, axi_wdata, axi_wstrb, axi_wlast);
      end else begin
        burst.beats++;
      end
      if (burst.beats > burst.length) begin
        int latency;
        void'(aw_bursts.pop_front());
        latency = random_range(b_latency_min, b_latency_max);
        if (burst.owner != null && int'(burst.cqn) == slow_cqn) begin
          latency = slow_latency;
        end
        if (burst.owner != null && burst.record && int'(burst.cqn) == held_record_cqn) begin
          latency = 1000000;
        end
        if (burst.owner != null && !burst.record && int'(burst.cqn) == held_burst_cqn) begin
          latency = 1000000;
        end
        burst.ready_cycle = cycle + latency;
        responses.push_back(burst);
      end
    end
    last_aw_valid   = axi_awvalid;
    last_aw_ready   = axi_awready;
    last_aw_payload = {axi_awid, axi_awaddr, axi_awlen};
    last_w_valid    = axi_wvalid;
    last_w_ready    = axi_wready;
    last_w_payload  = {axi_wdata, axi_wstrb, axi_wlast};

    // AXI responses
    if (axi_bvalid && axi_bready) begin
      if (current_response.owner != null) begin
        response_taken(current_response, axi_bresp);
      end
      current_response = null;
    end

    // events
    check_held("ev", last_ev_valid, last_ev_ready, ev_valid, 577'(last_ev_payload),
               577'({ev_eqn, ev_cqn, ev_kind}));
    if (ev_valid && ev_ready) begin
      event_left[int'(ev_cqn)] = cycle;
      events_taken[int'(ev_cqn)] = events_taken.exists(int'(ev_cqn)) ? events_taken[int'(ev_cqn)] + 1 : 1;
      event_seen(ev_eqn, ev_cqn, ev_kind);
    end
    if (ev_valid && !ev_ready) begin
      event_refused = cycle;
    end
    last_ev_valid   = ev_valid;
    last_ev_ready   = ev_ready;
    last_ev_payload = {ev_eqn, ev_cqn, ev_kind};

    latency_watch();
    issue_floor = issue_window_start();
    model_step();
    age_watches();
  endtask

  // A fill operation may issue up to 16 cycles after its response was taken,
  // and until then the CQ's operations still wait for the fill.
  localparam int FILL_ISSUE_BOUND = 16;

  function automatic bit fill_issuing(int cqn);
    return fill_answered.exists(cqn) && cycle <= fill_answered[cqn] + FILL_ISSUE_BOUND;
  endfunction

  task automatic completion_handshake(int port, logic [15:0] cqn, logic [255:0] cqe);
    int  serial;
    bit  written;
    bit  hit;
    bit  blocked;
    handshakes++;
    last_progress = cycle;
    serial = int'(cqe[31:0]);
    accepted_at[serial] = cycle;
    hit      = cached.exists(int'(cqn)) && cached[int'(cqn)] &&
               !(fill_pending.exists(int'(cqn)) && fill_pending[int'(cqn)]) &&
               !fill_issuing(int'(cqn));
    written  = completion_seen(port, cqn, cqe);
    blocked  = port == 0 ? tx_blockers.size() != 0 : rx_blockers.size() != 0;
    if (written) begin
      unbuffered[serial] = '{cycle, int'(cqn), port};
    end else if (hit) begin
      unissued_drops[serial] = '{cycle, int'(cqn), port, !blocked};
      drop_taken++;
      if (!blocked) drop_placed++;
    end
    if (!hit) begin
      block_port(port, serial, int'(cqn));
    end else if (written) begin
      hit_taken++;
      if (!blocked) begin
        watches[serial] = '{cycle, int'(cqn), port};
      end else if (blocked_by_drop(port)) begin
        hit_behind_drop++;
      end else begin
        hit_behind_fill++;
      end
    end
  endtask

  function automatic bit blocked_by_drop(int port);
    foreach (tx_blockers[index]) if (port == 0 && tx_blockers[index].drop) return 1;
    foreach (rx_blockers[index]) if (port == 1 && rx_blockers[index].drop) return 1;
    return 0;
  endfunction

  task automatic drive_ports();
    // send completions
    if (!cpl_tx_valid || cpl_tx_ready) begin
      cpl_tx_valid <= 0;
      if (tx_gap_left > 0) begin
        tx_gap_left--;
      end else if (!(valid_stall > 0 && chance(valid_stall))) begin
        if (tx_items.size() == 0 && tx_stream && tx_cqs.size() > 0) begin
          tx_items.push_back(next_completion(0));
        end
        if (tx_items.size() > 0) begin
          completion_item_t item;
          item = tx_items.pop_front();
          cpl_tx_valid <= 1;
          cpl_tx_cqn   <= item.cqn;
          cpl_tx_cqe   <= item.cqe;
          tx_gap_left  = item.gap;
        end
      end
    end

    // receive completions
    if (!cpl_rx_valid || cpl_rx_ready) begin
      cpl_rx_valid <= 0;
      if (rx_gap_left > 0) begin
        rx_gap_left--;
      end else if (!(valid_stall > 0 && chance(valid_stall))) begin
        if (rx_items.size() == 0 && rx_stream && rx_cqs.size() > 0) begin
          rx_items.push_back(next_completion(1));
        end
        if (rx_items.size() > 0) begin
          completion_item_t item;
          item = rx_items.pop_front();
          cpl_rx_valid <= 1;
          cpl_rx_cqn   <= item.cqn;
          cpl_rx_cqe   <= item.cqe;
          rx_gap_left  = item.gap;
        end
      end
    end

    // doorbells
    if (doorbell_stream && doorbell_items.size() == 0 && cycle % doorbell_period == 0) begin
      generate_doorbell();
    end
    if (doorbell_every > 0 && handshakes >= doorbell_next) begin
      generate_doorbell();
      doorbell_next = handshakes + doorbell_every;
    end
    if (!db_valid || db_ready) begin
      db_valid <= 0;
      if (doorbell_gap_left > 0) begin
        doorbell_gap_left--;
      end else if (doorbell_items.size() > 0 && !(valid_stall > 0 && chance(valid_stall))) begin
        doorbell_item_t item;
        item = doorbell_items.pop_front();
        db_valid <= 1;
        db_cqn   <= item.cqn;
        db_ci    <= item.ci;
        db_arm   <= item.arm;
        doorbell_gap_left = item.gap;
      end
    end

    // context store
    cs_req_ready <= !store_hold && !chance(store_stall);
    if (!cs_rsp_valid || cs_rsp_ready) begin
      cs_rsp_valid <= 0;
      if (fill_cqns.size() > 0 && fill_ready[0] <= cycle && rst_n) begin
        cs_rsp_valid <= 1;
        cs_rsp_data  <= fill_data.pop_front();
        response_cqn = fill_cqns.pop_front();
        void'(fill_ready.pop_front());
      end
    end

    // AXI
    axi_awready <= !chance(aw_stall);
    axi_wready  <= aw_bursts.size() > 0 && !chance(w_stall);
    if (!axi_bvalid || axi_bready) begin
      axi_bvalid <= 0;
      if (!chance(b_stall)) begin
        pick_response();
      end
    end

    // events
    ev_ready <= !event_hold && !chance(event_stall);
  endtask

  // The held PI records answer from the next cycle on.
  function automatic void release_records();
    foreach (responses[index]) begin
      if (responses[index].owner != null && responses[index].record && responses[index].cqn == held_record_cqn) begin
        responses[index].ready_cycle = cycle;
      end
    end
    held_record_cqn = -1;
  endfunction

  // The held data bursts answer from the next cycle on.
  function automatic void release_bursts();
    foreach (responses[index]) begin
      if (responses[index].owner != null && !responses[index].record && responses[index].cqn == held_burst_cqn) begin
        responses[index].ready_cycle = cycle;
      end
    end
    held_burst_cqn = -1;
  endfunction

  // One response of any stream whose oldest write is due, so streams reorder.
  task automatic pick_response();
    int candidates[$];
    bit seen[32];
    foreach (responses[index]) begin
      if (!seen[responses[index].id]) begin
        seen[responses[index].id] = 1;
        if (responses[index].ready_cycle <= cycle) begin
          candidates.push_back(index);
        end
      end
    end
    if (candidates.size() > 0) begin
      int          choice;
      burst_record burst;
      choice = candidates[random_range(0, candidates.size() - 1)];
      burst  = responses[choice];
      responses.delete(choice);
      current_response = burst;
      axi_bvalid <= 1;
      axi_bid    <= 5'(burst.id);
      if (burst.inject_error) begin
        axi_bresp <= chance(50) ? 2'b10 : 2'b11;
      end else begin
        axi_bresp <= chance(10) ? 2'b01 : 2'b00;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB
  // ---------------------------------------------------------------------------

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    @(posedge pclk);
    apb_psel    <= 1;
    apb_penable <= 0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (!apb_pready && waits < 40);
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (!apb_pready) begin
      fail($sformatf("APB access to %h never completed", address));
    end else if (waits > 9) begin
      fail($sformatf("APB access to %h took %0d access cycles", address, waits));
    end
    if (error && read_data != 0) begin
      fail($sformatf("PRDATA %h with PSLVERR at %h", read_data, address));
    end
    apb_psel    <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] read_data;
    bit          error;
    apb_access(1, address, data, read_data, error);
    if (error != expect_error) begin
      fail($sformatf("APB write of %h to %h: PSLVERR %0b, expected %0b", data, address, error, expect_error));
    end
    if (!error && address == REG_TICK) begin
      tick_cycles = data[15:0] == 0 ? 1 : int'(data[15:0]);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error != expect_error) begin
      fail($sformatf("APB read of %h: PSLVERR %0b, expected %0b", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  task automatic command(input int code, input int cqn);
    logic [31:0] data;
    int          polls;
    if (code == 2) begin
      command_cqn = cqn;
    end
    apb_write(REG_CMD, {2'(code), 14'h0, 16'(cqn)});
    polls = 0;
    do begin
      apb_read(REG_CMD, data);
      polls++;
    end while (data[31] && polls < 50);
    if (data[31]) begin
      fail($sformatf("command %0d on CQ %0h stays busy", code, cqn));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run helpers
  // ---------------------------------------------------------------------------

  int unsigned region_counter = 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic ctx_static_t make_static(int log2_size, int eqn, int count, int period);
    ctx_static_t layout;
    layout.reserved   = 0;
    layout.mod_period = 2'(period);
    layout.mod_count  = 6'(count);
    layout.eqn        = 8'(eqn);
    layout.log2_size  = 5'(log2_size);
    layout.ring_base  = {14'(random32()), 20'(region_counter), 8'h00};
    region_counter++;
    return layout;
  endfunction

  function automatic cq_model setup_cq(int cqn, int log2_size = 12, int count = 0, int period = 0,
                                      logic [23:0] pi = 0, bit armed = 0);
    ctx_dynamic_t state;
    state          = '0;
    state.pi       = pi;
    state.ci       = pi;
    state.armed    = armed;
    return program_cq(16'(cqn), make_static(log2_size, random_range(0, 255), count, period), state);
  endfunction

  // Rewrite a context in place, keeping its ring, as software recovery does.
  function automatic cq_model rewrite_cq(int cqn, logic [23:0] pi, logic [23:0] ci);
    ctx_dynamic_t state;
    state    = '0;
    state.pi = pi;
    state.ci = ci;
    return program_cq(16'(cqn), queues[cqn].layout, state);
  endfunction

  task automatic core_reset(input int hold);
    #(period_ns * 0.3);
    rst_n = 0;
    reset_fall    = cycle;
    core_in_reset = 1;
    quiet_failed  = 0;
    abandon_everything();
    cpl_tx_valid <= 0;
    cpl_rx_valid <= 0;
    db_valid     <= 0;
    cs_rsp_valid <= 0;
    axi_bvalid   <= 0;
    wait_cycles(hold);
    #(period_ns * 0.2);
    rst_n = 1;
    core_release = cycle + 1;
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    bit          error;
    int          polls;
    polls = 0;
    do begin
      apb_access(0, REG_STATUS, 0, data, error);
      polls++;
      if (error && cycle - core_release > 100) begin
        fail("APB access failed more than 100 cycles after rst_n rose");
      end
      if (!error && !data[0]) begin
        fail("STATUS read succeeded with ready low");
      end
    end while (error && polls < 40);
    if (error) begin
      fail("STATUS.ready never rose");
    end
    core_in_reset = 0;
  endtask

  task automatic start(input int tick = 32, input int age = 1);
    presetn = 0;
    wait_cycles(3);
    core_reset(8);
    repeat (4) @(posedge pclk);
    presetn = 1;
    wait_ready();
    wait_cycles(8);
    if (!cpl_tx_ready || !cpl_rx_ready || !db_ready) begin
      fail("port readies low after initialisation");
    end
    apb_write(REG_TICK, 32'(tick));
    apb_write(REG_AGE, 32'(age));
  endtask

  function automatic void stop_traffic();
    tx_stream       = 0;
    rx_stream       = 0;
    doorbell_stream = 0;
    progress_check  = 0;
  endfunction

  // Bring a list of CQs into the cache with doorbells that change nothing.
  task automatic warm(input int cqns[$]);
    int polls;
    foreach (cqns[index]) begin
      queue_doorbell(cqns[index], queues[cqns[index]].state.ci, 0);
    end
    polls = 0;
    while (polls < 20000) begin
      bit all_cached;
      all_cached = doorbell_items.size() == 0;
      foreach (cqns[index]) begin
        if (!cached.exists(cqns[index]) || !cached[cqns[index]]) all_cached = 0;
      end
      if (all_cached) break;
      @(posedge clk);
      polls++;
    end
    wait_cycles(8);
  endtask

  task automatic settle(input int limit = 20000);
    int waited;
    stop_traffic();
    waited = 0;
    while ((tx_items.size() > 0 || rx_items.size() > 0 || doorbell_items.size() > 0 ||
            cpl_tx_valid || cpl_rx_valid || db_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    while (!settled() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!settled()) begin
      fail("traffic did not settle: CQEs, PI records, writes or events still outstanding");
    end
    wait_cycles(16);
  endtask

  task automatic check_counters();
    apb_expect(REG_CNT_CPL,  count_completions, '1);
    apb_expect(REG_CNT_EV,   count_events,      '1);
    apb_expect(REG_CNT_OVF,  count_drops,       '1);
    apb_expect(REG_CNT_MISS, count_misses,      '1);
    apb_expect(REG_CNT_WERR, count_werr,        '1);
  endtask

  task automatic check_idle_status();
    logic [31:0] data;
    apb_read(REG_STATUS, data);
    if (!data[0] || data[1] || !data[2] || int'(data[13:8]) != slots || data[21:16] != 0) begin
      fail($sformatf("STATUS %h after traffic settled (ready, idle, %0d free, none outstanding expected)",
                     data, slots));
    end
  endtask

  task automatic finish_run();
    settle();
    check_idle_status();
    check_counters();
    final_checks();
  endtask

  function automatic int cqn_in_set(int set, int tag);
    return (tag << 6) | set;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  `include "aswan_cqc_tb_runs.svh"

  // ---------------------------------------------------------------------------
  // Run selection and verdict
  // ---------------------------------------------------------------------------

  string test_name = "workload";

  initial begin
    int unsigned seed;
    int          expected_slots;
    logic [31:0] data;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    reset_model();
    wait (clocks_on);
    start();
    apb_read(REG_PARAMS, data);
    slots = int'(data[7:0]);
    if ($value$plusargs("slots=%d", expected_slots) && slots != expected_slots) begin
      fail($sformatf("PARAMS shows %0d slots, the bench built %0d", slots, expected_slots));
    end
    if (slots != 16 && slots != 32 && slots != 48) begin
      fail($sformatf("PARAMS shows %0d slots", slots));
    end
    case (test_name)
      "workload":     run_workload();
      "partial":      run_partial();
      "idle":         run_idle();
      "miss":         run_miss();
      "arm":          run_arm();
      "overflow":     run_overflow();
      "backpressure": run_backpressure();
      "berror":       run_berror();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "config":       run_config();
      "many_cqs":     run_many_cqs();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    $display("checked %0d completions, %0d CQEs in memory, %0d PI records, %0d events, %0d evicts, %0d fills",
             count_completions, checked_cqes, checked_records, count_events, checked_evicts, checked_fills);
    $display("doorbell blockers at evicts: %0d, followed by a fill of their CQ: %0d",
             evict_doorbell_blockers, evict_doorbell_fills);
    $display("hit CQEs taken: %0d, timed: %0d, not timed: %0d", hit_taken + drop_written,
             hit_checks, hit_taken + drop_written - hit_checks);
    $display("hit CQEs not timed because ev_ready was refused meanwhile: %0d", hit_exempt);
    $display("hit CQEs not timed behind an older completion of their port waiting for a fill: %0d", hit_behind_fill);
    $display("hit CQEs not timed behind a dropped CQE that the model cannot place: %0d", hit_behind_drop);
    $display("hit CQEs not timed because a core reset cut them off: %0d", hit_reset);
    $display("hit CQEs not yet written at the end of the run: %0d", watches.num());
    $display("dropped CQEs taken as hits: %0d, placed: %0d, written before the error operation: %0d",
             drop_taken, drop_placed, drop_written);
    for (int edges = 0; edges < 16; edges++) begin
      if (latency_count[edges] != 0) begin
        $display("hit CQEs written in cycle %0d, the handshake cycle counted as 1: %0d", edges + 1, latency_count[edges]);
      end
    end
    latency_report();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    end
    $finish;
  end

  // Watchdog
  initial begin
    realtime limit;
    wait (clocks_on);
    limit = period_ns * 400000.0;
    while ($realtime < limit + paused_ns) begin
      #(limit + paused_ns - $realtime);
    end
    $display("BENCH FAIL watchdog: run %s still going at cycle %0d", test_name, cycle);
    $finish;
  end

endmodule
