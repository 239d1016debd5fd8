# ============================================================================
# place.tcl    New cells placed beside their loads, released cells locked
# ============================================================================

set added {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend added $inst
  }
}
puts "place: [llength $added] cells to place"

# ---- Targets -------------------------------------------------------------------

# Each XOR goes beside its forcing gate and the clock gate beside the
# configuration gate whose clock net it shares. Every other new cell goes to
# the mean of the cells on its small nets, over a few rounds so that chains of
# new cells settle.
array set target {}
set file [open $::env(ECO_BUILD)/cones.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "xor"} {
    set target([lindex $line 1]) [[$block findInst [lindex $line 2]] getLocation]
  }
}
close $file

set gate [$block findInst u_config.u_gate_output_control.u_icg]
foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $gate && [string match u_config.u_gate_* [$inst getName]]} {
    set target([$gate getName]) [$inst getLocation]
    break
  }
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set name [$inst getName]
    if {[regexp {^(phase_invert_xor_|u_config.u_gate_)} $name]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 8} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[info exists target([$neighbour getName])]} {
          lassign $target([$neighbour getName]) x y
        } elseif {[$neighbour getPlacementStatus] ne "NONE"} {
          lassign [$neighbour getLocation] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      set target($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# ---- Buffers east ---------------------------------------------------------------

# The inverted register output runs east to a trunk buffer among the DAC
# registers, which drives four buffers of 16 XOR gates each, grouped by row
set xors {}
foreach inst $added {
  if {[string match phase_invert_xor_* [$inst getName]]} {
    lassign $target([$inst getName]) x y
    lappend xors [list $inst $x $y]
  }
}
set xors [lsort -integer -index 2 $xors]

set driver [$block findInst phase_invert_driver]
set driven [[$driver findITerm Y] getNet]
set trunk_net [odb::dbNet_create $block phase_invert_trunk]
set sum_x 0
set sum_y 0
foreach entry $xors {
  incr sum_x [lindex $entry 1]
  incr sum_y [lindex $entry 2]
}
set trunk [add_cell phase_invert_trunk_buffer BUFx6f_ASAP7_75t_R [list A $driven Y $trunk_net]]
set target(phase_invert_trunk_buffer) [list [expr {$sum_x / [llength $xors]}] [expr {$sum_y / [llength $xors]}]]
lappend added $trunk

for {set group 0} {$group < 4} {incr group} {
  set members [lrange $xors [expr {16 * $group}] [expr {16 * $group + 15}]]
  set branch [add_cell phase_invert_branch_buffer_$group BUFx4_ASAP7_75t_R [list A $trunk_net Y phase_invert_branch_$group]]
  set branch_net [output_of $branch]
  set sum_x 0
  set sum_y 0
  foreach entry $members {
    lassign $entry xor x y
    set pin [$xor findITerm B]
    $pin disconnect
    $pin connect $branch_net
    incr sum_x $x
    incr sum_y $y
  }
  set target(phase_invert_branch_buffer_$group) [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]
  lappend added $branch
}
if {[llength [$driven getITerms]] != 2} {
  error "place: [$driven getName] keeps [expr {[llength [$driven getITerms]] - 2}] XOR loads"
}

# ---- Legalization ---------------------------------------------------------------

# Fill comes out, since new cells need its sites; it goes back after routing.
# Every released cell is locked, so only new cells move.
remove_fillers
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  lappend status $inst [$inst getPlacementStatus] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $added {
  set name [$inst getName]
  if {![info exists target($name)]} {
    error "place: no target for $name"
  }
  $inst setLocation {*}$target($name)
  $inst setPlacementStatus PLACED
}
# One site of padding, and no new cell under a held clock wire on M2
# (eco_common.tcl). In a trial an XOR that abutted a DAC register left an
# end-of-line keep-out marker between its output and the register's clock
# via, and one under a clock leaf left a short at its input (run R19).
legalize_new_cells $added place
foreach {inst placement location} $status {
  $inst setPlacementStatus $placement
  if {[$inst getLocation] ne $location} {
    error "place: released cell [$inst getName] moved"
  }
}
check_placement -verbose
global_connect

set file [open $reports/eco_place.rpt w]
set worst 0
foreach inst $added {
  lassign $target([$inst getName]) x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]
  set worst [expr {max($worst, $moved)}]
  puts $file [format "%-45s %-22s %8.2f %8.2f  %6.2f um from target" [$inst getName] \
    [[$inst getMaster] getName] [expr {$placed_x / 1000.0}] [expr {$placed_y / 1000.0}] $moved]
}
close $file
puts [format "place: %d cells placed, at most %.2f um from their targets" [llength $added] $worst]

