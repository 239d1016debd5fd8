# ============================================================================
# func.sdc    Functional mode constraints of dpc_lane (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ---- Clocks -------------------------------------------------------------------

set dsp_period  941
set ring_period 8000

create_clock -name clk_dsp  -period $dsp_period  [get_ports clk_dsp]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Mode ---------------------------------------------------------------------

# Functional mode: scan shift is off, so every clock gate follows its enable.
# The flow leaves scan_en free instead, so that its net to every scan flop is
# buffered and the shift paths get hold repair. scan_en is static in each
# mode: this mode holds it at 0 and the shift mode at 1, both by case
# analysis, so no mode times a change of scan_en. The change between shift
# and capture is left to the test sequence, which waits the settle time
# given in the integration notes (section 5) before the next clock edge, so
# the flow gives its paths no setup check at the functional period.
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  set_input_delay {*}[at_mean_arrival clk_dsp] 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# ---- Drivers and loads --------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports {dac_amp[*] dac_phase[*]}]

# ---- Derates ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# ---- clk_dsp interfaces -------------------------------------------------------

set dsp_outside [at_mean_arrival clk_dsp]

set framer_inputs [get_ports {frm_data[*] frm_valid}]
set_input_delay {*}$dsp_outside -max 375 $framer_inputs
set_input_delay {*}$dsp_outside -min 0   $framer_inputs

set dac_outputs [get_ports {dac_amp[*] dac_phase[*]}]
set_output_delay {*}$dsp_outside -max 470 $dac_outputs
set_output_delay {*}$dsp_outside -min 0   $dac_outputs

# ---- clk_ring interfaces ------------------------------------------------------

set ring_outside [at_mean_arrival clk_ring]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ---- Scan ports ---------------------------------------------------------------

# The chains are stitched by the flow; in this mode the scan ports carry the
# functional port budgets of their chain's clock
set dsp_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$dsp_outside  -max 375  $dsp_scan_in
set_input_delay  {*}$dsp_outside  -min 0    $dsp_scan_in
set_output_delay {*}$dsp_outside  -max 470  $dsp_scan_out
set_output_delay {*}$dsp_outside  -min 0    $dsp_scan_out

set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[7]}]

# ---- Asynchronous inputs ------------------------------------------------------

# Each reset input feeds only the first stage of its own synchronizer, so its
# delay from the domain's clock only places it, and the path is bounded to
# one period of that domain instead of timed against the clock
set_input_delay {*}$dsp_outside 0 [get_ports rst_dsp_n]
set_max_delay -ignore_clock_latency $dsp_period -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]

# As above, in the clk_ring domain
set_input_delay {*}$ring_outside 0 [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# ---- Quasi-static configuration -----------------------------------------------

# The FIR shift, slope limit, delay settings and taps are written only while
# the data path clock (clk_path) is stopped, and never in the cycle before a
# start pulse. Their paths into the registers on clk_path therefore get two
# cycles, with hold checked at the launch edge as usual. An assertion in
# dpc_config fails any simulation in which such a write meets run or start.
set config_registers [get_cells {u_config.fir_shift* u_config.slope_limit* u_config.delay_cycles*
                                 u_config.delay_samples* u_config.delay_fraction* u_tap_bank.g_tap*.value_*
                                 u_tap_bank.g_tap*.triple_*}]
set path_data_pins   [get_pins {u_input.*/D u_fir.*/D u_polar.*/D u_unwrap.*/D u_delay_line.*/D
                                u_farrow.*/D}]
set_multicycle_path -setup 2 -from $config_registers -to $path_data_pins
set_multicycle_path -hold  1 -from $config_registers -to $path_data_pins

# ---- Crossings between clk_dsp and clk_ring -----------------------------------

# The request words are held until the synchronized acknowledge returns. The
# result words change only when a request is served and the BIST pass flags
# only when done rises, a clk_dsp reset clearing neither, and each is loaded
# only after its synchronized qualifier. A crossing therefore needs only a
# bound, one clk_dsp period, instead of a setup check
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_dsp]  -to [get_clocks clk_ring]

# The clocks are asynchronous, so a hold check across them has no meaning
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp]  -to [get_clocks clk_ring]
