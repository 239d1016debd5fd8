# ============================================================================
# grt.tcl    Global routing and repair on its parasitics
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

set ::clock_tree_built 1
load_stage 5_cts.odb
source $::env(FASTROUTE_TCL)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# ---- Global route -----------------------------------------------------------------

pin_access
global_route -verbose -congestion_iterations 30 -congestion_report_file $reports/grt.congestion.rpt
estimate_parasitics -global_routing
timing_report grt_before_repair

# ---- Repair -----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_last_gasp

# As at the tree, the ungated clk_dsp sinks carry more hold uncertainty
source $::env(PROJECT_ROOT)/flow/hold_margins.tcl
set ungated_sinks [ungated_clock_sinks]
set port_sinks [port_clock_sinks]
set_clock_uncertainty -hold $::env(PORT_HOLD_UNCERTAINTY) $port_sinks
set_clock_uncertainty -hold $::env(UNGATED_HOLD_UNCERTAINTY) $ungated_sinks
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 30
set_dont_use $::env(DONT_USE_CELLS)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt.congestion_repair.rpt
check_placement -verbose

# ---- Reports ----------------------------------------------------------------------

estimate_parasitics -global_routing
unset_clock_uncertainty -hold [concat $ungated_sinks $port_sinks]
report_checks -path_delay min -to [get_cells -of_objects [get_nets sram_clkbuf_*_net]] -group_path_count 24 -format end > $reports/grt.sram_hold.rpt
set summary [utilization_report grt]
timing_report grt
report_worst_slack -min > $reports/grt.hold.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/grt.hold.rpt

set file [open $reports/grt.rpt w]
puts $file $summary
puts $file [format "worst setup slack %s ps, total %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1]]
puts $file [format "worst hold slack %s ps, total %s ps" \
  [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
close $file

write_guides $build/route.guide
write_db $build/5_1_grt.odb
