// =============================================================================
// cqc_drain.sv
// Data macros, closed-slot queue and AXI write channels
// =============================================================================

module cqc_drain
  import cqc_pkg::*;
#(
  parameter int SLOTS = 32
) (
  input  logic                       clk,
  input  logic                       clk_gated,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       test_mode,
  output logic                       active,
  output logic                       drain_idle,

  // CQE write from the coalescer
  input  logic                       write_valid,
  input  logic [$clog2(SLOTS)-1:0]   write_slot,
  input  logic [2:0]                 write_offset,
  input  logic [CQE_W-1:0]           write_cqe,

  // Slot line address
  input  logic                       line_valid,
  input  logic [$clog2(SLOTS)-1:0]   line_slot,
  input  logic [LINE_W-1:0]          line_address,

  // Closed slots
  input  logic                       close_valid,
  input  logic [$clog2(SLOTS)-1:0]   close_slot,

  // Slot description
  output logic [$clog2(SLOTS)-1:0]   info_slot,
  input  logic [CQN_W-1:0]           info_cqn,
  input  logic [EQN_W-1:0]           info_eqn,
  input  logic [IDX_W-1:0]           info_pi,
  input  logic [7:0]                 info_present,
  input  logic [4:0]                 info_log2_size,
  input  logic [SLOTS-1:0]           slot_discard,

  // Released slots
  output logic                       sent_valid,
  output logic [$clog2(SLOTS)-1:0]   sent_slot,
  output logic                       dropped_valid,
  output logic [$clog2(SLOTS)-1:0]   dropped_slot,

  // Stream and outstanding entry for the head burst
  output logic                       burst_valid,
  output logic [$clog2(SLOTS)-1:0]   burst_slot,
  output logic [CQN_W-1:0]           burst_cqn,
  output logic [EQN_W-1:0]           burst_eqn,
  output logic [IDX_W-1:0]           burst_end_pi,
  output logic [LINE_W-1:0]          burst_record_line,
  output logic                       burst_discard,
  input  logic                       grant_valid,
  input  logic                       grant_drop,
  input  logic [4:0]                 grant_stream,
  input  logic [5:0]                 grant_entry,

  // PI record writes
  input  logic                       record_valid,
  output logic                       record_ready,
  input  logic [4:0]                 record_stream,
  input  logic [5:0]                 record_entry,
  input  logic [LINE_W-1:0]          record_line,
  input  logic [IDX_W-1:0]           record_pi,

  // Address handshake notice
  output logic                       issue_valid,
  output logic [4:0]                 issue_stream,
  output logic [5:0]                 issue_entry,

  // AXI write address
  output logic                       axi_awvalid,
  input  logic                       axi_awready,
  output logic [4:0]                 axi_awid,
  output logic [PA_W-1:0]            axi_awaddr,
  output logic [7:0]                 axi_awlen,

  // AXI write data
  output logic                       axi_wvalid,
  input  logic                       axi_wready,
  output logic [511:0]               axi_wdata,
  output logic [63:0]                axi_wstrb,
  output logic                       axi_wlast
);

  localparam int SLOT_W     = $clog2(SLOTS);
  localparam int SLOT_X     = (SLOT_W < 6) ? 6 : SLOT_W;
  localparam int PAIRS      = SLOTS / 16;
  localparam int MACROS     = 2 * PAIRS;
  localparam int FILES      = (SLOTS + 31) / 32;
  localparam int AW_DEPTH   = 4;
  localparam int W_DEPTH    = 4;

  // ---------------------------------------------------------------------------
  // Closed-slot queue
  // ---------------------------------------------------------------------------

  logic [SLOT_W-1:0] closed_ring [SLOTS];
  logic [SLOT_W-1:0] closed_read;
  logic [SLOT_W-1:0] closed_write;
  logic [6:0]        closed_count;
  logic              closed_pop;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      closed_read  <= '0;
      closed_write <= '0;
      closed_count <= '0;
    end else begin
      if (close_valid) begin
        closed_write <= (closed_write == SLOT_W'(SLOTS - 1)) ? '0 : closed_write + 1'b1;
      end
      if (closed_pop) begin
        closed_read <= (closed_read == SLOT_W'(SLOTS - 1)) ? '0 : closed_read + 1'b1;
      end
      closed_count <= closed_count + 7'(close_valid) - 7'(closed_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Head stage 0, slot description and line address read
  // ---------------------------------------------------------------------------

  logic              head0_valid;
  logic [SLOT_W-1:0] head0_slot;
  logic              head0_go;
  logic              head1_valid;
  logic              head1_go;
  logic              head2_valid;
  logic              head2_go;

  assign head0_go   = head0_valid & (~head1_valid | head1_go);
  assign closed_pop = (closed_count != 7'd0) & (~head0_valid | head0_go);
  assign info_slot  = head0_slot;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      head0_valid <= 1'b0;
    end else if (~head0_valid | head0_go) begin
      head0_valid <= closed_pop;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (closed_pop) begin
      head0_slot <= closed_ring[closed_read];
    end
  end

  // Line address files, one per 32 slots
  logic [SLOT_X-1:0] head0_wide;
  logic [SLOT_X-1:0] line_wide;
  logic [LINE_W-1:0] file_data [FILES];

  assign head0_wide = SLOT_X'(head0_slot);
  assign line_wide  = SLOT_X'(line_slot);

  for (genvar f = 0; f < FILES; f++) begin : g_file
    cqc_sram_slot_addr u_slot_addr (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (head0_go & (head0_wide[SLOT_X-1:5] == (SLOT_X-5)'(f))),
      .read_address  (head0_wide[4:0]),
      .read_data     (file_data[f]),
      .write_enable  (line_valid & (line_wide[SLOT_X-1:5] == (SLOT_X-5)'(f))),
      .write_address (line_wide[4:0]),
      .write_data    (line_address)
    );
  end

  // ---------------------------------------------------------------------------
  // Head stage 1, burst shape and PI record address
  // ---------------------------------------------------------------------------

  logic [SLOT_W-1:0] head1_slot;
  logic [CQN_W-1:0]  head1_cqn;
  logic [EQN_W-1:0]  head1_eqn;
  logic [IDX_W-1:0]  head1_end_pi;
  logic [7:0]        head1_present;
  logic [15:0]       head1_record_delta;
  logic [15:0]       ring_lines;
  logic [15:0]       ring_line;
  logic [SLOT_X-6:0] head1_file;
  logic              head1_new;
  logic [LINE_W-1:0] head1_line;
  logic [LINE_W-1:0] head1_line_now;
  logic [3:0]        head1_beats;
  logic [1:0]        head1_first;
  logic [1:0]        head1_last;

  assign head1_go = head1_valid & (~head2_valid | head2_go);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      head1_valid <= 1'b0;
      head1_new   <= 1'b0;
    end else begin
      if (~head1_valid | head1_go) head1_valid <= head0_go;
      head1_new <= head0_go;
    end
  end

  // The PI record line is kept as its distance from the slot line, which is
  // known only once the line address file has been read.
  assign ring_lines = 16'd1 << (info_log2_size - 5'd3);
  assign ring_line  = info_pi[18:3] & (ring_lines - 16'd1);

  always_ff @(posedge clk_gated) begin
    if (head0_go) begin
      head1_slot         <= head0_slot;
      head1_cqn          <= info_cqn;
      head1_eqn          <= info_eqn;
      head1_end_pi       <= info_pi + 1'b1;
      head1_present      <= info_present;
      head1_record_delta <= ring_lines - ring_line;
      head1_file         <= head0_wide[SLOT_X-1:5];
    end
    if (head1_new) begin
      head1_line <= head1_line_now;
    end
  end

  // The file output is taken in the first cycle after the read, and kept in
  // head1_line in case the next stage is still busy.
  always_comb begin
    head1_line_now = head1_line;
    if (head1_new) begin
      head1_line_now = '0;
      for (int f = 0; f < FILES; f++) begin
        if (head1_file == (SLOT_X-5)'(f)) head1_line_now = file_data[f];
      end
    end

    for (int b = 0; b < 4; b++) begin
      head1_beats[b] = head1_present[2*b] | head1_present[2*b+1];
    end
    head1_first = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (head1_beats[b]) head1_first = 2'(b);
    end
    head1_last = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (head1_beats[b]) head1_last = 2'(b);
    end
  end

  // ---------------------------------------------------------------------------
  // Head stage 2, stream request
  // ---------------------------------------------------------------------------

  logic [SLOT_W-1:0] head2_slot;
  logic [CQN_W-1:0]  head2_cqn;
  logic [EQN_W-1:0]  head2_eqn;
  logic [IDX_W-1:0]  head2_end_pi;
  logic [7:0]        head2_present;
  logic [15:0]       head2_record_delta;
  logic [LINE_W-1:0] head2_line;
  logic [1:0]        head2_first;
  logic [1:0]        head2_last;
  logic [2:0]        address_count;

  assign burst_valid       = head2_valid & (address_count != 3'(AW_DEPTH));
  assign burst_slot        = head2_slot;
  assign burst_cqn         = head2_cqn;
  assign burst_eqn         = head2_eqn;
  assign burst_end_pi      = head2_end_pi;
  assign burst_record_line = head2_line + LINE_W'(head2_record_delta);
  assign burst_discard     = slot_discard[head2_slot];
  assign head2_go          = burst_valid & (grant_valid | grant_drop);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      head2_valid <= 1'b0;
    end else if (~head2_valid | head2_go) begin
      head2_valid <= head1_go;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (head1_go) begin
      head2_slot        <= head1_slot;
      head2_cqn         <= head1_cqn;
      head2_eqn         <= head1_eqn;
      head2_end_pi      <= head1_end_pi;
      head2_present     <= head1_present;
      head2_record_delta <= head1_record_delta;
      head2_line        <= head1_line_now;
      head2_first       <= head1_first;
      head2_last        <= head1_last;
    end
  end

  // Discarded slots are released here without a write
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      dropped_valid <= 1'b0;
    end else begin
      dropped_valid <= burst_valid & grant_drop;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (burst_valid & grant_drop) begin
      dropped_slot <= head2_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Address queue of bursts that hold a stream
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [4:0]        stream;
    logic [5:0]        entry;
    logic [SLOT_W-1:0] slot;
    logic [LINE_W-1:0] line;
    logic [1:0]        first;
    logic [1:0]        last;
    logic [7:0]        present;
  } burst_t;

  burst_t     address_ring [AW_DEPTH];
  logic [1:0] address_read;
  logic [1:0] address_write;
  logic       address_push;
  logic       address_pop;

  assign address_push = burst_valid & grant_valid;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      address_read  <= '0;
      address_write <= '0;
      address_count <= '0;
    end else begin
      if (address_push) begin
        address_write <= address_write + 2'd1;
      end
      if (address_pop) begin
        address_read <= address_read + 2'd1;
      end
      address_count <= address_count + 3'(address_push) - 3'(address_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // AW channel
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic              record;
    logic [IDX_W-1:0]  pi;
    logic [SLOT_W-1:0] slot;
    logic [1:0]        first;
    logic [1:0]        last;
    logic [7:0]        present;
  } data_job_t;

  // Data bursts go ahead of PI records, since every beat that waits keeps a
  // slot busy. Records wait behind them for at most RECORD_HOLD cycles from
  // the first cycle that one is waiting, and then go first until none waits.
  // A longer hold would take a record past its bound of interface 9 at 16
  // slots.
  localparam int RECORD_HOLD = 24;

  logic [5:0] record_wait;
  logic       record_first;

  assign record_first = record_valid & ((address_count == 3'd0) | (record_wait == 6'(RECORD_HOLD)));

  always_ff @(posedge clk_gated) begin
    if (reset || !record_valid) begin
      record_wait <= '0;
    end else if (record_wait != 6'(RECORD_HOLD)) begin
      record_wait <= record_wait + 6'd1;
    end
  end

  data_job_t  new_job;
  logic [5:0] aw_entry;
  logic       aw_load;
  logic       aw_room;
  logic       take_record;
  logic       take_burst;
  logic       aw_done;
  logic [2:0] job_count;
  burst_t     address_head;

  assign address_head = address_ring[address_read];
  assign aw_load      = ~axi_awvalid | axi_awready;
  assign aw_room      = job_count != 3'(W_DEPTH);
  assign take_record  = aw_load & aw_room & record_first;
  assign take_burst   = aw_load & aw_room & ~record_first & (address_count != 3'd0);
  assign address_pop  = take_burst;
  assign record_ready = take_record;
  assign aw_done      = axi_awvalid & axi_awready;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      axi_awvalid <= 1'b0;
    end else if (aw_load) begin
      axi_awvalid <= take_record | take_burst;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (take_record) begin
      axi_awid     <= record_stream;
      axi_awaddr   <= {record_line, 8'd0};
      axi_awlen    <= 8'd0;
      aw_entry     <= record_entry;
    end else if (take_burst) begin
      axi_awid     <= address_head.stream;
      axi_awaddr   <= {address_head.line, address_head.first, 6'd0};
      axi_awlen    <= 8'(address_head.last - address_head.first);
      aw_entry     <= address_head.entry;
    end
  end

  // Address handshake notice to the tracker
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= aw_done;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (aw_done) begin
      issue_stream <= axi_awid;
      issue_entry  <= aw_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Write data jobs in address order
  // ---------------------------------------------------------------------------

  // A job is queued when its address is first offered, which is as early as
  // the W channel may carry its first beat.
  always_comb begin
    if (record_first) begin
      new_job = '{record: 1'b1, pi: record_pi, slot: '0, first: 2'd0, last: 2'd0, present: 8'd0};
    end else begin
      new_job = '{record: 1'b0, pi: '0, slot: address_head.slot, first: address_head.first,
                  last: address_head.last, present: address_head.present};
    end
  end

  data_job_t  job_ring [W_DEPTH];
  logic [1:0] job_read;
  logic [1:0] job_write;
  logic       job_pop;
  data_job_t  job;

  assign job = job_ring[job_read];

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      job_read  <= '0;
      job_write <= '0;
      job_count <= '0;
    end else begin
      if (take_record | take_burst) begin
        job_write <= job_write + 2'd1;
      end
      if (job_pop) begin
        job_read <= job_read + 2'd1;
      end
      job_count <= job_count + 3'(take_record | take_burst) - 3'(job_pop);
    end
  end

  // The three rings are written only on a close, a granted burst or a taken
  // job, so they sit behind a gate of their own below the unit gate.
  logic ring_enable;
  logic ring_clk;

  assign ring_enable = reset | close_valid | burst_valid | record_valid | (address_count != 3'd0);

  cqc_clock_gate u_gate_rings (
    .clk       (clk_gated),
    .enable    (ring_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (!reset && close_valid) begin
      closed_ring[closed_write] <= close_slot;
    end
    if (!reset && address_push) begin
      address_ring[address_write] <= '{stream:  grant_stream,
                                       entry:   grant_entry,
                                       slot:    head2_slot,
                                       line:    head2_line,
                                       first:   head2_first,
                                       last:    head2_last,
                                       present: head2_present};
    end
    if (!reset && (take_record | take_burst)) begin
      job_ring[job_write] <= new_job;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro reads
  // ---------------------------------------------------------------------------

  // The W register assembles each beat straight from the macro outputs, one
  // half at a time while it is free. A write replaces the output of its macro,
  // so a half that waits there for the W register can be lost and read again.
  // Odd slots keep their even CQEs in the odd macro of the pair. CQEs of
  // neighbouring slots that share a line offset then alternate between the
  // two macros, so a run of writes into the pair blocks neither half of a
  // beat for more than a cycle.
  function automatic logic [1:0] swap_halves(logic [1:0] halves, logic odd_slot);
    return odd_slot ? {halves[0], halves[1]} : halves;
  endfunction

  logic [1:0]        job_offset;
  logic [1:0]        beat_have;
  logic [1:0]        w_fill;
  logic [MACROS-1:0] write_hit;
  logic [SLOT_X-1:0] write_wide;
  logic [5:0]        write_row;

  assign write_wide = SLOT_X'(write_slot);
  assign write_row  = {write_wide[3:0], write_offset[2:1]};

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_hit[m] = write_valid & (write_wide[SLOT_X-1:4] == (SLOT_X-4)'(m / 2)) &
                     ((write_offset[0] ^ write_wide[0]) == 1'(m % 2));
    end
  end

  // Beat being assembled
  logic [SLOT_X-1:0] beat_wide;
  logic [SLOT_X-5:0] beat_pair;
  logic [1:0]        beat_index;
  logic              beat_final;
  logic [1:0]        beat_need;
  logic [1:0]        beat_lost;
  logic              w_free;
  logic [1:0]        beat_take;
  logic              beat_load;

  assign beat_wide  = SLOT_X'(job.slot);
  assign beat_pair  = beat_wide[SLOT_X-1:4];
  assign beat_index = job.first + job_offset;
  assign beat_final = beat_index == job.last;
  assign beat_need  = job.record ? 2'b00 : {job.present[{beat_index, 1'b1}], job.present[{beat_index, 1'b0}]};
  assign w_free     = ~axi_wvalid | axi_wready;
  assign beat_take  = (w_free & (job_count != 3'd0)) ? (beat_have & beat_need) : 2'b00;
  assign beat_load  = w_free & (job_count != 3'd0) & (((w_fill | beat_take) & beat_need) == beat_need);
  assign job_pop    = beat_load & beat_final;

  always_comb begin
    beat_lost = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (beat_pair == (SLOT_X-4)'(p)) beat_lost = swap_halves(write_hit[2 * p +: 2], beat_wide[0]);
    end
  end

  // Beat that follows, in the same burst or at the start of the next job
  logic              next_record;
  logic [SLOT_W-1:0] next_slot;
  logic [1:0]        next_first;
  logic [7:0]        next_present;
  logic [SLOT_X-1:0] next_wide;
  logic              next_valid;
  logic [1:0]        next_index;
  logic [1:0]        next_need;
  logic [SLOT_X-5:0] next_pair;
  logic [5:0]        next_row;

  assign next_record  = job_ring[job_read + 2'd1].record;
  assign next_slot    = job_ring[job_read + 2'd1].slot;
  assign next_first   = job_ring[job_read + 2'd1].first;
  assign next_present = job_ring[job_read + 2'd1].present;

  always_comb begin
    if (~beat_final) begin
      next_wide  = beat_wide;
      next_valid = 1'b1;
      next_index = beat_index + 2'd1;
      next_need  = {job.present[{next_index, 1'b1}], job.present[{next_index, 1'b0}]};
    end else begin
      next_wide  = SLOT_X'(next_slot);
      next_valid = job_count > 3'd1;
      next_index = next_first;
      next_need  = next_record ? 2'b00 : {next_present[{next_index, 1'b1}], next_present[{next_index, 1'b0}]};
    end
    next_pair = next_wide[SLOT_X-1:4];
    next_row  = {next_wide[3:0], next_index};
  end

  // Reads go to the next beat in the cycle the present one is loaded
  logic [1:0]        read_need;
  logic [SLOT_X-5:0] read_pair;
  logic [5:0]        read_row;
  logic [1:0]        read_done;
  logic              read_odd;

  always_comb begin
    if (beat_load) begin
      read_need = next_valid ? next_need : 2'b00;
      read_pair = next_pair;
      read_row  = next_row;
      read_odd  = next_wide[0];
    end else begin
      read_need = (job_count != 3'd0) ? (beat_need & ~beat_have & ~w_fill) : 2'b00;
      read_pair = beat_pair;
      read_row  = {beat_wide[3:0], beat_index};
      read_odd  = beat_wide[0];
    end
    read_done = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (read_pair == (SLOT_X-4)'(p)) read_done = read_need & ~swap_halves(write_hit[2 * p +: 2], read_odd);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      job_offset <= '0;
      beat_have  <= '0;
      w_fill     <= '0;
    end else if (beat_load) begin
      job_offset <= beat_final ? 2'd0 : job_offset + 2'd1;
      beat_have  <= read_done;
      w_fill     <= '0;
    end else begin
      beat_have  <= (beat_have & ~beat_lost & ~beat_take) | read_done;
      w_fill     <= w_fill | beat_take;
    end
  end

  logic [255:0] macro_data [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_data
    logic read_here;

    assign read_here = read_need[(m % 2) ^ read_odd] & (read_pair == (SLOT_X-4)'(m / 2));

    cqc_sram_data u_data (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (write_hit[m] | read_here),
      .write      (write_hit[m]),
      .address    (write_hit[m] ? write_row : read_row),
      .write_data (write_cqe),
      .read_data  (macro_data[m])
    );
  end

  // ---------------------------------------------------------------------------
  // W channel
  // ---------------------------------------------------------------------------

  logic [255:0]      pair_data [2];
  logic              w_release;
  logic [SLOT_W-1:0] w_slot;

  always_comb begin
    pair_data[0] = '0;
    pair_data[1] = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (beat_pair == (SLOT_X-4)'(p)) begin
        pair_data[0] = beat_wide[0] ? macro_data[2 * p + 1] : macro_data[2 * p];
        pair_data[1] = beat_wide[0] ? macro_data[2 * p]     : macro_data[2 * p + 1];
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      axi_wvalid <= 1'b0;
    end else if (w_free) begin
      axi_wvalid <= beat_load;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (beat_load & job.record) begin
      axi_wdata <= {480'd0, 8'd0, job.pi};
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (beat_take[h]) axi_wdata[256 * h +: 256] <= pair_data[h];
      end
    end
    if (beat_load) begin
      axi_wstrb <= job.record ? 64'h0000_0000_0000_000F : {{32{beat_need[1]}}, {32{beat_need[0]}}};
      axi_wlast <= beat_final;
      w_release <= beat_final & ~job.record;
      w_slot    <= job.slot;
    end
  end

  // A slot is free once its last beat has been accepted
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= axi_wvalid & axi_wready & w_release;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (axi_wvalid & axi_wready & w_release) begin
      sent_slot <= w_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  assign drain_idle = (closed_count == 7'd0) & ~head0_valid & ~head1_valid & ~head2_valid &
                      (address_count == 3'd0) & ~axi_awvalid & (job_count == 3'd0) &
                      ~axi_wvalid;

  assign active = reset | ~drain_idle | close_valid | record_valid | sent_valid |
                  dropped_valid | issue_valid | line_valid | (record_wait != 6'd0);

endmodule
