// ============================================================================
// dpc_reset_sync.sv    Reset input synchronizer, active-high output
// ============================================================================

module dpc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset
);

  logic first_stage;

  // No ASAP7 scan flop has an asynchronous reset, so the reset is sampled
  always_ff @(posedge clk) begin
    first_stage <= ~reset_in_n;
    reset       <= first_stage;
  end

endmodule
