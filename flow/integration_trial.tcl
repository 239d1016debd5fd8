# ============================================================================
# integration_trial.tcl    Eight lane copies linked, checked and timed
# ============================================================================

set corner  $::env(INTEGRATION_CORNER)
set label   [dict get {slow ss fast ff} $corner]
set views   $::env(INTEGRATION_VIEWS)
set trial   $::env(INTEGRATION_DIR)
set top     dpc_integration_top
set report  $trial/integration_$label.rpt
set problems {}

# ---- Libraries and netlist ------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_lef $views/dpc_lane.lef

# Only this corner is loaded. With both, the fast model takes the slow
# clock-to-output, which hides hold.
source $::env(PLATFORM_TCL)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_liberty -corner $corner $views/dpc_lane_$label.lib

read_verilog $trial/$top.v
link_design $top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lanes [lsort -dictionary [lmap cell [get_cells u_lane*] {get_full_name $cell}]]
set lane_library [get_name [get_property [get_lib_cells */dpc_lane] library]]
if {[llength $lanes] < 2 || $lane_library ne "dpc_lane_${label}_estimate"} {
  error "integration: [llength $lanes] lanes linked to library $lane_library"
}

# ---- Placement ------------------------------------------------------------------

set channel [open $trial/$top.place]
set placement [split [read $channel] \n]
close $channel

set placed {}
foreach line $placement {
  switch -regexp -matchvar fields -- $line {
    {^die\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} {
      set die [lmap value [lrange $fields 1 4] {expr {round($value * $dbu)}}]
      $block setDieArea [odb::new_Rect {*}$die]
    }
    {^lane\s+(\S+)\s+(N|FS|FN|S)\s+(\S+)\s+(\S+)\s} {
      lassign $fields - name orient x y
      place_inst -name $name -location [list $x $y] \
        -orientation [dict get {N R0 FS MX FN MY S R180} $orient] -status FIRM
      lappend placed $name
    }
    {^\s*(#.*)?$} {}
    default {
      error "integration: unexpected line in $top.place: $line"
    }
  }
}
if {[lsort -dictionary $placed] ne $lanes} {
  error "integration: $top.place places [llength $placed] of the [llength $lanes] lanes"
}

# A point of the lane, in um and in its own R0 coordinates, seen in the chip
proc chip_point {inst x y} {
  set box    [$inst getBBox]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  lassign [dict get {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}} [$inst getOrient]] sign_x sign_y
  set chip_x [expr {[$box xMin] / double($dbu) + ($sign_x > 0 ? $x : $width - $x)}]
  set chip_y [expr {[$box yMin] / double($dbu) + ($sign_y > 0 ? $y : $height - $y)}]
  return [list $chip_x $chip_y]
}

# ---- Rails ----------------------------------------------------------------------

# Chip bumps at (25 + 50i, 25 + 50j) um, VDD where i + j is even. Each supply
# port of the abstract sits under the 16 um square of one lane bump, so its
# centre must fall within 8 um of a chip bump of its own rail.
set bump_pitch  50.0
set bump_offset 25.0
set pad_half    8.0

set rail_lines {}
foreach name $lanes {
  set inst [$block findInst $name]
  lassign [chip_point $inst 0 0] origin_x origin_y
  foreach value [list $origin_x $origin_y] {
    set steps [expr {$value / $bump_pitch}]
    if {abs($steps - round($steps)) > 1e-6} {
      lappend problems [format "%s origin (%.3f, %.3f) is not 25 um from a bump centre" $name $origin_x $origin_y]
    }
  }
  set found {VDD 0 VSS 0}
  set right {VDD 0 VSS 0}
  foreach rail {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $rail] getMPins] {
      set box [$mpin getBBox]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lassign [chip_point $inst $centre_x $centre_y] x y
      set i [expr {round(($x - $bump_offset) / $bump_pitch)}]
      set j [expr {round(($y - $bump_offset) / $bump_pitch)}]
      set bump_x [expr {$bump_offset + $bump_pitch * $i}]
      set bump_y [expr {$bump_offset + $bump_pitch * $j}]
      set bump_rail [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      dict incr found $rail
      if {abs($x - $bump_x) <= $pad_half && abs($y - $bump_y) <= $pad_half && $bump_rail eq $rail} {
        dict incr right $rail
      } else {
        lappend problems [format "%s %s port at (%.2f, %.2f), nearest bump %s at (%g, %g)" \
          $name $rail $x $y $bump_rail $bump_x $bump_y]
      }
    }
  }
  lappend rail_lines [format "%-8s %-6s (%8.3f, %7.3f)  %2d of %2d  %2d of %2d" $name [$inst getOrient] \
    $origin_x $origin_y [dict get $right VDD] [dict get $found VDD] [dict get $right VSS] [dict get $found VSS]]
}

# ---- Pin edges ------------------------------------------------------------------

# Planned edge of each pin group with the lane in R0, first match counting.
# INTEGRATION_PIN_EDGES puts pairs of its own ahead of these.
set planned_edges {
  frm_*        west
  dac_*        east
  scan_*       north
  ring_*       north
  clk_ring     north
  rst_ring_n   north
  rst_dsp_n    north
  clk_dsp      north
}
if {[info exists ::env(INTEGRATION_PIN_EDGES)] && $::env(INTEGRATION_PIN_EDGES) ne ""} {
  set planned_edges [concat $::env(INTEGRATION_PIN_EDGES) $planned_edges]
  puts "integration: planned edges put first: $::env(INTEGRATION_PIN_EDGES)"
}

# Each orientation turns the lane's edges into the chip's
set turned {
  R0   {west west   east east   north north  south south}
  MX   {west west   east east   north south  south north}
  MY   {west east   east west   north north  south south}
  R180 {west east   east west   north south  south north}
}

set edge_lines {}
foreach name $lanes {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set counts {}
  set misplaced 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set planned ""
    foreach {pattern edge} $planned_edges {
      if {[string match $pattern $pin]} {
        set planned $edge
        break
      }
    }
    if {$planned eq ""} {
      lappend problems "$name/$pin has no planned edge"
      incr misplaced
      continue
    }
    set expected [dict get $turned [$inst getOrient] $planned]
    set pin_box [$iterm getBBox]
    set edges {}
    if {[$pin_box xMin] == [$box xMin]} { lappend edges west }
    if {[$pin_box xMax] == [$box xMax]} { lappend edges east }
    if {[$pin_box yMax] == [$box yMax]} { lappend edges north }
    if {[$pin_box yMin] == [$box yMin]} { lappend edges south }
    if {$edges ne [list $expected]} {
      lappend problems "$name/$pin is on the [expr {[llength $edges] ? [join $edges { and }] : {no}}] edge, planned $expected ($planned in R0)"
      incr misplaced
      continue
    }
    dict incr counts $planned
  }
  set tally [lmap edge {west east north south} {format "%s %3d" $edge [expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}]}]
  lappend edge_lines [format "%-8s %-6s %s, %d misplaced" $name [$inst getOrient] [join $tally {, }] $misplaced]
}

# ---- Timing ---------------------------------------------------------------------

create_clock -name clk_dsp  -period 941  [get_ports clk_dsp]
create_clock -name clk_ring -period 8000 [get_ports clk_ring]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The lane's models carry no derate, so the top applies the lane's own
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The models count from each lane's clock pin. With ideal clocks OpenSTA
# would move each pin back by the lane's insertion delay (max at the launch,
# min at the capture), so the clocks are propagated instead, over wires
# without resistance or capacitance because the top's tree is not built: each
# clock reaches every lane's pin at once.
source $::env(SET_RC_TCL)
set_wire_rc -clock -resistance 0 -capacitance 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each hop is judged on its slack and on the lane's own input budget: at
# most 4,000 ps after the clock for setup, and not before it for hold. The
# budget counts from the clock at the lane's registers, taken as the middle of
# the model's clock tree paths at the rising edge.
set check      [expr {$corner eq "slow" ? "setup" : "hold"}]
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set budget     4000

set channel [open $views/dpc_lane_$label.lib]
set text [read $channel]
close $channel
set clock_pin [string first {pin("clk_ring")} $text]
set clock_block [string range $text $clock_pin [string first "pin(" $text [expr {$clock_pin + 4}]]]
set tree {}
foreach bound {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $bound]
  if {$clock_pin < 0 || ![regexp $pattern $clock_block -> value]} {
    error "integration: no $bound clock tree path of clk_ring in dpc_lane_$label.lib"
  }
  lappend tree $value
}
set insertion [expr {([lindex $tree 0] + [lindex $tree 1]) / 2}]
set hop_lines  {}
set worst_endpoints {}
set worst_slack 1e30
for {set lane 1} {$lane < [llength $lanes]} {incr lane} {
  set from [lindex $lanes [expr {$lane - 1}]]
  set to   [lindex $lanes $lane]
  set endpoints [get_pins $to/ring_in_*]
  set ends [find_timing_paths -to $endpoints -path_delay $path_delay \
    -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] != [llength $endpoints]} {
    lappend problems "hop $from to $to: [llength $ends] of [llength $endpoints] ring inputs are timed"
    continue
  }

  set slack   1e30
  set arrival [expr {$check eq "setup" ? -1e30 : 1e30}]
  set slew    0.0
  set length  0.0
  foreach end $ends {
    set endpoint   [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set source $from/ring_out_[string range $endpoint [string length $to/ring_in_] end]
    if {$startpoint ne $source} {
      lappend problems "$endpoint is reached from $startpoint, not $source"
    }
    set end_slack [get_property $end slack]
    if {$end_slack < $slack} {
      set slack $end_slack
      set worst_endpoint $endpoint
    }
    set end_arrival [get_property [lindex [get_property $end points] end] arrival]
    set arrival [expr {$check eq "setup" ? max($arrival, $end_arrival) : min($arrival, $end_arrival)}]
    set slew [expr {max($slew, [get_property [get_pins $endpoint] slew_max])}]

    # Estimated wire: Manhattan distance between the pin centres
    set receiver [[[$block findInst $to] findITerm [string range $endpoint [string length $to/] end]] getBBox]
    set driver [[[$block findInst $from] findITerm [string range $source [string length $from/] end]] getBBox]
    set length [expr {max($length, (abs([$receiver xCenter] - [$driver xCenter]) \
                                    + abs([$receiver yCenter] - [$driver yCenter])) / double($dbu))}]
  }

  if {$slack < 0} {
    lappend problems [format "hop %s to %s: %s slack %.1f ps" $from $to $check $slack]
  }
  set margin [expr {$check eq "setup" ? $insertion + $budget - $arrival : $arrival - $insertion}]
  if {$margin < 0} {
    lappend problems [format "hop %s to %s: arrival %.1f ps outside the input budget" $from $to $arrival]
  }
  set worst_slack [expr {min($worst_slack, $slack)}]
  lappend worst_endpoints $worst_endpoint
  lappend hop_lines [format "%-8s %-8s %7.1f  %9.1f  %9.1f  %9.1f  %7.1f" \
    $from $to $length $slack $arrival $margin $slew]
}

# ---- Report ---------------------------------------------------------------------

set lines [list "$top, [llength $lanes] copies of dpc_lane, $corner corner ($lane_library)" \
  "views $views" "" \
  "Rails: lane origin in chip coordinates and supply ports under a bump of their own rail" \
  [format "%-8s %-6s %-19s  %-8s  %-8s" Copy Orient "Origin (um)" VDD VSS] {*}$rail_lines "" \
  "Pin edges: signal pins on their planned edge, counted by the edge in R0" \
  {*}$edge_lines "" \
  "Ring hops: $check at $corner, wires estimated from placement (Steiner, platform signal RC)" \
  [format "Arrival counts from the clock edge at the lane pins, the budget from the lane's registers %.1f ps later" $insertion] \
  [expr {$check eq "setup" ? "Budget is the $budget ps input budget less the latest arrival at the ring inputs" \
                           : "Budget is the earliest arrival at the ring inputs after the clock at the registers"}] \
  [format "%-8s %-8s %7s  %9s  %9s  %9s  %7s" From To "Wire um" "Slack ps" "Arrival" "Budget" "Slew ps"] \
  {*}$hop_lines ""]
if {[llength $problems]} {
  lappend lines "Problems:" {*}[lmap problem $problems {string cat "  " $problem}]
} else {
  lappend lines [format "No problem found, worst %s slack of the hops %.1f ps" $check $worst_slack]
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
foreach endpoint $worst_endpoints {
  report_checks -to $endpoint -path_delay $path_delay -format full_clock_expanded \
    -fields {slew cap} -digits 1 >> $report
}

if {[llength $problems]} {
  error "integration: [llength $problems] problems at $corner, first: [lindex $problems 0]"
}
