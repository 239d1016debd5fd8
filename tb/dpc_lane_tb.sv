// ============================================================================
// dpc_lane_tb.sv    Self-checking top-level testbench of the lane
// ============================================================================

`timescale 1ns / 1ps

module dpc_lane_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES          = 8;
  localparam int LATENCY        = 23;
  localparam int FILL_EXTRA     = 2;
  localparam int MAX_TAPS       = 31;
  localparam int MAX_CYCLES     = 8192;
  localparam int TRANSFER_SPACE = 12;
  localparam int MAX_REPORTS    = 16;
  localparam int BIST_CYCLES    = 256 + 4 * 512 + 256 + 2;
  localparam real RING_NS       = 8.0;

  localparam logic [15:0] CONTROL        = 16'h0000;
  localparam logic [15:0] FIR_SHIFT      = 16'h0001;
  localparam logic [15:0] SLOPE_LIMIT    = 16'h0002;
  localparam logic [15:0] DELAY_CYCLES   = 16'h0003;
  localparam logic [15:0] DELAY_SAMPLES  = 16'h0004;
  localparam logic [15:0] DELAY_FRACTION = 16'h0005;
  localparam logic [15:0] OUTPUT_CONTROL = 16'h0006;
  localparam logic [15:0] TABLE_ADDR     = 16'h0008;
  localparam logic [15:0] TABLE_DATA_LO  = 16'h0009;
  localparam logic [15:0] TABLE_DATA_HI  = 16'h000A;
  localparam logic [15:0] TAP_BASE       = 16'h0040;
  localparam logic [15:0] STATUS         = 16'h0100;
  localparam logic [15:0] BIST_DONE      = 16'h0101;
  localparam logic [15:0] BIST_PASS      = 16'h0102;
  localparam logic [15:0] FETCH_DATA     = 16'h0103;
  localparam logic [15:0] STATUS_CLEAR   = 16'h0104;

  localparam int OVERRUN       = 0;
  localparam int REJECTED      = 1;
  localparam int LOST          = 2;
  localparam int FETCH_VALID   = 3;
  localparam int DSP_RESET     = 4;
  localparam int BIST_BUSY     = 5;
  localparam int BIST_ENDED    = 6;
  localparam int BIST_ALL_PASS = 7;
  localparam int RUN           = 8;
  localparam int TRANSFER_BUSY = 9;

  localparam logic [15:0] STICKY = 16'h0007;

  localparam logic [15:0] HEADER_WRITE     = 16'h8000;
  localparam logic [15:0] HEADER_BROADCAST = 16'h4000;
  localparam logic [15:0] HEADER_DONE      = 16'h2000;

  localparam logic [9:0] ALL_MACROS = 10'h3FF;

  // The bench runs from the project root and reads the patched copy's cases
  localparam string CASES = "build/phase_invert/src/tests/cases";

  typedef enum int {
    RULE_NONE,
    RULE_ZERO,
    RULE_FILL,
    RULE_STREAM,
    RULE_STOP,
    RULE_ALIGN
  } rule_t;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_dsp  = 1'b0;
  logic clk_ring = 1'b0;

  real dsp_period_ns = 0.941;
  real dsp_high_ns;
  real dsp_low_ns;
  real ring_phase_ns;

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", dsp_period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    dsp_high_ns = $floor(dsp_period_ns * 500.0 + 0.5) / 1000.0;
    dsp_low_ns  = $floor(dsp_period_ns * 1000.0 + 0.5) / 1000.0 - dsp_high_ns;
    forever begin
      #(dsp_low_ns)  clk_dsp = 1'b1;
      #(dsp_high_ns) clk_dsp = 1'b0;
    end
  end

  // The ring clock starts at a random phase against clk_dsp
  initial begin
    ring_phase_ns = real'($urandom_range(0, 7999)) / 1000.0;
    #(ring_phase_ns);
    forever begin
      #4.0 clk_ring = 1'b1;
      #4.0 clk_ring = 1'b0;
    end
  end

  int dsp_edge  = 0;
  int ring_edge = 0;

  always @(posedge clk_dsp)  dsp_edge++;
  always @(posedge clk_ring) ring_edge++;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_dsp_n     = 1'b0;
  logic        rst_ring_n    = 1'b0;
  logic [15:0] frm_data      = '0;
  logic        frm_valid     = 1'b0;
  logic [63:0] dac_amp;
  logic [63:0] dac_phase;
  logic [15:0] ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  dpc_lane dut (
    .clk_dsp        (clk_dsp),
    .clk_ring       (clk_ring),
    .rst_dsp_n      (rst_dsp_n),
    .rst_ring_n     (rst_ring_n),
    .frm_data       (frm_data),
    .frm_valid      (frm_valid),
    .dac_amp        (dac_amp),
    .dac_phase      (dac_phase),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string test_name = "workload";
  int    errors    = 0;
  real   watchdog_ns = 400000.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0]  table_words  [256];
  logic [31:0]  config_words [80];
  logic [147:0] stream_words [MAX_CYCLES];

  int          tap_count;
  int          fir_shift;
  int          slope_limit;
  int          delay_cycles;
  int          delay_samples;
  int          delay_fraction;
  bit          phase_invert;
  int          stream_length;
  int          marker;
  logic [63:0] rest_amp;
  logic [63:0] rest_phase;
  logic [11:0] case_taps   [2*MAX_TAPS];
  logic [11:0] loaded_taps [2*MAX_TAPS];
  bit          taps_known = 1'b0;
  bit          loaded_invert = 1'b0;

  task automatic read_case(input string name);
    string path;
    path = $sformatf("%s/%s_config.hex", CASES, name);
    for (int i = 0; i < 80; i++) config_words[i] = '0;
    $readmemh(path, config_words);
    path = $sformatf("%s/%s_stream.hex", CASES, name);
    $readmemh(path, stream_words);
    tap_count      = config_words[0];
    fir_shift      = config_words[1];
    slope_limit    = config_words[2];
    delay_cycles   = config_words[3];
    delay_samples  = config_words[4];
    delay_fraction = config_words[5];
    stream_length  = config_words[6];
    marker         = config_words[7];
    rest_amp       = {config_words[9], config_words[8]};
    rest_phase     = {config_words[11], config_words[10]};
    phase_invert   = config_words[12][0];
    if (tap_count < 15 || tap_count > MAX_TAPS || stream_length > MAX_CYCLES) begin
      fail($sformatf("case %s has a bad header", name));
    end
    for (int j = 0; j < 2 * MAX_TAPS; j++) begin
      case_taps[j] = (j < 2 * tap_count) ? config_words[16 + j][11:0] : 12'h000;
    end
  endtask

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  int last_transfer_edge = -1000;

  function automatic logic frame_acts(input logic [15:0] header);
    if (header[13]) return 1'b0;
    if (header[14]) return header[15];
    return header[3:0] == 4'd0;
  endfunction

  function automatic logic [15:0] forwarded_header(input logic [15:0] header);
    if (header[13] || header[14]) return header;
    if (header[3:0] == 4'd0) return header | HEADER_DONE;
    return {header[15:4], header[3:0] - 4'd1};
  endfunction

  // One process drives the ring and serves the operations below, so that
  // the frame logic exists once however many tests call it.
  typedef enum int {
    OPERATION_BURST,
    OPERATION_ACCESS,
    OPERATION_FETCH
  } operation_t;

  operation_t  operation_kind;
  logic [15:0] operation_words [5];
  int          operation_count;
  bit          operation_spaced;
  logic [15:0] operation_out [5];
  logic        operation_out_valid [5];
  logic [15:0] operation_result;
  int          operation_requested = 0;
  int          operation_served    = 0;

  task automatic ring_operation(input operation_t kind, input logic [15:0] header,
                                input logic [15:0] address, input logic [15:0] data,
                                input bit spaced, output logic [15:0] result);
    operation_kind     = kind;
    operation_words[0] = header;
    operation_words[1] = address;
    operation_words[2] = data;
    operation_count    = 3;
    operation_spaced   = spaced;
    operation_requested++;
    wait (operation_served == operation_requested);
    result = operation_result;
  endtask

  // Words are driven at the falling edge and the forwarded word is read one
  // cycle later, at the next falling edge.
  task automatic drive_burst();
    @(negedge clk_ring);
    while (operation_spaced && (ring_edge + 1 - last_transfer_edge) < TRANSFER_SPACE) begin
      @(negedge clk_ring);
    end
    if (operation_spaced) last_transfer_edge = ring_edge + 1;
    for (int n = 0; n < operation_count; n++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = operation_words[n];
      @(negedge clk_ring);
      operation_out[n]       = ring_out_data;
      operation_out_valid[n] = ring_out_valid;
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // One frame with its forwarding checked. A read that the lane acts on
  // returns the replaced data word.
  task automatic drive_access(input logic [15:0] header, input logic [15:0] address,
                              input logic [15:0] data, output logic [15:0] result);
    logic replaced;
    operation_words[0] = header;
    operation_words[1] = address;
    operation_words[2] = data;
    operation_count    = 3;
    drive_burst();
    replaced = frame_acts(header) && !header[15];
    result   = operation_out[2];
    if (operation_out[0] !== forwarded_header(header)) begin
      fail($sformatf("ring header %04h forwarded as %04h, expected %04h",
                     header, operation_out[0], forwarded_header(header)));
    end
    if (operation_out[1] !== address) begin
      fail($sformatf("ring address %04h forwarded as %04h", address, operation_out[1]));
    end
    if (!replaced && operation_out[2] !== data) begin
      fail($sformatf("ring data %04h forwarded as %04h (header %04h)", data, operation_out[2],
                     header));
    end
    if (replaced && (address < 16'h0100 || address >= 16'h0200) && operation_out[2] !== 16'h0000) begin
      fail($sformatf("read frame to %04h returned %04h, expected 0000", address, operation_out[2]));
    end
  endtask

  // Split read: the fetch frame, then STATUS once the spacing has passed
  // (fetch_valid must be set by then), then FETCH_DATA.
  task automatic drive_fetch(input logic [15:0] address, output logic [15:0] value);
    logic [15:0] unused;
    logic [15:0] status;
    int          start;
    operation_spaced = 1'b1;
    drive_access(16'h0000, address, 16'($urandom), unused);
    start = last_transfer_edge;
    operation_spaced = 1'b0;
    while (ring_edge + 1 - start < TRANSFER_SPACE) @(negedge clk_ring);
    drive_access(16'h0000, STATUS, 16'($urandom), status);
    for (int n = 0; n < 8 && !status[FETCH_VALID]; n++) begin
      if (n == 0) begin
        fail($sformatf("fetch of %04h not complete 12 ring cycles after its header (STATUS %04h)",
                       address, status));
      end
      drive_access(16'h0000, STATUS, 16'($urandom), status);
    end
    drive_access(16'h0000, FETCH_DATA, 16'($urandom), value);
  endtask

  initial begin
    forever begin
      wait (operation_requested != operation_served);
      case (operation_kind)
        OPERATION_BURST:  drive_burst();
        OPERATION_ACCESS: drive_access(operation_words[0], operation_words[1], operation_words[2],
                                       operation_result);
        OPERATION_FETCH:  drive_fetch(operation_words[1], operation_result);
        default: ;
      endcase
      operation_served = operation_requested;
    end
  end

  task automatic ring_burst(input logic [15:0] words [5], input int count, input bit spaced);
    operation_kind   = OPERATION_BURST;
    operation_words  = words;
    operation_count  = count;
    operation_spaced = spaced;
    operation_requested++;
    wait (operation_served == operation_requested);
  endtask

  task automatic ring_frame(input logic [15:0] header, input logic [15:0] address,
                            input logic [15:0] data, input bit spaced,
                            output logic [15:0] out_header, output logic [15:0] out_address,
                            output logic [15:0] out_data);
    logic [15:0] unused;
    ring_operation(OPERATION_BURST, header, address, data, spaced, unused);
    out_header  = operation_out[0];
    out_address = operation_out[1];
    out_data    = operation_out[2];
  endtask

  task automatic ring_access(input logic [15:0] header, input logic [15:0] address,
                             input logic [15:0] data, input bit spaced,
                             output logic [15:0] result);
    ring_operation(OPERATION_ACCESS, header, address, data, spaced, result);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [15:0] value);
    ring_access(16'h0000, address, 16'($urandom), 1'b0, value);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [15:0] value);
    logic [15:0] unused;
    ring_access(HEADER_WRITE, address, value, 1'b0, unused);
  endtask

  task automatic dsp_write(input logic [15:0] address, input logic [15:0] value);
    logic [15:0] unused;
    ring_access(HEADER_WRITE, address, value, 1'b1, unused);
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_read(STATUS, status);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  // Returns at the falling edge before the first header that may start a transfer
  task automatic wait_transfer_space();
    @(negedge clk_ring);
    while ((ring_edge + 2 - last_transfer_edge) < TRANSFER_SPACE) @(negedge clk_ring);
  endtask

  task automatic dsp_fetch(input logic [15:0] address, output logic [15:0] value);
    ring_operation(OPERATION_FETCH, 16'h0000, address, 16'h0000, 1'b1, value);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [15:0] expected,
                                input string what);
    logic [15:0] value;
    dsp_fetch(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %04h reads %04h, expected %04h", what, address, value, expected));
    end
  endtask

  task automatic expect_status(input logic [15:0] mask, input logic [15:0] expected,
                               input string what);
    logic [15:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask)) begin
      fail($sformatf("%s: STATUS %04h, expected %04h under mask %04h", what, status,
                     expected & mask, mask));
    end
  endtask

  task automatic clear_sticky();
    ring_write(STATUS_CLEAR, STICKY);
  endtask

  // Polls STATUS until a bit reaches a level, within a number of reads
  task automatic wait_status(input int bit_index, input logic level, input int reads,
                             input string what);
    logic [15:0] status;
    int          count;
    count = 0;
    read_status(status);
    while (status[bit_index] !== level && count < reads) begin
      read_status(status);
      count++;
    end
    if (status[bit_index] !== level) begin
      fail($sformatf("%s: STATUS bit %0d did not reach %0d (STATUS %04h)", what, bit_index,
                     level, status));
    end
  endtask

  // ==========================================================================
  // Ring monitor
  // ==========================================================================

  // Every word leaves one ring cycle after it arrives, and nothing leaves
  // during a ring reset. The cycles around each reset edge are not judged.
  bit ring_monitor_on   = 1'b0;
  int ring_reset_edges  = 0;
  int ring_release_edges = 100;

  always @(posedge clk_ring) begin
    logic sampled_valid;
    sampled_valid = ring_in_valid;
    if (!rst_ring_n) begin
      ring_reset_edges++;
      ring_release_edges = 0;
    end else begin
      ring_reset_edges = 0;
      ring_release_edges++;
    end
    #1.0;
    if (ring_monitor_on) begin
      if (!rst_ring_n && ring_reset_edges >= 3) begin
        if (ring_out_valid !== 1'b0 || ring_out_data !== 16'h0000) begin
          fail($sformatf("ring output %0b/%04h during ring reset", ring_out_valid, ring_out_data));
        end
      end else if (rst_ring_n && ring_release_edges >= 3) begin
        if (ring_out_valid !== sampled_valid) begin
          fail($sformatf("ring_out_valid %0b one cycle after ring_in_valid %0b", ring_out_valid,
                         sampled_valid));
        end
      end
    end
  end

  // ==========================================================================
  // Data stream and scoreboard
  // ==========================================================================

  rule_t dac_rule       = RULE_NONE;
  bit    stream_on      = 1'b0;
  bit    hold_on        = 1'b0;
  int    stream_start   = 0;
  bit    rest_seen      = 1'b0;
  bit    zero_seen      = 1'b0;
  int    checked_cycles = 0;
  int    checked_samples = 0;
  int    window_first   = -1;
  int    window_last    = -1;
  bit    phase_steps_on = 1'b1;
  int    impulse_edge   = -1;
  int    measure_from   = -1;
  bit    print_start    = 1'b0;
  logic [63:0] previous_phase;
  bit          previous_forced = 1'b0;
  bit          phase_low_seen  = 1'b0;
  bit          phase_high_seen = 1'b0;

  function automatic string bus_difference(input logic [63:0] got, input logic [63:0] expected);
    string text;
    text = "";
    for (int k = 0; k < LANES; k++) begin
      if (got[8*k +: 8] !== expected[8*k +: 8]) begin
        text = {text, $sformatf(" k%0d:%02h/%02h", k, got[8*k +: 8], expected[8*k +: 8])};
      end
    end
    return text;
  endfunction

  // Phase steps within a cycle are limited by L, and across a cycle boundary
  // they may also carry one whole turn (128 codes).
  task automatic check_phase_steps(input int index, input logic [63:0] phase);
    int limit;
    int step;
    limit = slope_limit / 16 + 1;
    for (int k = 1; k < LANES; k++) begin
      step = int'(phase[8*k +: 8]) - int'(phase[8*(k-1) +: 8]);
      if (step > limit || step < -limit) begin
        fail($sformatf("stream cycle %0d: phase code steps by %0d within the cycle (k%0d)",
                       index, step, k));
      end
    end
    if (index > 0 && !previous_forced) begin
      step = int'(phase[7:0]) - int'(previous_phase[63:56]);
      if (!(step <= limit && step >= -limit) && !(step - 128 <= limit && step - 128 >= -limit)
          && !(step + 128 <= limit && step + 128 >= -limit)) begin
        fail($sformatf("stream cycle %0d: phase code steps by %0d across the cycle boundary",
                       index, step));
      end
    end
  endtask

  task automatic check_dac();
    int          index;
    logic [63:0] expected_amp;
    logic [63:0] expected_phase;
    logic        is_zero;
    logic        is_rest;
    logic        is_expected;
    is_zero = (dac_amp === 64'h0) && (dac_phase === 64'h0);

    // The first nonzero output of a start under held input is cycle marker
    if (dac_rule == RULE_ALIGN && !is_zero) begin
      stream_start    = dsp_edge - LATENCY - marker;
      dac_rule        = RULE_STREAM;
      previous_forced = 1'b1;
    end
    index = dsp_edge - stream_start - LATENCY;
    is_rest = (dac_amp === rest_amp) && (dac_phase === rest_phase);
    case (dac_rule)
      RULE_ZERO, RULE_ALIGN: begin
        if (!is_zero) begin
          fail($sformatf("DAC buses %016h/%016h, expected code 0", dac_amp, dac_phase));
        end
      end
      RULE_FILL: check_fill();
      RULE_STREAM, RULE_STOP: begin
        if (index < 0) begin
          check_fill();
        end else if (index < stream_length) begin
          expected_amp   = stream_words[index][127:64];
          expected_phase = stream_words[index][63:0];
          is_expected    = (dac_amp === expected_amp) && (dac_phase === expected_phase);
          if (print_start && index == 0) begin
            $display("FIGURE sustained_start_ns %0.3f", $realtime);
            print_start = 1'b0;
          end
          if (measure_from >= 0 && !is_rest && impulse_edge < 0) begin
            impulse_edge = dsp_edge;
          end
          if (dac_rule == RULE_STOP) begin
            if (is_zero) begin
              zero_seen = 1'b1;
            end else if (zero_seen || !is_expected) begin
              fail($sformatf("stop: stream cycle %0d shows %016h/%016h, expected the model or code 0",
                             index, dac_amp, dac_phase));
            end
          end else if (!is_expected) begin
            fail($sformatf("stream cycle %0d (edge %0d): dac_amp%s dac_phase%s (got/expected)",
                           index, dsp_edge, bus_difference(dac_amp, expected_amp),
                           bus_difference(dac_phase, expected_phase)));
          end else begin
            checked_cycles++;
            checked_samples += LANES;
            for (int k = 0; k < LANES; k++) begin
              if (dac_phase[8*k +: 8] === 8'h00) phase_low_seen = 1'b1;
              if (dac_phase[8*k +: 8] === 8'hFF) phase_high_seen = 1'b1;
            end
            if (window_first < 0) window_first = dsp_edge;
            window_last = dsp_edge;
          end
          if (phase_steps_on && dac_rule == RULE_STREAM) check_phase_steps(index, dac_phase);
          previous_phase  = dac_phase;
          previous_forced = is_zero;
        end
      end
      default: ;
    endcase
  endtask

  // Before the checked stream the buses carry code 0 until the fill ends and
  // then the resting output, never anything else and never 0 again.
  task automatic check_fill();
    logic is_zero;
    logic is_rest;
    is_zero = (dac_amp === 64'h0) && (dac_phase === 64'h0);
    is_rest = (dac_amp === rest_amp) && (dac_phase === rest_phase);
    if (is_rest && !is_zero) begin
      rest_seen = 1'b1;
    end else if (is_zero && !(rest_seen && rest_amp === 64'h0 && rest_phase === 64'h0)) begin
      if (rest_seen) fail("DAC buses returned to code 0 after the fill");
    end else if (!is_rest) begin
      fail($sformatf("DAC buses %016h/%016h during the fill, expected 0 or the resting output %016h/%016h",
                     dac_amp, dac_phase, rest_amp, rest_phase));
    end
  endtask

  always @(negedge clk_dsp) begin
    int index;
    check_dac();
    index = dsp_edge + 1 - stream_start;
    if (hold_on) begin
      frm_valid = stream_words[0][144];
      frm_data  = stream_words[0][143:128];
    end else if (stream_on && index >= 0 && index < stream_length) begin
      frm_valid = stream_words[index][144];
      frm_data  = stream_words[index][143:128];
    end else begin
      frm_valid = 1'b0;
      frm_data  = 16'($urandom);
    end
  end

  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(negedge clk_dsp);
  endtask

  // The stream enters the input register two edges after this call
  task automatic start_stream(input rule_t rule);
    @(negedge clk_dsp);
    stream_start = dsp_edge + 2;
    stream_on    = 1'b1;
    dac_rule     = rule;
  endtask

  task automatic wait_stream_end();
    while (dsp_edge < stream_start + stream_length + LATENCY) @(negedge clk_dsp);
    stream_on = 1'b0;
    dac_rule  = RULE_NONE;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // DAC buses must be 0 from the third clk_dsp edge after rst_dsp_n falls
  task automatic assert_dsp_reset();
    dac_rule  = RULE_NONE;
    rst_dsp_n = 1'b0;
    stream_on = 1'b0;
    repeat (4) @(negedge clk_dsp);
    dac_rule = RULE_ZERO;
  endtask

  task automatic release_dsp_reset();
    rst_dsp_n     = 1'b1;
    taps_known    = 1'b1;
    loaded_invert = 1'b0;
    for (int j = 0; j < 2 * MAX_TAPS; j++) loaded_taps[j] = 12'h000;
  endtask

  task automatic power_on_reset();
    rst_dsp_n  = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        repeat (4) @(negedge clk_dsp);
        dac_rule = RULE_ZERO;
      end
      begin
        repeat (3) @(posedge clk_ring);
        ring_monitor_on = 1'b1;
      end
      #32.0;
    join
    rst_dsp_n     = 1'b1;
    rst_ring_n    = 1'b1;
    taps_known    = 1'b1;
    loaded_invert = 1'b0;
    for (int j = 0; j < 2 * MAX_TAPS; j++) loaded_taps[j] = 12'h000;
    wait_ring(6);
    expect_status(16'h03FF, 16'h0000, "after the power-on reset");
  endtask

  // ==========================================================================
  // Loading and running
  // ==========================================================================

  task automatic load_table();
    $readmemh({CASES, "/table.hex"}, table_words);
    dsp_write(TABLE_ADDR, 16'h0000);
    for (int a = 0; a < 256; a++) begin
      dsp_write(TABLE_DATA_LO, table_words[a][15:0]);
      dsp_write(TABLE_DATA_HI, table_words[a][31:16]);
    end
    expect_status(STICKY, 16'h0000, "after the table load");
  endtask

  task automatic load_taps();
    for (int j = 0; j < 2 * tap_count; j++) begin
      if (!taps_known || loaded_taps[j] !== case_taps[j]) begin
        dsp_write(TAP_BASE + 16'(j), {4'h0, case_taps[j]});
        loaded_taps[j] = case_taps[j];
      end
    end
    taps_known = 1'b1;
  endtask

  task automatic configure();
    load_taps();
    dsp_write(FIR_SHIFT, 16'(fir_shift));
    dsp_write(SLOPE_LIMIT, 16'(slope_limit));
    dsp_write(DELAY_CYCLES, 16'(delay_cycles));
    dsp_write(DELAY_SAMPLES, 16'(delay_samples));
    dsp_write(DELAY_FRACTION, 16'(delay_fraction));
    if (phase_invert != loaded_invert) begin
      dsp_write(OUTPUT_CONTROL, 16'(phase_invert));
      loaded_invert = phase_invert;
    end
    expect_status(STICKY, 16'h0000, "after the configuration");
  endtask

  // Stops the lane; the buses must then carry code 0
  task automatic stop_lane();
    if (dac_rule != RULE_STOP) dac_rule = RULE_NONE;
    dsp_write(CONTROL, 16'h0000);
    wait_status(RUN, 1'b0, 20, "stop");
    wait_dsp(4);
    stream_on = 1'b0;
    dac_rule  = RULE_ZERO;
  endtask

  // Starts the lane with zero input, waits out the fill and streams the case
  task automatic start_lane();
    rest_seen = 1'b0;
    zero_seen = 1'b0;
    dac_rule  = RULE_FILL;
    dsp_write(CONTROL, 16'h0001);
    wait_status(RUN, 1'b1, 20, "start");
    wait_dsp(delay_cycles + FILL_EXTRA + LATENCY + 24);
    if ((rest_amp !== 64'h0 || rest_phase !== 64'h0) && !rest_seen) begin
      fail("the fill did not end before the stream");
    end
  endtask

  task automatic run_case(input string name, input bit stop_after);
    read_case(name);
    configure();
    start_lane();
    start_stream(RULE_STREAM);
    wait_stream_end();
    if (stop_after) stop_lane();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int   cycles;
    real  per_cycle;
    watchdog_ns = 120000.0;
    load_table();
    read_case("workload_0");
    configure();
    start_lane();
    print_start    = 1'b1;
    checked_cycles = 0;
    checked_samples = 0;
    window_first   = -1;
    start_stream(RULE_STREAM);
    wait_stream_end();
    cycles    = window_last - window_first + 1;
    per_cycle = (cycles > 0) ? real'(checked_samples) / real'(cycles) : 0.0;
    $display("FIGURE samples_per_cycle %0.3f", per_cycle);
    $display("FIGURE cycles %0d", stream_length);
    if (checked_samples != LANES * stream_length) begin
      fail($sformatf("%0d of %0d samples matched the model", checked_samples,
                     LANES * stream_length));
    end
    stop_lane();
  endtask

  task automatic test_latency();
    int latency;
    watchdog_ns = 120000.0;
    load_table();
    read_case("latency_0");
    configure();
    start_lane();
    impulse_edge = -1;
    measure_from = 0;
    start_stream(RULE_STREAM);
    wait_stream_end();
    latency = impulse_edge - (stream_start + marker);
    $display("FIGURE latency_cycles %0d", latency);
    if (impulse_edge < 0 || latency != LATENCY) begin
      fail($sformatf("impulse reached the DAC registers after %0d cycles, expected %0d", latency,
                     LATENCY));
    end
    measure_from = -1;
    stop_lane();
    test_inverted_workload();
  endtask

  // The sustained run again with phase_invert at 1. The model mirrors every
  // phase byte and leaves dac_amp as it was.
  task automatic test_inverted_workload();
    read_case("workload_1");
    if (!phase_invert) fail("case workload_1 does not set phase_invert");
    configure();
    check_register(OUTPUT_CONTROL, 16'h0001, "OUTPUT_CONTROL before the inverted run");
    start_lane();
    checked_samples = 0;
    phase_low_seen  = 1'b0;
    phase_high_seen = 1'b0;
    start_stream(RULE_STREAM);
    wait_stream_end();
    if (checked_samples != LANES * stream_length) begin
      fail($sformatf("%0d of %0d samples matched the model with phase_invert at 1", checked_samples,
                     LANES * stream_length));
    end
    if (!phase_low_seen || !phase_high_seen) begin
      fail($sformatf("phase codes with phase_invert at 1 reached 00 %0b and FF %0b", phase_low_seen,
                     phase_high_seen));
    end
    stop_lane();
    check_register(OUTPUT_CONTROL, 16'h0001, "OUTPUT_CONTROL after the inverted run");
  endtask

  task automatic test_cases(input string prefix, input int count, input real limit_ns);
    watchdog_ns = limit_ns;
    load_table();
    for (int n = 0; n < count; n++) begin
      run_case($sformatf("%s_%0d", prefix, n), 1'b1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------

  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] out_header;
    logic [15:0] out_address;
    logic [15:0] out_data;
    logic [15:0] last_tap;
    watchdog_ns = 60000.0;
    read_case("workload_0");
    last_tap = TAP_BASE + 16'(2 * tap_count);

    // Registers read 0 after reset and keep their written bits
    check_register(FIR_SHIFT, 16'h0000, "reset value");
    dsp_write(FIR_SHIFT, 16'hFFFF);
    check_register(FIR_SHIFT, 16'h0007, "FIR_SHIFT unused bits");
    dsp_write(SLOPE_LIMIT, 16'd256);
    check_register(SLOPE_LIMIT, 16'd256, "SLOPE_LIMIT 256");
    dsp_write(DELAY_CYCLES, 16'hFFFF);
    check_register(DELAY_CYCLES, 16'h007F, "DELAY_CYCLES unused bits");
    dsp_write(DELAY_SAMPLES, 16'hFFF5);
    check_register(DELAY_SAMPLES, 16'h0005, "DELAY_SAMPLES unused bits");
    dsp_write(DELAY_FRACTION, 16'h12A5);
    check_register(DELAY_FRACTION, 16'h00A5, "DELAY_FRACTION unused bits");
    check_register(OUTPUT_CONTROL, 16'h0000, "OUTPUT_CONTROL reset value");
    dsp_write(OUTPUT_CONTROL, 16'hFFFF);
    check_register(OUTPUT_CONTROL, 16'h0001, "OUTPUT_CONTROL after a write of 1");
    dsp_write(OUTPUT_CONTROL, 16'hFFFE);
    check_register(OUTPUT_CONTROL, 16'h0000, "OUTPUT_CONTROL after a write of 0");
    dsp_write(TAP_BASE, 16'hF800);
    check_register(TAP_BASE, 16'h0800, "TAP_I[0] unused bits");
    dsp_write(TAP_BASE + 16'd1, 16'h07FF);
    check_register(TAP_BASE + 16'd1, 16'h07FF, "TAP_Q[0]");
    dsp_write(last_tap - 16'd1, 16'h0123);
    check_register(last_tap - 16'd1, 16'h0123, "TAP_Q[TAPS-1]");
    dsp_write(last_tap, 16'h0456);
    check_register(last_tap, 16'h0000, "TAP_I[TAPS] is unmapped");
    check_register(TAP_BASE - 16'd1, 16'h0000, "address below the taps");
    dsp_write(16'h0007, 16'h5555);
    check_register(16'h0007, 16'h0000, "unlisted clk_dsp address");
    check_register(16'h00FF, 16'h0000, "unlisted clk_dsp address 00FF");
    expect_status(STICKY, 16'h0000, "accepted writes");

    // TABLE_ADDR increments on the high half and wraps
    dsp_write(TABLE_ADDR, 16'h00FE);
    dsp_write(TABLE_DATA_LO, 16'h1234);
    check_register(TABLE_DATA_LO, 16'h1234, "TABLE_DATA_LO held");
    dsp_write(TABLE_DATA_HI, 16'h5678);
    check_register(TABLE_ADDR, 16'h00FF, "TABLE_ADDR after one entry");
    dsp_write(TABLE_DATA_HI, 16'h5678);
    check_register(TABLE_ADDR, 16'h0000, "TABLE_ADDR wraps");

    // SLOPE_LIMIT above 256 is rejected
    dsp_write(SLOPE_LIMIT, 16'd257);
    wait_ring(TRANSFER_SPACE);
    expect_status(STICKY, 16'h0002, "SLOPE_LIMIT 257");
    check_register(SLOPE_LIMIT, 16'd256, "SLOPE_LIMIT after a rejected write");
    ring_write(STATUS_CLEAR, 16'h0002);
    expect_status(STICKY, 16'h0000, "STATUS_CLEAR of rejected");

    // Run and bist_start together are rejected
    dsp_write(CONTROL, 16'h0003);
    wait_ring(TRANSFER_SPACE);
    expect_status(16'h0162, 16'h0002, "run with bist_start");
    clear_sticky();

    // Writes while running are rejected, CONTROL bits read back
    dsp_write(CONTROL, 16'h0001);
    wait_status(RUN, 1'b1, 10, "run");
    check_register(CONTROL, 16'h0001, "CONTROL while running");
    foreach_config_write_rejected();
    dsp_write(CONTROL, 16'h0003);
    wait_ring(TRANSFER_SPACE);
    expect_status(16'h0122, 16'h0102, "bist_start while running");
    clear_sticky();
    dsp_write(CONTROL, 16'h0000);
    wait_status(RUN, 1'b0, 10, "stop");
    check_register(CONTROL, 16'h0000, "CONTROL after stop");

    // Frames for later lanes, frames already done and broadcast reads
    ring_access(HEADER_WRITE | 16'h0003, FIR_SHIFT, 16'h0001, 1'b1, value);
    ring_access(HEADER_WRITE | HEADER_DONE, FIR_SHIFT, 16'h0002, 1'b1, value);
    ring_access(HEADER_WRITE | HEADER_DONE | 16'h0005, FIR_SHIFT, 16'h0003, 1'b1, value);
    ring_access(16'h000F, STATUS, 16'hBEEF, 1'b0, value);
    ring_access(16'h0001, FIR_SHIFT, 16'hCAFE, 1'b0, value);
    ring_access(HEADER_BROADCAST, STATUS, 16'h7777, 1'b0, value);
    ring_access(HEADER_BROADCAST | 16'h0002, FIR_SHIFT, 16'h6666, 1'b1, value);
    ring_access(HEADER_DONE, STATUS, 16'h5555, 1'b0, value);
    ring_access(HEADER_WRITE | 16'h1FF1, FIR_SHIFT, 16'h0004, 1'b1, value);
    check_register(FIR_SHIFT, 16'h0007, "frames not for this lane");
    expect_status(16'h0007, 16'h0000, "frames not for this lane");

    // Reserved header bits pass through an acted frame
    ring_frame(HEADER_WRITE | 16'h0FF0, FIR_SHIFT, 16'h0005, 1'b1, out_header, out_address, out_data);
    if (out_header !== (HEADER_WRITE | HEADER_DONE | 16'h0FF0)) begin
      fail($sformatf("reserved header bits forwarded as %04h", out_header));
    end
    check_register(FIR_SHIFT, 16'h0005, "write with reserved header bits");

    // Broadcast writes act with the header unchanged
    ring_access(HEADER_WRITE | HEADER_BROADCAST | 16'h0006, FIR_SHIFT, 16'h0003, 1'b1, value);
    check_register(FIR_SHIFT, 16'h0003, "broadcast write");
    ring_access(HEADER_WRITE | HEADER_BROADCAST, DELAY_FRACTION, 16'h0042, 1'b1, value);
    check_register(DELAY_FRACTION, 16'h0042, "broadcast write with hop 0");
    ring_access(HEADER_WRITE | HEADER_BROADCAST | 16'h0003, OUTPUT_CONTROL, 16'h0001, 1'b1, value);
    check_register(OUTPUT_CONTROL, 16'h0001, "broadcast write of OUTPUT_CONTROL");

    // Split reads: at the lane's clocks the next read frame already sees
    // the fetched value, and FETCH_DATA holds it
    ring_access(16'h0000, FIR_SHIFT, 16'h1111, 1'b1, value);
    ring_read(FETCH_DATA, value);
    if (value !== 16'h0003) begin
      fail($sformatf("FETCH_DATA %04h in the frame after the fetch, expected 0003", value));
    end
    wait_ring(TRANSFER_SPACE);
    expect_status(16'h0208, 16'h0008, "fetch completed");
    ring_read(FETCH_DATA, value);
    if (value !== 16'h0003) fail($sformatf("FETCH_DATA %04h on a second read, expected 0003", value));

    // Read-only and unlisted clk_ring registers
    ring_write(FETCH_DATA, 16'h9999);
    ring_write(STATUS, 16'hFFFF);
    ring_write(BIST_DONE, 16'hFFFF);
    ring_read(FETCH_DATA, value);
    if (value !== 16'h0003) fail($sformatf("FETCH_DATA %04h after a write to it", value));
    expect_status(16'hFFFF, 16'h0008, "after writes to read-only registers");
    ring_read(BIST_DONE, value);
    if (value !== 16'h0000) fail($sformatf("BIST_DONE %04h before any BIST", value));
    ring_read(BIST_PASS, value);
    if (value !== 16'h0000) fail($sformatf("BIST_PASS %04h before any BIST", value));
    ring_read(16'h0105, value);
    if (value !== 16'h0000) fail($sformatf("unlisted clk_ring register reads %04h", value));
    ring_read(16'h01FF, value);
    if (value !== 16'h0000) fail($sformatf("unlisted clk_ring register 01FF reads %04h", value));

    // Overrun: a transfer frame closer than 12 cycles is dropped
    dsp_write(DELAY_CYCLES, 16'h0011);
    ring_access(HEADER_WRITE, DELAY_CYCLES, 16'h0022, 1'b0, value);
    ring_read(STATUS, status);
    if (status[OVERRUN] !== 1'b1) fail($sformatf("no overrun for a close frame (STATUS %04h)", status));
    ring_read(STATUS, status);
    wait_ring(TRANSFER_SPACE);
    check_register(DELAY_CYCLES, 16'h0011, "write dropped with overrun");
    ring_write(STATUS_CLEAR, 16'h0001);
    expect_status(STICKY, 16'h0000, "STATUS_CLEAR of overrun");

    // A dropped fetch returns 0 and leaves FETCH_DATA and fetch_valid alone
    dsp_write(DELAY_SAMPLES, 16'h0002);
    ring_access(16'h0000, DELAY_CYCLES, 16'h3333, 1'b0, value);
    wait_ring(TRANSFER_SPACE);
    expect_status(16'h0209, 16'h0009, "fetch dropped with overrun");
    ring_read(FETCH_DATA, value);
    if (value !== 16'h0011) fail($sformatf("FETCH_DATA %04h after a dropped fetch, expected 0011", value));
    clear_sticky();

    // Frames to clk_ring registers are served during a transfer
    dsp_write(DELAY_SAMPLES, 16'h0003);
    ring_read(STATUS, status);
    if (status[TRANSFER_BUSY] !== 1'b1) fail($sformatf("transfer_busy not set (STATUS %04h)", status));
    ring_write(STATUS_CLEAR, 16'h0007);
    wait_ring(TRANSFER_SPACE);
    expect_status(16'h0207, 16'h0000, "clk_ring access during a transfer");
    check_register(DELAY_SAMPLES, 16'h0003, "write next to a clk_ring access");

    // Partial frames are discarded and forwarded as they came
    partial_frame(1, HEADER_WRITE, DELAY_SAMPLES, 16'h0006);
    partial_frame(2, HEADER_WRITE, DELAY_SAMPLES, 16'h0006);
    partial_frame(2, 16'h0000, STATUS, 16'h0000);
    wait_ring(TRANSFER_SPACE);
    check_register(DELAY_SAMPLES, 16'h0003, "partial frames");
    expect_status(STICKY, 16'h0000, "partial frames");

    // Addresses above the clk_ring space start nothing
    dsp_write(FIR_SHIFT, 16'h0001);
    ring_access(16'h0000, 16'h0200, 16'h4321, 1'b0, value);
    ring_access(16'h0000, 16'hFFFF, 16'h4321, 1'b0, value);
    ring_access(HEADER_WRITE, 16'h8001, 16'h0006, 1'b0, value);
    ring_read(STATUS, status);
    if (status[OVERRUN] || !status[FETCH_VALID]) begin
      fail($sformatf("STATUS %04h after frames above the register space", status));
    end
    wait_ring(TRANSFER_SPACE);
    check_register(FIR_SHIFT, 16'h0001, "frames above the register space");

    // Words after the third valid one are forwarded and not acted on
    begin
      logic [15:0] burst [5];
      logic [15:0] expected [5];
      burst    = '{HEADER_WRITE, FIR_SHIFT, 16'h0002, HEADER_WRITE, FIR_SHIFT};
      expected = '{HEADER_WRITE | HEADER_DONE, FIR_SHIFT, 16'h0002, HEADER_WRITE, FIR_SHIFT};
      ring_burst(burst, 5, 1'b1);
      for (int n = 0; n < 5; n++) begin
        if (operation_out[n] !== expected[n]) begin
          fail($sformatf("word %0d of a five-word burst forwarded as %04h, expected %04h", n,
                         operation_out[n], expected[n]));
        end
      end
    end
    wait_ring(TRANSFER_SPACE);
    check_register(FIR_SHIFT, 16'h0002, "five-word burst");
    expect_status(STICKY, 16'h0000, "five-word burst");

    // Broadcast write to STATUS_CLEAR
    dsp_write(SLOPE_LIMIT, 16'd300);
    wait_ring(TRANSFER_SPACE);
    expect_status(STICKY, 16'h0002, "SLOPE_LIMIT 300");
    ring_access(HEADER_WRITE | HEADER_BROADCAST | 16'h0004, STATUS_CLEAR, 16'h0007, 1'b0, value);
    expect_status(STICKY, 16'h0000, "broadcast STATUS_CLEAR");
  endtask

  task automatic foreach_config_write_rejected();
    logic [15:0] addresses [11];
    addresses = '{FIR_SHIFT, SLOPE_LIMIT, DELAY_CYCLES, DELAY_SAMPLES, DELAY_FRACTION,
                  TABLE_ADDR, TABLE_DATA_LO, TABLE_DATA_HI, TAP_BASE, TAP_BASE + 16'd1,
                  OUTPUT_CONTROL};
    foreach (addresses[n]) begin
      dsp_write(addresses[n], 16'h0001);
      wait_ring(TRANSFER_SPACE);
      expect_status(STICKY, 16'h0002, $sformatf("write to %04h while running", addresses[n]));
      clear_sticky();
    end
    check_register(FIR_SHIFT, 16'h0007, "FIR_SHIFT after rejected writes");
    check_register(TAP_BASE, 16'h0800, "TAP_I[0] after rejected writes");
    check_register(TABLE_ADDR, 16'h0000, "TABLE_ADDR after rejected writes");
    check_register(OUTPUT_CONTROL, 16'h0000, "OUTPUT_CONTROL after rejected writes");
  endtask

  task automatic partial_frame(input int words, input logic [15:0] header,
                               input logic [15:0] address, input logic [15:0] data);
    logic [15:0] sent [5];
    logic [15:0] expected [3];
    sent     = '{header, address, data, 16'h0000, 16'h0000};
    expected = '{forwarded_header(header), address, data};
    ring_burst(sent, words, 1'b0);
    for (int n = 0; n < words; n++) begin
      if (operation_out[n] !== expected[n] || operation_out_valid[n] !== 1'b1) begin
        fail($sformatf("word %0d of a partial frame forwarded as %04h, expected %04h", n,
                       operation_out[n], expected[n]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // BIST
  // --------------------------------------------------------------------------

  // Reads STATUS back to back until BIST_BUSY reaches a level. The edge then
  // lies between before_ns, the last read at the old level (or the caller's
  // bound if the first read already sees the new one), and after_ns.
  task automatic bracket_busy_edge(input logic level, input int reads, input string what,
                                   inout real before_ns, output real after_ns);
    logic [15:0] status;
    int          count;
    count = 0;
    read_status(status);
    after_ns = $realtime;
    while (status[BIST_BUSY] !== level && count < reads) begin
      before_ns = after_ns;
      read_status(status);
      after_ns = $realtime;
      count++;
    end
    if (status[BIST_BUSY] !== level) begin
      fail($sformatf("%s: BIST_BUSY did not reach %0d in %0d reads (STATUS %04h)", what, level,
                     reads, status));
    end
  endtask

  // Both edges of BIST_BUSY pass the same two-flop synchronizer, so the
  // length seen at STATUS is within one ring cycle of the clk_dsp length.
  // The window is widened by that cycle and by the read spacing at each edge.
  task automatic check_bist_length(input real rise_before_ns, input real rise_after_ns,
                                   input real fall_before_ns, input real fall_after_ns,
                                   input string what);
    real expected_ns;
    real shortest_ns;
    real longest_ns;
    expected_ns = real'(BIST_CYCLES) * dsp_period_ns;
    shortest_ns = fall_before_ns - rise_after_ns - RING_NS;
    longest_ns  = fall_after_ns - rise_before_ns + RING_NS;
    $display("%s busy for %0.0f to %0.0f clk_dsp cycles (%0.1f to %0.1f ns), expected %0d",
             what, shortest_ns / dsp_period_ns, longest_ns / dsp_period_ns, shortest_ns,
             longest_ns, BIST_CYCLES);
    if (expected_ns < shortest_ns || expected_ns > longest_ns) begin
      fail($sformatf("%s busy for %0.1f to %0.1f ns, expected %0d clk_dsp cycles (%0.1f ns)",
                     what, shortest_ns, longest_ns, BIST_CYCLES, expected_ns));
    end
  endtask

  task automatic test_bist();
    logic [15:0] value;
    logic [15:0] status;
    real         rise_before_ns;
    real         rise_after_ns;
    real         fall_before_ns;
    real         fall_after_ns;
    watchdog_ns = 80000.0;

    // phase_invert at 1 through the rest of the test
    dsp_write(OUTPUT_CONTROL, 16'h0001);
    check_register(OUTPUT_CONTROL, 16'h0001, "OUTPUT_CONTROL set while stopped");

    // Refused while running
    dac_rule = RULE_NONE;
    dsp_write(CONTROL, 16'h0001);
    wait_status(RUN, 1'b1, 10, "run before BIST");
    dsp_write(CONTROL, 16'h0003);
    wait_ring(TRANSFER_SPACE);
    expect_status(16'h0062, 16'h0002, "BIST start while running");
    clear_sticky();

    // Zero taps and idle input give phase code 0, which leaves mirrored
    dsp_write(OUTPUT_CONTROL, 16'h0000);
    wait_ring(TRANSFER_SPACE);
    expect_status(STICKY, 16'h0002, "OUTPUT_CONTROL write while running");
    clear_sticky();
    @(negedge clk_dsp);
    if (dac_amp !== 64'h0 || dac_phase !== {64{1'b1}}) begin
      fail($sformatf("DAC buses %016h/%016h running idle with phase_invert at 1, expected 0/FF",
                     dac_amp, dac_phase));
    end
    check_register(OUTPUT_CONTROL, 16'h0001, "OUTPUT_CONTROL after a write while running");
    dsp_write(CONTROL, 16'h0000);
    wait_status(RUN, 1'b0, 10, "stop before BIST");
    wait_dsp(4);
    dac_rule = RULE_ZERO;

    // BIST on the stopped lane, with writes refused while it is busy
    // BIST_BUSY cannot rise before the write frame has passed
    dsp_write(CONTROL, 16'h0002);
    rise_before_ns = $realtime;
    bracket_busy_edge(1'b1, 10, "BIST start", rise_before_ns, rise_after_ns);
    check_register(CONTROL, 16'h0000, "CONTROL during BIST, bist_start reads 0");
    dsp_write(CONTROL, 16'h0001);
    wait_ring(8);
    expect_status(16'h0122, 16'h0022, "run while BIST is busy");
    clear_sticky();
    dsp_write(CONTROL, 16'h0002);
    wait_ring(8);
    expect_status(16'h0022, 16'h0022, "BIST start while BIST is busy");
    clear_sticky();
    dsp_write(TAP_BASE, 16'h0001);
    wait_ring(8);
    expect_status(16'h0022, 16'h0022, "tap write while BIST is busy");
    clear_sticky();
    dsp_write(TABLE_DATA_HI, 16'h0001);
    wait_ring(8);
    expect_status(16'h0022, 16'h0022, "table write while BIST is busy");
    clear_sticky();
    dsp_write(OUTPUT_CONTROL, 16'h0000);
    wait_ring(8);
    expect_status(16'h0022, 16'h0022, "OUTPUT_CONTROL write while BIST is busy");
    clear_sticky();
    dsp_write(CONTROL, 16'h0000);
    wait_ring(8);
    expect_status(16'h0022, 16'h0020, "CONTROL 0 while BIST is busy");
    ring_read(BIST_DONE, value);
    if (value !== 16'h0000) fail($sformatf("BIST_DONE %04h while busy", value));
    ring_read(BIST_PASS, value);
    if (value !== 16'h0000) fail($sformatf("BIST_PASS %04h while busy", value));

    // Length as seen at STATUS. The checks above must leave BIST busy, or
    // its end could not be bracketed.
    read_status(status);
    fall_before_ns = $realtime;
    if (!status[BIST_BUSY]) begin
      fail($sformatf("STATUS %04h, BIST no longer busy when its end was polled", status));
    end
    bracket_busy_edge(1'b0, 200, "BIST end", fall_before_ns, fall_after_ns);
    check_bist_length(rise_before_ns, rise_after_ns, fall_before_ns, fall_after_ns, "BIST");
    wait_ring(4);
    read_status(status);
    if (status[BIST_BUSY] || !status[BIST_ENDED] || !status[BIST_ALL_PASS] || status[RUN]) begin
      fail($sformatf("STATUS %04h after BIST, expected done, pass, not busy, stopped", status));
    end
    ring_read(BIST_DONE, value);
    if (value !== {6'h00, ALL_MACROS}) fail($sformatf("BIST_DONE %04h, expected 03FF", value));
    ring_read(BIST_PASS, value);
    if (value !== {6'h00, ALL_MACROS}) fail($sformatf("BIST_PASS %04h, expected 03FF", value));

    // Writes are accepted again once BIST has ended, and results are held
    dsp_write(FIR_SHIFT, 16'h0004);
    check_register(FIR_SHIFT, 16'h0004, "write after BIST");
    check_register(OUTPUT_CONTROL, 16'h0001, "OUTPUT_CONTROL after a write during BIST");
    expect_status(16'h00E7, 16'h00C0, "results held after BIST");

    // A clk_dsp reset clears the results
    assert_dsp_reset();
    wait_ring(4);
    release_dsp_reset();
    wait_status(DSP_RESET, 1'b0, 10, "reset after BIST");
    clear_sticky();
    expect_status(16'h00E7, 16'h0000, "results after a clk_dsp reset");
    ring_read(BIST_DONE, value);
    if (value !== 16'h0000) fail($sformatf("BIST_DONE %04h after a clk_dsp reset", value));
    ring_read(BIST_PASS, value);
    if (value !== 16'h0000) fail($sformatf("BIST_PASS %04h after a clk_dsp reset", value));
    check_register(FIR_SHIFT, 16'h0000, "FIR_SHIFT after a clk_dsp reset");
    check_register(OUTPUT_CONTROL, 16'h0000, "OUTPUT_CONTROL after a clk_dsp reset");

    // A second BIST also passes, and lasts as long
    dsp_write(CONTROL, 16'h0002);
    rise_before_ns = $realtime;
    bracket_busy_edge(1'b1, 10, "second BIST start", rise_before_ns, rise_after_ns);
    fall_before_ns = rise_after_ns;
    bracket_busy_edge(1'b0, 200, "second BIST end", fall_before_ns, fall_after_ns);
    check_bist_length(rise_before_ns, rise_after_ns, fall_before_ns, fall_after_ns, "second BIST");
    wait_ring(4);
    expect_status(16'h00E7, 16'h00C0, "second BIST");
  endtask

  // The SRAM models take their faults from +sram_fault, and +bist_pass gives
  // the BIST_PASS value expected with them. Both BISTs must report it.
  task automatic test_bist_fault();
    logic [15:0] value;
    logic [15:0] status;
    logic [9:0]  expected;
    watchdog_ns = 40000.0;
    expected    = ALL_MACROS;
    void'($value$plusargs("bist_pass=%h", expected));
    if (!$test$plusargs("sram_fault=")) fail("bist_fault needs +sram_fault");
    if (expected === ALL_MACROS) fail("bist_fault needs +bist_pass with at least one failing macro");

    for (int round = 1; round <= 2; round++) begin
      dsp_write(CONTROL, 16'h0002);
      wait_status(BIST_BUSY, 1'b1, 10, $sformatf("faulty BIST %0d start", round));
      ring_read(BIST_DONE, value);
      if (value !== 16'h0000) fail($sformatf("BIST_DONE %04h while faulty BIST %0d is busy", value, round));
      ring_read(BIST_PASS, value);
      if (value !== 16'h0000) fail($sformatf("BIST_PASS %04h while faulty BIST %0d is busy", value, round));

      wait_status(BIST_ENDED, 1'b1, 400, $sformatf("faulty BIST %0d", round));
      wait_ring(4);
      read_status(status);
      if (status[BIST_BUSY] || !status[BIST_ENDED] || status[BIST_ALL_PASS] || status[RUN]) begin
        fail($sformatf("STATUS %04h after faulty BIST %0d, expected done, not all passed, not busy, stopped",
                       status, round));
      end
      ring_read(BIST_DONE, value);
      if (value !== {6'h00, ALL_MACROS}) begin
        fail($sformatf("BIST_DONE %04h after faulty BIST %0d, expected 03FF", value, round));
      end
      ring_read(BIST_PASS, value);
      if (value !== {6'h00, expected}) begin
        fail($sformatf("BIST_PASS %04h after faulty BIST %0d, expected %04h", value, round,
                       {6'h00, expected}));
      end
      $display("faulty BIST %0d: BIST_PASS %04h", round, value);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stop and start
  // --------------------------------------------------------------------------

  task automatic test_stop_start();
    watchdog_ns = 120000.0;
    load_table();
    read_case("stop_start_0");
    configure();
    start_lane();
    start_stream(RULE_STREAM);

    // A second run = 1 while running gives no start pulse
    wait_dsp(200);
    dsp_write(CONTROL, 16'h0001);
    wait_dsp(100);

    // Stop in mid-traffic
    dac_rule = RULE_STOP;
    stop_lane();
    if (dsp_edge >= stream_start + stream_length + LATENCY) begin
      fail("the stream ended before the stop took effect");
    end
    wait_dsp(400);

    // Restart from the cleared state
    run_case("stop_start_1", 1'b1);

    // Start under constant valid input: the fill ends at exactly c = Dc + 2
    start_held("stop_start_2");

    // The same with phase_invert at 1, still code 0 on both buses in the fill
    start_held("stop_start_3");
    check_register(OUTPUT_CONTROL, 16'h0001, "OUTPUT_CONTROL after the held start");
  endtask

  task automatic start_held(input string name);
    read_case(name);
    configure();
    hold_on  = 1'b1;
    dac_rule = RULE_ALIGN;
    dsp_write(CONTROL, 16'h0001);
    wait_status(RUN, 1'b1, 20, "start under held input");
    wait_dsp(delay_cycles + FILL_EXTRA + LATENCY + 8);
    if (dac_rule != RULE_STREAM) begin
      fail($sformatf("no output after a start under held input (%s)", name));
    end else begin
      wait_stream_end();
    end
    hold_on = 1'b0;
    stop_lane();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // One write in flight while rst_dsp_n falls at a chosen point of the
  // transfer (offset 0 is one ring cycle before the header is driven). The
  // write is a 1 to CONTROL or OUTPUT_CONTROL, so an application after the
  // reset, which would be a second one, leaves the register at 1.
  int lost_count = 0;

  task automatic reset_during_write(input logic [15:0] address, input real offset_ns,
                                    input real length_ns);
    logic [15:0] status;
    logic [15:0] out_header;
    logic [15:0] out_address;
    logic [15:0] out_data;
    wait_transfer_space();
    fork
      ring_frame(HEADER_WRITE, address, 16'h0001, 1'b1, out_header, out_address, out_data);
      begin
        #(offset_ns);
        rst_dsp_n = 1'b0;
        #(length_ns);
        rst_dsp_n = 1'b1;
      end
    join
    release_dsp_reset();
    wait_status(DSP_RESET, 1'b0, 10, "reset in a write transfer");
    wait_ring(TRANSFER_SPACE);
    read_status(status);
    if (status[RUN] || status[TRANSFER_BUSY]) begin
      fail($sformatf("STATUS %04h after a %0.1f ns reset %0.1f ns into a write of %04h", status,
                     length_ns, offset_ns, address));
    end
    lost_count += status[LOST];
    check_register(address, 16'h0000, $sformatf("register %04h after a %0.1f ns reset %0.1f ns into its write",
                                                address, length_ns, offset_ns));
    clear_sticky();
  endtask

  task automatic test_resets();
    logic [15:0] status;
    logic [15:0] value;
    logic [15:0] out_header;
    logic [15:0] out_address;
    logic [15:0] out_data;
    bit          landed;
    bit          lost;
    real         offset_ns;
    real         reset_time;
    logic [15:0] swept [2];
    watchdog_ns = 200000.0;
    swept       = '{CONTROL, OUTPUT_CONTROL};
    load_table();

    // Ring reset alone in mid-traffic: the data path runs on, and the ring
    // registers (sticky bits, fetch_valid, FETCH_DATA) are cleared
    read_case("resets_0");
    configure();
    dsp_write(SLOPE_LIMIT, 16'd511);
    dsp_fetch(DELAY_CYCLES, value);
    expect_status(16'h000F, 16'h000A, "before the ring reset");
    start_lane();
    start_stream(RULE_STREAM);
    wait_dsp(300 + $urandom_range(0, 40));
    #(real'($urandom_range(0, 7999)) / 1000.0);
    rst_ring_n = 1'b0;
    #32.0;
    rst_ring_n = 1'b1;

    // A frame in the first ring cycle after the reset falls inside the
    // synchronized reset and is not acted on; the next one is served
    ring_frame(16'h0000, OUTPUT_CONTROL, 16'h1234, 1'b0, out_header, out_address, out_data);
    if (out_data !== 16'h1234) begin
      fail($sformatf("read in the first cycle after a ring reset returned %04h", out_data));
    end
    wait_ring(TRANSFER_SPACE);
    expect_status(16'h020F, 16'h0000, "after a ring reset (sticky, fetch_valid, busy)");
    ring_read(FETCH_DATA, value);
    if (value !== 16'h0000) fail($sformatf("FETCH_DATA %04h after a ring reset", value));
    expect_status(16'h0110, 16'h0100, "run through a ring reset");
    check_register(DELAY_CYCLES, 16'(delay_cycles), "fetch after a ring reset");
    check_register(OUTPUT_CONTROL, 16'h0001, "OUTPUT_CONTROL through a ring reset");
    wait_stream_end();

    // Ring reset in mid-frame: the rest passes as a partial frame
    wait_transfer_space();
    fork
      ring_frame(HEADER_WRITE, DELAY_FRACTION, 16'h0077, 1'b1, out_header, out_address, out_data);
      begin
        @(negedge clk_ring);
        #1.0;
        rst_ring_n = 1'b0;
        #32.0;
        rst_ring_n = 1'b1;
      end
    join
    wait_ring(4);
    dsp_write(CONTROL, 16'h0000);
    wait_status(RUN, 1'b0, 20, "stop after the ring resets");
    wait_dsp(4);
    dac_rule = RULE_ZERO;
    check_register(DELAY_FRACTION, 16'(delay_fraction), "write cut by a ring reset");

    // clk_dsp reset alone in mid-traffic, with phase_invert at 1
    read_case("resets_3");
    configure();
    start_lane();
    start_stream(RULE_STREAM);
    wait_dsp(200 + $urandom_range(0, 40));
    #(real'($urandom_range(0, 940)) / 1000.0);
    assert_dsp_reset();
    wait_ring(3);
    expect_status(16'h0110, 16'h0010, "dsp_reset during a clk_dsp reset");
    dsp_write(DELAY_CYCLES, 16'h0005);
    wait_ring(2);
    expect_status(16'h0005, 16'h0004, "write during a clk_dsp reset is lost");
    clear_sticky();
    dsp_write(OUTPUT_CONTROL, 16'h0001);
    wait_ring(2);
    expect_status(16'h0005, 16'h0004, "OUTPUT_CONTROL write during a clk_dsp reset is lost");
    clear_sticky();
    wait_ring(TRANSFER_SPACE);
    release_dsp_reset();

    // A write in the first ring cycle after the reset lands once or is lost
    dsp_write(DELAY_FRACTION, 16'h0033);
    wait_status(DSP_RESET, 1'b0, 10, "end of the clk_dsp reset");
    wait_ring(TRANSFER_SPACE);
    read_status(status);
    dsp_fetch(DELAY_FRACTION, value);
    lost   = status[LOST];
    landed = value == 16'h0033;
    if (landed == lost || (value !== 16'h0033 && value !== 16'h0000)) begin
      fail($sformatf("write at the end of a clk_dsp reset: DELAY_FRACTION %04h, lost %0b", value, lost));
    end
    clear_sticky();

    // The first frame once dsp_reset reads 0 is served
    dsp_write(DELAY_FRACTION, 16'h0044);
    check_register(DELAY_FRACTION, 16'h0044, "first write after the clk_dsp reset");
    check_register(CONTROL, 16'h0000, "run after a clk_dsp reset");
    check_register(DELAY_CYCLES, 16'h0000, "Dc after a clk_dsp reset");
    check_register(FIR_SHIFT, 16'h0000, "FIR_SHIFT after a clk_dsp reset");
    check_register(SLOPE_LIMIT, 16'h0000, "SLOPE_LIMIT after a clk_dsp reset");
    check_register(TABLE_ADDR, 16'h0000, "TABLE_ADDR after a clk_dsp reset");
    check_register(TAP_BASE + 16'd22, 16'h0000, "TAP_I[11] after a clk_dsp reset");
    check_register(OUTPUT_CONTROL, 16'h0000, "OUTPUT_CONTROL after a clk_dsp reset");
    expect_status(16'h0207, 16'h0000, "after the clk_dsp reset checks");

    // Run again from reset: the table is kept, the history is clear and the
    // phase leaves as it is
    run_case("resets_1", 1'b1);

    // rst_dsp_n in each part of a write transfer. With zero input the
    // buses stay at code 0 whether or not the write landed.
    foreach (swept[n]) begin
      lost_count = 0;
      for (int step = 0; step < 26; step++) begin
        offset_ns = 4.0 * real'(step) + real'($urandom_range(0, 3999)) / 1000.0;
        reset_during_write(swept[n], offset_ns, 32.0);
      end
      $display("resets in a write transfer to %04h: %0d of 26 reported lost", swept[n], lost_count);
    end

    // Pulses of five clk_dsp cycles, below the minimum, while the request is
    // high (from 28 ns to at least 52 ns). The ring half sees dsp_reset too
    // late to drop the request before the reset ends, so only the clk_dsp
    // half's wait for the request to fall keeps it from being served again.
    foreach (swept[n]) begin
      lost_count = 0;
      for (int step = 0; step < 12; step++) begin
        offset_ns = 28.5 + real'(step) + real'($urandom_range(0, 899)) / 1000.0;
        reset_during_write(swept[n], offset_ns, 5.0 * dsp_period_ns);
      end
      $display("short resets in a write transfer to %04h: %0d of 12 reported lost", swept[n],
               lost_count);
    end

    // OUTPUT_CONTROL written in the first ring cycle after a clk_dsp reset
    wait_transfer_space();
    assert_dsp_reset();
    wait_ring(4);
    release_dsp_reset();
    dsp_write(OUTPUT_CONTROL, 16'h0001);
    wait_status(DSP_RESET, 1'b0, 10, "end of the clk_dsp reset before OUTPUT_CONTROL");
    wait_ring(TRANSFER_SPACE);
    read_status(status);
    dsp_fetch(OUTPUT_CONTROL, value);
    lost   = status[LOST];
    landed = value == 16'h0001;
    if (landed == lost || (value !== 16'h0001 && value !== 16'h0000)) begin
      fail($sformatf("write at the end of a clk_dsp reset: OUTPUT_CONTROL %04h, lost %0b", value, lost));
    end
    $display("OUTPUT_CONTROL write in the first ring cycle after a clk_dsp reset: %s",
             lost ? "lost" : "applied");
    loaded_invert = landed;
    clear_sticky();

    // Both resets together at the minimum length in mid-traffic
    read_case("resets_2");
    configure();
    start_lane();
    start_stream(RULE_STREAM);
    wait_dsp(150 + $urandom_range(0, 40));
    #(real'($urandom_range(0, 7999)) / 1000.0);
    dac_rule   = RULE_NONE;
    stream_on  = 1'b0;
    rst_dsp_n  = 1'b0;
    rst_ring_n = 1'b0;
    reset_time = $realtime;
    wait_dsp(4);
    dac_rule = RULE_ZERO;
    #(32.0 - ($realtime - reset_time));
    rst_dsp_n  = 1'b1;
    rst_ring_n = 1'b1;
    release_dsp_reset();
    wait_ring(4);
    wait_status(DSP_RESET, 1'b0, 10, "end of both resets");
    expect_status(16'h03FF, 16'h0000, "after both resets");
    check_register(CONTROL, 16'h0000, "run after both resets");
    check_register(OUTPUT_CONTROL, 16'h0000, "OUTPUT_CONTROL after both resets");
    run_case("resets_2", 1'b1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk_dsp %0.3f ns, ring phase %0.3f ns", test_name, dsp_period_ns,
             ring_phase_ns);
    power_on_reset();
    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "ring":        test_ring();
      "bist":        test_bist();
      "bist_fault":  test_bist_fault();
      "stop_start":  test_stop_start();
      "gaps":        test_cases("gaps", 1, 120000.0);
      "phase_edges": test_cases("phase_edges", 2, 120000.0);
      "cell_edges":  test_cases("cell_edges", 3, 120000.0);
      "delays":      test_cases("delays", 12, 150000.0);
      "saturation":  test_cases("saturation", 9, 150000.0);
      "resets":      test_resets();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_dsp(20);
    $display("test %s ended at %0.3f ns", test_name, $realtime);
    finish_run();
  end

endmodule
