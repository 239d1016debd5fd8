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

  // --------------------------------------------------------------------------
  // Booth digits of the static fraction
  // --------------------------------------------------------------------------

  // Step 13 multiplies by -(256 - mu) and step 14 by mu. Both are radix-4
  // Booth recoded once here and registered, because mu is static while running.
  logic [9:0]  complement;
  logic [9:0]  fraction;
  logic [10:0] complement_bits;
  logic [10:0] fraction_bits;
  logic [4:0]  first_one_next;
  logic [4:0]  first_two_next;
  logic [4:0]  first_negate_next;
  logic [4:0]  second_one_next;
  logic [4:0]  second_two_next;
  logic [4:0]  second_negate_next;
  logic [21:0] first_constant_next;
  logic [23:0] second_constant_next;

  assign complement      = 10'd256 - {2'b00, delay_fraction};
  assign fraction        = {2'b00, delay_fraction};
  assign complement_bits = {complement, 1'b0};
  assign fraction_bits   = {fraction, 1'b0};

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      first_one_next[j]     = complement_bits[2*j+1] ^ complement_bits[2*j];
      first_two_next[j]     = (complement_bits[2*j+2] & ~complement_bits[2*j+1] & ~complement_bits[2*j])
                            | (~complement_bits[2*j+2] & complement_bits[2*j+1] & complement_bits[2*j]);
      first_negate_next[j]  = ~complement_bits[2*j+2];
      second_one_next[j]    = fraction_bits[2*j+1] ^ fraction_bits[2*j];
      second_two_next[j]    = (fraction_bits[2*j+2] & ~fraction_bits[2*j+1] & ~fraction_bits[2*j])
                            | (~fraction_bits[2*j+2] & fraction_bits[2*j+1] & fraction_bits[2*j]);
      second_negate_next[j] = fraction_bits[2*j+2];
    end
  end

  // Shared constant rows
  // Step 13: sign offsets of the -g row (-2^20 + 64) and of the five Booth
  // rows (-2^(13+2j)), the Booth negate bits, and the rounding offset
  // 40 - (256 - mu) / 2 that also centres the truncation of g and d2.
  // Step 14: sign offsets -2^(15+2j), negate bits and half a code (4096).
  always_comb begin
    first_constant_next  = 22'd64 - 22'd1048576 + 22'd40 - {13'd0, complement[9:1]};
    second_constant_next = 24'd4096;
    for (int j = 0; j < 5; j++) begin
      first_constant_next  = first_constant_next - (22'd8192 << (2 * j)) + ({21'd0, first_negate_next[j]} << (2 * j));
      second_constant_next = second_constant_next - (24'd32768 << (2 * j)) + ({23'd0, second_negate_next[j]} << (2 * j));
    end
  end

  logic [4:0]  first_one;
  logic [4:0]  first_two;
  logic [4:0]  first_negate;
  logic [4:0]  second_one;
  logic [4:0]  second_two;
  logic [4:0]  second_negate;
  logic [21:0] first_constant;
  logic [23:0] second_constant;

  always_ff @(posedge clk) begin
    if (clear) begin
      first_one       <= '0;
      first_two       <= '0;
      first_negate    <= '0;
      second_one      <= '0;
      second_two      <= '0;
      second_negate   <= '0;
      first_constant  <= '0;
      second_constant <= '0;
    end else begin
      first_one       <= first_one_next;
      first_two       <= first_two_next;
      first_negate    <= first_negate_next;
      second_one      <= second_one_next;
      second_two      <= second_two_next;
      second_negate   <= second_negate_next;
      first_constant  <= first_constant_next;
      second_constant <= second_constant_next;
    end
  end

  // --------------------------------------------------------------------------
  // Edge 12: coefficients
  // --------------------------------------------------------------------------

  // Window sample m is x[8(c - Dc) - Ds - 2 + m], so lane k interpolates
  // between samples k + 2 (newest), k + 1 and k (oldest).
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
      second_difference[k] = {difference[k+1][16], difference[k+1]} - {difference[k][16], difference[k]};
    end
  end

  logic [15:0] c0 [0:7];
  logic [14:0] first [0:7];
  logic [12:0] second [0:7];

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int k = 0; k < 8; k++) begin
        c0[k]     <= '0;
        first[k]  <= '0;
        second[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        c0[k]     <= sample[k+2];
        first[k]  <= difference[k+1][16:2];
        second[k] <= second_difference[k][17:5];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edge 13: first Horner step, slope = -(64 g + (256 - mu) d2) / 128
  // --------------------------------------------------------------------------

  logic [21:0] first_total [0:7];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [13:0] multiple;
      logic [13:0] row;
      first_total[k] = first_constant + {1'b0, first[k][14], ~first[k][13:0], 6'd0};
      for (int j = 0; j < 5; j++) begin
        multiple = 14'd0;
        if (first_one[j]) begin
          multiple = {second[k][12], second[k]};
        end
        if (first_two[j]) begin
          multiple = {second[k], 1'b0};
        end
        row = multiple ^ {14{first_negate[j]}};
        first_total[k] = first_total[k] + ({8'd0, ~row[13], row[12:0]} << (2 * j));
      end
    end
  end

  logic [15:0] c0_delayed [0:7];
  logic [14:0] slope [0:7];

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int k = 0; k < 8; k++) begin
        c0_delayed[k] <= '0;
        slope[k]      <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        c0_delayed[k] <= c0[k];
        slope[k]      <= first_total[k][21:7];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edge 14: second Horner step, (32 c0 + mu slope + 4096) / 8192
  // --------------------------------------------------------------------------

  logic [23:0] second_total [0:7];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [15:0] multiple;
      logic [15:0] row;
      second_total[k] = second_constant + {3'd0, c0_delayed[k], 5'd0};
      for (int j = 0; j < 5; j++) begin
        multiple = 16'd0;
        if (second_one[j]) begin
          multiple = {slope[k][14], slope[k]};
        end
        if (second_two[j]) begin
          multiple = {slope[k], 1'b0};
        end
        row = multiple ^ {16{second_negate[j]}};
        second_total[k] = second_total[k] + ({8'd0, ~row[15], row[14:0]} << (2 * j));
      end
    end
  end

  logic [10:0] result [0:7];

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int k = 0; k < 8; k++) begin
        result[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        result[k] <= second_total[k][23:13];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edge 15: saturate to 0..255, edge 16: balance register
  // --------------------------------------------------------------------------

  logic [7:0] code [0:7];

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int k = 0; k < 8; k++) begin
        code[k] <= '0;
      end
      amp_code <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (result[k][10]) begin
          code[k] <= 8'd0;
        end else if (result[k][9:8] != 2'b00) begin
          code[k] <= 8'd255;
        end else begin
          code[k] <= result[k][7:0];
        end
        amp_code[8*k +: 8] <= code[k];
      end
    end
  end

endmodule
