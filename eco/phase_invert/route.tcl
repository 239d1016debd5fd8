# ============================================================================
# route.tcl    ECO nets routed around the held release, fill and checks
# ============================================================================

# The router moves neighbouring wires and clock trunks whatever their wire
# type, which would reroute the DAC clock leaves and dac_* wires whose port
# skew is signed off. Every net that meets no new cell is therefore held: it
# becomes special, its wires become special wires, and only the ECO's nets
# are routed. Making nets special works from DEF, not from the database.
source $::env(PROJECT_ROOT)/flow/common.tcl

set ::clock_tree_built 1
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BUILD)/eco_4_grt.def
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# ---- Held nets ------------------------------------------------------------------

set file [open $::env(ECO_BUILD)/eco_nets.txt]
set routed [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set routed $name 1
}
close $file

# New cells by 5 um bins. A held net whose wire crosses a new cell on M2 or
# M3, or has a via down to M1 or M2 on it, would block that cell's pins, so
# it is routed again with the ECO's nets.
set file [open $::env(ECO_BUILD)/eco_cells.txt]
set new_cells [split [string trim [read $file]] \n]
close $file
set bin 5000
set bins [dict create]
foreach name $new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route: no instance $name in the ECO's DEF"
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

# Special wires with the shapes of a net's wire: each path's segments at the
# layer's or the rule's width with half-width ends, and its vias. The
# router's small patches are left out, since the decoder gives their
# offsets only through C++ references. Returns -1, and holds nothing, for a
# wire that crosses a new cell.
proc hold_wire {net} {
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
        set width [$layer getWidth]
        set previous {}
        if {$opcode == 1} {
          set previous $point([$decoder getJunctionValue])
          set layer [lindex $previous 3]
          set width [$layer getWidth]
        }
      }
      11 {
        set width [[$decoder getRule] getWidth]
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
        set width [$layer getWidth]
        set previous [list $x $y [expr {$width / 2}] $layer]
        set point([$decoder getJunctionId]) $previous
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {$crossing} {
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
  set shapes [hold_wire $net]
  if {$shapes < 0} {
    odb::dbWire_destroy [$net getWire]
    dict set routed [$net getName] 1
    lappend crossing [$net getName]
    continue
  }
  incr held_shapes $shapes
  $net setSpecial
  lappend held $net
}
set file [open $::env(ECO_BUILD)/eco_crossing_nets.txt w]
puts $file [join $crossing \n]
close $file
foreach name [dict keys $routed] {
  if {[$block findNet $name] eq "NULL"} {
    error "route: no net $name in the ECO's DEF"
  }
}
puts "route: [llength $held] nets held with $held_shapes shapes, [dict size $routed] nets to route,\
  [llength $crossing] of them held nets that cross a new cell"

# ---- Routing ----------------------------------------------------------------------

global_route -congestion_report_file $reports/eco_route.congestion.rpt
file delete $reports/eco_route.drc.rpt
detailed_route -output_drc $reports/eco_route.drc.rpt -verbose 1

source $::env(PROJECT_ROOT)/flow/router_markers.tcl
set markers [router_markers $reports/eco_route.drc.rpt]
if {$markers} {
  error "route: the ECO route leaves $markers markers"
}

# ---- Release of the held nets -------------------------------------------------------

# Each held net gets its own wire back, which the route never touched
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] eq "NULL"} {
    error "route: held net [$net getName] lost its wire"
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

check_antennas -report_file $reports/eco_route.antenna.rpt

# ---- Fill -------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_BUILD)/eco_5_route.odb
