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

# The M2 shapes (pins and obstructions) of the new cells, by 5 um bins,
# widened by the M2 spacing. A held clock wire on them would short or crowd a
# pin, and the router checks neither shape, since both are fixed.
set m2_spacing 20
set m2_bins [dict create]
foreach name $new_cells {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set ox [$box xMin]
  set oy [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  lappend shapes {*}[$master getObstructions]
  foreach shape $shapes {
    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M2"} continue
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    switch -- [$inst getOrient] {
      R0   { }
      MX   { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
      MY   { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
      R180 { lassign [list [expr {$width - $x2}] [expr {$width - $x1}] [expr {$height - $y2}] [expr {$height - $y1}]] x1 x2 y1 y2 }
      default { error "route: new cell $name has orientation [$inst getOrient]" }
    }
    set pin [list $name [expr {$ox + $x1 - $m2_spacing}] [expr {$oy + $y1 - $m2_spacing}] \
      [expr {$ox + $x2 + $m2_spacing}] [expr {$oy + $y2 + $m2_spacing}]]
    for {set bx [expr {[lindex $pin 1] / $bin}]} {$bx <= [lindex $pin 3] / $bin} {incr bx} {
      for {set by [expr {[lindex $pin 2] / $bin}]} {$by <= [lindex $pin 4] / $bin} {incr by} {
        dict lappend m2_bins $bx,$by $pin
      }
    }
  }
}

# The new cell whose widened M2 shapes a box meets, or ""
proc meets_new_m2 {x1 y1 x2 y2} {
  global bin m2_bins
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $m2_bins $bx,$by]} continue
      foreach pin [dict get $m2_bins $bx,$by] {
        lassign $pin name cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
          return $name
        }
      }
    }
  }
  return ""
}

# The router's patches (small rectangles at vias and pins) of each net, read
# from a DEF, since the wire decoder gives their offsets only through C++
# references
proc read_patches {def} {
  set patches [dict create]
  set handle [open $def]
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
  return $patches
}
set patches [read_patches $::env(ECO_BUILD)/$::env(ROUTE_FROM).def]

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

# A held M2 shape that meets a new cell's M2 shape, on a net that does not
# connect to that cell, is listed as a conflict
set m2_conflicts {}
proc note_m2 {net layer x1 y1 x2 y2} {
  if {[$layer getName] ne "M2"} return
  set name [meets_new_m2 $x1 $y1 $x2 $y2]
  if {$name eq ""} return
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $name} return
  }
  global m2_conflicts
  lappend m2_conflicts "[$net getName] on $name at [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] um"
}

# The router reads a special wire's rectangle of shape type NONE as a path
# with extended ends, half its width longer at each end than the rectangle,
# and one of any other type as the rectangle itself. With NONE, each held line
# end stood 9 nm further out in the router's view than in the layout, so the
# router placed its own line ends beside a held end that it saw as a parallel
# run, where the layout has a corner-to-corner gap under 20 nm: the corner
# spacing errors of runs R18 and R19. Held shapes are therefore STRIPE
# (exact rectangles); on R19's DEF the router's checker then reports the same
# corner spacing markers with a net held as with the net routed (run R20).
set ::held_shape STRIPE

# Special wires with the shapes of a net's wire: each path's segments at the
# layer's or the rule's width with half-width ends, its vias and its
# patches. Returns -1, and holds nothing, for a wire that crosses a new cell.
proc hold_wire {net may_release check_m2} {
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
            odb::dbSBox_create $swire $layer $left [expr {$y - $half}] $right [expr {$y + $half}] $::held_shape
            incr shapes
            if {$check_m2} {
              note_m2 $net $layer $left [expr {$y - $half}] $right [expr {$y + $half}]
            }
            if {[$layer getRoutingLevel] <= 3 && [crosses_new_cell $left [expr {$y - $half}] $right [expr {$y + $half}]]} {
              set crossing 1
            }
          } else {
            set bottom [expr {$py < $y ? $py - $pext : $y - $extension}]
            set top    [expr {$py < $y ? $y + $extension : $py + $pext}]
            odb::dbSBox_create $swire $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top $::held_shape
            incr shapes
            if {$check_m2} {
              note_m2 $net $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top
            }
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
        odb::dbSBox_create $swire $via $x $y $::held_shape
        incr shapes
        if {$check_m2} {
          foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
            note_m2 $net $via_layer [expr {$x - 27}] [expr {$y - 27}] [expr {$x + 27}] [expr {$y + 27}]
          }
        }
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
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $::held_shape
      incr shapes
      if {$check_m2} {
        note_m2 $net $layer $x1 $y1 $x2 $y2
      }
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

# Holds every net that has a wire and is not to be routed. In the first pass
# a held signal net that crosses a new cell is released instead, and held
# clock wires are checked against the new cells' M2 shapes.
proc hold_nets {first} {
  global block routed held
  set held {}
  set shapes 0
  set released {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set count [hold_wire $net [expr {$first && !$clock}] [expr {$first && $clock}]]
    if {$count < 0} {
      odb::dbWire_destroy [$net getWire]
      dict set routed [$net getName] 1
      lappend released [$net getName]
      continue
    }
    incr shapes $count
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  puts "route: [expr {[llength $held] / 2}] nets held with $shapes shapes"
  return $released
}

# Each held net gets its own wire back. The wires were detached during the
# route, since the router clears the wires of special nets.
proc release_nets {} {
  global held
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
  set held {}
}

# Nets named by the markers of a checker report, with the escapes of the
# report taken out. A marker that names no net fails.
proc marker_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type:} $text]
  set nets {}
  foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
    if {![llength $names]} {
      error "route: a marker of $report names no net: [string trim $line]"
    }
    lappend nets $names
  }
  if {[llength $nets] != $markers} {
    error "route: $markers markers in $report, [llength $nets] source lines"
  }
  return $nets
}

# ---- One pass ---------------------------------------------------------------------

# Each pass ends with the router's checker on the written DEF, in a session
# of its own (check.tcl), where every net is an ordinary routed net: in runs
# R18 and R19 the router missed corner spacing errors against held wires
# (see held_shape above), and this check is what found them. The nets of each marker, apart from held clock nets, are the
# next pass's nets, routed from this pass's DEF with everything else held
# (eco.mk runs at most three passes). The first pass routes the ECO's nets
# and releases the held signal nets that cross a new cell; a later pass
# routes only the marked nets. Each pass writes its DEF; finish.tcl places
# fill on the last one and writes the step's database, DEF and SPEF.
set pass $::env(ROUTE_PASS)
set stem $::env(ECO_BUILD)/$::env(ROUTE_TO)
set earlier [dict create]
if {$pass > 1} {
  set file [open ${stem}_pass[expr {$pass - 1}]_routed.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set earlier $name 1
    }
  }
  close $file
  # The marked nets lose their wires
  foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route: no net $name in the ECO's database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set crossing [hold_nets [expr {$pass == 1}]]
if {[llength $m2_conflicts]} {
  error "route: [llength $m2_conflicts] held clock wires meet the M2 shapes of new cells:\n[join [lrange $m2_conflicts 0 19] \n]"
}
foreach name [dict keys $routed] {
  if {[$block findNet $name] eq "NULL"} {
    error "route: no net $name in the ECO's database"
  }
}
puts "route: pass $pass, [dict size $routed] nets to route, [llength $crossing] of them held nets that cross a new cell"
if {$pass == 1} {
  set file [open ${stem}_crossing_nets.txt w]
  puts $file [join $crossing \n]
  close $file
}

# ---- Routing ----------------------------------------------------------------------


# A hold repair that added nothing leaves nothing to route
if {[dict size $routed]} {
  global_route -congestion_report_file $reports/$::env(ROUTE_TO).congestion.rpt
  file delete $reports/$::env(ROUTE_TO).drc.rpt
  detailed_route -output_drc $reports/$::env(ROUTE_TO).drc.rpt -verbose 1

  source $::env(PROJECT_ROOT)/flow/router_markers.tcl
  set markers [router_markers $reports/$::env(ROUTE_TO).drc.rpt]
  if {$markers} {
    if {$pass == 1} {
      error "route: pass $pass of the ECO route leaves $markers markers"
    }
    # A later pass that the router cannot finish is dropped, and the step
    # keeps the previous pass's DEF, which the router left clean. In the
    # R19 trial the third pass of the delay cells' route left 4 markers.
    set file [open ${stem}_pass${pass}_failed.txt w]
    puts $file "$markers router markers, see $reports/$::env(ROUTE_TO).drc.rpt"
    close $file
    puts "route: pass $pass leaves $markers router markers and is dropped"
    exit
  }
}
release_nets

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

# Every net routed in this step so far
set all_routed [dict merge $earlier $routed]
set file [open ${stem}_pass${pass}_routed.txt w]
puts $file [join [dict keys $all_routed] \n]
close $file

# ---- Check ------------------------------------------------------------------------

# The area of this pass's nets, 3 um wider
set die [$block getDieArea]
set x1 [$die xMax]
set y1 [$die yMax]
set x2 [$die xMin]
set y2 [$die yMin]
foreach name [dict keys $routed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set check_def ${stem}_pass$pass.def
write_def $check_def
set marked {}
set left_out 0
if {$x1 < $x2} {
  set area [list [expr {max([$die xMin], $x1 - 3000)}] [expr {max([$die yMin], $y1 - 3000)}] \
    [expr {min([$die xMax], $x2 + 3000)}] [expr {min([$die yMax], $y2 + 3000)}]]
  set check $reports/$::env(ROUTE_TO).check$pass
  set ::env(ECO_CHECK_DEF) $check_def
  set ::env(ECO_CHECK_AREA) $area
  set ::env(ECO_CHECK_REPORT) $check
  if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::env(PROJECT_ROOT)/eco/phase_invert/check.tcl >$check.log 2>@1} message]} {
    error "route: the check of pass $pass failed ($message), see $check.log"
  }
  set channel [open $check.log]
  set log [read $channel]
  close $channel
  if {![regexp -line {^check: done$} $log]} {
    error "route: the check of pass $pass did not finish, see $check.log"
  }

  # A marker that names none of the nets routed in this step lies among
  # wires and pins that the ECO left as they were, which release 1.3's
  # sign-off found clean; the checker also marks such places in release
  # 1.3's own DEF, mostly at its tile edges (run R19), so they are left out.
  foreach step {2000 3000} {
    foreach names [marker_nets ${check}_$step.rpt] {
      set ours 0
      foreach name $names {
        if {[dict exists $all_routed $name] || [dict exists $all_routed [string map {\\ ""} $name]]} {
          set ours 1
        }
      }
      if {$ours} {
        lappend marked $names
      } else {
        incr left_out
      }
    }
  }
  set marked [lsort -unique $marked]
  puts "route: pass $pass, the check of [join $area { }] finds markers on [llength $marked] sets of nets\
    and leaves out $left_out on unchanged nets only"
}

# The nets of each marker go to the next pass, held clock nets excepted
set next {}
foreach names $marked {
  set free 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set name [string map {\\ ""} $name]
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "route: marker net $name is not in the database"
    }
    if {[$net getSigType] eq "CLOCK" && ![dict exists $all_routed $name]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    incr free
    if {[lsearch -exact $next $name] < 0} {
      lappend next $name
    }
  }
  if {!$free} {
    error "route: a marker on held clock or supply nets alone ([join $names {, }])"
  }
}
set file [open ${stem}_pass${pass}_marked.txt w]
puts $file [join $next \n]
close $file
if {[llength $next]} {
  puts "route: pass $pass leaves [llength $next] nets for the next pass"
} else {
  puts "route: pass $pass leaves no marker"
}
