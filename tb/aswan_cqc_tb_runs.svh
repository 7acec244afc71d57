// =============================================================================
// aswan_cqc_tb_runs.svh
// The bench runs of Aswan-CQC
// =============================================================================

  // ---------------------------------------------------------------------------
  // Shared set-ups
  // ---------------------------------------------------------------------------

  // Sixteen CQs in different sets, eight for each port.
  task automatic sixteen_cqs(output int all[$], input int log2_size = 12);
    tx_cqs.delete();
    rx_cqs.delete();
    all.delete();
    for (int index = 0; index < 16; index++) begin
      int cqn;
      cqn = cqn_in_set(index * 3 + 1, index + 1);
      void'(setup_cq(cqn, log2_size));
      all.push_back(cqn);
      if (index < 8) tx_cqs.push_back(cqn);
      else rx_cqs.push_back(cqn);
    end
    warm(all);
  endtask

  task automatic wait_for_error(input int cqn, input int limit);
    int waited;
    waited = 0;
    while (!queues[cqn].write_error && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!queues[cqn].write_error) begin
      fail($sformatf("set-up: the write error of CQ %0h never returned", cqn));
    end
  endtask

  function automatic bit stored_error(int cqn);
    ctx_dynamic_t state;
    state = ctx_dynamic_t'(store[cqn][127:64]);
    return state.error;
  endfunction

  function automatic void start_streams(int gap = 0);
    tx_gap         = gap;
    rx_gap         = gap;
    tx_stream      = 1;
    rx_stream      = 1;
    last_progress  = cycle;
  endfunction

  task automatic wait_for_event_queue(input int cqn, input int limit);
    int waited;
    waited = 0;
    while (queues[cqn].events.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_quiet(input int cqn, input int limit);
    int waited;
    waited = 0;
    while (!queues[cqn].quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!queues[cqn].quiet()) begin
      fail($sformatf("CQ %0h did not drain within %0d cycles", cqn, limit));
    end
  endtask

  // ---------------------------------------------------------------------------
  // workload: both ports offer every cycle to sixteen cached CQs
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int     all[$];
    longint first;
    longint accepted;
    longint window_first;
    longint lowest;
    apb_write(REG_TICK, 64);
    apb_write(REG_AGE, 2);
    sixteen_cqs(all);
    stream_run           = 8;
    stream_fixed         = 1;
    progress_check       = 1;
    start_streams();
    wait_cycles(500);
    first = handshakes;
    wait_cycles(10000);
    accepted = handshakes - first;
    $display("FIGURE completions_per_kilocycle %0d", (accepted * 1000 + 5000) / 10000);

    // events on 10% of completions: an arm doorbell that fires at once after
    // every tenth completion, B latency 64
    b_latency_min        = 64;
    b_latency_max        = 64;
    doorbell_cqs         = all;
    doorbell_arm_percent = 100;
    doorbell_next        = handshakes;
    doorbell_every       = 10;
    wait_cycles(2000);
    lowest = 1000;
    first  = handshakes;
    for (int window = 0; window < 10; window++) begin
      window_first = handshakes;
      wait_cycles(1000);
      if (handshakes - window_first < lowest) lowest = handshakes - window_first;
    end
    accepted = handshakes - first;
    $display("measured: %0d completions per 1,000 cycles with events on 10%% of completions, lowest window %0d",
             (accepted * 1000 + 5000) / 10000, lowest);
    doorbell_every = 0;
    b_latency_min  = 1;
    b_latency_max  = 128;

    // doorbells and events under the same load, outside the measured window
    doorbell_cqs         = all;
    doorbell_period      = 40;
    doorbell_arm_percent = 50;
    doorbell_stream      = 1;
    wait_cycles(2000);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // partial: one completion per eight cycles
  // ---------------------------------------------------------------------------

  task automatic run_partial();
    int all[$];
    apb_write(REG_TICK, 64);
    apb_write(REG_AGE, 2);
    sixteen_cqs(all);
    stream_run   = 8;
    stream_fixed = 1;
    tx_gap       = 15;
    rx_gap       = 15;
    tx_stream    = 1;
    wait_cycles(8);
    rx_stream    = 1;
    doorbell_cqs         = all;
    doorbell_period      = 400;
    doorbell_arm_percent = 50;
    doorbell_stream      = 1;
    wait_cycles(8000);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // idle: configuration, then nothing; no macro may be enabled
  // ---------------------------------------------------------------------------

  task automatic run_idle();
    logic [31:0] data;
    apb_write(REG_TICK, 100);
    apb_write(REG_AGE, 2);
    apb_write(REG_CTRL, 1);
    for (int index = 0; index < 8; index++) begin
      void'(setup_cq(cqn_in_set(index, 3), 10));
    end
    wait_cycles(20);
    idle_enables = macro_trace_pkg::total_enables();
    idle_check   = 1;
    wait_cycles(4000);
    idle_check = 0;

    // The status read follows the window, so the window holds no access
    apb_read(REG_STATUS, data);
    if (!data[2]) begin
      fail($sformatf("STATUS.idle low in the idle run (%h)", data));
    end
    $display("macro enables: tag %0d static %0d dynamic %0d slot %0d data %0d",
             macro_trace_pkg::tag_enables, macro_trace_pkg::static_enables, macro_trace_pkg::dynamic_enables,
             macro_trace_pkg::slot_enables, macro_trace_pkg::data_enables);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // miss: misses, evicts, two misses in one set, hot CQ, fill under a stream
  // ---------------------------------------------------------------------------

  // Waits for one operation of the bound probe and returns its cycle, or -1.
  task automatic wait_serial(input int serial, input int limit, output longint when);
    int waited;
    waited = 0;
    while (!buffered.exists(serial) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    when = buffered.exists(serial) ? buffered[serial] : -1;
  endtask

  // One send miss that evicts, and one arm doorbell on a drained CQ. Returns the
  // cycles from the completion's handshake to its evict request, from the fill
  // response to the CQE written, and from the doorbell's handshake to its event.
  task automatic probe_bounds(input int set, input int missing, input int armed,
                              output longint evict_wait, output longint fill_wait, output longint doorbell_wait);
    int     serial;
    longint written;
    int     waited;
    serial = int'(cqe_serial);
    evict_offered_in_set.delete(set);
    event_left.delete(armed);
    queue_completion(0, missing);
    queue_doorbell(armed, queues[armed].state.pi - 24'd3, 1);
    wait_serial(serial, 1000, written);
    waited = 0;
    while (!event_left.exists(armed) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (written < 0 || !evict_offered_in_set.exists(set) || !event_left.exists(armed)) begin
      fail($sformatf("bound probe on set %0d: evict, fill or doorbell event never seen", set));
      evict_wait    = 0;
      fill_wait     = 0;
      doorbell_wait = 0;
      return;
    end
    evict_wait    = evict_offered_in_set[set] - accepted_at[serial];
    fill_wait     = written - fill_answered[missing];
    doorbell_wait = event_left[armed] - doorbell_taken[armed];
  endtask

  task automatic run_miss();
    int set_five[$];
    int set_nine[$];
    int streamed[$];
    int probed[$];
    int ordered[$];
    int neighbours[$];
    int paired[$];
    int everywhere[$];
    int hot;
    int late;
    int quiet_cq;
    int sent_cq;
    int received_cq;
    int early_ready;
    int serial;
    int waited;
    longint quiet_evict;
    longint quiet_fill;
    longint quiet_doorbell;
    longint busy_evict;
    longint busy_fill;
    longint busy_doorbell;

    // Case own_fill: a send miss that waits for its own fill keeps the send
    // port held while the receive miss ahead of it fills and frees the other
    // miss status register
    sent_cq     = cqn_in_set(60, 0);
    received_cq = cqn_in_set(61, 0);
    void'(setup_cq(sent_cq, 10));
    void'(setup_cq(received_cq, 10));
    fill_latency_min = 40;
    fill_latency_max = 40;
    queue_completion(1, received_cq);
    wait_cycles(20);
    queue_completion(0, sent_cq);
    waited      = 0;
    early_ready = 0;
    while (!fill_offered.exists(sent_cq) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    while (fill_offered.exists(sent_cq) && !fill_answered.exists(sent_cq) && waited < 400) begin
      @(negedge clk);
      if (cpl_tx_ready) early_ready++;
      waited++;
    end
    if (early_ready > 0) begin
      fail($sformatf("send port ready for %0d cycles while its miss on CQ %0h waited for the fill",
                     early_ready, sent_cq));
    end
    if (!fill_answered.exists(sent_cq)) begin
      fail($sformatf("set-up: the fill of CQ %0h never returned", sent_cq));
    end
    wait_cycles(50);
    fill_latency_min = 1;
    fill_latency_max = 64;

    // Case victim_order: a hit marks its way in its own set only, so after four
    // fills and hits on ways 0 and 1 the next miss in the set evicts way 2,
    // whatever ways other sets hit
    for (int tag = 0; tag < 5; tag++) begin
      ordered.push_back(cqn_in_set(50, tag));
      void'(setup_cq(cqn_in_set(50, tag), 10));
    end
    for (int tag = 0; tag < 3; tag++) begin
      neighbours.push_back(cqn_in_set(51, tag));
      void'(setup_cq(cqn_in_set(51, tag), 10));
    end
    for (int tag = 0; tag < 4; tag++) warm('{ordered[tag]});
    foreach (neighbours[index]) warm('{neighbours[index]});
    queue_doorbell(ordered[0], queues[ordered[0]].state.ci, 0);
    queue_doorbell(ordered[1], queues[ordered[1]].state.ci, 0);
    queue_doorbell(neighbours[2], queues[neighbours[2]].state.ci, 0);
    wait_cycles(50);
    queue_completion(0, ordered[4]);
    wait_cycles(200);
    if (cached[ordered[2]] || !cached[ordered[0]] || !cached[ordered[1]] || !cached[ordered[3]]) begin
      fail($sformatf("set 50: the miss of CQ %0h did not evict way 2 (CQ %0h)", ordered[4], ordered[2]));
    end

    // Case recent_pair: the fourth fill of a set keeps only its own way and
    // the way used before it in that set, here way 2, although a hit on way 0
    // of another set came just before. The next miss then evicts way 0.
    for (int tag = 0; tag < 5; tag++) begin
      paired.push_back(cqn_in_set(6, tag));
      void'(setup_cq(cqn_in_set(6, tag), 10));
    end
    void'(setup_cq(cqn_in_set(7, 0), 10));
    for (int tag = 0; tag < 3; tag++) warm('{paired[tag]});
    warm('{cqn_in_set(7, 0)});
    warm('{paired[3]});
    queue_completion(1, paired[4]);
    wait_cycles(200);
    if (cached[paired[0]] || !cached[paired[1]] || !cached[paired[2]] || !cached[paired[3]]) begin
      fail($sformatf("set 6: the miss of CQ %0h did not evict way 0 (CQ %0h)", paired[4], paired[0]));
    end

    // Case full_cache: every way of every other set holds a context, and each
    // context is then hit once, so no tag row may alias another
    fill_latency_min = 1;
    fill_latency_max = 8;
    for (int set = 0; set < 64; set++) begin
      if (set == 50 || set == 51) continue;
      for (int tag = 8; tag < 12; tag++) begin
        everywhere.push_back(cqn_in_set(set, tag));
        void'(setup_cq(cqn_in_set(set, tag), 10));
      end
    end
    warm(everywhere);
    foreach (everywhere[index]) queue_completion(index % 2, everywhere[index]);
    wait_cycles(400);
    fill_latency_max = 64;

    // Case R3: two misses in one set while the first fill is outstanding
    for (int tag = 0; tag < 6; tag++) begin
      set_five.push_back(cqn_in_set(5, tag));
      void'(setup_cq(cqn_in_set(5, tag), 10));
    end
    warm(set_five[0:3]);
    fill_latency_min = 64;
    fill_latency_max = 64;
    queue_completion(0, set_five[4]);
    queue_completion(1, set_five[5], 0);
    wait_cycles(200);

    // Case R3_late: the second miss comes once the first evict has left its way
    // invalid, and once with a way that was invalid from the start
    for (int gap = 0; gap < 3; gap++) begin
      int in_set[$];
      for (int tag = 0; tag < 6; tag++) begin
        in_set.push_back(cqn_in_set(12 + gap, tag));
        void'(setup_cq(cqn_in_set(12 + gap, tag), 10));
      end
      warm(in_set[0:(gap == 2 ? 2 : 3)]);
      queue_completion(0, in_set[4]);
      wait_cycles(4 + gap * 10);
      queue_completion(1, in_set[5]);
      wait_cycles(200);
      if (!cached[in_set[4]] || !cached[in_set[5]]) begin
        fail($sformatf("set %0d: two misses while a fill was outstanding did not both fill", 12 + gap));
      end
      for (int tag = 0; tag < 6; tag++) queue_completion(tag % 2, in_set[tag]);
      wait_cycles(200);
    end
    fill_latency_min = 1;
    fill_latency_max = 64;
    tx_cqs       = set_five;
    rx_cqs       = set_five;
    stream_run   = 4;
    stream_fixed = 0;
    start_streams(2);
    wait_cycles(1500);
    settle();

    // Case R4: one hot CQ in a set while the others cycle through misses
    hot = cqn_in_set(9, 0);
    for (int tag = 0; tag < 7; tag++) begin
      set_nine.push_back(cqn_in_set(9, tag));
      void'(setup_cq(cqn_in_set(9, tag), 12));
    end
    warm('{hot});
    protected_cqn = hot;
    rx_cqs        = '{hot};
    tx_cqs        = set_nine[1:6];
    stream_run    = 1;
    fill_latency_min = 1;
    fill_latency_max = 16;
    start_streams();
    wait_cycles(1500);

    // The hot CQ stops being hot when its stream stops, and the send CQs still
    // queued may then take its way, so the check ends with the traffic.
    stop_traffic();
    protected_cqn = -1;
    settle();

    // Case starvation: fills, evicts and doorbells win P1 within their bounds
    // while the receive port streams at full rate. Each other operation issues
    // within 16 cycles of reaching the head of its queue and a doorbell within 32
    // of its handshake, so each wait may grow by 15 or 31 cycles over the same
    // probe on an idle block, and the evict and fill probes by two more for the
    // completion behind them.
    for (int index = 0; index < 4; index++) begin
      streamed.push_back(cqn_in_set(20 + index, 2));
      void'(setup_cq(cqn_in_set(20 + index, 2), 12));
    end
    quiet_cq = cqn_in_set(30, 5);
    void'(setup_cq(quiet_cq, 10, 0, 0, 24'd16));
    late = cqn_in_set(40, 7);
    void'(setup_cq(late, 10));
    for (int tag = 0; tag < 5; tag++) begin
      probed.push_back(cqn_in_set(41, tag));
      void'(setup_cq(cqn_in_set(41, tag), 10, 0, 0, 24'd16));
      probed.push_back(cqn_in_set(42, tag));
      void'(setup_cq(cqn_in_set(42, tag), 10, 0, 0, 24'd16));
    end
    streamed.push_back(quiet_cq);
    warm(streamed);
    warm(probed[0:7]);
    void'(streamed.pop_back());
    fill_latency_min = 20;
    fill_latency_max = 20;
    probe_bounds(41, probed[8], probed[0], quiet_evict, quiet_fill, quiet_doorbell);
    wait_cycles(100);

    rx_cqs       = streamed;
    stream_run   = 8;
    stream_fixed = 1;
    rx_gap       = 0;
    rx_stream    = 1;
    last_progress = cycle;
    wait_cycles(200);
    probe_bounds(42, probed[9], probed[1], busy_evict, busy_fill, busy_doorbell);
    $display("bound probe, idle then streaming: evict %0d %0d, fill %0d %0d, doorbell %0d %0d",
             quiet_evict, busy_evict, quiet_fill, busy_fill, quiet_doorbell, busy_doorbell);
    if (busy_evict > quiet_evict + 17) begin
      fail($sformatf("evict issued %0d cycles later under a receive stream than idle", busy_evict - quiet_evict));
    end
    if (busy_fill > quiet_fill + 17) begin
      fail($sformatf("fill issued %0d cycles later under a receive stream than idle", busy_fill - quiet_fill));
    end
    if (busy_doorbell > quiet_doorbell + 31) begin
      fail($sformatf("doorbell issued %0d cycles later under a receive stream than idle",
                     busy_doorbell - quiet_doorbell));
    end
    fill_latency_min = 1;
    fill_latency_max = 64;

    // a send miss without a victim and a doorbell behind it
    serial = int'(cqe_serial);
    queue_completion(0, late);
    queue_doorbell(quiet_cq, 24'd10, 1);
    waited = 0;
    while (!buffered.exists(serial) && waited < 1200) begin
      @(posedge clk);
      waited++;
    end
    if (!buffered.exists(serial)) begin
      fail("a send miss never issued its fill while the receive port streamed");
    end
    wait_cycles(300);
    context_change_cases();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // arm: arm races, moderation count and timer, arm after drain, late expiry,
  // expiry found twice
  // ---------------------------------------------------------------------------

  // Case scan_hold: one CQE drains, then an arm doorbell starts a one-tick timer
  // at TICK 1, so its event leaves at once on expiry. The expiry search holds its
  // place while no context is timed, so every repeat after the first must take
  // the same cycles from the doorbell to the event, whatever idle time went
  // before. The doorbells fall at different cycles modulo 16 to vary that time.
  task automatic check_scan_hold(input int cqn);
    longint first_latency;
    first_latency = -1;
    void'(setup_cq(cqn, 10, 20, 1));
    warm('{cqn});
    apb_write(REG_TICK, 1);
    for (int round = 0; round < 5; round++) begin
      longint latency;
      int     waited;
      queue_completion(round % 2, cqn);
      wait_cycles(20);
      wait_quiet(cqn, 2000);
      wait_cycles(20);
      while (cycle % 16 != (round * 5) % 16) @(posedge clk);
      doorbell_taken.delete(cqn);
      event_left.delete(cqn);
      queue_doorbell(cqn, queues[cqn].state.pi, 1);

      waited = 0;
      while (!event_left.exists(cqn) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (!event_left.exists(cqn) || !doorbell_taken.exists(cqn)) begin
        fail($sformatf("timer event of CQ %0h missing in round %0d of the scan test", cqn, round));
        break;
      end
      latency = event_left[cqn] - doorbell_taken[cqn];
      $display("scan_hold round %0d: doorbell at %0d (%0d mod 16), event %0d cycles later",
               round, doorbell_taken[cqn], doorbell_taken[cqn] % 16, latency);
      if (round == 1) begin
        first_latency = latency;
      end else if (round > 1 && latency != first_latency) begin
        fail($sformatf("timer event of CQ %0h took %0d cycles after its arm doorbell, %0d in an earlier round",
                       cqn, latency, first_latency));
      end
    end
    apb_write(REG_TICK, 50);
  endtask

  // Case expiry_reload: the target CQ sits in way 1 of set 0 (entry 64, the first
  // of search group 4) and the probe CQ in way 0 of set 48 (group 3). Both timers
  // expire at the same tick. Unless the search stands at group 4 then, the
  // probe's expiry is found first and holds the request register for a cycle,
  // so the target's is found 17 cycles later.
  // The probe's data burst, closed by its timer event, marks that point at the
  // ports. Eleven events of a holder CQ wait for a PI record that the bench
  // holds, and the probe's event for its own, so the target's timer operation
  // waits for event room until the held record is answered. It then issues 12
  // cycles after its load, in the cycle in which a CQE of the target is taken.
  // An arm doorbell with CI equal to the new PI follows three cycles later, so
  // it surely issues after that CQE. Should the expiry be found again before the
  // operation's stop applies, its event would fire at once on the re-armed CQ.
  task automatic check_expiry_reload(input int probe, input int target, input int holder, input int round,
                                     inout int on_aim);
    longint probe_data;
    int     waited;

    b_latency_min = 24;
    b_latency_max = 24;

    // holder events behind a held record
    held_record_cqn = holder;
    queue_completion(1, holder);
    wait_cycles(10);
    for (int index = 0; index < 11; index++) begin
      queue_doorbell(holder, queues[holder].state.ci, 1, 8);
    end
    wait_cycles(200);

    // both timers start in one cycle
    queue_doorbell(probe, queues[probe].state.pi, 1);
    queue_doorbell(target, queues[target].state.pi, 1);
    wait_cycles(20);
    data_issued.delete(probe);
    data_issued.delete(target);
    queue_completion(0, probe);
    queue_completion(1, target);

    waited = 0;
    while (!data_issued.exists(probe) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (!data_issued.exists(probe)) begin
      fail($sformatf("set-up: the data burst of probe CQ %0h never left", probe));
      release_records();
      return;
    end
    probe_data = data_issued[probe];

    // The probe's burst leaves 14 cycles after its expiry is found. Answering
    // the held record 8 cycles after the burst gives event room 12 cycles after
    // the target's expiry is found.
    wait_until(probe_data + 8);
    release_records();
    wait_until(probe_data + 13);
    queue_completion(0, target);
    wait_cycles(3);
    queue_doorbell(target, queues[target].state.pi, 1);

    waited = 0;
    while (!data_issued.exists(target) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (data_issued.exists(target)) begin
      $display("expiry_reload round %0d: target data burst %0d cycles after the probe's (28 aimed)",
               round, data_issued[target] - probe_data);
      if (data_issued[target] - probe_data == 28) on_aim++;
    end else begin
      $display("expiry_reload round %0d: no target data burst", round);
    end

    // room for the target's second timer to expire
    wait_cycles(600);
    b_latency_min = 1;
    b_latency_max = 128;
  endtask

  task automatic run_arm();
    int timed[$];
    int busy[$];
    int reload_on_aim = 0;
    int single;
    int counted;
    int drained;
    int racing;
    int timer;
    int late;
    int waiting;
    int joined;

    // A slot that completions joined still closes by age once they have
    // passed P5. The first slot after reset is slot 0, which a join slot
    // left valid would spare for good.
    apb_write(REG_TICK, 50);
    apb_write(REG_AGE, 2);
    joined = cqn_in_set(8, 1);
    void'(setup_cq(joined, 10));
    warm('{joined});
    data_issued.delete(joined);
    for (int index = 0; index < 3; index++) begin
      queue_completion(0, joined);
      wait_cycles(8);
    end
    for (int waited = 0; waited < 300 && !data_issued.exists(joined); waited++) begin
      @(posedge clk);
    end
    if (!data_issued.exists(joined)) begin
      fail("slot joined by completions not closed by age within 300 cycles");
    end

    apb_write(REG_AGE, 1);
    single  = cqn_in_set(1, 1);
    counted = cqn_in_set(2, 1);
    drained = cqn_in_set(3, 1);
    racing  = cqn_in_set(4, 1);
    timer   = cqn_in_set(5, 1);
    late    = cqn_in_set(6, 1);
    waiting = cqn_in_set(7, 1);
    void'(setup_cq(single, 10, 1));
    void'(setup_cq(counted, 10, 4));
    void'(setup_cq(drained, 10, 1));
    void'(setup_cq(racing, 10, 1));
    void'(setup_cq(timer, 10, 20, 2));
    void'(setup_cq(late, 10, 20, 3));
    void'(setup_cq(waiting, 10, 4));
    warm('{single, counted, drained, racing, timer, late, waiting});

    // arm, then one CQE
    queue_doorbell(single, queues[single].state.pi, 1);
    wait_cycles(100);
    queue_completion(0, single);
    wait_cycles(100);

    // moderation count of four
    queue_doorbell(counted, queues[counted].state.pi, 1);
    wait_cycles(100);
    for (int index = 0; index < 3; index++) queue_completion(index % 2, counted, 2);
    wait_cycles(300);
    queue_completion(1, counted);
    wait_cycles(100);

    // arm after the ring has drained
    for (int index = 0; index < 8; index++) queue_completion(0, drained);
    wait_cycles(20);
    wait_quiet(drained, 2000);
    queue_doorbell(drained, queues[drained].state.pi - 3, 1);
    wait_cycles(150);

    // arm racing a CQE, at offsets from two cycles early to two late
    for (int offset = -2; offset <= 2; offset++) begin
      logic [23:0] ci;
      wait_quiet(racing, 2000);
      ci = queues[racing].state.pi;
      if (offset < 0) begin
        queue_completion(0, racing);
        wait_cycles(-offset);
        queue_doorbell(racing, ci, 1);
      end else begin
        queue_doorbell(racing, ci, 1);
        wait_cycles(offset);
        queue_completion(1, racing);
      end
      wait_cycles(200);
      queue_doorbell(racing, queues[racing].state.pi, 0);
      wait_cycles(100);
    end

    // moderation timer of two ticks
    queue_doorbell(timer, queues[timer].state.pi, 1);
    wait_cycles(100);
    queue_completion(0, timer, 3);
    queue_completion(0, timer);
    wait_cycles(300);

    // timer expiry after the slot has aged out and drained
    queue_doorbell(late, queues[late].state.pi, 1);
    wait_cycles(100);
    queue_completion(1, late);
    wait_cycles(400);

    // arm while CQEs are still in an open slot
    for (int index = 0; index < 3; index++) queue_completion(0, waiting);
    wait_cycles(10);
    queue_doorbell(waiting, queues[waiting].state.pi - 3, 1);
    wait_cycles(300);

    // a burst of timer expiries during full load
    for (int index = 0; index < 8; index++) begin
      timed.push_back(cqn_in_set(10 + index, 2));
      void'(setup_cq(cqn_in_set(10 + index, 2), 10, 40, 1));
    end
    for (int index = 0; index < 4; index++) begin
      busy.push_back(cqn_in_set(20 + index, 2));
      void'(setup_cq(cqn_in_set(20 + index, 2), 12));
    end
    warm(timed);
    warm(busy);
    foreach (timed[index]) queue_doorbell(timed[index], queues[timed[index]].state.pi, 1);
    wait_cycles(100);
    tx_cqs       = busy[0:1];
    rx_cqs       = busy[2:3];
    stream_run   = 8;
    stream_fixed = 1;
    start_streams();
    wait_cycles(20);
    foreach (timed[index]) queue_completion(index % 2, timed[index]);
    wait_cycles(400);
    settle();

    // Case event_room: arm doorbells every other cycle under full load with long
    // B latency fill the event storage while ev_ready stays high, so the
    // completion readies must follow the event credit to keep the hit latency.
    // Doorbells then wait for event room, which their issue bound excludes.
    deadline_slack = 1000;
    tx_cqs        = busy[0:1];
    rx_cqs        = busy[2:3];
    doorbell_cqs  = busy;
    doorbell_period      = 2;
    doorbell_arm_percent = 100;
    doorbell_stream      = 1;
    b_latency_min = 100;
    b_latency_max = 128;
    start_streams();
    wait_cycles(1500);
    stop_traffic();
    b_latency_min = 1;
    b_latency_max = 128;
    settle();
    deadline_slack = 0;

    check_scan_hold(cqn_in_set(30, 1));

    apb_write(REG_TICK, 200);
    apb_write(REG_AGE, 3);
    void'(setup_cq(cqn_in_set(0, 2), 10));
    void'(setup_cq(cqn_in_set(0, 3), 10, 20, 2));
    void'(setup_cq(cqn_in_set(48, 3), 10, 20, 2));
    void'(setup_cq(cqn_in_set(33, 3), 10));

    // way 0 of set 0 first, so the target takes way 1
    warm('{cqn_in_set(0, 2)});
    warm('{cqn_in_set(0, 3), cqn_in_set(48, 3), cqn_in_set(33, 3)});
    for (int round = 0; round < 4; round++) begin
      check_expiry_reload(cqn_in_set(48, 3), cqn_in_set(0, 3), cqn_in_set(33, 3), round, reload_on_aim);
      settle();
    end

    // A case that never reaches its window has checked nothing
    if (reload_on_aim == 0) fail("expiry_reload: no round reached its window");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // overflow: ring full, overflow state, ring wrap, overflow after drain
  // ---------------------------------------------------------------------------

  task automatic run_overflow();
    int full;
    int wrapping;
    int drained;
    int stuck;

    apb_write(REG_TICK, 32);
    apb_write(REG_AGE, 1);
    full     = cqn_in_set(1, 9);
    wrapping = cqn_in_set(2, 9);
    drained  = cqn_in_set(3, 9);
    stuck    = cqn_in_set(4, 9);
    void'(setup_cq(full, 3));
    void'(setup_cq(wrapping, 3, 0, 0, 24'hFF_FFFA));
    void'(setup_cq(drained, 3));
    void'(setup_cq(stuck, 3));
    warm('{full, wrapping, drained, stuck});

    // ten CQEs into a ring of eight, then two more in the overflow state
    for (int index = 0; index < 10; index++) queue_completion(0, full);
    wait_cycles(200);
    for (int index = 0; index < 2; index++) queue_completion(1, full);
    wait_cycles(200);
    wait_quiet(full, 2000);

    // recovery: invalidate, rewrite with space, and wrap the ring
    command(2, full);
    void'(rewrite_cq(full, 24'd8, 24'd8));
    for (int index = 0; index < 8; index++) queue_completion(index % 2, full, 1);
    wait_cycles(200);

    // PI and CI wrap at 2^24
    for (int round = 0; round < 6; round++) begin
      for (int index = 0; index < 6; index++) queue_completion(round % 2, wrapping);
      wait_cycles(100);
      queue_doorbell(wrapping, queues[wrapping].state.pi, 0);
      wait_cycles(100);
    end

    // overflow on a ring whose writes have all drained
    for (int index = 0; index < 8; index++) queue_completion(0, drained);
    wait_cycles(20);
    wait_quiet(drained, 2000);
    queue_completion(0, drained);
    wait_cycles(200);

    // a doorbell that frees space does not leave the overflow state
    for (int index = 0; index < 9; index++) queue_completion(1, stuck);
    wait_cycles(200);
    queue_doorbell(stuck, queues[stuck].state.pi, 0);
    wait_cycles(150);
    queue_completion(1, stuck);
    wait_cycles(200);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: random stalls on every port
  // ---------------------------------------------------------------------------

  task automatic run_backpressure();
    int all[$];
    apb_write(REG_TICK, 40);
    apb_write(REG_AGE, 2);
    tx_cqs.delete();
    rx_cqs.delete();
    for (int index = 0; index < 24; index++) begin
      int cqn;
      cqn = index < 18 ? cqn_in_set(index * 3, index + 1) : cqn_in_set(7, index);
      void'(setup_cq(cqn, 11, index % 5, index % 4));
      all.push_back(cqn);
      if (index % 2 == 0) tx_cqs.push_back(cqn);
      else rx_cqs.push_back(cqn);
    end
    warm(all[0:11]);
    deadline_slack = 1000;
    aw_stall    = 30;
    w_stall     = 30;
    b_stall     = 30;
    store_stall = 30;
    event_stall = 30;
    valid_stall = 20;
    stream_run   = 6;
    stream_fixed = 0;
    doorbell_cqs         = all;
    doorbell_period      = 16;
    doorbell_arm_percent = 60;
    doorbell_stream      = 1;
    start_streams();
    wait_cycles(2500);
    event_hold = 1;
    wait_cycles(400);
    event_hold = 0;
    wait_cycles(2500);
    stop_traffic();
    wait_cycles(50);
    aw_stall    = 0;
    w_stall     = 0;
    b_stall     = 0;
    store_stall = 0;
    event_stall = 0;
    valid_stall = 0;
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // berror: write errors with events waiting, after an evict, PI record frozen
  // ---------------------------------------------------------------------------

  // Due cycle of the injected error response of a CQ, or -1 before its data has gone out.
  function automatic longint error_due(int cqn);
    foreach (responses[index]) begin
      if (responses[index].inject_error && responses[index].cqn == cqn) return responses[index].ready_cycle;
    end
    return -1;
  endfunction

  task automatic wait_until(input longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic run_berror();
    int     first;
    int     evicted;
    int     waiting;
    int     record;
    int     others[$];
    int     fillers[$];
    int     blocked;
    int     held;
    int     racing[$];
    int     all[$];
    int     waited;
    int     waiters[$];
    int     sender;
    int     receiver;
    longint due;

    apb_write(REG_TICK, 32);
    apb_write(REG_AGE, 2);
    first   = cqn_in_set(1, 3);
    evicted = cqn_in_set(11, 0);
    waiting = cqn_in_set(20, 3);
    record  = cqn_in_set(60, 3);
    void'(setup_cq(first, 6, 4));
    void'(setup_cq(evicted, 6));
    void'(setup_cq(waiting, 8));
    void'(setup_cq(record, 6));
    for (int tag = 1; tag <= 6; tag++) begin
      others.push_back(cqn_in_set(11, tag));
      void'(setup_cq(cqn_in_set(11, tag), 8));
    end
    for (int index = 0; index < STREAMS - 1; index++) begin
      fillers.push_back(cqn_in_set(21 + index, 3));
      void'(setup_cq(cqn_in_set(21 + index, 3), 8));
    end
    warm('{first, evicted, waiting, record});

    // Case error_first_of_two: the first of two bursts fails and the second is
    // acknowledged OKAY, while an event waits; no PI record may cover the lost CQEs
    queue_doorbell(first, queues[first].state.pi, 1);
    wait_cycles(100);
    slow_cqn     = first;
    slow_latency = 100;
    error_cqn    = first;
    error_bursts = 1;
    for (int index = 0; index < 16; index++) queue_completion(0, first);
    wait_cycles(400);
    if (queues[first].acked.size() == 0) begin
      fail("set-up: no burst of the failing CQ was acknowledged after its error");
    end
    if (queues[first].records_written != 0) begin
      fail($sformatf("CQ %0h wrote a PI record of %0h after the error of its first burst",
                     first, queues[first].last_record));
    end
    for (int index = 0; index < 2; index++) queue_completion(1, first);
    wait_cycles(200);
    command(2, first);
    if (!stored_error(first)) begin
      fail("written-back context after a write error does not show the error state");
    end
    void'(rewrite_cq(first, 24'd0, 24'd0));
    for (int index = 0; index < 8; index++) queue_completion(0, first);
    wait_cycles(300);

    // Case error_discard_waiting: the error returns while a second closed slot of the
    // CQ waits in the drain queue behind a burst that has no stream; once the failed
    // stream frees, that burst takes it, and the slot must then be discarded, never
    // written under a fresh stream
    wait_quiet(first, 2000);
    blocked = cqn_in_set(52, 3);
    void'(setup_cq(blocked, 8));
    warm(fillers);
    warm('{blocked});
    b_latency_min = 1500;
    b_latency_max = 1500;
    slow_cqn      = waiting;
    slow_latency  = 400;
    error_cqn     = waiting;
    error_bursts  = 1;
    for (int index = 0; index < 8; index++) queue_completion(0, waiting);
    wait_cycles(40);
    foreach (fillers[index]) begin
      for (int count = 0; count < 8; count++) queue_completion(count % 2, fillers[index]);
    end
    waited = 0;
    while ((tx_items.size() > 0 || rx_items.size() > 0) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    for (int index = 0; index < 8; index++) queue_completion(0, blocked);
    wait_cycles(30);
    for (int index = 0; index < 8; index++) queue_completion(1, waiting);
    wait_for_error(waiting, 1000);
    held = 0;
    foreach (stream_count[index]) if (stream_count[index] > 0) held++;
    if (held != STREAMS - 1 || queues[blocked].waiting_tx.size() != 8 || queues[waiting].waiting_rx.size() != 8) begin
      foreach (stream_count[index]) if (stream_count[index] > 0) $display("stream %0d CQ %0h count %0d", index, stream_owner[index], stream_count[index]);
      $display("blocked %0d waiting %0d", queues[blocked].waiting_tx.size(), queues[waiting].waiting_rx.size());
      fail($sformatf("set-up: %0d streams held and CQ %0h not waiting for one when the error returned",
                     held, blocked));
    end
    b_latency_min = 1;
    b_latency_max = 128;
    slow_cqn      = -1;
    wait_cycles(1700);

    // Case error_hold_stream: an arm doorbell meets the error response of a CQ with one
    // burst outstanding, from before the response to after the error operation; the
    // stream stays held until that operation passes, so only the write-error event leaves
    for (int offset = -4; offset <= 12; offset++) begin
      int cqn;
      cqn = cqn_in_set(44 + offset + 4, 4);
      void'(setup_cq(cqn, 6));
      racing.push_back(cqn);
      warm('{cqn});
      slow_cqn     = cqn;
      slow_latency = 60;
      error_cqn    = cqn;
      error_bursts = 1;
      for (int index = 0; index < 8; index++) queue_completion(index % 2, cqn);
      waited = 0;
      due    = -1;
      while (due < 0 && waited < 300) begin
        @(posedge clk);
        waited++;
        due = error_due(cqn);
      end
      if (due < 0) begin
        fail($sformatf("set-up: the burst of CQ %0h never went out", cqn));
      end
      wait_until(due + offset);
      queue_doorbell(cqn, queues[cqn].state.pi - 24'd4, 1);
      wait_for_error(cqn, 300);
      wait_cycles(60);
    end
    slow_cqn = -1;

    // Case error_slot_event: an event waits with the open slot of a CQ whose
    // earlier burst fails; the error discards the slot and must free the event's
    // entry too. Seventeen rounds exceed the event storage.
    for (int index = 0; index < 17; index++) begin
      int cqn;
      cqn = cqn_in_set(index, 5);
      void'(setup_cq(cqn, 6));
      warm('{cqn});
      slow_cqn     = cqn;
      slow_latency = 80;
      error_cqn    = cqn;
      error_bursts = 1;
      for (int count = 0; count < 10; count++) queue_completion(count % 2, cqn);
      wait_cycles(30);
      queue_doorbell(cqn, queues[cqn].state.pi - 24'd4, 1);
      wait_for_error(cqn, 300);
      wait_cycles(30);
    end
    slow_cqn = -1;

    // Case error_after_evict: the failing CQ is evicted before its error returns; the
    // error operation fills it, sets its error state and writes it back, and from
    // then on its CQEs are dropped and no PI record moves
    slow_cqn     = evicted;
    slow_latency = 900;
    error_cqn    = evicted;
    error_bursts = 1;
    for (int index = 0; index < 8; index++) queue_completion(0, evicted);
    wait_cycles(30);
    for (int round = 0; round < 4 && cached[evicted]; round++) begin
      foreach (others[index]) begin
        queue_completion(1, others[index]);
      end
      wait_cycles(150);
    end
    if (cached[evicted]) begin
      fail("set-up: the failing CQ was not evicted before its error returned");
    end
    wait_for_error(evicted, 1200);
    wait_cycles(300);
    if (!stored_error(evicted) || (cached.exists(evicted) && cached[evicted])) begin
      fail("the error operation of an uncached CQ did not fill its context, set its error state and write it back");
    end
    for (int index = 0; index < 6; index++) queue_completion(index % 2, evicted);
    queue_doorbell(evicted, queues[evicted].state.pi - 24'd2, 1);
    wait_cycles(300);
    command(2, evicted);
    if (!stored_error(evicted)) begin
      fail("refilled context after a write error does not show the error state");
    end
    slow_cqn  = -1;
    error_cqn = -1;

    // Case error_on_record: the PI record write itself fails; no later record or
    // CQE of the CQ is written until software rewrites its context
    error_cqn       = record;
    error_bursts    = 1;
    error_on_record = 1;
    for (int index = 0; index < 8; index++) queue_completion(0, record);
    wait_for_error(record, 1000);
    error_on_record = 0;
    error_cqn       = -1;
    for (int index = 0; index < 4; index++) queue_completion(1, record);
    queue_doorbell(record, queues[record].state.pi - 24'd1, 1);
    wait_cycles(300);
    command(2, record);
    if (!stored_error(record)) begin
      fail("written-back context after a PI record error does not show the error state");
    end
    void'(rewrite_cq(record, 24'd8, 24'd8));
    for (int index = 0; index < 8; index++) queue_completion(0, record);
    wait_cycles(300);

    // Case error_credit: twelve events wait on PI records under a long B latency,
    // which leaves event credit for one hit on each port, and a write error of
    // another CQ returns as both ports hand over a hit, in the cycle before, the
    // cycle of or the cycle after its B handshake. The write-error event must not
    // take the entry that the credit already gave to the ports.
    apb_write(REG_TICK, 4000);
    apb_write(REG_AGE, 3);
    sender   = cqn_in_set(62, 30);
    receiver = cqn_in_set(63, 30);
    void'(setup_cq(sender, 10));
    void'(setup_cq(receiver, 10));
    for (int index = 0; index < 12; index++) begin
      waiters.push_back(cqn_in_set(17 + index / 4, 20 + index % 4));
      void'(setup_cq(waiters[index], 10, 0, 0, 24'd16));
    end
    warm(waiters);
    warm('{sender, receiver});
    for (int offset = -1; offset <= 1; offset++) begin
      int failing;
      int sent;
      int received;
      failing = cqn_in_set(61, 31 + offset);
      void'(setup_cq(failing, 10));
      warm('{failing});
      slow_cqn     = failing;
      slow_latency = 600;
      error_cqn    = failing;
      error_bursts = 1;
      for (int index = 0; index < 8; index++) queue_completion(0, failing);
      waited = 0;
      due    = -1;
      while (due < 0 && waited < 1000) begin
        @(posedge clk);
        waited++;
        due = error_due(failing);
      end
      if (due < 0) begin
        fail($sformatf("set-up: the burst of CQ %0h never went out", failing));
      end

      b_latency_min = 3000;
      b_latency_max = 3000;
      foreach (waiters[index]) queue_completion(index % 2, waiters[index]);
      wait_cycles(30);
      foreach (waiters[index]) queue_doorbell(waiters[index], queues[waiters[index]].state.pi - 24'd1, 1);

      // The B response is picked when due and taken in the next cycle, and a
      // completion queued now is taken two cycles on.
      wait_until(due + offset - 1);
      sent = int'(cqe_serial);
      queue_completion(0, sender);
      received = int'(cqe_serial);
      queue_completion(1, receiver);
      wait_for_error(failing, 1000);
      wait_cycles(20);
      if (!accepted_at.exists(sent) || !accepted_at.exists(received) ||
          accepted_at[sent] != queues[failing].write_error_cycle + offset ||
          accepted_at[received] != queues[failing].write_error_cycle + offset) begin
        fail($sformatf("set-up: the hits of CQs %0h and %0h were not taken %0d cycles from the error of CQ %0h",
                       sender, receiver, offset, failing));
      end

      b_latency_min = 1;
      b_latency_max = 128;
      foreach (waiters[index]) wait_quiet(waiters[index], 4000);
      foreach (waiters[index]) wait_for_event_queue(waiters[index], 200);
      wait_cycles(50);
    end
    slow_cqn  = -1;
    error_cqn = -1;
    apb_write(REG_TICK, 32);
    apb_write(REG_AGE, 2);

    // ordinary traffic after the errors
    all = others;
    all.push_back(first);
    all.push_back(record);
    tx_cqs     = all;
    rx_cqs     = all;
    stream_run = 3;
    start_streams(1);
    wait_cycles(600);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // core_reset: falls inside a cycle, scan shift in mid-traffic, reset alone
  // in mid-traffic, stale tags
  // ---------------------------------------------------------------------------

  localparam string CORE_OUTPUTS[9] = '{"cpl_tx_ready", "cpl_rx_ready", "db_ready", "cs_rsp_ready", "axi_bready",
                                          "ev_valid", "cs_req_valid", "axi_awvalid", "axi_wvalid"};

  bit [8:0] seen_before_fall = '0;

  function automatic bit [8:0] core_outputs();
    return {axi_wvalid !== 0, axi_awvalid !== 0, cs_req_valid !== 0, ev_valid !== 0,
            axi_bready !== 0, cs_rsp_ready !== 0, db_ready !== 0, cpl_rx_ready !== 0, cpl_tx_ready !== 0};
  endfunction

  function automatic string output_names(bit [8:0] high);
    string names;
    names = "";
    foreach (CORE_OUTPUTS[index]) begin
      if (high[index]) names = {names, " ", CORE_OUTPUTS[index]};
    end
    return names;
  endfunction

  // Every input valid is raised with rst_n, so a ready high at any edge of
  // the reset takes an item that the reset then discards.
  task automatic reset_inside_cycle(input real fraction, input string state);
    bit [8:0] high;
    @(posedge clk);
    high = core_outputs();
    seen_before_fall |= high;
    if (state == "idle" && high[4:0] != '1) begin
      fail($sformatf("set-up: a ready low in the idle block, high:%s", output_names(high)));
    end
    #(period_ns * fraction);
    rst_n = 0;
    reset_fall    = cycle;
    core_in_reset = 1;
    quiet_failed  = 0;
    abandon_everything();
    cpl_tx_valid = 1;
    cpl_rx_valid = 1;
    db_valid     = 1;
    cs_rsp_valid = 1;
    axi_bvalid   = 1;
    $display("rst_n falls %.2f cycle into the cycle (%s), high at the edge before:%s",
             fraction, state, output_names(high));
    for (int edges = 1; edges <= 5; edges++) begin
      @(posedge clk);
      high = core_outputs();
      if (high != 0) begin
        fail($sformatf("rst_n low at edge %0d after it fell %.2f cycle into the cycle (%s), high:%s",
                       edges, fraction, state, output_names(high)));
      end
    end
    cpl_tx_valid <= 0;
    cpl_rx_valid <= 0;
    db_valid     <= 0;
    cs_rsp_valid <= 0;
    axi_bvalid   <= 0;
    #(period_ns * 0.2);
    rst_n = 1;
    core_release = cycle + 1;
    wait_ready();
    wait_cycles(8);
  endtask

  // No transfer at a clock edge while rst_n is low
  task automatic reset_inside_cycles();
    int  all[$];
    int  spare;
    real idle_points[]    = '{0.1, 0.35, 0.6, 0.85};
    real traffic_points[] = '{0.2, 0.45, 0.7, 0.95};

    // idle and enabled, every ready high
    foreach (idle_points[index]) begin
      reset_inside_cycle(idle_points[index], "idle");
    end

    // Full load with doorbells. The event receiver is held for the last 80
    // cycles and the other receivers for the last 40, a CQ with CQEs pending
    // is armed, and a doorbell misses on a spare CQ, so that every output
    // valid waits at the fall. Events need their PI records, so the event
    // hold and the arm come while AW and W still flow.
    spare = cqn_in_set(50, 1);
    foreach (traffic_points[index]) begin
      apb_write(REG_TICK, 32);
      apb_write(REG_AGE, 2);
      sixteen_cqs(all);
      void'(setup_cq(spare, 12));
      stream_run      = 4;
      doorbell_cqs    = all;
      doorbell_period = 20;
      doorbell_stream = 1;
      start_streams();
      wait_cycles(260);
      event_hold = 1;
      queue_doorbell(all[1], queues[all[1]].state.ci, 1);
      for (int waited = 0; waited < 200 && !ev_valid; waited++) begin
        @(posedge clk);
      end
      wait_cycles(10);
      store_hold = 1;
      aw_stall   = 100;
      w_stall    = 100;
      queue_doorbell(spare, queues[spare].state.ci, 0);
      wait_cycles(40);
      reset_inside_cycle(traffic_points[index], "traffic");
      store_hold = 0;
      event_hold = 0;
      aw_stall   = 0;
      w_stall    = 0;
    end
    if (seen_before_fall != '1) begin
      fail($sformatf("set-up: never high at an edge before rst_n fell:%s", output_names(~seen_before_fall)));
    end
  endtask

  // Both clocks stop in mid-traffic and run 500 to 3,000 cycles of scan
  // shift at 10 ns with random scan data, the port inputs held as at the
  // stop. The block then comes back as from power-up: clocks stopped, test
  // mode left, both resets applied, and the usual start-up. In test mode the
  // core reset follows rst_n, so a design check that stays on in test mode
  // runs on the shifted state. A B response held at the stop is taken again
  // at shift edges, so a tracker check that stays on in test mode fails in
  // about half the episodes.
  localparam int SCAN_EPISODES = 8;

  task automatic scan_shift_episode(input int episode);
    int      all[$];
    int      traffic_cycles;
    int      shift_cycles;
    realtime stopped_at;

    traffic_cycles = random_range(300, 3000);
    shift_cycles   = random_range(500, 3000);

    // traffic on both ports with doorbells
    apb_write(REG_TICK, 32);
    apb_write(REG_AGE, 2);
    sixteen_cqs(all);
    stream_run      = 4;
    doorbell_cqs    = all;
    doorbell_period = 20;
    doorbell_stream = 1;
    start_streams();
    wait_cycles(traffic_cycles);
    $display("scan shift %0d: clocks stop at cycle %0d after %0d cycles of traffic, %0d shift cycles follow",
             episode, cycle, traffic_cycles, shift_cycles);

    // scan shift
    stopped_at = $realtime;
    stop_clocks();
    scan_pause = 1;
    scan_en    = 1;
    test_mode  = 1;
    scan_in    = 16'(random32());
    start_clocks(1);
    repeat (shift_cycles) begin
      @(posedge clk);
      scan_in <= 16'(random32());
    end
    stop_clocks();

    // back to functional mode through both resets
    scan_en       = 0;
    test_mode     = 0;
    scan_in       = '0;
    rst_n         = 0;
    presetn       = 0;
    reset_fall    = cycle;
    core_in_reset = 1;
    quiet_failed  = 0;
    abandon_everything();
    macro_trace_pkg::data_writes.delete();
    cpl_tx_valid  = 0;
    cpl_rx_valid  = 0;
    db_valid      = 0;
    cs_rsp_valid  = 0;
    axi_bvalid    = 0;
    paused_ns    += $realtime - stopped_at;
    scan_pause    = 0;
    start_clocks(0);
    start();
  endtask

  task automatic scan_shift_episodes();
    int episodes;
    episodes = SCAN_EPISODES;
    void'($value$plusargs("scan_episodes=%d", episodes));
    for (int episode = 1; episode <= episodes; episode++) begin
      scan_shift_episode(episode);
    end
  endtask

  task automatic run_core_reset();
    int          all[$];
    int          reused;
    logic [31:0] data;
    bit          error;

    reset_inside_cycles();
    scan_shift_episodes();

    apb_write(REG_TICK, 32);
    apb_write(REG_AGE, 2);
    sixteen_cqs(all);
    reused = all[3];
    stream_run = 4;
    doorbell_cqs    = all;
    doorbell_period = 50;
    doorbell_stream = 1;
    start_streams();
    wait_cycles(800);

    // an APB read in flight when the core resets fails
    fork
      begin
        apb_access(0, REG_TICK, 0, data, error);
        if (!error) fail("APB read in flight across a core reset did not fail");
      end
      begin
        wait (apb_psel);
        wait_cycles(2);
        core_reset(6);
      end
    join

    // an access in the first pclk cycle after rst_n rose
    apb_access(0, REG_STATUS, 0, data, error);
    if (!error && !data[0]) begin
      fail("STATUS read succeeded before the core was ready");
    end
    wait_cycles(int'(core_release + 73 - cycle));
    if (!cpl_tx_ready || !cpl_rx_ready || !db_ready) begin
      fail("port readies not up 72 cycles after rst_n rose");
    end
    wait_ready();
    apb_expect(REG_TICK, 32'd1000, '1);
    apb_expect(REG_CNT_CPL, 0, '1);
    apb_write(REG_TICK, 32);
    apb_write(REG_AGE, 2);

    // the same CQ numbers with new rings must miss and fill again
    tx_stream = 0;
    rx_stream = 0;
    for (int index = 0; index < 16; index++) begin
      void'(setup_cq(all[index], 12));
    end
    queue_completion(0, reused);
    wait_cycles(200);
    if (!(cached.exists(reused) && cached[reused])) begin
      fail("a CQ reinitialised after reset was not filled again");
    end
    warm(all);
    doorbell_stream = 1;
    start_streams();
    wait_cycles(800);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // apb_reset: APB reset alone in mid-traffic and mid-access
  // ---------------------------------------------------------------------------

  task automatic run_apb_reset();
    int          all[$];
    logic [31:0] data;
    int          low_cycles;

    apb_write(REG_TICK, 32);
    apb_write(REG_AGE, 2);
    sixteen_cqs(all);
    stream_run = 4;
    start_streams();
    wait_cycles(300);

    // a TICK write abandoned in its access phase
    @(posedge pclk);
    apb_psel    <= 1;
    apb_penable <= 0;
    apb_pwrite  <= 1;
    apb_paddr   <= REG_TICK;
    apb_pwdata  <= 32'd40;
    @(posedge pclk);
    apb_penable <= 1;
    @(posedge pclk);
    #1.3;
    presetn = 0;
    apb_psel    <= 0;
    apb_penable <= 0;
    low_cycles = 0;
    repeat (5) begin
      @(posedge pclk);
      if (apb_pready !== 0) low_cycles++;
    end
    if (low_cycles != 0) begin
      fail("PREADY high while presetn is low");
    end
    #2.1;
    presetn = 1;

    // an access in the first pclk cycle after the release completes normally
    apb_read(REG_TICK, data);
    if (data != 32 && data != 40) begin
      fail($sformatf("TICK reads %0d after an abandoned write of 40 over 32", data));
    end
    tick_cycles = int'(data);
    apb_expect(REG_CTRL, 1, '1);
    apb_expect(REG_AGE, 2, '1);
    wait_cycles(1000);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // config: registers, counters, PSLVERR, flush and invalidate against traffic
  // ---------------------------------------------------------------------------

  // Lone CQEs with AGE 3 must drain between two and three ticks after their handshake.
  task automatic check_aged(input int cqns[$], input int serials[$], input int tick);
    foreach (cqns[index]) begin
      longint delay;
      delay = data_issued.exists(cqns[index]) && accepted_at.exists(serials[index]) ?
              data_issued[cqns[index]] - accepted_at[serials[index]] : -1;
      if (delay < 2 * tick - 10 || delay > 3 * tick + 30) begin
        fail($sformatf("slot of CQ %0h with AGE 3 and TICK %0d drained %0d cycles after its CQE",
                       cqns[index], tick, delay));
      end
    end
  endtask

  task automatic run_config();
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];
    logic [31:0] data;
    int          all[$];
    int          target;
    int          unused;
    int          accepted_before;
    int          aged[$];
    int          aged_serials[$];
    int          lone[$];
    int          lone_serials[$];
    longint      count;

    // reset values
    core_reset(6);
    wait_ready();
    tick_cycles = 1000;
    apb_expect(REG_CTRL,   32'h0000_0001, '1);
    apb_expect(REG_TICK,   32'h0000_03E8, '1);
    apb_expect(REG_AGE,    32'h0000_0002, '1);
    apb_expect(REG_CMD,    32'h0000_0000, 32'h8000_0000);
    apb_expect(REG_STATUS, {10'h0, 6'd0, 2'b0, 6'(slots), 5'h0, 3'b101}, '1);
    apb_expect(REG_PARAMS, {8'h0, 8'd32, 8'd48, 8'(slots)}, '1);
    check_counters();

    // read and write widths
    apb_write(REG_TICK, 32'hFFFF_0029);
    apb_expect(REG_TICK, 32'h0000_0029, '1);
    apb_write(REG_AGE, 32'hFFFF_FFFF);
    apb_expect(REG_AGE, 32'h0000_0003, '1);
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h0000_0001, '1);

    // PSLVERR cases
    unmapped  = '{12'h018, 12'h01C, 12'h034, 12'h100, 12'hFFC};
    read_only = '{REG_STATUS, REG_PARAMS, REG_CNT_CPL, REG_CNT_EV, REG_CNT_OVF, REG_CNT_MISS, REG_CNT_WERR};
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], data, 1);
      apb_write(unmapped[index], 32'hFFFF_FFFF, 1);
    end
    foreach (read_only[index]) begin
      apb_write(read_only[index], 32'h1234_5678, 1);
    end
    apb_expect(REG_TICK, 32'h0000_0029, '1);
    apb_expect(REG_AGE, 32'h0000_0003, '1);
    apb_write(REG_TICK, 1000);
    apb_write(REG_AGE, 3);
    check_counters();

    // traffic with slow ageing
    sixteen_cqs(all);
    target = all[2];
    unused = cqn_in_set(63, 63);
    void'(setup_cq(unused, 10));

    // ENABLE low holds the completion and doorbell readies
    apb_write(REG_CTRL, 0);
    wait_cycles(4);
    start_streams();
    queue_doorbell(all[5], queues[all[5]].state.pi, 0);
    accepted_before = int'(handshakes);
    wait_cycles(200);
    if (handshakes != accepted_before || cpl_tx_ready || cpl_rx_ready || db_ready) begin
      fail("completions or doorbells accepted while CTRL.ENABLE is 0");
    end
    apb_write(REG_CTRL, 1);
    wait_cycles(200);
    stop_traffic();
    wait_cycles(20);

    // flush closes an open slot long before it ages out
    for (int index = 0; index < 3; index++) queue_completion(0, target);
    wait_cycles(100);
    if (queues[target].published == queues[target].state.pi) begin
      fail("set-up: the slot drained before the flush");
    end
    command(1, target);
    wait_quiet(target, 400);

    // Case age_own_counter: sixteen lone CQEs (ten at 16 slots, below the pressure
    // close) age out together and leave their slots' counters at AGE. Eight more
    // then reopen some of those slots while the others stay closed, and each slot
    // must still age on its own counter.
    apb_write(REG_TICK, 100);
    apb_write(REG_AGE, 3);
    settle();
    for (int index = 0; index < 16; index++) begin
      lone.push_back(cqn_in_set(48 + index, 21));
      void'(setup_cq(lone[index], 10));
    end
    warm(lone);
    for (int round = 0; round < 2; round++) begin
      int batch;
      batch = round == 1 ? 8 : slots > 16 ? 16 : slots - 6;
      lone_serials.delete();
      for (int index = 0; index < batch; index++) begin
        lone_serials.push_back(int'(cqe_serial));
        data_issued.delete(lone[index]);
        queue_completion(index % 2, lone[index]);
        wait_cycles(4);
      end
      wait_cycles(400);
      check_aged(lone[0:batch - 1], lone_serials, 100);
    end

    // Case age_close: a lone CQE drains when its slot's age reaches AGE, between
    // AGE - 1 and AGE ticks after allocation. Slots are allocated 37 cycles apart
    // so that their counters differ.
    for (int index = 0; index < 8; index++) begin
      aged.push_back(cqn_in_set(40 + index, 20));
      void'(setup_cq(aged[index], 10));
    end
    warm(aged);
    apb_write(REG_TICK, 100);
    apb_write(REG_AGE, 3);
    wait_cycles(250);
    foreach (aged[index]) begin
      aged_serials.push_back(int'(cqe_serial));
      data_issued.delete(aged[index]);
      queue_completion(index % 2, aged[index]);
      wait_cycles(37);
    end
    wait_cycles(400);
    check_aged(aged, aged_serials, 100);

    // AGE 0 acts as 1
    apb_write(REG_AGE, 0);
    apb_expect(REG_AGE, 0, '1);
    wait_cycles(250);
    aged_serials.delete();
    aged_serials.push_back(int'(cqe_serial));
    data_issued.delete(aged[0]);
    queue_completion(0, aged[0]);
    wait_cycles(300);
    if (!data_issued.exists(aged[0]) || data_issued[aged[0]] - accepted_at[aged_serials[0]] > 100 + 30) begin
      fail("slot with AGE 0 did not drain within one tick");
    end
    apb_write(REG_AGE, 3);

    // commands 0 and 3 do nothing, a command on an uncached CQ causes no fill
    apb_write(REG_CMD, {2'd0, 14'h0, 16'(target)});
    apb_expect(REG_CMD, 0, 32'h8000_0000);
    apb_write(REG_CMD, {2'd3, 14'h0, 16'(target)});
    apb_expect(REG_CMD, 0, 32'h8000_0000);
    command(1, unused);
    command(2, unused);
    wait_cycles(100);

    // a CMD write while a command is busy fails
    store_hold = 1;
    apb_write(REG_CMD, {2'd2, 14'h0, 16'(all[7])});
    command_cqn = all[7];
    apb_expect(REG_CMD, 32'h8000_0000, 32'h8000_0000);
    apb_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0002);
    apb_write(REG_CMD, {2'd1, 14'h0, 16'(all[8])}, 1);
    store_hold = 0;
    wait_cycles(50);
    apb_expect(REG_CMD, 0, 32'h8000_0000);

    // Case invalidate_then_miss: completions reach a CQ in every cycle around its
    // invalidate while the store stalls, so a miss follows the invalidate at once;
    // its fill request must leave after the write-back and return that context
    store_stall = 50;
    stream_run  = 1;
    for (int round = 0; round < 3; round++) begin
      int victim;
      victim = all[9 + round];
      tx_cqs = '{victim};
      rx_cqs = '{victim};
      start_streams(round);
      wait_cycles(20);
      command(2, victim);
      wait_cycles(40);
      stop_traffic();
      wait_cycles(100);
      queue_doorbell(victim, queues[victim].state.pi, 1);
      command(2, victim);
      wait_cycles(200);
    end
    store_stall = 0;

    // flush and invalidate while traffic runs to the CQ
    apb_write(REG_TICK, 50);
    apb_write(REG_AGE, 2);
    stream_run = 3;
    start_streams(1);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(150);
      command(1, tx_cqs[round]);
      wait_cycles(50);
      command(2, rx_cqs[round]);
    end
    wait_cycles(300);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // many_cqs: forty active CQs with B latency 128
  // ---------------------------------------------------------------------------

  task automatic run_many_cqs();
    int all[$];
    int opened[$];
    int expected[$];
    int lines[$];
    int fresh[$];
    int drained[$];
    int last;
    int sweep_cqs, sweep_offset, sweep_from, sweep_to;

    // Rate sweep of scripts/rate_sweep.py instead of the run: one CQ count
    // and line offset (-1 for random) over a range of B latencies, TICK and
    // AGE at reset values, five windows after 3,000 cycles, nothing required
    if ($value$plusargs("sweep_cqs=%d", sweep_cqs)) begin
      sweep_offset = 0;
      sweep_from   = 1;
      sweep_to     = 128;
      void'($value$plusargs("sweep_offset=%d", sweep_offset));
      void'($value$plusargs("sweep_from=%d", sweep_from));
      void'($value$plusargs("sweep_to=%d", sweep_to));
      rate_settle  = 3000;
      rate_windows = 5;
      apb_write(REG_TICK, 1000);
      apb_write(REG_AGE, 2);
      for (int latency = sweep_from; latency <= sweep_to; latency++) begin
        measure_rate(sweep_cqs, sweep_offset, latency, latency % 8, 0);
      end
      finish_run();
      return;
    end

    // Case pressure_close: with ageing too slow to matter, each slot opened beyond
    // SLOTS - 6 closes exactly the oldest open slot, in allocation order
    apb_write(REG_TICK, 4000);
    apb_write(REG_AGE, 3);
    for (int index = 0; index < slots + 2; index++) begin
      opened.push_back(cqn_in_set(index % 64, 30 + index / 64));
      void'(setup_cq(opened[index], 10));
    end
    warm(opened);
    data_order.delete();
    foreach (opened[index]) queue_completion(index % 2, opened[index], 10);
    wait_cycles(12 * (slots + 2) + 100);
    for (int index = 0; index < 8; index++) expected.push_back(opened[index]);
    if (data_order != expected) begin
      fail($sformatf("pressure closes drained %0d slots, first CQ %0h, expected the %0d oldest in order",
                     data_order.size(), data_order.size() > 0 ? data_order[0] : -1, expected.size()));
    end
    apb_write(REG_TICK, 64);
    apb_write(REG_AGE, 2);
    settle();

    // Case pressure_last: while AW is refused, full lines keep every slot but
    // the highest busy and a lone CQE opens the highest. Once the lines have
    // drained, new slots raise the pressure, and the highest slot, the oldest
    // open one, must close first.
    apb_write(REG_TICK, 4000);
    apb_write(REG_AGE, 3);
    for (int index = 0; index < 2 * slots - 5; index++) begin
      int cqn;
      cqn = cqn_in_set(index % 64, 40 + index / 64);
      void'(setup_cq(cqn, 10));
      if (index < slots - 1) lines.push_back(cqn);
      else if (index == slots - 1) last = cqn;
      else fresh.push_back(cqn);
    end
    warm(lines);
    warm('{last});
    warm(fresh);
    aw_stall = 100;
    data_order.delete();
    foreach (lines[index]) begin
      for (int offset = 0; offset < 8; offset++) queue_completion(index % 2, lines[index]);
    end
    wait_cycles(8 * slots + 100);
    queue_completion(0, last);
    wait_cycles(50);
    aw_stall = 0;
    wait_cycles(20 * slots + 100);
    foreach (fresh[index]) queue_completion(index % 2, fresh[index], 10);
    wait_cycles(12 * slots + 100);

    // Lines on the two ports may close in either order.
    expected = lines;
    expected.sort();
    for (int index = 0; index < data_order.size() && index < slots - 1; index++) begin
      drained.push_back(data_order[index]);
    end
    drained.sort();
    if (drained != expected || data_order.size() < slots || data_order[slots - 1] != last) begin
      fail($sformatf("pressure close with the highest slot oldest: CQ %0h drained after the lines, expected CQ %0h",
                     data_order.size() >= slots ? data_order[slots - 1] : -1, last));
    end
    apb_write(REG_TICK, 64);
    apb_write(REG_AGE, 2);
    settle();

    apb_write(REG_TICK, 64);
    apb_write(REG_AGE, 2);
    for (int index = 0; index < 40; index++) begin
      int cqn;
      cqn = cqn_in_set((index * 5) % 64, index / 13 + 1);
      void'(setup_cq(cqn, 12));
      all.push_back(cqn);
    end
    warm(all);
    b_latency_min = 128;
    b_latency_max = 128;
    tx_cqs       = all;
    rx_cqs       = all;
    stream_run   = 3;
    stream_fixed = 0;
    progress_check = 1;
    start_streams();
    wait_cycles(6000);
    settle();
    b_latency_min = 1;
    b_latency_max = 128;

    // Case pressure_spread: eighteen CQs open lone slots in turn, seven of those
    // slots close and drain, and one more closes while AW is refused, so it stays
    // draining. New lone CQEs then bring the open slots to SLOTS - 5, and only the
    // oldest open slot may close, although younger ones of the first CQs sit in
    // both macro pairs. With faster ageing the rest then drain oldest first.
    if (slots >= 32) begin
      int early[$];
      int later[$];
      apb_write(REG_TICK, 4000);
      apb_write(REG_AGE, 3);
      for (int index = 0; index < slots + 3; index++) begin
        int cqn;
        cqn = cqn_in_set(63 - index % 64, 50 + index / 64);
        if (index < 18) begin
          void'(setup_cq(cqn, 10, 0, 0, 24'd6));
          early.push_back(cqn);
        end else begin
          void'(setup_cq(cqn, 10));
          later.push_back(cqn);
        end
      end
      warm(early);
      warm(later);
      foreach (early[index]) begin
        queue_completion(index % 2, early[index]);
        wait_cycles(8);
      end
      for (int index = 5; index < 18; index += 2) begin
        queue_completion(1, early[index]);
        wait_cycles(8);
      end
      wait_cycles(200);
      data_order.delete();
      aw_stall = 100;
      queue_completion(1, early[3]);
      wait_cycles(20);
      foreach (later[index]) begin
        queue_completion(index % 2, later[index]);
        wait_cycles(8);
      end
      wait_cycles(20);
      aw_stall = 0;
      apb_write(REG_TICK, 64);
      apb_write(REG_AGE, 2);
      wait_cycles(600);
      expected = '{early[3], early[0], early[1]};
      if (data_order.size() < 3 || data_order[0:2] != expected) begin
        fail($sformatf("pressure close with slots spread over both pairs: drained CQ %0h, %0h, %0h first, expected %0h, %0h, %0h",
                       data_order.size() > 0 ? data_order[0] : -1, data_order.size() > 1 ? data_order[1] : -1,
                       data_order.size() > 2 ? data_order[2] : -1, expected[0], expected[1], expected[2]));
      end
    end
    rate_cases();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Rate cases of many_cqs: full rate while the lines of the active CQs fill in step
  // ---------------------------------------------------------------------------

  // Fresh rings, four CQs a set, at PI = CI on one shared line offset or,
  // with offset -1, at random offsets
  task automatic rate_cqs(output int all[$], input int count, input int round, input int offset);
    all.delete();
    for (int index = 0; index < count; index++) begin
      int          cqn;
      logic [23:0] pi;
      cqn = cqn_in_set(8 + index / 4, 100 + 4 * round + index % 4);
      pi  = 24'(8 * random_range(0, 511) + (offset < 0 ? random_range(0, 7) : offset));
      void'(setup_cq(cqn, 12, 0, 0, pi));
      all.push_back(cqn);
    end
    warm(all);
  endtask

  // Both ports offer every cycle to the CQs in turn. After 1,000 cycles to
  // settle, the completions taken in three windows of 1,000 cycles each must
  // reach 1,000 when the case is required.
  int rate_settle  = 1000;
  int rate_windows = 3;

  task automatic measure_rate(input int count, input int offset, input int latency, input int round,
                              input bit required);
    int     all[$];
    int     taken[$];
    longint first;
    string  phase;
    string  note;
    string  counts;
    rate_cqs(all, count, round, offset);
    b_latency_min  = latency;
    b_latency_max  = latency;
    tx_cqs         = all;
    rx_cqs         = all;
    stream_rotate  = 1;
    rotate_next    = 0;
    progress_check = 1;
    start_streams();
    wait_cycles(rate_settle);
    counts = "";
    for (int window = 0; window < rate_windows; window++) begin
      first = handshakes;
      wait_cycles(1000);
      taken.push_back(int'(handshakes - first));
      counts = {counts, $sformatf(" %0d", taken[window])};
    end
    phase = offset < 0 ? "random" : $sformatf("%0d", offset);
    note  = required ? "" : " (not required)";
    $display("rate %0d CQs, line offset %s, B latency %0d:%s completions per 1000 cycles%s",
             count, phase, latency, counts, note);
    if (required) begin
      foreach (taken[window]) begin
        if (taken[window] < 1000) begin
          fail($sformatf("%0d completions in 1000 cycles with %0d CQs at line offset %s, B latency %0d",
                         taken[window], count, phase, latency));
          break;
        end
      end
    end
    settle();
    stream_rotate = 0;
  endtask

  task automatic rate_cases();
    int round;
    int late[8];
    apb_write(REG_TICK, 1000);
    apb_write(REG_AGE, 2);
    round = 0;

    // Case sixteen: interface 9, 16 CQs with lines in step at offset 0 and 5,
    // at random offsets, and at every offset with a B latency near the round
    // of 128 cycles, where the PI records of one round fall due while the
    // lines of the next close
    measure_rate(16, 0, 1, round++, slots - 6 >= 16);
    measure_rate(16, 5, 64, round++, slots - 6 >= 16);
    measure_rate(16, -1, 128, round++, slots - 6 >= 16);
    late = '{124, 123, 125, 124, 127, 123, 124, 124};
    foreach (late[offset]) begin
      measure_rate(16, offset, late[offset], round++, slots - 6 >= 16);
    end

    // Case slots_less_eight: interface 5.5, SLOTS - 8 CQs at random offsets.
    // The other counts are shown, 17 and 18 CQs in step at low points among
    // the B latencies.
    measure_rate(slots - 8, -1, 128, round++, slots == 32);
    measure_rate(slots - 8, -1, 32, round++, slots == 32);
    measure_rate(slots / 2 + 1, 2, 43, round++, 0);
    measure_rate(slots / 2 + 2, 0, 57, round++, 0);

    // SLOTS - 6 CQs in step, shown only. Their lines need more slots than
    // there are.
    measure_rate(slots - 6, 0, 128, round++, 0);
    b_latency_min = 1;
    b_latency_max = 128;
  endtask

  // ---------------------------------------------------------------------------
  // Context-change cases of miss: the documented context change with work of the CQ pending
  // ---------------------------------------------------------------------------

  // CMD = invalidate, then CMD busy polled until it clears
  task automatic invalidate_and_wait(input int cqn, input int limit = 400);
    logic [31:0] data;
    int          polls;
    command_cqn = cqn;
    apb_write(REG_CMD, {2'd2, 14'h0, 16'(cqn)});
    polls = 0;
    do begin
      apb_read(REG_CMD, data);
      polls++;
    end while (data[31] && polls < limit);
    if (data[31]) begin
      fail($sformatf("invalidate of CQ %0h stays busy", cqn));
    end
  endtask

  // STATUS.idle polled until it rises. The CQ must then be out of the cache
  // with nothing of it pending, and every operation taken before the CMD
  // write must be in the context written back and in host memory.
  task automatic wait_idle_and_check(input int cqn, input string name, input int limit = 400);
    logic [31:0]  data;
    int           polls;
    cq_model      model;
    ctx_dynamic_t stored;
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls++;
    end while (!data[2] && polls < limit);
    if (!data[2]) begin
      fail($sformatf("%s: STATUS.idle never rose after the invalidate of CQ %0h", name, cqn));
    end
    model  = queues[cqn];
    stored = ctx_dynamic_t'(store[cqn][127:64]);
    if (cached[cqn] || fill_pending[cqn]) begin
      fail($sformatf("%s: CQ %0h still cached or filling after invalidate, busy and idle", name, cqn));
    end
    if (!model.write_error && !model.state.error) begin
      if (model.waiting_tx.size() + model.waiting_rx.size() != 0) begin
        fail($sformatf("%s: %0d CQEs of CQ %0h taken before the invalidate are not in host memory at idle",
                       name, model.waiting_tx.size() + model.waiting_rx.size(), cqn));
      end
      if (stored.pi != model.state.pi || stored.ci != model.state.ci) begin
        fail($sformatf("%s: the store holds PI %0h CI %0h of CQ %0h at idle, the operations before the invalidate give PI %0h CI %0h",
                       name, stored.pi, stored.ci, cqn, model.state.pi, model.state.ci));
      end
    end
    wait_for_event_queue(cqn, 200);
  endtask

  // Software's rewrite: a new ring with PI = CI, then four completions for it
  task automatic rewrite_and_use(input int cqn, input logic [23:0] pi = 24'd0, input int log2_size = 10);
    void'(setup_cq(cqn, log2_size, 0, 0, pi));
    for (int index = 0; index < 4; index++) queue_completion(index % 2, cqn);
    wait_cycles(400);
  endtask

  // Errors found by one case of a run
  function automatic void case_result(string name, int unsigned errors_before);
    $display("CASE %s %s (%0d errors)", name, error_count == errors_before ? "pass" : "FAIL",
             error_count - errors_before);
  endfunction

  task automatic context_change_cases();
    int unsigned errors_before;
    int     filled;
    int     errored;
    int     fills[$];
    int     evictors[$];
    int     moved;
    int     in_set[$];
    int     victim;
    int     cached_cq;
    int     missing;
    int     waited;
    int     round;
    int     doubled;
    int     latencies[$];

    apb_write(REG_TICK, 64);
    apb_write(REG_AGE, 2);

    // The cases set up their CQs as on an empty cache, and the miss cases
    // before them leave CQs cached whose contexts the set-ups rewrite
    begin
      int left[$];
      foreach (cached[cqn]) if (cached[cqn]) left.push_back(cqn);
      foreach (left[index]) command(2, left[index]);
      settle();
    end

    // Case fill_pending: a completion to an uncached CQ waits for a fill that
    // the store holds 300 cycles while the CQ is invalidated
    errors_before = error_count;
    filled = cqn_in_set(1, 1);
    void'(setup_cq(filled, 10));
    fill_latency_min = 300;
    fill_latency_max = 300;
    queue_completion(0, filled);
    waited = 0;
    while (!fill_offered.exists(filled) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    invalidate_and_wait(filled);
    wait_idle_and_check(filled, "fill_pending");
    fill_latency_min = 1;
    fill_latency_max = 64;
    rewrite_and_use(filled, 24'd40);

    case_result("fill_pending", errors_before);

    // Case error_waiting: the CQ is evicted with a burst outstanding, both miss
    // status registers are busy with held fills when its write error returns,
    // and software invalidates it while its error operation waits
    errors_before = error_count;
    errored = cqn_in_set(2, 1);
    void'(setup_cq(errored, 10));
    for (int tag = 2; tag < 6; tag++) begin
      evictors.push_back(cqn_in_set(2, tag));
      void'(setup_cq(cqn_in_set(2, tag), 10));
    end
    fills = '{cqn_in_set(3, 1), cqn_in_set(4, 1)};
    foreach (fills[index]) void'(setup_cq(fills[index], 10));
    warm('{errored});
    held_burst_cqn = errored;
    error_cqn      = errored;
    error_bursts   = 1;
    for (int index = 0; index < 8; index++) queue_completion(0, errored);
    wait_cycles(100);
    foreach (evictors[index]) warm('{evictors[index]});
    if (cached[errored] || queues[errored].outstanding == 0) begin
      fail("set-up error_waiting: the CQ was not evicted with its burst outstanding");
    end
    fill_latency_min = 400;
    fill_latency_max = 400;
    foreach (fills[index]) queue_completion(index, fills[index]);
    wait_cycles(40);
    release_bursts();
    wait_for_error(errored, 300);
    wait_cycles(20);
    fill_latency_min = 1;
    fill_latency_max = 64;
    invalidate_and_wait(errored);
    wait_idle_and_check(errored, "error_waiting", 600);
    rewrite_and_use(errored);
    error_cqn = -1;

    case_result("error_waiting", errors_before);

    // Case error_late: the CQ is invalidated with its last burst outstanding,
    // and that burst fails after CMD busy has cleared
    errors_before = error_count;
    moved = cqn_in_set(5, 1);
    void'(setup_cq(moved, 10));
    warm('{moved});
    held_burst_cqn = moved;
    error_cqn      = moved;
    error_bursts   = 1;
    for (int index = 0; index < 8; index++) queue_completion(0, moved);
    wait_cycles(100);
    if (queues[moved].outstanding == 0) begin
      fail("set-up error_late: the burst of the CQ is not outstanding");
    end
    invalidate_and_wait(moved);
    release_bursts();
    wait_for_error(moved, 300);
    wait_idle_and_check(moved, "error_late");
    rewrite_and_use(moved);
    error_cqn = -1;

    case_result("error_late", errors_before);

    // Case writeback_waiting: a miss picks the CQ as victim while the store
    // refuses requests, and the CQ is invalidated with its write-back waiting
    errors_before = error_count;
    for (int tag = 1; tag < 6; tag++) begin
      in_set.push_back(cqn_in_set(6, tag));
      void'(setup_cq(cqn_in_set(6, tag), 10));
    end
    foreach (in_set[index]) if (index < 4) warm('{in_set[index]});
    store_hold = 1;
    queue_completion(0, in_set[4]);
    waited = 0;
    while (!(cs_req_valid && cs_req_evict) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    victim = int'(cs_req_cqn);
    if (!(cs_req_valid && cs_req_evict)) begin
      fail("set-up writeback_waiting: no write-back waits at the store");
    end
    fork
      begin
        wait_cycles(300);
        store_hold = 0;
      end
      begin
        invalidate_and_wait(victim);
        wait_idle_and_check(victim, "writeback_waiting");
      end
    join
    rewrite_and_use(victim);

    case_result("writeback_waiting", errors_before);

    // Case completion_behind: a completion to a cached CQ waits behind a miss
    // of its port while the CQ is invalidated
    errors_before = error_count;
    cached_cq = cqn_in_set(7, 1);
    missing   = cqn_in_set(8, 1);
    void'(setup_cq(cached_cq, 10));
    void'(setup_cq(missing, 10));
    warm('{cached_cq});
    fill_latency_min = 300;
    fill_latency_max = 300;
    queue_completion(0, missing);
    queue_completion(0, cached_cq);
    wait_cycles(20);
    invalidate_and_wait(cached_cq);
    wait_idle_and_check(cached_cq, "completion_behind");
    fill_latency_min = 1;
    fill_latency_max = 64;
    rewrite_and_use(cached_cq, 24'd100);

    case_result("completion_behind", errors_before);

    // Case doorbell_behind: a CI update of a cached CQ waits behind a doorbell
    // that misses, and must not reach the rewritten context
    errors_before = error_count;
    cached_cq = cqn_in_set(9, 1);
    missing   = cqn_in_set(10, 1);
    void'(setup_cq(cached_cq, 6, 0, 0, 24'd20));
    void'(setup_cq(missing, 10));
    warm('{cached_cq});
    for (int index = 0; index < 8; index++) queue_completion(index % 2, cached_cq);
    wait_cycles(300);
    fill_latency_min = 300;
    fill_latency_max = 300;
    queue_doorbell(missing, queues[missing].state.ci, 0);
    queue_doorbell(cached_cq, queues[cached_cq].state.pi - 24'd2, 0);
    wait_cycles(20);
    invalidate_and_wait(cached_cq);
    wait_idle_and_check(cached_cq, "doorbell_behind");
    fill_latency_min = 1;
    fill_latency_max = 64;
    rewrite_and_use(cached_cq, 24'd200, 6);

    case_result("doorbell_behind", errors_before);

    // Case hold_release: an armed victim with CQEs pending is invalidated while
    // a miss in its set looks for a victim. The completion is placed at every
    // spacing from the CMD write across the evict's P1, at three store
    // latencies. Each round must write the CQ back once and fire one event.
    errors_before = error_count;
    latencies = '{1, 24, 64};
    round     = 0;
    doubled   = 0;
    foreach (latencies[choice]) begin
      for (int spacing = 24; spacing < 48; spacing++) begin
        int           set;
        int           cqns[$];
        ctx_dynamic_t state;
        int           writebacks;
        int           events;
        set = 20 + round % 40;
        cqns.delete();
        for (int tag = 0; tag < 5; tag++) begin
          cqns.push_back(cqn_in_set(set, 16 + round * 5 + tag));
        end
        state         = '0;
        state.pi      = 24'd12;
        state.ci      = 24'd12;
        state.armed   = 1;
        state.pending = 6'd3;
        void'(program_cq(16'(cqns[0]), make_static(10, random_range(0, 255), 20, 0), state));
        for (int tag = 1; tag < 5; tag++) void'(setup_cq(cqns[tag], 10));
        for (int tag = 0; tag < 4; tag++) warm('{cqns[tag]});
        for (int tag = 1; tag < 4; tag++) queue_doorbell(cqns[tag], queues[cqns[tag]].state.ci, 0);
        wait_cycles(60);
        fill_latency_min = latencies[choice];
        fill_latency_max = latencies[choice];
        @(posedge pclk);
        fork
          command(2, cqns[0]);
          begin
            wait_cycles(spacing);
            queue_completion(0, cqns[4]);
          end
        join
        wait_cycles(300);
        writebacks = evicts_taken.exists(cqns[0]) ? evicts_taken[cqns[0]] : 0;
        events     = events_taken.exists(cqns[0]) ? events_taken[cqns[0]] : 0;
        if (writebacks != 1 || events != 1) begin
          doubled++;
          fail($sformatf("hold_release: latency %0d spacing %0d: CQ %0h written back %0d times with %0d events",
                         latencies[choice], spacing, cqns[0], writebacks, events));
        end
        if (cached[cqns[0]]) begin
          fail($sformatf("hold_release: CQ %0h still cached after its invalidate", cqns[0]));
        end

        // empty the set for a later round
        foreach (cqns[index]) if (cached[cqns[index]]) command(2, cqns[index]);
        wait_cycles(20);
        round++;
      end
    end
    $display("hold_release: %0d rounds, %0d with a second write-back or event", round, doubled);
    fill_latency_min = 1;
    fill_latency_max = 64;
    case_result("hold_release", errors_before);
  endtask
