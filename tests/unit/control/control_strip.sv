// ============================================================================
// control_strip.sv    One lane's control strip and macros for benches
// ============================================================================

module control_strip #(
  parameter int TAPS = 23
) (
  input  logic        clk_ring,
  input  logic        clk_dsp,
  input  logic        rst_ring_n,
  input  logic        rst_dsp_n,
  input  logic        scan_en,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic              reset_ring;
  logic              reset_dsp;

  logic              status_dsp_reset;
  logic              status_run;
  logic              status_bist_busy;
  logic              status_bist_done;
  logic [9:0]        status_bist_pass;

  logic              transfer_start;
  logic              transfer_write;
  logic [7:0]        transfer_address;
  logic [15:0]       transfer_data;
  logic              dsp_reset_seen;
  logic              transfer_busy;
  logic              transfer_complete;
  logic              transfer_abandoned;
  logic              transfer_was_write;
  logic              transfer_rejected;
  logic [15:0]       transfer_fetch_value;

  logic              request;
  logic              acknowledge;
  logic              request_write;
  logic [7:0]        request_address;
  logic [15:0]       request_data;
  logic              serve;
  logic              serve_rejected;
  logic [15:0]       serve_fetch_value;

  logic [TAPS*12-1:0] tap_i;
  logic [TAPS*12-1:0] tap_q;

  logic              run;
  logic              start;
  logic [2:0]        fir_shift;
  logic [8:0]        slope_limit;
  logic [6:0]        delay_cycles;
  logic [2:0]        delay_samples;
  logic [7:0]        delay_fraction;
  logic              tap_write;
  logic [4:0]        tap_index;
  logic              tap_is_q;
  logic [11:0]       tap_data;
  logic              table_write;
  logic [7:0]        table_addr;
  logic [31:0]       table_data;
  logic              bist_start;

  logic              bist_busy;
  logic              bist_done;
  logic [9:0]        bist_pass;
  logic              bist_active;
  logic              bist_data;
  logic              bist_expect;
  logic              bist_clear;
  logic [7:0]        bist_addr;
  logic              table_bist_write;
  logic              table_bist_read;
  logic              table_bist_check;
  logic [6:0]        bist_waddr;
  logic [6:0]        bist_raddr;
  logic              delay_bist_write;
  logic              delay_bist_read;
  logic              delay_bist_check;
  logic [9:0]        bist_fail;

  logic [31:0]       table_read_data [8];
  logic [63:0]       delay_read_data [2];

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  dpc_reset_sync u_reset_ring (
    .clk        (clk_ring),
    .reset_in_n (rst_ring_n),
    .reset      (reset_ring)
  );

  dpc_reset_sync u_reset_dsp (
    .clk        (clk_dsp),
    .reset_in_n (rst_dsp_n),
    .reset      (reset_dsp)
  );

  // --------------------------------------------------------------------------
  // Control units
  // --------------------------------------------------------------------------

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

  // --------------------------------------------------------------------------
  // Tap bank stand-in
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      tap_i <= '0;
      tap_q <= '0;
    end else if (tap_write) begin
      if (tap_is_q) begin
        tap_q[12*tap_index +: 12] <= tap_data;
      end else begin
        tap_i[12*tap_index +: 12] <= tap_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar m = 0; m < 8; m++) begin : g_table
    dpc_table_ram u_table_ram (
      .clk         (clk_dsp),
      .reset       (reset_dsp),
      .scan_en     (scan_en),
      .func_read   (1'b0),
      .func_addr   (8'd0),
      .load_write  (table_write),
      .load_addr   (table_addr),
      .load_data   (table_data),
      .bist_active (bist_active),
      .bist_write  (table_bist_write),
      .bist_read   (table_bist_read),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (table_bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[m]),
      .read_data   (table_read_data[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_delay
    dpc_delay_ram u_delay_ram (
      .clk         (clk_dsp),
      .reset       (reset_dsp),
      .scan_en     (scan_en),
      .func_write  (1'b0),
      .func_waddr  (7'd0),
      .func_wdata  (64'd0),
      .func_read   (1'b0),
      .func_raddr  (7'd0),
      .bist_active (bist_active),
      .bist_write  (delay_bist_write),
      .bist_read   (delay_bist_read),
      .bist_waddr  (bist_waddr),
      .bist_raddr  (bist_raddr),
      .bist_data   (bist_data),
      .bist_check  (delay_bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[8+m]),
      .read_data   (delay_read_data[m])
    );
  end

endmodule
