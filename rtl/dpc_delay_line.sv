// ============================================================================
// dpc_delay_line.sv    Whole-cycle and whole-sample alignment delay
// ============================================================================

module dpc_delay_line (
  input  logic         clk,
  input  logic         clk_ram,
  input  logic         clear,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         run,
  input  logic [6:0]   delay_cycles,
  input  logic [2:0]   delay_samples,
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

  output logic [159:0] window
);

  // --------------------------------------------------------------------------
  // Edge 9: write register, edge 10: read address register
  // --------------------------------------------------------------------------

  // The read address trails the write address by Dc + 1 at every RAM edge,
  // so word c is read at the edge that writes word c + Dc + 1. At Dc = 127
  // both ports address one word, and the RAM returns the old word.
  logic [6:0]   write_pointer;
  logic [6:0]   write_address;
  logic [127:0] write_data;
  logic [6:0]   read_address;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      write_address <= '0;
      write_data    <= '0;
      read_address  <= '0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
      write_address <= write_pointer;
      write_data    <= amp;
      read_address  <= write_address - delay_cycles;
    end
  end

  // --------------------------------------------------------------------------
  // Edges 10 and 11: delay SRAMs, lanes 0..3 and 4..7
  // --------------------------------------------------------------------------

  logic [127:0] read_data;

  dpc_delay_ram u_ram_low (
    .clk         (clk_ram),
    .reset       (reset),
    .scan_en     (scan_en),
    .func_write  (run),
    .func_waddr  (write_address),
    .func_wdata  (write_data[63:0]),
    .func_read   (run),
    .func_raddr  (read_address),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_waddr  (bist_waddr),
    .bist_raddr  (bist_raddr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0]),
    .read_data   (read_data[63:0])
  );

  dpc_delay_ram u_ram_high (
    .clk         (clk_ram),
    .reset       (reset),
    .scan_en     (scan_en),
    .func_write  (run),
    .func_waddr  (write_address),
    .func_wdata  (write_data[127:64]),
    .func_read   (run),
    .func_raddr  (read_address),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_waddr  (bist_waddr),
    .bist_raddr  (bist_raddr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1]),
    .read_data   (read_data[127:64])
  );

  // --------------------------------------------------------------------------
  // Edge 12: read register and the two older words
  // --------------------------------------------------------------------------

  // Consecutive cycles read consecutive words, so the older samples that the
  // window needs are kept in registers instead of a second read.
  logic [127:0] read_word;
  logic [127:0] previous_word;
  logic [15:0]  oldest_sample;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_word     <= '0;
      previous_word <= '0;
      oldest_sample <= '0;
    end else begin
      read_word     <= read_data;
      previous_word <= read_word;
      oldest_sample <= previous_word[127:112];
    end
  end

  // --------------------------------------------------------------------------
  // Edge 13: window select
  // --------------------------------------------------------------------------

  // Span sample s is x[8(c - Dc) - 9 + s], and the window starts at 7 - Ds
  logic [271:0] span;
  logic [2:0]   start;

  assign span  = {read_word, previous_word, oldest_sample};
  assign start = ~delay_samples;

  always_ff @(posedge clk) begin
    if (clear) begin
      window <= '0;
    end else begin
      window <= span[16*start +: 160];
    end
  end

endmodule
