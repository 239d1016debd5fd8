# ============================================================================
# cts.tcl    Scan chains, clock trees and post-tree repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

load_stage 4_place.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# ---- Scan chains ----------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

# ---- Scan port buffers ------------------------------------------------------------

# Ports are buffered at placement, ahead of the stitch that connects the scan
# ports, so each scan port that meets logic directly gets its buffer here
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core_box    [$block getCoreArea]
set scan_port_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  set net    [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue

  set name   [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_buffer]
  set inner  [odb::dbNet_create $block ${name}_buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner

  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr scan_port_buffers
}
puts "Scan ports buffered after stitching: $scan_port_buffers"

# ---- SRAM clock pins --------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers and costs hold buffers at every SRAM input. Their
# clock pins are taken off the net here and hung on the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getNet] getName] ne "clk_dsp"} continue
    lappend sram_clock_pins [list $inst [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off clk_dsp: [llength $sram_clock_pins]"

# ---- Clock trees ------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5
# and above, at 19
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)

# ---- SRAMs on the register tree ---------------------------------------------------

# Reading the SDC sources the platform's wire estimate again
proc constraints_with_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
constraints_with_tree

# Nets of the free clk_dsp tree, from the port through buffers and inverters,
# stopping at the clock gate, so that an SRAM clock stays ungated as in the RTL
set free_nets {}
set queue [list [[$block findBTerm clk_dsp] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend free_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
}
puts "free clk_dsp tree nets: [llength $free_nets]"

# ---- Data path clock gate ----------------------------------------------------------

# The gate's clock pin sits high in the tree, a whole subtree ahead of the
# registers that drive its enable (run, start and the reset), which costs the
# gating check and the start clear to every data path register about 350 ps.
# Those registers are moved up to the gate's own clock net: they launch early
# and capture only short control paths.
set path_gate   [$block findInst u_path_gate.u_icg]
set gate_clock  [[$path_gate findITerm CLK] getNet]
set enable_registers {}
foreach startpoint [get_fanin -to [get_pins u_path_gate.u_icg/ENA] -flat -startpoints_only -only_cells] {
  set inst [sta::sta_to_db_inst $startpoint]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[lsearch -exact $free_nets [$clock_pin getNet]] < 0} continue
  $clock_pin disconnect
  $clock_pin connect $gate_clock
  lappend enable_registers [$inst getName]
}
puts "Registers on the clock gate's net: [join $enable_registers {, }]"

# On the gate's net itself the two registers' wire loads it past the clock
# slew limit, so they get a buffer of their own beside the gate, and are
# moved next to it
estimate_parasitics -placement
report_checks -to [get_pins u_path_gate.u_icg/ENA] -format end > $reports/cts.gating.rpt
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] enable_clkbuf]
set enable_clock  [odb::dbNet_create $block enable_clkbuf_net]
$enable_clock setSigType CLOCK
lassign [$path_gate getLocation] gate_x gate_y
$enable_buffer setLocation $gate_x $gate_y
$enable_buffer setPlacementStatus PLACED
[$enable_buffer findITerm A] connect $gate_clock
[$enable_buffer findITerm Y] connect $enable_clock
foreach name $enable_registers {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $enable_clock
  $inst setLocation $gate_x $gate_y
}
estimate_parasitics -placement
report_checks -to [get_pins u_path_gate.u_icg/ENA] -format end >> $reports/cts.gating.rpt

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set arrivals {}
foreach pin [all_registers -clock clk_dsp -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [mean $arrivals]
puts [format "clk_dsp register clock pins: %d, mean arrival %.1f ps" [llength $arrivals] $register_mean]

# Free nets ranked by how near their arrival, with a buffer and the wire to
# the pin, comes to the target
proc ranked_sources {nets target pin_x pin_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival 0.0
      set location [[lindex [$net getBTerms] 0] getBBox]
      set x [$location xMin]
      set y [$location yMin]
    } else {
      set arrival [get_property [sta::find_pin [[$driver getInst] getName]/Y] arrival_max_rise]
      lassign [[$driver getInst] getLocation] x y
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    # About 25 ps a buffer and 0.3 ps/um of wire at this load
    lappend ranked [list [expr {abs($target - ($arrival + 25 + 0.3 * $distance))}] $net]
  }
  return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

# Each SRAM gets a clock buffer beside its pin, fed from the free net that
# brings the pin nearest its target, a little ahead of the register mean: the
# macro inputs need about 50 ps of hold, and its read data starts late anyway.
# The model ranks the sources, and the best six of each pin are measured, a
# round for all pins at a time.
set sram_target [expr {$register_mean - $::env(SRAM_CLOCK_ADVANCE)}]
set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set dbu         [$block getDbUnitsPerMicron]
set sram_sinks  {}
set index 0
foreach entry $sram_clock_pins {
  lassign $entry inst pin_name
  set iterm [$inst findITerm $pin_name]
  set pin_box   [$iterm getBBox]
  set macro_box [$inst getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set pin_x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set pin_x [expr {[$macro_box xMax] + 2 * $dbu}]
  }

  set name   sram_clkbuf_$index
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  set candidates [lrange [ranked_sources $free_nets $sram_target $pin_x $pin_y] 0 5]
  lappend sram_sinks [list [$inst getName]/$pin_name $buffer $candidates]
  incr index
}

proc connect_source {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

set best_errors [lrepeat [llength $sram_sinks] 1e30]
set best_nets   [lrepeat [llength $sram_sinks] ""]
foreach round {0 1 2 3 4 5} {
  foreach sink $sram_sinks {
    lassign $sink pin buffer candidates
    connect_source $buffer [lindex $candidates $round]
  }
  estimate_parasitics -placement
  set position 0
  foreach sink $sram_sinks {
    lassign $sink pin buffer candidates
    set error [expr {[get_property [sta::find_pin $pin] arrival_max_rise] - $sram_target}]
    if {abs($error) < abs([lindex $best_errors $position])} {
      lset best_errors $position $error
      lset best_nets $position [lindex $candidates $round]
    }
    incr position
  }
}
set position 0
foreach sink $sram_sinks {
  lassign $sink pin buffer candidates
  connect_source $buffer [lindex $best_nets $position]
  puts [format "%s: buffer from %s, %+.1f ps from its target" $pin \
    [[lindex $best_nets $position] getName] [lindex $best_errors $position]]
  incr position
}
global_connect

# ---- Repair with the tree ---------------------------------------------------------

# The SDC is read again with the tree built, so the port budgets count from
# the mean clock arrival at the registers
constraints_with_tree
report_clock_skew > $reports/cts.skew.rpt
timing_report cts_before_repair

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp

# Hold buffers may use the delay cells, which the platform's list bars
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 30
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
optimize_mirroring

# Hold buffers at the SRAM pins push their neighbours aside in the dense polar
# columns, so setup is repaired once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
detailed_placement
check_placement -verbose

# ---- Reports ----------------------------------------------------------------------

estimate_parasitics -placement
set summary [utilization_report cts]
timing_report cts
report_worst_slack -min > $reports/cts.hold.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/cts.hold.rpt
report_clock_skew >> $reports/cts.skew.rpt

set file [open $reports/cts.rpt w]
puts $file $summary
puts $file [format "worst setup slack %s ps, total %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1]]
puts $file [format "worst hold slack %s ps, total %s ps" \
  [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
close $file

write_db $build/5_cts.odb
