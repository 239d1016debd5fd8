# ============================================================================
# class_margins.tcl    Setup floor and hold margins by endpoint class
# ============================================================================

# A table is a list of class and value pairs, with 'default' for the rest
proc class_value {table class} {
  if {[dict exists $table $class]} {
    return [dict get $table $class]
  }
  if {![dict exists $table default]} {
    error "class margins: no value for $class and no default in {$table}"
  }
  return [dict get $table default]
}

# Clock pins of the clk_dsp and clk_ring sinks by endpoint class
proc class_clock_pins {} {
  set classes [endpoint_classes]
  set sinks [concat [all_registers -clock_pins] \
    [get_pins -of_objects [get_nets sram_clkbuf_*_net] -filter "direction == input"]]
  set pins [dict create]
  foreach pin $sinks {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $classes $cell]} {
      set class [dict get $classes $cell]
    } else {
      set class gated_[endpoint_unit $cell]
    }
    dict lappend pins $class $pin
  }
  if {[dict size $pins] < 4} {
    error "class margins: the sinks fall in [dict size $pins] classes"
  }
  return $pins
}

# The constraints' own uncertainty of every clock
proc constraint_uncertainty {kind} {
  set file [open $::env(PROJECT_ROOT)/constraints/func.sdc]
  set text [read $file]
  close $file
  if {![regexp -line "^set_clock_uncertainty\\s+-$kind\\s+(\\S+)\\s+\\\[all_clocks\\\]" $text -> value]} {
    error "class margins: no $kind uncertainty of all clocks in the constraints"
  }
  return $value
}

# The setup target and each class's guard band go in as setup uncertainty:
# on the clocks with the default band, and on each class's sinks with its own
proc apply_setup_floor {} {
  set ::class_pins [class_clock_pins]
  set ::base_setup_uncertainty [constraint_uncertainty setup]
  set bands $::env(SETUP_GUARD_BANDS)
  set_clock_uncertainty -setup [expr {$::base_setup_uncertainty + $::env(SETUP_TARGET) + [class_value $bands default]}] [all_clocks]
  set lines {}
  dict for {class pins} $::class_pins {
    set value [expr {$::base_setup_uncertainty + $::env(SETUP_TARGET) + [class_value $bands $class]}]
    set_clock_uncertainty -setup $value $pins
    lappend lines [format "%-14s %6d sinks, setup uncertainty %5.1f ps" $class [llength $pins] $value]
  }
  puts "Setup floor: target $::env(SETUP_TARGET) ps, guard bands {$bands}\n[join $lines \n]"
}

proc remove_setup_floor {} {
  set_clock_uncertainty -setup $::base_setup_uncertainty [all_clocks]
  dict for {class pins} $::class_pins {
    unset_clock_uncertainty -setup $pins
  }
}

# Hold uncertainty of each class beyond the constraints' own, for what
# extraction can take from its endpoints
proc apply_hold_margins {} {
  set ::hold_pins [class_clock_pins]
  set base [constraint_uncertainty hold]
  set lines {}
  set by_cell [dict create]
  dict for {class pins} $::hold_pins {
    set value [expr {$base + [class_value $::env(HOLD_CLASS_MARGINS) $class]}]
    set_clock_uncertainty -hold $value $pins
    lappend lines [format "%-14s %6d sinks, hold uncertainty %5.1f ps" $class [llength $pins] $value]
    foreach pin $pins {
      dict set by_cell [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }

  # Registers whose own measured gap exceeds their class's margin
  set file [open $::env(HOLD_REGISTER_MARGINS)]
  set count 0
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "class margins: unreadable line in $::env(HOLD_REGISTER_MARGINS): $line"
    }
    lassign $line cell margin
    if {![dict exists $by_cell $cell]} {
      error "class margins: $cell of $::env(HOLD_REGISTER_MARGINS) is no clocked sink of this lane"
    }
    set_clock_uncertainty -hold [expr {$base + $margin}] [dict get $by_cell $cell]
    incr count
  }
  close $file
  if {!$count} {
    error "class margins: $::env(HOLD_REGISTER_MARGINS) names no register"
  }
  lappend lines "$count registers with margins of their own"
  puts "Hold margins {$::env(HOLD_CLASS_MARGINS)}\n[join $lines \n]"
}

proc remove_hold_margins {} {
  dict for {class pins} $::hold_pins {
    unset_clock_uncertainty -hold $pins
  }
}

# The resizer may size the scan flops that the swap put in, so the flow's
# list of cells to keep off is put back without them
proc restore_dont_use {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ne "SDF*"} {
      set_dont_use $pattern
    }
  }
}
