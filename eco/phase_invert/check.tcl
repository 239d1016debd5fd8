# ============================================================================
# check.tcl    The router's checker on an area of a routed DEF
# ============================================================================

# Run by route.tcl in a session of its own, where every net is read as an
# ordinary routed net, as the sign-off's routing check reads the layout: in
# the routing session, with the other nets held as special wires of shape
# type NONE, the checker found none of the corner spacing errors that it
# finds on the written DEF (run R19; route.tcl, held_shape).
# The checker works in tiles of seven global-route cells; cells of 570 nm
# took 29 GB on the ECO's area, so it runs with cells of 2 and 3 um, and
# the second grid finds a marker that falls on a tile edge of the first.
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS ECO_CHECK_DEF ECO_CHECK_AREA ECO_CHECK_REPORT} {
  if {![info exists ::env($name)]} {
    error "check: $name is not set"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
foreach step {2000 3000} {
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set report $::env(ECO_CHECK_REPORT)_$step.rpt
  file delete $report
  drt::check_drc -box $::env(ECO_CHECK_AREA) -output_file $report -marker_name check_$step
  if {![file exists $report]} {
    error "check: no report $report"
  }
  puts "check: [[$block findMarkerCategory check_$step] getMarkerCount] markers at $step nm"
}
puts "check: done"
