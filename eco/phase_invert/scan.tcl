# ============================================================================
# scan.tcl    New flop stitched into the shortest clk_dsp scan chain
# ============================================================================

# ---- Chains -------------------------------------------------------------------

# A hop runs from a scan input or a flop's QN through buffers and inverters to
# the next flop's SI
proc next_scan_input {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [output_of $inst]
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan: [llength $found] scan inputs after one hop"
  }
  return [lindex $found 0]
}

# The port at the root of a flop's clock, through buffers, inverters and gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [[signal_driver $net] getInst]
    set clock [$driver findITerm CLK]
    set net [expr {$clock ne "NULL" ? [$clock getNet] : [[lindex [signal_inputs $driver] 0] getNet]}]
  }
  error "scan: no clock port found above [$inst getName]"
}

set new_flop [find_instance {u_config.phase_invert$_SDFF_PP0_}]
set chains {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[set si [next_scan_input $net]] ne ""} {
    set flop [$si getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set domains [lsort -unique [lmap flop $flops {clock_root $flop}]]
  puts "scan: chain $index, [llength $flops] flops, clocked from $domains"
  if {$domains eq "clk_dsp"} {
    lappend chains $index $flops
  }
}

# ---- Insertion ------------------------------------------------------------------

# The shortest clk_dsp chains are the candidates. The flop goes between the
# two neighbours of a candidate that lengthen the chain least.
set shortest 1000000
foreach {index flops} $chains {
  set shortest [expr {min($shortest, [llength $flops])}]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set best ""
set best_cost 1e12
foreach {index flops} $chains {
  if {[llength $flops] != $shortest} continue
  for {set k 1} {$k < [llength $flops]} {incr k} {
    set before [lindex $flops [expr {$k - 1}]]
    set after  [lindex $flops $k]
    set cost [expr {[distance $before $new_flop] + [distance $new_flop $after] - [distance $before $after]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $index $before $after]
    }
  }
}
lassign $best index before after

set after_si [$after findITerm SI]
set hop [$after_si getNet]
$after_si disconnect
[$new_flop findITerm SI] connect $hop
$after_si connect [[$new_flop findITerm QN] getNet]
puts [format "scan: phase_invert joins chain %d (%d flops) between %s and %s, %.1f um longer" \
  $index $shortest [$before getName] [$after getName] [expr {$best_cost / 1000.0}]]

set file [open $::env(ECO_BUILD)/scan.txt w]
puts $file "$index [expr {$shortest + 1}] [$before getName] [$after getName]"
close $file

