// =============================================================================
// gate_duty.sv
// Unit clock-gate duty at partial load, bound into the block for make
// bench-gate-duty only (the sign-off bench stays at the block's ports)
// =============================================================================

`timescale 1ns/1ps

// Counts the cycles in which each unit gate's enable is high over the window
// that the power check traces in the partial run (200 cycles after both
// completion streams start, then 7,600 cycles), prints each duty, and fails
// when the tracker's enable is high in more than ORDER_DUTY_MAX percent of
// the window. The partial run offers one completion per eight cycles.
module gate_duty_monitor #(
  parameter int SETTLE         = 200,
  parameter int WINDOW         = 7600,
  parameter int ORDER_DUTY_MAX = 50
) (
  input logic clk,
  input logic ingress_enable,
  input logic pipeline_enable,
  input logic fill_enable,
  input logic timer_enable,
  input logic regs_enable,
  input logic apb_active,
  input logic coalesce_enable,
  input logic drain_enable,
  input logic order_enable,
  input logic event_enable
);

  localparam int GATES = 10;
  localparam string NAMES [GATES] = '{"ingress", "pipeline", "fill", "timer", "regs", "apb", "coalesce",
                                      "drain", "order", "event"};

  logic [GATES-1:0] enables;
  int               high [GATES];
  string            run_name;

  assign enables = {event_enable, order_enable, drain_enable, coalesce_enable, apb_active, regs_enable,
                    timer_enable, fill_enable, pipeline_enable, ingress_enable};

  initial begin
    if ($value$plusargs("test=%s", run_name) && run_name == "partial") begin
      foreach (high[g]) high[g] = 0;
      wait (aswan_cqc_tb.tx_stream && aswan_cqc_tb.rx_stream);
      repeat (SETTLE) @(posedge clk);
      repeat (WINDOW) begin
        @(posedge clk);
        for (int g = 0; g < GATES; g++) begin
          if (enables[g]) high[g]++;
        end
      end
      for (int g = 0; g < GATES; g++) begin
        $display("GATE DUTY %s %0d of %0d cycles (%0.1f%%)", NAMES[g], high[g], WINDOW,
                 100.0 * high[g] / WINDOW);
      end
      if (high[8] * 100 > ORDER_DUTY_MAX * WINDOW) begin
        $display("GATE DUTY FAIL: the tracker's enable is high in %0.1f%% of the window, over %0d%%",
                 100.0 * high[8] / WINDOW, ORDER_DUTY_MAX);
      end else begin
        $display("GATE DUTY PASS: the tracker's enable is high in %0.1f%% of the window, at most %0d%%",
                 100.0 * high[8] / WINDOW, ORDER_DUTY_MAX);
      end
    end
  end

endmodule

bind aswan_cqc gate_duty_monitor u_gate_duty (.*);
