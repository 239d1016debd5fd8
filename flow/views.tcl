# ============================================================================
# views.tcl    Abstract, netlists and copies of the final lane
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

set final $build/final
set views $build/views
file mkdir $views

read_db $final/6_final.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc rect_line {box} {
  return [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
}

# ---- Abstract from the tool -------------------------------------------------------

# The opening runs from the keep-out to the die corner, as the lane's own
# routing obstruction does, so the PLL there can be reached from the north and
# east edges at the top level
lassign [keepout_box] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set opening [list $keepout_x1 $keepout_y1 $die_x2 $die_y2]

# The lane's obstructions over the opening are taken out of this session's
# database first, so that any shape the abstract shows there is the lane's own
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[overlaps $area $opening]} {
    odb::dbObstruction_destroy $obstruction
  }
}

set detail $views/dpc_lane.detail.lef
write_abstract_lef $detail
set channel [open $detail]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
file delete $detail

# Header, signal pins as written, shapes of every pin and obstruction by layer
set header {}
set signal_pins {}
set shapes {}
set used_layers {}
set section header
foreach line $lines {
  switch -regexp -matchvar match -- $line {
    {^  PIN (\S+)$} {
      set section pin
      set pin [lindex $match 1]
      set pin_lines [list $line]
    }
    {^  END (\S+)$} {
      if {$section ne "pin" || [lindex $match 1] ne $pin} {
        error "views: unexpected line in the abstract: $line"
      }
      lappend pin_lines $line
      if {$pin ni {VDD VSS}} {
        lappend signal_pins {*}$pin_lines
      }
      set section body
    }
    {^  OBS$} {
      set section obs
    }
    {^  END$} {
      if {$section ne "obs"} {
        error "views: unexpected line in the abstract: $line"
      }
      set section body
    }
    {^\s+LAYER (\S+) ;$} {
      set layer [lindex $match 1]
      dict set used_layers $layer 1
      if {$section eq "pin"} {
        lappend pin_lines $line
      }
    }
    {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} {
      lappend shapes [list $layer [lrange $match 1 4] [expr {$section eq "pin" ? $pin : "OBS"}]]
      if {$section eq "pin"} {
        lappend pin_lines $line
      }
    }
    {^END dpc_lane$} -
    {^END LIBRARY$} {
      set section tail
    }
    default {
      switch $section {
        header  { lappend header $line }
        pin     { lappend pin_lines $line }
        default { error "views: unexpected line in the abstract: $line" }
      }
    }
  }
}
if {![llength $signal_pins] || ![dict size $used_layers]} {
  error "views: the abstract holds no pins or no layers"
}

# ---- Keep-out -----------------------------------------------------------------------

set intruders {}
foreach shape $shapes {
  lassign $shape layer box owner
  if {[overlaps $box $opening]} {
    lappend intruders "$owner $layer ($box)"
  }
}
if {[llength $intruders]} {
  error "views: [llength $intruders] shapes lie in the keep-out opening: [join [lrange $intruders 0 9] {, }]"
}
puts [format "views: keep-out opening %.3f %.3f %.3f %.3f holds no shape of the lane" {*}$opening]

# ---- Supply pins --------------------------------------------------------------------

# Bump grid as in scripts/bump_sources.py: a 16 um square at each bump on a
# 50 um grid, 25 um from the die origin, VDD where the indices add to even,
# and no bump in the keep-out
set bump_pitch  50.0
set bump_offset 25.0
set pad_size    16.0

set straps {VDD {} VSS {}}
foreach rail {VDD VSS} {
  set bterm [$block findBTerm $rail]
  if {$bterm eq "NULL"} {
    error "views: no $rail pin in the database"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $rail [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength [dict get $straps $rail]]} {
    error "views: $rail has no M9 pin shape"
  }
}

set supply_pins {}
set bump_report {}
foreach rail {VDD VSS} use {POWER GROUND} {
  lappend supply_pins "  PIN $rail" "    DIRECTION INOUT ;" "    USE $use ;"
  for {set i 0} {$bump_offset + $bump_pitch * $i < $die_x2} {incr i} {
    for {set j 0} {$bump_offset + $bump_pitch * $j < $die_y2} {incr j} {
      set x [expr {$bump_offset + $bump_pitch * $i}]
      set y [expr {$bump_offset + $bump_pitch * $j}]
      if {$x >= $keepout_x1 && $x <= $keepout_x2 && $y >= $keepout_y1 && $y <= $keepout_y2} continue
      if {(($i + $j) % 2 == 0) != ($rail eq "VDD")} continue
      set square [list [expr {max($x - $pad_size / 2, 0)}] [expr {max($y - $pad_size / 2, 0)}] \
        [expr {min($x + $pad_size / 2, $die_x2)}] [expr {min($y + $pad_size / 2, $die_y2)}]]
      # A strap that meets the square keeps its full width over the square's
      # length, which leaves no sliver where it only grazes the square
      set parts {}
      foreach strap [dict get $straps $rail] {
        if {![overlaps $strap $square]} continue
        lassign $strap x1 y1 x2 y2
        lassign $square sx1 sy1 sx2 sy2
        if {$y2 - $y1 > $x2 - $x1} {
          lappend parts [list $x1 [expr {max($y1, $sy1)}] $x2 [expr {min($y2, $sy2)}]]
        } else {
          lappend parts [list [expr {max($x1, $sx1)}] $y1 [expr {min($x2, $sx2)}] $y2]
        }
      }
      if {![llength $parts]} {
        error "views: the $rail bump at ($x, $y) meets no M9 strap of its rail"
      }
      lappend supply_pins "    PORT" "      LAYER M9 ;"
      foreach part $parts {
        lappend supply_pins [rect_line $part]
      }
      lappend supply_pins "    END"
      lappend bump_report [format "%s bump (%g, %g): %d strap parts" $rail $x $y [llength $parts]]
    }
  }
  lappend supply_pins "  END $rail"
}
puts "views: [join $bump_report "\nviews: "]"

# ---- Obstructions -------------------------------------------------------------------

# Every layer the lane uses is blocked over the die less the opening
set obstructions [list "  OBS"]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $used_layers $name]} continue
  lappend obstructions "    LAYER $name ;" \
    [rect_line [list 0 0 $die_x2 $keepout_y1]] \
    [rect_line [list 0 $keepout_y1 $keepout_x1 $die_y2]]
}
lappend obstructions "  END"

set channel [open $views/dpc_lane.lef w]
puts $channel [join [concat $header $signal_pins $supply_pins $obstructions [list "END dpc_lane" "END LIBRARY"]] \n]
close $channel
puts "views: wrote dpc_lane.lef, obstructions on [join [dict keys $used_layers] { }]"

# ---- Netlists -----------------------------------------------------------------------

# Fill, decap and tap cells carry no logic, and no Liberty view either
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/dpc_lane.v
file copy -force $final/6_final.v    $views/dpc_lane_physical.v
file copy -force $final/6_final_pg.v $views/dpc_lane_physical_pg.v
puts "views: netlist without [llength $physical] physical cell types"

# ---- Parasitics, database and stream ----------------------------------------------

# One extraction serves both corners while the rules hold a single model
set channel [open $::env(RCX_RULES)]
set models [regexp -all -line {^DensityModel } [read $channel]]
close $channel
if {$models != 1} {
  error "views: the extraction rules hold $models models; extract each corner with its own model"
}
file copy -force $final/6_final.spef $views/dpc_lane.spef
file copy -force $final/6_final.odb  $views/dpc_lane.odb
file copy -force $final/6_final.gds  $views/dpc_lane.gds
puts "views: copied the SPEF, database and stream"
