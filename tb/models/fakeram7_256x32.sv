// ============================================================================
// fakeram7_256x32.sv    Behavioural model of the 256x32 single-port SRAM
// ============================================================================

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [0:255];

  // --------------------------------------------------------------------------
  // Stuck-at fault
  // --------------------------------------------------------------------------

  // +sram_fault=NAME:ADDRESS:BIT:VALUE, entries joined by commas, sticks one
  // bit of the macro whose instance path contains NAME. Backslashes, spaces
  // and brackets are dropped from both before the compare, so that one NAME
  // matches the RTL and the escaped names of a flattened netlist.
  typedef string text_list_t [$];

  bit          fault_on;
  logic [7:0]  fault_address;
  logic [31:0] fault_mask;
  logic [31:0] fault_value;

  function automatic string bare_name(input string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (!(text[i] inside {"\\", " ", "[", "]"})) result = $sformatf("%s%c", result, text[i]);
    end
    return result;
  endfunction

  function automatic text_list_t split(input string text, input byte separator);
    text_list_t parts;
    int         first;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == separator) begin
        parts.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
    return parts;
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
    text_list_t entries;
    text_list_t fields;
    int         address;
    int         position;
    int         value;
    fault_on      = 1'b0;
    fault_address = '0;
    fault_mask    = '0;
    fault_value   = '0;
    if (!$value$plusargs("sram_fault=%s", spec)) return;

    entries = split(spec, ",");
    foreach (entries[n]) begin
      fields = split(entries[n], ":");
      if (fields.size() != 4 || bare_name(fields[0]) == "") begin
        $error("sram_fault entry '%s' is not NAME:ADDRESS:BIT:VALUE", entries[n]);
        continue;
      end
      if (!contains(bare_name(path), bare_name(fields[0]))) continue;
      address  = decimal(fields[1]);
      position = decimal(fields[2]);
      value    = decimal(fields[3]);
      if (address < 0 || address > 255 || position < 0 || position > 31 || value < 0 || value > 1) begin
        $error("sram_fault entry '%s' is out of range for %s", entries[n], path);
      end else if (fault_on) begin
        $error("sram_fault entry '%s' is a second fault in %s", entries[n], path);
      end else begin
        fault_on      = 1'b1;
        fault_address = 8'(address);
        fault_mask    = 32'd1 << position;
        fault_value   = value[0] ? fault_mask : 32'd0;
        $display("sram_fault: %s bit %0d of word %0d stuck at %0d", path, position, address, value);
      end
    end
  endfunction

  initial set_fault($sformatf("%m"));

  function automatic logic [31:0] cell_word(input logic [7:0] address);
    if (fault_on && address == fault_address) return (mem[address] & ~fault_mask) | fault_value;
    return mem[address];
  endfunction

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------

  // A write cycle returns the old word, and the output holds while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= cell_word(addr_in);
    end
  end

endmodule
