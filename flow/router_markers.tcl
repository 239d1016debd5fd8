# ============================================================================
# router_markers.tcl    Router marker count of a detailed route
# ============================================================================

# The router writes its report at the end of a route, an empty one when no
# marker is left. Text without a marker type fails the count.
proc router_markers {report} {
  if {![file exists $report]} {
    error "router markers: no report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "router markers: no marker type in $report"
  }
  return $markers
}
