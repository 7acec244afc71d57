// =============================================================================
// assumptions_front.sv
// Input assumptions of the front unit-gate proofs
// =============================================================================

// The units' own clocks stop while their gates are closed, so every checker
// samples on the free-running clock and is bound into the top where the
// unit has none. A checker starts once it has seen a reset, and it is off
// in test mode, since the proofs hold test_mode at 0 and a scan shift fills
// the flops with shifted data.

// -----------------------------------------------------------------------------
// Pipeline answers to the ingress
// -----------------------------------------------------------------------------

// proof_ingress answers every completion, doorbell or error operation in P1
// that a rewind of its source does not kill, with one commit or one rewind
// in the next cycle, and gives neither at any other time. The ingress reads
// p2_source only with a commit or a rewind, so the source is checked there.
module front_answer_assumption
  import cqc_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       test_mode,
  input  logic       p1_valid,
  input  op_t        p1_op,
  input  logic [1:0] p1_source,
  input  logic       p2_commit,
  input  logic       p2_rewind,
  input  logic [1:0] p2_source
);

  logic       armed;
  logic       answer_due;
  logic [1:0] answer_source;

  always_ff @(posedge clk) begin
    armed <= armed | reset;
    if (reset) begin
      answer_due <= 1'b0;
    end else begin
      answer_due <= p1_valid & ((p1_op == OP_CPL) | (p1_op == OP_DB) | (p1_op == OP_ERROR))
                  & ~(p2_rewind & (p1_source == p2_source));
    end
    answer_source <= p1_source;
  end

  always_ff @(posedge clk) begin
    if (armed && !test_mode) begin
      assert (!answer_due || (p2_commit ^ p2_rewind))
        else $error("no single commit or rewind for the operation due from P1");
      assert (answer_due || !(p2_commit || p2_rewind))
        else $error("commit or rewind with no operation due from P1");
      assert (!(p2_commit || p2_rewind) || p2_source == answer_source)
        else $error("p2_source is not the source of the operation due from P1");
    end
  end

endmodule

bind aswan_cqc front_answer_assumption u_front_answer_assumption (.*);

// -----------------------------------------------------------------------------
// Requests held until their grant
// -----------------------------------------------------------------------------

// proof_ingress holds the fill request of cqc_fill until its grant
module fill_request_assumption (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic fill_req_valid,
  input  logic fill_grant
);

  logic armed;
  logic fill_held;

  always_ff @(posedge clk) begin
    armed <= armed | reset;
    if (reset) begin
      fill_held <= 1'b0;
    end else begin
      fill_held <= fill_req_valid & ~fill_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && !test_mode) begin
      assert (!fill_held || fill_req_valid)
        else $error("fill request withdrawn without a grant");
    end
  end

endmodule

bind aswan_cqc fill_request_assumption u_fill_request_assumption (.*);

// proof_ingress holds the command request of cqc_regs until its grant
module regs_request_assumption (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic command_req_valid,
  input  logic command_grant
);

  logic armed;
  logic command_held;

  always_ff @(posedge clk) begin
    armed <= armed | reset;
    if (reset) begin
      command_held <= 1'b0;
    end else begin
      command_held <= command_req_valid & ~command_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && !test_mode) begin
      assert (!command_held || command_req_valid)
        else $error("command request withdrawn without a grant");
    end
  end

endmodule

// cqc_regs has no test_mode port, so the checker takes the top's
bind cqc_regs regs_request_assumption u_request_assumption (.test_mode (aswan_cqc.test_mode), .*);

// -----------------------------------------------------------------------------
// Grants and fill dones seen by the fill unit
// -----------------------------------------------------------------------------

// proof_fill grants only a standing request
module fill_grant_assumption (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic fill_req_valid,
  input  logic fill_grant,
  input  logic evict_req_valid,
  input  logic evict_grant
);

  logic armed;

  always_ff @(posedge clk) begin
    armed <= armed | reset;
  end

  always_ff @(posedge clk) begin
    if (armed && !test_mode) begin
      assert (!fill_grant || fill_req_valid)
        else $error("fill grant with no fill request");
      assert (!evict_grant || evict_req_valid)
        else $error("evict grant with no evict request");
    end
  end

endmodule

bind aswan_cqc fill_grant_assumption u_fill_grant_assumption (.*);

// proof_fill reports a done for one MSHR at a time, and only for one whose
// fill was granted in an earlier cycle and has not been reported
module fill_done_assumption (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_mode,
  input  logic       fill_req_valid,
  input  logic       fill_req_mshr,
  input  logic       fill_grant,
  input  logic [1:0] mshr_done
);

  logic       armed;
  logic [1:0] done_owed;

  always_ff @(posedge clk) begin
    armed <= armed | reset;
    for (int index = 0; index < 2; index++) begin
      if (reset || mshr_done[index]) begin
        done_owed[index] <= 1'b0;
      end else if (fill_grant && fill_req_valid && fill_req_mshr == 1'(index)) begin
        done_owed[index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (armed && !test_mode) begin
      assert (mshr_done != 2'b11)
        else $error("fill done for both MSHRs in one cycle");
      assert ((mshr_done & ~done_owed) == 2'b00)
        else $error("fill done for an MSHR that is owed none");
    end
  end

endmodule

bind aswan_cqc fill_done_assumption u_fill_done_assumption (.*);

// -----------------------------------------------------------------------------
// P1 empty during the tag sweep
// -----------------------------------------------------------------------------

// proof_pipeline (proof_groups.sv) masks the lookup's p1_valid with
// sweep_done
module lookup_sweep_assumption (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic p1_valid,
  input  logic sweep_done
);

  logic armed;

  always_ff @(posedge clk) begin
    armed <= armed | reset;
  end

  always_ff @(posedge clk) begin
    if (armed && !test_mode) begin
      assert (!p1_valid || sweep_done)
        else $error("operation in P1 before the tag sweep is done");
    end
  end

endmodule

bind aswan_cqc lookup_sweep_assumption u_lookup_sweep_assumption (.*);
