// ============================================================================
// dpc_handshake.sv    Four-phase transfer crossing from clk_ring to clk_dsp
// ============================================================================

module dpc_handshake (
  input  logic        clk_ring,
  input  logic        reset_ring,
  input  logic        start,
  input  logic        start_write,
  input  logic [7:0]  start_address,
  input  logic [15:0] start_data,
  input  logic        dsp_reset_seen,
  output logic        busy,
  output logic        complete,
  output logic        abandoned,
  output logic        held_write,
  output logic        result_rejected,
  output logic [15:0] result_fetch_value,

  input  logic        clk_dsp,
  input  logic        reset_dsp,
  output logic        request,
  output logic        acknowledge,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        serve,
  input  logic        serve_rejected,
  input  logic [15:0] serve_fetch_value
);

  // --------------------------------------------------------------------------
  // Ring half
  // --------------------------------------------------------------------------

  logic        request_raised;
  logic        acknowledge_seen;
  logic [7:0]  held_address;
  logic [15:0] held_data;

  dpc_sync u_sync_acknowledge (
    .clk      (clk_ring),
    .reset    (reset_ring),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign busy      = request_raised || acknowledge_seen;
  assign complete  = request_raised && acknowledge_seen && !dsp_reset_seen;
  assign abandoned = request_raised && dsp_reset_seen;

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      request_raised <= 1'b0;
    end else if (start) begin
      request_raised <= 1'b1;
    end else if (complete || abandoned) begin
      request_raised <= 1'b0;
    end
  end

  // The held word is cleared one ring cycle after the request falls, so that a
  // request seen by clk_dsp just before a ring reset is served with its own
  // address and data.
  always_ff @(posedge clk_ring) begin
    if (reset_ring && !request_raised) begin
      held_write   <= 1'b0;
      held_address <= 8'd0;
      held_data    <= 16'd0;
    end else if (start && !reset_ring) begin
      held_write   <= start_write;
      held_address <= start_address;
      held_data    <= start_data;
    end
  end

  // --------------------------------------------------------------------------
  // clk_dsp half
  // --------------------------------------------------------------------------

  dpc_sync u_sync_request (
    .clk      (clk_dsp),
    .reset    (reset_dsp),
    .data_in  (request_raised),
    .data_out (request)
  );

  assign request_write   = held_write;
  assign request_address = held_address;
  assign request_data    = held_data;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      acknowledge <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  // Result words, loaded only when a request is served and cleared by no
  // reset. clk_ring loads them on the synchronized acknowledge, which can
  // still read high for two ring cycles after a clk_dsp reset has cleared
  // acknowledge, and the next serve needs a new request, which the ring half
  // raises only after that load. So the words are stable whenever clk_ring
  // can load them, through a clk_dsp reset as well.
  always_ff @(posedge clk_dsp) begin
    if (serve && !reset_dsp) begin
      result_rejected    <= serve_rejected;
      result_fetch_value <= serve_fetch_value;
    end
  end

endmodule
