# ============================================================================
# final.tcl    Final database, netlist, parasitics and timing
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

set ::clock_tree_built 1
read_libraries
read_db $build/5_eco.odb
set block [ord::get_db_block]
set final $build/final
file mkdir $final

# ---- Database, DEF and netlist ----------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $final/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $final/6_final.v
write_verilog -include_pwr_gnd $final/6_final_pg.v

# ---- Parasitics -------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/6_final.spef

# ---- Timing -------------------------------------------------------------------------

# Constraints after the parasitics, as in the ECO stage
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $final/6_final.spef
}
read_constraints
# Fill cells left out of the count and the area
set dbu2   [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cells  0
set area   0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
  } elseif {![$master isFiller]} {
    set area [expr {$area + $size}]
    incr cells
  }
}
set core [$block getCoreArea]
set free [expr {[$core dx] * double([$core dy]) / $dbu2 - $::env(KEEPOUT_SIZE) ** 2}]
set summary [format "final      cells %6d  cell area %8.1f um2  macros %7.1f um2  utilization %5.1f%% (core less keep-out, fill left out)" \
  $cells $area $macros [expr {100 * ($area + $macros) / $free}]]
puts $summary
timing_report final
report_worst_slack -min > $reports/final.hold.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/final.hold.rpt
report_clock_skew > $reports/final.skew.rpt

set file [open $reports/final.rpt w]
puts $file $summary
puts $file [format "worst setup slack %s ps, total %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1]]
puts $file [format "worst hold slack %s ps, total %s ps" \
  [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
close $file

# ---- ECO result ---------------------------------------------------------------------

# The ECO must leave no timing figure worse than the routed database it
# took, unless a worst slack stays at or above the lane's own bound
# (flow/eco_result.tcl)
source $::env(PROJECT_ROOT)/flow/eco_result.tcl
set file [open $reports/eco_input.txt]
set input [gets $file]
close $file
set output [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
  [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]
set worse [eco_result_misses $input $output \
  [expr {$::env(SETUP_TARGET) * 1e-12}] [expr {$::env(HOLD_SIGNOFF_MARGIN) * 1e-12}]]
if {[llength $worse]} {
  error "the timing ECO made timing worse: [join $worse {; }]"
}
