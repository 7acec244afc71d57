// =============================================================================
// cqc_model_pkg.sv
// Reference model and scoreboards of the testbench
// =============================================================================

package cqc_model_pkg;

  import cqc_pkg::*;

  // ---------------------------------------------------------------------------
  // Run state and failures
  // ---------------------------------------------------------------------------

  longint      cycle        = 0;
  int unsigned error_count  = 0;
  string       first_error  = "";
  int unsigned tick_cycles  = 1000;
  int unsigned slots        = 32;

  // Bounds taken from the interface description
  localparam int DOORBELL_WINDOW  = 72;
  localparam int AT_ONCE_LIMIT    = 100;
  localparam int EVENT_LIMIT      = 6000;
  localparam int HIT_LATENCY      = 7;
  localparam int COMPLETION_ISSUE = 2;

  // added to event deadlines where the bench stalls ev_ready
  int          deadline_slack  = 0;

  // handshakes after this cycle may still wait behind a miss of their source
  longint      issue_floor     = 0;

  function automatic void fail(string reason);
    error_count++;
    if (error_count == 1) begin
      first_error = reason;
    end
    if (error_count <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, reason);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // A private generator keeps the stimulus identical in every simulator.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned value);
    random_state = {32'h9E37_79B9, value} ^ 64'hD1B5_4A32_D192_ED03;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random32() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_cqe(int unsigned serial, logic [15:0] cqn, int port);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[word*32 +: 32] = random32();
    end
    data[31:0]  = serial;
    data[47:32] = cqn;
    data[48]    = 1'(port);
    return data;
  endfunction

  function automatic bit mod_less(logic [23:0] low, logic [23:0] high);
    logic [23:0] difference;
    difference = high - low;
    return difference != 0 && difference < 24'h80_0000;
  endfunction

  function automatic bit mod_at_most(logic [23:0] low, logic [23:0] high);
    return low == high || mod_less(low, high);
  endfunction

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    int           port;
    longint       cycle;
  } cqe_entry_t;

  // Operations kept in a CQ's history, so that an evict can replay them
  localparam int OP_START    = 0;
  localparam int OP_ACCEPTED = 1;
  localparam int OP_DROPPED  = 2;
  localparam int OP_DOORBELL = 3;
  localparam int OP_TIMER    = 4;
  localparam int OP_EVICT    = 5;

  typedef struct {
    longint       cycle;
    ctx_dynamic_t state;
    int           op;
    logic [23:0]  ci;
    bit           arm;
    int           serial;
  } snapshot_t;

  typedef struct {
    logic [1:0]  kind;
    logic [23:0] pi;
    bit          optional;
    int          origin;
    longint      fired;
    longint      earliest;
    longint      deadline;
    longint      handshake;
    int          source;
    logic [23:0] record_pi;
    logic [23:0] record_pi_top;
    logic [23:0] released_pi;
    longint      released;
  } event_entry_t;

  // ---------------------------------------------------------------------------
  // Completion queue model
  // ---------------------------------------------------------------------------

  class cq_model;

    logic [15:0]  cqn;
    ctx_static_t  layout;
    ctx_dynamic_t state;
    snapshot_t    history[$];

    // accepted CQEs not yet seen in host memory, per port
    cqe_entry_t   waiting_tx[$];
    cqe_entry_t   waiting_rx[$];
    logic [23:0]  next_written;
    logic [23:0]  buffered_pi;
    logic [255:0] written[$];

    // data acknowledged and PI records
    bit           acked[int];
    logic [23:0]  acked_upto;
    logic [23:0]  published;
    logic [23:0]  last_record;
    int           records_written;

    event_entry_t events[$];

    bit           timer_running;
    longint       timer_start;
    longint       timer_margin;

    // A second timer that runs only if the expiry issued before some recent operations
    longint       rearm_earliest;
    longint       rearm_latest;

    // An arm doorbell may issue up to a doorbell window after its handshake, so
    // CQEs accepted in that window may land before or after the event it fires.
    longint       race_until;
    int           pending_slack;
    bit           pending_uncertain;
    longint       reissue_from;
    longint       reissue_clear;
    int           op_serial;

    // handshake and port of the operation being stepped, -1 for a replay or timer
    longint       step_handshake;
    int           step_source;

    bit           write_error;
    longint       write_error_cycle;

    int           outstanding;
    int           stream;
    int unsigned  ops_since_fill;
    int unsigned  accepted;

    function new(logic [15:0] number, ctx_static_t static_half, ctx_dynamic_t dynamic_half);
      cqn               = number;
      layout            = static_half;
      state             = dynamic_half;
      next_written      = dynamic_half.pi;
      buffered_pi       = dynamic_half.pi;
      acked_upto        = dynamic_half.pi;
      published         = dynamic_half.pi;
      last_record       = dynamic_half.pi;
      records_written   = 0;
      timer_running     = 0;
      timer_start       = 0;
      timer_margin      = 40;
      rearm_earliest    = -1;
      rearm_latest      = -1;
      write_error       = dynamic_half.error;
      write_error_cycle = 0;
      outstanding       = 0;
      race_until        = 0;
      pending_slack     = 0;
      pending_uncertain = 0;
      reissue_from      = -1;
      reissue_clear     = -1;
      op_serial         = 0;
      step_handshake    = -1;
      step_source       = -1;
      stream            = -1;
      ops_since_fill    = 0;
      accepted          = 0;
      snapshot(OP_START, 0, 0);
    endfunction

    function automatic logic [23:0] size();
      return 24'(1) << layout.log2_size;
    endfunction

    function automatic logic [53:0] ring_address();
      return {layout.ring_base, 12'h000};
    endfunction

    function automatic logic [53:0] record_address();
      return ring_address() + 54'(size()) * 32;
    endfunction

    function automatic void snapshot(int op, logic [23:0] ci, bit arm, longint when = -1);
      history.push_back('{when < 0 ? cycle : when, state, op, ci, arm, op_serial});
      while (history.size() > 2 && history[1].cycle < cycle - 20000) begin
        void'(history.pop_front());
      end
    endfunction

    // PI as it was a doorbell window ago, the lowest PI an event can carry
    function automatic logic [23:0] pi_window_ago();
      logic [23:0] value;
      longint      threshold;
      threshold = cycle - DOORBELL_WINDOW;
      if (issue_floor < threshold) threshold = issue_floor;
      if (reissue_from >= 0 && reissue_from - 1 < threshold) threshold = reissue_from - 1;
      value = history[0].state.pi;
      foreach (history[index]) begin
        if (history[index].cycle <= threshold) begin
          value = history[index].state.pi;
        end
      end

      // CQEs already in the buffer have surely issued
      if (mod_less(buffered_pi, value)) begin
        value = buffered_pi;
      end
      return value;
    endfunction

    function automatic bit quiet();
      return waiting_tx.size() == 0 && waiting_rx.size() == 0 && outstanding == 0 &&
             acked_upto == state.pi && published == state.pi;
    endfunction

    function automatic void fire(logic [1:0] kind, longint earliest, bit optional = 0);
      event_entry_t entry;
      entry.kind     = kind;
      entry.pi       = pi_window_ago();
      entry.optional = optional;
      entry.origin   = op_serial;
      entry.fired    = cycle;
      entry.earliest = earliest;
      entry.deadline = cycle + (quiet() ? AT_ONCE_LIMIT : EVENT_LIMIT) + deadline_slack;
      entry.handshake = step_handshake;
      entry.source    = step_source;
      entry.record_pi     = state.pi;
      entry.record_pi_top = state.pi;
      entry.released_pi   = published;
      entry.released      = mod_at_most(state.pi, published) ? cycle : -1;
      if (kind == EV_COMPLETION && recent_activity()) begin
        entry.deadline = cycle + EVENT_LIMIT;
      end
      if (!write_error || kind == EV_WRITE_ERR) begin
        events.push_back(entry);
      end
      if (kind == EV_COMPLETION) begin
        state.armed   = 0;
        state.pending = 0;
        timer_running = 0;
        pending_slack = 0;
      end
    endfunction

    function automatic bit recent_activity();
      return history.size() > 1 && history[history.size() - 1].cycle > cycle - DOORBELL_WINDOW;
    endfunction

    // State change of one operation, also used to replay operations after an evict
    function automatic void step(int op, logic [23:0] ci, bit arm, longint when = -1);
      op_serial++;
      if (when >= 0 || !(op == OP_ACCEPTED || op == OP_DROPPED || op == OP_DOORBELL)) begin
        step_handshake = -1;
      end else begin
        step_handshake = cycle;
      end
      if (op == OP_DOORBELL) step_source = 2;
      case (op)
        OP_ACCEPTED: begin
          // a doorbell event may issue after this CQE and then waits for its PI record
          foreach (events[index]) begin
            if (events[index].fired > cycle - DOORBELL_WINDOW && events[index].deadline < cycle + EVENT_LIMIT) begin
              events[index].deadline = cycle + EVENT_LIMIT + deadline_slack;
            end
          end
          state.pi = state.pi + 1;

          // An operation of another port handshaked shortly before may issue
          // after this CQE, and its event then waits for a record of this PI.
          foreach (events[index]) begin
            if (step_handshake >= 0 && events[index].handshake >= 0 && events[index].source != step_source &&
                cycle <= events[index].handshake + (events[index].source == 2 ? DOORBELL_WINDOW : COMPLETION_ISSUE)) begin
              events[index].record_pi_top = state.pi;
            end
          end

          if (state.pending == 0) begin
            timer_start   = cycle;
            timer_running = state.armed && layout.mod_period != 0;
          end
          if (state.pending != 6'd63) begin
            state.pending = state.pending + 1;
          end
          if (cycle <= race_until) begin
            pending_slack++;
          end
          if (state.armed && (state.pending >= layout.mod_count || layout.mod_count <= 1)) begin
            fire(EV_COMPLETION, cycle);
          end
        end
        OP_DROPPED: begin
          if (!state.overflow && !state.error && !write_error) begin
            state.overflow = 1;
            fire(EV_OVERFLOW, cycle);
          end
        end
        OP_DOORBELL: begin
          state.ci = ci;
          if (arm && !state.error && !write_error) begin
            if (state.pi != state.ci) begin
              bit timer_due;
              timer_due = timer_running && state.armed && state.pending != 0 &&
                          cycle + DOORBELL_WINDOW >= timer_start + longint'(layout.mod_period - 1) * tick();
              fire(EV_COMPLETION, cycle);
              race_until = cycle + DOORBELL_WINDOW;
              if (recent_activity() || !cached_now()) begin
                pending_uncertain = 1;
              end

              // the timer may have expired before the doorbell issued, which fires a second event
              if (timer_due && events.size() > 0) begin
                event_entry_t extra;
                extra          = events[events.size() - 1];
                extra.optional = 1;

                // either event may come second, so the copy names no firing handshake
                extra.handshake = -1;
                events.push_back(extra);
              end
            end else if (!state.armed) begin

              // an arm of an armed CQ leaves the counter running, so only this one loads it
              state.armed   = 1;
              timer_start   = cycle;
              timer_running = state.pending != 0 && layout.mod_period != 0;
            end
          end
        end
        OP_TIMER, OP_EVICT: begin
          if (state.armed && state.pending != 0 && !state.error && !write_error) begin
            if (op == OP_TIMER) expect_rearm();
            fire(EV_COMPLETION, op == OP_TIMER ? timer_start + longint'(layout.mod_period - 1) * tick() : cycle);
          end
        end
        default: ;
      endcase
      snapshot(op, ci, arm, when);
      step_handshake = -1;
    endfunction

    // The timer operation may have issued before operations handshaked shortly
    // before its event. Replayed after it, an arm and a CQE can start a second
    // timer, whose event is then allowed from the earliest such start.
    function automatic void expect_rearm();
      longint threshold;
      longint earliest;
      threshold = timer_start + longint'(layout.mod_period - 1) * tick() - DOORBELL_WINDOW;
      if (issue_floor < threshold) threshold = issue_floor;
      earliest = -1;
      for (int split = history.size() - 2; split >= 0 && history[split + 1].cycle > threshold; split--) begin
        ctx_dynamic_t replay;
        bit           running;
        longint       start;
        replay  = history[split].state;
        if (!replay.armed || replay.pending == 0) continue;
        replay.armed   = 0;
        replay.pending = 0;
        running = 0;
        start   = 0;
        for (int later = split + 1; later < history.size(); later++) begin
          case (history[later].op)
            OP_ACCEPTED: begin
              if (replay.pending == 0 && replay.armed) begin
                running = layout.mod_period != 0;
                start   = history[later].cycle;
              end
              replay.pi = replay.pi + 1;
              if (replay.pending != 6'd63) replay.pending = replay.pending + 1;
              if (replay.armed && (replay.pending >= layout.mod_count || layout.mod_count <= 1)) begin
                replay.armed   = 0;
                replay.pending = 0;
                running        = 0;
              end
            end
            OP_DOORBELL: begin
              replay.ci = history[later].ci;
              if (history[later].arm && replay.pi != replay.ci) begin
                replay.armed   = 0;
                replay.pending = 0;
                running        = 0;
              end else if (history[later].arm && !replay.armed) begin
                replay.armed = 1;
                running      = replay.pending != 0 && layout.mod_period != 0;
                start        = history[later].cycle;
              end
            end
            OP_TIMER, OP_EVICT: begin
              replay.armed   = 0;
              replay.pending = 0;
              running        = 0;
            end
            default: ;
          endcase
        end
        if (running && (earliest < 0 || start < earliest)) earliest = start;
      end
      if (earliest >= 0) begin
        rearm_earliest = earliest + longint'(layout.mod_period - 1) * tick();
        rearm_latest   = earliest + longint'(layout.mod_period) * tick() + EVENT_LIMIT;
      end
    endfunction

    function automatic bit cached_now();
      return cache_holds(int'(cqn));
    endfunction

    function automatic longint unsigned tick();
      return tick_cycles == 0 ? 1 : tick_cycles;
    endfunction

    // Returns 1 when the CQE is expected in host memory
    function automatic bit completion(int port, logic [255:0] data);
      cqe_entry_t entry;
      step_source = port;
      ops_since_fill++;
      if (state.error || write_error) begin
        return 0;
      end
      if (state.overflow || 24'(state.pi - state.ci) >= size()) begin
        step(OP_DROPPED, 0, 0);
        return 0;
      end
      entry.data  = data;
      entry.port  = port;
      entry.cycle = cycle;
      if (port == 0) begin
        waiting_tx.push_back(entry);
      end else begin
        waiting_rx.push_back(entry);
      end
      accepted++;
      step(OP_ACCEPTED, 0, 0);
      return 1;
    endfunction

    function automatic void doorbell(logic [23:0] ci, bit arm);
      ops_since_fill++;
      step(OP_DOORBELL, ci, arm);
    endfunction

    // The model fires a timer event at the late end of its window.
    function automatic void timer_step();
      if (timer_running && state.armed && state.pending != 0 &&
          cycle >= timer_start + longint'(layout.mod_period) * tick() + timer_margin) begin
        step(OP_TIMER, 0, 0);
      end
    endfunction

    // An evict took the state left by history entry `index`; operations after it
    // issue again after the refill, so the evict's own event goes before theirs.
    function automatic void evicted_at(int index);
      snapshot_t later[$];
      event_entry_t kept[$];
      int        base_serial;
      base_serial = history[index].serial;
      for (int position = index + 1; position < history.size(); position++) begin
        if (history[position].op != OP_TIMER) later.push_back(history[position]);
      end
      foreach (events[position]) begin
        if (events[position].origin <= base_serial || events[position].kind == EV_WRITE_ERR) begin
          kept.push_back(events[position]);
        end
      end
      events = kept;
      while (history.size() > index + 1) begin
        void'(history.pop_back());
      end
      state = history[index].state;

      // a refill clears the moderation counter, so a replayed timer may expire much later
      timer_margin = 1000;
      step(OP_EVICT, 0, 0, history[index].cycle);
      foreach (later[position]) begin
        step(later[position].op, later[position].ci, later[position].arm, later[position].cycle);
      end

      // the operations after the evict wait for a refill and issue again
      if (later.size() > 0) begin
        ops_since_fill += later.size();
        if (reissue_from < 0 || later[0].cycle < reissue_from) reissue_from = later[0].cycle;
        reissue_clear = -1;
      end else begin
        reissue_from = -1;
      end
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Write bursts seen on AXI
  // ---------------------------------------------------------------------------

  class burst_record;
    int          id;
    logic [53:0] address;
    int          length;
    int          beats;
    bit          record;
    int          cqn;
    cq_model     owner;
    logic [23:0] acked_at_issue;
    logic [23:0] record_value;
    int          indices[$];
    bit          inject_error;
    longint      ready_cycle;
    longint      issue_cycle;
  endclass

  // ---------------------------------------------------------------------------
  // Model state
  // ---------------------------------------------------------------------------

  cq_model     queues[int];
  cq_model     regions[longint];
  logic [127:0] store[int];

  // cache as seen on the context store port
  bit          cached[int];
  bit          fill_pending[int];
  int          set_evicts[int];
  int          fills_outstanding = 0;
  int          command_cqn       = -1;
  int          protected_cqn     = -1;

  // streams and writes
  int          stream_owner[32];
  int          stream_count[32];
  int          writes_outstanding = 0;

  // counters as the registers should show them
  int unsigned count_completions = 0;
  int unsigned count_events      = 0;
  int unsigned count_drops       = 0;
  int unsigned count_misses      = 0;
  int unsigned count_werr        = 0;

  int unsigned cqe_serial      = 1;

  // how much the scoreboards compared
  int unsigned checked_cqes    = 0;
  int unsigned checked_records = 0;
  int unsigned checked_evicts  = 0;
  int unsigned checked_fills   = 0;
  logic [255:0] host_memory[longint];

  function automatic void reset_model();
    queues.delete();
    unissued_drops.delete();
    request_queued = 0;
    regions.delete();
    cached.delete();
    fill_pending.delete();
    set_evicts.delete();
    host_memory.delete();
    fills_outstanding  = 0;
    command_cqn        = -1;
    writes_outstanding = 0;
    for (int index = 0; index < 32; index++) begin
      stream_owner[index] = -1;
      stream_count[index] = 0;
    end
    count_completions = 0;
    count_events      = 0;
    count_drops       = 0;
    count_misses      = 0;
    count_werr        = 0;
  endfunction

  function automatic longint region_key(logic [53:0] address);
    return longint'(address >> 20);
  endfunction

  // Software writes a context into the store and the model takes it as truth.
  function automatic cq_model program_cq(logic [15:0] cqn, ctx_static_t layout, ctx_dynamic_t state);
    cq_model model;
    model = new(cqn, layout, state);
    if (queues.exists(int'(cqn))) begin
      cq_model previous;
      previous = queues[int'(cqn)];
      if (regions.exists(region_key(previous.ring_address())) &&
          regions[region_key(previous.ring_address())] == previous) begin
        regions.delete(region_key(previous.ring_address()));
      end
    end
    queues[int'(cqn)] = model;
    regions[region_key(model.ring_address())] = model;
    store[int'(cqn)] = {state, layout};
    return model;
  endfunction

  // ---------------------------------------------------------------------------
  // Port handshakes
  // ---------------------------------------------------------------------------

  function automatic bit completion_seen(int port, logic [15:0] cqn, logic [255:0] data);
    bit written;
    count_completions++;
    if (!queues.exists(int'(cqn))) begin
      fail($sformatf("completion for CQ %0h, which the bench never programmed", cqn));
      return 0;
    end
    written = queues[int'(cqn)].completion(port, data);
    extend_for_fill(queues[int'(cqn)]);
    if (!written && !queues[int'(cqn)].state.error && !queues[int'(cqn)].write_error) begin
      count_drops++;
    end
    return written;
  endfunction

  function automatic void doorbell_seen(logic [15:0] cqn, logic [23:0] ci, bit arm);
    if (!queues.exists(int'(cqn))) begin
      fail($sformatf("doorbell for CQ %0h, which the bench never programmed", cqn));
      return;
    end
    queues[int'(cqn)].doorbell(ci, arm);
    extend_for_fill(queues[int'(cqn)]);
  endfunction

  function automatic bit cache_holds(int cqn);
    return cached.exists(cqn) && cached[cqn] && !(fill_pending.exists(cqn) && fill_pending[cqn]);
  endfunction

  // A missing operation issues only after its fill, so its events may leave later.
  function automatic void extend_for_fill(cq_model model);
    if (!(cached.exists(int'(model.cqn)) && cached[int'(model.cqn)]) ||
        (fill_pending.exists(int'(model.cqn)) && fill_pending[int'(model.cqn)])) begin
      foreach (model.events[index]) begin
        if (model.events[index].fired == cycle) begin
          model.events[index].deadline = cycle + EVENT_LIMIT + deadline_slack;
        end
      end
    end
  endfunction

  // expected event that the last event on the port matched
  event_entry_t matched_event;
  bit           event_matched = 0;

  function automatic void event_seen(logic [7:0] eqn, logic [15:0] cqn, logic [1:0] kind);
    cq_model model;
    int      match;
    count_events++;
    event_matched = 0;
    if (!queues.exists(int'(cqn))) begin
      fail($sformatf("event kind %0d for unknown CQ %0h", kind, cqn));
      return;
    end
    model = queues[int'(cqn)];

    // a timer may expire anywhere in its window
    if (kind == EV_COMPLETION && model.timer_running && model.state.armed && model.state.pending != 0) begin
      longint unsigned tick;
      bit              queued;
      tick   = tick_cycles == 0 ? 1 : tick_cycles;
      queued = 0;
      foreach (model.events[index]) begin
        if (model.events[index].kind == EV_COMPLETION) queued = 1;
      end
      if (!queued && cycle >= model.timer_start + longint'(model.layout.mod_period - 1) * tick) begin
        model.step(OP_TIMER, 0, 0);
      end
    end

    if (eqn != model.layout.eqn) begin
      fail($sformatf("event of CQ %0h carries EQ %0d, context holds %0d", cqn, eqn, model.layout.eqn));
    end
    match = -1;
    foreach (model.events[index]) begin
      if (match < 0) begin
        if (model.events[index].kind == kind) begin
          match = index;
        end else if (!model.events[index].optional) begin
          fail($sformatf("event kind %0d of CQ %0h left before its expected kind %0d event",
                         kind, cqn, model.events[index].kind));
          match = -2;
        end
      end
    end
    if (match == -1 && kind == EV_COMPLETION && model.rearm_earliest >= 0) begin
      if (cycle < model.rearm_earliest) begin
        fail($sformatf("timer event of CQ %0h left %0d cycles before the lower bound of its re-armed timer",
                       cqn, model.rearm_earliest - cycle));
      end
      model.rearm_earliest = -1;
      return;
    end
    if (match == -1) begin
      fail($sformatf("unexpected event kind %0d for CQ %0h", kind, cqn));
      return;
    end
    if (match < 0) begin
      return;
    end
    if (cycle < model.events[match].earliest) begin
      fail($sformatf("timer event of CQ %0h left %0d cycles early", cqn,
                     model.events[match].earliest - cycle));
    end
    if (kind != EV_WRITE_ERR && !mod_at_most(model.events[match].pi, model.published)) begin
      fail($sformatf("event of CQ %0h for PI %0h left before a PI record covering it (published %0h)",
                     cqn, model.events[match].pi, model.published));
    end
    matched_event = model.events[match];
    event_matched = 1;
    for (int index = 0; index <= match; index++) begin
      void'(model.events.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Context store requests
  // ---------------------------------------------------------------------------

  function automatic bit state_matches(ctx_dynamic_t expected, ctx_dynamic_t actual, bit loose, int slack);
    if (expected.ci != actual.ci || expected.overflow != actual.overflow) return 0;
    if (loose) return 1;
    return expected.pi == actual.pi && expected.armed == actual.armed && expected.error == actual.error &&
           (slack < 0 || (int'(actual.pending) <= int'(expected.pending) + (slack > 0 ? 2 : 0) &&
                          int'(actual.pending) + slack >= int'(expected.pending)));
  endfunction

  function automatic void evict_seen(logic [15:0] cqn, logic [127:0] data, bit command, longint window_start);
    cq_model      model;
    ctx_dynamic_t actual;
    ctx_dynamic_t fired;
    int           found;
    bit           loose;
    if (!queues.exists(int'(cqn))) begin
      fail($sformatf("evict of unknown CQ %0h", cqn));
      return;
    end
    if (!cached.exists(int'(cqn)) || !cached[int'(cqn)]) begin
      fail($sformatf("evict of CQ %0h, which is not cached", cqn));
    end
    if (int'(cqn) == protected_cqn) begin
      fail($sformatf("hot CQ %0h was chosen as victim", cqn));
    end
    cached[int'(cqn)] = 0;
    checked_evicts++;
    model  = queues[int'(cqn)];
    actual = ctx_dynamic_t'(data[127:64]);
    if (data[63:0] != 64'(model.layout)) begin
      fail($sformatf("evict of CQ %0h: static half %h, programmed %h", cqn, data[63:0], model.layout));
    end
    if (actual.reserved != 0) begin
      fail($sformatf("evict of CQ %0h: reserved dynamic bits set", cqn));
    end

    // newest history entry that the evicted state can be, inside the issue window
    loose = model.write_error || model.state.error;
    if (model.reissue_from >= 0 && model.reissue_from - 4 < window_start) begin
      window_start = model.reissue_from - 4;
    end
    found = -1;
    for (int index = model.history.size() - 1; index >= 0 && found < 0; index--) begin
      bit in_window;
      in_window = index == model.history.size() - 1 || model.history[index + 1].cycle >= window_start;
      if (in_window) begin
        fired = model.history[index].state;
        if (state_matches(fired, actual, loose, model.pending_uncertain ? -1 : model.pending_slack)) begin
          found = index;
        end
        fired.armed   = 0;
        fired.pending = 0;
        if (model.history[index].state.armed && state_matches(fired, actual, loose, model.pending_uncertain ? -1 : model.pending_slack)) begin
          found = index;
        end
      end
    end
    // Sources reorder behind a miss, so the evict may hold some doorbells without the
    // CQEs handshaked before them. Outside the arm run no CQ is armed, so only the
    // pending count depends on that order.
    if (found < 0 && !loose && !model.state.armed && !actual.armed && actual.overflow == model.state.overflow) begin
      bit          ci_seen;
      logic [23:0] lowest;
      ci_seen = 0;
      lowest  = model.history[0].state.pi;
      foreach (model.history[index]) begin
        bit in_window;
        in_window = index == model.history.size() - 1 || model.history[index + 1].cycle >= window_start;
        if (in_window && model.history[index].state.ci == actual.ci) ci_seen = 1;
        if (!in_window) lowest = model.history[index + 1].state.pi;
      end
      if (ci_seen && mod_at_most(lowest, actual.pi) && mod_at_most(actual.pi, model.state.pi)) begin
        found = model.history.size() - 1;
        model.pending_uncertain = 1;
        model.ops_since_fill++;
        model.reissue_from = window_start;
        model.reissue_clear = -1;
        store[int'(cqn)] = data;
        if (!command) begin
          set_evicts[int'(cqn[5:0])] = (set_evicts.exists(int'(cqn[5:0])) ? set_evicts[int'(cqn[5:0])] : 0) + 1;
        end
        return;
      end
    end
    if (found < 0) begin
      fail($sformatf("evict of CQ %0h: PI %0h CI %0h armed %0b pending %0d overflow %0b error %0b, model PI %0h CI %0h armed %0b pending %0d overflow %0b",
                     cqn, actual.pi, actual.ci, actual.armed, actual.pending, actual.overflow, actual.error,
                     model.state.pi, model.state.ci, model.state.armed, model.state.pending,
                     model.state.overflow));
      found = model.history.size() - 1;
    end
    if (!loose) begin
      model.evicted_at(found);
    end
    store[int'(cqn)] = data;
    if (!command) begin
      set_evicts[int'(cqn[5:0])] = (set_evicts.exists(int'(cqn[5:0])) ? set_evicts[int'(cqn[5:0])] : 0) + 1;
    end
  endfunction

  function automatic void fill_seen(logic [15:0] cqn, logic [127:0] data);
    int set;
    int occupancy;
    set = int'(cqn[5:0]);
    count_misses++;
    checked_fills++;
    if (data != 0) begin
      fail($sformatf("fill request of CQ %0h carries data %h", cqn, data));
    end
    if (!queues.exists(int'(cqn))) begin
      fail($sformatf("fill request for CQ %0h, which the bench never programmed", cqn));
      return;
    end
    if (cached.exists(int'(cqn)) && cached[int'(cqn)]) begin
      fail($sformatf("fill request for CQ %0h, which is already cached", cqn));
    end
    if (fill_pending.exists(int'(cqn)) && fill_pending[int'(cqn)]) begin
      fail($sformatf("second fill request for CQ %0h while its first is outstanding", cqn));
    end
    if (queues[int'(cqn)].ops_since_fill == 0) begin
      fail($sformatf("fill request for CQ %0h without an operation that needs it", cqn));
    end
    queues[int'(cqn)].ops_since_fill = 0;
    occupancy = 0;
    foreach (cached[key]) begin
      if (key[5:0] == cqn[5:0] && cached[key]) occupancy++;
    end
    foreach (fill_pending[key]) begin
      if (key[5:0] == cqn[5:0] && fill_pending[key]) occupancy++;
    end
    if (occupancy >= 4) begin
      fail($sformatf("fill of CQ %0h into set %0d, which already holds or awaits four contexts", cqn, set));
    end
    if (set_evicts.exists(set) && set_evicts[set] > 0) begin
      set_evicts[set]--;
    end
    fill_pending[int'(cqn)] = 1;
    fills_outstanding++;
    if (fills_outstanding > 2) begin
      fail("more than two fills outstanding");
    end
  endfunction

  function automatic void fill_response_taken(int cqn);
    if (queues.exists(cqn) && queues[cqn].reissue_from >= 0) begin
      queues[cqn].reissue_clear = cycle + DOORBELL_WINDOW;
    end
    fill_pending[cqn] = 0;
    cached[cqn]       = 1;
    fills_outstanding--;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI writes
  // ---------------------------------------------------------------------------

  function automatic burst_record address_seen(int id, logic [53:0] address, int length);
    burst_record burst;
    cq_model     model;
    burst = new();
    burst.id             = id;
    burst.address        = address;
    burst.length         = length;
    burst.beats          = 0;
    burst.issue_cycle    = cycle;
    burst.inject_error   = 0;
    if (!regions.exists(region_key(address))) begin
      fail($sformatf("AW address %h is in no ring of a current CQ", address));
      return null;
    end
    model = regions[region_key(address)];
    burst.owner = model;
    burst.cqn   = int'(model.cqn);
    if (address[5:0] != 0) begin
      fail($sformatf("AW address %h not aligned to 64 bytes", address));
    end
    if (address == model.record_address()) begin
      burst.record = 1;
      if (length != 0) begin
        fail($sformatf("PI record of CQ %0h with AWLEN %0d", model.cqn, length));
      end
      burst.acked_at_issue = model.acked_upto;
    end else begin
      burst.record = 0;
      if (address < model.ring_address() || address >= model.record_address()) begin
        fail($sformatf("AW address %h outside the ring of CQ %0h", address, model.cqn));
      end
      if (length > 3 || int'(address[7:6]) + length > 3) begin
        fail($sformatf("data burst at %h with AWLEN %0d crosses its line", address, length));
      end
    end
    if (model.write_error && cycle > model.write_error_cycle + 2) begin
      fail($sformatf("write of CQ %0h issued after its write error", model.cqn));
    end

    // stream ownership
    if (stream_count[id] > 0 && stream_owner[id] != int'(model.cqn)) begin
      fail($sformatf("stream %0d used by CQ %0h while CQ %0h holds it", id, model.cqn, stream_owner[id]));
    end
    if (model.outstanding > 0 && model.stream != id) begin
      fail($sformatf("CQ %0h writes on stream %0d while it holds stream %0d", model.cqn, id, model.stream));
    end
    stream_owner[id] = int'(model.cqn);
    stream_count[id]++;
    model.stream = id;
    model.outstanding++;
    writes_outstanding++;
    if (writes_outstanding > OUTSTANDING) begin
      fail($sformatf("%0d writes outstanding", writes_outstanding));
    end
    return burst;
  endfunction

  function automatic void cqe_written(burst_record burst, logic [53:0] address, logic [255:0] data);
    cq_model     model;
    logic [23:0] position;
    bit          from_tx;
    bit          from_rx;
    model    = burst.owner;
    position = 24'((address - model.ring_address()) >> 5);
    if (position != (model.next_written & (model.size() - 1))) begin
      fail($sformatf("CQE of CQ %0h written at ring position %0h, next expected %0h",
                     model.cqn, position, model.next_written & (model.size() - 1)));
    end
    from_tx = model.waiting_tx.size() > 0 && model.waiting_tx[0].data == data;
    from_rx = model.waiting_rx.size() > 0 && model.waiting_rx[0].data == data;
    if (from_tx) begin
      void'(model.waiting_tx.pop_front());
    end else if (from_rx) begin
      void'(model.waiting_rx.pop_front());
    end else begin
      fail($sformatf("CQ %0h ring position %0h holds CQE %0h, expected %0h or %0h", model.cqn, position,
                     data[31:0],
                     model.waiting_tx.size() > 0 ? model.waiting_tx[0].data[31:0] : 0,
                     model.waiting_rx.size() > 0 ? model.waiting_rx[0].data[31:0] : 0));
    end
    checked_cqes++;
    host_memory[longint'(address >> 5)] = data;
    model.written.push_back(data);
    if (model.written.size() > int'(model.size())) begin
      void'(model.written.pop_front());
    end
    burst.indices.push_back(int'(model.next_written));
    model.next_written = model.next_written + 1;
  endfunction

  function automatic void beat_seen(burst_record burst, logic [511:0] data, logic [63:0] strobe, bit last);
    logic [53:0] address;
    bit          half_present[2];
    if (burst == null) begin
      return;
    end
    if (last != (burst.beats == burst.length)) begin
      fail($sformatf("WLAST %0b on beat %0d of a %0d-beat burst", last, burst.beats, burst.length + 1));
    end
    if (burst.record) begin
      if (strobe != 64'hF) begin
        fail($sformatf("PI record of CQ %0h with WSTRB %h", burst.cqn, strobe));
      end
      if (data[31:24] != 0 || data[511:32] != 0) begin
        fail($sformatf("PI record of CQ %0h has stray bits set", burst.cqn));
      end
      checked_records++;
      burst.record_value = data[23:0];
      if (!mod_at_most(data[23:0], burst.acked_at_issue)) begin
        fail($sformatf("PI record %0h of CQ %0h covers CQEs not acknowledged (acknowledged up to %0h)",
                       data[23:0], burst.cqn, burst.acked_at_issue));
      end
      if (burst.owner.records_written > 0 && !mod_less(burst.owner.last_record, data[23:0])) begin
        fail($sformatf("PI record of CQ %0h went from %0h to %0h", burst.cqn, burst.owner.last_record,
                       data[23:0]));
      end
      burst.owner.last_record = data[23:0];
      burst.owner.records_written++;
    end else begin
      address = burst.address + 54'(burst.beats) * 64;
      for (int half = 0; half < 2; half++) begin
        logic [31:0] lane;
        lane = strobe[half*32 +: 32];
        half_present[half] = lane == 32'hFFFF_FFFF;
        if (lane != 0 && lane != 32'hFFFF_FFFF) begin
          fail($sformatf("partial CQE strobe %h at %h", lane, address + 54'(half) * 32));
        end
        if (half_present[half]) begin
          cqe_written(burst, address + 54'(half) * 32, data[half*256 +: 256]);
        end
      end
      if ((burst.beats == 0 || last) && !half_present[0] && !half_present[1]) begin
        fail($sformatf("empty first or last beat in a burst at %h", burst.address));
      end
    end
    burst.beats++;
  endfunction

  function automatic void response_taken(burst_record burst, logic [1:0] response);
    cq_model model;
    if (burst == null) begin
      return;
    end
    model = burst.owner;
    stream_count[burst.id]--;
    writes_outstanding--;
    model.outstanding--;
    if (response[1]) begin
      count_werr++;
      if (!model.write_error) begin
        model.write_error       = 1;
        model.write_error_cycle = cycle;
        foreach (model.events[index]) begin
          model.events[index].optional = 1;
        end
        model.fire(EV_WRITE_ERR, cycle);
        model.events[model.events.size() - 1].deadline = cycle + AT_ONCE_LIMIT;
        model.ops_since_fill++;
      end
      return;
    end
    if (burst.record) begin
      if (mod_less(model.published, burst.record_value)) begin
        model.published = burst.record_value;
      end
    end else begin
      foreach (burst.indices[index]) begin
        model.acked[burst.indices[index]] = 1;
      end
      while (model.acked.exists(int'(model.acked_upto))) begin
        model.acked.delete(int'(model.acked_upto));
        model.acked_upto = model.acked_upto + 1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Dropped CQEs of CQs in error
  // ---------------------------------------------------------------------------

  typedef struct {
    longint cycle;
    int     cqn;
    int     port;
    bit     placed;
  } drop_t;

  // CQEs that the model drops and that were taken as hits, until the bench
  // knows they have passed P2
  drop_t       unissued_drops[int];

  // first cycle in which the request at the head of the context store port can
  // have been queued, the cycle after the port last showed no request
  longint      request_queued = 0;

  // A placed drop was taken as a hit with nothing older of its port waiting for a
  // fill. It issues within two cycles of its handshake, so its P5 comes no later
  // than the buffer write of a written hit. An evict queued after that cycle
  // issued behind the drop, which then hit and cannot wait for the refill.
  function automatic bit drop_passed(int serial, longint refused);
    drop_t drop;
    drop = unissued_drops[serial];
    return drop.placed && refused < drop.cycle && request_queued > drop.cycle + HIT_LATENCY;
  endfunction

  // ---------------------------------------------------------------------------
  // Per-cycle model work and end checks
  // ---------------------------------------------------------------------------

  function automatic void model_step();
    foreach (queues[key]) begin
      cq_model model;
      model = queues[key];
      if (model.timer_running) begin
        model.timer_step();
      end
      if (model.rearm_earliest >= 0 && cycle > model.rearm_latest) begin
        model.rearm_earliest = -1;
      end
      if (model.reissue_clear >= 0 && cycle > model.reissue_clear) begin
        model.reissue_from  = -1;
        model.reissue_clear = -1;
      end
      if (model.events.size() > 0 && !model.events[0].optional && cycle > model.events[0].deadline) begin
        fail($sformatf("event kind %0d of CQ %0h fired at cycle %0d has not left",
                       model.events[0].kind, model.cqn, model.events[0].fired));
        model.events[0].optional = 1;
      end
    end
  endfunction

  // Everything accepted has reached memory and every CQ has published its PI.
  function automatic bit settled();
    foreach (queues[key]) begin
      cq_model model;
      model = queues[key];
      if (model.outstanding != 0) return 0;
      if (!model.write_error && !model.state.error) begin
        if (model.waiting_tx.size() != 0 || model.waiting_rx.size() != 0) return 0;
        if (model.published != model.state.pi) return 0;
      end
      foreach (model.events[index]) begin
        if (!model.events[index].optional) return 0;
      end
    end
    return 1;
  endfunction

  function automatic void final_checks();
    foreach (queues[key]) begin
      cq_model model;
      model = queues[key];
      if (model.write_error || model.state.error) begin
        continue;
      end
      if (model.waiting_tx.size() != 0 || model.waiting_rx.size() != 0) begin
        fail($sformatf("CQ %0h: %0d accepted CQEs never reached host memory", model.cqn,
                       model.waiting_tx.size() + model.waiting_rx.size()));
      end
      if (model.published != model.state.pi) begin
        fail($sformatf("CQ %0h: last PI record acknowledged %0h, PI %0h", model.cqn, model.published,
                       model.state.pi));
      end
      foreach (model.events[index]) begin
        if (!model.events[index].optional) begin
          fail($sformatf("CQ %0h: expected event kind %0d never left", model.cqn, model.events[index].kind));
        end
      end
      for (int index = 0; index < model.written.size(); index++) begin
        logic [23:0] position;
        logic [53:0] address;
        position = 24'(model.next_written - 24'(model.written.size()) + 24'(index)) & (model.size() - 1);
        address  = model.ring_address() + 54'(position) * 32;
        if (host_memory[longint'(address >> 5)] != model.written[index]) begin
          fail($sformatf("CQ %0h ring position %0h overwritten", model.cqn, position));
        end
      end
    end
    foreach (set_evicts[key]) begin
      if (set_evicts[key] != 0) begin
        fail($sformatf("set %0d: an evict was never followed by a fill", key));
      end
    end
  endfunction

endpackage
