# ============================================================================
# eco_result.tcl    Judges the timing ECO's result against its input
# ============================================================================

# Each figure (setup and hold WNS and TNS, in seconds) must come out no
# worse than the routed database that the ECO took, or, for the worst
# slacks, at or above the lane's own bound: the setup target for setup and
# the sign-off hold margin for hold. A hold repair can take a few ps from a
# path that had setup to spare (R23: 28.8 to 24.8 ps against the +18 ps
# target), which the first form of this check, no figure worse at all,
# failed. Returns the list of figures that miss, each as text.
proc eco_result_misses {before after setup_bound hold_bound} {
  set names  {"setup WNS" "setup TNS" "hold WNS" "hold TNS"}
  set bounds [list $setup_bound "" $hold_bound ""]
  if {[llength $before] != 4 || [llength $after] != 4} {
    error "ECO result: need four figures before and after, got '$before' and '$after'"
  }
  set misses {}
  foreach name $names was $before now $after bound $bounds {
    if {![string is double -strict $was] || ![string is double -strict $now]} {
      error "ECO result: $name is not a number ('$was' before, '$now' after)"
    }
    if {$now >= $was - 0.05e-12} continue
    if {$bound ne "" && $now >= $bound} continue
    set text [format "%s %.1f ps after the ECO, %.1f ps before" $name [expr {$now * 1e12}] [expr {$was * 1e12}]]
    if {$bound ne ""} {
      append text [format " (bound %.1f ps)" [expr {$bound * 1e12}]]
    }
    lappend misses $text
  }
  return $misses
}
