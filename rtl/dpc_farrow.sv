// ============================================================================
// dpc_farrow.sv    Three-point Farrow fractional delay, eight lanes
// ============================================================================

module dpc_farrow (
  input  logic         clk,
  input  logic         clear,
  input  logic [7:0]   delay_fraction,
  input  logic [159:0] window,
  output logic [63:0]  amp_code
);

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // 3:2 counter row, carry in the upper half of the result
  function automatic logic [47:0] count(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [23:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Sklansky prefix add, written out so that adder extraction in synthesis
  // cannot turn it into a ripple of full adders
  function automatic logic [23:0] prefix_add(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] half;
    logic [23:0] generate_bits;
    logic [23:0] propagate_bits;
    half           = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half;
    for (int level = 0; level < 5; level++) begin
      for (int r = 0; r < 24; r++) begin
        if (((r >> level) & 1) == 1) begin
          generate_bits[r]  = generate_bits[r] | (propagate_bits[r] & generate_bits[((r >> level) << level) - 1]);
          propagate_bits[r] = propagate_bits[r] & propagate_bits[((r >> level) << level) - 1];
        end
      end
    end
    return half ^ {generate_bits[22:0], 1'b0};
  endfunction

  // ==========================================================================
  // Booth digits of the static fraction
  // ==========================================================================

  // The slope step multiplies by -(256 - mu) and the output step by mu. Both
  // are radix-4 recoded once and registered, because mu is static while
  // running. Digit 4 of 256 - mu is never a double and always negated, and
  // digit 4 of mu is never a double nor negated, so those bits are wired.
  logic [9:0]  complement;
  logic [10:0] complement_bits;
  logic [10:0] fraction_bits;
  logic [4:0]  slope_one_next;
  logic [3:0]  slope_two_next;
  logic [3:0]  slope_negate_next;
  logic [4:0]  output_one_next;
  logic [3:0]  output_two_next;
  logic [3:0]  output_negate_next;
  logic [8:0]  slope_offset_next;

  assign complement      = 10'd256 - {2'b00, delay_fraction};
  assign complement_bits = {complement, 1'b0};
  assign fraction_bits   = {2'b00, delay_fraction, 1'b0};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slope_one_next[j]     = complement_bits[2*j+1] ^ complement_bits[2*j];
      slope_two_next[j]     = (complement_bits[2*j+2] & ~complement_bits[2*j+1] & ~complement_bits[2*j])
                            | (~complement_bits[2*j+2] & complement_bits[2*j+1] & complement_bits[2*j]);
      slope_negate_next[j]  = ~complement_bits[2*j+2];
      output_one_next[j]    = fraction_bits[2*j+1] ^ fraction_bits[2*j];
      output_two_next[j]    = (fraction_bits[2*j+2] & ~fraction_bits[2*j+1] & ~fraction_bits[2*j])
                            | (~fraction_bits[2*j+2] & fraction_bits[2*j+1] & fraction_bits[2*j]);
      output_negate_next[j] = fraction_bits[2*j+2];
    end
    slope_one_next[4]  = complement_bits[9] ^ complement_bits[8];
    output_one_next[4] = fraction_bits[8];
  end

  // Low part of the slope constant row: the rounding offset
  // 40 - (256 - mu) / 2, the +64 of the -g row and the +256 of the last
  // Booth negate, which keeps it within 232..360 and off the literal bits
  assign slope_offset_next = 9'd360 - complement[9:1];

  logic [4:0] slope_one;
  logic [3:0] slope_two;
  logic [3:0] slope_negate;
  logic [4:0] output_one;
  logic [3:0] output_two;
  logic [3:0] output_negate;
  logic [8:0] slope_offset;

  always_ff @(posedge clk) begin
    if (clear) begin
      slope_one     <= '0;
      slope_two     <= '0;
      slope_negate  <= '0;
      output_one    <= '0;
      output_two    <= '0;
      output_negate <= '0;
      slope_offset  <= '0;
    end else begin
      slope_one     <= slope_one_next;
      slope_two     <= slope_two_next;
      slope_negate  <= slope_negate_next;
      output_one    <= output_one_next;
      output_two    <= output_two_next;
      output_negate <= output_negate_next;
      slope_offset  <= slope_offset_next;
    end
  end

  logic [4:0] slope_negate_all;
  logic [4:0] output_negate_all;

  assign slope_negate_all  = {1'b1, slope_negate};
  assign output_negate_all = {1'b0, output_negate};

  // Literal parts of the constant rows, modulo the row width
  // Slope: -2^20 of the -g row and -2^13 * 4^j of the Booth rows (22 bits)
  // Output: +4096 rounding and -2^15 * 4^j of the Booth rows (24 bits)
  localparam logic [23:0] SLOPE_LITERAL  = 24'h056000;
  localparam logic [23:0] OUTPUT_LITERAL = 24'h559000;

  // ==========================================================================
  // Edge 14: coefficients
  // ==========================================================================

  // Window sample m is x[8(c - Dc) - Ds - 2 + m], so lane k interpolates
  // between samples k + 2 (newest), k + 1 and k (oldest).
  // The second difference is one three-input add rather than a difference
  // of the shared first differences, so the stage holds one carry chain.
  logic [15:0] sample [0:9];
  logic [16:0] difference [0:8];
  logic [17:0] second_difference [0:7];

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      sample[m] = window[16*m +: 16];
    end
    for (int m = 0; m < 9; m++) begin
      difference[m] = {1'b0, sample[m+1]} - {1'b0, sample[m]};
    end
    for (int k = 0; k < 8; k++) begin
      second_difference[k] = {2'b00, sample[k+2]} + {2'b00, sample[k]} - {1'b0, sample[k+1], 1'b0};
    end
  end

  logic [63:0] code_bus;

  genvar k;
  genvar j;

  generate
    for (k = 0; k < 8; k++) begin : g_lane
      logic [15:0] c0;
      logic [14:0] first;
      logic [12:0] second;

      always_ff @(posedge clk) begin
        if (clear) begin
          c0     <= '0;
          first  <= '0;
          second <= '0;
        end else begin
          c0     <= sample[k+2];
          first  <= difference[k+1][16:2];
          second <= second_difference[k][17:5];
        end
      end

      // ======================================================================
      // Edge 15: slope tree, -64 g - (256 - mu) d2 + offset in carry-save
      // ======================================================================

      // A Booth row enters with its sign bit inverted, so its sign extension
      // folds into the literal. The +1 of a negated row takes the empty slot
      // two bits below the next row.
      logic [23:0] slope_rows [0:6];

      assign slope_rows[0] = {3'b0, first[14], ~first[13:0], 6'b0};
      assign slope_rows[6] = {SLOPE_LITERAL[23:9], slope_offset};

      for (j = 0; j < 5; j++) begin : g_slope_row
        logic [13:0] multiple;
        logic [13:0] row;
        logic [23:0] placed;

        assign multiple = ({14{slope_one[j]}} & {second[12], second}) | ({14{(j < 4) ? slope_two[j % 4] : 1'b0}} & {second, 1'b0});
        assign row      = multiple ^ {14{slope_negate_all[j]}};
        assign placed   = {10'b0, ~row[13], row[12:0]} << (2 * j);

        if (j == 0) begin : g_first
          assign slope_rows[1] = placed;
        end else begin : g_next
          assign slope_rows[j+1] = placed | ({23'b0, slope_negate[j-1]} << (2 * j - 2));
        end
      end

      logic [47:0] slope_level1_a;
      logic [47:0] slope_level1_b;
      logic [47:0] slope_level2;
      logic [47:0] slope_level3;
      logic [47:0] slope_level4;

      assign slope_level1_a = count(slope_rows[1], slope_rows[2], slope_rows[3]);
      assign slope_level1_b = count(slope_rows[4], slope_rows[5], slope_rows[0]);
      assign slope_level2   = count(slope_level1_a[23:0], slope_level1_a[47:24], slope_level1_b[23:0]);
      assign slope_level3   = count(slope_level2[23:0], slope_level2[47:24], slope_level1_b[47:24]);
      assign slope_level4   = count(slope_level3[23:0], slope_level3[47:24], slope_rows[6]);

      logic [21:0] slope_sum;
      logic [21:0] slope_carry;
      logic [15:0] c0_slope;

      always_ff @(posedge clk) begin
        if (clear) begin
          slope_sum   <= '0;
          slope_carry <= '0;
          c0_slope    <= '0;
        end else begin
          slope_sum   <= slope_level4[21:0];
          slope_carry <= slope_level4[45:24];
          c0_slope    <= c0;
        end
      end

      // ======================================================================
      // Edge 16: slope carry-propagate add, slope = total / 128
      // ======================================================================

      logic [23:0] slope_total;
      logic [14:0] slope;
      logic [15:0] c0_output;

      assign slope_total = prefix_add({2'b0, slope_sum}, {2'b0, slope_carry});

      always_ff @(posedge clk) begin
        if (clear) begin
          slope     <= '0;
          c0_output <= '0;
        end else begin
          slope     <= slope_total[21:7];
          c0_output <= c0_slope;
        end
      end

      // ======================================================================
      // Edge 17: output tree, 32 c0 + mu slope + 4096 in carry-save
      // ======================================================================

      logic [23:0] output_rows [0:6];

      assign output_rows[0] = {3'b0, c0_output, 5'b0};
      assign output_rows[6] = OUTPUT_LITERAL;

      for (j = 0; j < 5; j++) begin : g_output_row
        logic [15:0] multiple;
        logic [15:0] row;
        logic [23:0] placed;

        assign multiple = ({16{output_one[j]}} & {slope[14], slope}) | ({16{(j < 4) ? output_two[j % 4] : 1'b0}} & {slope, 1'b0});
        assign row      = multiple ^ {16{output_negate_all[j]}};
        assign placed   = {8'b0, ~row[15], row[14:0]} << (2 * j);

        if (j == 0) begin : g_first
          assign output_rows[1] = placed;
        end else begin : g_next
          assign output_rows[j+1] = placed | ({23'b0, output_negate[j-1]} << (2 * j - 2));
        end
      end

      logic [47:0] output_level1_a;
      logic [47:0] output_level1_b;
      logic [47:0] output_level2;
      logic [47:0] output_level3;
      logic [47:0] output_level4;

      assign output_level1_a = count(output_rows[1], output_rows[2], output_rows[3]);
      assign output_level1_b = count(output_rows[4], output_rows[5], output_rows[0]);
      assign output_level2   = count(output_level1_a[23:0], output_level1_a[47:24], output_level1_b[23:0]);
      assign output_level3   = count(output_level2[23:0], output_level2[47:24], output_level1_b[47:24]);
      assign output_level4   = count(output_level3[23:0], output_level3[47:24], output_rows[6]);

      logic [23:0] output_sum;
      logic [23:0] output_carry;

      always_ff @(posedge clk) begin
        if (clear) begin
          output_sum   <= '0;
          output_carry <= '0;
        end else begin
          output_sum   <= output_level4[23:0];
          output_carry <= output_level4[47:24];
        end
      end

      // ======================================================================
      // Edge 18: output carry-propagate add, result = total / 8192
      // ======================================================================

      logic [23:0] output_total;
      logic [10:0] result;

      assign output_total = prefix_add(output_sum, output_carry);

      always_ff @(posedge clk) begin
        if (clear) begin
          result <= '0;
        end else begin
          result <= output_total[23:13];
        end
      end

      // ======================================================================
      // Edge 19: saturate to 0..255
      // ======================================================================

      logic [7:0] code;

      always_ff @(posedge clk) begin
        if (clear) begin
          code <= '0;
        end else if (result[10]) begin
          code <= 8'd0;
        end else if (result[9:8] != 2'b00) begin
          code <= 8'd255;
        end else begin
          code <= result[7:0];
        end
      end

      assign code_bus[8*k +: 8] = code;
    end
  endgenerate

  // ==========================================================================
  // Edges 20 to 22: balance registers
  // ==========================================================================

  logic [63:0] balance_first;
  logic [63:0] balance_second;

  always_ff @(posedge clk) begin
    if (clear) begin
      balance_first  <= '0;
      balance_second <= '0;
      amp_code       <= '0;
    end else begin
      balance_first  <= code_bus;
      balance_second <= balance_first;
      amp_code       <= balance_second;
    end
  end

endmodule
