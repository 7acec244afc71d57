// =============================================================================
// assumptions_back.sv
// Input assumptions of the back unit-gate proofs
// =============================================================================

// -----------------------------------------------------------------------------
// Command done after its grant
// -----------------------------------------------------------------------------

// The register case passes a done only while a granted command is owed one
module regs_command_assumption (
  input  logic clk,
  input  logic reset,
  input  logic command_req_valid,
  input  logic command_grant,
  input  logic command_done
);

  logic command_owed;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_owed <= 1'b0;
    end else if (command_grant & command_req_valid) begin
      command_owed <= 1'b1;
    end else if (command_done) begin
      command_owed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!command_done || command_owed)
        else $error("command done with no granted command waiting for it");
    end
  end

endmodule

bind cqc_regs regs_command_assumption u_command_assumption (.*);

// -----------------------------------------------------------------------------
// Slot count seen by the tracker
// -----------------------------------------------------------------------------

// The tracker case takes slots_idle to fall only with line_valid and every
// close_valid to find it low
module back_slots_assumption (
  input  logic clk,
  input  logic reset,
  input  logic slots_idle,
  input  logic line_valid,
  input  logic close_valid
);

  logic slots_idle_last;

  always_ff @(posedge clk) begin
    slots_idle_last <= slots_idle;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(slots_idle_last && !slots_idle) || line_valid)
        else $error("slots_idle fell without line_valid");
      assert (!close_valid || !slots_idle)
        else $error("close_valid while every slot is free");
    end
  end

endmodule

bind aswan_cqc back_slots_assumption u_back_slots_assumption (.*);
