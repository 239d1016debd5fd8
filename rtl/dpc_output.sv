// ============================================================================
// dpc_output.sv    DAC output registers with forcing and phase inversion
// ============================================================================

module dpc_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        run,
  input  logic        start,
  input  logic [6:0]  delay_cycles,
  input  logic [63:0] phase_code,
  input  logic        phase_invert,
  input  logic [63:0] amp_code,
  output logic [63:0] dac_phase,
  output logic [63:0] dac_amp
);

  // --------------------------------------------------------------------------
  // Fill counter
  // --------------------------------------------------------------------------

  // Loaded at the start edge, while run still reads 0. Dc + 25 edges are
  // forced after it: 23 for the pipeline and Dc + 2 for the fill cycles.
  localparam logic [7:0] FORCED_EDGES = 8'd25;

  logic [7:0] fill_count;
  logic       filling;
  logic       force_zero;

  assign filling    = fill_count != 8'd0;
  assign force_zero = reset | ~run | filling;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_count <= '0;
    end else if (start) begin
      fill_count <= {1'b0, delay_cycles} + FORCED_EDGES;
    end else if (run & filling) begin
      fill_count <= fill_count - 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // DAC registers
  // --------------------------------------------------------------------------

  // With phase_invert at 1 each phase byte leaves as 255 - c (every bit
  // inverted). The inversion sits ahead of the forcing, so a forced cycle
  // still drives code 0 whatever phase_invert holds.
  logic [63:0] phase_drive;

  assign phase_drive = phase_code ^ {64{phase_invert}};

  always_ff @(posedge clk) begin
    if (force_zero) begin
      dac_phase <= '0;
      dac_amp   <= '0;
    end else begin
      dac_phase <= phase_drive;
      dac_amp   <= amp_code;
    end
  end

endmodule
