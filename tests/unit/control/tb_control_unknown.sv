// ============================================================================
// tb_control_unknown.sv    Four-state check of control outputs after reset
// ============================================================================

`timescale 1ps/1ps

module tb_control_unknown;

  logic        clk_ring = 1'b0;
  logic        clk_dsp = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  int          errors = 0;

  always #4000 clk_ring = ~clk_ring;

  initial begin
    #137;
    forever begin
      #471 clk_dsp = 1'b1;
      #470 clk_dsp = 1'b0;
    end
  end

  control_strip lane (
    .clk_ring       (clk_ring),
    .clk_dsp        (clk_dsp),
    .rst_ring_n     (rst_ring_n),
    .rst_dsp_n      (rst_dsp_n),
    .scan_en        (1'b0),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  task automatic expect_known(input logic [63:0] value, input string name);
    if ($isunknown(value)) begin
      errors++;
      $display("ERROR: %s is unknown after reset (%b)", name, value);
    end
  endtask

  // Resets of the minimum length, four ring cycles, from an unknown start
  initial begin
    #1000;
    #32000;
    rst_ring_n = 1'b1;
    rst_dsp_n  = 1'b1;
    #40000;
    expect_known({47'd0, ring_out_valid, ring_out_data}, "ring output");
    expect_known(lane.u_ring_node.ring_read_value, "ring register read");
    expect_known({lane.u_ring_node.overrun, lane.u_ring_node.rejected, lane.u_ring_node.lost,
                  lane.u_ring_node.fetch_valid, lane.u_ring_node.fetch_data}, "ring status");
    expect_known({lane.transfer_busy, lane.request, lane.acknowledge, lane.request_address, lane.request_data},
                 "handshake");
    expect_known({lane.run, lane.start, lane.fir_shift, lane.slope_limit, lane.delay_cycles,
                  lane.delay_samples, lane.delay_fraction}, "configuration");
    expect_known({lane.tap_write, lane.tap_index, lane.tap_is_q, lane.tap_data, lane.table_write,
                  lane.table_addr}, "tap and table strobes");
    expect_known(lane.table_data, "table data");
    expect_known({lane.bist_start, lane.bist_busy, lane.bist_done, lane.bist_active,
                  lane.table_bist_write, lane.table_bist_read, lane.table_bist_check, lane.delay_bist_write,
                  lane.delay_bist_read, lane.delay_bist_check, lane.bist_fail}, "BIST");

    // The pass flags and the transfer result words are loaded only at the end
    // of a test and on a served request, so they stay unknown until then. The
    // ring shows them only through these registers.
    expect_known({lane.u_ring_node.bist_done_shown, lane.u_ring_node.bist_pass_shown,
                  lane.u_ring_node.bist_pass_held}, "BIST results in clk_ring");
    expect_known({lane.status_dsp_reset, lane.status_run, lane.status_bist_busy, lane.status_bist_done},
                 "status");
    if (errors != 0) begin
      $display("TEST FAILED with %0d errors", errors);
      $fatal(1);
    end
    $display("TEST PASSED");
    $finish;
  end

endmodule
