// =============================================================================
// open_clock_gate.sv
// Kit gate cell held open, except the timer's unit gate
// =============================================================================

// Read as a source beside the kit's cell library, so this definition takes
// the place of the kit's for this cell only. The line printed at time 0 lets
// the run script see which definition was built.
//
// The timer's unit gate keeps working, because its expiry search advances
// only in cycles in which the unit is clocked (specification, section 9).
// Its gate is proved on its own with the search kept behind it.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  localparam string KEPT = ".u_gate_timer.";

  logic  latched;
  bit    kept;

  initial begin
    string path;
    path = $sformatf("%m");
    kept = 0;
    for (int index = 0; index + KEPT.len() <= path.len(); index++) begin
      if (path.substr(index, index + KEPT.len() - 1) == KEPT) kept = 1;
    end
    if (kept) $display("kept clock gate %m");
    else $display("open clock gate %m");
  end

  always_latch begin
    if (!CLK) latched = ENA | SE;
  end

  assign GCLK = kept ? (CLK & latched) : CLK;

endmodule
