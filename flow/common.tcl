# ============================================================================
# common.tcl    Design loading and reports shared by the stages
# ============================================================================

set build   $::env(BUILD)
set reports $build/reports

# ---- Loading ------------------------------------------------------------------

proc read_libraries {} {
  source $::env(PLATFORM_TCL)
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
  source $::env(SET_RC_TCL)
  # The resizer keeps off the same cells as synthesis, less the scan flops
  # that the swap put in and that it may size
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ne "SDF*"} {
      set_dont_use $pattern
    }
  }
}

proc load_stage {database} {
  read_libraries
  read_db $::env(BUILD)/$database
  read_constraints
}

# ---- Clock cells -------------------------------------------------------------

# A register, clock gate, or a cell that drives a clock net: legalization
# after a late repair keeps these where they are, so that no clock net is
# routed again
proc clock_cell {inst} {
  if {[[$inst getMaster] isSequential] || [$inst findITerm CLK] ne "NULL"} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# ---- Keep-out and pins ----------------------------------------------------------

# Keep-out box in microns, {x1 y1 x2 y2}, at the north-east corner of the core
proc keepout_box {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set size  $::env(KEEPOUT_SIZE)
  set x2 [expr {[$core xMax] / double($dbu)}]
  set y2 [expr {[$core yMax] / double($dbu)}]
  return [list [expr {$x2 - $size}] [expr {$y2 - $size}] $x2 $y2]
}

proc pin_constraints {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set die_width  [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set core_x1    [expr {[$core xMin] / double($dbu)}]
  set core_y1    [expr {[$core yMin] / double($dbu)}]
  set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
  lassign [keepout_box] keepout_x1 keepout_y1
  set fir_end [expr {$core_x1 + $::env(FIR_SHARE) * $core_width}]
  set east_middle [expr {($core_y1 + $keepout_y1) / 2}]

  # Framer inputs on the west edge, at the input register
  set_io_pin_constraint -pin_names [get_ports {frm_data[*] frm_valid}] \
    -region left:[expr {0.25 * $die_height}]-[expr {0.75 * $die_height}]

  # DAC outputs on the east edge below the keep-out, amplitude under phase
  set_io_pin_constraint -pin_names [get_ports {dac_amp[*]}] \
    -region right:[expr {$core_y1 + 1}]-[expr {$east_middle - 0.5}]
  set_io_pin_constraint -pin_names [get_ports {dac_phase[*]}] \
    -region right:[expr {$east_middle + 0.5}]-[expr {$keepout_y1 - 1}]

  # Clock root and its reset next to the keep-out
  set_io_pin_constraint -pin_names [get_ports clk_dsp] \
    -region top:[expr {$keepout_x1 - 2}]-[expr {$keepout_x1 - 1}]
  set_io_pin_constraint -pin_names [get_ports rst_dsp_n] \
    -region top:[expr {$keepout_x1 - 6}]-[expr {$keepout_x1 - 3}]

  # Ring, its clock and reset over the east part of the FIR region, where the
  # control logic sits between the FIR and the polar columns
  set_io_pin_constraint -pin_names [get_ports {ring_* clk_ring rst_ring_n}] \
    -region top:[expr {$fir_end - 40}]-[expr {$fir_end - 2}]

  # Test pins over the rest of the FIR
  set_io_pin_constraint -pin_names [get_ports {scan_*}] \
    -region top:[expr {$core_x1 + 4}]-[expr {$fir_end - 44}]
}

proc place_io {} {
  pin_constraints
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 0.2
  place_released_pins $::env(PIN_LOCATIONS)
}

# Every signal pin at its location in a pin list written by
# scripts/pins_match.py --write (one LAYER and one RECT a pin, in microns
# from the die's origin). The list must name every signal port of the
# lane and no other; a pin with other shapes, or a line that can't be
# read, stops the stage.
proc place_released_pins {file} {
  set block [ord::get_db_block]
  set handle [open $file]
  set layers [dict create]
  set rects  [dict create]
  set uses   [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^#} $line] || [regexp {^SIZE } $line] || [string trim $line] eq ""} continue
    if {![regexp {^PIN (\S+) \| (.*)$} $line -> name rest]} {
      error "released pins: can't read '$line' in $file"
    }
    if {[regexp {^USE (\S+) ;$} $rest -> use]} {
      dict set uses $name $use
    } elseif {[regexp {^LAYER (\S+) ;$} $rest -> layer]} {
      dict lappend layers $name $layer
    } elseif {[regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;$} $rest -> x1 y1 x2 y2]} {
      dict lappend rects $name [list $x1 $y1 $x2 $y2]
    } elseif {![regexp {^(DIRECTION \S+ ;|PORT|END)$} $rest]} {
      error "released pins: can't read '$line' in $file"
    }
  }
  close $handle
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $uses $name] || [dict get $uses $name] ne "SIGNAL"} {
      error "released pins: port $name is not a signal pin of $file"
    }
    if {[llength [dict get $layers $name]] != 1 || [llength [dict get $rects $name]] != 1} {
      error "released pins: $name has [llength [dict get $layers $name]] layers and [llength [dict get $rects $name]] shapes in $file"
    }
    lassign [lindex [dict get $rects $name] 0] x1 y1 x2 y2
    place_pin -pin_name $name -layer [dict get $layers $name] \
      -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -placed_status
    incr placed
  }
  set signals [llength [lsearch -all -exact [dict values $uses] SIGNAL]]
  if {$placed != $signals} {
    error "released pins: placed $placed ports, $file lists $signals signal pins"
  }
  puts "released pins: $placed signal pins placed from $file"
}

# ---- Reports ------------------------------------------------------------------

proc utilization_report {stage} {
  set block [ord::get_db_block]
  set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core  [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
  set keepout_area [expr {$::env(KEEPOUT_SIZE) ** 2}]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set utilization [expr {100 * ($cells + $macros) / ($core_area - $keepout_area)}]
  set text [format "%-10s cells %6d  cell area %8.1f um2  macros %7.1f um2  core %8.1f um2  utilization %5.1f%% (core less keep-out)" \
    $stage $count $cells $macros $core_area $utilization]
  puts $text
  return $text
}

proc timing_report {stage} {
  set file $::reports/$stage.timing.rpt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "$stage: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}
