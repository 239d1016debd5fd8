// ============================================================================
// dpc_unwrap.sv    Phase unwrap, accumulator and one-turn fold
// ============================================================================

module dpc_unwrap (
  input  logic        clk,
  input  logic        clear,
  input  logic [8:0]  slope_limit,
  input  logic [87:0] angle,
  output logic [63:0] phase_code
);

  // --------------------------------------------------------------------------
  // Edge 11: difference, wrap to half a turn, clamp
  // --------------------------------------------------------------------------

  logic [98:0]        angle_history;
  logic signed [10:0] limit_high;
  logic signed [10:0] limit_low;
  logic [7:0][9:0]    step_next;
  logic [7:0][9:0]    step;
  logic [10:0]        previous_angle;

  assign angle_history = {angle, previous_angle};
  assign limit_high    = {2'b00, slope_limit};
  assign limit_low     = -limit_high;

  for (genvar k = 0; k < 8; k++) begin : difference_lane
    logic signed [10:0] difference;

    // The 11-bit modular difference read as signed is the wrap to [-1024, 1023]
    assign difference = angle_history[11 * k + 11 +: 11] - angle_history[11 * k +: 11];

    always_comb begin
      if (difference > limit_high) begin
        step_next[k] = limit_high[9:0];
      end else if (difference < limit_low) begin
        step_next[k] = limit_low[9:0];
      end else begin
        step_next[k] = difference[9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      step           <= '0;
      previous_angle <= '0;
    end else begin
      step           <= step_next;
      previous_angle <= angle[87:77];
    end
  end

  // --------------------------------------------------------------------------
  // Edge 12: prefix sums, extremes, fold thresholds
  // --------------------------------------------------------------------------

  logic [7:0][12:0]   step_wide;
  logic signed [12:0] pair_01;
  logic signed [12:0] pair_23;
  logic signed [12:0] pair_45;
  logic signed [12:0] pair_67;
  logic signed [12:0] triple_456;
  logic signed [12:0] quad_0123;
  logic signed [12:0] quad_4567;
  logic [7:0][12:0]   prefix_next;
  logic [7:0][12:0]   prefix;

  for (genvar k = 0; k < 8; k++) begin : widen_lane
    assign step_wide[k] = {{3{step[k][9]}}, step[k]};
  end

  assign pair_01    = step_wide[0] + step_wide[1];
  assign pair_23    = step_wide[2] + step_wide[3];
  assign pair_45    = step_wide[4] + step_wide[5];
  assign pair_67    = step_wide[6] + step_wide[7];
  assign triple_456 = pair_45 + step_wide[6];
  assign quad_0123  = pair_01 + pair_23;
  assign quad_4567  = pair_45 + pair_67;

  assign prefix_next[0] = step_wide[0];
  assign prefix_next[1] = pair_01;
  assign prefix_next[2] = pair_01 + step_wide[2];
  assign prefix_next[3] = quad_0123;
  assign prefix_next[4] = quad_0123 + step_wide[4];
  assign prefix_next[5] = quad_0123 + pair_45;
  assign prefix_next[6] = quad_0123 + triple_456;
  assign prefix_next[7] = quad_0123 + quad_4567;

  // Extremes over the eight sums and zero, so the thresholds need no clip
  logic signed [12:0] low_level1 [4];
  logic signed [12:0] high_level1 [4];
  logic signed [12:0] low_level2 [2];
  logic signed [12:0] high_level2 [2];
  logic signed [12:0] prefix_min;
  logic signed [12:0] prefix_max;
  logic [11:0]        extreme_low;
  logic [11:0]        extreme_high;

  for (genvar j = 0; j < 4; j++) begin : extreme_level1
    logic signed [12:0] even;
    logic signed [12:0] odd;

    assign even = prefix_next[2 * j];
    assign odd  = prefix_next[2 * j + 1];

    assign low_level1[j]  = odd < even ? odd : even;
    assign high_level1[j] = odd > even ? odd : even;
  end

  for (genvar j = 0; j < 2; j++) begin : extreme_level2
    assign low_level2[j]  = low_level1[2 * j + 1] < low_level1[2 * j] ? low_level1[2 * j + 1] : low_level1[2 * j];
    assign high_level2[j] = high_level1[2 * j + 1] > high_level1[2 * j] ? high_level1[2 * j + 1] : high_level1[2 * j];
  end

  assign prefix_min   = low_level2[1] < low_level2[0] ? low_level2[1] : low_level2[0];
  assign prefix_max   = high_level2[1] > high_level2[0] ? high_level2[1] : high_level2[0];
  assign extreme_low  = prefix_min[12] ? prefix_min[11:0] : 12'd0;
  assign extreme_high = prefix_max[12] ? 12'd0 : prefix_max[11:0];

  logic [11:0] threshold_low_next;
  logic [11:0] threshold_high_next;
  logic [11:0] threshold_low;
  logic [11:0] threshold_high;

  assign threshold_low_next  = 12'd0 - extreme_low;
  assign threshold_high_next = ~extreme_high;

  always_ff @(posedge clk) begin
    if (clear) begin
      prefix         <= '0;
      threshold_low  <= '0;
      threshold_high <= 12'd4095;
    end else begin
      prefix         <= prefix_next;
      threshold_low  <= threshold_low_next;
      threshold_high <= threshold_high_next;
    end
  end

  // --------------------------------------------------------------------------
  // Edge 13: accumulator loop and sample phases
  // --------------------------------------------------------------------------

  logic        fold_down;
  logic        fold_up;
  logic [11:0] accumulator;
  logic [7:0][11:0] phase_next;
  logic [7:0][11:0] phase;

  assign fold_down = accumulator > threshold_high;
  assign fold_up   = accumulator < threshold_low;

  for (genvar k = 0; k < 8; k++) begin : phase_lane
    logic [13:0] sum;
    logic [13:0] sum_down;
    logic [13:0] sum_up;

    assign sum      = {2'b00, accumulator} + {prefix[k][12], prefix[k]};
    assign sum_down = sum - 14'd2048;
    assign sum_up   = sum + 14'd2048;

    always_comb begin
      if (fold_down) begin
        phase_next[k] = sum_down[11:0];
      end else if (fold_up) begin
        phase_next[k] = sum_up[11:0];
      end else begin
        phase_next[k] = sum[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      accumulator <= '0;
      phase       <= '0;
    end else begin
      accumulator <= phase_next[7];
      phase       <= phase_next;
    end
  end

  // --------------------------------------------------------------------------
  // Edges 14 to 16: phase code and balance
  // --------------------------------------------------------------------------

  logic [63:0] code_edge14;
  logic [63:0] code_edge15;
  logic [63:0] code_edge14_next;

  for (genvar k = 0; k < 8; k++) begin : code_lane
    assign code_edge14_next[8 * k +: 8] = phase[k][11:4];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      code_edge14 <= '0;
      code_edge15 <= '0;
      phase_code  <= '0;
    end else begin
      code_edge14 <= code_edge14_next;
      code_edge15 <= code_edge14;
      phase_code  <= code_edge15;
    end
  end

endmodule
