// ============================================================================
// dpc_table_ram.sv    Polar table SRAM with load and BIST access
// ============================================================================

module dpc_table_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        func_read,
  input  logic [7:0]  func_addr,

  input  logic        load_write,
  input  logic [7:0]  load_addr,
  input  logic [31:0] load_data,

  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,

  output logic [31:0] read_data
);

  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [31:0] write_data;

  // Port select
  always_comb begin
    if (bist_active) begin
      chip_enable  = bist_write | bist_read;
      write_enable = bist_write;
      address      = bist_addr;
      write_data   = {32{bist_data}};
    end else begin
      chip_enable  = load_write | func_read;
      write_enable = load_write;
      address      = load_write ? load_addr : func_addr;
      write_data   = load_data;
    end
  end

  // The macro is held idle during scan shift so that shifting never writes it
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable & ~scan_en),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // BIST compare against a solid background
  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && (read_data != {32{bist_expect}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
