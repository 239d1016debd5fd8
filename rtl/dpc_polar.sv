// ============================================================================
// dpc_polar.sv    Polar conversion of eight samples a cycle
// ============================================================================

module dpc_polar (
  input  logic         clk,
  input  logic         clk_ram,
  input  logic         clear,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         run,

  input  logic [127:0] fir_i,
  input  logic [127:0] fir_q,

  input  logic         table_write,
  input  logic [7:0]   table_addr,
  input  logic [31:0]  table_data,

  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail,

  output logic [127:0] amp,
  output logic [87:0]  angle
);

  for (genvar k = 0; k < 8; k++) begin : g_lane
    dpc_polar_lane u_lane (
      .clk         (clk),
      .clk_ram     (clk_ram),
      .clear       (clear),
      .reset       (reset),
      .scan_en     (scan_en),
      .run         (run),
      .fir_i       (fir_i[16*k +: 16]),
      .fir_q       (fir_q[16*k +: 16]),
      .table_write (table_write),
      .table_addr  (table_addr),
      .table_data  (table_data),
      .bist_active (bist_active),
      .bist_write  (bist_write),
      .bist_read   (bist_read),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[k]),
      .amp         (amp[16*k +: 16]),
      .angle       (angle[11*k +: 11])
    );
  end

endmodule
