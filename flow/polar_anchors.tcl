# ============================================================================
# polar_anchors.tcl    Table registers held at their SRAM pins
# ============================================================================

# The address register of each table pin and the gate that drives the pin,
# and the entry register of each read pin with the gate in front of it, are
# fixed in the pin halo for global placement, so their nets pull the rest of
# the lane to its table. They are released before repair and legalization.

proc anchor_lane {name} {
  if {[regexp {^u_polar\.g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    return $lane
  }
  error "$name is not a polar lane's table"
}

proc anchor_register {inst pattern} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(SDF|DFF)} [$master getName]] && [regexp $pattern [$inst getName]]}]
}

# Register behind an address pin's driver, up to three gates back
proc address_register {driver pattern} {
  set front [list $driver]
  set seen [dict create]
  foreach depth {1 2 3} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
        set source [$net getFirstOutput]
        if {$source eq "NULL"} continue
        set cell [$source getInst]
        if {[anchor_register $cell $pattern]} {
          return $cell
        }
        if {![dict exists $seen [$cell getName]] && ![[$cell getMaster] isBlock]} {
          dict set seen [$cell getName] 1
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return ""
}

# Register and gate in front of a read pin: {gate register}, gate "" when the
# pin drives the register directly
proc entry_cells {net pattern table} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $table} continue
    if {[anchor_register $inst $pattern]} {
      return [list "" $inst]
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[anchor_register [$load getInst] $pattern]} {
          return [list $inst [$load getInst]]
        }
      }
    }
  }
  return ""
}

# Cells go into the halo in front of the pin, the gate next to the edge and
# the register behind it, on the row of the pin
proc anchor_cell {inst table pin depth} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set box    [$table getBBox]
  set pin_box [$pin getBBox]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set width  [[$inst getMaster] getWidth]
  set pin_y  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set y [expr {[$core yMin] + round(double($pin_y - $row_height / 2 - [$core yMin]) / $row_height) * $row_height}]
  if {[$pin_box xMin] >= ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + $depth}]
  } else {
    set x [expr {[$box xMin] - $depth - $width}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc anchor_table_registers {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set gate_depth     [expr {round(0.4 * $dbu)}]
  set register_depth [expr {round(1.6 * $dbu)}]
  set anchored {}
  set counts [dict create]
  foreach table [$block getInsts] {
    if {[[$table getMaster] getName] ne $::env(TABLE_MACRO)} continue
    set lane [anchor_lane [$table getName]]
    dict set counts $lane [list 0 0]
    lassign [dict get $counts $lane] addresses entries
    foreach pin [$table getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set pin_name [[$pin getMTerm] getName]
      if {![regexp {^(addr_in|rd_out)\[(\d+)\]$} $pin_name -> kind bit]} continue
      set prefix "^u_polar\\.g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane\\."
      if {$kind eq "addr_in"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set gate [$driver getInst]
        set register [address_register $gate "${prefix}address\\\\?\\\[$bit\\\\?\\\]"]
        if {$register eq ""} continue
        incr addresses
      } else {
        set cells [entry_cells $net "${prefix}entry\\\\?\\\[$bit\\\\?\\\]" $table]
        if {$cells eq ""} continue
        lassign $cells gate register
        incr entries
      }
      if {$gate ne ""} {
        anchor_cell $gate $table $pin $gate_depth
        lappend anchored $gate
      }
      anchor_cell $register $table $pin $register_depth
      lappend anchored $register
    }
    dict set counts $lane [list $addresses $entries]
  }
  if {[dict size $counts] != 8} {
    error "expected 8 tables to anchor, found [dict size $counts]"
  }
  foreach lane [lsort -integer [dict keys $counts]] {
    lassign [dict get $counts $lane] addresses entries
    puts [format "Anchors lane %d: %d address and %d entry registers" $lane $addresses $entries]
    if {$addresses != 8 || $entries == 0} {
      error "lane $lane: $addresses address and $entries entry registers found at its table pins"
    }
  }
  return $anchored
}

proc release_anchors {anchored} {
  foreach inst $anchored {
    $inst setPlacementStatus PLACED
  }
  puts "Anchors released: [llength $anchored] cells"
}
