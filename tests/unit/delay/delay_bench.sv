// ============================================================================
// delay_bench.sv    Unit bench top for the delay line and Farrow
// ============================================================================

module delay_bench (
  input  logic         clk_path,
  input  logic         clk_ram,
  input  logic         reset,
  input  logic         clear,
  input  logic         run,
  input  logic [6:0]   delay_cycles,
  input  logic [2:0]   delay_samples,
  input  logic [7:0]   delay_fraction,
  input  logic [127:0] amp,
  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [6:0]   bist_waddr,
  input  logic [6:0]   bist_raddr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail,
  output logic [63:0]  amp_code
);

  logic [159:0] window;

  dpc_delay_line u_delay_line (
    .clk           (clk_path),
    .clk_ram       (clk_ram),
    .clear         (clear),
    .reset         (reset),
    .scan_en       (1'b0),
    .run           (run),
    .delay_cycles  (delay_cycles),
    .delay_samples (delay_samples),
    .amp           (amp),
    .bist_active   (bist_active),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_waddr    (bist_waddr),
    .bist_raddr    (bist_raddr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .window        (window)
  );

  dpc_farrow u_farrow (
    .clk            (clk_path),
    .clear          (clear),
    .delay_fraction (delay_fraction),
    .window         (window),
    .amp_code       (amp_code)
  );

endmodule
