// ============================================================================
// dpc_mbist.sv    March C- memory BIST for the ten lane macros
// ============================================================================

module dpc_mbist (
  input  logic       clk_dsp,
  input  logic       reset_dsp,
  input  logic       scan_en,
  input  logic       start,

  output logic       busy,
  output logic       done,
  output logic [9:0] pass,

  output logic       bist_active,
  output logic       bist_data,
  output logic       bist_expect,
  output logic       bist_clear,
  output logic [7:0] bist_addr,
  output logic       table_bist_write,
  output logic       table_bist_read,
  output logic       table_bist_check,
  output logic [6:0] bist_waddr,
  output logic [6:0] bist_raddr,
  output logic       delay_bist_write,
  output logic       delay_bist_read,
  output logic       delay_bist_check,
  input  logic [9:0] bist_fail
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // March C- elements, then two cycles for the last compare to reach the
  // wrapper fail flags
  localparam logic [2:0] UP_W0    = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DN_R0_W1 = 3'd3;
  localparam logic [2:0] DN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0    = 3'd5;
  localparam logic [2:0] DRAIN    = 3'd6;
  localparam logic [2:0] CAPTURE  = 3'd7;

  logic       gated_clk;
  logic       gate_enable;

  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;

  logic       paired;
  logic       descending;
  logic       last_address;
  logic       last_step;
  logic [2:0] next_element;
  logic       next_descending;
  logic       read_now;
  logic       write_now;
  logic       read_value;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign gate_enable = reset_dsp || start || busy;

  dpc_clock_gate u_gate (
    .clk         (clk_dsp),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Sequence decode
  // --------------------------------------------------------------------------

  assign paired          = (element == UP_R0_W1) || (element == UP_R1_W0) || (element == DN_R0_W1) || (element == DN_R1_W0);
  assign descending      = (element == DN_R0_W1) || (element == DN_R1_W0);
  assign last_address    = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_step       = last_address && (!paired || write_phase);
  assign next_element    = element + 3'd1;
  assign next_descending = (next_element == DN_R0_W1) || (next_element == DN_R1_W0);

  assign read_now  = busy && ((paired && !write_phase) || (element == UP_R0));
  assign write_now = busy && ((paired && write_phase) || (element == UP_W0));

  // Background written by w1 elements and expected by r1 elements
  assign bist_data  = (element == UP_R0_W1) || (element == DN_R0_W1);
  assign read_value = (element == UP_R1_W0) || (element == DN_R1_W0);

  // --------------------------------------------------------------------------
  // Wrapper ports
  // --------------------------------------------------------------------------

  // The delay register files hold 128 words, so their half of every element
  // is masked for addresses 128 to 255.
  assign bist_active      = busy;
  assign bist_clear       = start;
  assign bist_addr        = address;
  assign table_bist_write = write_now;
  assign table_bist_read  = read_now;
  assign bist_waddr       = address[6:0];
  assign bist_raddr       = address[6:0];
  assign delay_bist_write = write_now && !address[7];
  assign delay_bist_read  = read_now && !address[7];

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // The pass flags are loaded only at the end of a test, at the edge that
  // raises done, and cleared neither by a reset nor by a start, so that they
  // are stable whenever clk_ring can capture them. A reset or a start clears
  // done, and clk_ring shows no result while its synchronized done is low.

  always_ff @(posedge gated_clk) begin
    if (reset_dsp) begin
      busy             <= 1'b0;
      done             <= 1'b0;
      element          <= UP_W0;
      address          <= 8'd0;
      write_phase      <= 1'b0;
      table_bist_check <= 1'b0;
      delay_bist_check <= 1'b0;
      bist_expect      <= 1'b0;
    end else if (start) begin
      busy             <= 1'b1;
      done             <= 1'b0;
      element          <= UP_W0;
      address          <= 8'd0;
      write_phase      <= 1'b0;
      table_bist_check <= 1'b0;
      delay_bist_check <= 1'b0;
      bist_expect      <= 1'b0;
    end else if (busy) begin
      table_bist_check <= read_now;
      delay_bist_check <= read_now && !address[7];
      bist_expect      <= read_value;

      if (element == CAPTURE) begin
        busy    <= 1'b0;
        done    <= 1'b1;
        pass    <= ~bist_fail;
        element <= UP_W0;
      end else if (element == DRAIN) begin
        element <= CAPTURE;
      end else if (last_step) begin
        element     <= next_element;
        address     <= next_descending ? 8'd255 : 8'd0;
        write_phase <= 1'b0;
      end else if (paired && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        address     <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

endmodule
