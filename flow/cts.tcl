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
set tree_options [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)]
lappend tree_options -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
if {!$::env(CTS_DUMMY_LOADS)} {
  lappend tree_options -dont_use_dummy_load
}
clock_tree_synthesis {*}$tree_options

# ---- Leaves at their loads ---------------------------------------------------------

# A tree that the builder draws as an H-tree, without sink clusters, has its
# last buffers at the branch points, not at their registers. The ring's
# sinks get one: in R23 one BUFx8 drove 16 registers from 20 to 30 um away,
# and its far registers read 70.6 ps of clock slew at TT after routing, over
# the sign-off's 60 ps. So do the free clk_dsp tree's registers (the
# builder's net clk_dsp_regs, 175 sinks with the clock gates): in R26 a
# BUFx12 leaf drove 16 control and handshake registers whose centre lay
# 35 um from it, the farthest 55 um, and u_config.tap_write read 58.4 ps at
# TT after routing, over the lane's 55 ps; three more of that tree's leaves
# stood 14 to 27 um from the centre of their loads. The clustered trees
# behind the clock gates put their leaves within a few um of their loads'
# centre. Each buffer that drives registers only is moved to the centre of
# its loads where it stands more than min_offset um from it; the repair
# below legalizes it. The hang that follows measures every port register
# and free tree leaf, the SRAM clock buffers and the gates' unit buffers
# where they then stand.
proc move_leaves_to_loads {root_net {min_offset 0}} {
  set moved {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers_only 1
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set registers_only 0
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
        continue
      }
      if {![[$inst getMaster] isSequential]} {
        set registers_only 0
        continue
      }
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set driver [$net getFirstOutput]
    if {!$registers_only || ![llength $xs] || $driver eq "NULL"} continue
    set leaf [$driver getInst]
    # A clock gate that drives its registers itself stays where it is
    if {![regexp {^BUF} [[$leaf getMaster] getName]]} continue
    lassign [$leaf getLocation] x0 y0
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {(abs($x - $x0) + abs($y - $y0)) / double($dbu) <= $min_offset} continue
    $leaf setLocation $x $y
    lappend moved [format "%s %.1f um" [$leaf getName] \
      [expr {(abs($x - $x0) + abs($y - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  }
  return $moved
}
set ring_leaves [move_leaves_to_loads [[$block findBTerm clk_ring] getNet]]
puts "clk_ring leaves moved to the centre of their registers: [join $ring_leaves {, }]"
# From the clk_dsp port through buffers (the free tree), and from each clock
# gate's output (the gated trees)
set dsp_leaves [move_leaves_to_loads [[$block findBTerm clk_dsp] getNet] $::env(CTS_LEAF_OFFSET)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend dsp_leaves {*}[move_leaves_to_loads [[$inst findITerm GCLK] getNet] $::env(CTS_LEAF_OFFSET)]
  }
}
puts "clk_dsp leaves moved to the centre of their registers ([llength $dsp_leaves], more than $::env(CTS_LEAF_OFFSET) um from it): [join $dsp_leaves {, }]"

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
  return [tree_nets [[[ord::get_db_block] findBTerm clk_dsp] getNet]]
}

# Nets of a clock tree from its root net through buffers and inverters
proc tree_nets {root} {
  set free_nets {}
  set queue [list $root]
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
# Registers clocked from a net through buffers and inverters (clock gates
# and SRAMs not followed)
proc registers_below {root} {
  set registers {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend registers $inst
      }
    }
  }
  return $registers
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

# The tree builder may hang the gate on a leaf net that also starts the
# balance chain or clocks registers (R23: the chain's first buffer and a
# register), which then sit on the gate's net with its early enable
# registers. The gate gets a net of its own, driven by a buffer of the
# leaf's size from the leaf's input net, so it stays at the leaf's level.
set gate_sharers {}
foreach iterm [$gate_clock getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $path_gate} {
    lappend gate_sharers [[$iterm getInst] getName]
  }
}
if {[llength $gate_sharers]} {
  set gate_leaf [$gate_clock getFirstOutput]
  if {$gate_leaf eq "NULL" || [[$gate_leaf getInst] findITerm A] eq "NULL"} {
    error "cts: the data path gate's clock net [$gate_clock getName] is not driven by a buffer"
  }
  set gate_leaf [$gate_leaf getInst]
  set gate_buffer [odb::dbInst_create $block [$gate_leaf getMaster] path_gate_clkbuf]
  set gate_net    [odb::dbNet_create $block path_gate_clkbuf_net]
  $gate_net setSigType CLOCK
  lassign [$path_gate getLocation] gate_x gate_y
  $gate_buffer setLocation $gate_x $gate_y
  $gate_buffer setPlacementStatus PLACED
  [$gate_buffer findITerm A] connect [[$gate_leaf findITerm A] getNet]
  [$gate_buffer findITerm Y] connect $gate_net
  [$path_gate findITerm CLK] disconnect
  [$path_gate findITerm CLK] connect $gate_net
  puts "Data path gate moved from [$gate_clock getName], shared with [join $gate_sharers {, }], to a net of its own"
  set gate_clock $gate_net
  estimate_parasitics -placement
}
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

proc connect_source {buffer net {pin A}} {
  set input [$buffer findITerm $pin]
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
# A sink may carry its own target after its place, the names of the nets it
# may hang on, and the input pin to hang (A by default)
proc sink_target {sink target} {
  set own [lindex $sink 4]
  return [expr {$own eq "" ? $target : $own}]
}

proc sink_pin {sink} {
  set pin [lindex $sink 6]
  return [expr {$pin eq "" ? "A" : $pin}]
}

proc hang_sram_clocks {sinks nets target rounds {excluded {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [lmap net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ([string match sram_clkbuf_* [[$driver getInst] getName]]
                              || [[$driver getInst] getName] in $excluded)} continue
    set net
  }]

  set sources {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      lappend sources [list $net 0.0 [$box xMin] [$box yMin]]
    } else {
      set arrival [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
      lappend sources [list $net $arrival {*}[[$driver getInst] getLocation]]
    }
  }

  set models {}
  foreach sink $sinks {
    lassign $sink pin buffer pin_x pin_y own_target allowed
    set model [dict create]
    foreach source $sources {
      lassign $source net arrival x y
      if {[llength $allowed] && [$net getName] ni $allowed} continue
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
      set goal [sink_target $sink $target]
      dict for {net estimate} $model {
        if {[dict exists $tried $net]} continue
        set error [expr {abs($estimate + $correction - $goal)}]
        if {$error < $best} {
          set best $error
          set choice $net
        }
      }
      if {$choice ne ""} {
        connect_source [lindex $sink 1] $choice [sink_pin $sink]
      }
      incr position
    }

    estimate_parasitics -placement
    set position 0
    foreach sink $sinks {
      set tried [lindex $measured $position]
      set net [[[lindex $sink 1] findITerm [sink_pin $sink]] getNet]
      dict set tried $net [get_property [sta::find_pin [lindex $sink 0]] arrival_max_rise]
      lset measured $position $tried
      incr position
    }
  }

  # Each sink was measured with the others on other nets, so the choices are
  # settled: all hang on their best net, each is measured where it hangs and
  # that net's figure renewed, until no choice changes (at most SETTLE times)
  set choices {}
  for {set settle 0} {$settle <= $::env(SRAM_CLOCK_SETTLE)} {incr settle} {
    set previous $choices
    set choices {}
    set position 0
    foreach sink $sinks {
      set choice ""
      set best 1e30
      set goal [sink_target $sink $target]
      dict for {net arrival} [lindex $measured $position] {
        if {abs($arrival - $goal) < abs($best)} {
          set best [expr {$arrival - $goal}]
          set choice $net
        }
      }
      connect_source [lindex $sink 1] $choice [sink_pin $sink]
      lappend choices $choice
      incr position
    }
    estimate_parasitics -placement
    set position 0
    foreach sink $sinks choice $choices {
      set tried [lindex $measured $position]
      dict set tried $choice [get_property [sta::find_pin [lindex $sink 0]] arrival_max_rise]
      lset measured $position $tried
      incr position
    }
    if {$choices eq $previous} break
  }

  set result {}
  set position 0
  foreach sink $sinks choice $choices {
    set goal [sink_target $sink $target]
    lappend result [list [lindex $sink 0] [$choice getName] \
      [expr {[dict get [lindex $measured $position] $choice] - $goal}]]
    incr position
  }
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

# ---- Clock gates of the free tree ------------------------------------------------------

# The tree builder balances a clock gate's clock pin as a sink, so the gate's
# delay and its own subtree come on top: on the trial of 7bf8546 every
# configuration, MBIST and tap gate's registers arrived 30 to 68 ps after the
# mean of the data path gate's registers (slow corner, placement estimate),
# and in R23 the tap bank's were the latest registers of the lane (clk_dsp
# skew 100.6 ps at SS, a scan chain's tail 60.3 ps after the mean). The gates
# of each unit (tap bank, configuration, MBIST) get one buffer of their own,
# which is hung, by measurement as the SRAM clock buffers are, on the free
# tree net that brings the unit's gated registers nearest the mean of the
# data path gate's registers. Hanging each gate by itself loaded the balance
# chain with some 45 gate wires and slowed every branch behind it by up to
# 80 ps (trial of the same placement), so a unit adds one buffer's load.
proc gated_mean {gates} {
  set arrivals {}
  foreach gate $gates {
    foreach register [registers_below [[$gate findITerm GCLK] getNet]] {
      lappend arrivals [get_property [sta::find_pin "[$register getName]/CLK"] arrival_max_rise]
    }
  }
  return [mean $arrivals]
}
set path_registers [registers_below [[$path_gate findITerm GCLK] getNet]]
set path_mean [mean [lmap inst $path_registers {get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise}]]
set gate_units [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $path_gate} continue
  if {![llength [registers_below [[$inst findITerm GCLK] getNet]]]} continue
  # A gate that clocks its registers directly arrives a buffer earlier than
  # one with leaf buffers (R24: the run and output control registers 38 ps
  # before the mean, the other configuration registers 22 to 50 ps after),
  # so the two kinds are separate units
  set direct 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      set direct 1
    }
  }
  dict lappend gate_units [lindex [split [$inst getName] .] 0][expr {$direct ? "_direct" : ""}] $inst
}
set gate_lines [list [format "data path gate's registers %d, mean %.1f ps (slow, placement estimate)" \
  [llength $path_registers] $path_mean]]
set unit_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set gate_sinks {}
dict for {unit gates} $gate_units {
  set xs {}
  set ys {}
  foreach gate $gates {
    lassign [$gate getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set before [gated_mean $gates]
  set source [[[lindex $gates 0] findITerm CLK] getNet]
  set buffer [odb::dbInst_create $block $unit_master ${unit}_gates_clkbuf]
  set output [odb::dbNet_create $block ${unit}_gates_clkbuf_net]
  $output setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $output
  }
  dict set gate_units $unit [list $gates $buffer $before]
}
estimate_parasitics -placement
dict for {unit entry} $gate_units {
  lassign $entry gates buffer before
  set probe "[[lindex $gates 0] getName]/CLK"
  set offset [expr {[gated_mean $gates] - $path_mean}]
  # The placement estimate reads a unit's registers early against the
  # extracted lane by the unit's own amount (R24, slow corner), which the
  # target takes off
  regsub {_direct$} $unit {} base
  if {![dict exists $::env(CTS_GATE_OFFSETS) $base]} {
    error "cts: no estimate offset for the gates of $base in CTS_GATE_OFFSETS"
  }
  set late [dict get $::env(CTS_GATE_OFFSETS) $base]
  lassign [$buffer getLocation] x y
  lappend gate_sinks [list $probe $buffer $x $y \
    [expr {[get_property [sta::find_pin $probe] arrival_max_rise] - $offset - $late}]]
  lappend gate_lines [format "%-10s %2d gates, registers %+6.1f ps from the mean on the tree's nets, %+6.1f ps on their own buffer" \
    $unit [llength $gates] [expr {$before - $path_mean}] $offset]
}
set gate_nets [lmap net [free_tree_nets] {
  if {$net eq $gate_clock || [$net getName] eq "enable_clkbuf_net" || [string match *_gates_clkbuf_net [$net getName]]} continue
  set net
}]
foreach entry [hang_sram_clocks $gate_sinks $gate_nets 0 $::env(SRAM_CLOCK_ROUNDS)] {
  lassign $entry pin net error
  lappend gate_lines [format "  buffer of %-44s hung on %-28s %+6.1f ps from its target" $pin $net $error]
}
dict for {unit entry} $gate_units {
  lappend gate_lines [format "%-10s after the hang: registers %+6.1f ps from the mean" $unit \
    [expr {[gated_mean [lindex $entry 0]] - $path_mean}]]
}
puts [join $gate_lines \n]
set file [open $reports/cts.gates.rpt w]
puts $file [join $gate_lines \n]
close $file

# ---- Port register branches ----------------------------------------------------------

# The tree builder balances the free register subtree against the gated one
# with a chain of delay buffers, about 26 ps a stage, which leaves the port
# registers tens of ps off where the port budgets and the top expect them.
# Their leaf buffers are hung again by measurement, with the SRAM clock
# buffers in place, and the buffers left without a load are removed.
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

# Mean arrival of a group of registers (ps)
proc group_arrival {registers} {
  return [mean [lmap inst $registers {clock_arrival $inst}]]
}

estimate_parasitics -placement
set port_skew_before [port_register_spread $dsp_port_registers]
puts [format "clk_dsp port registers: %d, farthest from the mean %+.1f ps with the estimate's offset" \
  [llength $dsp_port_registers] $port_skew_before]

# The top balances its clock against the mean insertion at the frm_* and at
# the dac_* port registers, which the hand-off timing model carries, so each
# group is held to the insertion of release 1.4's tree. The leaf buffers of
# each group are hung on the free tree net that brings their registers
# nearest the group's target (slow corner, placement estimate), as the SRAM
# clock buffers are.
set port_groups [dict create \
  dac [lmap cell [get_fanin -to [get_ports {dac_amp[*] dac_phase[*]}] -flat -startpoints_only -only_cells] {sta::sta_to_db_inst $cell}] \
  frm [lmap cell [get_fanout -from [get_ports {frm_data[*] frm_valid}] -flat -endpoints_only -only_cells] {sta::sta_to_db_inst $cell}]]
set port_targets [dict create dac $::env(CTS_DAC_INSERTION) frm $::env(CTS_FRM_INSERTION)]

# A leaf stays in its own tree, the free one or the data path gate's, since
# a leaf behind a clock gate must stay behind it. It is hung only on a net
# that feeds buffers, so that it gains no level.
set free_nets [free_tree_nets]
set path_nets [tree_nets [[[$block findInst u_path_gate.u_icg] findITerm GCLK] getNet]]
set domains [dict create free {} path {}]
foreach {domain nets} [list free $free_nets path $path_nets] {
  foreach net $nets {
    set drives_registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        set drives_registers 1
        break
      }
    }
    dict lappend domains $domain.all [$net getName]
    if {!$drives_registers} {
      dict lappend domains $domain [$net getName]
    }
  }
}

set port_leaves [dict create]
set leaf_names {}
set other_leaves {}
dict for {group registers} $port_groups {
  set sinks {}
  foreach register $registers {
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "cts: the clock of port register [$register getName] comes from no buffer"
    }
    set leaf [$driver getInst]
    if {[$leaf getName] in $leaf_names || [$leaf getName] in $other_leaves} continue
    set input [[[$leaf findITerm A] getNet] getName]
    set domain [expr {$input in [dict get $domains free.all] ? "free" :
                      $input in [dict get $domains path.all] ? "path" : ""}]
    if {$domain eq ""} {
      lappend other_leaves [$leaf getName]
      continue
    }
    lappend leaf_names [$leaf getName]
    lappend sinks [list "[$register getName]/CLK" $leaf {*}[$leaf getLocation] \
      [dict get $port_targets $group] [dict get $domains $domain]]
  }
  dict set port_leaves $group $sinks
}

set tap_lines [list "port register leaves behind another clock gate, left in place: [join $other_leaves {, }]"]
set all_sinks {}
dict for {group sinks} $port_leaves {
  set registers [dict get $port_groups $group]
  lappend tap_lines [format "%s port registers %d on %d leaf buffers: %.1f ps before, target %.1f ps" \
    $group [llength $registers] [llength $sinks] [group_arrival $registers] [dict get $port_targets $group]]
  lappend all_sinks {*}$sinks
}

# The SRAM clock buffers are hung again in the same rounds, for the register
# mean that the leaves leave, since every buffer hung on a chain net slows
# the chain for the others. They stay on the free tree, as in the RTL.
set register_mean [clock_register_mean]

# The free tree's other register leaves are hung to the register mean in the
# same rounds: the builder balances them with the gates' clock pins, and in
# R24 their 45 registers arrived 46 ps after the mean (slow corner, extracted)
set free_leaves {}
foreach net [free_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {[$leaf getName] in $leaf_names || [regexp {^(sram_clkbuf_|enable_clkbuf|path_gate_clkbuf)} [$leaf getName]]
      || [string match *_gates_clkbuf [$leaf getName]]} continue
  if {[$leaf findITerm A] eq "NULL" || [[[$leaf findITerm A] getNet] getName] ni [dict get $domains free.all]} continue
  # A leaf clocks registers only: a chain buffer keeps its place
  set probe ""
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      set probe "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      set registers_only 0
    }
  }
  if {$probe eq "" || !$registers_only} continue
  lappend free_leaves [list $probe $leaf {*}[$leaf getLocation] $register_mean [dict get $domains free]]
  lappend leaf_names [$leaf getName]
}
lappend tap_lines "other free tree register leaves hung to the register mean: [llength $free_leaves]"
lappend all_sinks {*}$free_leaves

set sram_target [expr {$register_mean - $::env(SRAM_CLOCK_ADVANCE)}]
foreach sink $sram_sinks {
  lappend all_sinks [concat $sink $sram_target [list [dict get $domains free.all]]]
}
set sram_lines [list [format "register mean %.1f ps at SS (placement estimate), SRAM target %.1f ps" $register_mean $sram_target]]
set gate_buffers [lmap {unit entry} $gate_units {[lindex $entry 1] getName}]
foreach entry [hang_sram_clocks $all_sinks [concat $free_nets $path_nets] 0 $::env(SRAM_CLOCK_ROUNDS) [concat $leaf_names $gate_buffers]] {
  lassign $entry pin net error
  if {[string match *macro* $pin]} {
    lappend sram_lines [format "%-45s from %-28s %+6.1f ps from its target" $pin $net $error]
  } else {
    lappend tap_lines [format "  leaf of %-40s from %-28s %+6.1f ps from the target" $pin $net $error]
  }
}
puts [join $sram_lines \n]
set file [open $reports/cts.sram_clock.rpt w]
puts $file [join $sram_lines \n]
close $file

# The leaf buffers' sizes trim each group's mean, one swap at a time, with
# no register clock slew above the tree's worst. A swap drops the parasitics
# of the cell's nets, so each trial is estimated again.
estimate_parasitics -placement
set slew_ceiling [tcl::mathfunc::max {*}[lmap pin [all_registers -clock clk_dsp -clock_pins] {get_property $pin slew_max}]]
proc leaf_slew {leaf} {
  set slews {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend slews [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    }
  }
  return [tcl::mathfunc::max {*}$slews]
}
dict for {group sinks} $port_leaves {
  set registers [dict get $port_groups $group]
  set target [dict get $port_targets $group]
  set trials 0
  while {$trials < $::env(CTS_TRIM_TRIALS)} {
    set error [expr {[group_arrival $registers] - $target}]
    set best_error $error
    set best_swap {}
    foreach sink $sinks {
      if {[llength $best_swap] || $trials >= $::env(CTS_TRIM_TRIALS)} break
      set leaf [lindex $sink 1]
      set current [$leaf getMaster]
      foreach name $::env(CTS_TRIM_BUFFERS) {
        set master [[ord::get_db] findMaster $name]
        if {$master eq $current} continue
        # A weaker leaf makes its registers later, a stronger one earlier
        set weaker [expr {[$master getWidth] < [$current getWidth]}]
        if {$weaker != ($error < 0)} continue
        $leaf swapMaster $master
        estimate_parasitics -placement
        incr trials
        set trial [expr {[group_arrival $registers] - $target}]
        if {abs($trial) < abs($best_error) - 0.5 && [leaf_slew $leaf] <= $slew_ceiling} {
          set best_error $trial
          set best_swap [list $leaf $master]
        }
        $leaf swapMaster $current
      }
    }
    if {![llength $best_swap]} {
      estimate_parasitics -placement
      break
    }
    lassign $best_swap leaf master
    $leaf swapMaster $master
    estimate_parasitics -placement
    lappend tap_lines [format "  leaf %s as %s: %s mean %+.1f ps from the target" [$leaf getName] [$master getName] $group $best_error]
  }
}

# A leaf that the hang puts on a far net gets a slow input edge: in R27 the
# frm_* data register leaf, a BUFx8 with 24 registers within 39 um, hung on
# a path tree net whose driver stood 173 um away, read 146 ps at its input
# and 57.8 ps at its farthest register at TT after routing, over the lane's
# 55 ps. Every leaf buffer that drives registers only and whose worst
# register clock slew (slow corner, placement estimate) exceeds
# CTS_LEAF_SLEW is sized up, one tree buffer size at a time, until it meets
# it or has the largest. That leaf read 66.6 ps at SS on the estimate and
# 57.8 ps at TT routed, so a ceiling of 58 ps on the estimate should read
# about 50 ps at TT routed.
set leaf_sizes [lsort -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}}}} \
  [lsort -unique [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]]]
set upsized {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"} continue
  set leaf [$driver getInst]
  set position [lsearch -exact $leaf_sizes [[$leaf getMaster] getName]]
  if {$position < 0} continue
  set registers_only 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
      set registers_only 0
      break
    }
    incr loads
  }
  if {!$registers_only || !$loads} continue
  set before [leaf_slew $leaf]
  set slew $before
  while {$slew > $::env(CTS_LEAF_SLEW) && $position < [llength $leaf_sizes] - 1} {
    incr position
    $leaf swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes $position]]
    estimate_parasitics -placement
    set slew [leaf_slew $leaf]
  }
  if {$slew != $before} {
    lappend upsized [format "%s to %s: %.1f ps to %.1f ps" [$leaf getName] [[$leaf getMaster] getName] $before $slew]
  }
}
lappend tap_lines "leaves sized up for a register clock slew over $::env(CTS_LEAF_SLEW) ps: [llength $upsized]" \
  {*}[lmap line $upsized {format "  %s" $line}]

foreach group [dict keys $port_groups] {
  lappend tap_lines [format "%s port registers after the hang: %.1f ps, %+.1f ps from the target" $group \
    [group_arrival [dict get $port_groups $group]] \
    [expr {[group_arrival [dict get $port_groups $group]] - [dict get $port_targets $group]}]]
}
puts [join $tap_lines \n]

# A register that the builder hung on a trunk net, beside buffers, arrives a
# level early (R24: one polar register 54 ps before the mean at SS). It is
# moved to the output of the nearest buffer on that net, a level down.
set lowered {}
foreach net [concat [free_tree_nets] [tree_nets [[$path_gate findITerm GCLK] getNet]]] {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^BUF} [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend buffers $inst
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers] || ![llength $registers]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set best 1e30
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $buffer
      }
    }
    set below [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $below
    lappend lowered "[[$iterm getInst] getName] from [$net getName] to [$below getName]"
  }
}
lappend tap_lines "registers moved off trunk nets: [llength $lowered]" {*}[lmap line $lowered {format "  %s" $line}]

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
puts [format "Port register leaves hung: %d, %d buffers removed, farthest from the mean %+.1f ps (before %+.1f ps)" \
  [llength $leaf_names] $removed_buffers $port_skew_after $port_skew_before]
set file [open $reports/cts.port_skew.rpt w]
puts $file [format "clk_dsp port registers %d\nfarthest from the register mean before the hang %+.1f ps\nafter the hang %+.1f ps\nleaf buffers hung %d\nbuffers removed %d" \
  [llength $dsp_port_registers] $port_skew_before $port_skew_after [llength $leaf_names] $removed_buffers]
puts $file [join $tap_lines \n]

# The sign-off counts the scan chains' first and last flops as port
# registers too (scan_in and scan_out), held to the same window of the mean
# of their clock's registers
set chain_ends [dict create]
set handle [open $::env(BUILD)/scan_chains.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    if {$position == 0} {
      dict set chain_ends $chain head $name
    }
    dict set chain_ends $chain tail $name
  }
}
close $handle
set clock_means [dict create]
foreach clock {clk_dsp clk_ring} {
  dict set clock_means $clock [mean [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]]
}
dict for {chain ends} $chain_ends {
  foreach end {head tail} {
    set name  [dict get $ends $end]
    set pin   [sta::find_pin "$name/CLK"]
    set clock [sta::get_full_name [lindex [get_property $pin clocks] 0]]
    puts $file [format "scan chain %d %s %-50s %+6.1f ps from the %s mean with the estimate's offset" $chain $end $name \
      [expr {[get_property $pin arrival_max_rise] - [dict get $clock_means $clock] + $::env(CTS_PORT_SKEW_OFFSET)}] $clock]
  }
}
close $file


# ---- Tree report -------------------------------------------------------------------

# The SDC is read again with the tree built, so the port budgets count from
# the mean clock arrival at the registers
constraints_with_tree
report_clock_skew > $reports/cts.skew.rpt
timing_report cts_before_repair
source $::env(PROJECT_ROOT)/flow/tree_report.tcl
tree_report $reports/cts.tree.rpt
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
  write_db $build/5_cts_tree.odb
  exit
}

# ---- Repair with the tree ---------------------------------------------------------

# Setup only: hold is repaired last before detailed routing, after the setup
# repair and the power recovery at global route
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- Reports ----------------------------------------------------------------------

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
