# ============================================================================
# eco_common.tcl    Queries and cell edits shared by the ECO steps
# ============================================================================

# ---- Queries ------------------------------------------------------------------

proc find_instance {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "eco: $pattern matches [llength $cells] instances, not one"
  }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}

# Every scan flop of the lane has only QN, so register values come inverted
proc inverted_output {pattern} {
  set net [[[find_instance $pattern] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $pattern has no QN net"
  }
  return $net
}

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The first driver upstream of a net that is not a buffer
proc logic_driver {net} {
  while {1} {
    set driver [signal_driver $net]
    if {$driver eq ""} {
      error "eco: [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
}

proc add_cell {name master connections} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: instance $name would take the name of a net"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $connections {
    if {![regexp {_p_odb__dbNet$} $net]} {
      set existing [$block findNet $net]
      if {$existing eq "NULL" && [$block findInst $net] ne "NULL"} {
        error "eco: net $net would take the name of an instance"
      }
      set net [expr {$existing ne "NULL" ? $existing : [odb::dbNet_create $block $net]}]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $net
  }
  return $inst
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

proc point_of {inst} {
  return [$inst getLocation]
}

# ---- Legalization off the held clock wires --------------------------------------

# The M2 shapes of the clock nets that meet none of the given cells, as
# {x1 y1 x2 y2} in 5 um bins: each segment at its width with its end
# extensions, and each via to M2 as a square of 54 nm. These wires are held
# in the ECO route, so a new cell under one of them can be left without
# access to its pins.
proc clock_m2_bins {cells} {
  set block [ord::get_db_block]
  set own [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set own [[$iterm getNet] getName] 1
      }
    }
  }
  set bins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [dict exists $own [$net getName]]} continue
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    set layer NULL
    while {[set opcode [$decoder next]] != 12} {
      set box {}
      switch -- $opcode {
        0 - 1 - 2 - 3 {
          set layer [$decoder getLayer]
          set previous {}
          if {$opcode == 1} {
            set previous $point([$decoder getJunctionValue])
          }
        }
        4 - 5 {
          if {$opcode == 4} {
            lassign [$decoder getPoint] x y
            set extension [expr {[$layer getWidth] / 2}]
          } else {
            lassign [$decoder getPoint_ext] x y extension
          }
          if {[llength $previous] && [$layer getName] eq "M2"} {
            lassign $previous px py pext
            set half [expr {[$layer getWidth] / 2}]
            if {$py == $y} {
              set box [list [expr {min($px - $pext, $x - $extension)}] [expr {$y - $half}] \
                [expr {max($px + $pext, $x + $extension)}] [expr {$y + $half}]]
            } else {
              set box [list [expr {$x - $half}] [expr {min($py - $pext, $y - $extension)}] \
                [expr {$x + $half}] [expr {max($py + $pext, $y + $extension)}]]
            }
          }
          set previous [list $x $y $extension]
          set point([$decoder getJunctionId]) $previous
        }
        6 - 7 {
          set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          lassign $previous x y
          if {"M2" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
            set box [list [expr {$x - 27}] [expr {$y - 27}] [expr {$x + 27}] [expr {$y + 27}]]
          }
          set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
          set previous [list $x $y [expr {[$layer getWidth] / 2}]]
          set point([$decoder getJunctionId]) $previous
        }
      }
      if {[llength $box]} {
        lassign $box x1 y1 x2 y2
        for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
          for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
            dict lappend bins $bx,$by $box
          }
        }
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  return $bins
}

proc under_clock_wire {bins inst} {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
    for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach wire [dict get $bins $bx,$by] {
        lassign $wire wx1 wy1 wx2 wy2
        if {$wx1 < $x2 && $wx2 > $x1 && $wy1 < $y2 && $wy2 > $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Legalizes the given new cells, every other cell being locked by the
# caller, with one site of padding on each side: it keeps a new cell's pins
# away from the held wires at its neighbours' pins, which the router cannot
# move. A cell that lands under a held clock wire on M2 gets a locked filler
# on each of its sites and is legalized again, with the others locked, for
# at most ten rounds; the fillers then go.
proc legalize_new_cells {cells step} {
  set block [ord::get_db_block]
  if {![llength $cells]} {
    return
  }
  set padded {}
  foreach inst $cells {
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      error "$step: no single cell [$inst getName] to pad"
    }
    lappend padded $cell
  }
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement -max_displacement {40 10}

  set bins [clock_m2_bins $cells]
  set filler [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R]
  set site [$filler getWidth]
  set blockers {}
  for {set round 1} {1} {incr round} {
    set under {}
    foreach inst $cells {
      if {[under_clock_wire $bins $inst]} {
        lappend under $inst
      }
    }
    puts "$step: round $round, [llength $under] new cells under held clock wires"
    if {![llength $under]} break
    if {$round > 10} {
      error "$step: [llength $under] new cells still under held clock wires: [lmap inst $under {$inst getName}]"
    }
    foreach inst $under {
      set box [$inst getBBox]
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
        set blocker [odb::dbInst_create $block $filler eco_blocker_[llength $blockers]]
        $blocker setOrient [$inst getOrient]
        $blocker setLocation $x [$box yMin]
        $blocker setPlacementStatus LOCKED
        lappend blockers $blocker
      }
    }
    foreach inst $cells {
      $inst setPlacementStatus [expr {$inst in $under ? "PLACED" : "LOCKED"}]
    }
    detailed_placement -max_displacement {40 10}
    foreach inst $cells {
      $inst setPlacementStatus PLACED
    }
  }
  foreach blocker $blockers {
    odb::dbInst_destroy $blocker
  }
}
