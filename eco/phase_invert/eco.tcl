# ============================================================================
# eco.tcl    Phase drive inversion on the released lane, to global route
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/eco/phase_invert/eco_common.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_BASE_DB)
read_constraints
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set eco   $::env(ECO_BUILD)

# Every cell and net of the release is kept as it is: repair may size and
# buffer only what the ECO adds
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}
set released_cells [get_cells *]
set released_nets  [get_nets *]

# The edits run inside an incremental global route, so that the router sees
# every net that they change
global_route -start_incremental

# ---- 1 Cones ----------------------------------------------------------------------

source $::env(PROJECT_ROOT)/eco/phase_invert/cones.tcl
write_db $eco/eco_1_cones.odb

# ---- 2 Placement -------------------------------------------------------------------

source $::env(PROJECT_ROOT)/eco/phase_invert/place.tcl
write_db $eco/eco_2_place.odb

# ---- 3 Scan ------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/eco/phase_invert/scan.tcl
write_db $eco/eco_3_scan.odb

# ---- 4 Global route and repair -------------------------------------------------------

proc added_cells {} {
  global released
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $released [$inst getName]] && ![[$inst getMaster] isFiller]} {
      lappend added $inst
    }
  }
  return $added
}

# Nets that meet a new cell lose their old wires, since their pins changed
proc clear_added_nets {} {
  set nets {}
  foreach inst [added_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  set cleared 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: [llength $nets] nets meet new cells, $cleared old wires removed"
}

clear_added_nets
global_route -end_incremental -congestion_report_file $reports/eco_grt.congestion.rpt
estimate_parasitics -global_routing
timing_report eco_edits

# Global-route estimates read the lane's gated clocks up to 37 ps later than
# extraction does, so they show thousands of hold misses that the released
# lane does not have. Only slew and capacitance are repaired here; timing of
# the new paths is judged and repaired on extracted wires after the route.
set_dont_touch $released_cells
set_dont_touch $released_nets
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

set status {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} continue
  lappend status $inst [$inst getPlacementStatus] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {40 10}
foreach {inst placement location} $status {
  $inst setPlacementStatus $placement
  if {[$inst getLocation] ne $location} {
    error "eco: released cell [$inst getName] moved"
  }
}
check_placement -verbose

clear_added_nets
global_route -end_incremental -congestion_report_file $reports/eco_grt.congestion.rpt
estimate_parasitics -global_routing
timing_report eco_grt
report_worst_slack -min > $reports/eco_grt.hold.rpt
report_checks -path_delay min -group_path_count 10 >> $reports/eco_grt.hold.rpt
report_checks -path_delay max -through [get_nets u_config.phase_invert] > $reports/eco_grt.phase_invert.rpt

# The route holds every other net as it is, so it takes the nets and cells
# that the ECO added or changed by name
set nets {}
foreach inst [added_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
}
set nets [lsort -unique $nets]
set file [open $eco/eco_nets.txt w]
puts $file [join $nets \n]
close $file
set file [open $eco/eco_cells.txt w]
puts $file [join [lmap inst [added_cells] {$inst getName}] \n]
close $file
puts "eco: [llength [added_cells]] cells added, [llength $nets] nets to route"

write_db $eco/eco_4_grt.odb
write_def $eco/eco_4_grt.def
