# ============================================================================
# route.tcl    ECO nets routed around the held release, fill and checks
# ============================================================================

# The router moves neighbouring wires and clock trunks whatever their wire
# type, which would reroute the DAC clock leaves and dac_* wires whose port
# skew is signed off. Every net that meets no new cell is therefore held: its
# wire is set aside and its shapes stand in as special wires, and only the
# ECO's nets are routed. The session reads DEF, since from the database the
# router stops in writing its access points (a segmentation fault).
source $::env(PROJECT_ROOT)/flow/common.tcl

set ::clock_tree_built 1
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BUILD)/$::env(ROUTE_FROM).def
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# ---- Held nets ------------------------------------------------------------------

set file [open $::env(ECO_BUILD)/$::env(ROUTE_NETS)]
set routed [dict create]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $file

# New cells by 5 um bins. A held signal net whose wire crosses a new cell on
# M2 or M3, or has a via down to M1 or M2 on it, can block that cell's pins,
# so it is routed again with the ECO's nets. Clock nets stay held, since the
# port skew of the DAC registers rests on their wires.
set file [open $::env(ECO_BUILD)/$::env(ROUTE_CELLS)]
set new_cells [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] {}]
close $file
set bin 5000
set bins [dict create]
foreach name $new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route: no instance $name in the ECO's database"
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins $bx,$by $cell
    }
  }
}

proc crosses_new_cell {x1 y1 x2 y2} {
  global bin bins
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach cell [dict get $bins $bx,$by] {
        lassign $cell cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
          return 1
        }
      }
    }
  }
  return 0
}

# The router's patches (small rectangles at vias and pins) of each net, read
# from the DEF, since the wire decoder gives their offsets only through C++
# references
set patches [dict create]
set handle [open $::env(ECO_BUILD)/$::env(ROUTE_FROM).def]
set in_nets 0
set patch_net ""
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS [0-9]+ ;} $line]
    continue
  }
  if {[string match "END NETS*" $line]} break
  regexp {^\s*- (\S+)} $line -> patch_net
  if {[regexp {(?:NEW|ROUTED) (\S+) \( (-?[0-9]+) (-?[0-9]+) \) RECT \( (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) \)} \
      $line -> layer x y x1 y1 x2 y2]} {
    dict lappend patches $patch_net [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $handle

# A net with a non-default rule (the clock nets) is held at the rule's width
# on every segment, which is at least what it has
proc layer_width {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [expr {max([$layer_rule getWidth], [$layer getWidth])}]
    }
  }
  return [$layer getWidth]
}

# Special wires with the shapes of a net's wire: each path's segments at the
# layer's or the rule's width with half-width ends, its vias and its
# patches. Returns -1, and holds nothing, for a wire that crosses a new cell.
proc hold_wire {net may_release} {
  set swire [odb::dbSWire_create $net ROUTED]
  set crossing 0
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  set shapes 0
  set previous {}
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set previous {}
        if {$opcode == 1} {
          set previous [lreplace $point([$decoder getJunctionValue]) 3 3 $layer]
        }
        set width [layer_width $net $layer]
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $previous]} {
          lassign $previous px py pext
          set half [expr {$width / 2}]
          if {$px == $x && $py == $y} {
          } elseif {$py == $y} {
            set left  [expr {$px < $x ? $px - $pext : $x - $extension}]
            set right [expr {$px < $x ? $x + $extension : $px + $pext}]
            odb::dbSBox_create $swire $layer $left [expr {$y - $half}] $right [expr {$y + $half}] NONE
            incr shapes
            if {[$layer getRoutingLevel] <= 3 && [crosses_new_cell $left [expr {$y - $half}] $right [expr {$y + $half}]]} {
              set crossing 1
            }
          } else {
            set bottom [expr {$py < $y ? $py - $pext : $y - $extension}]
            set top    [expr {$py < $y ? $y + $extension : $py + $pext}]
            odb::dbSBox_create $swire $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top NONE
            incr shapes
            if {[$layer getRoutingLevel] <= 3 && [crosses_new_cell [expr {$x - $half}] $bottom [expr {$x + $half}] $top]} {
              set crossing 1
            }
          }
        }
        set previous [list $x $y $extension $layer]
        set point([$decoder getJunctionId]) $previous
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        odb::dbSBox_create $swire $via $x $y NONE
        incr shapes
        if {[[$via getBottomLayer] getRoutingLevel] <= 2 && [crosses_new_cell $x $y $x $y]} {
          set crossing 1
        }
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [layer_width $net $layer]
        set previous [list $x $y [expr {$width / 2}] $layer]
        set point([$decoder getJunctionId]) $previous
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  global patches
  if {[dict exists $patches [$net getName]]} {
    set tech [[ord::get_db] getTech]
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      incr shapes
      if {[$layer getRoutingLevel] <= 3 && [crosses_new_cell $x1 $y1 $x2 $y2]} {
        set crossing 1
      }
    }
  }
  if {$crossing && $may_release} {
    odb::dbSWire_destroy $swire
    return -1
  }
  return $shapes
}

set held {}
set held_shapes 0
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
  set shapes [hold_wire $net [expr {[$net getSigType] ne "CLOCK"}]]
  if {$shapes < 0} {
    odb::dbWire_destroy [$net getWire]
    dict set routed [$net getName] 1
    lappend crossing [$net getName]
    continue
  }
  incr held_shapes $shapes
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
set file [open $::env(ECO_BUILD)/$::env(ROUTE_TO)_crossing_nets.txt w]
puts $file [join $crossing \n]
close $file
foreach name [dict keys $routed] {
  if {[$block findNet $name] eq "NULL"} {
    error "route: no net $name in the ECO's database"
  }
}
puts "route: [expr {[llength $held] / 2}] nets held with $held_shapes shapes, [dict size $routed] nets to route,\
  [llength $crossing] of them held nets that cross a new cell"

# ---- Routing ----------------------------------------------------------------------

# A hold repair that added nothing leaves nothing to route
if {[dict size $routed]} {
  global_route -congestion_report_file $reports/$::env(ROUTE_TO).congestion.rpt
  file delete $reports/$::env(ROUTE_TO).drc.rpt
  detailed_route -output_drc $reports/$::env(ROUTE_TO).drc.rpt -verbose 1

  source $::env(PROJECT_ROOT)/flow/router_markers.tcl
  set markers [router_markers $reports/$::env(ROUTE_TO).drc.rpt]
  if {$markers} {
    error "route: the ECO route leaves $markers markers"
  }
}

# ---- Release of the held nets -------------------------------------------------------

# Each held net gets its own wire back. The wires were detached during the
# route, since the router clears the wires of special nets.
foreach {net wire} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  if {[$net getWire] ne $wire} {
    error "route: held net [$net getName] did not get its wire back"
  }
}
set unrouted {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "route: [llength $unrouted] ECO nets left without wires: [lrange $unrouted 0 9]"
}

check_antennas -report_file $reports/$::env(ROUTE_TO).antenna.rpt

# ---- Fill -------------------------------------------------------------------------

# DEF carries no global connection rules, so the grid's are given again
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $::env(ECO_BUILD)/$::env(ROUTE_TO).odb
write_def $::env(ECO_BUILD)/$::env(ROUTE_TO).def

# Extraction reorders the wires in memory, so it follows the saved database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_BUILD)/$::env(ROUTE_TO).spef
