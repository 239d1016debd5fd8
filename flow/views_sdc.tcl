# ============================================================================
# views_sdc.tcl    Constraints of one mode for the hand-off views
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

set mode  $::env(VIEW_MODE)
set views $build/views
file mkdir $views

read_libraries
read_db $build/final/6_final.odb

# Parasitics go in ahead of the constraints, so that the register each port
# budget refers to is picked at the extracted clock arrival
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/final/6_final.spef
}

# The flow leaves scan_en free for its repair. In the hand-off views the
# functional mode holds it at 0, as the sign-off does.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc

write_sdc -no_timestamp -digits 3 $views/dpc_lane_$mode.sdc
puts "views: wrote dpc_lane_$mode.sdc"
