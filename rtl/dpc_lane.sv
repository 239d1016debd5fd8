// ============================================================================
// dpc_lane.sv    One lane of the transmit precompensator
// ============================================================================

module dpc_lane #(
  parameter int TAPS = 15
) (
  input  logic        clk_dsp,
  input  logic        clk_ring,
  input  logic        rst_dsp_n,
  input  logic        rst_ring_n,

  input  logic [15:0] frm_data,
  input  logic        frm_valid,

  output logic [63:0] dac_amp,
  output logic [63:0] dac_phase,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets and the data path clock
  // --------------------------------------------------------------------------

  logic reset_dsp;
  logic reset_ring;
  logic run;
  logic phase_invert;
  logic start;
  logic path_clear;
  logic clk_path;

  dpc_reset_sync u_reset_dsp (
    .clk        (clk_dsp),
    .reset_in_n (rst_dsp_n),
    .reset      (reset_dsp)
  );

  dpc_reset_sync u_reset_ring (
    .clk        (clk_ring),
    .reset_in_n (rst_ring_n),
    .reset      (reset_ring)
  );

  assign path_clear = reset_dsp | start;

  dpc_clock_gate u_path_gate (
    .clk         (clk_dsp),
    .enable      (run | path_clear),
    .test_enable (scan_en),
    .gated_clk   (clk_path)
  );

  // Chains are stitched after synthesis
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Control ring, crossing and registers
  // --------------------------------------------------------------------------

  logic        transfer_start;
  logic        transfer_write;
  logic [7:0]  transfer_address;
  logic [15:0] transfer_data;
  logic        dsp_reset_seen;
  logic        transfer_busy;
  logic        transfer_complete;
  logic        transfer_abandoned;
  logic        transfer_was_write;
  logic        transfer_rejected;
  logic [15:0] transfer_fetch_value;

  logic        request;
  logic        acknowledge;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        serve;
  logic        serve_rejected;
  logic [15:0] serve_fetch_value;

  logic        status_dsp_reset;
  logic        status_run;
  logic        status_bist_busy;
  logic        status_bist_done;
  logic [9:0]  status_bist_pass;

  logic [2:0]  fir_shift;
  logic [8:0]  slope_limit;
  logic [6:0]  delay_cycles;
  logic [2:0]  delay_samples;
  logic [7:0]  delay_fraction;

  logic        tap_write;
  logic [4:0]  tap_index;
  logic        tap_is_q;
  logic [11:0] tap_data;

  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_data;

  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [9:0]  bist_pass;
  logic        bist_active;
  logic        bist_data;
  logic        bist_expect;
  logic        bist_clear;
  logic [7:0]  bist_addr;
  logic        table_bist_write;
  logic        table_bist_read;
  logic        table_bist_check;
  logic [6:0]  bist_waddr;
  logic [6:0]  bist_raddr;
  logic        delay_bist_write;
  logic        delay_bist_read;
  logic        delay_bist_check;
  logic [9:0]  bist_fail;

  logic [TAPS*12-1:0] tap_i;
  logic [TAPS*12-1:0] tap_q;
  logic [TAPS*14-1:0] tap3_i;
  logic [TAPS*14-1:0] tap3_q;

  dpc_ring_node u_ring_node (
    .clk_ring             (clk_ring),
    .reset_ring           (reset_ring),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .status_dsp_reset     (status_dsp_reset),
    .status_run           (status_run),
    .status_bist_busy     (status_bist_busy),
    .status_bist_done     (status_bist_done),
    .status_bist_pass     (status_bist_pass),
    .transfer_start       (transfer_start),
    .transfer_write       (transfer_write),
    .transfer_address     (transfer_address),
    .transfer_data        (transfer_data),
    .dsp_reset_seen       (dsp_reset_seen),
    .transfer_busy        (transfer_busy),
    .transfer_complete    (transfer_complete),
    .transfer_abandoned   (transfer_abandoned),
    .transfer_was_write   (transfer_was_write),
    .transfer_rejected    (transfer_rejected),
    .transfer_fetch_value (transfer_fetch_value)
  );

  dpc_handshake u_handshake (
    .clk_ring           (clk_ring),
    .reset_ring         (reset_ring),
    .start              (transfer_start),
    .start_write        (transfer_write),
    .start_address      (transfer_address),
    .start_data         (transfer_data),
    .dsp_reset_seen     (dsp_reset_seen),
    .busy               (transfer_busy),
    .complete           (transfer_complete),
    .abandoned          (transfer_abandoned),
    .held_write         (transfer_was_write),
    .result_rejected    (transfer_rejected),
    .result_fetch_value (transfer_fetch_value),
    .clk_dsp            (clk_dsp),
    .reset_dsp          (reset_dsp),
    .request            (request),
    .acknowledge        (acknowledge),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .serve              (serve),
    .serve_rejected     (serve_rejected),
    .serve_fetch_value  (serve_fetch_value)
  );

  dpc_config #(
    .TAPS (TAPS)
  ) u_config (
    .clk_dsp           (clk_dsp),
    .reset_dsp         (reset_dsp),
    .scan_en           (scan_en),
    .request           (request),
    .acknowledge       (acknowledge),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .serve             (serve),
    .serve_rejected    (serve_rejected),
    .serve_fetch_value (serve_fetch_value),
    .tap_i             (tap_i),
    .tap_q             (tap_q),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .run               (run),
    .start             (start),
    .fir_shift         (fir_shift),
    .slope_limit       (slope_limit),
    .delay_cycles      (delay_cycles),
    .delay_samples     (delay_samples),
    .delay_fraction    (delay_fraction),
    .tap_write         (tap_write),
    .tap_index         (tap_index),
    .tap_is_q          (tap_is_q),
    .tap_data          (tap_data),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_data        (table_data),
    .bist_start        (bist_start),
    .phase_invert      (phase_invert),
    .status_dsp_reset  (status_dsp_reset),
    .status_run        (status_run),
    .status_bist_busy  (status_bist_busy),
    .status_bist_done  (status_bist_done),
    .status_bist_pass  (status_bist_pass)
  );

  dpc_mbist u_mbist (
    .clk_dsp          (clk_dsp),
    .reset_dsp        (reset_dsp),
    .scan_en          (scan_en),
    .start            (bist_start),
    .busy             (bist_busy),
    .done             (bist_done),
    .pass             (bist_pass),
    .bist_active      (bist_active),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_addr        (bist_addr),
    .table_bist_write (table_bist_write),
    .table_bist_read  (table_bist_read),
    .table_bist_check (table_bist_check),
    .bist_waddr       (bist_waddr),
    .bist_raddr       (bist_raddr),
    .delay_bist_write (delay_bist_write),
    .delay_bist_read  (delay_bist_read),
    .delay_bist_check (delay_bist_check),
    .bist_fail        (bist_fail)
  );

  dpc_tap_bank #(
    .TAPS (TAPS)
  ) u_tap_bank (
    .clk       (clk_dsp),
    .reset     (reset_dsp),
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

  // --------------------------------------------------------------------------
  // Data path
  // --------------------------------------------------------------------------

  logic [7:0]   sym_zero;
  logic [7:0]   sym_sign;
  logic [7:0]   sym_mag3;
  logic [127:0] fir_i;
  logic [127:0] fir_q;
  logic [127:0] amp;
  logic [87:0]  angle;
  logic [63:0]  phase_code;
  logic [159:0] window;
  logic [63:0]  amp_code;

  dpc_input u_input (
    .clk       (clk_path),
    .clear     (path_clear),
    .frm_data  (frm_data),
    .frm_valid (frm_valid),
    .sym_zero  (sym_zero),
    .sym_sign  (sym_sign),
    .sym_mag3  (sym_mag3)
  );

  dpc_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk       (clk_path),
    .clear     (path_clear),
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

  dpc_polar u_polar (
    .clk         (clk_path),
    .clk_ram     (clk_dsp),
    .clear       (path_clear),
    .reset       (reset_dsp),
    .scan_en     (scan_en),
    .run         (run),
    .fir_i       (fir_i),
    .fir_q       (fir_q),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_data  (table_data),
    .bist_active (bist_active),
    .bist_write  (table_bist_write),
    .bist_read   (table_bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (table_bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7:0]),
    .amp         (amp),
    .angle       (angle)
  );

  dpc_unwrap u_unwrap (
    .clk         (clk_path),
    .clear       (path_clear),
    .slope_limit (slope_limit),
    .angle       (angle),
    .phase_code  (phase_code)
  );

  dpc_delay_line u_delay_line (
    .clk           (clk_path),
    .clk_ram       (clk_dsp),
    .clear         (path_clear),
    .reset         (reset_dsp),
    .scan_en       (scan_en),
    .run           (run),
    .delay_cycles  (delay_cycles),
    .delay_samples (delay_samples),
    .amp           (amp),
    .bist_active   (bist_active),
    .bist_write    (delay_bist_write),
    .bist_read     (delay_bist_read),
    .bist_waddr    (bist_waddr),
    .bist_raddr    (bist_raddr),
    .bist_data     (bist_data),
    .bist_check    (delay_bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[9:8]),
    .window        (window)
  );

  dpc_farrow u_farrow (
    .clk            (clk_path),
    .clear          (path_clear),
    .delay_fraction (delay_fraction),
    .window         (window),
    .amp_code       (amp_code)
  );

  dpc_output u_output (
    .clk          (clk_dsp),
    .reset        (reset_dsp),
    .run          (run),
    .start        (start),
    .delay_cycles (delay_cycles),
    .phase_code   (phase_code),
    .phase_invert (phase_invert),
    .amp_code     (amp_code),
    .dac_phase    (dac_phase),
    .dac_amp      (dac_amp)
  );

endmodule
