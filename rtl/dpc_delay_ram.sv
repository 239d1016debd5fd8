// ============================================================================
// dpc_delay_ram.sv    Alignment delay register file with BIST access
// ============================================================================

module dpc_delay_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        func_write,
  input  logic [6:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        func_read,
  input  logic [6:0]  func_raddr,

  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_waddr,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,

  output logic [63:0] read_data
);

  logic        write_enable;
  logic        read_enable;
  logic [6:0]  write_address;
  logic [6:0]  read_address;
  logic [63:0] write_data;

  // Port select
  always_comb begin
    if (bist_active) begin
      write_enable  = bist_write;
      read_enable   = bist_read;
      write_address = bist_waddr;
      read_address  = bist_raddr;
      write_data    = {64{bist_data}};
    end else begin
      write_enable  = func_write;
      read_enable   = func_read;
      write_address = func_waddr;
      read_address  = func_raddr;
      write_data    = func_wdata;
    end
  end

  // Both ports are held idle during scan shift, and the write mask is tied on
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable & ~scan_en),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable & ~scan_en),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

  // BIST compare against a solid background
  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && (read_data != {64{bist_expect}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
