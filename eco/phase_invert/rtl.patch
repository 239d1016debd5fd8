# RTL change of the phase drive inversion ECO, applied with patch -p1 to a copy of the frozen design
--- a/rtl/dpc_config.sv
+++ b/rtl/dpc_config.sv
@@ -43,6 +43,8 @@
 
   output logic                 bist_start,
 
+  output logic                 phase_invert,
+
   output logic                 status_dsp_reset,
   output logic                 status_run,
   output logic                 status_bist_busy,
@@ -60,6 +62,7 @@
   localparam logic [7:0] ADDRESS_DELAY_CYCLES   = 8'h03;
   localparam logic [7:0] ADDRESS_DELAY_SAMPLES  = 8'h04;
   localparam logic [7:0] ADDRESS_DELAY_FRACTION = 8'h05;
+  localparam logic [7:0] ADDRESS_OUTPUT_CONTROL = 8'h06;
   localparam logic [7:0] ADDRESS_TABLE_ADDR     = 8'h08;
   localparam logic [7:0] ADDRESS_TABLE_DATA_LO  = 8'h09;
   localparam logic [7:0] ADDRESS_TABLE_DATA_HI  = 8'h0A;
@@ -73,6 +76,7 @@
   logic        select_delay_cycles;
   logic        select_delay_samples;
   logic        select_delay_fraction;
+  logic        select_output_control;
   logic        select_table_addr;
   logic        select_table_low;
   logic        select_table_high;
@@ -94,6 +98,7 @@
   logic        gated_clk_delay_cycles;
   logic        gated_clk_delay_samples;
   logic        gated_clk_delay_fraction;
+  logic        gated_clk_output_control;
   logic        gated_clk_table_addr;
   logic        gated_clk_table_low;
   logic        gated_clk_table_high;
@@ -105,6 +110,7 @@
   logic        enable_delay_cycles;
   logic        enable_delay_samples;
   logic        enable_delay_fraction;
+  logic        enable_output_control;
   logic        enable_table_addr;
   logic        enable_table_low;
   logic        enable_table_high;
@@ -142,6 +148,7 @@
   assign select_delay_cycles   = (request_address == ADDRESS_DELAY_CYCLES);
   assign select_delay_samples  = (request_address == ADDRESS_DELAY_SAMPLES);
   assign select_delay_fraction = (request_address == ADDRESS_DELAY_FRACTION);
+  assign select_output_control = (request_address == ADDRESS_OUTPUT_CONTROL);
   assign select_table_addr     = (request_address == ADDRESS_TABLE_ADDR);
   assign select_table_low      = (request_address == ADDRESS_TABLE_DATA_LO);
   assign select_table_high     = (request_address == ADDRESS_TABLE_DATA_HI);
@@ -149,7 +156,7 @@
 
   assign select_locked = select_fir_shift || select_slope_limit || select_delay_cycles || select_delay_samples
                       || select_delay_fraction || select_table_addr || select_table_low || select_table_high
-                      || select_tap;
+                      || select_tap || select_output_control;
 
   // --------------------------------------------------------------------------
   // Write accept or reject
@@ -199,6 +206,8 @@
       serve_fetch_value[2:0] = delay_samples;
     end else if (select_delay_fraction) begin
       serve_fetch_value[7:0] = delay_fraction;
+    end else if (select_output_control) begin
+      serve_fetch_value[0] = phase_invert;
     end else if (select_table_addr) begin
       serve_fetch_value[7:0] = table_addr;
     end else if (select_table_low) begin
@@ -224,6 +233,7 @@
   assign enable_delay_cycles   = reset_dsp || (accepted && select_delay_cycles);
   assign enable_delay_samples  = reset_dsp || (accepted && select_delay_samples);
   assign enable_delay_fraction = reset_dsp || (accepted && select_delay_fraction);
+  assign enable_output_control = reset_dsp || (accepted && select_output_control);
   assign enable_table_addr     = reset_dsp || table_write || (accepted && select_table_addr);
   assign enable_table_low      = reset_dsp || (accepted && select_table_low);
   assign enable_table_high     = reset_dsp || (accepted && select_table_high);
@@ -271,6 +281,13 @@
     .gated_clk   (gated_clk_delay_fraction)
   );
 
+  dpc_clock_gate u_gate_output_control (
+    .clk         (clk_dsp),
+    .enable      (enable_output_control),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk_output_control)
+  );
+
   dpc_clock_gate u_gate_table_addr (
     .clk         (clk_dsp),
     .enable      (enable_table_addr),
@@ -353,6 +370,16 @@
     end
   end
 
+  // OUTPUT_CONTROL: the phase codes leave mirrored while phase_invert is 1.
+  // Its path to the DAC phase registers is an ordinary single-cycle path.
+  always_ff @(posedge gated_clk_output_control) begin
+    if (reset_dsp) begin
+      phase_invert <= 1'b0;
+    end else begin
+      phase_invert <= request_data[0];
+    end
+  end
+
   // The address moves on in the cycle after the table write it addressed
   always_ff @(posedge gated_clk_table_addr) begin
     if (reset_dsp) begin
--- a/rtl/dpc_lane.sv
+++ b/rtl/dpc_lane.sv
@@ -33,6 +33,7 @@
   logic reset_dsp;
   logic reset_ring;
   logic run;
+  logic phase_invert;
   logic start;
   logic path_clear;
   logic clk_path;
@@ -216,6 +217,7 @@
     .table_addr        (table_addr),
     .table_data        (table_data),
     .bist_start        (bist_start),
+    .phase_invert      (phase_invert),
     .status_dsp_reset  (status_dsp_reset),
     .status_run        (status_run),
     .status_bist_busy  (status_bist_busy),
@@ -376,6 +378,7 @@
     .start        (start),
     .delay_cycles (delay_cycles),
     .phase_code   (phase_code),
+    .phase_invert (phase_invert),
     .amp_code     (amp_code),
     .dac_phase    (dac_phase),
     .dac_amp      (dac_amp)
--- a/rtl/dpc_output.sv
+++ b/rtl/dpc_output.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// dpc_output.sv    DAC output registers with stop and fill forcing
+// dpc_output.sv    DAC output registers with forcing and phase inversion
 // ============================================================================
 
 module dpc_output (
@@ -9,6 +9,7 @@
   input  logic        start,
   input  logic [6:0]  delay_cycles,
   input  logic [63:0] phase_code,
+  input  logic        phase_invert,
   input  logic [63:0] amp_code,
   output logic [63:0] dac_phase,
   output logic [63:0] dac_amp
@@ -43,12 +44,19 @@
   // DAC registers
   // --------------------------------------------------------------------------
 
+  // With phase_invert at 1 each phase byte leaves as 255 - c (every bit
+  // inverted). The inversion sits ahead of the forcing, so a forced cycle
+  // still drives code 0 whatever phase_invert holds.
+  logic [63:0] phase_drive;
+
+  assign phase_drive = phase_code ^ {64{phase_invert}};
+
   always_ff @(posedge clk) begin
     if (force_zero) begin
       dac_phase <= '0;
       dac_amp   <= '0;
     end else begin
-      dac_phase <= phase_code;
+      dac_phase <= phase_drive;
       dac_amp   <= amp_code;
     end
   end
