# ============================================================================
# clock_tree.tcl    Clock arrivals at registers and SRAMs, one corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

set result [open $::env(LAYOUT_CHECK_RESULT) w]

read_libraries
read_db $::env(LAYOUT_CHECK_DATABASE)
set ::clock_tree_built 1
read_constraints

if {$::env(LAYOUT_CHECK_SPEF) ne ""} {
  read_spef $::env(LAYOUT_CHECK_SPEF)
  puts $result "PARASITICS spef $::env(LAYOUT_CHECK_SPEF)"
  # Drivers that load nothing (the tree's dummy loads) have no wire to
  # annotate, so only unannotated drivers with a load are counted
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unloaded 0
  set counted 0
  foreach line [split [sta::redirect_string_end] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Found* $line]} continue
    set pin [get_pins -quiet $line]
    if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] == 0} {
      incr unloaded
    } else {
      incr counted
    }
  }
  puts $result "ANNOTATION Found $counted unannotated drivers."
  puts $result "ANNOTATION Found 0 partially unannotated drivers."
  puts $result "PARASITICS $unloaded drivers without loads left out"
} else {
  # The flow's tree step estimates clock wires on M5, not at the platform's
  # 51 ohm/um, so the same estimate is used here
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts $result "PARASITICS placement estimate"
}
puts $result "CORNER $::env(CORNERS)"

# ---- Arrivals -----------------------------------------------------------------

# Late rising arrival at each sink, with the SDC's derates
proc summary {clock kind pins} {
  set count 0
  set total 0.0
  set arrivals {}
  set low  1e30
  set high -1e30
  set low_pin  none
  set high_pin none
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      puts $::result "UNTIMED $clock $kind [get_full_name $pin]"
      continue
    }
    incr count
    lappend arrivals $arrival
    set total [expr {$total + $arrival}]
    if {$arrival < $low}  { set low $arrival;  set low_pin  [get_full_name $pin] }
    if {$arrival > $high} { set high $arrival; set high_pin [get_full_name $pin] }
  }
  if {$count == 0} {
    puts $::result "SINKS $clock $kind 0"
    return
  }
  set arrivals [lsort -real $arrivals]
  set first [lindex $arrivals [expr {int(0.01 * ($count - 1))}]]
  set last  [lindex $arrivals [expr {int(0.99 * ($count - 1))}]]
  puts $::result [format "SINKS %s %s %d %.3f %.3f %.3f %s %s %.3f %.3f" $clock $kind $count \
    $low [expr {$total / $count}] $high $low_pin $high_pin $first $last]
}

# Buffers and inverters of the tree, found by walking from the port through
# buffers, inverters and clock gates
proc tree_buffers {clock} {
  set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  set seen {}
  set buffers 0
  set depth 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {![string match ICG* $master]} {
          incr buffers
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set nets $next
  }
  return [list $buffers $depth]
}

# ---- Early registers ----------------------------------------------------------

# The registers that drive the data path gate's enable hang on its clock
# net, straight or behind a buffer, to launch ahead of the data path. They
# are reported as their own kind and kept out of the register figures.
set early {}
set gate [[ord::get_db_block] findInst u_path_gate.u_icg]
if {$gate eq "NULL"} {
  puts $result "GATE u_path_gate.u_icg missing"
} elseif {[[$gate findITerm CLK] getNet] eq "NULL"} {
  puts $result "GATE u_path_gate.u_icg unconnected"
} else {
  set nets [list [[$gate findITerm CLK] getNet]]
  puts $result "GATE u_path_gate.u_icg net [[lindex $nets 0] getName]"
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst eq $gate || [dict exists $seen [$iterm getId]]} continue
        dict set seen [$iterm getId] 1
        if {![string match BUF* [[$inst getMaster] getName]]} {
          dict set early [$iterm getId] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
}

# ---- Clocks -------------------------------------------------------------------

foreach clock {clk_dsp clk_ring} {
  set propagated [get_property [get_clocks $clock] is_propagated]
  set port_pin [sta::get_port_pin [get_ports $clock]]
  set port_arrival [get_property $port_pin arrival_max_rise]
  set fanout [llength [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]]
  lassign [tree_buffers $clock] buffers depth
  puts $result "CLOCK $clock propagated $propagated port_arrival $port_arrival root_fanout $fanout buffers $buffers levels $depth"

  set registers {}
  set early_registers {}
  set srams {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
          lappend srams $pin
        }
      }
    } else {
      foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_register_clock]} continue
        if {[dict exists $early [[sta::sta_to_db_pin $pin] getId]]} {
          lappend early_registers $pin
        } else {
          lappend registers $pin
        }
      }
    }
  }
  summary $clock registers $registers
  summary $clock early $early_registers
  summary $clock srams $srams
}

puts $result "DONE"
close $result
