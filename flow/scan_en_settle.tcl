# ============================================================================
# scan_en_settle.tcl    Latest scan_en arrival at its enable pins
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

# ---- Design at the slow corner ------------------------------------------------

source $::env(PLATFORM_TCL)
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $build/final/6_final.odb
read_spef -corner slow $build/final/6_final.spef

# scan_en left free and launched at 0 ps from its port, so that an arrival is
# the time from a change at the port to the pin. The mode's false path from
# it leaves no latest arrival, so it is taken off.
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
unset_path_exceptions -setup -from [get_ports scan_en]
set_input_delay 0 -clock clk_dsp [get_ports scan_en]

# ---- Enable pins --------------------------------------------------------------

proc finite {value} {
  return [expr {[string is double -strict $value] && $value > -1e30 && $value < 1e30}]
}

# Every SE pin of a scan flop or clock gate on the scan_en tree
set rows {}
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match SDF* $cell] && ![string match ICG* $cell]} continue
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![finite $rise] || ![finite $fall]} {
    error "scan_en settle: no arrival at [get_full_name $pin] ($rise, $fall)"
  }
  lappend rows [list [expr {max($rise, $fall)}] $rise $fall [get_full_name $pin] $cell]
}
set flops [llength [lsearch -all -index 4 $rows SDF*]]
set gates [llength [lsearch -all -index 4 $rows ICG*]]
if {$flops == 0 || $gates == 0} {
  error "scan_en settle: $flops scan flop and $gates clock gate SE pins found"
}

# ---- Report -------------------------------------------------------------------

set rows [lsort -real -decreasing -index 0 $rows]
set report [open $reports/scan_en_settle.txt w]
puts $report [format "scan_en arrival at SS from its port, %d scan flop and %d clock gate SE pins" $flops $gates]
puts $report [format "%-10s %-10s %-10s %-18s %s" latest rise fall cell pin]
foreach row [lrange $rows 0 9] {
  lassign $row latest rise fall name cell
  puts $report [format "%-10.1f %-10.1f %-10.1f %-18s %s" $latest $rise $fall $cell $name]
}
lassign [lindex $rows 0] latest
puts $report [format "settle %.1f ps" $latest]
close $report
puts [format "scan_en settle: latest arrival %.1f ps over %d pins" $latest [llength $rows]]
