# ============================================================================
# place_global.tcl    Global placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

load_stage 3_pdn.odb
source $::env(FASTROUTE_TCL)

# ---- Table anchors ----------------------------------------------------------------

if {$::env(POLAR_ANCHORS)} {
  source $::env(PROJECT_ROOT)/flow/polar_anchors.tcl
  set anchors [anchor_table_registers]
}

# ---- Global placement -----------------------------------------------------------

# A first pass without pins gives the pin placer the cells' positions
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_io

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

if {$::env(POLAR_ANCHORS)} {
  release_anchors $anchors
}

# ---- Polar fences -----------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/polar_groups.tcl
polar_spread_report $reports/polar_spread.rpt
gather_fence_buffers
remove_polar_fences

estimate_parasitics -placement
utilization_report global
timing_report global

write_db $build/4_1_place_global.odb
