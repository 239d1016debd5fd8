// ============================================================================
// fakeregfile_128x64.sv    Behavioural model of the 128x64 1R1W register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];

  // --------------------------------------------------------------------------
  // Stuck-at fault
  // --------------------------------------------------------------------------

  // +sram_fault=NAME:ADDRESS:BIT:VALUE, entries joined by commas, sticks one
  // bit of the macro whose instance path contains NAME. Backslashes, spaces
  // and brackets are dropped from both before the compare, so that one NAME
  // matches the RTL and the escaped names of a flattened netlist.

  bit          fault_on;
  logic [6:0]  fault_address;
  logic [63:0] fault_mask;
  logic [63:0] fault_value;

  function automatic string bare_name(input string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " " && text[i] != "[" && text[i] != "]") result = $sformatf("%s%c", result, text[i]);
    end
    return result;
  endfunction

  // Part INDEX of TEXT cut at SEPARATOR, and the number of parts
  function automatic string part(input string text, input byte separator, input int index);
    int first;
    int found;
    first = 0;
    found = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == separator) begin
        if (found == index) return text.substr(first, i - 1);
        found++;
        first = i + 1;
      end
    end
    return "";
  endfunction

  function automatic int parts(input string text, input byte separator);
    int count;
    count = 1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == separator) count++;
    end
    return count;
  endfunction

  function automatic int decimal(input string text);
    if (text.len() == 0) return -1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") return -1;
    end
    return text.atoi();
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void set_fault(input string path);
    string      spec;
    string      entry;
    string      name;
    int         address;
    int         position;
    int         value;
    fault_on      = 1'b0;
    fault_address = '0;
    fault_mask    = '0;
    fault_value   = '0;
    if (!$value$plusargs("sram_fault=%s", spec)) return;

    for (int n = 0; n < parts(spec, ","); n++) begin
      entry = part(spec, ",", n);
      name  = bare_name(part(entry, ":", 0));
      if (parts(entry, ":") != 4 || name == "") begin
        $error("sram_fault entry '%s' is not NAME:ADDRESS:BIT:VALUE", entry);
        continue;
      end
      if (!contains(bare_name(path), name)) continue;
      address  = decimal(part(entry, ":", 1));
      position = decimal(part(entry, ":", 2));
      value    = decimal(part(entry, ":", 3));
      if (address < 0 || address > 127 || position < 0 || position > 63 || value < 0 || value > 1) begin
        $error("sram_fault entry '%s' is out of range for %s", entry, path);
      end else if (fault_on) begin
        $error("sram_fault entry '%s' is a second fault in %s", entry, path);
      end else begin
        fault_on      = 1'b1;
        fault_address = 7'(address);
        fault_mask    = 64'd1 << position;
        fault_value   = value[0] ? fault_mask : 64'd0;
        $display("sram_fault: %s bit %0d of word %0d stuck at %0d", path, position, address, value);
      end
    end
  endfunction

  // Only runs that name a fault parse it, which also keeps Icarus, whose
  // string queues crash at run time, out of the parser
  initial begin
    fault_on      = 1'b0;
    fault_address = '0;
    fault_mask    = '0;
    fault_value   = '0;
    if ($test$plusargs("sram_fault=")) set_fault($sformatf("%m"));
  end

  function automatic logic [63:0] cell_word(input logic [6:0] address);
    if (fault_on && address == fault_address) return (mem[address] & ~fault_mask) | fault_value;
    return mem[address];
  endfunction

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, old word on a same-edge write to the same address
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= cell_word(raddr_in);
    end
  end

endmodule
