# ============================================================================
# eco.tcl    Timing ECO on the routed lane with extracted parasitics
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

# The port budgets are set against the register nearest the mean clock
# arrival (at_mean_arrival), chosen from the timing at the moment the
# constraints are read, so the parasitics are read first. Read ahead of them,
# the choice fell on a register 69 ps later at SS than the sign-off's, and
# R26's ECO left a scan-in hold path that it read at +14.5 ps at -8.7 ps.
set ::clock_tree_built 1
read_libraries
read_db $build/5_route.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/5_route.spef
}
read_constraints
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# ---- Extracted timing -------------------------------------------------------------

timing_report eco_before
source $::env(PROJECT_ROOT)/flow/endpoint_slacks.tcl
source $::env(PROJECT_ROOT)/flow/hold_keep.tcl
write_endpoint_slacks $reports/eco_before.endpoints.tsv
report_worst_slack -min > $reports/eco_before.hold.rpt
report_checks -path_delay min -group_path_count 10 >> $reports/eco_before.hold.rpt

# The final stage fails if its extracted figures come out worse than these
proc slack_figures {} {
  return [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
    [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]
}
set file [open $reports/eco_input.txt w]
puts $file [slack_figures]
close $file

# ---- Repair -----------------------------------------------------------------------

# Placement and the tree buffer the ports and repair hold with margin, so the
# ECO meets only the last few misses that the extracted wires show. With
# none, and hold at or above the lane's sign-off margin, the routed database
# passes through unchanged.
lassign [slack_figures] setup_wns setup_tns hold_wns hold_tns
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
puts [format "ECO input: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  [expr {$setup_wns * 1e12}] [expr {$hold_wns * 1e12}] $slew_misses $cap_misses]
if {$setup_wns >= 0 && $hold_wns >= $::env(HOLD_SIGNOFF_MARGIN) * 1e-12 && $slew_misses == 0 && $cap_misses == 0} {
  puts "ECO: nothing to repair"
  write_db $build/5_eco.odb
  exit
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set placed_before [placement_snapshot]

global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

# The repair judges a net by its driver, and a net whose driver is fast
# can still be slow at its far loads on the extracted wires: in R23,
# net4975 (a BUFx10 from placement, 49 XOR and XNOR loads within 37 by
# 18 um) had 83 ps at its driver and up to 329 ps at its loads at FF, over
# the 320 ps limit, and the repair left it. Each net that still has a load
# pin over the limit at any corner is therefore split: the half of its
# loads farthest from its driver get a buffer of their own at their
# centroid, driven from the net.
proc slow_load_nets {} {
  set file [file join $::env(LOG_DIR) eco_slew_violators.txt]
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set sta_pin [get_pins -quiet $pin]
    if {![llength $sta_pin]} {
      error "ECO: slew violator $pin is not a pin"
    }
    lappend nets [get_full_name [get_nets -of_objects $sta_pin]]
  }
  set count [regexp -all -line {\(VIOLATED\)} $text]
  if {$count != [llength $nets]} {
    error "ECO: read [llength $nets] of $count slew violators in $file"
  }
  return [lsort -unique $nets]
}
set split 0
foreach name [slow_load_nets] {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    error "ECO: net $name is slow at its loads but has [llength $loads] loads and driver '$driver'"
  }
  lassign $driver dx dy
  set by_distance {}
  foreach load $loads {
    lassign $load pin x y
    lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $pin $x $y]
  }
  set far [lrange [lsort -real -index 0 $by_distance] [expr {[llength $loads] / 2}] end]
  set sx 0
  set sy 0
  set pins {}
  foreach load $far {
    lassign $load distance pin x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins [string map {\\ {}} $pin]
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set location [list [expr {$sx / [llength $far] / double($dbu)}] [expr {$sy / [llength $far] / double($dbu)}]]
  set sta_pins [get_pins -quiet $pins]
  if {[llength $sta_pins] != [llength $pins]} {
    error "ECO: found [llength $sta_pins] of the [llength $pins] far loads of $name"
  }
  insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net [get_nets $name] -load_pins $sta_pins \
    -location $location -buffer_name eco_split_$split -net_name eco_split_net_$split
  puts "ECO: $name split, [llength $far] of its [llength $loads] loads on eco_split_$split at $location um"
  incr split
}

two_step_hold_repair ECO -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)

# The setup repair keeps the cells on hold paths as they are (hold_keep.tcl)
set kept [hold_kept_cells [expr {$::env(ECO_HOLD_MARGIN) + $::env(HOLD_KEEP_GUARD)}] 0]
puts "ECO: [llength $kept] cells on hold paths and hold cells kept out of the setup repair"
set_dont_touch $kept
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
unset_dont_touch $kept

# New and resized cells are legalized within a few microns, so that no new
# cell lands far from its net, with every other cell locked, so that no
# repaired path moves (hold_keep.tcl). Where a new cell finds no room that
# near, its neighbours are freed to move, as up to R26, except the clock
# cells (registers, clock gates, clock buffers and inverters) that the
# repair left as they were: R10's ECO moved some, and their clock nets,
# routed again with the double-spacing rule, left 235 router markers against
# the rails. (clock_cell is in common.tcl.)
if {[catch {legalize_changed $placed_before "ECO" -max_displacement {10 2}} message]} {
  puts "ECO: legalization with the unchanged cells locked failed ($message); the unchanged clock cells alone are locked"
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    if {[clock_cell $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: [llength $locked] clock cells locked for legalization"
  detailed_placement -max_displacement {10 2}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets of new, moved and resized cells lose their wires and are routed again
set touched {}
set removed 0
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend touched [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
}
puts "ECO: [llength [lsort -unique $touched]] nets touched, $removed wires removed for routing"
global_route -end_incremental

# ---- Routing ----------------------------------------------------------------------

# The router can stop on a pin that it finds no access point for (DRT-1231),
# on nets that the ECO did not touch. Each time, the nets of every instance
# that the stage's log names in such an error so far lose their wires, and
# the route runs again; the third stop is an error. R13 stopped on two pins
# at once, and routing only the nets of the last one again stopped once
# more on the other; routing every signal net again from its guides then
# ended with 548 violations and setup 18.6 ps worse, so that is not done.
# The pins are read from the log, since the error carries only its code.
proc unrouted_instance_nets {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name for DRT-1231"
  }
  set removed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return $removed
}

# The tree's nets carry a non-default rule of double spacing. The first
# route keeps it on the wires but not at the cells' pins, where its vias
# stand at the default spacing from the rails; the ECO's router, which reads
# those vias as wires of the rule, marks them and can't move them. R22's ECO
# route so ended after 64 iterations with 303 markers, 297 of them spacing
# between clock nets that the ECO had not touched and the rails, at gaps of
# 18 nm on M1 and 27 nm on M2, which meet the default rule and not the
# double one (design review RV-17). The rule is therefore taken off every
# net for the ECO's route and put back after it: a clock net that the router
# routes again keeps the default rule where it was rerouted; the stage
# counts the nets of the rule whose wire the route changed, by the points
# and vias of the wire (the rule's width is the default one, so these give
# its shapes).
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set text {}
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 - 1 - 2 - 3 { append text " L[[$decoder getLayer] getName]" }
      4 { append text " [$decoder getPoint]" }
      5 { append text " [$decoder getPoint_ext]" }
      6 { append text " V[[$decoder getVia] getName]" }
      7 { append text " V[[$decoder getTechVia] getName]" }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [zlib crc32 $text]
}
set rule_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rule_nets [list $net $rule [wire_signature $net]]
    $net setNonDefaultRule NULL
  }
}
puts "ECO: non-default rule taken off [llength $rule_nets] nets for the route"

set log_file [file join $::env(LOG_DIR) eco.log]
for {set attempt 1} {1} {incr attempt} {
  file delete $reports/eco.drc.rpt
  if {![catch {detailed_route -output_drc $reports/eco.drc.rpt -verbose 1} message]} break
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set handle [open $log_file]
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  set instances {}
  foreach {match pin} $pins {
    regsub {/[^/]+$} $pin {} instance
    lappend instances $instance
  }
  set instances [lsort -unique $instances]
  if {![llength $instances]} {
    error "ECO: DRT-1231 without a pin in $log_file"
  }
  set removed 0
  foreach instance $instances {
    incr removed [unrouted_instance_nets $instance]
  }
  puts "ECO: no access point at pins of [llength $instances] instances ([join $instances {, }]), $removed of their wires removed and routed again"
}

# The routed lane is handed over only without router markers
source $::env(PROJECT_ROOT)/flow/router_markers.tcl
set markers [router_markers $reports/eco.drc.rpt]
if {$markers} {
  error "ECO: the route leaves $markers markers"
}

set rerouted 0
foreach entry $rule_nets {
  lassign $entry net rule signature
  if {[wire_signature $net] ne $signature} {
    incr rerouted
  }
  $net setNonDefaultRule $rule
}
puts "ECO: rule put back on [llength $rule_nets] nets, $rerouted of them with a changed wire"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $build/5_eco.odb
