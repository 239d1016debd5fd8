# ============================================================================
# rc_correlation.tcl    Wire parasitic estimates against routed extraction
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

# ---- Inputs -------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database    [setting RC_DATABASE $build/5_route.odb]
set spef        [setting RC_SPEF $build/5_route.spef]
set output      [setting RC_OUTPUT $reports/rc_correlation.rpt]
set scratch     [setting RC_SCRATCH [file dirname $output]]
set per_stratum [setting RC_PER_STRATUM 150]
set path_count  [setting RC_PATHS 100]
set end_count   [setting RC_ENDPOINTS 300]

foreach file [list $database $spef] {
  if {![file isfile $file] || ![file readable $file]} {
    error "cannot read $file"
  }
}
foreach directory [list [file dirname $output] $scratch] {
  if {![file isdirectory $directory] || ![file writable $directory]} {
    error "cannot write to $directory"
  }
}

# ---- Design -------------------------------------------------------------------

set ::clock_tree_built 1
read_libraries
read_db $database
read_constraints
source $::env(FASTROUTE_TCL)
set_wire_rc -clock -layer M5

if {![grt::have_routes]} {
  error "$database holds no global route guides"
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scene [sta::cmd_scene]

# Routing layers of the flow and the cut layers between them
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top    [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set metals {}
set vias   {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $bottom && $level <= $top} {
    lappend metals [$layer getName]
  } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"} {
    set lower [[$layer getLowerLayer] getRoutingLevel]
    if {$lower >= $bottom - 1 && $lower < $top} {
      lappend vias [$layer getName]
    }
  }
  set layer_number([$layer getName]) [$layer getNumber]
}

# Flow values in ohm/um, fF/um and ohm a cut
proc flow_values {} {
  global metals vias tech scene
  set values [dict create]
  foreach name $metals {
    set layer [$tech findLayer $name]
    dict set values $name r [expr {[est::layer_resistance $layer $scene] * 1e-6}]
    dict set values $name c [expr {[est::layer_capacitance $layer $scene] * 1e9}]
  }
  foreach name $vias {
    dict set values $name r [est::layer_resistance [$tech findLayer $name] $scene]
  }
  return $values
}
set flow [flow_values]
set flow_signal_r [expr {[est::wire_signal_resistance $scene] * 1e-6}]
set flow_signal_c [expr {[est::wire_signal_capacitance $scene] * 1e9}]

# Lengths (um) of the metal layers and cuts of the via layers
proc layer_amounts {values} {
  global metals vias layer_number
  set amounts [dict create]
  foreach name $metals {
    set value [lindex $values $layer_number($name)]
    dict set amounts $name [expr {$value eq "" ? 0.0 : $value / 1000.0}]
  }
  foreach name $vias {
    set value [lindex $values $layer_number($name)]
    dict set amounts $name [expr {$value eq "" ? 0 : $value}]
  }
  return $amounts
}

proc metal_length {amounts} {
  global metals
  set total 0.0
  foreach name $metals {
    set total [expr {$total + [dict get $amounts $name]}]
  }
  return $total
}

# ---- Sample -------------------------------------------------------------------

# Signal nets are drawn evenly from strata of dominant layer and length and
# carry the weight of their stratum. The clock nets are all taken and carry as
# much weight in total as the signal nets, because both clock branches of
# every setup path run through them.
set length_bins {5 20 50 100}
set strata [dict create]
set clock_nets {}
set routed {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {($type eq "SIGNAL" || $type eq "CLOCK") && [$net getWire] ne "NULL"} {
    lappend routed [list [$net getName] $net $type]
  }
}
foreach item [lsort -dictionary -index 0 $routed] {
  lassign $item name net type
  set global [layer_amounts [grt::route_layer_lengths $net]]
  set length [metal_length $global]
  if {$length <= 0.0} continue
  set grt($name) $global
  set drt($name) [layer_amounts [drt::route_layer_lengths [$net getWire]]]
  if {$type eq "CLOCK"} {
    lappend clock_nets $name
    continue
  }
  set dominant [lindex $metals 0]
  foreach metal $metals {
    if {[dict get $global $metal] > [dict get $global $dominant]} {
      set dominant $metal
    }
  }
  set bin 0
  foreach limit $length_bins {
    if {$length >= $limit} {
      incr bin
    }
  }
  dict lappend strata "$dominant $bin" $name
}

set sample {}
set signal_weight 0.0
foreach key [lsort [dict keys $strata]] {
  set members [dict get $strata $key]
  set count [llength $members]
  set take [expr {min($count, $per_stratum)}]
  for {set i 0} {$i < $take} {incr i} {
    set name [lindex $members [expr {int($i * double($count) / $take)}]]
    lappend sample $name
    set weight($name) [expr {double($count) / $take}]
  }
  set signal_weight [expr {$signal_weight + $count}]
}
set signal_sample [llength $sample]
foreach name $clock_nets {
  lappend sample $name
  set weight($name) [expr {$signal_weight / [llength $clock_nets]}]
}
if {$signal_sample == 0 || [llength $clock_nets] == 0} {
  error "empty sample: $signal_sample signal nets, [llength $clock_nets] clock nets with global and detailed routes"
}
puts "sample: $signal_sample signal nets from [dict size $strata] strata, [llength $clock_nets] clock nets"

# ---- Measurements -------------------------------------------------------------

proc wire_delay {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  set worst 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach edge [get_timing_edges -from $drivers -to $load] {
      set worst [expr {max($worst, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    }
  }
  return $worst
}

# Wire capacitance (fF) and worst wire delay (ps) of every sampled net
proc measure {tag names} {
  global scene capacitance delay
  foreach name $names {
    set net [get_nets $name]
    set capacitance($tag,$name) [expr {[$net wire_capacitance $scene max] * 1e15}]
    set delay($tag,$name) [wire_delay $net]
  }
}

# Clock arrival at the register of a path's startpoint
proc launch_arrival {start} {
  if {[$start is_top_level_port]} {
    return 0.0
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin is_clock]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  return 0.0
}

# A path as {slack required+setup setup pins arrivals}. The path ends are
# read out before any other timing query, which would free them.
proc path_data {path_end} {
  set pins {}
  set arrivals {}
  foreach point [get_property $path_end points] {
    lappend pins [get_property $point pin]
    lappend arrivals [get_property $point arrival]
  }
  list [expr {[$path_end slack] * 1e12}] \
    [expr {([$path_end data_required_time] + [$path_end margin]) * 1e12}] \
    [expr {[$path_end margin] * 1e12}] $pins $arrivals
}

# Slack, launch, clock to output, cells, nets, capture and setup (ps)
proc path_parts {data} {
  lassign $data slack capture setup pins arrivals
  set cells 0.0
  set nets 0.0
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set step [expr {[lindex $arrivals $i] - [lindex $arrivals $i-1]}]
    if {[[lindex $pins $i] is_driver]} {
      set cells [expr {$cells + $step}]
    } else {
      set nets [expr {$nets + $step}]
    }
  }
  set launch [launch_arrival [lindex $pins 0]]
  list $slack $launch [expr {[lindex $arrivals 0] - $launch}] $cells $nets $capture $setup
}

proc worst_paths {count} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend found [path_data $path_end]
  }
  return [lrange [lsort -real -index 0 $found] 0 $count-1]
}

proc same_path {pins} {
  set through {}
  foreach pin [lrange $pins 1 end-1] {
    lappend through -through $pin
  }
  set path_ends [find_timing_paths -path_delay max -from [lindex $pins 0] \
                   {*}$through -to [lindex $pins end]]
  if {[llength $path_ends] == 0} {
    return ""
  }
  return [path_data [lindex $path_ends 0]]
}

proc design_slacks {tag} {
  global design_slack
  set design_slack($tag) [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
                            [sta::worst_slack_cmd min]]
}

# The extracted paths timed again under the present estimate, and this
# estimate's own worst endpoints
proc compare_paths {tag} {
  global extracted_paths path_parts_of stage_delay end_count own_ends
  foreach data $extracted_paths {
    set again [same_path [lindex $data 3]]
    if {$again eq ""} {
      error "$tag: no path through the pins of [get_full_name [lindex $data 3 end]]"
    }
    lappend stages($tag) $again
  }
  set own_ends($tag) {}
  foreach data [worst_paths $end_count] {
    lappend own_ends($tag) [list [get_full_name [lindex $data 3 end]] [lindex $data 0]]
  }
  set parts {}
  foreach again $stages($tag) {
    lappend parts [path_parts $again]
  }
  set path_parts_of($tag) $parts
  set stage_delay($tag) [lmap again $stages($tag) {lindex $again 4}]
}

# Slack (ps) of the worst extracted endpoints under the present estimate
proc endpoint_slacks {tag} {
  global extracted_ends endpoint_slack
  foreach pin $extracted_ends {
    set endpoint_slack($tag,[get_full_name $pin]) [get_property $pin slack_max]
  }
}

proc summary {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    error "no values to summarize"
  }
  set sum 0.0
  set squares 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
    set squares [expr {$squares + $value * $value}]
  }
  set mean [expr {$sum / $count}]
  list $count $mean [expr {sqrt(max(0.0, $squares / $count - $mean * $mean))}] \
    [lindex $values [expr {int(0.05 * ($count - 1))}]] [lindex $values [expr {$count / 2}]] \
    [lindex $values [expr {int(0.95 * ($count - 1))}]]
}

# Weighted least squares of y on the columns, by the normal equations
proc least_squares {rows columns} {
  set size [llength $columns]
  for {set i 0} {$i < $size} {incr i} {
    set b($i) 0.0
    for {set j 0} {$j < $size} {incr j} {
      set a($i,$j) 0.0
    }
  }
  foreach row $rows {
    lassign $row weight y x
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $x $i]
      set b($i) [expr {$b($i) + $weight * $xi * $y}]
      for {set j 0} {$j < $size} {incr j} {
        set a($i,$j) [expr {$a($i,$j) + $weight * $xi * [lindex $x $j]}]
      }
    }
  }
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      if {abs($a($i,$k)) > abs($a($pivot,$k))} {
        set pivot $i
      }
    }
    if {abs($a($pivot,$k)) < 1e-12} {
      error "fit over {$columns} is singular at [lindex $columns $k]"
    }
    for {set j 0} {$j < $size} {incr j} {
      lassign [list $a($k,$j) $a($pivot,$j)] a($pivot,$j) a($k,$j)
    }
    lassign [list $b($k) $b($pivot)] b($pivot) b($k)
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      set factor [expr {$a($i,$k) / $a($k,$k)}]
      for {set j $k} {$j < $size} {incr j} {
        set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}]
      }
      set b($i) [expr {$b($i) - $factor * $b($k)}]
    }
  }
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $b($i)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set sum [expr {$sum - $a($i,$j) * $solution($j)}]
    }
    set solution($i) [expr {$sum / $a($i,$i)}]
  }
  set result {}
  for {set i 0} {$i < $size} {incr i} {
    lappend result $solution($i)
  }
  return $result
}

# ---- Extracted parasitics -----------------------------------------------------

# The flow's worst global-route paths, to time them on the extraction below
estimate_parasitics -global_routing
set flow_worst [worst_paths $path_count]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
design_slacks extracted
set extracted_paths [worst_paths $path_count]
if {[llength $extracted_paths] == 0} {
  error "no setup paths on the extraction"
}
set path_nets {}
foreach data $extracted_paths {
  foreach pin [lindex $data 3] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set net [sta::sta_to_db_net $net]
    if {[$net getWire] ne "NULL"} {
      lappend path_nets [$net getName]
    }
  }
}
set path_nets [lsort -unique $path_nets]
foreach name $path_nets {
  if {![info exists grt($name)]} {
    set net [$block findNet $name]
    set grt($name) [layer_amounts [grt::route_layer_lengths $net]]
    set drt($name) [layer_amounts [drt::route_layer_lengths [$net getWire]]]
  }
}
set measured [lsort -unique [concat $sample $path_nets]]

measure extracted $measured
set missing 0
foreach name $measured {
  set resistance(extracted,$name) [rsz::sum_parasitic_network_resist [get_nets $name]]
  if {$capacitance(extracted,$name) <= 0.0 || $resistance(extracted,$name) <= 0.0} {
    incr missing
  }
}
if {$missing > 0.01 * [llength $measured]} {
  error "$spef leaves $missing of [llength $measured] sampled nets without parasitics"
}

set extracted_parts [lmap data $extracted_paths {path_parts $data}]
set stage_delay(extracted) [lmap data $extracted_paths {lindex $data 4}]
set extracted_ends [lmap data [worst_paths $end_count] {lindex $data 3 end}]
endpoint_slacks extracted
set flow_on_extracted {}
foreach data $flow_worst {
  set again [same_path [lindex $data 3]]
  if {$again ne ""} {
    lappend flow_on_extracted [list [lindex $data 0] [lindex $again 0]]
  }
}

# Extracted slack of every register input and output port, for the worst
# endpoints of each estimate
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set extracted_slack([get_full_name $pin]) [get_property $pin slack_max]
}

# ---- Global route with the flow's values --------------------------------------

set flow_spef [file join $scratch rc_correlation_flow.spef]
estimate_parasitics -global_routing -spef_file $flow_spef
design_slacks flow
measure flow $measured
endpoint_slacks flow
compare_paths flow

# The estimate keeps no network once it is reduced, so its resistance comes
# back through the SPEF that it wrote
set corner_files [glob -nocomplain [file rootname $flow_spef]_*.spef]
if {[llength $corner_files] == 0} {
  error "estimate_parasitics wrote no SPEF beside $flow_spef"
}
read_spef -corner [lindex $::env(CORNERS) 0] [file rootname $flow_spef]_[lindex $::env(CORNERS) 0].spef
foreach name $measured {
  set resistance(flow,$name) [rsz::sum_parasitic_network_resist [get_nets $name]]
}
file delete {*}$corner_files

# ---- Placement with the flow's values -----------------------------------------

estimate_parasitics -placement
design_slacks placement
measure placement $measured
endpoint_slacks placement
compare_paths placement

# ---- Per-layer fit ------------------------------------------------------------

# Capacitance: extracted wire capacitance on the flow's estimate per layer
proc fit_capacitance {names} {
  global metals flow grt capacitance weight
  set columns {}
  foreach metal $metals {
    set total 0.0
    foreach name $names {
      set total [expr {$total + [dict get $grt($name) $metal]}]
    }
    if {$total >= 100.0} {
      lappend columns $metal
    }
  }
  set rows {}
  foreach name $names {
    set x [lmap metal $columns {expr {[dict get $flow $metal c] * [dict get $grt($name) $metal]}}]
    lappend rows [list $weight($name) $capacitance(extracted,$name) $x]
  }
  set factors [dict create]
  foreach metal $columns factor [least_squares $rows $columns] {
    dict set factors $metal $factor
  }
  return $factors
}

set signal_names [lrange $sample 0 $signal_sample-1]
set cap_signal [fit_capacitance $signal_names]
set cap_clock  [fit_capacitance $clock_nets]
set cap_fit    [fit_capacitance $sample]

# Resistance of routed wire: extracted resistance on detailed-route lengths
# and cuts of the signal nets
set columns {}
foreach layer [concat $metals $vias] {
  set total 0.0
  foreach name $signal_names {
    set total [expr {$total + [dict get $drt($name) $layer]}]
  }
  if {$total >= 100.0} {
    lappend columns $layer
  }
}
set rows {}
foreach name $signal_names {
  lappend rows [list $weight($name) $resistance(extracted,$name) [lmap layer $columns {dict get $drt($name) $layer}]]
}
set res_routed [dict create]
foreach layer $columns value [least_squares $rows $columns] {
  dict set res_routed $layer $value
}

# Cuts the detailed route places for every via of the global route
set cut_ratio [dict create]
foreach via $vias {
  set global 0.0
  set detailed 0.0
  foreach name $sample {
    set global   [expr {$global + $weight($name) * [dict get $grt($name) $via]}]
    set detailed [expr {$detailed + $weight($name) * [dict get $drt($name) $via]}]
  }
  if {$global >= 100.0} {
    dict set cut_ratio $via [expr {$detailed / $global}]
  }
}

# Placement estimate: extracted values on the Steiner length (um) of the
# flow's own wire estimate
proc fit_wire {names unit_c} {
  global capacitance resistance weight
  set rows_c {}
  set rows_r {}
  foreach name $names {
    set length [expr {$capacitance(placement,$name) / $unit_c}]
    if {$length <= 0.0} continue
    lappend rows_c [list $weight($name) $capacitance(extracted,$name) [list $length]]
    lappend rows_r [list $weight($name) $resistance(extracted,$name) [list $length]]
  }
  list [lindex [least_squares $rows_r length] 0] [lindex [least_squares $rows_c length] 0]
}
lassign [fit_wire $signal_names $flow_signal_c] wire_signal_r wire_signal_c
lassign [fit_wire $clock_nets [dict get $flow M5 c]] wire_clock_r wire_clock_c

# Proposed values: fitted capacitance, the flow's metal resistance, and via
# resistance raised by the cuts that the detailed route adds
set proposed [dict create]
foreach metal $metals {
  set factor [expr {[dict exists $cap_fit $metal] ? [dict get $cap_fit $metal] : 1.0}]
  if {$factor < 0.2 || $factor > 5.0} {
    error "capacitance fit of $metal gives a factor of $factor"
  }
  dict set proposed $metal c [expr {$factor * [dict get $flow $metal c]}]
  dict set proposed $metal r [dict get $flow $metal r]
}
foreach via $vias {
  set factor [expr {[dict exists $cut_ratio $via] ? [dict get $cut_ratio $via] : 1.0}]
  dict set proposed $via r [expr {max(1.0, $factor) * [dict get $flow $via r]}]
}

set lines {}
foreach metal $metals {
  lappend lines [format "set_layer_rc -layer %-2s -resistance %.5E -capacitance %.5E" $metal \
    [expr {[dict get $proposed $metal r] / 1000.0}] [dict get $proposed $metal c]]
}
foreach via $vias {
  lappend lines [format "set_layer_rc -via   %-2s -resistance %.5E" $via [expr {[dict get $proposed $via r] / 1000.0}]]
}

# The clock wire of CTS and of the placement estimate is written out at its
# present M5 value, so that the new M5 capacitance leaves the tree alone
set clock_line [format "set_wire_rc -clock -resistance %.5E -capacitance %.5E" \
  [expr {[dict get $flow M5 r] / 1000.0}] [dict get $flow M5 c]]
set signal_line [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E" \
  [expr {$wire_signal_r / 1000.0}] $wire_signal_c]

# ---- Global route with the proposed values ------------------------------------

foreach line [concat $lines [list $clock_line]] {
  eval $line
}

estimate_parasitics -global_routing
design_slacks proposed
measure proposed $measured
endpoint_slacks proposed
compare_paths proposed

# ---- Placement with the fitted signal wire ------------------------------------

eval $signal_line
estimate_parasitics -placement
design_slacks placement_fitted
measure placement_fitted $measured
endpoint_slacks placement_fitted
compare_paths placement_fitted

# ---- Report -------------------------------------------------------------------

set report [open $output w]
puts $report "Wire parasitic estimates against extraction, written by scripts/rc_correlation.tcl"
puts $report "database   $database"
puts $report "extraction $spef"
puts $report "sample     $signal_sample signal nets from [dict size $strata] strata (layer by length), [llength $clock_nets] clock nets, [llength $path_nets] nets of the $path_count worst extracted paths"
puts $report ""

proc ratio_row {label names numerator denominator quantity} {
  upvar #0 $quantity values
  set ratios {}
  set top 0.0
  set bottom 0.0
  foreach name $names {
    set a $values($numerator,$name)
    set b $values($denominator,$name)
    if {$a eq "" || $b eq "" || $a <= 0.0 || $b <= 0.0} continue
    lappend ratios [expr {$a / $b}]
    set top [expr {$top + $a}]
    set bottom [expr {$bottom + $b}]
  }
  if {[llength $ratios] == 0} {
    return [format "  %-22s %6d" $label 0]
  }
  lassign [summary $ratios] count mean sd low median high
  format "  %-22s %6d %10.1f %10.1f %7.3f %7.3f %7.3f %7.3f" $label $count $bottom $top [expr {$top / $bottom}] $low $median $high
}

proc net_groups {} {
  global sample signal_sample clock_nets path_nets grt length_bins
  set groups [list "signal nets" [lrange $sample 0 $signal_sample-1] "clock nets" $clock_nets "worst path nets" $path_nets]
  set low 0
  foreach limit [concat $length_bins 1e9] {
    set members {}
    foreach name [lrange $sample 0 $signal_sample-1] {
      set length [metal_length $grt($name)]
      if {$length >= $low && $length < $limit} {
        lappend members $name
      }
    }
    lappend groups [format "signal %g-%s um" $low [expr {$limit < 1e9 ? $limit : ""}]] $members
    set low $limit
  }
  return $groups
}

foreach {title quantity tag unit} {
  "Wire capacitance, global-route estimate with the flow's values" capacitance flow fF
  "Wire resistance, global-route estimate with the flow's values"  resistance  flow ohm
  "Worst wire delay, global-route estimate with the flow's values" delay       flow ps
  "Wire capacitance, global-route estimate with the proposed values" capacitance proposed fF
  "Worst wire delay, global-route estimate with the proposed values" delay       proposed ps
  "Wire capacitance, placement estimate with the flow's values"    capacitance placement fF
  "Worst wire delay, placement estimate with the flow's values"    delay       placement ps
  "Wire capacitance, placement estimate with the fitted signal wire" capacitance placement_fitted fF
  "Worst wire delay, placement estimate with the fitted signal wire" delay       placement_fitted ps
} {
  puts $report "$title ($unit), extracted over estimate per net"
  puts $report [format "  %-22s %6s %10s %10s %7s %7s %7s %7s" group nets estimate extracted "sum" p5 median p95]
  foreach {label names} [net_groups] {
    puts $report [ratio_row $label $names extracted $tag $quantity]
  }
  puts $report ""
}

puts $report "Length per layer (um, signal sample weighted to the design), global route against detailed route"
puts $report [format "  %-6s %12s %12s %7s" layer global detailed ratio]
foreach layer [concat $metals $vias] {
  set global 0.0
  set detailed 0.0
  foreach name $signal_names {
    set global   [expr {$global + $weight($name) * [dict get $grt($name) $layer]}]
    set detailed [expr {$detailed + $weight($name) * [dict get $drt($name) $layer]}]
  }
  puts $report [format "  %-6s %12.0f %12.0f %7s" $layer $global $detailed \
    [expr {$global > 0 ? [format %.2f [expr {$detailed / $global}]] : "-"}]]
}
puts $report "  (via rows count cuts)"
puts $report ""

puts $report "Capacitance per layer (fF/um): flow value and extracted over estimate fitted on global-route lengths"
puts $report [format "  %-6s %10s %8s %8s %8s %10s" layer flow signal clock both proposed]
foreach metal $metals {
  set cells {}
  foreach fit [list $cap_signal $cap_clock $cap_fit] {
    lappend cells [expr {[dict exists $fit $metal] ? [format %.2f [dict get $fit $metal]] : "-"}]
  }
  puts $report [format "  %-6s %10.4f %8s %8s %8s %10.4f" $metal [dict get $flow $metal c] {*}$cells [dict get $proposed $metal c]]
}
puts $report "  (signal, clock and both are factors on the flow value; both weights clock and signal nets equally and gives the"
puts $report "  proposed value; a layer with under 100 um of sampled wire keeps the flow value)"
puts $report ""

puts $report "Resistance of routed wire (ohm/um, ohm a cut): flow value and fit of the extracted resistance on detailed-route lengths and cuts"
puts $report [format "  %-6s %10s %10s %7s %12s %10s" layer flow routed ratio "cuts/via" proposed]
foreach layer [concat $metals $vias] {
  set fitted [expr {[dict exists $res_routed $layer] ? [format %.2f [dict get $res_routed $layer]] : "-"}]
  set ratio [expr {[dict exists $res_routed $layer] ? [format %.2f [expr {[dict get $res_routed $layer] / [dict get $flow $layer r]}]] : "-"}]
  set cuts [expr {[dict exists $cut_ratio $layer] ? [format %.2f [dict get $cut_ratio $layer]] : "-"}]
  puts $report [format "  %-6s %10.2f %10s %7s %12s %10.2f" $layer [dict get $flow $layer r] $fitted $ratio $cuts [dict get $proposed $layer r]]
}
puts $report ""

puts $report "Placement wire estimate (ohm/um, fF/um): flow value and fit on the Steiner length"
puts $report [format "  %-8s %10s %10s %10s %10s" net "flow r" "fitted r" "flow c" "fitted c"]
puts $report [format "  %-8s %10.2f %10.2f %10.4f %10.4f" signal $flow_signal_r $wire_signal_r $flow_signal_c $wire_signal_c]
puts $report [format "  %-8s %10.2f %10.2f %10.4f %10.4f" clock [dict get $flow M5 r] $wire_clock_r [dict get $flow M5 c] $wire_clock_c]
puts $report ""

puts $report "Design slack (ps)"
puts $report [format "  %-34s %10s %10s %10s" parasitics "setup wns" "setup tns" "hold wns"]
foreach {tag label} {
  extracted          "extracted"
  flow               "global route, flow values"
  proposed           "global route, proposed values"
  placement          "placement, flow values"
  placement_fitted   "placement, fitted signal wire"
} {
  lassign $design_slack($tag) wns tns hold
  puts $report [format "  %-34s %10.1f %10.1f %10.1f" $label [expr {$wns * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
}
puts $report ""

puts $report "Worst $path_count extracted setup paths, each timed again on the same pins, mean of extracted less estimate (ps)"
puts $report [format "  %-34s %8s %8s %8s %8s %8s %8s %8s %8s" estimate slack "sd" launch "clk-q" cells nets capture setup]
foreach {tag label} {
  flow               "global route, flow values"
  proposed           "global route, proposed values"
  placement          "placement, flow values"
  placement_fitted   "placement, fitted signal wire"
} {
  set sums {0 0 0 0 0 0 0}
  set differences {}
  foreach mine $extracted_parts theirs $path_parts_of($tag) {
    set sums [lmap sum $sums a $mine b $theirs {expr {$sum + $a - $b}}]
    lappend differences [expr {[lindex $mine 0] - [lindex $theirs 0]}]
  }
  set means [lmap sum $sums {expr {$sum / [llength $extracted_parts]}}]
  lassign [summary $differences] count mean sd
  puts $report [format "  %-34s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label [lindex $means 0] $sd {*}[lrange $means 1 end]]
}
puts $report ""

puts $report "Stage delays of those paths, extracted less estimate (ps)"
puts $report [format "  %-34s %-6s %7s %8s %8s %8s %8s" estimate stage count mean sd p5 p95]
foreach {tag label} {
  flow     "global route, flow values"
  proposed "global route, proposed values"
} {
  foreach {kind_label driver} {cell 1 net 0} {
    set differences {}
    foreach mine $stage_delay(extracted) theirs $stage_delay($tag) data $extracted_paths {
      set pins [lindex $data 3]
      for {set i 1} {$i < [llength $mine]} {incr i} {
        if {[[lindex $pins $i] is_driver] != $driver} continue
        lappend differences [expr {([lindex $mine $i] - [lindex $mine $i-1]) - ([lindex $theirs $i] - [lindex $theirs $i-1])}]
      }
    }
    lassign [summary $differences] count mean sd low median high
    puts $report [format "  %-34s %-6s %7d %8.2f %8.2f %8.2f %8.2f" $label $kind_label $count $mean $sd $low $high]
  }
}
puts $report ""

puts $report "Setup slack of the ten worst extracted endpoints (ps)"
puts $report [format "  %-58s %9s %9s %9s %9s" endpoint extracted "grt flow" "grt prop" placement]
foreach end [lrange $extracted_ends 0 9] {
  set pin [get_full_name $end]
  puts $report [format "  %-58s %9.1f %9.1f %9.1f %9.1f" $pin $endpoint_slack(extracted,$pin) \
    $endpoint_slack(flow,$pin) $endpoint_slack(proposed,$pin) $endpoint_slack(placement,$pin)]
}
puts $report ""

puts $report "Endpoint slack, estimate less extracted (ps): the repair margin must cover the p95 column"
puts $report [format "  %-34s %-22s %6s %8s %8s %8s %8s" estimate endpoints count mean sd median p95]
set rows {}
lappend rows [list "global route, flow values" "flow's worst paths" [lmap pair $flow_on_extracted {expr {[lindex $pair 0] - [lindex $pair 1]}}]]
foreach {tag label} {
  flow               "global route, flow values"
  proposed           "global route, proposed values"
  placement          "placement, flow values"
  placement_fitted   "placement, fitted signal wire"
} {
  set differences [lmap pin [lmap end $extracted_ends {get_full_name $end}] {expr {$endpoint_slack($tag,$pin) - $endpoint_slack(extracted,$pin)}}]
  lappend rows [list $label "worst extracted" $differences]
  set differences {}
  foreach pair $own_ends($tag) {
    lassign $pair pin slack
    if {[info exists extracted_slack($pin)]} {
      lappend differences [expr {$slack - $extracted_slack($pin)}]
    }
  }
  lappend rows [list $label "worst of the estimate" $differences]
}
foreach row $rows {
  lassign $row label population differences
  lassign [summary $differences] count mean sd low median high
  puts $report [format "  %-34s %-22s %6d %8.1f %8.1f %8.1f %8.1f" $label $population $count $mean $sd $median $high]
}
puts $report ""

puts $report "Proposed layer values"
foreach line $lines {
  puts $report "  $line"
}
puts $report ""
puts $report "Clock wire at its present value"
puts $report "  $clock_line"
puts $report ""
puts $report "Placement signal wire fitted on the Steiner length"
puts $report "  $signal_line"
close $report
puts "rc_correlation: report in $output"
