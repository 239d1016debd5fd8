# ============================================================================
# endpoint_slacks.tcl    Setup and hold slack of every endpoint by class
# ============================================================================

# Endpoint classes for the guard bands and hold margins: the registers after
# the clk_dsp input ports, the other ungated clk_dsp sinks, the gated data
# path by unit, clk_ring, and the output ports
proc endpoint_unit {name} {
  foreach {prefix unit} {u_input fir u_fir fir u_polar polar u_unwrap unwrap u_delay_line delay
                         u_farrow delay u_output output u_tap_bank taps u_config control
                         u_handshake control u_ring_node control u_mbist control u_reset control
                         u_path_gate control} {
    if {[string match ${prefix}* $name]} {
      return $unit
    }
  }
  return other
}

proc endpoint_classes {} {
  source $::env(PROJECT_ROOT)/flow/hold_margins.tcl
  set classes [dict create]
  foreach pin [port_clock_sinks] {
    dict set classes [get_full_name [get_cells -of_objects $pin]] port
  }
  foreach pin [ungated_clock_sinks] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $classes $cell]} {
      dict set classes $cell ungated
    }
  }
  foreach pin [all_registers -clock clk_ring -clock_pins] {
    dict set classes [get_full_name [get_cells -of_objects $pin]] ring
  }
  return $classes
}

# One line an endpoint: pin, class, worst setup and hold slack over the
# loaded corners (ps)
proc write_endpoint_slacks {file_name} {
  set classes [endpoint_classes]
  set file [open $file_name w]
  puts $file "endpoint\tclass\tsetup_ps\thold_ps"
  set count 0
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {[$pin is_top_level_port]} {
      set class port_out
    } else {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $classes $cell]} {
        set class [dict get $classes $cell]
      } else {
        set class gated_[endpoint_unit $cell]
      }
    }
    set figures {}
    foreach slack [list $setup $hold] {
      if {[string is double -strict $slack] && abs($slack) < 1e9} {
        lappend figures [format %.2f $slack]
      } else {
        lappend figures none
      }
    }
    if {$figures eq {none none}} continue
    puts $file [join [list $name $class {*}$figures] \t]
    incr count
  }
  close $file
  if {$count < 10000} {
    error "endpoint slacks: only $count endpoints"
  }
  puts "endpoint slacks: $count endpoints in $file_name"
}
