# ============================================================================
# final.tcl    Final files and extracted timing of the ECO
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_BUILD)/eco_7_route.odb
read_constraints
set block [ord::get_db_block]
set final $::env(ECO_BUILD)/final
file mkdir $final

# ---- Files ------------------------------------------------------------------------

write_db $final/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $final/6_final.v
write_verilog -include_pwr_gnd $final/6_final_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/6_final.spef

# ---- Extracted timing --------------------------------------------------------------

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $final/6_final.spef
}
timing_report eco_final
report_worst_slack -min > $reports/eco_final.hold.rpt
report_checks -path_delay min -group_path_count 10 >> $reports/eco_final.hold.rpt

# The new paths, by their new cells
set added [get_cells {phase_invert_* u_config.phase_invert* u_config.u_gate_output_control*}]
set file [open $reports/eco_final.new_paths.rpt w]
puts $file [format "%-60s %10s %10s" "new cell" "setup ps" "hold ps"]
foreach cell $added {
  set pin [lindex [get_pins -of $cell -filter "direction==output"] 0]
  if {$pin eq ""} {
    set pin [lindex [get_pins -of $cell -filter "direction==input"] 0]
  }
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay] 0]
    lappend slacks [expr {$path eq "" ? "untimed" : [format %.1f [get_property $path slack]]}]
  }
  lassign $slacks setup hold
  puts $file [format "%-60s %10s %10s" [get_full_name $cell] $setup $hold]
}
close $file
report_checks -path_delay max -through [get_nets u_config.phase_invert] -format full_clock_expanded \
  > $reports/eco_final.phase_invert.rpt

set file [open $reports/eco_final.rpt w]
puts $file [format "worst setup slack %s ps, total %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1]]
puts $file [format "worst hold slack %s ps, total %s ps" \
  [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
puts $file "cells added [llength $added]"
close $file
