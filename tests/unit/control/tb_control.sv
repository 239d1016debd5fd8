// ============================================================================
// tb_control.sv    Two chained lane control strips on asynchronous clocks
// ============================================================================

`timescale 1ps/1ps

module tb_control;

  // --------------------------------------------------------------------------
  // Clocks, resets and the two lanes
  // --------------------------------------------------------------------------

  localparam int TAPS           = 23;
  localparam int RING_HALF_PS   = 4000;
  localparam int DSP_HIGH_PS    = 470;
  localparam int DSP_LOW_PS     = 471;
  localparam int GAP            = 16;

  localparam logic [15:0] CONTROL        = 16'h0000;
  localparam logic [15:0] FIR_SHIFT      = 16'h0001;
  localparam logic [15:0] SLOPE_LIMIT    = 16'h0002;
  localparam logic [15:0] DELAY_CYCLES   = 16'h0003;
  localparam logic [15:0] DELAY_SAMPLES  = 16'h0004;
  localparam logic [15:0] DELAY_FRACTION = 16'h0005;
  localparam logic [15:0] TABLE_ADDR     = 16'h0008;
  localparam logic [15:0] TABLE_DATA_LO  = 16'h0009;
  localparam logic [15:0] TABLE_DATA_HI  = 16'h000A;
  localparam logic [15:0] TAP_BASE       = 16'h0040;
  localparam logic [15:0] STATUS         = 16'h0100;
  localparam logic [15:0] BIST_DONE      = 16'h0101;
  localparam logic [15:0] BIST_PASS      = 16'h0102;
  localparam logic [15:0] FETCH_DATA     = 16'h0103;
  localparam logic [15:0] STATUS_CLEAR   = 16'h0104;

  logic        clk_ring = 1'b0;
  logic        clk_dsp_0 = 1'b0;
  logic        clk_dsp_1 = 1'b0;
  logic        rst_ring_n_0 = 1'b0;
  logic        rst_ring_n_1 = 1'b0;
  logic        rst_dsp_n_0 = 1'b0;
  logic        rst_dsp_n_1 = 1'b0;
  logic        scan_en = 1'b0;

  logic [15:0] in_data = 16'd0;
  logic        in_valid = 1'b0;
  logic [15:0] middle_data;
  logic        middle_valid;
  logic [15:0] out_data;
  logic        out_valid;

  int          ring_phase_ps;
  int          dsp_phase_ps [2];
  int          dsp_reset_ps;
  int          ring_reset_ps;
  int          errors;
  int          cycle;

  initial begin
    if (!$value$plusargs("dsp_reset_ps=%d", dsp_reset_ps)) begin
      dsp_reset_ps = 32000;
    end
    if (!$value$plusargs("ring_reset_ps=%d", ring_reset_ps)) begin
      ring_reset_ps = 32000;
    end
    ring_phase_ps   = 1 + int'($urandom_range(0, 7999));
    dsp_phase_ps[0] = 1 + int'($urandom_range(0, 940));
    dsp_phase_ps[1] = 1 + int'($urandom_range(0, 940));
    $display("PHASES ring %0d ps, dsp lane 0 %0d ps, dsp lane 1 %0d ps, dsp reset %0d ps, ring reset %0d ps",
             ring_phase_ps, dsp_phase_ps[0], dsp_phase_ps[1], dsp_reset_ps, ring_reset_ps);
  end

  initial begin
    #1;
    #(ring_phase_ps);
    forever begin
      #(RING_HALF_PS) clk_ring = ~clk_ring;
    end
  end

  initial begin
    #1;
    #(dsp_phase_ps[0]);
    forever begin
      #(DSP_LOW_PS) clk_dsp_0 = 1'b1;
      #(DSP_HIGH_PS) clk_dsp_0 = 1'b0;
    end
  end

  initial begin
    #1;
    #(dsp_phase_ps[1]);
    forever begin
      #(DSP_LOW_PS) clk_dsp_1 = 1'b1;
      #(DSP_HIGH_PS) clk_dsp_1 = 1'b0;
    end
  end

  control_strip #(.TAPS(TAPS)) lane0 (
    .clk_ring       (clk_ring),
    .clk_dsp        (clk_dsp_0),
    .rst_ring_n     (rst_ring_n_0),
    .rst_dsp_n      (rst_dsp_n_0),
    .scan_en        (scan_en),
    .ring_in_data   (in_data),
    .ring_in_valid  (in_valid),
    .ring_out_data  (middle_data),
    .ring_out_valid (middle_valid)
  );

  control_strip #(.TAPS(TAPS)) lane1 (
    .clk_ring       (clk_ring),
    .clk_dsp        (clk_dsp_1),
    .rst_ring_n     (rst_ring_n_1),
    .rst_dsp_n      (rst_dsp_n_1),
    .scan_en        (scan_en),
    .ring_in_data   (middle_data),
    .ring_in_valid  (middle_valid),
    .ring_out_data  (out_data),
    .ring_out_valid (out_valid)
  );

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  logic [15:0] seen_middle [$];
  logic [15:0] seen_out [$];
  int          table_writes [2];
  int          start_pulses [2];
  int          dsp_reset_release_ps [2];
  longint      last_table_write_ps [2];

  always @(posedge clk_ring) begin
    cycle <= cycle + 1;
    if (middle_valid) begin
      seen_middle.push_back(middle_data);
    end
    if (out_valid) begin
      seen_out.push_back(out_data);
    end
  end

  always @(posedge clk_dsp_0) begin
    if (lane0.table_write) begin
      table_writes[0]++;
      last_table_write_ps[0] = $time;
    end
    if (lane0.start) begin
      start_pulses[0]++;
    end
  end

  always @(posedge clk_dsp_1) begin
    if (lane1.table_write) begin
      table_writes[1]++;
      last_table_write_ps[1] = $time;
    end
    if (lane1.start) begin
      start_pulses[1]++;
    end
  end

  // End of BIST and synchronized done of lane 0
  longint      bist_done_rise_ps;
  logic        synced_done_ahead;

  always @(posedge lane0.u_mbist.done) begin
    bist_done_rise_ps = $time;
  end

  // Taken between ring edges, so it holds the value the next edge samples
  always @(negedge clk_ring) begin
    synced_done_ahead = lane0.u_ring_node.bist_done_seen;
  end

  // Handshake timing of lane 0, in ring cycles from the edge that raises req
  int transfer_edge;
  int mark_request;
  int mark_acknowledge_seen;
  int mark_request_low;
  int mark_idle;
  logic previous_request;
  logic previous_acknowledge_seen;
  logic previous_busy;

  always @(posedge clk_ring) begin
    previous_request          <= lane0.u_handshake.request_raised;
    previous_acknowledge_seen <= lane0.u_handshake.acknowledge_seen;
    previous_busy             <= lane0.transfer_busy;
    if (lane0.u_handshake.request_raised && !previous_request) begin
      mark_request = cycle;
    end
    if (lane0.u_handshake.acknowledge_seen && !previous_acknowledge_seen) begin
      mark_acknowledge_seen = cycle;
    end
    if (!lane0.u_handshake.request_raised && previous_request) begin
      mark_request_low = cycle;
    end
    if (!lane0.transfer_busy && previous_busy) begin
      mark_idle = cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Ring access
  // --------------------------------------------------------------------------

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  function automatic logic [15:0] header(input bit write, input bit broadcast, input int hop);
    header = {write, broadcast, 1'b0, 9'd0, 4'(hop)};
  endfunction

  function automatic logic [15:0] rewrite(input logic [15:0] word);
    rewrite = word;
    if (!word[13] && !word[14]) begin
      if (word[3:0] == 4'd0) begin
        rewrite[13] = 1'b1;
      end else begin
        rewrite[3:0] = word[3:0] - 4'd1;
      end
    end
  endfunction

  // Inputs change on the falling edge, away from the sampling edge
  int driven_words;
  bit check_words = 1'b1;

  task automatic drive(input logic valid, input logic [15:0] data);
    @(negedge clk_ring);
    in_valid = valid;
    in_data  = data;
    if (valid) begin
      driven_words++;
    end
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) begin
      drive(1'b0, 16'd0);
    end
  endtask

  // Drops the words recorded so far, after a reset has cut some of them
  task automatic resync();
    idle(4);
    seen_middle.delete();
    seen_out.delete();
    driven_words = 0;
  endtask

  // Sends one frame, spacing cycles from its header to the next, checks the
  // header rewrite and address forwarding at both lane outputs and returns
  // the data word leaving each lane. Below a spacing of 6 the frame leaves
  // the lanes after the task returns and is not checked.
  task automatic frame(input logic [15:0] head, input logic [15:0] address, input logic [15:0] data,
                       input int spacing, output logic [15:0] middle_word, output logic [15:0] out_word);
    int base;
    base = driven_words;
    drive(1'b1, head);
    drive(1'b1, address);
    drive(1'b1, data);
    idle((spacing > 4) ? spacing - 3 : 1);
    middle_word = 16'hDEAD;
    out_word    = 16'hDEAD;
    if (spacing >= 6 && check_words) begin
      check(seen_middle.size() == base + 3, $sformatf("lane 0 forwarded %0d words, expected %0d", seen_middle.size(), base + 3));
      check(seen_out.size() == base + 3, $sformatf("lane 1 forwarded %0d words, expected %0d", seen_out.size(), base + 3));
      if (seen_middle.size() == base + 3 && seen_out.size() == base + 3) begin
        check(seen_middle[base] == rewrite(head), $sformatf("lane 0 header %h for %h", seen_middle[base], head));
        check(seen_out[base] == rewrite(rewrite(head)), $sformatf("lane 1 header %h for %h", seen_out[base], head));
        check(seen_middle[base + 1] == address, "lane 0 address word");
        check(seen_out[base + 1] == address, "lane 1 address word");
        middle_word = seen_middle[base + 2];
        out_word    = seen_out[base + 2];
      end
    end
  endtask

  task automatic write_lane(input int lane, input logic [15:0] address, input logic [15:0] data);
    logic [15:0] middle_word;
    logic [15:0] out_word;
    frame(header(1'b1, 1'b0, lane), address, data, GAP, middle_word, out_word);
    check(middle_word == data && out_word == data, "write data word forwarded unchanged");
  endtask

  task automatic write_all(input logic [15:0] address, input logic [15:0] data);
    logic [15:0] middle_word;
    logic [15:0] out_word;
    frame(header(1'b1, 1'b1, 0), address, data, GAP, middle_word, out_word);
    check(middle_word == data && out_word == data, "broadcast data word forwarded unchanged");
  endtask

  task automatic read_lane(input int lane, input logic [15:0] address, output logic [15:0] value);
    logic [15:0] middle_word;
    logic [15:0] out_word;
    frame(header(1'b0, 1'b0, lane), address, 16'h5A5A, GAP, middle_word, out_word);
    if (lane == 0) begin
      check(out_word == middle_word, "lane 1 forwards a done read unchanged");
      value = middle_word;
    end else begin
      check(middle_word == 16'h5A5A, "lane 0 forwards a read for lane 1 unchanged");
      value = out_word;
    end
  endtask

  task automatic fetch_lane(input int lane, input logic [15:0] address, output logic [15:0] value);
    logic [15:0] status;
    logic [15:0] immediate;
    read_lane(lane, address, immediate);
    check(immediate == 16'd0, $sformatf("fetch frame data word %h, expected 0", immediate));
    read_lane(lane, STATUS, status);
    check(status[3], $sformatf("fetch_valid after a fetch of %h (STATUS %h)", address, status));
    read_lane(lane, FETCH_DATA, value);
  endtask

  task automatic expect_fetch(input int lane, input logic [15:0] address, input logic [15:0] expected);
    logic [15:0] value;
    fetch_lane(lane, address, value);
    check(value == expected, $sformatf("lane %0d fetch %h returned %h, expected %h", lane, address, value, expected));
  endtask

  task automatic read_status(input int lane, output logic [15:0] status);
    read_lane(lane, STATUS, status);
  endtask

  task automatic clear_status(input int lane);
    write_lane(lane, STATUS_CLEAR, 16'h0007);
  endtask

  task automatic wait_dsp_ready(input int lane);
    logic [15:0] status;
    int polls;
    polls = 0;
    read_status(lane, status);
    while ((status[4] || status[9]) && polls < 100) begin
      polls++;
      read_status(lane, status);
    end
    check(!status[4] && !status[9], $sformatf("lane %0d still in reset or busy (STATUS %h)", lane, status));
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_lane_addressing();
    logic [15:0] value;
    write_lane(0, FIR_SHIFT, 16'h0005);
    check(lane0.u_config.fir_shift == 3'd5, "lane 0 FIR_SHIFT written");
    check(lane1.u_config.fir_shift == 3'd0, "lane 1 FIR_SHIFT untouched by a lane 0 write");

    write_lane(1, DELAY_CYCLES, 16'h0033);
    check(lane1.u_config.delay_cycles == 7'h33, "lane 1 DELAY_CYCLES written");
    check(lane0.u_config.delay_cycles == 7'h00, "lane 0 DELAY_CYCLES untouched by a lane 1 write");

    write_all(SLOPE_LIMIT, 16'd200);
    check(lane0.u_config.slope_limit == 9'd200 && lane1.u_config.slope_limit == 9'd200, "broadcast SLOPE_LIMIT");

    write_all(DELAY_FRACTION, 16'hFF81);
    check(lane0.u_config.delay_fraction == 8'h81 && lane1.u_config.delay_fraction == 8'h81,
          "broadcast DELAY_FRACTION, upper bits ignored");

    write_lane(1, DELAY_SAMPLES, 16'h0006);
    check(lane1.u_config.delay_samples == 3'd6 && lane0.u_config.delay_samples == 3'd0, "lane 1 DELAY_SAMPLES");

    // Frames for lanes beyond the chain, and done frames, pass through
    write_lane(2, FIR_SHIFT, 16'h0007);
    write_lane(9, FIR_SHIFT, 16'h0007);
    frame(16'hA000, FIR_SHIFT, 16'h0007, GAP, value, value);
    check(lane0.u_config.fir_shift == 3'd5 && lane1.u_config.fir_shift == 3'd0, "frames not for lanes 0 and 1 ignored");

    // Reserved header bits are forwarded as received
    frame(16'h8FF1, FIR_SHIFT, 16'h0004, GAP, value, value);
    check(lane1.u_config.fir_shift == 3'd4 && lane0.u_config.fir_shift == 3'd5, "header with reserved bits set");

    // A broadcast read is acted on by no lane
    frame(header(1'b0, 1'b1, 0), STATUS, 16'h1234, GAP, value, value);
    check(value == 16'h1234, "broadcast read forwarded unchanged");
  endtask

  task automatic test_split_read();
    logic [15:0] value;
    logic [15:0] status;
    expect_fetch(1, DELAY_CYCLES, 16'h0033);
    expect_fetch(0, FIR_SHIFT, 16'h0005);
    expect_fetch(1, DELAY_FRACTION, 16'h0081);
    expect_fetch(1, SLOPE_LIMIT, 16'd200);
    expect_fetch(0, 16'h0006, 16'h0000);
    expect_fetch(0, 16'h00FF, 16'h0000);

    // fetch_valid falls when a fetch starts and FETCH_DATA holds until it ends
    read_lane(1, FETCH_DATA, value);
    check(value == 16'd200, "FETCH_DATA holds the last fetch");
    frame(header(1'b0, 1'b0, 1), DELAY_SAMPLES, 16'h0000, 1, value, value);
    idle(1);
    check(!lane1.u_ring_node.fetch_valid && lane1.transfer_busy, "fetch_valid low and transfer busy right after a fetch");
    check(lane1.u_ring_node.fetch_data == 16'd200, "FETCH_DATA held while the fetch is in flight");
    idle(8);
    read_lane(1, STATUS, status);
    check(status[3] && !status[9], $sformatf("fetch_valid once the fetch ends (STATUS %h)", status));
    read_lane(1, FETCH_DATA, value);
    check(value == 16'd6, "FETCH_DATA after the split read");

    // Lane 0 returns its own clk_ring registers, lane 1 forwards them
    read_lane(0, STATUS, status);
    check(status[9:4] == 6'b000000 && status[2:0] == 3'b000, $sformatf("lane 0 STATUS %h", status));
    read_lane(0, 16'h0105, value);
    check(value == 16'd0, "unlisted clk_ring register reads 0");
    read_lane(0, 16'h0200, value);
    check(value == 16'd0, "address above the map reads 0");
    read_lane(0, STATUS_CLEAR, value);
    check(value == 16'd0, "STATUS_CLEAR reads 0");
  endtask

  task automatic test_taps_and_table();
    logic [15:0] value;
    write_lane(1, TAP_BASE + 16'd11, 16'hFABC);
    check(lane1.tap_q[12*5 +: 12] == 12'hABC, "lane 1 TAP_Q[5] written");
    check(lane0.tap_q[12*5 +: 12] == 12'h000, "lane 0 TAP_Q[5] untouched");
    write_all(TAP_BASE + 16'd44, 16'h0801);
    check(lane0.tap_i[12*22 +: 12] == 12'h801 && lane1.tap_i[12*22 +: 12] == 12'h801, "broadcast TAP_I[22]");
    expect_fetch(1, TAP_BASE + 16'd11, 16'h0ABC);
    expect_fetch(0, TAP_BASE + 16'd44, 16'h0801);

    // Taps beyond TAPS-1 are unmapped
    write_all(TAP_BASE + 16'd46, 16'h0123);
    check(lane0.tap_i == lane0.tap_i && lane0.tap_i[12*22 +: 12] == 12'h801, "unmapped tap write");
    expect_fetch(0, TAP_BASE + 16'd46, 16'h0000);

    // Two entries at the top of the table, then the address wraps
    write_all(TABLE_ADDR, 16'h00FE);
    write_all(TABLE_DATA_LO, 16'h1111);
    write_all(TABLE_DATA_HI, 16'h2222);
    write_all(TABLE_DATA_LO, 16'h3333);
    write_all(TABLE_DATA_HI, 16'h4444);
    check(lane0.g_table[0].u_table_ram.u_macro.mem[254] == 32'h22221111, "lane 0 table 0 entry 254");
    check(lane0.g_table[7].u_table_ram.u_macro.mem[255] == 32'h44443333, "lane 0 table 7 entry 255");
    check(lane1.g_table[3].u_table_ram.u_macro.mem[255] == 32'h44443333, "lane 1 table 3 entry 255");
    expect_fetch(0, TABLE_ADDR, 16'h0000);
    expect_fetch(1, TABLE_DATA_LO, 16'h3333);
    expect_fetch(1, TABLE_DATA_HI, 16'h4444);
  endtask

  task automatic test_overrun();
    logic [15:0] value;
    logic [15:0] status;
    clear_status(0);

    // Eight cycles from header to header is too close
    frame(header(1'b1, 1'b0, 0), FIR_SHIFT, 16'h0001, 8, value, value);
    frame(header(1'b1, 1'b0, 0), FIR_SHIFT, 16'h0002, GAP, value, value);
    check(lane0.u_config.fir_shift == 3'd1, "second of two close writes dropped");
    read_status(0, status);
    check(status[0], $sformatf("overrun set (STATUS %h)", status));

    // Ring register frames in between neither count nor overrun
    clear_status(0);
    frame(header(1'b1, 1'b0, 0), FIR_SHIFT, 16'h0003, 4, value, value);
    frame(header(1'b0, 1'b0, 0), STATUS, 16'h0000, 7, value, value);
    check(!value[0] && value[9], $sformatf("STATUS read inside the spacing (STATUS %h)", value));
    frame(header(1'b1, 1'b0, 0), FIR_SHIFT, 16'h0004, 4, value, value);
    idle(GAP);
    check(lane0.u_config.fir_shift == 3'd3, "write inside the spacing dropped");
    read_status(0, status);
    check(status[0], "overrun after a write inside the spacing");

    // Eleven cycles overrun, twelve do not
    clear_status(0);
    frame(header(1'b1, 1'b0, 0), FIR_SHIFT, 16'h0005, 11, value, value);
    frame(header(1'b1, 1'b0, 0), FIR_SHIFT, 16'h0006, GAP, value, value);
    read_status(0, status);
    check(status[0] && lane0.u_config.fir_shift == 3'd5, "spacing of 11 cycles overruns");
    clear_status(0);
    frame(header(1'b1, 1'b0, 0), FIR_SHIFT, 16'h0006, 12, value, value);
    frame(header(1'b1, 1'b0, 0), FIR_SHIFT, 16'h0007, GAP, value, value);
    read_status(0, status);
    check(!status[0] && lane0.u_config.fir_shift == 3'd7, $sformatf("spacing of 12 cycles accepted (STATUS %h)", status));

    // A close fetch is dropped too, and its data word still returns 0
    frame(header(1'b0, 1'b0, 0), FIR_SHIFT, 16'h0000, 6, value, value);
    frame(header(1'b0, 1'b0, 0), SLOPE_LIMIT, 16'h7777, GAP, value, value);
    check(value == 16'd0, "dropped fetch returns 0");
    read_lane(0, FETCH_DATA, value);
    check(value == 16'd7, "FETCH_DATA from the first fetch only");
    read_status(0, status);
    check(status[0] && status[3], "overrun on a close fetch, first fetch valid");

    // STATUS_CLEAR clears only the bits it names
    write_lane(0, STATUS_CLEAR, 16'h0002);
    read_status(0, status);
    check(status[0], "overrun kept by a clear of bit 1");
    clear_status(0);
    read_status(0, status);
    check(status[2:0] == 3'b000, "sticky bits cleared");
    write_lane(0, STATUS, 16'hFFFF);
    write_lane(0, FETCH_DATA, 16'h1234);
    read_lane(0, FETCH_DATA, value);
    check(value == 16'd7, "writes to read-only ring registers have no effect");
    read_status(0, status);
    check(status[2:0] == 3'b000, "a STATUS write sets nothing");
  endtask

  task automatic test_rejections();
    logic [15:0] status;
    int starts;
    clear_status(0);
    starts = start_pulses[0];

    write_lane(0, SLOPE_LIMIT, 16'd257);
    read_status(0, status);
    check(status[1] && lane0.u_config.slope_limit == 9'd200, "SLOPE_LIMIT 257 rejected");
    clear_status(0);
    write_lane(0, SLOPE_LIMIT, 16'd256);
    read_status(0, status);
    check(!status[1] && lane0.u_config.slope_limit == 9'd256, "SLOPE_LIMIT 256 accepted");

    write_lane(0, CONTROL, 16'h0003);
    read_status(0, status);
    check(status[1] && !lane0.u_config.run, "run with bist_start rejected");
    clear_status(0);

    write_lane(0, CONTROL, 16'h0001);
    read_status(0, status);
    check(!status[1] && status[8] && lane0.u_config.run && !lane1.u_config.run, "run set on lane 0");
    check(start_pulses[0] == starts + 1, "one start pulse");
    write_lane(0, CONTROL, 16'h0001);
    check(start_pulses[0] == starts + 1, "no start pulse while running");

    write_lane(0, FIR_SHIFT, 16'h0002);
    write_lane(0, DELAY_CYCLES, 16'h0002);
    write_lane(0, TAP_BASE, 16'h0002);
    write_lane(0, TABLE_ADDR, 16'h0002);
    read_status(0, status);
    check(status[1], "writes while running rejected");
    check(lane0.u_config.fir_shift == 3'd7 && lane0.u_config.delay_cycles == 7'd0
          && lane0.tap_i[11:0] == 12'd0 && lane0.u_config.table_addr == 8'd0, "rejected writes change nothing");
    clear_status(0);
    write_lane(0, CONTROL, 16'h0002);
    read_status(0, status);
    check(status[1] && !lane0.u_mbist.busy, "BIST start while running rejected");
    clear_status(0);
    write_lane(0, 16'h0007, 16'h0002);
    read_status(0, status);
    check(!status[1], "unlisted address accepted while running");
    expect_fetch(0, CONTROL, 16'h0001);

    write_lane(0, CONTROL, 16'h0000);
    read_status(0, status);
    check(!status[1] && !status[8] && !lane0.u_config.run, "run cleared");
  endtask

  task automatic test_partial_frames();
    logic [15:0] value;

    // Header only, then header and address, each forwarded with nothing done
    resync();
    drive(1'b1, header(1'b1, 1'b0, 0));
    idle(1);
    drive(1'b1, header(1'b1, 1'b0, 1));
    drive(1'b1, FIR_SHIFT);
    idle(4);
    check(seen_middle.size() == 3 && seen_out.size() == 3, "partial frames forwarded");
    if (seen_out.size() == 3) begin
      check(seen_out[0] == rewrite(rewrite(header(1'b1, 1'b0, 0))) && seen_out[2] == FIR_SHIFT, "partial frame words");
    end
    idle(GAP);
    check(lane0.u_config.fir_shift == 3'd7 && lane1.u_config.fir_shift == 3'd4, "partial frames not acted on");

    // A partial frame ahead of a full one, one idle cycle apart
    drive(1'b1, header(1'b1, 1'b0, 1));
    drive(1'b1, FIR_SHIFT);
    idle(1);
    frame(header(1'b1, 1'b0, 1), FIR_SHIFT, 16'h0001, GAP, value, value);
    check(lane1.u_config.fir_shift == 3'd1, "full frame after a partial frame");

    // Four valid words in a row, the fourth is no header
    resync();
    drive(1'b1, header(1'b1, 1'b0, 1));
    drive(1'b1, FIR_SHIFT);
    drive(1'b1, 16'h0002);
    drive(1'b1, header(1'b1, 1'b0, 0));
    drive(1'b1, FIR_SHIFT);
    drive(1'b1, 16'h0003);
    idle(GAP);
    check(lane1.u_config.fir_shift == 3'd2 && lane0.u_config.fir_shift == 3'd7, "words after a frame without a gap ignored");
    check(seen_out.size() == 6 && seen_out[3] == header(1'b1, 1'b0, 0), "words after a frame forwarded unchanged");
    resync();
  endtask

  task automatic test_ring_reset_mid_frame();
    logic [15:0] value;
    logic [15:0] status;

    // Both lanes reset after a header and address. The synchronized reset
    // arrives two ring edges after rst_ring_n falls.
    check_words = 1'b0;
    @(negedge clk_ring);
    rst_ring_n_0 = 1'b0;
    rst_ring_n_1 = 1'b0;
    in_valid = 1'b1;
    in_data  = header(1'b1, 1'b0, 0);
    drive(1'b1, FIR_SHIFT);
    drive(1'b1, 16'h0006);
    idle(3);
    rst_ring_n_0 = 1'b1;
    rst_ring_n_1 = 1'b1;
    resync();
    check_words = 1'b1;
    check(lane0.u_config.fir_shift == 3'd7, "frame cut by a ring reset not acted on");
    frame(header(1'b1, 1'b0, 0), FIR_SHIFT, 16'h0006, GAP, value, value);
    check(lane0.u_config.fir_shift == 3'd6, "full frame after a ring reset");

    // Lane 1 leaves reset inside a frame and must wait for valid low
    rst_ring_n_1 = 1'b0;
    idle(4);
    resync();
    drive(1'b1, header(1'b1, 1'b0, 1));
    rst_ring_n_1 = 1'b1;
    drive(1'b1, header(1'b1, 1'b0, 0));
    drive(1'b1, FIR_SHIFT);
    drive(1'b1, 16'h0005);
    drive(1'b1, 16'h0005);
    drive(1'b1, 16'h0005);
    drive(1'b1, 16'h0005);
    idle(GAP);
    check(lane1.u_config.fir_shift == 3'd2, "lane 1 ignores words until valid low after its reset");
    check(seen_out.size() >= 3 && seen_out[seen_out.size() - 1] == 16'h0005, "lane 1 forwards words after its reset");
    resync();
    frame(header(1'b1, 1'b0, 1), FIR_SHIFT, 16'h0003, GAP, value, value);
    check(lane1.u_config.fir_shift == 3'd3, "lane 1 decodes the next full frame");
    read_status(1, status);
    check(status[2:0] == 3'b000 && !status[9], $sformatf("lane 1 STATUS after its reset %h", status));
  endtask

  // Resets clk_dsp of lane 0 at every clk_dsp cycle of a TABLE_DATA_HI write,
  // counting the table writes that reach the SRAM
  task automatic test_dsp_reset_sweep(input int first_offset, input int last_offset);
    logic [15:0] status;
    int base;
    int landed;
    int count_once;
    int count_lost;
    int count_both;
    int count_late;
    longint release_ps;
    count_once = 0;
    count_lost = 0;
    count_both = 0;
    count_late = 0;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      clear_status(0);
      wait_dsp_ready(0);
      base = table_writes[0];
      release_ps = 0;
      fork
        begin
          frame(header(1'b1, 1'b0, 0), TABLE_DATA_HI, 16'(offset), GAP, status, status);
        end
        begin
          @(posedge clk_ring);
          for (int i = 0; i < offset; i++) begin
            @(posedge clk_dsp_0);
          end
          #100;
          rst_dsp_n_0 = 1'b0;
          #(dsp_reset_ps);
          rst_dsp_n_0 = 1'b1;
          release_ps = $time;
        end
      join
      idle(40);
      wait_dsp_ready(0);
      read_status(0, status);
      landed = table_writes[0] - base;
      check(landed <= 1, $sformatf("reset at dsp cycle %0d: write applied %0d times", offset, landed));
      check(landed == 1 || status[2], $sformatf("reset at dsp cycle %0d: write neither applied nor lost", offset));
      if (landed == 1 && status[2]) begin
        count_both++;
        if (last_table_write_ps[0] > release_ps) begin
          count_late++;
        end
      end else if (landed == 1) begin
        count_once++;
      end else begin
        count_lost++;
      end

      // The lane takes a transfer again once STATUS shows it out of reset
      write_lane(0, FIR_SHIFT, 16'(offset % 8));
      check(lane0.u_config.fir_shift == 3'(offset % 8), $sformatf("write after reset at dsp cycle %0d", offset));
    end
    $display("RESULT dsp reset sweep: applied %0d, lost %0d, applied before the reset and lost %0d, applied after the reset and lost %0d",
             count_once, count_lost, count_both - count_late, count_late);
    if (dsp_reset_ps >= 32000) begin
      check(count_late == 0, "a request raised before the ring saw the reset was served after it");
    end
  endtask

  // Resets clk_ring of lane 0 at every ring cycle of a write transfer
  task automatic test_ring_reset_sweep();
    logic [15:0] status;
    int base;
    int landed;
    for (int offset_ps = 0; offset_ps <= 96000; offset_ps += 1500) begin
      wait_dsp_ready(0);
      base = table_writes[0];
      check_words = 1'b0;
      fork
        begin
          frame(header(1'b1, 1'b0, 0), TABLE_DATA_HI, 16'h00A5, GAP, status, status);
        end
        begin
          #(offset_ps);
          rst_ring_n_0 = 1'b0;
          #(ring_reset_ps);
          rst_ring_n_0 = 1'b1;
        end
      join
      idle(20);
      resync();
      check_words = 1'b1;
      landed = table_writes[0] - base;
      check(landed <= 1, $sformatf("ring reset at %0d ps: write applied %0d times", offset_ps, landed));
      write_lane(0, FIR_SHIFT, 16'(offset_ps / 1500 % 8));
      check(lane0.u_config.fir_shift == 3'(offset_ps / 1500 % 8), $sformatf("write after ring reset at %0d ps", offset_ps));
    end
  endtask

  // Every register returns to its reset value on a reset of its own domain
  task automatic test_reset_clears();
    logic [15:0] value;
    logic [15:0] status;
    int polls;

    // BIST results for the reset to clear
    write_lane(0, CONTROL, 16'h0002);
    polls = 0;
    read_status(0, status);
    while (!status[6] && polls < 200) begin
      polls++;
      read_status(0, status);
    end
    check(status[7:6] == 2'b11, $sformatf("BIST done and passed before the reset (STATUS %h)", status));

    write_lane(0, FIR_SHIFT, 16'h0007);
    write_lane(0, SLOPE_LIMIT, 16'h0100);
    write_lane(0, DELAY_CYCLES, 16'h007F);
    write_lane(0, DELAY_SAMPLES, 16'h0007);
    write_lane(0, DELAY_FRACTION, 16'h00FF);
    write_lane(0, TABLE_ADDR, 16'h0055);
    write_lane(0, TABLE_DATA_LO, 16'hFFFF);
    write_lane(0, TABLE_DATA_HI, 16'hFFFF);
    write_lane(0, CONTROL, 16'h0001);
    check(lane0.u_config.run && lane0.u_config.table_addr == 8'h56, "lane 0 loaded before the reset");
    frame(header(1'b1, 1'b0, 0), FIR_SHIFT, 16'h0001, 4, value, value);
    frame(header(1'b1, 1'b0, 0), FIR_SHIFT, 16'h0001, GAP, value, value);
    expect_fetch(0, CONTROL, 16'h0001);
    read_status(0, status);
    check(status[1:0] == 2'b11 && status[3] && status[8], $sformatf("sticky bits set before the reset (STATUS %h)", status));

    @(negedge clk_ring);
    rst_dsp_n_0 = 1'b0;
    idle(4);
    rst_dsp_n_0 = 1'b1;
    check(lane0.u_config.run == 1'b0 && lane0.u_config.fir_shift == 3'd0 && lane0.u_config.slope_limit == 9'd0
          && lane0.u_config.delay_cycles == 7'd0 && lane0.u_config.delay_samples == 3'd0
          && lane0.u_config.delay_fraction == 8'd0 && lane0.u_config.table_addr == 8'd0
          && lane0.u_config.table_data == 32'd0 && !lane0.u_mbist.done,
          "clk_dsp reset clears every configuration register");
    idle(4);
    wait_dsp_ready(0);
    read_lane(0, BIST_DONE, value);
    check(value == 16'd0, $sformatf("BIST_DONE %h after a clk_dsp reset", value));
    read_lane(0, BIST_PASS, value);
    check(value == 16'd0, $sformatf("BIST_PASS %h after a clk_dsp reset", value));
    read_status(0, status);
    check(status[7:6] == 2'b00, $sformatf("BIST results in STATUS after a clk_dsp reset (STATUS %h)", status));
    expect_fetch(0, DELAY_CYCLES, 16'h0000);
    expect_fetch(0, TABLE_DATA_LO, 16'h0000);

    @(negedge clk_ring);
    rst_ring_n_0 = 1'b0;
    idle(4);
    rst_ring_n_0 = 1'b1;
    resync();
    read_status(0, status);
    check(status[3:0] == 4'b0000, $sformatf("clk_ring reset clears the sticky bits and fetch_valid (STATUS %h)", status));
    read_lane(0, FETCH_DATA, value);
    check(value == 16'd0, "clk_ring reset clears FETCH_DATA");
  endtask

  // Accesses in the first ring cycles after each reset ends
  task automatic test_access_after_reset();
    logic [15:0] status;
    logic [15:0] value;
    int base;

    // A write whose data word arrives at the first ring edge after a reset
    // of the minimum length still sees clk_dsp in reset, and one whose data
    // word arrives at the fourth edge does not
    clear_status(0);
    base = table_writes[0];
    @(negedge clk_ring);
    rst_dsp_n_0 = 1'b0;
    idle(1);
    drive(1'b1, header(1'b1, 1'b0, 0));
    drive(1'b1, TABLE_DATA_HI);
    @(negedge clk_ring);
    rst_dsp_n_0 = 1'b1;
    in_valid = 1'b1;
    in_data  = 16'h0011;
    driven_words++;
    idle(GAP - 3);
    read_status(0, status);
    check(status[2] && table_writes[0] == base, $sformatf("write at the end of a clk_dsp reset lost (STATUS %h)", status));
    clear_status(0);

    @(negedge clk_ring);
    rst_dsp_n_0 = 1'b0;
    idle(3);
    @(negedge clk_ring);
    rst_dsp_n_0 = 1'b1;
    drive(1'b1, header(1'b1, 1'b0, 0));
    drive(1'b1, TABLE_DATA_HI);
    drive(1'b1, 16'h0013);
    idle(GAP - 3);
    read_status(0, status);
    check(!status[2] && table_writes[0] == base + 1, $sformatf("write four ring cycles after a clk_dsp reset applied (STATUS %h)", status));

    // A header in the first ring cycle after the synchronized ring reset
    // falls comes before any valid low, so it is forwarded unchanged
    rst_ring_n_0 = 1'b0;
    idle(4);
    rst_ring_n_0 = 1'b1;
    @(negedge lane0.reset_ring);
    resync();
    rst_ring_n_0 = 1'b0;
    @(posedge lane0.reset_ring);
    in_valid = 1'b1;
    in_data  = 16'h0000;
    rst_ring_n_0 = 1'b1;
    @(negedge lane0.reset_ring);
    @(negedge clk_ring);
    in_valid = 1'b1;
    in_data  = header(1'b1, 1'b0, 0);
    driven_words++;
    drive(1'b1, FIR_SHIFT);
    drive(1'b1, 16'h0002);
    idle(3);
    check(lane0.u_config.fir_shift != 3'd2, "frame in the first cycle after a ring reset ignored");
    check(seen_middle.size() >= 3 && seen_middle[seen_middle.size() - 3] == header(1'b1, 1'b0, 0),
          "frame in the first cycle after a ring reset forwarded unchanged");
    resync();
    frame(header(1'b1, 1'b0, 0), FIR_SHIFT, 16'h0002, GAP, value, value);
    check(lane0.u_config.fir_shift == 3'd2, "next frame after a ring reset applied");
  endtask

  task automatic test_bist();
    logic [15:0] status;
    logic [15:0] value;
    int polls;
    logic [2:0] shift_before;

    shift_before = lane1.u_config.fir_shift;
    write_all(CONTROL, 16'h0002);
    read_status(0, status);
    check(status[5] && !status[6], $sformatf("BIST busy (STATUS %h)", status));
    check(lane0.u_mbist.busy && lane1.u_mbist.busy, "both lanes in BIST");
    clear_status(1);
    write_lane(1, CONTROL, 16'h0001);
    write_lane(1, FIR_SHIFT, 16'h0000);
    write_lane(1, CONTROL, 16'h0002);
    read_status(1, status);
    check(status[1] && !status[8] && lane1.u_config.fir_shift == shift_before, "writes during BIST rejected");
    clear_status(1);

    polls = 0;
    read_status(1, status);
    while (!status[6] && polls < 200) begin
      polls++;
      read_status(1, status);
    end
    check(status[6] && status[7] && !status[5], $sformatf("lane 1 BIST done and passed (STATUS %h)", status));
    read_lane(1, BIST_DONE, value);
    check(value == 16'h03FF, $sformatf("lane 1 BIST_DONE %h", value));
    read_lane(1, BIST_PASS, value);
    check(value == 16'h03FF, $sformatf("lane 1 BIST_PASS %h", value));
    read_lane(0, BIST_PASS, value);
    check(value == 16'h03FF, $sformatf("lane 0 BIST_PASS %h", value));
    read_status(0, status);
    check(status[6] && status[7], $sformatf("lane 0 BIST passed (STATUS %h)", status));
  endtask

  task automatic test_bist_stuck_bit();
    logic [15:0] status;
    logic [15:0] value;
    int polls;

    // Stuck-at-1 in table SRAM 3 of lane 0 and stuck-at-0 in delay SRAM 1 of lane 1
    stuck_cells = 1'b1;
    write_all(CONTROL, 16'h0002);
    read_status(0, status);
    check(!status[6] && !status[7], $sformatf("BIST done and pass clear at a new start (STATUS %h)", status));
    polls = 0;
    while (!status[6] && polls < 200) begin
      polls++;
      read_status(0, status);
    end
    check(status[6] && !status[7], $sformatf("lane 0 BIST done and failed (STATUS %h)", status));
    read_lane(0, BIST_PASS, value);
    check(value == 16'h03F7, $sformatf("lane 0 BIST_PASS %h, expected 03F7", value));
    read_lane(1, BIST_PASS, value);
    check(value == 16'h01FF, $sformatf("lane 1 BIST_PASS %h, expected 01FF", value));
    read_lane(1, BIST_DONE, value);
    check(value == 16'h03FF, $sformatf("lane 1 BIST_DONE %h", value));
    stuck_cells = 1'b0;

    // A clk_dsp reset clears the results
    rst_dsp_n_1 = 1'b0;
    #(dsp_reset_ps);
    rst_dsp_n_1 = 1'b1;
    idle(10);
    wait_dsp_ready(1);
    read_lane(1, BIST_DONE, value);
    check(value == 16'h0000, "BIST_DONE cleared by a clk_dsp reset");
    read_status(1, status);
    check(status[2] == 1'b0, "no transfer lost by an idle reset");
  endtask

  // Forcing one word of an unpacked memory is unsupported, so the bench
  // rewrites the stuck cells between clock edges instead
  logic stuck_cells = 1'b0;

  always @(negedge clk_dsp_0) begin
    if (stuck_cells) begin
      lane0.g_table[3].u_table_ram.u_macro.mem[77][9] = 1'b1;
    end
  end

  always @(negedge clk_dsp_1) begin
    if (stuck_cells) begin
      lane1.g_delay[1].u_delay_ram.u_macro.mem[100][40] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // clk_dsp reset races
  // --------------------------------------------------------------------------

  // Returns on the ring edge that samples the data word of the next frame,
  // called while the bench drives valid low
  task automatic wait_data_word();
    int words;
    words = 0;
    while (words < 3) begin
      @(posedge clk_ring);
      if (in_valid) begin
        words++;
      end
    end
  endtask

  task automatic pulse_dsp_reset(input int delay_ps);
    #(delay_ps);
    rst_dsp_n_0 = 1'b0;
    #(dsp_reset_ps);
    rst_dsp_n_0 = 1'b1;
  endtask

  // Reads a lane 0 ring register in a frame of the shortest spacing that
  // still returns its data word
  task automatic read_close(input logic [15:0] address, output logic [15:0] value);
    logic [15:0] middle_word;
    logic [15:0] out_word;
    frame(header(1'b0, 1'b0, 0), address, 16'h5A5A, 6, middle_word, out_word);
    check(out_word == middle_word, "lane 1 forwards a done read unchanged");
    value = middle_word;
  endtask

  // A fetch and a rejected write of lane 0 with rst_dsp_n falling 0 to 30 ns
  // after the ring edge that samples the data word. Each transfer either ends
  // with its own result or is reported lost, never both and never neither.
  task automatic test_transfer_reset_race();
    logic [15:0] status;
    logic [15:0] value;
    int count_fetched;
    int count_fetch_lost;
    int count_rejected;
    int count_write_lost;
    count_fetched    = 0;
    count_fetch_lost = 0;
    count_rejected   = 0;
    count_write_lost = 0;
    wait_dsp_ready(0);

    // Fetch of DELAY_FRACTION on a stopped lane
    for (int offset_ps = 0; offset_ps <= 30000; offset_ps += 250) begin
      write_lane(0, CONTROL, 16'h0000);
      write_lane(0, DELAY_FRACTION, 16'h00A5);
      expect_fetch(0, 16'h0006, 16'h0000);
      clear_status(0);
      fork
        read_lane(0, DELAY_FRACTION, value);
        begin
          wait_data_word();
          pulse_dsp_reset(offset_ps);
        end
      join
      check(value == 16'd0, $sformatf("fetch frame data word %h, expected 0", value));
      wait_dsp_ready(0);
      read_status(0, status);
      read_lane(0, FETCH_DATA, value);
      if (status[3] && !status[2] && value == 16'h00A5) begin
        count_fetched++;
      end else if (status[2] && !status[3] && value == 16'h0000) begin
        count_fetch_lost++;
      end else begin
        check(1'b0, $sformatf("fetch raced by a clk_dsp reset %0d ps after its data word: STATUS %h, FETCH_DATA %h",
                              offset_ps, status, value));
      end
    end

    // Write of FIR_SHIFT on a running lane
    for (int offset_ps = 0; offset_ps <= 30000; offset_ps += 250) begin
      write_lane(0, CONTROL, 16'h0001);
      clear_status(0);
      read_status(0, status);
      check(status[8] && status[2:0] == 3'b000, $sformatf("lane 0 running with sticky bits clear (STATUS %h)", status));
      fork
        write_lane(0, FIR_SHIFT, 16'h0003);
        begin
          wait_data_word();
          pulse_dsp_reset(offset_ps);
        end
      join
      wait_dsp_ready(0);
      read_status(0, status);
      if (status[1] && !status[2]) begin
        count_rejected++;
      end else if (status[2] && !status[1]) begin
        count_write_lost++;
      end else begin
        check(1'b0, $sformatf("write while running raced by a clk_dsp reset %0d ps after its data word: STATUS %h",
                              offset_ps, status));
      end
    end

    $display("RESULT transfer reset race: fetch served %0d, fetch lost %0d, write rejected %0d, write lost %0d",
             count_fetched, count_fetch_lost, count_rejected, count_write_lost);
  endtask

  // BIST of lane 0 with rst_dsp_n falling 2,390 to 2,450 ns after the start
  // word, around the end of BIST, and STATUS, BIST_DONE and BIST_PASS read in
  // close frames across the reset. While done reads 1 the results are those
  // of the passing BIST, and they read 0 while the synchronized done is 0.
  task automatic test_bist_end_reset_race();
    logic [15:0] order [4];
    logic [15:0] status;
    logic [15:0] value;
    logic        done_synced;
    logic        results;
    logic        shown;
    longint      start_ps;
    longint      done_min_ps;
    longint      done_max_ps;
    int          offset_ps;
    int          count_shown;
    int          count_cut;
    int          count_reads_done;
    order = '{STATUS, BIST_DONE, STATUS, BIST_PASS};
    count_shown      = 0;
    count_cut        = 0;
    count_reads_done = 0;
    done_min_ps      = 64'd1 << 40;
    done_max_ps      = 0;
    write_lane(0, CONTROL, 16'h0000);
    wait_dsp_ready(0);
    clear_status(0);

    for (int step = 0; step <= 240; step++) begin
      offset_ps = 2390000 + 250 * step;
      bist_done_rise_ps = 0;
      shown = 1'b0;

      // The first read moves by a ring cycle each step, so that over 24 steps
      // every register is read at every ring cycle after the end of BIST.
      fork
        begin
          write_lane(0, CONTROL, 16'h0002);
          idle(272 + step % 24);
          for (int i = 0; i < 20; i++) begin
            fork
              read_close(order[i % 4], value);
              begin
                wait_data_word();
                done_synced = synced_done_ahead;
              end
            join
            case (order[i % 4])
              STATUS: begin
                results = value[6] || value[7];
                shown   = shown || value[6];
                count_reads_done += int'(value[6]);
                check(value[7] == value[6], $sformatf("reset %0d ps after BIST start: STATUS %h, bist_pass differs from bist_done",
                                                      offset_ps, value));
                check(!(value[4] && value[6]), $sformatf("reset %0d ps after BIST start: STATUS %h shows dsp_reset with bist_done",
                                                         offset_ps, value));
              end
              BIST_DONE: begin
                results = (value != 16'd0);
                shown   = shown || results;
                count_reads_done += int'(results);
                check(value == 16'd0 || value == 16'h03FF, $sformatf("reset %0d ps after BIST start: BIST_DONE %h", offset_ps, value));
              end
              default: begin
                results = (value != 16'd0);
                check(value == 16'd0 || value == 16'h03FF, $sformatf("reset %0d ps after BIST start: BIST_PASS %h", offset_ps, value));
              end
            endcase
            check(done_synced || !results, $sformatf("reset %0d ps after BIST start: register %h reads %h with the synchronized done at 0",
                                                     offset_ps, order[i % 4], value));
          end
        end
        begin
          wait_data_word();
          start_ps = $time;
          pulse_dsp_reset(offset_ps);
        end
      join

      if (shown) begin
        count_shown++;
      end else begin
        count_cut++;
      end
      if (bist_done_rise_ps != 0) begin
        done_min_ps = (bist_done_rise_ps - start_ps < done_min_ps) ? bist_done_rise_ps - start_ps : done_min_ps;
        done_max_ps = (bist_done_rise_ps - start_ps > done_max_ps) ? bist_done_rise_ps - start_ps : done_max_ps;
      end

      wait_dsp_ready(0);
      read_status(0, status);
      check(status[7:6] == 2'b00, $sformatf("reset %0d ps after BIST start: STATUS %h once out of reset", offset_ps, status));
      read_lane(0, BIST_DONE, value);
      check(value == 16'd0, $sformatf("reset %0d ps after BIST start: BIST_DONE %h once out of reset", offset_ps, value));
      read_lane(0, BIST_PASS, value);
      check(value == 16'd0, $sformatf("reset %0d ps after BIST start: BIST_PASS %h once out of reset", offset_ps, value));
    end

    $display("RESULT BIST end reset race: results read in %0d steps, cut before read in %0d, %0d reads of done 1, done rose %0d to %0d ps after the start word",
             count_shown, count_cut, count_reads_done, done_min_ps, done_max_ps);
  endtask

  // BIST of lane 0 run to done, then rst_dsp_n falling 0 to 40 ns ahead of the
  // data word of one read of STATUS, BIST_DONE or BIST_PASS. No read shows
  // results in a cycle in which STATUS shows dsp_reset.
  task automatic test_bist_result_reset_race();
    logic [15:0] order [3];
    logic [15:0] status;
    logic [15:0] value;
    logic        reset_seen;
    int          polls;
    int          count_results;
    int          count_reset;
    int          count_neither;
    order = '{STATUS, BIST_DONE, BIST_PASS};
    count_results = 0;
    count_reset   = 0;
    count_neither = 0;
    write_lane(0, CONTROL, 16'h0000);
    wait_dsp_ready(0);
    clear_status(0);

    for (int target = 0; target < 3; target++) begin
      for (int offset_ps = 0; offset_ps <= 40000; offset_ps += 250) begin
        write_lane(0, CONTROL, 16'h0002);
        polls = 0;
        read_status(0, status);
        while (!status[6] && polls < 200) begin
          polls++;
          read_status(0, status);
        end
        check(status[7:4] == 4'b1100, $sformatf("BIST done and passed before the reset (STATUS %h)", status));

        // The data word is sampled five ring edges after the first one below
        reset_seen = 1'b0;
        fork
          begin
            idle(2);
            read_lane(0, order[target], value);
          end
          begin
            @(posedge clk_ring);
            pulse_dsp_reset(10 * RING_HALF_PS - offset_ps);
          end
          begin
            @(posedge clk_ring);
            #(10 * RING_HALF_PS - 1);
            reset_seen = lane0.dsp_reset_seen;
            check(in_valid && in_data == 16'h5A5A, "read data word on the ring edge after the sample");
          end
        join

        if (order[target] == STATUS) begin
          check(value[4] == reset_seen, $sformatf("STATUS %h against the sampled dsp_reset %0d", value, reset_seen));
          check(!(value[4] && (value[6] || value[7])),
                $sformatf("reset %0d ps ahead of the read: STATUS %h shows dsp_reset with BIST results", offset_ps, value));
        end else begin
          check(!(reset_seen && value != 16'd0),
                $sformatf("reset %0d ps ahead of the read: register %h reads %h while STATUS shows dsp_reset",
                          offset_ps, order[target], value));
        end
        if (reset_seen) begin
          count_reset++;
        end else if ((order[target] == STATUS) ? value[6] : (value != 16'd0)) begin
          count_results++;
        end else begin
          count_neither++;
        end
        wait_dsp_ready(0);
      end
    end

    $display("RESULT BIST results reset race: results read %0d, dsp_reset read %0d, neither %0d",
             count_results, count_reset, count_neither);
  endtask

  task automatic report_handshake_timing();
    logic [15:0] value;
    frame(header(1'b1, 1'b0, 0), FIR_SHIFT, 16'h0001, GAP, value, value);
    $display("RESULT handshake in ring cycles from the edge raising req: ack seen +%0d, req low +%0d, idle +%0d",
             mark_acknowledge_seen - mark_request, mark_request_low - mark_request, mark_idle - mark_request);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    string only;
    if (!$value$plusargs("only=%s", only)) begin
      only = "all";
    end
    errors = 0;
    idle(4);
    rst_ring_n_0 = 1'b1;
    rst_ring_n_1 = 1'b1;
    rst_dsp_n_0  = 1'b1;
    rst_dsp_n_1  = 1'b1;
    idle(6);

    if (only == "all" || only == "ring") begin
      test_lane_addressing();
      test_split_read();
      test_taps_and_table();
      test_overrun();
      test_rejections();
      test_partial_frames();
      test_ring_reset_mid_frame();
      report_handshake_timing();
    end
    if (only == "all" || only == "reset") begin
      test_dsp_reset_sweep(0, 75);
      test_ring_reset_sweep();
      test_access_after_reset();
      test_reset_clears();
    end
    if (only == "all" || only == "bist") begin
      test_bist();
      test_bist_stuck_bit();
    end

    // Long sweeps, run on their own
    if (only == "race") begin
      test_transfer_reset_race();
      test_bist_end_reset_race();
      test_bist_result_reset_race();
    end

    if (errors != 0) begin
      $display("TEST FAILED with %0d errors", errors);
      $fatal(1, "tb_control failed");
    end
    $display("TEST PASSED");
    $finish;
  end

  initial begin
    #60ms;
    $display("TEST FAILED on the time limit");
    $fatal(1, "tb_control timed out");
  end

endmodule
