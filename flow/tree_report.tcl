# ============================================================================
# tree_report.tcl    Clock tree cells, power, insertion and hold demand
# ============================================================================

# Clock cells by class, from the builder's names
proc tree_class {inst} {
  set name [$inst getName]
  foreach {pattern class} {clkload* "dummy loads" delaybuf_* "balance chain" sram_clkbuf_* "SRAM buffers"} {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return "buffers and inverters"
}

proc clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        incr outputs
        if {[$net getSigType] eq "CLOCK"} {
          set clock 1
        }
      } elseif {[$net getSigType] eq "CLOCK" && [string match clkload* [$inst getName]]} {
        set clock 1
      }
    }
    if {$clock} {
      lappend cells $inst
    }
  }
  return $cells
}

proc mean_of {values} {
  if {![llength $values]} {
    error "tree report: no value to average"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrival_figures {pins} {
  set arrivals [lmap pin $pins {expr {[get_property $pin arrival_max_rise]}}]
  return [list [llength $arrivals] [mean_of $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Tree cells, their area and power at the slow corner with the clock's own
# activity, the insertion at the registers and at the frm_* and dac_* port
# registers, and the hold misses before repair
proc tree_report {file_name} {
  set block [ord::get_db_block]
  set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set corner [lindex $::env(CORNERS) 0]

  set classes [dict create]
  set masters [dict create]
  foreach inst [clock_cells] {
    set class  [tree_class $inst]
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
    lassign [sta::instance_power [sta::find_instance [$inst getName]] [sta::find_scene $corner]] internal switching leakage total
    dict update classes $class entry {
      if {![info exists entry]} {
        set entry {0 0.0 0.0}
      }
      lassign $entry count area_sum power_sum
      set entry [list [incr count] [expr {$area_sum + $area}] [expr {$power_sum + $total}]]
    }
    dict incr masters "$class [$master getName]"
  }

  set lines [list [format "%-24s %7s %10s %12s" class cells "area um2" "power mW ($corner)"]]
  set total_count 0
  set total_area 0.0
  set total_power 0.0
  dict for {class entry} $classes {
    lassign $entry count area power
    lappend lines [format "%-24s %7d %10.1f %12.3f" $class $count $area [expr {$power * 1e3}]]
    incr total_count $count
    set total_area  [expr {$total_area + $area}]
    set total_power [expr {$total_power + $power}]
  }
  lappend lines [format "%-24s %7d %10.1f %12.3f" total $total_count $total_area [expr {$total_power * 1e3}]]
  lappend lines ""
  foreach key [lsort [dict keys $masters]] {
    lappend lines [format "  %-50s %6d" $key [dict get $masters $key]]
  }
  lappend lines ""

  set registers [all_registers -clock clk_dsp -clock_pins]
  set frm_cells [get_fanout -from [get_ports {frm_data[*] frm_valid}] -flat -endpoints_only -only_cells]
  set dac_cells [get_fanin -to [get_ports {dac_amp[*] dac_phase[*]}] -flat -startpoints_only -only_cells]
  foreach {label pins} [list "clk_dsp registers" $registers "frm_* port registers" [clock_pins_of $frm_cells] \
                            "dac_* port registers" [clock_pins_of $dac_cells]] {
    lassign [arrival_figures $pins] count mean low high
    lappend lines [format "%-22s %6d  arrival %6.1f / %6.1f / %6.1f ps (min/mean/max, %s, placement estimate)" \
      $label $count $low $mean $high $corner]
  }
  set register_power 0.0
  foreach cell [all_registers -clock clk_dsp -cells] {
    set register_power [expr {$register_power + [lindex [sta::instance_power $cell [sta::find_scene $corner]] 3]}]
  }
  lappend lines [format "clk_dsp register power: %.3f mW (%s, default data activity)" [expr {$register_power * 1e3}] $corner]
  set slews [lmap pin $registers {get_property $pin slew_max}]
  lappend lines [format "clock slew at the register clock pins: worst %.1f ps, mean %.1f ps (%s, placement estimate)" \
    [tcl::mathfunc::max {*}$slews] [mean_of $slews] $corner]
  lappend lines ""

  set hold_misses [sta::endpoint_violation_count min]
  lappend lines [format "hold before repair: worst %s ps, total %s ps, %d endpoints below 0" \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1] $hold_misses]
  lappend lines [format "setup before repair: worst %s ps, total %s ps" \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1]]

  set file [open $file_name w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
