# ============================================================================
# place_ci.tcl    Quick global placement for continuous integration
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

load_stage 3_pdn.odb

# ---- Global placement -----------------------------------------------------------

# The same fences and pins as the flow's placement, without the timing-driven
# and routability passes, which take most of its 16 minutes
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_io
global_placement -density $::env(PLACE_DENSITY)

source $::env(PROJECT_ROOT)/flow/polar_groups.tcl
polar_spread_report $reports/polar_spread.rpt
gather_fence_buffers
remove_polar_fences

# Legalized, so that the keep-out and core checks read exact cell positions
detailed_placement

utilization_report global
write_db $build/4_1_place_ci.odb
