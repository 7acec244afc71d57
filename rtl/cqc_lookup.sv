// =============================================================================
// cqc_lookup.sv
// Tag arrays, tag compare and not-recently-used bits
// =============================================================================

module cqc_lookup
  import cqc_pkg::*;
(
  input  logic                clk_gated,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                test_mode,
  output logic                active,
  output logic                sweep_done,

  // Operation issued in P1
  input  logic                p1_valid,
  input  op_t                 p1_op,
  input  logic [1:0]          p1_source,
  input  logic [CQN_W-1:0]    p1_cqn,
  input  logic [1:0]          p1_way,
  input  logic [1:0]          p1_tag,
  input  logic                p1_victim,
  input  logic [1:0]          p1_index,
  input  logic [IDX_W:0]      p1_aux,
  output logic                p1_enter,

  // Outcome in P2
  output logic                p2_valid,
  output op_t                 p2_op,
  output logic                p2_commit,
  output logic                p2_rewind,
  output logic [1:0]          p2_source,
  output logic                p2_read,
  output logic                p2_static_write,
  output logic [7:0]          p2_entry,

  // Operation in P3
  output logic                p3_valid,
  output op_t                 p3_op,
  output logic [1:0]          p3_source,
  output logic [CQN_W-1:0]    p3_cqn,
  output logic [1:0]          p3_way,
  output logic [1:0]          p3_tag,
  output logic [1:0]          p3_index,
  output logic                p3_hit,
  output logic                p3_miss,
  output logic [IDX_W:0]      p3_aux,
  output logic [WAYS-1:0]     p3_tag_valid,
  output logic [9:0]          p3_tag_value [WAYS],
  output logic [WAYS-1:0]     p3_recent,
  output logic [1:0]          p3_last_way
);

  localparam int TAG_VALID = 10;

  // ---------------------------------------------------------------------------
  // Tag sweep after reset
  // ---------------------------------------------------------------------------

  // Every row is written with zero before any port or command may run, because
  // the macros keep their contents through a core reset
  logic [5:0] sweep_row;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      sweep_row  <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 6'd1;
      if (sweep_row == 6'd63) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag access in P1
  // ---------------------------------------------------------------------------

  logic             p1_lookup;
  logic             p1_tag_write;
  logic [WAYS-1:0]  tag_enable;
  logic [WAYS-1:0]  tag_write;
  logic [5:0]       tag_address;
  logic [27:0]      tag_write_data;
  logic [27:0]      tag_read_data [WAYS];

  always_comb begin
    p1_lookup = 1'b0;
    case (p1_op)
      OP_CPL, OP_DB, OP_TIMER, OP_FLUSH, OP_INVAL, OP_ERROR: p1_lookup = p1_valid;
      default:                                              p1_lookup = 1'b0;
    endcase
  end

  assign p1_tag_write = p1_valid & ((p1_op == OP_FILL) | (p1_op == OP_EVICT && p1_victim));

  always_comb begin
    tag_enable     = '0;
    tag_write      = '0;
    tag_address    = p1_cqn[5:0];
    tag_write_data = '0;
    if (reset) begin
      tag_enable = '0;
    end else if (!sweep_done) begin
      tag_enable  = '1;
      tag_write   = '1;
      tag_address = sweep_row;
    end else if (p1_lookup) begin
      tag_enable = '1;
    end else if (p1_tag_write) begin
      tag_enable[p1_way] = 1'b1;
      tag_write[p1_way]  = 1'b1;
      if (p1_op == OP_FILL) begin
        tag_write_data[TAG_VALID]  = 1'b1;
        tag_write_data[9:0]        = p1_cqn[15:6];
      end
    end
  end

  cqc_sram_tag u_tag0 (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data[0])
  );

  cqc_sram_tag u_tag1 (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data[1])
  );

  cqc_sram_tag u_tag2 (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (tag_enable[2]),
    .write      (tag_write[2]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data[2])
  );

  cqc_sram_tag u_tag3 (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (tag_enable[3]),
    .write      (tag_write[3]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data[3])
  );

  // ---------------------------------------------------------------------------
  // P2 register
  // ---------------------------------------------------------------------------

  logic             p2_rewindable;
  logic             kill_p1;
  logic [1:0]       p2_way_in;
  logic [1:0]       p2_tag;
  logic             p2_victim;
  logic [CQN_W-1:0] p2_cqn;
  logic [1:0]       p2_index;
  logic [IDX_W:0]   p2_aux;
  logic             p1_rewindable;

  assign p1_rewindable = (p1_op == OP_CPL) | (p1_op == OP_DB) | (p1_op == OP_ERROR);
  assign kill_p1       = p2_rewind & p1_rewindable & (p1_source == p2_source);
  assign p1_enter      = p1_valid & ~kill_p1;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_enter;
    end
  end

  // Loaded every cycle, because an enable would put the arbiter on a bank
  // clock gate
  always_ff @(posedge clk_gated) begin
    p2_op     <= p1_op;
    p2_source <= p1_source;
    p2_cqn    <= p1_cqn;
    p2_way_in <= p1_way;
    p2_tag    <= p1_tag;
    p2_victim <= p1_victim;
    p2_index  <= p1_index;
    p2_aux    <= p1_aux;
  end

  // ---------------------------------------------------------------------------
  // Tag compare in P2
  // ---------------------------------------------------------------------------

  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_match;
  logic [1:0]      match_way;
  logic [1:0]      p2_way;
  logic            p2_hit;
  logic            p2_by_cqn;
  logic            p2_miss;
  logic [CQN_W-1:0] p2_cqn_out;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_valid[way] = tag_read_data[way][TAG_VALID];
      way_match[way] = way_valid[way] & (tag_read_data[way][9:0] == p2_cqn[15:6]);
    end
  end

  always_comb begin
    match_way = 2'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_match[way]) begin
        match_way = 2'(way);
      end
    end
  end

  assign p2_by_cqn     = (p2_op != OP_TIMER) & (p2_op != OP_EVICT) & (p2_op != OP_FILL);
  assign p2_rewindable = (p2_op == OP_CPL) | (p2_op == OP_DB) | (p2_op == OP_ERROR);

  always_comb begin
    p2_way     = p2_way_in;
    p2_hit     = 1'b1;
    p2_cqn_out = p2_cqn;
    case (p2_op)
      OP_TIMER: begin
        p2_hit     = way_valid[p2_way_in];
        p2_cqn_out = {tag_read_data[p2_way_in][9:0], p2_cqn[5:0]};
      end
      OP_EVICT: p2_hit = p2_victim;
      OP_FILL:  p2_hit = 1'b1;
      default: begin
        p2_way = match_way;
        p2_hit = |way_match;
      end
    endcase
  end

  assign p2_miss         = p2_valid & p2_by_cqn & ~p2_hit;
  assign p2_commit       = p2_valid & p2_rewindable & p2_hit;
  assign p2_rewind       = p2_valid & p2_rewindable & ~p2_hit;
  assign p2_entry        = {p2_way, p2_cqn[5:0]};
  assign p2_static_write = p2_valid & (p2_op == OP_FILL);

  // Context arrays are read only for the entry that hit
  always_comb begin
    case (p2_op)
      OP_CPL, OP_DB, OP_ERROR, OP_TIMER, OP_EVICT: p2_read = p2_valid & p2_hit;
      default:                                     p2_read = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Not-recently-used bits and last way used
  // ---------------------------------------------------------------------------

  // A hit or fill is recorded in P3 to keep the tag compare off the clock gates.
  // A lookup in P2 to the set being updated sees the new bits through the bypass.
  logic [WAYS-1:0] recent [SETS];
  logic [1:0]      last_way [SETS];
  logic            p3_used;
  logic [WAYS-1:0] recent_set;
  logic [WAYS-1:0] recent_next;
  logic [WAYS-1:0] recent_seen;
  logic [1:0]      last_way_seen;
  logic            bypass;

  assign recent_set = recent[p3_cqn[5:0]];

  // When every way of the set becomes recent, only the way used now and the
  // one used before it stay marked. Keeping the second one spares a busy CQ
  // whose hits paused while another way was filled and hit again.
  always_comb begin
    recent_next = recent_set;
    recent_next[p3_way] = 1'b1;
    if (&recent_next) begin
      recent_next = '0;
      recent_next[p3_way] = 1'b1;
      recent_next[last_way[p3_cqn[5:0]]] = 1'b1;
    end
  end

  // The bits change only with a hit or fill in P3, so they sit behind a gate
  // of their own below the unit gate.
  logic recent_clk;

  cqc_clock_gate u_gate_recent (
    .clk       (clk_gated),
    .enable    (reset | p3_used),
    .scan_en   (scan_en),
    .gated_clk (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (reset) begin
        recent[set]   <= '0;
        last_way[set] <= '0;
      end else if (p3_used && p3_cqn[5:0] == 6'(set)) begin
        recent[set]   <= recent_next;
        last_way[set] <= p3_way;
      end
    end
  end

  assign bypass        = p3_used & (p3_cqn[5:0] == p2_cqn[5:0]);
  assign recent_seen   = bypass ? recent_next : recent[p2_cqn[5:0]];
  assign last_way_seen = bypass ? p3_way : last_way[p2_cqn[5:0]];

  // ---------------------------------------------------------------------------
  // P3 register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      p3_valid  <= 1'b0;
      p3_used <= 1'b0;
    end else begin
      p3_valid  <= p2_valid;
      p3_used <= p2_commit | (p2_valid & (p2_op == OP_FILL));
    end
  end

  always_ff @(posedge clk_gated) begin
    if (p2_valid) begin
      p3_op     <= p2_op;
      p3_source <= p2_source;
      p3_cqn    <= p2_cqn_out;
      p3_way    <= p2_way;
      p3_tag    <= p2_tag;
      p3_index  <= p2_index;
      p3_hit    <= p2_hit;
      p3_miss   <= p2_miss;
      p3_aux    <= p2_aux;
    end
  end

  // Victim information is used only after a miss but is loaded for every
  // lookup, because its enable must not wait for the compare
  always_ff @(posedge clk_gated) begin
    if (p2_valid && p2_by_cqn) begin
      p3_tag_valid <= way_valid;
      p3_recent    <= recent_seen;
      p3_last_way  <= last_way_seen;
      for (int way = 0; way < WAYS; way++) begin
        p3_tag_value[way] <= tag_read_data[way][9:0];
      end
    end
  end

  assign active = reset | ~sweep_done | p1_valid | p2_valid | p3_valid | p3_used;

endmodule
