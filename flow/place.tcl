# ============================================================================
# place.tcl    Repair and detailed placement after global placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common.tcl

load_stage 4_1_place_global.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# ---- Repair -------------------------------------------------------------------

# Every port meets a buffer of its own, and slews keep room for the routed
# wire, so the ECO on extracted parasitics has little to add
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
estimate_parasitics -placement
timing_report repair

# ---- Threshold voltage share ----------------------------------------------------

# ABC maps by delay and sees the SLVT cells at the same area as the others, so
# it uses them freely. Cells with slack to spare go back to LVT until the SLVT
# share is under its limit, then timing is repaired again.
proc slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $all}]
}

set share_limit [expr {$::env(SLVT_SHARE) / 100.0}]
set margin      $::env(SLVT_SWAP_SLACK)
set before      [slvt_share]
foreach round {1 2 3} {
  if {[slvt_share] <= $share_limit} break
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name]} continue
    set worst 1e30
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [sta::find_pin [$iterm getName]]
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst > $margin} {
      lappend candidates [list $worst [$inst getName] [regsub {_SL$} $name _L]]
    }
  }
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name master
    replace_cell [get_cells $name] [get_lib_cells */$master]
  }
  puts [format "SLVT round %d: %d cells to LVT, share %.1f%%" $round [llength $candidates] [expr {100 * [slvt_share]}]]
  set margin [expr {$margin / 2}]
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
puts [format "SLVT share %.1f%% before, %.1f%% after" [expr {100 * $before}] [expr {100 * [slvt_share]}]]

# ---- Detailed placement ---------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from repair join the supplies
global_connect

estimate_parasitics -placement
set summary [utilization_report place]
timing_report place

set file [open $reports/place.rpt w]
puts $file $summary
puts $file [format "SLVT share %.1f%% (limit %s%%)" [expr {100 * [slvt_share]}] $::env(SLVT_SHARE)]
puts $file [format "worst setup slack %s ps, total %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1]]
close $file

write_db $build/4_place.odb

# ---- Congestion and picture -------------------------------------------------------

# Global routing here is an estimate only and is not kept in the database
if {$::env(PLACE_CONGESTION)} {
  global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $reports/place.congestion.rpt
}

# The picture is for reading only, so a failure of the headless renderer is
# reported and the stage goes on
if {[info commands save_image] ne ""} {
  if {[catch {save_image -resolution 0.2 $reports/place.png} message]} {
    puts "place picture not written: $message"
  }
}
