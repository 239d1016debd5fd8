# ============================================================================
# views_check.tcl    Fresh read of the hand-off views, and their manifest
# ============================================================================

set build $::env(BUILD)
set views $build/views

proc fail {message} {
  error "views_check: $message"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# ---- Files --------------------------------------------------------------------------

# File                     Made by
set files {
  dpc_lane.lef             "write_abstract_lef, supply pins and obstructions redrawn (flow/views.tcl)"
  dpc_lane_ss.lib          "write_timing_model, functional mode, slow corner alone (flow/views_model.tcl)"
  dpc_lane_ff.lib          "write_timing_model, functional mode, fast corner alone (flow/views_model.tcl)"
  dpc_lane.v               "write_verilog without fill, decap and tap cells (flow/views.tcl)"
  dpc_lane_physical.v      "copy of final/6_final.v"
  dpc_lane_physical_pg.v   "copy of final/6_final_pg.v"
  dpc_lane.spef            "copy of final/6_final.spef"
  dpc_lane_func.sdc        "write_sdc after constraints/func.sdc (flow/views_sdc.tcl)"
  dpc_lane_shift.sdc       "write_sdc after constraints/shift.sdc (flow/views_sdc.tcl)"
  dpc_lane.odb             "copy of final/6_final.odb"
  dpc_lane.gds             "copy of final/6_final.gds"
}
foreach {name how} $files {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    fail "$name is missing or empty"
  }
}

# ---- Abstract -----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $views/dpc_lane.lef
set tech   [[ord::get_db] getTech]
set master [[ord::get_db] findMaster dpc_lane]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  fail "dpc_lane.lef holds no block dpc_lane"
}
set dbu    [$tech getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Keep-out from the settings, out to the die corner
set margin  $::env(CORE_MARGIN)
set size    $::env(KEEPOUT_SIZE)
set keepout [list [expr {$width - $margin - $size}] [expr {$height - $margin - $size}] \
  [expr {$width - $margin}] [expr {$height - $margin}]]
set opening [list [lindex $keepout 0] [lindex $keepout 1] $width $height]

proc microns {box} {
  set dbu $::dbu
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Signal pins on the edges, supply pins on M9
set lef_pins {}
set edges {}
set supply_ports {}
set problems {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lassign [microns $box] x1 y1 x2 y2
      if {[overlaps [list $x1 $y1 $x2 $y2] $opening]} {
        lappend problems "$name has a shape in the keep-out opening"
      }
      if {$type in {POWER GROUND}} {
        if {$layer ne "M9"} {
          lappend problems "$name has a shape on $layer"
        }
        continue
      }
      set edge [expr {$x1 == 0 ? "west" : $x2 == $width ? "east" : $y1 == 0 ? "south" : $y2 == $height ? "north" : ""}]
      if {$edge eq ""} {
        lappend problems "$name has a shape off the edges"
      } else {
        dict incr edges "$edge $layer"
      }
    }
  }
  switch -- $name {
    VDD - VSS {
      if {$type ne [dict get {VDD POWER VSS GROUND} $name]} {
        lappend problems "$name is of type $type"
      }
      dict set supply_ports $name [llength [$mterm getMPins]]
    }
    default {
      lappend lef_pins $name
    }
  }
}
foreach rail {VDD VSS} {
  if {![dict exists $supply_ports $rail] || [dict get $supply_ports $rail] == 0} {
    lappend problems "no $rail pin"
  }
}

# Obstructions over the die less the opening, on every routing layer up to
# the top pin layer
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set area [microns $box]
  if {[overlaps $area $opening]} {
    lappend problems "obstruction on $layer in the keep-out opening"
  }
  lassign $area x1 y1 x2 y2
  if {![dict exists $blocked $layer]} {
    dict set blocked $layer 0.0
  }
  dict set blocked $layer [expr {[dict get $blocked $layer] + ($x2 - $x1) * ($y2 - $y1)}]
}
set open_area [expr {($width - [lindex $opening 0]) * ($height - [lindex $opening 1])}]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer M9] getRoutingLevel]} continue
  set name [$layer getName]
  if {![dict exists $blocked $name] || abs([dict get $blocked $name] - ($width * $height - $open_area)) > 0.01} {
    lappend problems "obstruction on $name does not cover the die less the opening"
  }
}
if {[llength $problems]} {
  fail "dpc_lane.lef: [join [lrange $problems 0 9] {; }]"
}

set pin_table {}
foreach key [lsort [dict keys $edges]] {
  lappend pin_table [format "  %-7s %-6s %5d" {*}$key [dict get $edges $key]]
}
puts "views_check: dpc_lane.lef [format %.3f $width] x [format %.3f $height] um,\
  [llength $lef_pins] signal pins on the edges, VDD [dict get $supply_ports VDD] and\
  VSS [dict get $supply_ports VSS] ports on M9, obstructions on [join [dict keys $blocked] { }]"
puts [join $pin_table \n]
puts [format "views_check: no pin or obstruction in the keep-out (%.3f %.3f %.3f %.3f) nor out to the die corner" {*}$keepout]

# ---- Timing models ------------------------------------------------------------------

set libraries {}
foreach label {ss ff} {
  set file $views/dpc_lane_$label.lib
  if {![string match "*ESTIMATE*" [string range [read_text $file] 0 1000]]} {
    fail "dpc_lane_$label.lib is not marked as an estimate in its header"
  }
  read_liberty $file
  set library dpc_lane_${label}_estimate
  if {[get_lib_cells -quiet $library/dpc_lane] eq ""} {
    fail "dpc_lane_$label.lib holds no cell dpc_lane in library $library"
  }
  set lib_pins {}
  foreach pin [get_lib_pins $library/dpc_lane/*] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  if {[lsort $lib_pins] ne [lsort $lef_pins]} {
    fail "the pins of dpc_lane_$label.lib and dpc_lane.lef differ"
  }
  lappend libraries $library
}
puts "views_check: [join $libraries { and }] hold the [llength $lef_pins] signal pins of the abstract"

# ---- Constraints, netlists and parasitics ----------------------------------------------

foreach {mode scan_en} {func 0 shift 1} {
  set text [read_text $views/dpc_lane_$mode.sdc]
  foreach clock {clk_dsp clk_ring} {
    if {![regexp "\ncreate_clock -name $clock " $text]} {
      fail "dpc_lane_$mode.sdc defines no $clock"
    }
  }
  if {![regexp "\nset_case_analysis $scan_en \\\[get_ports \\{scan_en\\}\\\]" $text]} {
    fail "dpc_lane_$mode.sdc does not hold scan_en at $scan_en"
  }
}

set physical_pattern {^\s+(FILLER|DECAP|TAPCELL)\S*_ASAP7_75t_\S+ }
set physical_cells [regexp -all -line $physical_pattern [read_text $views/dpc_lane_physical.v]]
if {[regexp -all -line $physical_pattern [read_text $views/dpc_lane.v]] || !$physical_cells} {
  fail "dpc_lane.v holds physical cells, or dpc_lane_physical.v none"
}

if {![regexp {^\*SPEF[^\n]*\n(.*\n)?\*DESIGN "dpc_lane"} [string range [read_text $views/dpc_lane.spef] 0 2000]]} {
  fail "dpc_lane.spef has no SPEF header for dpc_lane"
}
if {[regexp -all -line {^DensityModel } [read_text $::env(RCX_RULES)]] != 1} {
  fail "the extraction rules no longer hold a single model"
}

# Empty SRAM cells as the stream step reported them
set gds_log $build/logs/gds.log
if {![file exists $gds_log]} {
  fail "no stream log $gds_log"
}
set empty_cells [lsort -unique [regexp -all -inline {LEF Cell '[^']+' ignored\. Matches GDS_ALLOW_EMPTY} [read_text $gds_log]]]
set empty_cells [lmap line $empty_cells {lindex [split $line '] 1}]
if {![llength $empty_cells]} {
  fail "the stream log names no empty cell"
}

# ---- Manifest -----------------------------------------------------------------------

set lines {}
lappend lines "dpc_lane hand-off views" "" \
  "Generated by make views from $build/final on [clock format [clock seconds] -format {%Y-%m-%d %H:%M %Z}]." \
  "The final database is dated [clock format [file mtime $build/final/6_final.odb] -format {%Y-%m-%d %H:%M %Z}]." \
  "Every file below is generated and is never committed." \
  "" "1. Files" "" "The table lists each view, its size and how it was made." ""
lappend lines [format "%-24s %12s  %s" File Bytes "Made by"]
foreach {name how} $files {
  lappend lines [format "%-24s %12d  %s" $name [file size $views/$name] $how]
}

lappend lines "" "2. Abstract" "" \
  "The macro is [format %.3f $width] by [format %.3f $height] um. The table gives the signal pins on" \
  "each edge and layer." ""
lappend lines [format "  %-7s %-6s %5s" Edge Layer Pins] {*}$pin_table
lappend lines "" \
  "VDD and VSS are pins on M9 only where the bumps feed the lane. A bump stands on a" \
  "50 um grid, 25 um from the die origin, with VDD where its indices add to even and" \
  "none in the keep-out. Each M9 strap of its rail that meets the 16 um square at the" \
  "bump is a pin shape over the length of the square, at the strap's full width." \
  "VDD has [dict get $supply_ports VDD] ports and VSS [dict get $supply_ports VSS], one for each bump. The rest of the straps lies under" \
  "the obstruction, so the top level can reach the supplies at the bumps alone." \
  "" \
  "Every layer that the lane uses is obstructed over the die except the opening from" \
  "the keep-out corner at [format {(%.3f, %.3f)} {*}[lrange $keepout 0 1]] to the die corner. These layers are" \
  "[join [dict keys $blocked] {, }]." \
  "The opening holds the $size um keep-out and the core margin beyond it, which the" \
  "lane's own routing obstruction also covers, so the PLL can be placed there and" \
  "routed from the north and east edges. The lane has no shape in it on any layer." \
  "Pin shapes lie inside the obstruction, as in OpenROAD's own abstracts, and the" \
  "abstract carries no antenna data."

lappend lines "" "3. Timing models" "" \
  "Each model was written by write_timing_model in a session of its own with one" \
  "corner loaded (slow: SS libraries, fast: FF libraries), the functional mode with" \
  "scan_en held at 0, propagated clocks and dpc_lane.spef. The clock ports carry no" \
  "driving cell, because the model would count it into every arc. The data inputs keep" \
  "the BUFx4_ASAP7_75t_R driving cell of constraints/func.sdc, so their checks include" \
  "that buffer's slew and the load-dependent part of its delay. The port budgets," \
  "loads and derates of the mode are set aside by the tool and are not in the model." \
  "Its false paths and delay bounds stay in force while the model is made, so the" \
  "reset inputs, whose hold paths are false, have no hold arc." \
  "" \
  "Both models are estimates, and their library names say so" \
  "([join $libraries { and }])." \
  "The fakeram7_256x32 and fakeregfile_128x64 macros have a typical Liberty view" \
  "only, which the flow reads at both corners, so every path through an SRAM is" \
  "timed at typical speed in both models."

lappend lines "" "4. Parasitics" "" \
  "The extraction rules of the platform hold a single model, so the lane is" \
  "extracted once and dpc_lane.spef serves both corners. No SPEF of its own exists" \
  "for either corner, and corner variation of the wires is in neither model."

lappend lines "" "5. Constraints" "" \
  "Each SDC was written by write_sdc in a session with both corners and dpc_lane.spef" \
  "loaded, so the register that each port budget refers to is the one nearest the" \
  "extracted mean clock arrival. The functional SDC holds scan_en at 0 as the sign-off" \
  "does. The flow leaves scan_en free for its repair, and that setting is not handed off."

lappend lines "" "6. Netlists" "" \
  "dpc_lane.v leaves out the $physical_cells fill, decap and tap cells, which carry" \
  "no logic and have no Liberty view. dpc_lane_physical.v holds them, and" \
  "dpc_lane_physical_pg.v holds them with the supply connections."

lappend lines "" "7. Database and stream" "" \
  "dpc_lane.odb is the routed database with fill. dpc_lane.gds holds no layout for the" \
  "SRAM macros: the stream step left [join $empty_cells { and }] as empty" \
  "cells (GDS_ALLOW_EMPTY fake.*), so their layout must be merged in before any layout" \
  "check of a design that contains the lane."

lappend lines "" "8. Checks" "" \
  "A fresh session (flow/views_check.tcl) read dpc_lane.lef over the technology LEF" \
  "and both models, and found every signal pin on an edge, the supply pins on M9, no" \
  "pin or obstruction in the opening, the same signal pins in the abstract and both" \
  "models, each SDC with its two clocks and its scan_en setting, no physical cell in" \
  "dpc_lane.v and a SPEF header for dpc_lane. No timing was run on the views."

set channel [open $views/MANIFEST.txt w]
puts $channel [join $lines \n]
close $channel
puts "views_check: wrote MANIFEST.txt"
