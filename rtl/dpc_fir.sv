// ============================================================================
// dpc_fir.sv    Complex FIR on PAM4 symbols, eight samples a cycle
// ============================================================================

module dpc_fir #(
  parameter int TAPS = 15
) (
  input  logic               clk,
  input  logic               clear,
  input  logic [7:0]         sym_zero,
  input  logic [7:0]         sym_sign,
  input  logic [7:0]         sym_mag3,
  input  logic [TAPS*12-1:0] tap_i,
  input  logic [TAPS*12-1:0] tap_q,
  input  logic [TAPS*14-1:0] tap3_i,
  input  logic [TAPS*14-1:0] tap3_q,
  input  logic [2:0]         fir_shift,
  output logic [127:0]       fir_i,
  output logic [127:0]       fir_q
);

  // ==========================================================================
  // Tree shape
  // ==========================================================================

  // Each tree reduces TAPS product rows and one offset row with rows of
  // 3:2 counters, about 120 ps a level at SS with the FAx1 output inverter.
  // Stage 1 holds the select and LEVELS/2 levels, stage 2 the rest.

  function automatic int rows_after(int levels);
    int rows;
    rows = TAPS + 1;
    for (int i = 0; i < levels; i++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int adders_before(int levels);
    int rows;
    int adders;
    rows = TAPS + 1;
    adders = 0;
    for (int i = 0; i < levels; i++) begin
      adders = adders + rows / 3;
      rows = 2 * (rows / 3) + rows % 3;
    end
    return adders;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int WIDTH   = 19;
  localparam int ROWS    = TAPS + 1;
  localparam int LEVELS  = level_count();
  localparam int HISTORY = TAPS - 1;
  localparam int WINDOW  = TAPS + 7;
  localparam int SPLIT   = LEVELS / 2;
  localparam int PREFIX_LEVELS = 5;

  // Products enter with their bit 13 inverted, so the sign extension of
  // every row folds into this one constant (-TAPS * 2^13 modulo 2^19).
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'((1 << WIDTH) - TAPS * (1 << 13));

  // ==========================================================================
  // Symbol history
  // ==========================================================================

  // The history holds the decoded selects rather than the triples, so only
  // the eight new symbols are decoded and the older ones drive their product
  // selects straight from the flops.
  logic [7:0]         new_single;
  logic [7:0]         new_triple;
  logic [7:0]         new_negate;
  logic [HISTORY-1:0] history_single;
  logic [HISTORY-1:0] history_triple;
  logic [HISTORY-1:0] history_negate;
  logic [WINDOW-1:0]  pick_single;
  logic [WINDOW-1:0]  pick_triple;
  logic [WINDOW-1:0]  negate;

  assign new_single = ~sym_zero & ~sym_mag3;
  assign new_triple = ~sym_zero & sym_mag3;
  assign new_negate = ~sym_zero & sym_sign;

  assign pick_single = {new_single, history_single};
  assign pick_triple = {new_triple, history_triple};
  assign negate      = {new_negate, history_negate};

  always_ff @(posedge clk) begin
    if (clear) begin
      history_single <= '0;
      history_triple <= '0;
      history_negate <= '0;
    end else begin
      history_single <= pick_single[WINDOW-1 -: HISTORY];
      history_triple <= pick_triple[WINDOW-1 -: HISTORY];
      history_negate <= negate[WINDOW-1 -: HISTORY];
    end
  end

  // Negate flags for the carry slots of the stage 2 counters
  logic [WINDOW-1:0] negate_delayed;

  always_ff @(posedge clk) begin
    if (clear) begin
      negate_delayed <= '0;
    end else begin
      negate_delayed <= negate;
    end
  end

  logic round_up;

  assign round_up = (fir_shift == 3'd0);

  // ==========================================================================
  // Trees, one per lane and component
  // ==========================================================================

  genvar k;
  genvar part;
  genvar j;
  genvar level;
  genvar g;
  genvar r;

  generate
    for (k = 0; k < 8; k++) begin : g_lane
      for (part = 0; part < 2; part++) begin : g_part
        logic [TAPS*12-1:0] taps;
        logic [TAPS*14-1:0] triples;
        logic [TAPS-1:0]    correction;
        logic [WIDTH-1:0]   products [0:ROWS-1];

        if (part == 0) begin : g_i
          assign taps    = tap_i;
          assign triples = tap3_i;
        end else begin : g_q
          assign taps    = tap_q;
          assign triples = tap3_q;
        end

        // Product select
        // A negative product enters as the ones' complement, and its +1 goes
        // into bit 0 of a carry row further down the tree.
        for (j = 0; j < TAPS; j++) begin : g_product
          localparam int M = TAPS - 1 + k - j;
          logic [13:0] single;
          logic [13:0] magnitude;

          assign single        = {{2{taps[12*j+11]}}, taps[12*j +: 12]};
          assign magnitude     = ({14{pick_single[M]}} & single) | ({14{pick_triple[M]}} & triples[14*j +: 14]);
          assign correction[j] = negate[M];

          // Tap 0 keeps bit 0 uncomplemented and moves its +1 to bit 1 of
          // the offset row, which frees a bit 0 slot for the rounding bit.
          if (j == 0) begin : g_first
            assign products[0] = {5'b0, ~(magnitude[13] ^ negate[M]), magnitude[12:1] ^ {12{negate[M]}}, magnitude[0]};
          end else begin : g_other
            assign products[j] = {5'b0, ~(magnitude[13] ^ negate[M]), magnitude[12:0] ^ {13{negate[M]}}};
          end
        end

        // Offset row
        logic first_carry;

        assign first_carry    = negate[TAPS-1+k] & ~taps[0];
        assign products[TAPS] = {OFFSET[WIDTH-1:2], first_carry, correction[1]};

        // Counter levels
        // The first SPLIT levels run in stage 1 and the rest in stage 2. The
        // last counter takes the rounding bit in its carry slot.
        for (level = 0; level < LEVELS; level++) begin : g_level
          localparam int INPUTS  = rows_after(level);
          localparam int GROUPS  = INPUTS / 3;
          localparam int OUTPUTS = INPUTS - GROUPS;
          localparam int FIRST   = adders_before(level);
          logic [WIDTH-1:0] rows_in  [0:INPUTS-1];
          logic [WIDTH-1:0] rows_out [0:OUTPUTS-1];

          for (r = 0; r < INPUTS; r++) begin : g_input
            if (level == 0) begin : g_products
              assign rows_in[r] = products[r];
            end else if (level == SPLIT) begin : g_registered
              assign rows_in[r] = g_level[level-1].g_edge1.stage1_rows[r];
            end else begin : g_previous
              assign rows_in[r] = g_level[level-1].rows_out[r];
            end
          end

          for (g = 0; g < GROUPS; g++) begin : g_adder
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;
            logic [WIDTH-2:0] majority;
            logic             slot;

            assign a        = rows_in[3*g];
            assign b        = rows_in[3*g+1];
            assign c        = rows_in[3*g+2];
            assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

            if (FIRST + g == TAPS - 2) begin : g_round
              assign slot = round_up;
            end else if (level < SPLIT) begin : g_early
              assign slot = correction[FIRST+g+2];
            end else begin : g_late
              assign slot = negate_delayed[TAPS-1+k-(FIRST+g+2)];
            end

            assign rows_out[2*g]   = a ^ b ^ c;
            assign rows_out[2*g+1] = {majority, slot};
          end

          for (r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
            assign rows_out[r-GROUPS] = rows_in[r];
          end

          // Edge 1
          if (level == SPLIT - 1) begin : g_edge1
            logic [WIDTH-1:0] stage1_rows [0:OUTPUTS-1];

            always_ff @(posedge clk) begin
              for (int i = 0; i < OUTPUTS; i++) begin
                if (clear) begin
                  stage1_rows[i] <= '0;
                end else begin
                  stage1_rows[i] <= rows_out[i];
                end
              end
            end
          end
        end

        // Edge 2
        logic [WIDTH-1:0] stage2_sum;
        logic [WIDTH-1:0] stage2_carry;

        always_ff @(posedge clk) begin
          if (clear) begin
            stage2_sum   <= '0;
            stage2_carry <= '0;
          end else begin
            stage2_sum   <= g_level[LEVELS-1].rows_out[0];
            stage2_carry <= g_level[LEVELS-1].rows_out[1];
          end
        end

        // Carry-propagate add
        // Sklansky prefix carries, written out so that adder extraction in
        // synthesis cannot turn this add into a ripple of full adders.
        for (level = 0; level <= PREFIX_LEVELS; level++) begin : g_prefix
          logic [WIDTH-1:0] generate_bits;
          logic [WIDTH-1:0] propagate_bits;

          if (level == 0) begin : g_start
            assign generate_bits  = stage2_sum & stage2_carry;
            assign propagate_bits = stage2_sum ^ stage2_carry;
          end else begin : g_merge
            for (r = 0; r < WIDTH; r++) begin : g_bit
              localparam int SPAN = 1 << (level - 1);
              localparam int LOW  = ((r / SPAN) * SPAN) - 1;

              if ((r / SPAN) % 2 == 1) begin : g_combine
                assign generate_bits[r]  = g_prefix[level-1].generate_bits[r] | (g_prefix[level-1].propagate_bits[r] & g_prefix[level-1].generate_bits[LOW]);
                assign propagate_bits[r] = g_prefix[level-1].propagate_bits[r] & g_prefix[level-1].propagate_bits[LOW];
              end else begin : g_keep
                assign generate_bits[r]  = g_prefix[level-1].generate_bits[r];
                assign propagate_bits[r] = g_prefix[level-1].propagate_bits[r];
              end
            end
          end
        end

        logic [WIDTH-1:0] total;

        assign total = g_prefix[0].propagate_bits ^ {g_prefix[PREFIX_LEVELS].generate_bits[WIDTH-2:0], 1'b0};

        // Edge 3
        logic [WIDTH-1:0] stage3_total;

        always_ff @(posedge clk) begin
          if (clear) begin
            stage3_total <= '0;
          end else begin
            stage3_total <= total;
          end
        end

        // Shift and saturate
        // The rounding bit is already in the total, so shift 0 drops bit 0
        // and the other shifts only move the sum up.
        logic [24:0] scaled;
        logic        overflow;
        logic [15:0] result;

        always_comb begin
          case (fir_shift)
            3'd0:    scaled = {{7{stage3_total[WIDTH-1]}}, stage3_total[WIDTH-1:1]};
            3'd1:    scaled = {{6{stage3_total[WIDTH-1]}}, stage3_total};
            3'd2:    scaled = {{5{stage3_total[WIDTH-1]}}, stage3_total, 1'b0};
            3'd3:    scaled = {{4{stage3_total[WIDTH-1]}}, stage3_total, 2'b0};
            3'd4:    scaled = {{3{stage3_total[WIDTH-1]}}, stage3_total, 3'b0};
            3'd5:    scaled = {{2{stage3_total[WIDTH-1]}}, stage3_total, 4'b0};
            3'd6:    scaled = {stage3_total[WIDTH-1], stage3_total, 5'b0};
            default: scaled = {stage3_total, 6'b0};
          endcase
        end

        assign overflow = (scaled[24:15] != {10{scaled[24]}});
        assign result   = overflow ? {scaled[24], {15{~scaled[24]}}} : scaled[15:0];

        // Edge 4
        logic [15:0] output_reg;

        always_ff @(posedge clk) begin
          if (clear) begin
            output_reg <= '0;
          end else begin
            output_reg <= result;
          end
        end

        if (part == 0) begin : g_out_i
          assign fir_i[16*k +: 16] = output_reg;
        end else begin : g_out_q
          assign fir_q[16*k +: 16] = output_reg;
        end
      end
    end
  endgenerate

endmodule
