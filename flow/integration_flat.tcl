# ============================================================================
# integration_flat.tcl    Lane copies timed flat with their own SPEF
# ============================================================================

set corner  $::env(FLAT_CORNER)
set label   [dict get {slow ss fast ff} $corner]
set flat    $::env(FLAT_DIR)
set copies  $::env(FLAT_LANES)
set top     dpc_integration_top
set report  $flat/integration_flat_$label.rpt
set started [clock seconds]

proc note {text} {
  set memory ""
  if {![catch {open /proc/[pid]/status} channel]} {
    regexp {VmRSS:\s+(\d+)} [read $channel] -> memory
    close $channel
    set memory [format "%6.2f GB" [expr {$memory / 1048576.0}]]
  }
  puts [format "integration_flat: %4d s %s  %s" [expr {[clock seconds] - $::started}] $memory $text]
}

# ---- Libraries and netlists -----------------------------------------------------

# The platform's file silences messages with OpenROAD's command, which sta
# names suppress_msg
proc suppress_message {tool id} {
  if {$tool eq "STA"} {
    suppress_msg $id
  }
}
source $::env(PLATFORM_TCL)
rename suppress_message {}

# Only this corner is loaded. With both, the fast corner's delays come out slow.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

read_verilog $::env(FLAT_NETLIST)
read_verilog $flat/$top.v

# Fill, decap and tap cells have no timing view and link as black boxes, so
# each copy is checked to be the lane's netlist
link_design $top

set lanes [lsort -dictionary [lmap cell [get_cells u_lane*] {get_full_name $cell}]]
set linked {}
foreach lane $lanes {
  set cell [get_cells $lane]
  if {[get_property $cell ref_name] eq "dpc_lane" && [get_property $cell is_hierarchical]} {
    dict set linked $lane [llength [get_cells $lane/*]]
  }
}
set sizes [lsort -unique [dict values $linked]]
if {[dict size $linked] != $copies || [llength $lanes] != $copies || [llength $sizes] != 1 || $sizes == 0} {
  error "integration_flat: [dict size $linked] of $copies copies linked to a netlist of dpc_lane ($linked)"
}
set last [lindex $lanes end]
note "linked $copies copies of dpc_lane, $sizes cells each"

# ---- Drivers and loads ----------------------------------------------------------

# Set ahead of the parasitics, which FLAT_REDUCE reduces with the port loads
# as they stand when it reads them. The clock ports are ideal sources.
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^clk_}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $data_inputs]
set_input_transition 0 [get_ports {clk_dsp clk_ring}]
set_load 4  [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports {lane*_dac_amp[*] lane*_dac_phase[*]}]

# ---- Parasitics -----------------------------------------------------------------

# sta has no set_wire_rc, so the platform's RC file is read with its two
# commands caught, to take the signal wire's RC per um (kohm, fF)
proc set_layer_rc {args} {}
proc set_wire_rc {args} {
  if {[lindex $args 0] eq "-signal"} {
    set ::wire_rc [list [dict get [lrange $args 1 end] -resistance] [dict get [lrange $args 1 end] -capacitance]]
  }
}
source $::env(SET_RC_TCL)
rename set_layer_rc {}
rename set_wire_rc {}
lassign $wire_rc wire_resistance wire_capacitance

# The top's own nets come first, so that each lane's SPEF adds its half of a
# net crossing the lane's edge to the same network. A ring link is one pi of
# its length, and every other net is a 1 mohm link without capacitance: the
# top's clock and reset trees are not built, so every lane pin sees the same
# edge.
set channel [open $flat/$top.wires]
set wires [split [read $channel] \n]
close $channel

set spef_lines [list {*SPEF "IEEE 1481-1998"} "*DESIGN \"$top\"" {*DATE ""} {*VENDOR ""} \
  {*PROGRAM "integration_flat.tcl"} {*VERSION ""} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} \
  {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []} \
  {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 KOHM} {*L_UNIT 1 HENRY} ""]
set hops {}
set top_nets 0
foreach line $wires {
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {![regexp {^(\S+)\s+([0-9.]+)\s+(\S+(?:\s+\S+)+)\s*$} $line -> net length pins]} {
    error "integration_flat: unexpected line in $top.wires: $line"
  }
  set nodes {}
  set conn {}
  foreach pin $pins {
    if {[string first / $pin] < 0} {
      set direction [expr {[get_property [get_ports $pin] direction] eq "input" ? "I" : "O"}]
      lappend conn "*P $pin $direction"
      lappend nodes $pin
    } else {
      set direction [expr {[get_property [get_pins $pin] direction] eq "input" ? "I" : "O"}]
      set node [string map {/ :} $pin]
      lappend conn "*I $node $direction"
      lappend nodes $node
    }
  }
  set driver [lindex $nodes 0]
  if {$length > 0} {
    if {[llength $nodes] != 2} {
      error "integration_flat: ring link $net has [llength $nodes] pins"
    }
    set resistance [expr {$wire_resistance * $length}]
    set capacitance [expr {$wire_capacitance * $length}]
    set half [expr {$capacitance / 2}]
    lappend spef_lines "*D_NET $net $capacitance" *CONN {*}$conn *CAP \
      "1 $driver $half" "2 [lindex $nodes 1] $half" *RES "1 $driver [lindex $nodes 1] $resistance" *END ""
    lassign [split [lindex $pins 0] /] from
    lassign [split [lindex $pins 1] /] to
    dict set hops "$from $to" [expr {[dict exists $hops "$from $to"] ? max([dict get $hops "$from $to"], $length) : $length}]
  } else {
    set links {}
    set index 0
    foreach node [lrange $nodes 1 end] {
      lappend links "[incr index] $driver $node 1e-6"
    }
    lappend spef_lines "*D_NET $net 0" *CONN {*}$conn *RES {*}$links *END ""
  }
  incr top_nets
}
set top_spef $flat/${top}_$label.spef
set channel [open $top_spef w]
puts $channel [join $spef_lines \n]
close $channel
if {[dict size $hops] != $copies - 1} {
  error "integration_flat: $top.wires holds [dict size $hops] ring hops for $copies copies"
}
read_spef $top_spef
note "top nets: $top_nets, ring links [format {%.4f kohm and %.4f fF per um} $wire_resistance $wire_capacitance]"

# With FLAT_REDUCE each net is reduced as it is read, to the pi and Elmore
# model that the delay calculator would make of it, and its network is freed
set reduce [expr {$::env(FLAT_REDUCE) ? "-reduce" : ""}]
foreach lane $lanes {
  read_spef -path $lane {*}$reduce $::env(FLAT_SPEF)
  note "read $::env(FLAT_SPEF) into $lane $reduce"
}

# Every driver on a net, in each copy and in the top, must reach all of its
# loads. The clock tree's dummy loads drive no net and are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts   {}
set missing  {}
set floating 0
set kind     ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    if {$kind eq "unannotated" && [string first / $name] > 0 && [[sta::find_pin $name] net] eq "NULL"} {
      incr floating
      continue
    }
    set owner [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}]
    dict lappend missing $owner "$kind $name"
  } elseif {![regexp {^(  \S+)?$} $line]} {
    error "integration_flat: unexpected line from report_parasitic_annotation: $line"
  }
}
if {[dict size $counts] != 2} {
  error "integration_flat: report_parasitic_annotation gave no counts:\n$annotation"
}
if {[dict size $missing]} {
  set lines {}
  dict for {owner pins} $missing {
    lappend lines "  $owner: [llength $pins] drivers, first [lindex $pins 0]"
  }
  error "integration_flat: drivers left without parasitics\n[join $lines \n]"
}
note "every driver on a net annotated, $floating drivers without a net passed over"

# ---- Clocks ---------------------------------------------------------------------

set dsp_period  941
set ring_period 8000

create_clock -name clk_dsp  -period $dsp_period  [get_ports clk_dsp]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_propagated_clock [all_clocks]

# ---- Derates --------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# ---- Crossings and resets -------------------------------------------------------

# As in the lane: a crossing is bounded to one clk_dsp period, with no hold check
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_dsp]  -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp]  -to [get_clocks clk_ring]

set_max_delay -ignore_clock_latency $dsp_period  -from [get_ports rst_dsp_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_dsp_n rst_ring_n}]

# ---- Configuration multicycles --------------------------------------------------

# The lane's two-cycle paths from its configuration into clk_path, for each copy
set config_patterns {u_config.fir_shift* u_config.slope_limit* u_config.delay_cycles*
                     u_config.delay_samples* u_config.delay_fraction* u_tap_bank.g_tap*.value_*
                     u_tap_bank.g_tap*.triple_*}
set data_patterns   {u_input.*/D u_fir.*/D u_polar.*/D u_unwrap.*/D u_delay_line.*/D u_farrow.*/D}
set multicycle_lines {}
foreach lane $lanes {
  set config_registers [get_cells [lmap pattern $config_patterns {string cat $lane / $pattern}]]
  set path_data_pins   [get_pins  [lmap pattern $data_patterns   {string cat $lane / $pattern}]]
  if {![llength $config_registers] || ![llength $path_data_pins]} {
    error "integration_flat: $lane has [llength $config_registers] configuration registers and [llength $path_data_pins] clk_path data pins"
  }
  set_multicycle_path -setup 2 -from $config_registers -to $path_data_pins
  set_multicycle_path -hold  1 -from $config_registers -to $path_data_pins
  lappend multicycle_lines [format "%-8s %5d registers to %6d data pins" $lane \
    [llength $config_registers] [llength $path_data_pins]]
}
note "clocks, derates and exceptions set"

# ---- Port budgets ---------------------------------------------------------------

# Each copy's ports count from the register at the mean clock arrival, as in
# the lane. The copies are alike, so the register found in one serves all.
source /opt/signoff/sdc.tcl
set reference {}
foreach clock {clk_dsp clk_ring} {
  set pin [get_full_name [dict get [at_mean_arrival $clock] -reference_pin]]
  if {![regexp {^u_lane\d+/(.+)$} $pin -> name]} {
    error "integration_flat: $clock is referred to $pin, outside every copy"
  }
  dict set reference $clock $name
}
note "port budgets at [dict get $reference clk_dsp] (clk_dsp) and [dict get $reference clk_ring] (clk_ring)"

# Ports of a copy by the lane's own names: the ring ports of the first and the
# last copy are the top's, the others are hops
proc lane_ports {lane index names} {
  set found {}
  foreach name $names {
    if {[string match ring_in_* $name]} {
      if {$index == 0} { lappend found $name }
    } elseif {[string match ring_out_* $name]} {
      if {$lane eq $::last} { lappend found $name }
    } else {
      lappend found lane${index}_$name
    }
  }
  return [get_ports -quiet $found]
}

foreach lane $lanes {
  regexp {(\d+)$} $lane -> index
  set dsp_outside  [list -clock clk_dsp  -reference_pin [get_pins $lane/[dict get $reference clk_dsp]]]
  set ring_outside [list -clock clk_ring -reference_pin [get_pins $lane/[dict get $reference clk_ring]]]

  set framer_inputs [lane_ports $lane $index {frm_data[*] frm_valid}]
  set_input_delay {*}$dsp_outside -max 375 $framer_inputs
  set_input_delay {*}$dsp_outside -min 0   $framer_inputs

  set dac_outputs [lane_ports $lane $index {dac_amp[*] dac_phase[*]}]
  set_output_delay {*}$dsp_outside -max 470 $dac_outputs
  set_output_delay {*}$dsp_outside -min 0   $dac_outputs

  set ring_inputs [lane_ports $lane $index {ring_in_data[*] ring_in_valid}]
  if {[llength $ring_inputs]} {
    set_input_delay {*}$ring_outside -max 4000 $ring_inputs
    set_input_delay {*}$ring_outside -min 0    $ring_inputs
  }
  set ring_outputs [lane_ports $lane $index {ring_out_data[*] ring_out_valid}]
  if {[llength $ring_outputs]} {
    set_output_delay {*}$ring_outside -max 4000 $ring_outputs
    set_output_delay {*}$ring_outside -min 0    $ring_outputs
  }

  set dsp_scan_in  [lane_ports $lane $index [lmap bit {0 1 2 3 4 5 6} {string cat scan_in\[$bit\]}]]
  set dsp_scan_out [lane_ports $lane $index [lmap bit {0 1 2 3 4 5 6} {string cat scan_out\[$bit\]}]]
  set_input_delay  {*}$dsp_outside  -max 375  $dsp_scan_in
  set_input_delay  {*}$dsp_outside  -min 0    $dsp_scan_in
  set_output_delay {*}$dsp_outside  -max 470  $dsp_scan_out
  set_output_delay {*}$dsp_outside  -min 0    $dsp_scan_out
  set_input_delay  {*}$ring_outside -max 4000 [lane_ports $lane $index {scan_in[7]}]
  set_input_delay  {*}$ring_outside -min 0    [lane_ports $lane $index {scan_in[7]}]
  set_output_delay {*}$ring_outside -max 4000 [lane_ports $lane $index {scan_out[7]}]
  set_output_delay {*}$ring_outside -min 0    [lane_ports $lane $index {scan_out[7]}]

  # scan_en is static in each mode: timed for hold, with no setup check at
  # the functional period, as in the flow
  set_input_delay {*}$dsp_outside 0 [lane_ports $lane $index scan_en]
  set_false_path -setup -from [lane_ports $lane $index scan_en]
}

# The resets reach every copy, so they count from the first copy's register
set_input_delay -clock clk_dsp  -reference_pin [get_pins [lindex $lanes 0]/[dict get $reference clk_dsp]]  0 [get_ports rst_dsp_n]
set_input_delay -clock clk_ring -reference_pin [get_pins [lindex $lanes 0]/[dict get $reference clk_ring]] 0 [get_ports rst_ring_n]

# ---- Worst paths ----------------------------------------------------------------

set check      [expr {$corner eq "slow" ? "setup" : "hold"}]
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set problems   {}
set worst      {}

# Worst path end from the objects in from to those in to, or empty
proc worst_end {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay $::path_delay \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  return [lindex $ends 0]
}

proc path_columns {end} {
  if {$end eq ""} {
    return [format "%9s" "no path"]
  }
  return [format "%9.1f  %-38s %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Judge a slack and keep the worst of each group by its ends' names. A path
# end lives only until the next search.
proc judge {group name end} {
  if {$end eq ""} {
    lappend ::problems "$group $name: no timed path"
    return
  }
  set slack [get_property $end slack]
  if {$slack < 0} {
    lappend ::problems [format "%s %s: %s slack %.1f ps at %s" $group $name $::check $slack \
      [get_full_name [get_property $end endpoint]]]
  }
  if {![dict exists $::worst $group] || $slack < [lindex [dict get $::worst $group] 0]} {
    dict set ::worst $group [list $slack [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}

set copy_lines {}
foreach lane $lanes {
  set cells [get_cells $lane/*]
  set end [worst_end $cells $cells]
  judge copy $lane $end
  lappend copy_lines [format "%-22s %s" $lane [path_columns $end]]
  note "$lane inside: [lindex [path_columns $end] 0] ps"
}

set hop_lines {}
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set from [lindex $lanes [expr {$index - 1}]]
  set to   [lindex $lanes $index]
  set end [worst_end [get_cells $from/*] [get_cells $to/*]]
  judge hop "$from to $to" $end
  lappend hop_lines [format "%-8s %-8s %7.1f  %s" $from $to [dict get $hops "$from $to"] [path_columns $end]]
}
note "hops timed"

set port_lines {}
foreach lane $lanes {
  regexp {(\d+)$} $lane -> index
  set cells   [get_cells $lane/*]
  set inputs  [list lane${index}_* rst_*_n]
  set outputs [list lane${index}_*]
  if {$index == 0} { lappend inputs ring_in_* }
  if {$lane eq $last} { lappend outputs ring_out_* }
  set end [worst_end [get_ports $inputs -filter "direction == input"] $cells]
  judge port "$lane inputs" $end
  lappend port_lines [format "%-22s %s" "$lane inputs" [path_columns $end]]
  set end [worst_end $cells [get_ports $outputs -filter "direction == output"]]
  judge port "$lane outputs" $end
  lappend port_lines [format "%-22s %s" "$lane outputs" [path_columns $end]]
}
note "port paths timed"

# Nothing in the design may be worse than the groups above
set design_end [lindex [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack] 0]
set design_slack [expr {$design_end eq "" ? "none" : [get_property $design_end slack]}]
set group_slack  [tcl::mathfunc::min {*}[lmap {group entry} $worst {lindex $entry 0}]]
if {$design_end eq "" || $design_slack < $group_slack - 0.05} {
  lappend problems "the design's worst $check path ([string trim [path_columns $design_end]]) lies outside the copies, hops and ports"
}

# OpenSTA once left the hold uncertainty out of a whole session on inputs that
# gave it in the next. The worst path of each clock's group must show the
# uncertainty, or no slack above can be trusted.
set expected [expr {$check eq "setup" ? -28.0 : 8.0}]
set uncertainty_lines {}
foreach clock {clk_dsp clk_ring} {
  sta::redirect_string_begin
  report_checks -path_group $clock -path_delay $path_delay -format full_clock_expanded -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty\n} $text -> value]} {
    set value none
  }
  if {$value eq "none" || abs($value - $expected) > 0.05} {
    lappend problems "the worst $check path of $clock carries clock uncertainty $value ps, not $expected ps"
  }
  lappend uncertainty_lines "$clock $value ps"
}

# ---- Report ---------------------------------------------------------------------

set lines [list "$top, flat, $copies [expr {$copies == 1 ? "copy" : "copies"}] of dpc_lane, $corner corner, $check" \
  "netlist $::env(FLAT_NETLIST)" "spef    $::env(FLAT_SPEF) under each copy" \
  [format "top     %d nets from %s, ring links of %.4f kohm and %.4f fF per um" $top_nets $top.wires \
    $wire_resistance $wire_capacitance] "" \
  "Clocks at the top ports, ideal sources, reach every copy's pin over 1 mohm links with the same edge." \
  "Every input but the clocks is driven by BUFx4_ASAP7_75t_R. Port budgets count from" \
  "[dict get $reference clk_dsp] (clk_dsp) and [dict get $reference clk_ring] (clk_ring) in each copy." \
  "Clock uncertainty in the worst path of each clock's group: [join $uncertainty_lines {, }]" \
  "Configuration multicycles:" {*}$multicycle_lines "" \
  "Copies: worst $check over paths that start and end inside the copy (ps)" \
  [format "%-22s %9s  %-38s %s" Copy Slack Startpoint Endpoint] {*}$copy_lines "" \
  "Ring hops: worst $check from one copy into the next, ring links of the given length" \
  [format "%-8s %-8s %7s  %9s  %-38s %s" From To "Wire um" Slack Startpoint Endpoint] {*}$hop_lines "" \
  "Ports: worst $check from the copy's top inputs (resets included) and to its top outputs" \
  [format "%-22s %9s  %-38s %s" Ports Slack Startpoint Endpoint] {*}$port_lines "" \
  [format "Design worst %s slack %s ps" $check [expr {$design_end eq "" ? "none" : [format %.1f $design_slack]}]]]
if {[llength $problems]} {
  lappend lines "Problems:" {*}[lmap problem $problems {string cat "  " $problem}]
} else {
  set summary [format "No problem found, worst %s slack of the copies %.1f ps" $check [lindex [dict get $worst copy] 0]]
  if {[dict exists $worst hop]} {
    append summary [format ", of the hops %.1f ps" [lindex [dict get $worst hop] 0]]
  }
  lappend lines $summary
}

set channel [open $report w]
puts $channel [join $lines \n]
puts $channel ""
close $channel
puts [join $lines \n]

dict for {group entry} $worst {
  lassign $entry slack startpoint endpoint
  set from [expr {[string first / $startpoint] < 0 ? [get_ports $startpoint] : [[sta::find_pin $startpoint] instance]}]
  report_checks -from $from -to [sta::find_pin $endpoint] -path_delay $path_delay \
    -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
}
note "report $report"

if {[llength $problems]} {
  error "integration_flat: [llength $problems] problems at $corner, first: [lindex $problems 0]"
}
