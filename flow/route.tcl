# ============================================================================
# route.tcl    Detailed routing and filler cells
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

set ::clock_tree_built 1
load_stage 5_1_grt.odb
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

# ---- Detailed route ---------------------------------------------------------------

file delete $reports/route.drc.rpt
detailed_route \
  -output_drc $reports/route.drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

source $::env(PROJECT_ROOT)/flow/router_markers.tcl
set markers [router_markers $reports/route.drc.rpt]
if {$markers} {
  error "route: the router leaves $markers markers"
}

check_antennas -report_file $reports/route.antenna.rpt

# ---- Filler cells -----------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $build/5_route.odb
