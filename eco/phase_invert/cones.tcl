# ============================================================================
# cones.tcl    Phase drive inversion cones added to the released lane
# ============================================================================

# ---- Register outputs -----------------------------------------------------------

for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [inverted_output "u_handshake.request_address\[$bit\]*"]
}
set data_n        [inverted_output "u_handshake.request_data\[0\]*"]
set write_n       [inverted_output "u_handshake.held_write*"]
set request_n     [inverted_output "u_handshake.u_sync_request.data_out*"]
set acknowledge_n [inverted_output "u_handshake.acknowledge*"]
set waiting_n     [inverted_output "u_config.status_dsp_reset*"]
set run_n         [inverted_output "u_config.run*"]
set start_n       [inverted_output "u_config.start*"]
set bist_start_n  [inverted_output "u_config.bist_start*"]
set bist_busy_n   [inverted_output "u_mbist.bist_active*"]

# The configuration gates' enables take the inverted reset from buffers of
# the reset register's QN; the new gates share the one nearest to them
set config_gates [get_cells u_config.u_gate_*]
set sum_x 0
set sum_y 0
foreach gate $config_gates {
  lassign [point_of [sta::sta_to_db_inst $gate]] x y
  incr sum_x $x
  incr sum_y $y
}
set strip_x [expr {$sum_x / [llength $config_gates]}]
set strip_y [expr {$sum_y / [llength $config_gates]}]

set reset_nets [list [inverted_output "u_reset_dsp.reset*"]]
for {set k 0} {$k < [llength $reset_nets]} {incr k} {
  foreach iterm [[lindex $reset_nets $k] getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
    set buffered [output_of [$iterm getInst]]
    if {[lsearch -exact $reset_nets $buffered] < 0} {
      lappend reset_nets $buffered
    }
  }
}
set reset_n ""
set best 1e12
foreach net $reset_nets {
  lassign [point_of [[signal_driver $net] getInst]] x y
  set distance [expr {abs($x - $strip_x) + abs($y - $strip_y)}]
  if {$distance < $best} {
    set best $distance
    set reset_n $net
  }
}
puts [format "cones: inverted reset from %s, %.1f um from the control strip" \
  [$reset_n getName] [expr {$best / 1000.0}]]

# ---- Register and clock gate ------------------------------------------------------

# The gate hangs on the clock net of the nearest configuration gate, which is
# on the ungated branch of clk_dsp
set clock_net ""
set best 1e12
foreach gate $config_gates {
  set inst [sta::sta_to_db_inst $gate]
  lassign [point_of $inst] x y
  set distance [expr {abs($x - $strip_x) + abs($y - $strip_y)}]
  if {$distance < $best} {
    set best $distance
    set clock_net [[$inst findITerm CLK] getNet]
    set scan_enable [[$inst findITerm SE] getNet]
  }
}

set gate [add_cell u_config.u_gate_output_control.u_icg ICGx1_ASAP7_75t_R [list \
  CLK $clock_net SE $scan_enable ENA u_config.enable_output_control GCLK u_config.gated_clk_output_control]]
[$block findNet u_config.gated_clk_output_control] setSigType CLOCK

set data [add_cell phase_invert_data_gate INVx1_ASAP7_75t_R [list A $data_n Y phase_invert_data]]
set load [add_cell phase_invert_load_gate AND2x2_ASAP7_75t_R [list A phase_invert_data B $reset_n Y phase_invert_next]]
set flop [add_cell {u_config.phase_invert$_SDFF_PP0_} SDFHx1_ASAP7_75t_L [list \
  CLK u_config.gated_clk_output_control D phase_invert_next SE $scan_enable QN u_config.phase_invert_n]]
set invert [add_cell phase_invert_driver INVx2_ASAP7_75t_R [list A u_config.phase_invert_n Y u_config.phase_invert]]

# ---- Address decode and the write strobe -------------------------------------------

# request_address == 0x06
set high_pair [add_cell phase_invert_select_high NOR2x1_ASAP7_75t_R [list \
  A $address_n(1) B $address_n(2) Y phase_invert_address_high]]
set low_four  [add_cell phase_invert_select_low AND4x1_ASAP7_75t_R [list \
  A $address_n(0) B $address_n(3) C $address_n(4) D $address_n(5) Y phase_invert_address_low]]
set select    [add_cell phase_invert_select AND4x1_ASAP7_75t_R [list \
  A $address_n(6) B $address_n(7) C phase_invert_address_high D phase_invert_address_low Y phase_invert_selected]]

# Served with the address selected: request, not acknowledge, not waiting
set ready_n   [add_cell phase_invert_served_gate NAND3x1_ASAP7_75t_R [list \
  A $acknowledge_n B $waiting_n C phase_invert_selected Y phase_invert_served_n]]
set written   [add_cell phase_invert_written_gate NOR3x1_ASAP7_75t_R [list \
  A $request_n B phase_invert_served_n C $write_n Y phase_invert_written]]

# Stopped and idle: no run, start, BIST or BIST start
set idle      [add_cell phase_invert_idle_gate AND4x1_ASAP7_75t_R [list \
  A $run_n B $start_n C $bist_start_n D $bist_busy_n Y phase_invert_idle]]
set accept_n  [add_cell phase_invert_accepted_gate NAND2x1_ASAP7_75t_R [list \
  A phase_invert_written B phase_invert_idle Y phase_invert_accepted_n]]
set enable    [add_cell phase_invert_enable NAND2x1_ASAP7_75t_R [list \
  A $reset_n B phase_invert_accepted_n Y u_config.enable_output_control]]

# ---- Rejected flag and read-back ---------------------------------------------------

# Each result register keeps its released cone and gains an OR term that is
# 0 in reset: a write to 0x06 while not idle sets the rejected flag, and a
# fetch of 0x06 returns phase_invert on bit 0.
proc extend_register {pattern name master connections} {
  set register [find_instance $pattern]
  set d_pin [$register findITerm D]
  set released [$d_pin getNet]
  $d_pin disconnect
  set gate [add_cell $name $master [concat $connections [list B $released Y ${name}_next]]]
  $d_pin connect [output_of $gate]
  return $gate
}

set rejected [extend_register {u_handshake.result_rejected*} phase_invert_rejected AO31x2_ASAP7_75t_R [list \
  A1 $reset_n A2 phase_invert_written A3 phase_invert_accepted_n]]
set fetched  [add_cell phase_invert_fetched_gate NOR3x1_ASAP7_75t_R [list \
  A $request_n B phase_invert_served_n C u_config.phase_invert_n Y phase_invert_fetched]]
set fetch    [extend_register {u_handshake.result_fetch_value[0]*} phase_invert_fetch AO21x1_ASAP7_75t_R [list \
  A1 phase_invert_fetched A2 $reset_n]]

# ---- DAC phase inversion -----------------------------------------------------------

# Each DAC phase register loads its forcing gate's output through buffers.
# The forcing input is the one whose net all 64 gates share upstream of
# buffers; an XOR goes on the other input, so the forcing still wins.
proc net_root {net} {
  set driver [signal_driver $net]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
    set driver [signal_driver $net]
  }
  return [$net getName]
}

set forcing {}
array set root_count {}
for {set bit 0} {$bit < 64} {incr bit} {
  set register [find_instance "u_output.dac_phase\[$bit\]*"]
  set gate [logic_driver [[$register findITerm D] getNet]]
  set inputs [signal_inputs $gate]
  if {[llength $inputs] != 2} {
    error "cones: forcing gate [$gate getName] of dac_phase\[$bit\] has [llength $inputs] inputs, not 2"
  }
  foreach iterm $inputs {
    incr root_count([net_root [$iterm getNet]])
  }
  lappend forcing $bit $gate
}
set force_roots {}
foreach {root count} [array get root_count] {
  if {$count == 64} {
    lappend force_roots $root
  }
}
if {[llength $force_roots] != 1} {
  error "cones: the forcing gates share [llength $force_roots] roots, not one"
}
puts "cones: forcing net [lindex $force_roots 0]"

set xors {}
foreach {bit gate} $forcing {
  foreach iterm [signal_inputs $gate] {
    if {[net_root [$iterm getNet]] ne [lindex $force_roots 0]} {
      set code [$iterm getNet]
      $iterm disconnect
      set xor [add_cell phase_invert_xor_$bit XOR2x2_ASAP7_75t_R [list \
        A $code B u_config.phase_invert Y phase_invert_code_$bit]]
      $iterm connect [output_of $xor]
      lappend xors $xor $gate
    }
  }
}
puts "cones: [expr {[llength $xors] / 2}] XOR gates ahead of the forcing gates"

# ---- Record -----------------------------------------------------------------------

set file [open $::env(ECO_BUILD)/cones.txt w]
puts $file "strip $strip_x $strip_y"
puts $file "clock [$clock_net getName]"
puts $file "reset [$reset_n getName]"
foreach {xor gate} $xors {
  puts $file "xor [$xor getName] [$gate getName]"
}
close $file

