// ============================================================================
// dpc_ring_node.sv    Control ring node, framing and clk_ring registers
// ============================================================================

module dpc_ring_node (
  input  logic        clk_ring,
  input  logic        reset_ring,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  input  logic        status_dsp_reset,
  input  logic        status_run,
  input  logic        status_bist_busy,
  input  logic        status_bist_done,
  input  logic [9:0]  status_bist_pass,

  output logic        transfer_start,
  output logic        transfer_write,
  output logic [7:0]  transfer_address,
  output logic [15:0] transfer_data,
  output logic        dsp_reset_seen,
  input  logic        transfer_busy,
  input  logic        transfer_complete,
  input  logic        transfer_abandoned,
  input  logic        transfer_was_write,
  input  logic        transfer_rejected,
  input  logic [15:0] transfer_fetch_value
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  localparam logic [1:0] WAIT_IDLE = 2'd0;
  localparam logic [1:0] HEADER    = 2'd1;
  localparam logic [1:0] ADDRESS   = 2'd2;
  localparam logic [1:0] DATA      = 2'd3;

  localparam logic [7:0] ADDRESS_STATUS       = 8'h00;
  localparam logic [7:0] ADDRESS_BIST_DONE    = 8'h01;
  localparam logic [7:0] ADDRESS_BIST_PASS    = 8'h02;
  localparam logic [7:0] ADDRESS_FETCH_DATA   = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS_CLEAR = 8'h04;

  logic [1:0]  frame_state;
  logic        frame_act;
  logic        frame_write;
  logic [15:0] frame_address;

  logic        run_seen;
  logic        bist_busy_seen;
  logic        bist_done_seen;
  logic        bist_done_previous;
  logic        bist_done_held;
  logic [9:0]  bist_pass_held;
  logic        bist_done_shown;
  logic [9:0]  bist_pass_shown;

  logic        overrun;
  logic        rejected;
  logic        lost;
  logic        fetch_valid;
  logic [15:0] fetch_data;
  logic [3:0]  spacing_count;

  logic        header_word;
  logic        header_done;
  logic        header_broadcast;
  logic        header_write;
  logic [3:0]  header_hop;
  logic        header_act;
  logic [15:0] header_rewritten;

  logic        data_word;
  logic        act_now;
  logic        dsp_space;
  logic        ring_space;
  logic        attempt_transfer;
  logic        drop_lost;
  logic        drop_overrun;
  logic        clear_write;
  logic [15:0] ring_read_value;
  logic [15:0] data_out_next;

  logic        set_overrun;
  logic        set_rejected;
  logic        set_lost;

  // --------------------------------------------------------------------------
  // Status synchronizers
  // --------------------------------------------------------------------------

  dpc_sync u_sync_dsp_reset (
    .clk      (clk_ring),
    .reset    (reset_ring),
    .data_in  (status_dsp_reset),
    .data_out (dsp_reset_seen)
  );

  dpc_sync u_sync_run (
    .clk      (clk_ring),
    .reset    (reset_ring),
    .data_in  (status_run),
    .data_out (run_seen)
  );

  dpc_sync u_sync_bist_busy (
    .clk      (clk_ring),
    .reset    (reset_ring),
    .data_in  (status_bist_busy),
    .data_out (bist_busy_seen)
  );

  dpc_sync u_sync_bist_done (
    .clk      (clk_ring),
    .reset    (reset_ring),
    .data_in  (status_bist_done),
    .data_out (bist_done_seen)
  );

  // BIST results are captured one ring cycle after the synchronized done
  // rises, when the clk_dsp pass flags, which change only at the edge that
  // raises done, have been stable for at least one ring cycle. The results
  // read as zero while the synchronized done is low, from the cycle in which
  // it falls.
  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      bist_done_previous <= 1'b0;
      bist_done_held     <= 1'b0;
      bist_pass_held     <= 10'd0;
    end else begin
      bist_done_previous <= bist_done_seen;
      if (!bist_done_seen) begin
        bist_done_held <= 1'b0;
        bist_pass_held <= 10'd0;
      end else if (!bist_done_previous) begin
        bist_done_held <= 1'b1;
        bist_pass_held <= status_bist_pass;
      end
    end
  end

  assign bist_done_shown = bist_done_held && bist_done_seen;
  assign bist_pass_shown = bist_done_shown ? bist_pass_held : 10'd0;

  // --------------------------------------------------------------------------
  // Header decode and rewrite
  // --------------------------------------------------------------------------

  assign header_word      = ring_in_valid && (frame_state == HEADER);
  assign header_write     = ring_in_data[15];
  assign header_broadcast = ring_in_data[14];
  assign header_done      = ring_in_data[13];
  assign header_hop       = ring_in_data[3:0];

  // Broadcast reads are acted on by no lane
  assign header_act = !header_done && (header_broadcast ? header_write : (header_hop == 4'd0));

  always_comb begin
    header_rewritten = ring_in_data;
    if (!header_done && !header_broadcast) begin
      if (header_hop == 4'd0) begin
        header_rewritten[13] = 1'b1;
      end else begin
        header_rewritten[3:0] = header_hop - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  // A node leaves reset in WAIT_IDLE and needs one cycle of valid low before
  // it takes a header, so it never starts inside a frame.
  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      frame_state   <= WAIT_IDLE;
      frame_act     <= 1'b0;
      frame_write   <= 1'b0;
      frame_address <= 16'd0;
    end else if (!ring_in_valid) begin
      frame_state <= HEADER;
      frame_act   <= 1'b0;
    end else begin
      case (frame_state)
        HEADER: begin
          frame_state <= ADDRESS;
          frame_act   <= header_act;
          frame_write <= header_write;
        end
        ADDRESS: begin
          frame_state   <= DATA;
          frame_address <= ring_in_data;
        end
        default: begin
          frame_state <= WAIT_IDLE;
          frame_act   <= 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Frame action on the data word
  // --------------------------------------------------------------------------

  assign data_word  = ring_in_valid && (frame_state == DATA);
  assign act_now    = data_word && frame_act;
  assign dsp_space  = (frame_address[15:8] == 8'h00);
  assign ring_space = (frame_address[15:8] == 8'h01);

  assign attempt_transfer = act_now && dsp_space;
  assign drop_lost        = attempt_transfer && dsp_reset_seen;
  assign drop_overrun     = attempt_transfer && !dsp_reset_seen && (transfer_busy || (spacing_count != 4'd0));
  assign transfer_start   = attempt_transfer && !dsp_reset_seen && !transfer_busy && (spacing_count == 4'd0);
  assign transfer_write   = frame_write;
  assign transfer_address = frame_address[7:0];
  assign transfer_data    = ring_in_data;

  assign clear_write = act_now && frame_write && ring_space && (frame_address[7:0] == ADDRESS_STATUS_CLEAR);

  // Ring register read
  always_comb begin
    ring_read_value = 16'd0;
    case (frame_address[7:0])
      ADDRESS_STATUS: begin
        ring_read_value[0] = overrun;
        ring_read_value[1] = rejected;
        ring_read_value[2] = lost;
        ring_read_value[3] = fetch_valid;
        ring_read_value[4] = dsp_reset_seen;
        ring_read_value[5] = bist_busy_seen;
        ring_read_value[6] = bist_done_shown;
        ring_read_value[7] = bist_done_shown && (&bist_pass_shown);
        ring_read_value[8] = run_seen;
        ring_read_value[9] = transfer_busy;
      end
      ADDRESS_BIST_DONE: begin
        ring_read_value[9:0] = {10{bist_done_shown}};
      end
      ADDRESS_BIST_PASS: begin
        ring_read_value[9:0] = bist_pass_shown;
      end
      ADDRESS_FETCH_DATA: begin
        ring_read_value = fetch_data;
      end
      default: begin
        ring_read_value = 16'd0;
      end
    endcase
  end

  // Fetches and unmapped reads return zero in their own frame
  always_comb begin
    if (header_word) begin
      data_out_next = header_rewritten;
    end else if (act_now && !frame_write) begin
      data_out_next = ring_space ? ring_read_value : 16'd0;
    end else begin
      data_out_next = ring_in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= data_out_next;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer spacing
  // --------------------------------------------------------------------------

  // Twelve ring cycles from one started transfer to the next, independent of
  // the clock ratio, so that overrun is the same at every clk_dsp phase.
  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      spacing_count <= 4'd0;
    end else if (transfer_start) begin
      spacing_count <= 4'd11;
    end else if (spacing_count != 4'd0) begin
      spacing_count <= spacing_count - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sticky status and fetch result
  // --------------------------------------------------------------------------

  assign set_overrun  = drop_overrun;
  assign set_rejected = transfer_complete && transfer_was_write && transfer_rejected;
  assign set_lost     = drop_lost || transfer_abandoned;

  // A set in the same cycle as a clear wins, so that no event is missed
  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      overrun  <= 1'b0;
      rejected <= 1'b0;
      lost     <= 1'b0;
    end else begin
      overrun  <= set_overrun || (overrun && !(clear_write && ring_in_data[0]));
      rejected <= set_rejected || (rejected && !(clear_write && ring_in_data[1]));
      lost     <= set_lost || (lost && !(clear_write && ring_in_data[2]));
    end
  end

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      fetch_valid <= 1'b0;
      fetch_data  <= 16'd0;
    end else if (transfer_complete && !transfer_was_write) begin
      fetch_valid <= 1'b1;
      fetch_data  <= transfer_fetch_value;
    end else if (transfer_start && !frame_write) begin
      fetch_valid <= 1'b0;
    end
  end

endmodule
