// =============================================================================
// proof_models.sv
// Gate cell pins and unit gate enables for the gating proof
// =============================================================================

// Pins of the kit's gate cell. Its function is put in by gating_model.py.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule

// -----------------------------------------------------------------------------
// Unit gate enables, as in aswan_cqc.sv
// -----------------------------------------------------------------------------

module coalesce_unit_enable
  import cqc_pkg::*;
(
  input  logic   active,
  input  logic   reset,
  input  p4_op_t p4_op,
  input  logic   sent_valid,
  input  logic   dropped_valid,
  output logic   enable
);
  assign enable = active | reset | p4_op.valid | sent_valid | dropped_valid;
endmodule

module drain_unit_enable (
  input  logic active,
  input  logic reset,
  input  logic write_valid,
  input  logic line_valid,
  input  logic close_valid,
  input  logic grant_valid,
  input  logic record_valid,
  output logic enable
);
  assign enable = active | reset | write_valid | line_valid | close_valid | grant_valid | record_valid;
endmodule

// The top's term is the raw B valid, while the unit sees it masked by the end
// of the tag sweep. The free input covers the difference.
module order_unit_enable (
  input  logic active,
  input  logic reset,
  input  logic request_valid,
  input  logic line_valid,
  input  logic burst_valid,
  input  logic issue_valid,
  input  logic axi_bvalid,
  input  logic werr_pulse,
  input  logic outside_wake,
  output logic enable
);
  assign enable = active | reset | request_valid | line_valid | burst_valid | issue_valid |
                  axi_bvalid | outside_wake | werr_pulse;
endmodule

// The pipeline gate is shared with the context unit, whose activity is a free
// input here.
module lookup_unit_enable (
  input  logic active,
  input  logic outside_wake,
  output logic enable
);
  assign enable = active | outside_wake;
endmodule

module ingress_unit_enable (
  input  logic active,
  output logic enable
);
  assign enable = active;
endmodule

module fill_unit_enable (
  input  logic active,
  output logic enable
);
  assign enable = active;
endmodule

module timer_unit_enable (
  input  logic active,
  output logic enable
);
  assign enable = active;
endmodule

// The regs gate also clocks the bridge's core side, whose activity is a free
// input here.
module regs_unit_enable (
  input  logic active,
  input  logic outside_wake,
  output logic enable
);
  assign enable = active | outside_wake;
endmodule

module event_unit_enable (
  input  logic active,
  input  logic reset,
  input  logic push_valid,
  output logic enable
);
  assign enable = active | reset | push_valid;
endmodule
