# ============================================================================
# floorplan.tcl    Outline, keep-out, macros, scan flops, taps and pins
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set dbu2  [expr {double($dbu) ** 2}]

# ---- Outline ------------------------------------------------------------------

# Cell area of the scan netlist, then its growth to the routed layout
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])Q(N?)x(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge inverted drive vt]} {
      set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$vt]
      set cell_area [expr {$cell_area + ([$twin getWidth] - [$master getWidth]) * double([$master getHeight]) / $dbu2}]
    }
  }
}
set planned_area [expr {$cell_area * $::env(CELL_GROWTH) + $macro_area}]
set keepout_area [expr {$::env(KEEPOUT_SIZE) ** 2}]
set core_area    [expr {$planned_area / ($::env(TARGET_UTILIZATION) / 100.0) + $keepout_area}]

foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# The die is 3:2 exactly: CORE_ROW_PAIRS pairs of rows high, so both core
# edges are VSS, and as wide as 1.5 times the die height less the margins,
# which lands on the site grid for any count
set margin $::env(CORE_MARGIN)
if {$::env(CORE_ROW_PAIRS) ne ""} {
  set core_height [expr {$::env(CORE_ROW_PAIRS) * 2 * $row_height}]
  set core_width  [expr {$::env(CORE_ASPECT) * ($core_height + 2 * $margin) - 2 * $margin}]
} else {
  set core_width  [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
  set core_height [expr {ceil($core_width / $::env(CORE_ASPECT) / (2 * $row_height)) * 2 * $row_height}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]

initialize_floorplan \
  -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
puts [format "Core %.3f x %.3f um for %.0f um2 of planned cells and macros" $core_width $core_height $planned_area]

# ---- Keep-out -----------------------------------------------------------------

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

lassign [keepout_box] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set die [$block getDieArea]

odb::dbBlockage_create $block [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]

# Routing blockages reach the die edge, so no wire passes beside the core either
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $keepout_x1] [dbu $keepout_y1] [$die xMax] [$die yMax]
}

# Rows stop at the keep-out, so no tap or endcap lands in it
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set row_y  [lindex $origin 1]
  if {$row_y + [$site getHeight] <= [dbu $keepout_y1]} continue
  set row_x  [lindex $origin 0]
  set sites  [expr {([dbu $keepout_x1] - $row_x) / [$site getWidth]}]
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
}

# ---- Scan flops ---------------------------------------------------------------

# Flops are swapped ahead of the regions, which are sized and filled from
# the swapped netlist: the swap recreates every flop
source $::env(PROJECT_ROOT)/flow/scan_replace.tcl

# ---- Macros -------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set tables [macros_of $::env(TABLE_MACRO)]
set delays [macros_of $::env(DELAY_MACRO)]
if {[llength $tables] != 8 || [llength $delays] != 2} {
  error "expected 8 $::env(TABLE_MACRO) and 2 $::env(DELAY_MACRO), found [llength $tables] and [llength $delays]"
}

# Lane whose table takes each slot, south pairs west to east, then north
set slot_lanes {0 1 2 3 4 5 6 7}
if {[info exists ::env(TABLE_LANE_ORDER)] && $::env(TABLE_LANE_ORDER) ne ""} {
  set slot_lanes $::env(TABLE_LANE_ORDER)
  if {[lsort -integer $slot_lanes] ne {0 1 2 3 4 5 6 7}} {
    error "TABLE_LANE_ORDER '$slot_lanes' is not an order of lanes 0 to 7"
  }
  if {$::env(POLAR_FENCES)} {
    error "TABLE_LANE_ORDER keeps the fences' lane pairs apart, so it runs without POLAR_FENCES"
  }
}

# Depth in front of a macro's pin edge: its live pins (tied ones left out) each
# need PIN_FLOOR_AREA of floor, spread along the edge
proc pin_halo {instances} {
  set depth $::env(HALO_MINIMUM)
  foreach inst $instances {
    set master [$inst getMaster]
    set edge [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set live 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        incr live
      }
    }
    set depth [expr {max($depth, $live * $::env(PIN_FLOOR_AREA) / $edge)}]
  }
  return $depth
}

set table_halo [pin_halo $tables]
set delay_halo [pin_halo $delays]
set side_halo  $::env(HALO_SIDE)
puts [format "Pin-edge halo: table %.2f um, delay %.2f um" $table_halo $delay_halo]

set table_master [[lindex $tables 0] getMaster]
set delay_master [[lindex $delays 0] getMaster]
set table_width  [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set delay_width  [expr {[$delay_master getWidth] / double($dbu)}]

if {$core_height < 2 * $table_height + 2 * $side_halo + 4 * $row_height} {
  error [format "core height %.2f um leaves no band between the table rows" $core_height]
}

# A pair is MY (pins east) and R0 (pins west) facing one channel
proc place_pair {left right x y width channel} {
  set site_width $::site_width
  set x [expr {round($x / $site_width) * $site_width}]
  set right_x [expr {round(($x + $width + $channel) / $site_width) * $site_width}]
  place_macro -macro_name [$left getName]  -location [list $x $y]       -orientation MY
  place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0
  return [expr {$right_x + $width}]
}

# ---- Regions ------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/polar_groups.tcl

# West to east: FIR, polar, then delay, Farrow, unwrap and outputs. The polar
# block holds four columns, a table pair at the core edge of each, and each
# column is as wide as its two lanes' logic needs at the target utilization.
set groups [polar_groups]
if {[dict size $groups] != 8} {
  error "expected 8 polar lane groups, found [dict size $groups]"
}
set pair_logic 0.0
set polar_logic 0.0
foreach {first second} {0 1 2 3 4 5 6 7} {
  set area [instances_area [concat [dict get $groups $first] [dict get $groups [expr {$first + 1}]]]]
  set pair_logic  [expr {max($pair_logic, $area)}]
  set polar_logic [expr {$polar_logic + $area}]
}

# Each column holds its pair's logic at the core's average logic density, on
# the white space left by its two macros and their side halos
set logic_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set logic_area [expr {$logic_area + [instances_area [list $inst]]}]
  }
}
proc halo_area {master halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([$master getWidth] / double($dbu) + 2 * $halo) * ([$master getHeight] / double($dbu) + $halo)}]
}
set table_floor  [halo_area $table_master $side_halo]
set delay_floor  [halo_area $delay_master $side_halo]
set white_space  [expr {$core_width * $core_height - $::env(KEEPOUT_SIZE) ** 2 - 8 * $table_floor - 2 * $delay_floor}]
set logic_density [expr {$logic_area / $white_space}]
set half_height   [expr {$core_height / 2}]
set table_channel [expr {2 * $table_halo}]
set pair_width    [expr {2 * $table_width + $table_channel}]
set column_area   [expr {$pair_logic / $logic_density + 2 * $table_floor}]
set column_width  [expr {max($column_area / $half_height, $pair_width + 2 * $side_halo)}]
set column_width  [expr {ceil($column_width / $site_width) * $site_width}]

set fir_end    [expr {$core_x1 + $::env(FIR_SHARE) * $core_width}]
set fir_end    [expr {round($fir_end / $site_width) * $site_width}]
set polar_end  [expr {$fir_end + 2 * $column_width}]
set delay_span [expr {2 * $delay_width + 2 * $delay_halo}]
puts [format "Polar columns %.2f um wide for %.1f um2 of pair logic, polar block %.2f to %.2f um" \
  $column_width $pair_logic $fir_end $polar_end]

set south_y $core_y1
# place_macro puts the pins on the 48 nm track grid, which could push a macro
# flush with the north edge out of the core, so that row starts a track lower
set north_y [expr {floor(($core_y2 - $table_height) / 0.048) * 0.048}]

set fences {}
foreach {row y fence_y1 fence_y2} [list 0 $south_y $core_y1 [expr {$core_y1 + $half_height}] \
                                        1 $north_y [expr {$core_y1 + $half_height}] $core_y2] {
  foreach column {0 1} {
    set x1 [expr {$fir_end + $column * $column_width}]
    set first [expr {4 * $row + 2 * $column}]
    set left  [lindex $tables [lindex $slot_lanes $first]]
    set right [lindex $tables [lindex $slot_lanes [expr {$first + 1}]]]
    place_pair $left $right [expr {$x1 + ($column_width - $pair_width) / 2}] $y $table_width $table_channel
    lappend fences [list polar_pair_$first [list $x1 $fence_y1 [expr {$x1 + $column_width}] $fence_y2] \
      [concat [dict get $groups $first] [dict get $groups [expr {$first + 1}]]]]
  }
}

# The delay pair draws the most current of the macros, so it is centred on
# the VDD bump nearest the middle of the east block (bumps on a 50 um grid,
# 25 um from the die origin, VDD where the indices add up to an even number)
set east_middle_x [expr {($polar_end + $core_x2) / 2}]
set east_middle_y [expr {($core_y1 + $core_y2) / 2}]
set best 1e30
for {set i 0} {25 + 50 * $i < $core_x2} {incr i} {
  for {set j 0} {25 + 50 * $j < $core_y2} {incr j} {
    if {($i + $j) % 2} continue
    set distance [expr {abs(25 + 50 * $i - $east_middle_x) + abs(25 + 50 * $j - $east_middle_y)}]
    if {$distance < $best} {
      set best $distance
      set bump_x [expr {25 + 50 * $i}]
      set bump_y [expr {25 + 50 * $j}]
    }
  }
}
lassign [keepout_box] keepout_x1 keepout_y1
set delay_height [expr {[$delay_master getHeight] / double($dbu)}]
set delay_x [expr {min(max($bump_x - $delay_span / 2, $polar_end + $side_halo), $core_x2 - $delay_span - $side_halo)}]
set delay_y [expr {min(max($bump_y - $delay_height / 2, $core_y1), $keepout_y1 - $delay_height - $side_halo)}]
set delay_y [expr {$core_y1 + round(($delay_y - $core_y1) / (2 * $row_height)) * 2 * $row_height}]
puts [format "Delay pair at (%.2f, %.2f) um, VDD bump at (%d, %d) um" $delay_x $delay_y $bump_x $bump_y]
place_pair {*}$delays $delay_x $delay_y $delay_width [expr {2 * $delay_halo}]

foreach inst [concat $tables $delays] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  $inst setPlacementStatus FIRM
}

if {$::env(POLAR_FENCES)} {
  foreach fence $fences {
    polar_fence {*}$fence
  }
}

# ---- Taps ---------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $side_halo \
  -halo_width_y $side_halo

# ---- Pins ---------------------------------------------------------------------

place_io

# ---- Results ------------------------------------------------------------------

set summary [utilization_report floorplan]
set planned [expr {100 * $planned_area / ($core_width * $core_height - $keepout_area)}]
set file [open $reports/floorplan.rpt w]
puts $file $summary
puts $file [format "outline    core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts $file [format "planned    utilization %.1f%% after growth %.2f, target %s%%" $planned $::env(CELL_GROWTH) $::env(TARGET_UTILIZATION)]
puts $file [format "halos      table %.2f um, delay %.2f um, side %.2f um" $table_halo $delay_halo $side_halo]
puts $file [format "polar      columns %.2f um wide from x = %.2f um, largest pair %.1f um2 of logic, all lanes %.1f um2" \
  $column_width $fir_end $pair_logic $polar_logic]
puts $file "tables     lanes [join $slot_lanes {, }] in the slots, south pairs west to east, then north"
puts $file [format "density    logic %.1f%% of the white space before growth, in the columns and out of them" [expr {100 * $logic_density}]]
puts $file [format "delay      pair at (%.2f, %.2f) um on the VDD bump at (%d, %d) um" $delay_x $delay_y $bump_x $bump_y]
close $file

write_db $build/2_floorplan.odb
