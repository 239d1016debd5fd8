// ============================================================================
// unwrap_bench.sv    Unit bench top for the phase unwrap and DAC stage
// ============================================================================

module unwrap_bench (
  input  logic        clk,
  input  logic        clk_path,
  input  logic        reset,
  input  logic        clear,
  input  logic        run,
  input  logic        start,
  input  logic [6:0]  delay_cycles,
  input  logic [8:0]  slope_limit,
  input  logic [87:0] angle,
  input  logic [63:0] amp_code,
  output logic [63:0] phase_code,
  output logic [63:0] dac_phase,
  output logic [63:0] dac_amp
);

  dpc_unwrap u_unwrap (
    .clk         (clk_path),
    .clear       (clear),
    .slope_limit (slope_limit),
    .angle       (angle),
    .phase_code  (phase_code)
  );

  dpc_output u_output (
    .clk          (clk),
    .reset        (reset),
    .run          (run),
    .start        (start),
    .delay_cycles (delay_cycles),
    .phase_code   (phase_code),
    .amp_code     (amp_code),
    .dac_phase    (dac_phase),
    .dac_amp      (dac_amp)
  );

endmodule
