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

  # The bounds on the crossings between the clocks and on the reset inputs
  # carry no clock uncertainty (R21: the clk_ring requests fell to -10.2 ps
  # at global route under a floor that did not reach them), so the floor is
  # taken off each bound itself, with the band of its own (max_delay) or
  # the default
  set floor [expr {$::env(SETUP_TARGET) + [class_value $bands max_delay]}]
  foreach {bound value} [max_delay_bounds] {
    set_max_delay -ignore_clock_latency [expr {$value - $floor}] {*}$bound
  }
  lappend lines [format "%-14s bounds less %.1f ps" max_delay $floor]
  puts "Setup floor: target $::env(SETUP_TARGET) ps, guard bands {$bands}\n[join $lines \n]"
}

# The constraints' max-delay bounds: the crossings, one clk_dsp period each
# way, and each reset input, one period of its own domain
proc max_delay_bounds {} {
  set dsp  [get_property [get_clocks clk_dsp] period]
  set ring [get_property [get_clocks clk_ring] period]
  return [list \
    [list -from [get_clocks clk_ring] -to [get_clocks clk_dsp]] $dsp \
    [list -from [get_clocks clk_dsp] -to [get_clocks clk_ring]] $dsp \
    [list -from [get_ports rst_dsp_n]] $dsp \
    [list -from [get_ports rst_ring_n]] $ring]
}

proc remove_setup_floor {} {
  set_clock_uncertainty -setup $::base_setup_uncertainty [all_clocks]
  foreach {bound value} [max_delay_bounds] {
    set_max_delay -ignore_clock_latency $value {*}$bound
  }
  dict for {class pins} $::class_pins {
    unset_clock_uncertainty -setup $pins
  }
}

# Hold uncertainty of each class beyond the constraints' own, for what
# extraction can take from its endpoints. Scan-in pins and data pins have
# margins of their own (a scan-in path is the chain's wire from the previous
# flop), so the hold repair runs once for each kind of pin, with the
# margins of that kind and the other kind's endpoints out of the repair.
proc hold_margin_table {pin_kind} {
  return [dict get [list data $::env(HOLD_CLASS_MARGINS) scan $::env(HOLD_SCAN_MARGINS)] $pin_kind]
}

# A register by its RTL name, without the cell type that synthesis appends
# ($_SDFFE_PP0P_ and the like), which changes with the reset and enable that
# it infers while the register stays where it was
proc register_name {cell} {
  return [regsub {\$_[A-Z0-9]+_[A-Z0-9]+_$} $cell ""]
}

proc apply_hold_margins {pin_kind} {
  set table [hold_margin_table $pin_kind]
  set ::hold_pins [class_clock_pins]
  set base [constraint_uncertainty hold]
  set lines {}
  set by_cell [dict create]
  set cell_of [dict create]
  set class_margin [dict create]
  dict for {class pins} $::hold_pins {
    set value [expr {$base + [class_value $table $class]}]
    set_clock_uncertainty -hold $value $pins
    lappend lines [format "%-14s %6d sinks, hold uncertainty %5.1f ps" $class [llength $pins] $value]
    foreach pin $pins {
      set cell [get_full_name [get_cells -of_objects $pin]]
      set register [register_name $cell]
      if {[dict exists $cell_of $register] && [dict get $cell_of $register] ne $cell} {
        error "class margins: $cell and [dict get $cell_of $register] are both register $register"
      }
      dict set cell_of $register $cell
      dict set by_cell $register $pin
      dict set class_margin $register [class_value $table $class]
    }
  }

  # Registers whose own measured gap on this kind of pin exceeded their
  # class's margin in the runs measured. A register can change class since
  # (a chain head becomes a port register when the stitch changes), so its
  # own margin only ever raises its class's: in R27 the scan_in[4] chain
  # head u_polar.g_lane[6].u_lane.g_iteration[11].y_shifted[11] carried
  # its own 8 ps in place of the port class's 18 ps.
  set file [open $::env(HOLD_REGISTER_MARGINS)]
  set count 0
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    if {[llength $line] != 3 || [lindex $line 1] ni {data scan} || ![string is double -strict [lindex $line 2]]} {
      error "class margins: unreadable line in $::env(HOLD_REGISTER_MARGINS): $line"
    }
    lassign $line cell kind margin
    set cell [register_name $cell]
    if {![dict exists $by_cell $cell]} {
      error "class margins: $cell of $::env(HOLD_REGISTER_MARGINS) is no clocked sink of this lane"
    }
    if {$kind ne $pin_kind} continue
    set margin [expr {max($margin, [dict get $class_margin $cell])}]
    set_clock_uncertainty -hold [expr {$base + $margin}] [dict get $by_cell $cell]
    incr count
  }
  close $file
  if {!$count} {
    error "class margins: $::env(HOLD_REGISTER_MARGINS) names no register for $pin_kind pins"
  }
  lappend lines "$count registers with margins of their own"

  # The other kind's endpoints that the repair would take up, those under
  # the sign-off margin with these margins, are left out of it: the timing
  # arcs into each such pin, its hold check among them, are disabled, and
  # enabled again after the repair. A path exception doesn't serve, since
  # unset_path_exceptions -to takes off every exception whose end points
  # meet the pins given (the configuration paths' multicycle hold among
  # them, seen at global route as -909 ps of hold) and took 9 minutes.
  set ::hold_excluded {}
  foreach pin [sta::endpoints] {
    set scan [string match */SI [get_full_name $pin]]
    if {$scan == ($pin_kind eq "scan") || [$pin is_top_level_port]} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $::env(HOLD_SIGNOFF_MARGIN)} {
      lappend ::hold_excluded $pin
    }
  }
  foreach pin $::hold_excluded {
    set_disable_timing -to [get_property $pin lib_pin_name] [get_cells -of_objects $pin]
  }
  lappend lines "[llength $::hold_excluded] endpoints of the other kind under the margin left out"
  puts "Hold margins of $pin_kind pins {$table}\n[join $lines \n]"
}

proc remove_hold_margins {} {
  foreach pin $::hold_excluded {
    unset_disable_timing -to [get_property $pin lib_pin_name] [get_cells -of_objects $pin]
  }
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
