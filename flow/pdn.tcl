# ============================================================================
# pdn.tcl    Power grid stage
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

load_stage 2_floorplan.odb

source $::env(PDN_TCL)
pdngen

# ---- Checks -------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

foreach net {VDD VSS} {
  check_power_grid -net $net
}

set block [ord::get_db_block]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
set file [open $reports/pdn.rpt w]
foreach net {VDD VSS} {
  foreach layer {M5 M6 M7 M8 M9} {
    set area 0.0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        set area [expr {$area + [$box getDX] * double([$box getDY]) / $dbu2}]
      }
    }
    puts $file [format "%-4s %-3s %5.1f%% of the core" $net $layer [expr {100 * $area / $core_area}]]
  }
}
close $file

write_db $build/3_pdn.odb
