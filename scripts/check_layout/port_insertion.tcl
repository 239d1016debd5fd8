# ============================================================================
# port_insertion.tcl    Clock arrivals at the port registers, one corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/port_registers.tcl

set result [open $::env(LAYOUT_CHECK_RESULT) w]

read_libraries
read_db $::env(LAYOUT_CHECK_DATABASE)
set ::clock_tree_built 1
read_constraints

read_spef $::env(LAYOUT_CHECK_SPEF)
puts $result "PARASITICS spef $::env(LAYOUT_CHECK_SPEF)"
puts $result "CORNER $::env(CORNERS)"
puts $result "LIBRARIES [lmap library [get_libs *] {get_name $library}]"

# ---- Annotation ---------------------------------------------------------------

# Drivers that load nothing (the tree's dummy loads) have no wire to
# annotate, so only unannotated drivers with a load are counted
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated 0
foreach line [split [sta::redirect_string_end] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line]} continue
  set pin [sta::find_pin $line]
  if {$pin eq "NULL" || $pin eq "" || [$pin is_top_level_port]} {
    incr unannotated
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    incr unannotated
  }
}
puts $result "ANNOTATION $unannotated"

# ---- Port groups --------------------------------------------------------------

# Registers reached from the ports of one group through combinational cells
# only, walked as the flow walks every data port
proc group_registers {pattern} {
  set block [ord::get_db_block]
  set found [dict create]
  set ports 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    incr ports
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set queue  [list [$bterm getNet]]
    set seen   [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] || [$inst findITerm CLK] ne "NULL"} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
          if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
            lappend queue $next
          }
        }
      }
    }
  }
  return [list $ports [dict keys $found]]
}

# ---- Arrivals -----------------------------------------------------------------

set port_pin [sta::get_port_pin [get_ports clk_dsp]]
set origin [get_property $port_pin arrival_max_rise]
puts $result "CLOCK clk_dsp propagated [get_property [get_clocks clk_dsp] is_propagated] port_arrival $origin"

set dsp_registers [dict create]
foreach cell [all_registers -clock clk_dsp -cells] {
  dict set dsp_registers [[sta::sta_to_db_inst $cell] getName] $cell
}
set flow_registers [dict create]
foreach name [port_registers] {
  dict set flow_registers $name 1
}

# Late rising arrival at each clock pin, with the SDC's derates, from the
# arrival at the clk_dsp port
foreach {group pattern} {frm frm_* dac dac_*} {
  lassign [group_registers $pattern] ports names
  set arrivals {}
  set other 0
  set outside 0
  set low  1e30
  set high -1e30
  set low_pin  none
  set high_pin none
  foreach name $names {
    if {![dict exists $flow_registers $name]} {
      incr outside
    }
    if {![dict exists $dsp_registers $name]} {
      incr other
      continue
    }
    foreach pin [get_pins -of_objects [dict get $dsp_registers $name]] {
      if {![get_property $pin is_register_clock]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e20} {
        puts $result "UNTIMED $group [get_full_name $pin]"
        continue
      }
      set arrival [expr {$arrival - $origin}]
      lappend arrivals $arrival
      if {$arrival < $low}  { set low $arrival;  set low_pin  [get_full_name $pin] }
      if {$arrival > $high} { set high $arrival; set high_pin [get_full_name $pin] }
    }
  }
  set count [llength $arrivals]
  set mean [expr {$count ? [tcl::mathop::+ 0.0 {*}$arrivals] / $count : 0.0}]
  if {!$count} {
    set low  0.0
    set high 0.0
  }
  set line [format "GROUP %s ports %d registers %d other_clocks %d outside_flow %d" $group $ports $count $other $outside]
  append line [format " mean %.3f min %.3f max %.3f earliest %s latest %s" $mean $low $high $low_pin $high_pin]
  puts $result $line
}

puts $result "DONE"
close $result
