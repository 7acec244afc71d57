// =============================================================================
// cqc_reset_sync.sv
// Two-stage reset synchronizer with test bypass
// =============================================================================

module cqc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic synced_n
);

  logic first_stage;
  logic second_stage;

  // The only asynchronous flops of the design: assertion must not wait for a clock
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_out_n = test_mode ? reset_in_n : second_stage;

  // The synchronizer's own output, without the test bypass
  assign synced_n = second_stage;

endmodule
