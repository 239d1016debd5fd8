// ============================================================================
// dpc_input.sv    Framer input register and PAM4 symbol decode
// ============================================================================

module dpc_input (
  input  logic        clk,
  input  logic        clear,
  input  logic [15:0] frm_data,
  input  logic        frm_valid,
  output logic [7:0]  sym_zero,
  output logic [7:0]  sym_sign,
  output logic [7:0]  sym_mag3
);

  logic [15:0] data_reg;

  // Input register
  always_ff @(posedge clk) begin
    if (clear) begin
      data_reg <= '0;
    end else begin
      data_reg <= frm_data;
    end
  end

  // Gray decode
  // Sign and magnitude follow the raw bits during a gap, and the zero flag
  // overrides them downstream.
  genvar k;
  generate
    for (k = 0; k < 8; k++) begin : g_lane
      logic valid_reg;

      // Each lane holds its own copy of the valid flag, because one flop
      // would drive about a thousand product selects. The keep attribute
      // stops synthesis from merging the eight copies.
      (* keep *)
      always_ff @(posedge clk) begin
        if (clear) begin
          valid_reg <= 1'b0;
        end else begin
          valid_reg <= frm_valid;
        end
      end

      assign sym_zero[k] = ~valid_reg;
      assign sym_sign[k] = ~data_reg[2*k+1];
      assign sym_mag3[k] = ~data_reg[2*k];
    end
  endgenerate

endmodule
