# ============================================================================
# grt.tcl    Global routing and repair on its parasitics
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

set ::clock_tree_built 1
load_stage 5_cts.odb
source $::env(FASTROUTE_TCL)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/hold_keep.tcl
set placed_at_start [placement_snapshot]

# ---- Global route -----------------------------------------------------------------

pin_access
global_route -verbose -congestion_iterations 30 -congestion_report_file $reports/grt.congestion.rpt
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read (at_mean_arrival). Loading
# the stage read them on the lane without wires, so they are read again on
# the global route's parasitics, as the ECO and final stages read them after
# the SPEF (design review, RV-22).
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
timing_report grt_before_repair

# ---- Setup repair -----------------------------------------------------------------

# Setup, power recovery and hold are repaired to one floor: the setup target
# plus each endpoint class's guard band, the worst gap between the
# global-route and the sign-off setup slack of the class. The floor goes in
# as setup uncertainty, so the resizer sees it as zero slack, and hold
# repair keeps every path above it.
source $::env(PROJECT_ROOT)/flow/endpoint_slacks.tcl
source $::env(PROJECT_ROOT)/flow/class_margins.tcl
repair_design
apply_setup_floor
repair_timing -setup -setup_margin 0 -skip_last_gasp

# ---- Power recovery -------------------------------------------------------------------

# Cells on paths with slack to spare are downsized, down to the floor. The
# SLVT cells keep their size, and no cell changes its threshold voltage:
# each threshold's cells are resized among their own kind.
set recovered_before [sta::design_power [sta::find_scene [lindex $::env(CORNERS) 0]]]
set_dont_touch [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]
foreach kept {R L} {
  set other [expr {$kept eq "R" ? "L" : "R"}]
  set_dont_touch [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$other" *]
  set_dont_use [get_lib_cells "*_ASAP7_75t_$other *_ASAP7_75t_SL"]
  repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT)
  unset_dont_touch [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$other" *]
  unset_dont_use [get_lib_cells "*_ASAP7_75t_$other *_ASAP7_75t_SL"]
  restore_dont_use
}
unset_dont_touch [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]
set recovered_after [sta::design_power [sta::find_scene [lindex $::env(CORNERS) 0]]]

# A downsized driver's slew grew past its limit once routed (R21: 78 nets),
# so slew and load are repaired again with a margin
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
puts [format "Power recovery: %.3f mW to %.3f mW at the %s corner (placement activity)" \
  [expr {[lindex $recovered_before 3] * 1e3}] [expr {[lindex $recovered_after 3] * 1e3}] [lindex $::env(CORNERS) 0]]

# ---- Hold repair ----------------------------------------------------------------------

# Last before detailed routing, with the same setup floor, so that no later
# resize shortens a repaired path. Each endpoint class carries the hold
# uncertainty by which extraction can take it below the sign-off margin,
# once for the data pins and once for the scan-in pins.
foreach pin_kind {data scan} {
  apply_hold_margins $pin_kind
  two_step_hold_repair $pin_kind -hold_margin $::env(HOLD_SIGNOFF_MARGIN) -setup_margin 0 -max_buffer_percent 30
  remove_hold_margins
}
remove_setup_floor

# The hold buffers and the cells that the repairs resized or added are
# legalized, every other cell locked, and the lane is routed again in full:
# the incremental route left detours that the detailed router followed
# (R21: -12.4 ps of setup at global route against +20.0 ps routed afresh)
legalize_changed $placed_at_start "Hold repair"
check_placement -verbose
global_route -verbose -congestion_iterations 30 -congestion_report_file $reports/grt.congestion_repair.rpt

# ---- Setup touch-up ---------------------------------------------------------------

# The full route reads some paths slower than the repair saw them on the
# first route (R21: up to 33 ps at single endpoints, 1.9 ps at the median of
# those near the floor), so setup is repaired to the floor once more, by
# threshold swaps alone: a swap keeps the cell's footprint and pins, so no
# cell moves and no net is routed again. Hold before and after is logged.
estimate_parasitics -global_routing
set hold_before [sta::worst_slack_cmd min]
set hold_floor [expr {$::env(HOLD_SIGNOFF_MARGIN) + $::env(HOLD_KEEP_GUARD)}]
set kept [hold_kept_cells $hold_floor]
puts "Setup touch-up: [llength $kept] cells on hold paths (under $hold_floor ps with the margins) and hold cells kept as they are"
set_dont_touch $kept
apply_setup_floor
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal
remove_setup_floor
unset_dont_touch $kept
puts [format "Setup touch-up: worst hold slack %s ps before, %s ps after" \
  [sta::format_time $hold_before 1] [sta::format_time [sta::worst_slack_cmd min] 1]]

# ---- Hold touch-up ----------------------------------------------------------------

# The full route also reads hold apart from the first one: in R22 ten
# scan-in endpoints of the tap bank and DAC registers that the repair had
# taken to their margin read between -0.5 and +6 ps after it, and stayed
# under the sign-off margin once extracted. Endpoints that the full route
# reads under their margin are therefore repaired once more, with the same
# margins and setup floor, and only the nets of the new buffers and of the
# cells that legalization moves are routed again.
set hold_before [sta::worst_slack_cmd min]
write_endpoint_slacks $reports/grt_before_touch.endpoints.tsv
set placed_before_touch [placement_snapshot]
global_route -start_incremental
apply_setup_floor
foreach pin_kind {data scan} {
  apply_hold_margins $pin_kind
  two_step_hold_repair "touch-up $pin_kind" -hold_margin $::env(HOLD_SIGNOFF_MARGIN) -setup_margin 0 -max_buffer_percent 30
  remove_hold_margins
}
remove_setup_floor

# Only the new buffers are legalized, every other cell locked, so that only
# their nets are routed again. In R25 this step's legalization, with only
# the clock cells locked, and its route took the worst hold slack from +6.4
# to -1.3 ps and lowered the hold slack of 6,991 endpoints by more than 2 ps
# (design review, RV-20). The endpoints before the touch-up are written, to
# compare with those after it (grt_before_last).
legalize_changed $placed_before_touch "Hold touch-up"
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $reports/grt.congestion_touch.rpt
estimate_parasitics -global_routing
puts [format "Hold touch-up: worst hold slack %s ps before, %s ps after; worst setup slack %s ps" \
  [sta::format_time $hold_before 1] [sta::format_time [sta::worst_slack_cmd min] 1] \
  [sta::format_time [sta::worst_slack_cmd max] 1]]

# ---- Last setup touch-up ----------------------------------------------------------

# The hold touch-up's legalization and incremental route read some paths
# slower again, and nothing after it repaired setup: in a trial on R24's
# tree (FIR guard band 32 ps) one FIR endpoint fell from the 50 ps floor to
# +13.1 ps, and R24 itself ended global route with FIR endpoints at +23.6 ps
# under their 28 ps floor. Setup is therefore touched up once more by
# threshold swaps alone, which move no cell and route no net again. In the
# trial this took the worst setup slack from +13.1 to +28.0 ps with 24
# resizes, and the worst hold slack stayed at +7.4 ps. The endpoints before
# it are written for the record.
#
# The cells on hold paths are kept out of the swaps, as in the first
# touch-up (hold_keep.tcl): in R26 the swaps took five hold buffers on the
# synchronized clk_dsp reset to SLVT and the worst hold slack from +6.5 to
# -25.6 ps.
write_endpoint_slacks $reports/grt_before_last.endpoints.tsv
set hold_before [sta::worst_slack_cmd min]
set setup_before [sta::worst_slack_cmd max]
set kept [hold_kept_cells $hold_floor]
puts "Last setup touch-up: [llength $kept] cells on hold paths (under $hold_floor ps with the margins) and hold cells kept as they are"
set_dont_touch $kept
apply_setup_floor
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal
remove_setup_floor
unset_dont_touch $kept
puts [format "Last setup touch-up: worst setup slack %s ps before, %s ps after; worst hold slack %s ps before, %s ps after" \
  [sta::format_time $setup_before 1] [sta::format_time [sta::worst_slack_cmd max] 1] \
  [sta::format_time $hold_before 1] [sta::format_time [sta::worst_slack_cmd min] 1]]

# ---- Reports ----------------------------------------------------------------------

write_endpoint_slacks $reports/grt.endpoints.tsv
report_checks -path_delay min -to [get_cells -of_objects [get_nets sram_clkbuf_*_net]] -group_path_count 24 -format end > $reports/grt.sram_hold.rpt
set summary [utilization_report grt]
timing_report grt
report_worst_slack -min > $reports/grt.hold.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/grt.hold.rpt

set file [open $reports/grt.rpt w]
puts $file $summary
puts $file "hold cells [hold_cell_count]"
puts $file [format "worst setup slack %s ps, total %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1]]
puts $file [format "worst hold slack %s ps, total %s ps" \
  [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
close $file

write_guides $build/route.guide
write_db $build/5_1_grt.odb
