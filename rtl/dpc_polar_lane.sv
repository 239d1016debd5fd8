// ============================================================================
// dpc_polar_lane.sv    One sample's table lookup and CORDIC angle
// ============================================================================

module dpc_polar_lane (
  input  logic        clk,
  input  logic        clk_ram,
  input  logic        clear,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        run,

  input  logic [15:0] fir_i,
  input  logic [15:0] fir_q,

  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_data,

  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,

  output logic [15:0] amp,
  output logic [10:0] angle
);

  // Rotation angles atan(2^-i) in 2^-16 turn
  localparam logic signed [15:0] ALPHA_2 = 16'sd2555;
  localparam logic signed [15:0] ALPHA_3 = 16'sd1297;
  localparam logic signed [15:0] ALPHA_4 = 16'sd651;
  localparam logic signed [15:0] ALPHA_5 = 16'sd326;
  localparam logic signed [15:0] ALPHA_6 = 16'sd163;
  localparam logic signed [15:0] ALPHA_7 = 16'sd81;
  localparam logic signed [15:0] ALPHA_8 = 16'sd41;
  localparam logic signed [15:0] ALPHA_9 = 16'sd20;

  // ==========================================================================
  // Micro-rotation
  // ==========================================================================

  function automatic logic [35:0] rotate(
    input logic        [17:0] x,
    input logic signed [17:0] y,
    input logic               clockwise,
    input int                 shift
  );
    logic        [17:0] x_shifted;
    logic signed [17:0] y_shifted;
    logic        [17:0] x_next;
    logic        [17:0] y_next;
    x_shifted = x >> shift;
    y_shifted = y >>> shift;
    if (clockwise) begin
      x_next = x + y_shifted;
      y_next = y - x_shifted;
    end else begin
      x_next = x - y_shifted;
      y_next = y + x_shifted;
    end
    return {x_next, y_next};
  endfunction

  function automatic logic signed [15:0] step(
    input logic               clockwise,
    input logic signed [15:0] alpha
  );
    return clockwise ? alpha : -alpha;
  endfunction

  // ==========================================================================
  // Octant fold and table address (edge 4)
  // ==========================================================================

  logic [14:0] magnitude_i;
  logic [14:0] magnitude_q;
  logic        fold_swap;
  logic [14:0] fold_x;
  logic [14:0] fold_y;
  logic [3:0]  column;
  logic [4:0]  row;
  logic [7:0]  column_base;
  logic [7:0]  row_offset;
  logic [7:0]  address_next;
  logic        input_zero;

  // The +1 of the negation is dropped for -32768, which saturates it to 32767
  assign magnitude_i = fir_i[15] ? (~fir_i[14:0] + {14'd0, |fir_i[14:0]}) : fir_i[14:0];
  assign magnitude_q = fir_q[15] ? (~fir_q[14:0] + {14'd0, |fir_q[14:0]}) : fir_q[14:0];

  assign fold_swap = magnitude_q > magnitude_i;
  assign fold_x    = fold_swap ? magnitude_q : magnitude_i;
  assign fold_y    = fold_swap ? magnitude_i : magnitude_q;

  // Column pair k holds 2k + 1 cells starting at k * k
  assign column       = fold_x[14:11];
  assign row          = {fold_y[14:11], fold_x[10]};
  assign column_base  = column * column;
  assign row_offset   = (row == 5'd0) ? 8'd0 : {3'd0, row - 5'd1};
  assign address_next = column_base + row_offset;

  assign input_zero = (fir_i == 16'd0) && (fir_q == 16'd0);

  logic [7:0]  address;
  logic [14:0] x_4;
  logic [14:0] y_4;
  logic [2:0]  octant_4;
  logic        zero_4;

  always_ff @(posedge clk) begin
    if (clear) begin
      address  <= 8'd0;
      x_4      <= 15'd0;
      y_4      <= 15'd0;
      octant_4 <= 3'd0;
      zero_4   <= 1'b1;
    end else begin
      address  <= address_next;
      x_4      <= fold_x;
      y_4      <= fold_y;
      octant_4 <= {fir_q[15], fir_i[15], fold_swap};
      zero_4   <= input_zero;
    end
  end

  // ==========================================================================
  // Table read (edges 5 and 6)
  // ==========================================================================

  logic [31:0] read_data;

  dpc_table_ram u_table (
    .clk         (clk_ram),
    .reset       (reset),
    .scan_en     (scan_en),
    .func_read   (run),
    .func_addr   (address),
    .load_write  (table_write),
    .load_addr   (table_addr),
    .load_data   (table_data),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .read_data   (read_data)
  );

  logic [14:0] x_5;
  logic [14:0] y_5;
  logic [2:0]  octant_5;
  logic        zero_5;

  always_ff @(posedge clk) begin
    if (clear) begin
      x_5      <= 15'd0;
      y_5      <= 15'd0;
      octant_5 <= 3'd0;
      zero_5   <= 1'b1;
    end else begin
      x_5      <= x_4;
      y_5      <= y_4;
      octant_5 <= octant_4;
      zero_5   <= zero_4;
    end
  end

  // The entry register takes the macro output with only its clear in front.
  // A zero input clears it too, which also hides a stale word after a restart.
  logic [31:0] entry;
  logic [14:0] x_6;
  logic [14:0] y_6;
  logic [2:0]  octant_6;
  logic        zero_6;

  always_ff @(posedge clk) begin
    if (clear || zero_5) begin
      entry <= 32'd0;
    end else begin
      entry <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      x_6      <= 15'd0;
      y_6      <= 15'd0;
      octant_6 <= 3'd0;
      zero_6   <= 1'b1;
    end else begin
      x_6      <= x_5;
      y_6      <= y_5;
      octant_6 <= octant_5;
      zero_6   <= zero_5;
    end
  end

  assign amp = entry[31:16];

  // ==========================================================================
  // CORDIC stage 1 (edge 7): table rotations, repeated atan(1/4)
  // ==========================================================================

  logic        [17:0] x_6a;
  logic signed [17:0] y_6a;
  logic        [17:0] x_6b;
  logic signed [17:0] y_6b;
  logic        [17:0] x_6c;
  logic signed [17:0] y_6c;
  logic               decision_2;
  logic        [17:0] x_6d;
  logic signed [17:0] y_6d;

  assign x_6a = {1'b0, x_6, 2'b00};
  assign y_6a = {1'b0, y_6, 2'b00};

  assign {x_6b, y_6b} = rotate(x_6a, y_6a, entry[0], 1);
  assign {x_6c, y_6c} = rotate(x_6b, y_6b, entry[1], 2);
  assign decision_2   = ~y_6c[17];
  assign {x_6d, y_6d} = rotate(x_6c, y_6c, decision_2, 2);

  logic        [17:0] x_7;
  logic signed [17:0] y_7;
  logic signed [15:0] angle_7;
  logic               decision_2_7;
  logic        [2:0]  octant_7;
  logic               zero_7;

  always_ff @(posedge clk) begin
    if (clear) begin
      x_7          <= 18'd0;
      y_7          <= 18'sd0;
      angle_7      <= 16'sd0;
      decision_2_7 <= 1'b0;
      octant_7     <= 3'd0;
      zero_7       <= 1'b1;
    end else begin
      x_7          <= x_6d;
      y_7          <= y_6d;
      angle_7      <= {{2{entry[15]}}, entry[15:2]};
      decision_2_7 <= decision_2;
      octant_7     <= octant_6;
      zero_7       <= zero_6;
    end
  end

  // ==========================================================================
  // CORDIC stage 2 (edge 8): atan(2^-3) to atan(2^-5)
  // ==========================================================================

  logic               decision_3;
  logic               decision_4;
  logic               decision_5;
  logic        [17:0] x_7a;
  logic signed [17:0] y_7a;
  logic        [17:0] x_7b;
  logic signed [17:0] y_7b;
  logic        [17:0] x_7c;
  logic signed [17:0] y_7c;

  assign decision_3   = ~y_7[17];
  assign {x_7a, y_7a} = rotate(x_7, y_7, decision_3, 3);
  assign decision_4   = ~y_7a[17];
  assign {x_7b, y_7b} = rotate(x_7a, y_7a, decision_4, 4);
  assign decision_5   = ~y_7b[17];
  assign {x_7c, y_7c} = rotate(x_7b, y_7b, decision_5, 5);

  logic        [17:0] x_8;
  logic signed [17:0] y_8;
  logic signed [15:0] angle_8;
  logic        [2:0]  decisions_8;
  logic        [2:0]  octant_8;
  logic               zero_8;

  always_ff @(posedge clk) begin
    if (clear) begin
      x_8         <= 18'd0;
      y_8         <= 18'sd0;
      angle_8     <= 16'sd0;
      decisions_8 <= 3'd0;
      octant_8    <= 3'd0;
      zero_8      <= 1'b1;
    end else begin
      x_8         <= x_7c;
      y_8         <= y_7c;
      angle_8     <= angle_7 + step(decision_2_7, ALPHA_2);
      decisions_8 <= {decision_5, decision_4, decision_3};
      octant_8    <= octant_7;
      zero_8      <= zero_7;
    end
  end

  // ==========================================================================
  // CORDIC stage 3 (edge 9): atan(2^-6) to atan(2^-8), last sign
  // ==========================================================================

  logic               decision_6;
  logic               decision_7;
  logic               decision_8;
  logic               decision_9;
  logic        [17:0] x_8a;
  logic signed [17:0] y_8a;
  logic        [17:0] x_8b;
  logic signed [17:0] y_8b;
  logic        [17:0] x_8b_shifted;
  logic signed [17:0] y_8c;

  assign decision_6   = ~y_8[17];
  assign {x_8a, y_8a} = rotate(x_8, y_8, decision_6, 6);
  assign decision_7   = ~y_8a[17];
  assign {x_8b, y_8b} = rotate(x_8a, y_8a, decision_7, 7);
  assign decision_8   = ~y_8b[17];

  // Only the sign of y is needed after the last rotation, so x is not updated
  assign x_8b_shifted = x_8b >> 8;
  assign y_8c         = decision_8 ? (y_8b - x_8b_shifted) : (y_8b + x_8b_shifted);
  assign decision_9   = ~y_8c[17];

  logic signed [15:0] angle_9;
  logic        [3:0]  decisions_9;
  logic        [2:0]  octant_9;
  logic               zero_9;

  always_ff @(posedge clk) begin
    if (clear) begin
      angle_9     <= 16'sd0;
      decisions_9 <= 4'd0;
      octant_9    <= 3'd0;
      zero_9      <= 1'b1;
    end else begin
      angle_9     <= angle_8 + step(decisions_8[0], ALPHA_3) + step(decisions_8[1], ALPHA_4) + step(decisions_8[2], ALPHA_5);
      decisions_9 <= {decision_9, decision_8, decision_7, decision_6};
      octant_9    <= octant_8;
      zero_9      <= zero_8;
    end
  end

  // ==========================================================================
  // Angle assembly (edge 10)
  // ==========================================================================

  logic signed [15:0] folded_angle;
  logic               octant_swap;
  logic               negative_i;
  logic               negative_q;
  logic               negate;
  logic        [1:0]  quarter_i;
  logic        [1:0]  quarter;
  logic        [15:0] signed_angle;
  logic        [15:0] turn_angle;
  logic        [15:0] rounded_angle;

  assign folded_angle = angle_9 + step(decisions_9[0], ALPHA_6) + step(decisions_9[1], ALPHA_7) + step(decisions_9[2], ALPHA_8) + step(decisions_9[3], ALPHA_9);

  assign octant_swap = octant_9[0];
  assign negative_i  = octant_9[1];
  assign negative_q  = octant_9[2];
  assign negate      = octant_swap ^ negative_i ^ negative_q;
  assign quarter_i   = negative_i ? (2'd2 - {1'b0, octant_swap}) : {1'b0, octant_swap};
  assign quarter     = negative_q ? (2'd0 - quarter_i) : quarter_i;

  assign signed_angle  = negate ? -folded_angle : folded_angle;
  assign turn_angle    = signed_angle + {quarter, 14'd0};
  assign rounded_angle = turn_angle + 16'd16;

  always_ff @(posedge clk) begin
    if (clear || zero_9) begin
      angle <= 11'd0;
    end else begin
      angle <= rounded_angle[15:5];
    end
  end

endmodule
