# ============================================================================
# cts.tcl    Scan chains, clock trees and post-tree repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

load_stage 4_place.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# ---- Scan chains ----------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

# ---- Scan port buffers ------------------------------------------------------------

# Ports are buffered at placement, ahead of the stitch that connects the scan
# ports, so each scan port that meets logic directly gets its buffer here
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core_box    [$block getCoreArea]
set scan_port_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  set net    [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue

  set name   [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_buffer]
  set inner  [odb::dbNet_create $block ${name}_buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner

  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr scan_port_buffers
}
puts "Scan ports buffered after stitching: $scan_port_buffers"

# ---- SRAM clock pins --------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers and costs hold buffers at every SRAM input. Their
# clock pins are taken off the net here and hung on the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getNet] getName] ne "clk_dsp"} continue
    lappend sram_clock_pins [list $inst [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off clk_dsp: [llength $sram_clock_pins]"

# ---- Clock trees ------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5
# and above, at 19
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)

# ---- SRAMs on the register tree ---------------------------------------------------

# Reading the SDC sources the platform's wire estimate again
proc constraints_with_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
constraints_with_tree

# Nets of the free clk_dsp tree, from the port through buffers and inverters,
# stopping at the clock gate, so that an SRAM clock stays ungated as in the RTL
proc free_tree_nets {} {
  set free_nets {}
  set queue [list [[[ord::get_db_block] findBTerm clk_dsp] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend free_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $free_nets
}
set free_nets [free_tree_nets]
puts "free clk_dsp tree nets: [llength $free_nets]"

# ---- Data path clock gate ----------------------------------------------------------

# The gate's clock pin sits high in the tree, a whole subtree ahead of the
# registers that drive its enable (run, start and the reset), which costs the
# gating check and the start clear to every data path register about 350 ps.
# Those registers are moved up to the gate's own clock net: they launch early
# and capture only short control paths.
set path_gate   [$block findInst u_path_gate.u_icg]
set gate_clock  [[$path_gate findITerm CLK] getNet]
set enable_registers {}
foreach startpoint [get_fanin -to [get_pins u_path_gate.u_icg/ENA] -flat -startpoints_only -only_cells] {
  set inst [sta::sta_to_db_inst $startpoint]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[lsearch -exact $free_nets [$clock_pin getNet]] < 0} continue
  $clock_pin disconnect
  $clock_pin connect $gate_clock
  lappend enable_registers [$inst getName]
}
puts "Registers on the clock gate's net: [join $enable_registers {, }]"

# On the gate's net itself the two registers' wire loads it past the clock
# slew limit, so they get a buffer of their own beside the gate, and are
# moved next to it
estimate_parasitics -placement
report_checks -to [get_pins u_path_gate.u_icg/ENA] -format end > $reports/cts.gating.rpt
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] enable_clkbuf]
set enable_clock  [odb::dbNet_create $block enable_clkbuf_net]
$enable_clock setSigType CLOCK
lassign [$path_gate getLocation] gate_x gate_y
$enable_buffer setLocation $gate_x $gate_y
$enable_buffer setPlacementStatus PLACED
[$enable_buffer findITerm A] connect $gate_clock
[$enable_buffer findITerm Y] connect $enable_clock
foreach name $enable_registers {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $enable_clock
  $inst setLocation $gate_x $gate_y
}
estimate_parasitics -placement
report_checks -to [get_pins u_path_gate.u_icg/ENA] -format end >> $reports/cts.gating.rpt

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set arrivals {}
foreach pin [all_registers -clock clk_dsp -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [mean $arrivals]
puts [format "clk_dsp register clock pins: %d, mean arrival %.1f ps" [llength $arrivals] $register_mean]


# The SRAM clock pins are hung a little ahead of the register mean: the
# macro inputs need about 50 ps of hold, and its read data starts late anyway
set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set dbu         [$block getDbUnitsPerMicron]
set sram_sinks  {}
set index 0
foreach entry $sram_clock_pins {
  lassign $entry inst pin_name
  set iterm [$inst findITerm $pin_name]
  set pin_box   [$iterm getBBox]
  set macro_box [$inst getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set pin_x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set pin_x [expr {[$macro_box xMax] + 2 * $dbu}]
  }

  set name   sram_clkbuf_$index
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  lappend sram_sinks [list [$inst getName]/$pin_name $buffer $pin_x $pin_y]
  incr index
}

proc connect_source {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# Each SRAM clock buffer is fed from the free net that brings its pin nearest
# the target. A model ranks the nets (about 25 ps a buffer and 0.3 ps/um of
# wire), and each round measures one more net for every pin at once. From
# the second round on, each pin's model is corrected by the mean error of
# the nets measured for it, since a fixed model can miss by tens of ps.
proc hang_sram_clocks {sinks nets target rounds} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [lmap net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sram_clkbuf_* [[$driver getInst] getName]]} continue
    set net
  }]

  set sources {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      lappend sources [list $net 0.0 [$box xMin] [$box yMin]]
    } else {
      set arrival [get_property [sta::find_pin [[$driver getInst] getName]/Y] arrival_max_rise]
      lappend sources [list $net $arrival {*}[[$driver getInst] getLocation]]
    }
  }

  set models {}
  foreach sink $sinks {
    lassign $sink pin buffer pin_x pin_y
    set model [dict create]
    foreach source $sources {
      lassign $source net arrival x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      dict set model $net [expr {$arrival + 25 + 0.3 * $distance}]
    }
    lappend models $model
  }

  set measured [lrepeat [llength $sinks] [dict create]]
  for {set round 0} {$round < $rounds} {incr round} {
    set position 0
    foreach sink $sinks model $models {
      set tried [lindex $measured $position]
      set correction 0.0
      if {[dict size $tried]} {
        set residuals [dict values [dict map {net arrival} $tried {expr {$arrival - [dict get $model $net]}}]]
        set correction [expr {[tcl::mathop::+ {*}$residuals] / [llength $residuals]}]
      }
      set choice ""
      set best 1e30
      dict for {net estimate} $model {
        if {[dict exists $tried $net]} continue
        set error [expr {abs($estimate + $correction - $target)}]
        if {$error < $best} {
          set best $error
          set choice $net
        }
      }
      if {$choice ne ""} {
        connect_source [lindex $sink 1] $choice
      }
      incr position
    }

    estimate_parasitics -placement
    set position 0
    foreach sink $sinks {
      set tried [lindex $measured $position]
      set net [[[lindex $sink 1] findITerm A] getNet]
      dict set tried $net [get_property [sta::find_pin [lindex $sink 0]] arrival_max_rise]
      lset measured $position $tried
      incr position
    }
  }

  set result {}
  set position 0
  foreach sink $sinks {
    set choice ""
    set best 1e30
    dict for {net arrival} [lindex $measured $position] {
      if {abs($arrival - $target) < abs($best)} {
        set best [expr {$arrival - $target}]
        set choice $net
      }
    }
    connect_source [lindex $sink 1] $choice
    lappend result [list [lindex $sink 0] [$choice getName] $best]
    incr position
  }
  estimate_parasitics -placement
  return $result
}

proc clock_register_mean {} {
  return [mean [lmap pin [all_registers -clock clk_dsp -clock_pins] {get_property $pin arrival_max_rise}]]
}

set sram_target [expr {$register_mean - $::env(SRAM_CLOCK_ADVANCE)}]
foreach entry [hang_sram_clocks $sram_sinks $free_nets $sram_target $::env(SRAM_CLOCK_ROUNDS)] {
  lassign $entry pin net error
  puts [format "%s: buffer from %s, %+.1f ps from its target" $pin $net $error]
}
global_connect

# ---- Port registers at the register mean -------------------------------------------

# The port budgets count from the mean clock arrival at the registers, and the
# sign-off holds the registers on port paths within 5% of the period of it
# (47 ps). The tree builder balances the free register subtree against the
# gated one with a chain of delay buffers, about 26 ps a stage, and R10 came
# out with the DAC output registers 37 to 55 ps after the mean at SS. Each
# subtree that holds a late port register is therefore tapped off its delay
# chain at the net that brings the port registers nearest the mean, chosen by
# measurement with the SRAM clock buffers in place, and the chain buffers
# left without a load are removed.
source $::env(PROJECT_ROOT)/flow/port_registers.tcl

set dsp_registers [dict create]
foreach cell [all_registers -clock clk_dsp -cells] {
  dict set dsp_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set dsp_port_registers {}
foreach name [port_registers] {
  if {[dict exists $dsp_registers $name]} {
    lappend dsp_port_registers [$block findInst $name]
  }
}

proc clock_arrival {inst} {
  return [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
}

# The largest distance of a port register from the register mean, in ps,
# with the offset by which the placement estimate reads these registers early
proc port_register_spread {registers} {
  set arrivals {}
  foreach pin [all_registers -clock clk_dsp -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set centre [mean $arrivals]
  set worst 0.0
  foreach inst $registers {
    set offset [expr {[clock_arrival $inst] - $centre + $::env(CTS_PORT_SKEW_OFFSET)}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# The input net of a clock buffer or inverter
proc clock_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A chain net has one sink and a buffer as its driver
proc chain_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [expr {[llength [$net getITerms]] == 2}]
}

estimate_parasitics -placement
set port_skew_before [port_register_spread $dsp_port_registers]
puts [format "clk_dsp port registers: %d, farthest from the mean %+.1f ps with the estimate's offset" \
  [llength $dsp_port_registers] $port_skew_before]

set tapped {}
foreach register $dsp_port_registers {
  set mean_now [mean [lmap pin [all_registers -clock clk_dsp -clock_pins] {get_property $pin arrival_max_rise}]]
  if {[clock_arrival $register] - $mean_now + $::env(CTS_PORT_SKEW_OFFSET) < $::env(CTS_PORT_SKEW_TARGET)} continue

  # Up from the register to the first buffer that a delay chain feeds
  set net [[$register findITerm CLK] getNet]
  set root NULL
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} break
    set input [clock_input_net $inst]
    if {$input eq "NULL"} break
    if {[chain_net $input]} {
      set root $inst
      break
    }
    set net $input
  }
  if {$root eq "NULL" || [$root getName] in $tapped} continue
  lappend tapped [$root getName]

  # Candidate taps: the chain above the root, then the net that feeds it
  set candidates {}
  set net [clock_input_net $root]
  while {$net ne "NULL"} {
    lappend candidates $net
    if {![chain_net $net]} break
    set net [clock_input_net [[$net getFirstOutput] getInst]]
  }
  set input [$root findITerm A]
  set best_net    [lindex $candidates 0]
  set best_spread 1e30
  foreach candidate $candidates {
    $input disconnect
    $input connect $candidate
    estimate_parasitics -placement
    set spread [port_register_spread $dsp_port_registers]
    puts [format "  %s from %s: farthest port register %+.1f ps" [$root getName] [$candidate getName] $spread]
    if {abs($spread) < abs($best_spread)} {
      set best_spread $spread
      set best_net $candidate
    } elseif {$spread < 0} {
      # Each earlier tap moves the registers earlier still
      break
    }
  }
  $input disconnect
  $input connect $best_net
  puts [format "Subtree of %s tapped from %s: farthest port register %+.1f ps" \
    [$root getName] [$best_net getName] $best_spread]
}

# The tap moves the free register subtree, and with it the register mean,
# so the SRAM clock pins are hung again for the new mean before the chain
# buffers without a load go. R13's delay SRAM came out 33 ps after its
# target with the choice made ahead of the tap.
set register_mean [clock_register_mean]
set sram_target [expr {$register_mean - $::env(SRAM_CLOCK_ADVANCE)}]
set sram_lines [list [format "register mean %.1f ps at SS (placement estimate), SRAM target %.1f ps" $register_mean $sram_target]]
foreach entry [hang_sram_clocks $sram_sinks [free_tree_nets] $sram_target $::env(SRAM_CLOCK_ROUNDS)] {
  lassign $entry pin net error
  lappend sram_lines [format "%-45s from %-28s %+6.1f ps from its target" $pin $net $error]
}
puts [join $sram_lines \n]
set file [open $reports/cts.sram_clock.rpt w]
puts $file [join $sram_lines \n]
close $file

# Chain buffers left without a load
set removed_buffers 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_buffers
    set again 1
  }
}
estimate_parasitics -placement
set port_skew_after [port_register_spread $dsp_port_registers]
puts [format "Port registers tapped: %d subtrees, %d chain buffers removed, farthest from the mean %+.1f ps (before %+.1f ps)" \
  [llength $tapped] $removed_buffers $port_skew_after $port_skew_before]
set file [open $reports/cts.port_skew.rpt w]
puts $file [format "clk_dsp port registers %d\nfarthest from the register mean before the tap %+.1f ps\nafter the tap %+.1f ps\nsubtrees tapped %d (%s)\nchain buffers removed %d" \
  [llength $dsp_port_registers] $port_skew_before $port_skew_after [llength $tapped] [join $tapped {, }] $removed_buffers]
close $file


# ---- Repair with the tree ---------------------------------------------------------

# The SDC is read again with the tree built, so the port budgets count from
# the mean clock arrival at the registers
constraints_with_tree
report_clock_skew > $reports/cts.skew.rpt
timing_report cts_before_repair

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp

# Hold buffers may use the delay cells, which the platform's list bars
source $::env(PROJECT_ROOT)/flow/hold_margins.tcl
set ungated_sinks [ungated_clock_sinks]
set port_sinks [port_clock_sinks]
puts "Ungated clk_dsp sinks with $::env(UNGATED_HOLD_UNCERTAINTY) ps of hold uncertainty: [llength $ungated_sinks], registers after the input ports with $::env(PORT_HOLD_UNCERTAINTY) ps: [llength $port_sinks]"
set_clock_uncertainty -hold $::env(PORT_HOLD_UNCERTAINTY) $port_sinks
set_clock_uncertainty -hold $::env(UNGATED_HOLD_UNCERTAINTY) $ungated_sinks
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 30
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
optimize_mirroring

# Hold buffers at the SRAM pins push their neighbours aside in the dense polar
# columns, so setup is repaired once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
detailed_placement
check_placement -verbose

# ---- Reports ----------------------------------------------------------------------

unset_clock_uncertainty -hold [concat $ungated_sinks $port_sinks]
report_checks -path_delay min -to [get_cells -of_objects [get_nets sram_clkbuf_*_net]] -group_path_count 24 -format end > $reports/cts.sram_hold.rpt
estimate_parasitics -placement
set summary [utilization_report cts]
timing_report cts
report_worst_slack -min > $reports/cts.hold.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/cts.hold.rpt
report_clock_skew >> $reports/cts.skew.rpt

set file [open $reports/cts.rpt w]
puts $file $summary
puts $file [format "worst setup slack %s ps, total %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1]]
puts $file [format "worst hold slack %s ps, total %s ps" \
  [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
close $file

write_db $build/5_cts.odb
