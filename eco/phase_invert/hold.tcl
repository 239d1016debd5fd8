# ============================================================================
# hold.tcl    Hold repair of the new paths on extracted wires
# ============================================================================

# Several new gates read u_config.start, whose register sits on the early
# tap of the port registers and is clocked about 130 ps ahead of the result
# registers at FF. The routed ECO is timed on its extracted wires, and only
# its own nets get delay cells; the release's nets stay don't-touch.
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/eco/phase_invert/eco_common.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_BUILD)/eco_5_route.odb
read_constraints
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set eco   $::env(ECO_BUILD)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco/eco_5_route.spef
}
report_worst_slack -min > $reports/eco_hold_before.rpt
report_checks -path_delay min -group_path_count 10 >> $reports/eco_hold_before.rpt

# ---- New nets ---------------------------------------------------------------------

set file [open $eco/eco_cells.txt]
set ecocells [split [string trim [read $file]] \n]
close $file
set ecocell [dict create]
foreach name $ecocells {
  dict set ecocell $name 1
}

# The ECO's own nets carry the names that cones.tcl and place.tcl gave them
set new_net_pattern {^(phase_invert|u_config\.phase_invert|u_config\.enable_output_control|u_config\.gated_clk_output_control)}
# A release cell that loads a new net stays free, or the repair could not
# put a delay cell ahead of it. Its master is checked after the repair.
set kept_cells 0
set free_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $ecocell [$inst getName]] || [[$inst getMaster] isFiller]} continue
  set loads_new_net 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [regexp $new_net_pattern [$net getName]]} {
      set loads_new_net 1
    }
  }
  if {$loads_new_net} {
    lappend free_cells $inst [[$inst getMaster] getName]
    continue
  }
  $inst setDoNotTouch 1
  incr kept_cells
}
set kept_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![regexp $new_net_pattern [$net getName]]} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "hold: $kept_cells cells and $kept_nets nets of the release are don't-touch,\
  [expr {[llength $free_cells] / 2}] cells that load new nets are free"

# ---- Repair -----------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(PI_HOLD_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)

foreach {inst master} $free_cells {
  if {[[$inst getMaster] getName] ne $master} {
    error "hold: release cell [$inst getName] was resized to [[$inst getMaster] getName]"
  }
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}

# New cells are legalized with every other cell locked
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  lappend status $inst [$inst getPlacementStatus] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# One site of padding, and no delay cell under a held clock wire on M2, as
# for the ECO's cells (eco_common.tcl)
legalize_new_cells $added hold
foreach {inst placement location} $status {
  $inst setPlacementStatus $placement
  if {[$inst getLocation] ne $location} {
    error "hold: cell [$inst getName] moved"
  }
}
check_placement -verbose
global_connect

# Nets of the delay cells lose their wires and are routed again
set nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold: [llength $added] delay cells on [llength $nets] nets"

set file [open $eco/hold_cells.txt w]
puts $file [join [lmap inst $added {$inst getName}] \n]
close $file
set file [open $eco/hold_nets.txt w]
puts $file [join [lmap net $nets {$net getName}] \n]
close $file

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $eco/eco_6_hold.odb
write_def $eco/eco_6_hold.def
