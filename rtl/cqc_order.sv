// =============================================================================
// cqc_order.sv
// Write-ordering tracker, streams, PI records, event release
// =============================================================================

module cqc_order
  import cqc_pkg::*;
#(
  parameter int SLOTS = 32
) (
  input  logic                       clk_gated,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       test_mode,
  output logic                       active,

  // Event and error-operation requests from the coalescer
  input  logic                       request_valid,
  input  logic [CQN_W-1:0]           request_cqn,
  input  logic [EQN_W-1:0]           request_eqn,
  input  logic                       request_event,
  input  logic [1:0]                 request_kind,
  input  logic [IDX_W-1:0]           request_pi,
  input  logic                       request_on_slot,
  input  logic [$clog2(SLOTS)-1:0]   request_slot,
  input  logic                       request_error_op,

  // Slot allocation notice
  input  logic                       line_valid,
  input  logic [$clog2(SLOTS)-1:0]   line_slot,

  // Head burst of the drain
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

  // PI record writes
  output logic                       record_valid,
  input  logic                       record_ready,
  output logic [4:0]                 record_stream,
  output logic [5:0]                 record_entry,
  output logic [LINE_W-1:0]          record_line,
  output logic [IDX_W-1:0]           record_pi,

  // Address handshake notice
  input  logic                       issue_valid,
  input  logic [4:0]                 issue_stream,
  input  logic [5:0]                 issue_entry,

  // AXI write response
  input  logic                       axi_bvalid,
  output logic                       axi_bready,
  input  logic [4:0]                 axi_bid,
  input  logic [1:0]                 axi_bresp,

  // Error operation request
  output logic                       error_req_valid,
  input  logic                       error_req_ready,
  output logic [CQN_W-1:0]           error_req_cqn,

  // Released events
  output logic                       event_valid,
  input  logic                       event_ready,
  output logic [EQN_W-1:0]           event_eqn,
  output logic [CQN_W-1:0]           event_cqn,
  output logic [1:0]                 event_kind,

  // Status
  input  logic                       slots_idle,
  input  logic                       drain_idle,
  output logic [3:0]                 event_credit,
  output logic [5:0]                 outstanding,
  output logic                       werr_pulse,
  output logic                       back_idle
);

  localparam int SLOT_W  = $clog2(SLOTS);
  localparam int TAG_W   = (SLOT_W > 5) ? SLOT_W : 5;
  localparam int WAITING = 16;
  localparam int ENTRY_W = $clog2(OUTSTANDING);
  localparam int COUNT_W = $clog2(WAITING + 1);

  // Events and PI records of one stream never lie more than the CQEs in
  // flight apart (48 bursts of 8, 32 slots of 8, the pipeline), so their PIs
  // are compared on the low 11 bits.
  localparam int NEAR_W  = 11;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [4:0] encode_stream(logic [STREAMS-1:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (one_hot[s]) index = index | 5'(s);
    end
    return index;
  endfunction

  function automatic logic [ENTRY_W-1:0] encode_entry(logic [OUTSTANDING-1:0] one_hot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int e = 0; e < OUTSTANDING; e++) begin
      if (one_hot[e]) index = index | ENTRY_W'(e);
    end
    return index;
  endfunction

  // Entry and slot indices are wider than their arrays, so reads go through
  // these selects, which give zero for an index past the end.
  function automatic logic [3:0] step_of(logic [3:0] steps [OUTSTANDING], logic [5:0] index);
    logic [3:0] step;
    step = '0;
    for (int e = 0; e < OUTSTANDING; e++) begin
      if (index == 6'(e)) step = steps[e];
    end
    return step;
  endfunction

  function automatic logic [5:0] next_of(logic [5:0] links [OUTSTANDING], logic [5:0] index);
    logic [5:0] next;
    next = '0;
    for (int e = 0; e < OUTSTANDING; e++) begin
      if (index == 6'(e)) next = links[e];
    end
    return next;
  endfunction

  function automatic logic [4:0] stream_of(logic [4:0] map [SLOTS], logic [SLOT_W-1:0] slot);
    logic [4:0] stream;
    stream = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot == SLOT_W'(k)) stream = map[k];
    end
    return stream;
  endfunction

  function automatic logic covers(logic [NEAR_W-1:0] record, logic [NEAR_W-1:0] wanted);
    logic [NEAR_W-1:0] difference;
    difference = record - wanted;
    return ~difference[NEAR_W-1];
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Streams
  logic [STREAMS-1:0] stream_valid;
  logic [STREAMS-1:0] stream_error;
  logic [STREAMS-1:0] stream_error_done;
  logic [STREAMS-1:0] stream_error_request;
  logic [STREAMS-1:0] stream_in_flight;
  logic [STREAMS-1:0] stream_queued;
  logic [CQN_W-1:0]   stream_cqn       [STREAMS];
  logic [EQN_W-1:0]   stream_eqn       [STREAMS];
  logic [LINE_W-1:0]  stream_line      [STREAMS];
  logic [IDX_W-1:0]   stream_safe_pi   [STREAMS];
  logic [NEAR_W-1:0]  stream_record_pi [STREAMS];
  logic [3:0]         stream_end_low   [STREAMS];
  logic [5:0]         stream_held      [STREAMS];
  logic [5:0]         stream_listed    [STREAMS];
  logic [5:0]         stream_head      [STREAMS];
  logic [5:0]         stream_tail      [STREAMS];

  // Outstanding writes, linked per stream in address order. A data entry
  // holds the PI advance of its burst over the stream's previous burst.
  logic [OUTSTANDING-1:0] entry_busy;
  logic [OUTSTANDING-1:0] entry_record;
  logic [3:0]             entry_step   [OUTSTANDING];
  logic [5:0]             entry_next   [OUTSTANDING];
  logic [5:0]             entries_free;

  // Slot to stream map for waiting events
  logic [SLOTS-1:0]   map_streamed;
  logic [SLOTS-1:0]   map_dropped;
  logic [SLOTS-1:0]   map_freed;
  logic [4:0]         map_stream [SLOTS];

  // Waiting events
  logic [WAITING-1:0] wait_valid;
  logic [WAITING-1:0] wait_ready;
  logic [WAITING-1:0] wait_on_stream;
  logic [TAG_W-1:0]   wait_tag  [WAITING];
  logic [CQN_W-1:0]   wait_cqn  [WAITING];
  logic [EQN_W-1:0]   wait_eqn  [WAITING];
  logic [1:0]         wait_kind [WAITING];
  logic [NEAR_W-1:0]  wait_pi   [WAITING];
  logic [WAITING-1:0] wait_older [WAITING];

  // ---------------------------------------------------------------------------
  // B input
  // ---------------------------------------------------------------------------

  logic [6:0] b_ring [2];

  // Safe PI advance of a data B, applied a cycle after the B is taken. Readers
  // of the safe PI in that cycle take the pending value instead.
  logic               update_valid;
  logic [4:0]         update_stream;
  logic [STREAMS-1:0] update_select;
  logic [IDX_W-1:0]   update_pi;
  logic       b_read;
  logic       b_write;
  logic [1:0] b_count;
  logic       b_push;
  logic       b_take;
  logic       error_room;

  assign b_push = axi_bvalid & axi_bready;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      b_read     <= 1'b0;
      b_write    <= 1'b0;
      b_count    <= '0;
      axi_bready <= 1'b0;
    end else begin
      if (b_push) begin
        b_ring[b_write] <= {axi_bid, axi_bresp};
        b_write         <= ~b_write;
      end
      if (b_take) b_read <= ~b_read;
      b_count    <= b_count + 2'(b_push) - 2'(b_take);
      axi_bready <= (b_count + 2'(b_push) - 2'(b_take)) != 2'd2;
    end
  end

  logic [4:0]         b_stream;
  logic [1:0]         b_response;
  logic               b_error;
  logic               b_new_error;
  logic [5:0]         b_entry;
  logic               b_record;
  logic [3:0]         b_step;
  logic [IDX_W-1:0]   b_base_pi;
  logic [IDX_W-1:0]   b_safe_pi;
  logic               b_forward;
  logic               b_success;
  logic               b_release;
  logic               b_enqueue;
  logic [WAITING-1:0] wait_free;
  logic [COUNT_W-1:0] wait_free_count;
  logic               intake_event;

  assign {b_stream, b_response} = b_ring[b_read];
  assign b_error     = (b_response == 2'b10) | (b_response == 2'b11);
  assign b_new_error = b_error & ~stream_error[b_stream];
  assign b_entry     = stream_head[b_stream];
  assign b_record    = |(entry_record & (OUTSTANDING'(1) << b_entry));
  assign b_step      = step_of(entry_step, b_entry);
  assign b_forward   = update_valid & (update_stream == b_stream);
  assign b_base_pi   = b_forward ? update_pi : stream_safe_pi[b_stream];
  assign b_safe_pi   = b_base_pi + IDX_W'(b_step);

  // A new error takes a waiting-event entry, so it waits until two are free
  assign b_take    = (b_count != 2'd0) & (~b_new_error | error_room);
  assign b_success = b_take & ~b_error & ~stream_error[b_stream];
  assign b_release = b_success & b_record;
  assign b_enqueue = b_success & ~stream_queued[b_stream] &
                     (b_record ? (b_base_pi[NEAR_W-1:0] != stream_record_pi[b_stream])
                               : ~stream_in_flight[b_stream]);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      update_valid  <= 1'b0;
      update_select <= '0;
    end else begin
      update_valid  <= b_success & ~b_record;
      update_select <= (b_success & ~b_record) ? (STREAMS'(1) << b_stream) : '0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (b_success & ~b_record) begin
      update_stream <= b_stream;
      update_pi     <= b_safe_pi;
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding entry picks
  // ---------------------------------------------------------------------------

  logic [OUTSTANDING-1:0] low_free;
  logic [OUTSTANDING-1:0] high_free;
  logic [OUTSTANDING-1:0] reversed;

  always_comb begin
    low_free = ~entry_busy & (~(~entry_busy) + OUTSTANDING'(1));
    for (int e = 0; e < OUTSTANDING; e++) begin
      reversed[e] = ~entry_busy[OUTSTANDING - 1 - e];
    end
    reversed = reversed & (~reversed + OUTSTANDING'(1));
    for (int e = 0; e < OUTSTANDING; e++) begin
      high_free[e] = reversed[OUTSTANDING - 1 - e];
    end
  end

  // ---------------------------------------------------------------------------
  // PI record queue
  // ---------------------------------------------------------------------------

  logic [4:0] queue_ring [STREAMS];
  logic [4:0] queue_read;
  logic [4:0] queue_write;
  logic [5:0] queue_count;
  logic [5:0] count_kept;
  logic [4:0] queue_head;
  logic       queue_pop;
  logic       record_emit;
  logic       record_load;
  logic [IDX_W-1:0] head_safe_pi;

  assign queue_head  = queue_ring[queue_read];
  assign record_load = ~record_valid | record_ready;
  assign queue_pop   = (queue_count != 6'd0) & record_load &
                       (stream_error[queue_head] | (entries_free != 6'd0));
  assign record_emit = queue_pop & ~stream_error[queue_head];
  assign count_kept  = queue_count - 6'(queue_pop);
  assign head_safe_pi = (update_valid & (update_stream == queue_head)) ? update_pi : stream_safe_pi[queue_head];

  // The free place at the tail takes the B's stream in every cycle and joins
  // the queue only on an enqueue, which keeps the B decision off the ring.

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_count != 6'(STREAMS)) queue_ring[queue_write] <= b_stream;
      if (b_enqueue) queue_write <= queue_write + 5'd1;
      if (queue_pop) queue_read <= queue_read + 5'd1;
      queue_count <= b_enqueue ? count_kept + 6'd1 : count_kept;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else if (record_load) begin
      record_valid <= record_emit;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (record_emit) begin
      record_stream <= queue_head;
      record_entry  <= encode_entry(low_free);
      record_line   <= stream_line[queue_head];
      record_pi     <= head_safe_pi;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream grant for the head burst
  // ---------------------------------------------------------------------------

  // The head burst is matched against the streams in its first cycle and
  // granted from the registered match in the next, which keeps the CQ number
  // compare off the stream and entry updates. Only a grant changes a stream's
  // CQ, and a stream that frees in between drops out of the match.
  logic [STREAMS-1:0] burst_match;
  logic [3:0]         burst_step;
  logic               burst_looked;
  logic [STREAMS-1:0] burst_hit;
  logic [STREAMS-1:0] free_stream;
  logic               new_stream;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      burst_looked <= 1'b0;
    end else if (grant_valid | grant_drop) begin
      burst_looked <= 1'b0;
    end else if (burst_valid) begin
      burst_looked <= 1'b1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (burst_valid & ~burst_looked) begin
      logic [3:0] end_low;
      end_low = '0;
      for (int s = 0; s < STREAMS; s++) begin
        burst_match[s] <= stream_valid[s] & (stream_cqn[s] == burst_cqn);
        if (stream_valid[s] & (stream_cqn[s] == burst_cqn)) end_low = end_low | stream_end_low[s];
      end
      burst_step <= burst_end_pi[3:0] - end_low;
    end
  end

  always_comb begin
    burst_hit   = burst_match & stream_valid;
    free_stream = ~stream_valid & (~(~stream_valid) + STREAMS'(1));
  end

  assign grant_drop   = burst_valid & burst_looked & (burst_discard | (|(burst_hit & stream_error)));
  assign grant_valid  = burst_valid & burst_looked & ~grant_drop & (entries_free >= 6'd2) &
                        ((|burst_hit) | (|free_stream));
  assign new_stream   = grant_valid & ~(|burst_hit);
  assign grant_stream = (|burst_hit) ? encode_stream(burst_hit) : encode_stream(free_stream);
  assign grant_entry  = encode_entry(high_free);

  // ---------------------------------------------------------------------------
  // Record acknowledgements
  // ---------------------------------------------------------------------------

  // Waiting events see a record B and a freed stream one cycle late, so their
  // release decision starts from flops.
  logic               ack_valid;
  logic [4:0]         ack_stream;
  logic [NEAR_W-1:0]  ack_pi;
  logic [STREAMS-1:0] stream_freed;
  logic [STREAMS-1:0] stream_free;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      ack_valid    <= 1'b0;
      stream_freed <= '0;
    end else begin
      ack_valid    <= b_release;
      stream_freed <= stream_free;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (b_release) begin
      ack_stream <= b_stream;
      ack_pi     <= stream_record_pi[b_stream];
    end
  end

  // ---------------------------------------------------------------------------
  // Event intake
  // ---------------------------------------------------------------------------

  // An event on a slot waits there until the slot map moves it to its stream
  // or drops it, a cycle after the burst is granted or dropped.
  logic [STREAMS-1:0] request_hit;
  logic               intake_ready;
  logic               intake_on_stream;
  logic [TAG_W-1:0]   intake_tag;
  logic               error_write;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      request_hit[s] = stream_valid[s] & (stream_cqn[s] == request_cqn);
    end
  end

  assign intake_event     = request_valid & request_event;
  assign intake_on_stream = ~request_on_slot & (|request_hit);
  assign intake_tag       = request_on_slot ? TAG_W'(request_slot) : TAG_W'(encode_stream(request_hit));
  assign intake_ready     = ~request_on_slot &
                            (~(|request_hit) |
                             (ack_valid & request_hit[ack_stream] & covers(ack_pi, request_pi[NEAR_W-1:0])));
  assign error_write      = b_take & b_new_error;

  // ---------------------------------------------------------------------------
  // Stream release
  // ---------------------------------------------------------------------------

  logic               error_request_valid;
  logic [4:0]         error_request_stream;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_free[s] = stream_valid[s] & (stream_held[s] == 6'd0) & ~stream_in_flight[s] &
                       ~stream_queued[s] &
                       (~stream_error[s] | (stream_error_done[s] & ~stream_error_request[s] &
                                            ~(error_request_valid & (error_request_stream == 5'(s))))) &
                       ~(grant_valid & (grant_stream == 5'(s)));
    end
  end

  // ---------------------------------------------------------------------------
  // Stream update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      stream_valid         <= '0;
      stream_error         <= '0;
      stream_error_done    <= '0;
      stream_error_request <= '0;
      stream_in_flight     <= '0;
      stream_queued        <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        stream_held[s]   <= '0;
        stream_listed[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        logic granted;
        logic emitted;
        logic answered;
        logic issued;

        granted  = grant_valid & (grant_stream == 5'(s));
        emitted  = record_emit & (queue_head == 5'(s));
        answered = b_take & (b_stream == 5'(s));
        issued   = issue_valid & (issue_stream == 5'(s));

        if (new_stream & granted) begin
          stream_valid[s]      <= 1'b1;
          stream_error[s]      <= 1'b0;
          stream_error_done[s] <= 1'b0;
          stream_in_flight[s]  <= 1'b0;
          stream_queued[s]     <= 1'b0;
        end else if (stream_free[s]) begin
          stream_valid[s] <= 1'b0;
        end

        stream_held[s]   <= stream_held[s] + 6'(granted) + 6'(emitted) - 6'(answered);
        stream_listed[s] <= stream_listed[s] + 6'(issued) - 6'(answered);

        if (answered & b_new_error) begin
          stream_error[s]         <= 1'b1;
          stream_error_request[s] <= 1'b1;
        end
        if (error_req_valid & error_req_ready & (error_request_stream == 5'(s))) begin
          stream_error_request[s] <= 1'b0;
        end
        if (request_valid & request_error_op & request_hit[s] & stream_error[s]) begin
          stream_error_done[s] <= 1'b1;
        end

        if (emitted) begin
          stream_in_flight[s] <= 1'b1;
        end else if (answered & b_record) begin
          stream_in_flight[s] <= 1'b0;
        end

        if (answered & b_enqueue) begin
          stream_queued[s] <= 1'b1;
        end else if (queue_pop & (queue_head == 5'(s))) begin
          stream_queued[s] <= 1'b0;
        end
      end
    end
  end

  // A new stream starts its safe PI at the end of its first burst. No record
  // can be written before that burst's B, which then adds a step of zero.
  logic [3:0] grant_step;

  assign grant_step = new_stream ? 4'd0 : burst_step;

  // The record line of a new stream is stored a cycle after the grant, so the
  // drain's line adder sees one load. Its first record waits for a data B.
  logic              line_pending;
  logic [4:0]        line_pending_stream;
  logic [LINE_W-1:0] line_pending_value;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      line_pending <= 1'b0;
    end else begin
      line_pending <= new_stream;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (new_stream) begin
      line_pending_stream <= grant_stream;
      line_pending_value  <= burst_record_line;
    end
  end

  // Stream and entry storage changes only with a burst, a line, a B, an
  // issued write or a queued record, so it sits behind a gate of its own.
  logic stream_store_enable;
  logic stream_store_clk;

  assign stream_store_enable = reset | burst_valid | line_pending | update_valid | issue_valid |
                               (queue_count != 6'd0) | (b_count != 2'd0);

  cqc_clock_gate u_gate_stream_store (
    .clk       (clk_gated),
    .enable    (stream_store_enable),
    .scan_en   (scan_en),
    .gated_clk (stream_store_clk)
  );

  always_ff @(posedge stream_store_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (line_pending & (line_pending_stream == 5'(s))) begin
        stream_line[s] <= line_pending_value;
      end
      if (new_stream & (grant_stream == 5'(s))) begin
        stream_cqn[s]     <= burst_cqn;
        stream_eqn[s]     <= burst_eqn;
        stream_safe_pi[s] <= burst_end_pi;
      end else if (update_select[s]) begin
        stream_safe_pi[s] <= update_pi;
      end
      if (grant_valid & (grant_stream == 5'(s))) begin
        stream_end_low[s] <= burst_end_pi[3:0];
      end
      if (record_emit & (queue_head == 5'(s))) begin
        stream_record_pi[s] <= head_safe_pi[NEAR_W-1:0];
      end
    end
  end

  // Per-stream lists of issued writes, so each B finds its entry without a search
  always_ff @(posedge stream_store_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      logic issued;
      logic answered;
      issued   = issue_valid & (issue_stream == 5'(s));
      answered = b_take & (b_stream == 5'(s));

      if (issued) begin
        stream_tail[s] <= issue_entry;
      end
      if (issued & ((stream_listed[s] == 6'd0) | (answered & (stream_listed[s] == 6'd1)))) begin
        stream_head[s] <= issue_entry;
      end else if (answered) begin
        stream_head[s] <= next_of(entry_next, b_entry);
      end
    end
    for (int e = 0; e < OUTSTANDING; e++) begin
      if (issue_valid & (stream_listed[issue_stream] != 6'd0) & (stream_tail[issue_stream] == 6'(e))) begin
        entry_next[e] <= issue_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      entry_busy   <= '0;
      entries_free <= 6'(OUTSTANDING);
    end else begin
      for (int e = 0; e < OUTSTANDING; e++) begin
        if ((grant_valid & high_free[e]) | (record_emit & low_free[e])) begin
          entry_busy[e] <= 1'b1;
        end else if (b_take & (b_entry == 6'(e))) begin
          entry_busy[e] <= 1'b0;
        end
      end
      entries_free <= entries_free + 6'(b_take) - 6'(grant_valid) - 6'(record_emit);
    end
  end

  always_ff @(posedge stream_store_clk) begin
    for (int e = 0; e < OUTSTANDING; e++) begin
      if (grant_valid & high_free[e]) begin
        entry_record[e] <= 1'b0;
        entry_step[e]   <= grant_step;
      end else if (record_emit & low_free[e]) begin
        entry_record[e] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot map
  // ---------------------------------------------------------------------------

  // A slot whose stream has freed keeps that outcome until it is allocated
  // again. Without it, an event that reaches the slot after the stream frees
  // would follow the map to the stream's next owner.
  logic [SLOTS-1:0] slot_released;
  logic [SLOTS-1:0] slot_lost;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_released[k] = map_streamed[k] & stream_freed[map_stream[k]] & ~stream_error[map_stream[k]];
      slot_lost[k]     = map_streamed[k] & stream_freed[map_stream[k]] & stream_error[map_stream[k]];
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      map_streamed <= '0;
      map_dropped  <= '0;
      map_freed    <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (line_valid & (line_slot == SLOT_W'(k))) begin
          map_streamed[k] <= 1'b0;
          map_dropped[k]  <= 1'b0;
          map_freed[k]    <= 1'b0;
        end else if (burst_valid & (burst_slot == SLOT_W'(k))) begin
          if (grant_valid) map_streamed[k] <= 1'b1;
          if (grant_drop)  map_dropped[k]  <= 1'b1;
        end else if (slot_released[k] | slot_lost[k]) begin
          map_streamed[k] <= 1'b0;
          map_freed[k]    <= slot_released[k];
          map_dropped[k]  <= slot_lost[k];
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (grant_valid & (burst_slot == SLOT_W'(k))) begin
        map_stream[k] <= grant_stream;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting events
  // ---------------------------------------------------------------------------

  logic [WAITING-1:0] intake_pick;
  logic [WAITING-1:0] error_pick;
  logic [WAITING-1:0] release_pick;
  logic [WAITING-1:0] reversed_wait;
  logic [WAITING-1:0] wait_eligible;
  logic               event_pop;

  always_comb begin
    wait_free       = ~wait_valid;
    wait_free_count = '0;
    for (int i = 0; i < WAITING; i++) begin
      wait_free_count = wait_free_count + COUNT_W'(wait_free[i]);
    end
    intake_pick = wait_free & (~wait_free + WAITING'(1));
    for (int i = 0; i < WAITING; i++) begin
      reversed_wait[i] = wait_free[WAITING - 1 - i];
    end
    reversed_wait = reversed_wait & (~reversed_wait + WAITING'(1));
    for (int i = 0; i < WAITING; i++) begin
      error_pick[i] = reversed_wait[WAITING - 1 - i];
    end

    for (int i = 0; i < WAITING; i++) begin
      wait_eligible[i] = wait_valid[i] & wait_ready[i];
    end
    for (int i = 0; i < WAITING; i++) begin
      release_pick[i] = wait_eligible[i] & ~(|(wait_eligible & wait_older[i]));
    end
  end

  // Oldest ready event leaves first, so the events of one CQ keep their order
  always_comb begin
    event_valid = |release_pick;
    event_eqn   = '0;
    event_cqn   = '0;
    event_kind  = '0;
    for (int i = 0; i < WAITING; i++) begin
      if (release_pick[i]) begin
        event_eqn  = event_eqn | wait_eqn[i];
        event_cqn  = event_cqn | wait_cqn[i];
        event_kind = event_kind | wait_kind[i];
      end
    end
  end

  assign event_pop = event_valid & event_ready;

  // The waiting-event table changes only with a request, a B or an entry in
  // use, so it sits behind a gate of its own.
  logic wait_store_enable;
  logic wait_store_clk;

  assign wait_store_enable = reset | request_valid | (b_count != 2'd0) | (|wait_valid);

  cqc_clock_gate u_gate_wait_store (
    .clk       (clk_gated),
    .enable    (wait_store_enable),
    .scan_en   (scan_en),
    .gated_clk (wait_store_clk)
  );

  // Per entry release, from registered stream state only
  always_ff @(posedge wait_store_clk) begin
    if (reset) begin
      wait_valid <= '0;
      wait_ready <= '0;
    end else begin
      for (int i = 0; i < WAITING; i++) begin
        logic [4:0]        stream;
        logic [SLOT_W-1:0] slot;
        stream = wait_tag[i][4:0];
        slot   = wait_tag[i][SLOT_W-1:0];

        if (error_write & error_pick[i]) begin
          wait_valid[i] <= 1'b1;
          wait_ready[i] <= 1'b1;
        end else if (intake_event & intake_pick[i]) begin
          wait_valid[i] <= 1'b1;
          wait_ready[i] <= intake_ready;
        end else if (wait_valid[i] & ~wait_ready[i]) begin
          if (wait_on_stream[i]) begin
            if (stream_error[stream]) begin
              wait_valid[i] <= 1'b0;
            end else if (stream_freed[stream] |
                         (ack_valid & (ack_stream == stream) & covers(ack_pi, wait_pi[i]))) begin
              wait_ready[i] <= 1'b1;
            end
          end else if (|((map_dropped | slot_lost) & (SLOTS'(1) << slot))) begin
            wait_valid[i] <= 1'b0;
          end else if (|((map_freed | slot_released) & (SLOTS'(1) << slot))) begin
            wait_ready[i] <= 1'b1;
          end
        end else if (event_pop & release_pick[i]) begin
          wait_valid[i] <= 1'b0;
          wait_ready[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge wait_store_clk) begin
    for (int i = 0; i < WAITING; i++) begin
      if (error_write & error_pick[i]) begin
        wait_on_stream[i] <= 1'b1;
        wait_tag[i]       <= TAG_W'(b_stream);
        wait_cqn[i]       <= stream_cqn[b_stream];
        wait_eqn[i]       <= stream_eqn[b_stream];
        wait_kind[i]      <= EV_WRITE_ERR;
        wait_pi[i]        <= '0;
      end else if (intake_event & intake_pick[i]) begin
        wait_on_stream[i] <= intake_on_stream;
        wait_tag[i]       <= intake_tag;
        wait_cqn[i]       <= request_cqn;
        wait_eqn[i]       <= request_eqn;
        wait_kind[i]      <= request_kind;
        wait_pi[i]        <= request_pi[NEAR_W-1:0];
      end else if (wait_valid[i] & ~wait_ready[i] & ~wait_on_stream[i] &
                   (|((map_streamed & ~slot_released & ~slot_lost) & (SLOTS'(1) << wait_tag[i][SLOT_W-1:0])))) begin
        wait_on_stream[i] <= 1'b1;
        wait_tag[i]       <= TAG_W'(stream_of(map_stream, wait_tag[i][SLOT_W-1:0]));
      end
    end
  end

  // Age order: wait_older[i][j] is set when entry j is older than entry i
  always_ff @(posedge wait_store_clk) begin
    if (reset) begin
      for (int i = 0; i < WAITING; i++) begin
        wait_older[i] <= '0;
      end
    end else begin
      for (int i = 0; i < WAITING; i++) begin
        if (error_write & error_pick[i]) begin
          wait_older[i] <= wait_valid & ~(event_pop ? release_pick : '0);
        end else if (intake_event & intake_pick[i]) begin
          wait_older[i] <= (wait_valid & ~(event_pop ? release_pick : '0)) |
                           (error_write ? error_pick : '0);
        end else begin
          if (error_write) wait_older[i] <= wait_older[i] & ~error_pick;
          if (intake_event) wait_older[i] <= wait_older[i] & ~intake_pick & ~(error_write ? error_pick : '0);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error operation request
  // ---------------------------------------------------------------------------

  logic [STREAMS-1:0] error_candidate;

  assign error_candidate = stream_error_request & (~stream_error_request + STREAMS'(1));

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      error_request_valid <= 1'b0;
    end else if (error_request_valid) begin
      if (error_req_ready) error_request_valid <= 1'b0;
    end else begin
      error_request_valid <= |stream_error_request;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (~error_request_valid & (|stream_error_request)) begin
      error_request_stream <= encode_stream(error_candidate);
      error_req_cqn        <= stream_cqn[encode_stream(error_candidate)];
    end
  end

  assign error_req_valid = error_request_valid;

  // ---------------------------------------------------------------------------
  // Credit and status
  // ---------------------------------------------------------------------------

  // One entry stays back for a write-error event and one for the request that
  // may arrive next cycle from P5, which the issue credit no longer counts.
  // A write-error event takes the entry kept back for it, so the credit holds
  // back only one entry until that event leaves. The B response of a second
  // new error waits meanwhile. The ports may have raised ready on the credit
  // in the cycle of the error, so the credit must not fall with it.
  logic [COUNT_W-1:0] credit_next;
  logic               back_idle_next;
  logic               error_held;
  logic               error_held_next;
  logic [COUNT_W-1:0] held_back;

  assign credit_next     = wait_free_count - COUNT_W'(intake_event) - COUNT_W'(error_write);
  assign error_held_next = error_write | (error_held & ~(event_pop & (event_kind == EV_WRITE_ERR)));
  assign held_back       = error_held_next ? COUNT_W'(1) : COUNT_W'(2);
  assign back_idle_next  = slots_idle & drain_idle & ~(|stream_valid) & ~record_valid &
                           (entries_free == 6'(OUTSTANDING)) & (b_count == 2'd0);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      error_room   <= 1'b0;
      error_held   <= 1'b0;
      event_credit <= '0;
      werr_pulse   <= 1'b0;
      outstanding  <= '0;
      back_idle    <= 1'b0;
    end else begin
      error_room   <= (credit_next >= COUNT_W'(2)) & ~error_held_next;
      error_held   <= error_held_next;
      event_credit <= (credit_next < held_back) ? 4'd0 :
                      (credit_next - held_back > COUNT_W'(15)) ? 4'd15 : 4'(credit_next - held_back);
      werr_pulse   <= b_take & b_error;
      outstanding  <= 6'(OUTSTANDING) - (entries_free + 6'(b_take) - 6'(grant_valid) - 6'(record_emit));
      back_idle    <= back_idle_next;
    end
  end

  // The unit is clocked in a cycle in which one of its registers can change:
  // an input event, a B in the ring, a record taken or popped, a stream that
  // frees, an error request, an event that leaves or a waiting event that
  // moves, readies or drops on map or stream state, a pulse of the cycle
  // before, or a change of the idle status. Writes that are only outstanding
  // keep it stopped. The credit and status registers follow the unit's state
  // a cycle late, so the gate stays open for one cycle after the last of
  // these (design review, finding B6).
  logic                busy;
  logic                busy_last;
  logic                stream_releasing;
  logic [WAITING-1:0]  wait_react;

  always_comb begin
    stream_releasing = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_valid[s] & (stream_held[s] == 6'd0) & ~stream_in_flight[s] & ~stream_queued[s] &
          (~stream_error[s] | (stream_error_done[s] & ~stream_error_request[s]))) begin
        stream_releasing = 1'b1;
      end
    end
    for (int i = 0; i < WAITING; i++) begin
      wait_react[i] = wait_valid[i] & ~wait_ready[i] &
                      (wait_on_stream[i] ? stream_error[wait_tag[i][4:0]]
                                         : |((map_streamed | map_dropped | map_freed) &
                                             (SLOTS'(1) << wait_tag[i][SLOT_W-1:0])));
    end
  end

  assign busy = reset | request_valid | line_valid | burst_valid | issue_valid | (b_count != 2'd0) |
                (record_valid & record_ready) | ((queue_count != 6'd0) & record_load) |
                stream_releasing | (~error_request_valid & (|stream_error_request)) |
                (error_request_valid & error_req_ready) | event_pop | (|wait_react) |
                update_valid | ack_valid | (|stream_freed) | line_pending |
                (back_idle != back_idle_next);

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
      assert (!intake_event || (|wait_free))
        else $error("event request with no waiting entry free");
      assert (!(line_pending | grant_valid | update_valid | record_emit | issue_valid | b_take) ||
              stream_store_enable)
        else $error("stream store written behind a closed gate");
      assert (!(error_write | intake_event) || wait_store_enable)
        else $error("waiting-event table written behind a closed gate");
      assert (!b_take || (stream_listed[b_stream] != 6'd0))
        else $error("B response on a stream with no write issued");
      for (int i = 0; i < WAITING; i++) begin
        assert (!(wait_valid[i] && !wait_ready[i] && wait_on_stream[i] && !stream_freed[wait_tag[i][4:0]]) ||
                (stream_valid[wait_tag[i][4:0]] && (stream_cqn[wait_tag[i][4:0]] == wait_cqn[i])))
          else $error("event of CQ %h waits on stream %0d, which it does not own", wait_cqn[i], wait_tag[i][4:0]);
      end
    end
  end
`endif

endmodule
