// ============================================================================
// dpc_config.sv    clk_dsp configuration registers and transfer service
// ============================================================================

module dpc_config #(
  parameter int TAPS = 15
) (
  input  logic                 clk_dsp,
  input  logic                 reset_dsp,
  input  logic                 scan_en,

  input  logic                 request,
  input  logic                 acknowledge,
  input  logic                 request_write,
  input  logic [7:0]           request_address,
  input  logic [15:0]          request_data,
  output logic                 serve,
  output logic                 serve_rejected,
  output logic [15:0]          serve_fetch_value,

  input  logic [TAPS*12-1:0]   tap_i,
  input  logic [TAPS*12-1:0]   tap_q,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic [9:0]           bist_pass,

  output logic                 run,
  output logic                 start,
  output logic [2:0]           fir_shift,
  output logic [8:0]           slope_limit,
  output logic [6:0]           delay_cycles,
  output logic [2:0]           delay_samples,
  output logic [7:0]           delay_fraction,

  output logic                 tap_write,
  output logic [4:0]           tap_index,
  output logic                 tap_is_q,
  output logic [11:0]          tap_data,

  output logic                 table_write,
  output logic [7:0]           table_addr,
  output logic [31:0]          table_data,

  output logic                 bist_start,

  output logic                 phase_invert,

  output logic                 status_dsp_reset,
  output logic                 status_run,
  output logic                 status_bist_busy,
  output logic                 status_bist_done,
  output logic [9:0]           status_bist_pass
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_CONTROL        = 8'h00;
  localparam logic [7:0] ADDRESS_FIR_SHIFT      = 8'h01;
  localparam logic [7:0] ADDRESS_SLOPE_LIMIT    = 8'h02;
  localparam logic [7:0] ADDRESS_DELAY_CYCLES   = 8'h03;
  localparam logic [7:0] ADDRESS_DELAY_SAMPLES  = 8'h04;
  localparam logic [7:0] ADDRESS_DELAY_FRACTION = 8'h05;
  localparam logic [7:0] ADDRESS_OUTPUT_CONTROL = 8'h06;
  localparam logic [7:0] ADDRESS_TABLE_ADDR     = 8'h08;
  localparam logic [7:0] ADDRESS_TABLE_DATA_LO  = 8'h09;
  localparam logic [7:0] ADDRESS_TABLE_DATA_HI  = 8'h0A;

  logic        waiting;
  logic [1:0]  settle_count;

  logic        select_control;
  logic        select_fir_shift;
  logic        select_slope_limit;
  logic        select_delay_cycles;
  logic        select_delay_samples;
  logic        select_delay_fraction;
  logic        select_output_control;
  logic        select_table_addr;
  logic        select_table_low;
  logic        select_table_high;
  logic        select_tap;
  logic        select_locked;
  logic [4:0]  request_tap_index;

  logic        running;
  logic        testing;
  logic        stopped_idle;
  logic        accepted;

  logic [15:0] table_data_low;
  logic [15:0] table_data_high;

  logic        gated_clk_run;
  logic        gated_clk_fir_shift;
  logic        gated_clk_slope_limit;
  logic        gated_clk_delay_cycles;
  logic        gated_clk_delay_samples;
  logic        gated_clk_delay_fraction;
  logic        gated_clk_output_control;
  logic        gated_clk_table_addr;
  logic        gated_clk_table_low;
  logic        gated_clk_table_high;
  logic        gated_clk_tap;

  logic        enable_run;
  logic        enable_fir_shift;
  logic        enable_slope_limit;
  logic        enable_delay_cycles;
  logic        enable_delay_samples;
  logic        enable_delay_fraction;
  logic        enable_output_control;
  logic        enable_table_addr;
  logic        enable_table_low;
  logic        enable_table_high;
  logic        enable_tap;

  // --------------------------------------------------------------------------
  // Service after reset
  // --------------------------------------------------------------------------

  // After reset the request synchronizer needs two cycles to show the real
  // request, and a request that was high through the reset may have been
  // served before it. Service resumes only once the request is seen low.
  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      waiting      <= 1'b1;
      settle_count <= 2'd2;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end else if (!request) begin
      waiting <= 1'b0;
    end
  end

  assign serve = request && !acknowledge && !waiting;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  assign request_tap_index = request_address[5:1];

  assign select_control        = (request_address == ADDRESS_CONTROL);
  assign select_fir_shift      = (request_address == ADDRESS_FIR_SHIFT);
  assign select_slope_limit    = (request_address == ADDRESS_SLOPE_LIMIT);
  assign select_delay_cycles   = (request_address == ADDRESS_DELAY_CYCLES);
  assign select_delay_samples  = (request_address == ADDRESS_DELAY_SAMPLES);
  assign select_delay_fraction = (request_address == ADDRESS_DELAY_FRACTION);
  assign select_output_control = (request_address == ADDRESS_OUTPUT_CONTROL);
  assign select_table_addr     = (request_address == ADDRESS_TABLE_ADDR);
  assign select_table_low      = (request_address == ADDRESS_TABLE_DATA_LO);
  assign select_table_high     = (request_address == ADDRESS_TABLE_DATA_HI);
  assign select_tap            = (request_address[7:6] == 2'b01) && (32'(request_tap_index) < TAPS);

  assign select_locked = select_fir_shift || select_slope_limit || select_delay_cycles || select_delay_samples
                      || select_delay_fraction || select_table_addr || select_table_low || select_table_high
                      || select_tap || select_output_control;

  // --------------------------------------------------------------------------
  // Write accept or reject
  // --------------------------------------------------------------------------

  // The start pulses count as running and testing, one cycle ahead of the state
  assign running      = run || start;
  assign testing      = bist_busy || bist_start;
  assign stopped_idle = !running && !testing;

  always_comb begin
    serve_rejected = 1'b0;
    if (!request_write) begin
      serve_rejected = 1'b0;
    end else if (select_control) begin
      if (request_data[1] && (request_data[0] || !stopped_idle)) begin
        serve_rejected = 1'b1;
      end else if (request_data[0] && testing) begin
        serve_rejected = 1'b1;
      end
    end else if (select_locked) begin
      if (!stopped_idle) begin
        serve_rejected = 1'b1;
      end else if (select_slope_limit && (request_data[8:0] > 9'd256)) begin
        serve_rejected = 1'b1;
      end
    end
  end

  assign accepted = serve && request_write && !serve_rejected;

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------

  always_comb begin
    serve_fetch_value = 16'd0;
    if (select_control) begin
      serve_fetch_value[0] = run;
    end else if (select_fir_shift) begin
      serve_fetch_value[2:0] = fir_shift;
    end else if (select_slope_limit) begin
      serve_fetch_value[8:0] = slope_limit;
    end else if (select_delay_cycles) begin
      serve_fetch_value[6:0] = delay_cycles;
    end else if (select_delay_samples) begin
      serve_fetch_value[2:0] = delay_samples;
    end else if (select_delay_fraction) begin
      serve_fetch_value[7:0] = delay_fraction;
    end else if (select_output_control) begin
      serve_fetch_value[0] = phase_invert;
    end else if (select_table_addr) begin
      serve_fetch_value[7:0] = table_addr;
    end else if (select_table_low) begin
      serve_fetch_value = table_data_low;
    end else if (select_table_high) begin
      serve_fetch_value = table_data_high;
    end else if (select_tap) begin
      for (int j = 0; j < TAPS; j++) begin
        if (request_tap_index == 5'(j)) begin
          serve_fetch_value[11:0] = request_address[0] ? tap_q[12*j +: 12] : tap_i[12*j +: 12];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate enables
  // --------------------------------------------------------------------------

  assign enable_run            = reset_dsp || start || (accepted && select_control && !request_data[0]);
  assign enable_fir_shift      = reset_dsp || (accepted && select_fir_shift);
  assign enable_slope_limit    = reset_dsp || (accepted && select_slope_limit);
  assign enable_delay_cycles   = reset_dsp || (accepted && select_delay_cycles);
  assign enable_delay_samples  = reset_dsp || (accepted && select_delay_samples);
  assign enable_delay_fraction = reset_dsp || (accepted && select_delay_fraction);
  assign enable_output_control = reset_dsp || (accepted && select_output_control);
  assign enable_table_addr     = reset_dsp || table_write || (accepted && select_table_addr);
  assign enable_table_low      = reset_dsp || (accepted && select_table_low);
  assign enable_table_high     = reset_dsp || (accepted && select_table_high);
  assign enable_tap            = reset_dsp || (accepted && select_tap);

  dpc_clock_gate u_gate_run (
    .clk         (clk_dsp),
    .enable      (enable_run),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_run)
  );

  dpc_clock_gate u_gate_fir_shift (
    .clk         (clk_dsp),
    .enable      (enable_fir_shift),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_fir_shift)
  );

  dpc_clock_gate u_gate_slope_limit (
    .clk         (clk_dsp),
    .enable      (enable_slope_limit),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_slope_limit)
  );

  dpc_clock_gate u_gate_delay_cycles (
    .clk         (clk_dsp),
    .enable      (enable_delay_cycles),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_delay_cycles)
  );

  dpc_clock_gate u_gate_delay_samples (
    .clk         (clk_dsp),
    .enable      (enable_delay_samples),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_delay_samples)
  );

  dpc_clock_gate u_gate_delay_fraction (
    .clk         (clk_dsp),
    .enable      (enable_delay_fraction),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_delay_fraction)
  );

  dpc_clock_gate u_gate_output_control (
    .clk         (clk_dsp),
    .enable      (enable_output_control),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_output_control)
  );

  dpc_clock_gate u_gate_table_addr (
    .clk         (clk_dsp),
    .enable      (enable_table_addr),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_table_addr)
  );

  dpc_clock_gate u_gate_table_low (
    .clk         (clk_dsp),
    .enable      (enable_table_low),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_table_low)
  );

  dpc_clock_gate u_gate_table_high (
    .clk         (clk_dsp),
    .enable      (enable_table_high),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_table_high)
  );

  dpc_clock_gate u_gate_tap (
    .clk         (clk_dsp),
    .enable      (enable_tap),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_tap)
  );

  // --------------------------------------------------------------------------
  // Gated registers
  // --------------------------------------------------------------------------

  // Run rises one cycle after the accepting edge, so that start is the last
  // cycle with run low and clears the data path ahead of the first symbols.
  always_ff @(posedge gated_clk_run) begin
    if (reset_dsp) begin
      run <= 1'b0;
    end else begin
      run <= start;
    end
  end

  always_ff @(posedge gated_clk_fir_shift) begin
    if (reset_dsp) begin
      fir_shift <= 3'd0;
    end else begin
      fir_shift <= request_data[2:0];
    end
  end

  always_ff @(posedge gated_clk_slope_limit) begin
    if (reset_dsp) begin
      slope_limit <= 9'd0;
    end else begin
      slope_limit <= request_data[8:0];
    end
  end

  always_ff @(posedge gated_clk_delay_cycles) begin
    if (reset_dsp) begin
      delay_cycles <= 7'd0;
    end else begin
      delay_cycles <= request_data[6:0];
    end
  end

  always_ff @(posedge gated_clk_delay_samples) begin
    if (reset_dsp) begin
      delay_samples <= 3'd0;
    end else begin
      delay_samples <= request_data[2:0];
    end
  end

  always_ff @(posedge gated_clk_delay_fraction) begin
    if (reset_dsp) begin
      delay_fraction <= 8'd0;
    end else begin
      delay_fraction <= request_data[7:0];
    end
  end

  // OUTPUT_CONTROL: the phase codes leave mirrored while phase_invert is 1.
  // Its path to the DAC phase registers is an ordinary single-cycle path.
  always_ff @(posedge gated_clk_output_control) begin
    if (reset_dsp) begin
      phase_invert <= 1'b0;
    end else begin
      phase_invert <= request_data[0];
    end
  end

  // The address moves on in the cycle after the table write it addressed
  always_ff @(posedge gated_clk_table_addr) begin
    if (reset_dsp) begin
      table_addr <= 8'd0;
    end else if (table_write) begin
      table_addr <= table_addr + 8'd1;
    end else begin
      table_addr <= request_data[7:0];
    end
  end

  always_ff @(posedge gated_clk_table_low) begin
    if (reset_dsp) begin
      table_data_low <= 16'd0;
    end else begin
      table_data_low <= request_data;
    end
  end

  always_ff @(posedge gated_clk_table_high) begin
    if (reset_dsp) begin
      table_data_high <= 16'd0;
    end else begin
      table_data_high <= request_data;
    end
  end

  always_ff @(posedge gated_clk_tap) begin
    if (reset_dsp) begin
      tap_index <= 5'd0;
      tap_is_q  <= 1'b0;
      tap_data  <= 12'd0;
    end else begin
      tap_index <= request_tap_index;
      tap_is_q  <= request_address[0];
      tap_data  <= request_data[11:0];
    end
  end

  assign table_data = {table_data_high, table_data_low};

  // --------------------------------------------------------------------------
  // Strobes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      start       <= 1'b0;
      bist_start  <= 1'b0;
      tap_write   <= 1'b0;
      table_write <= 1'b0;
    end else begin
      start       <= accepted && select_control && request_data[0] && !run;
      bist_start  <= accepted && select_control && request_data[1];
      tap_write   <= accepted && select_tap;
      table_write <= accepted && select_table_high;
    end
  end

  // --------------------------------------------------------------------------
  // Status to clk_ring
  // --------------------------------------------------------------------------

  assign status_dsp_reset = waiting;
  assign status_run       = run;
  assign status_bist_busy = bist_busy;
  assign status_bist_done = bist_done;
  assign status_bist_pass = bist_pass;

  // --------------------------------------------------------------------------
  // Quasi-static configuration
  // --------------------------------------------------------------------------

  // The functional constraints give the paths from these registers into the
  // data path two cycles. A write strobed in one cycle lands at the next edge,
  // so that cycle and the next must have run and start low.
  always_ff @(posedge clk_dsp) begin
    if (!reset_dsp) begin
      assert (!((accepted && (select_fir_shift || select_slope_limit || select_delay_cycles
                              || select_delay_samples || select_delay_fraction) || tap_write)
                && (run || start || (accepted && select_control && request_data[0]))))
        else $error("configuration written while the data path runs or starts");
    end
  end

endmodule
