// ============================================================================
// fir_unit_tb.sv    Input, tap bank and FIR against vector files
// ============================================================================

module fir_unit_tb #(
  parameter int TAPS = 23
);

  logic               clk;
  logic               clk_path;
  logic               reset;
  logic               clear;
  logic               run;
  logic               scan_en;
  logic [15:0]        frm_data;
  logic               frm_valid;
  logic               tap_write;
  logic [4:0]         tap_index;
  logic               tap_is_q;
  logic [11:0]        tap_data;
  logic [2:0]         fir_shift;
  logic [7:0]         sym_zero;
  logic [7:0]         sym_sign;
  logic [7:0]         sym_mag3;
  logic [TAPS*12-1:0] tap_i;
  logic [TAPS*12-1:0] tap_q;
  logic [TAPS*14-1:0] tap3_i;
  logic [TAPS*14-1:0] tap3_q;
  logic [127:0]       fir_i;
  logic [127:0]       fir_q;

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  dpc_clock_gate u_path_gate (
    .clk         (clk),
    .enable      (run | clear),
    .test_enable (scan_en),
    .gated_clk   (clk_path)
  );

  // Units
  dpc_input u_input (
    .clk       (clk_path),
    .clear     (clear),
    .frm_data  (frm_data),
    .frm_valid (frm_valid),
    .sym_zero  (sym_zero),
    .sym_sign  (sym_sign),
    .sym_mag3  (sym_mag3)
  );

  dpc_tap_bank #(.TAPS(TAPS)) u_tap_bank (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .tap_write (tap_write),
    .tap_index (tap_index),
    .tap_is_q  (tap_is_q),
    .tap_data  (tap_data),
    .tap_i     (tap_i),
    .tap_q     (tap_q),
    .tap3_i    (tap3_i),
    .tap3_q    (tap3_q)
  );

  dpc_fir #(.TAPS(TAPS)) u_fir (
    .clk       (clk_path),
    .clear     (clear),
    .sym_zero  (sym_zero),
    .sym_sign  (sym_sign),
    .sym_mag3  (sym_mag3),
    .tap_i     (tap_i),
    .tap_q     (tap_q),
    .tap3_i    (tap3_i),
    .tap3_q    (tap3_q),
    .fir_shift (fir_shift),
    .fir_i     (fir_i),
    .fir_q     (fir_q)
  );

  // Vector files
  // One stimulus line is applied for one cycle, and the outputs are written
  // just after the edge that ends it.
  int    stimulus_file;
  int    result_file;
  int    fields;
  string stimulus_path;
  string result_path;

  initial begin
    scan_en   = 1'b0;
    reset     = 1'b1;
    clear     = 1'b1;
    run       = 1'b0;
    frm_data  = '0;
    frm_valid = 1'b0;
    tap_write = 1'b0;
    tap_index = '0;
    tap_is_q  = 1'b0;
    tap_data  = '0;
    fir_shift = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "no +stimulus");
    end
    if (!$value$plusargs("result=%s", result_path)) begin
      $fatal(1, "no +result");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    result_file   = $fopen(result_path, "w");
    if (stimulus_file == 0 || result_file == 0) begin
      $fatal(1, "cannot open vector files");
    end
    @(negedge clk);
    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h %h\n",
                       reset, clear, run, scan_en, frm_valid, frm_data,
                       tap_write, tap_index, tap_is_q, tap_data, fir_shift);
      if (fields != 11) begin
        $fatal(1, "bad stimulus line");
      end
      @(posedge clk);
      #1;
      $fwrite(result_file, "%h %h %h %h %h %h %h %h %h\n",
              sym_zero, sym_sign, sym_mag3, fir_i, fir_q, tap_i, tap_q, tap3_i, tap3_q);
      @(negedge clk);
    end
    $fclose(result_file);
    $finish;
  end

endmodule
