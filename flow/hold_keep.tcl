# ============================================================================
# hold_keep.tcl    Hold repairs counted, and kept by the steps after them
# ============================================================================

# ---- Counting ---------------------------------------------------------------------

# The repair names its buffers hold<N>. Its message (RSZ-0032) counts only
# the buffers since its last undo: where a new buffer takes setup past the
# margin or slows its driver's slew by more than a fifth, the repair takes
# the buffer out again and sets its count to zero, and the buffers before
# the undo stay in the lane uncounted. In R26 the messages of global
# route's four repairs gave 2,563 and the stage's database held 3,102 hold
# cells. The lane's cells are therefore counted before and after each
# repair.
proc hold_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc counted_hold_repair {label args} {
  set before [hold_cell_count]
  repair_timing -hold {*}$args
  set after [hold_cell_count]
  puts [format "Hold repair (%s): %d hold cells added, %d in the lane" $label [expr {$after - $before}] $after]
  return [expr {$after - $before}]
}

# The delay cells first, then buffers. The repair takes one cell for all
# its insertions: with the delay cells free it takes HB4xp67, whose delay
# is too long for endpoints with little setup slack to spare, and it leaves
# those under the margin (on R26's tree with R27's flow, data pins at -11.7
# ps with the margins after 403 delay cells). A second repair with the
# delay cells barred takes a BUFx2 for what the first left.
proc two_step_hold_repair {label args} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  set added [counted_hold_repair "$label, delay cells" {*}$args]
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  incr added [counted_hold_repair "$label, buffers" {*}$args]
  return $added
}

# ---- Keeping ----------------------------------------------------------------------

# A threshold swap or resize after a hold repair speeds up the paths that
# the repair slowed: in R26 global route's last setup touch-up took five
# hold buffers on the synchronized clk_dsp reset to SLVT, since those paths
# are setup critical too, and the worst hold slack fell from +6.5 to -25.6
# ps. Keeping the hold buffers alone out of the swaps leaves the other cells
# of those paths, their launching registers among them, to be swapped. So
# every cell with a pin whose hold slack lies under the floor is kept as it
# is: with each kind of pin's hold margins applied, as the repair saw them
# (global route), or plain (the ECO, whose repair has a plain margin).
# The hold cells are kept in any case.
proc hold_kept_cells {floor {with_margins 1}} {
  set kept [dict create]
  foreach kind [expr {$with_margins ? {data scan} : {plain}}] {
    if {$kind ne "plain"} {
      apply_hold_margins $kind
    }
    foreach inst [get_cells *] {
      foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $floor} {
          dict set kept $inst 1
          break
        }
      }
    }
    if {$kind ne "plain"} {
      remove_hold_margins
    }
  }
  foreach inst [get_cells -quiet hold*] {
    dict set kept $inst 1
  }
  if {![dict size $kept]} {
    error "hold keep: no cell under the floor of $floor ps and no hold cell"
  }
  return [dict keys $kept]
}

# Legalization after a hold repair moves only what changed since the
# snapshot: new cells, and cells that were moved or changed their width.
# Every other placed cell is locked for it, so that no repaired path moves.
# In R25 the hold touch-up's legalization, with only the clock cells
# locked, lowered the hold slack of 6,991 endpoints by more than 2 ps
# (design review, RV-20).
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getWidth]]
  }
  return $snapshot
}

proc legalize_changed {snapshot label args} {
  set locked {}
  set free 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $snapshot $name]
        && [dict get $snapshot $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getWidth]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr free
    }
  }
  puts "$label: $free new or changed cells legalized, [llength $locked] cells locked"
  set failed [catch {detailed_placement {*}$args} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    return -code error $message
  }
}
