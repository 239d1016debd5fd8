# ============================================================================
# route.tcl    Detailed route, fill and checks of the ECO
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_BUILD)/eco_4_grt.odb
read_constraints
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# ---- Routing ----------------------------------------------------------------------

# The router can stop on a pin that it finds no access point for (DRT-1231),
# on nets that the ECO did not touch. The nets of each instance that the log
# names lose their wires, and the route runs again; the third stop is an error.
proc clear_instance_nets {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "route: no instance $name for DRT-1231"
  }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

set log_file [file join $::env(LOG_DIR) eco_route.log]
for {set attempt 1} {1} {incr attempt} {
  file delete $reports/eco_route.drc.rpt
  if {![catch {detailed_route -output_drc $reports/eco_route.drc.rpt -verbose 1} message]} break
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set handle [open $log_file]
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  set instances {}
  foreach {match pin} $pins {
    regsub {/[^/]+$} $pin {} instance
    lappend instances $instance
  }
  set instances [lsort -unique $instances]
  if {![llength $instances]} {
    error "route: DRT-1231 without a pin in $log_file"
  }
  set cleared 0
  foreach instance $instances {
    incr cleared [clear_instance_nets $instance]
  }
  puts "route: no access point at pins of [llength $instances] instances, $cleared wires cleared and routed again"
}

source $::env(PROJECT_ROOT)/flow/router_markers.tcl
set markers [router_markers $reports/eco_route.drc.rpt]
if {$markers} {
  error "route: the ECO route leaves $markers markers"
}
check_antennas -report_file $reports/eco_route.antenna.rpt

# ---- Fill -------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_BUILD)/eco_5_route.odb
