// ============================================================================
// dpc_tap_bank.sv    FIR tap registers with stored triples
// ============================================================================

module dpc_tap_bank #(
  parameter int TAPS = 15
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               tap_write,
  input  logic [4:0]         tap_index,
  input  logic               tap_is_q,
  input  logic [11:0]        tap_data,
  output logic [TAPS*12-1:0] tap_i,
  output logic [TAPS*12-1:0] tap_q,
  output logic [TAPS*14-1:0] tap3_i,
  output logic [TAPS*14-1:0] tap3_q
);

  // Triple of the written tap
  logic [13:0] data_wide;
  logic [13:0] data_triple;

  assign data_wide   = {{2{tap_data[11]}}, tap_data};
  assign data_triple = data_wide + {data_wide[12:0], 1'b0};

  // One gate per tap component
  genvar j;
  generate
    for (j = 0; j < TAPS; j++) begin : g_tap
      logic        select_i;
      logic        select_q;
      logic        clock_i;
      logic        clock_q;
      logic [11:0] value_i;
      logic [11:0] value_q;
      logic [13:0] triple_i;
      logic [13:0] triple_q;

      assign select_i = tap_write & (tap_index == j) & ~tap_is_q;
      assign select_q = tap_write & (tap_index == j) & tap_is_q;

      dpc_clock_gate u_gate_i (
        .clk         (clk),
        .enable      (select_i | reset),
        .test_enable (scan_en),
        .gated_clk   (clock_i)
      );

      dpc_clock_gate u_gate_q (
        .clk         (clk),
        .enable      (select_q | reset),
        .test_enable (scan_en),
        .gated_clk   (clock_q)
      );

      always_ff @(posedge clock_i) begin
        if (reset) begin
          value_i  <= '0;
          triple_i <= '0;
        end else begin
          value_i  <= tap_data;
          triple_i <= data_triple;
        end
      end

      always_ff @(posedge clock_q) begin
        if (reset) begin
          value_q  <= '0;
          triple_q <= '0;
        end else begin
          value_q  <= tap_data;
          triple_q <= data_triple;
        end
      end

      assign tap_i[12*j +: 12]  = value_i;
      assign tap_q[12*j +: 12]  = value_q;
      assign tap3_i[14*j +: 14] = triple_i;
      assign tap3_q[14*j +: 14] = triple_q;
    end
  endgenerate

endmodule
