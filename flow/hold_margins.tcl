# ============================================================================
# hold_margins.tcl    Hold uncertainty of the clk_dsp sinks off the path gate
# ============================================================================

# Extraction reads the clock behind the data path gate about 15 ps earlier,
# against the rest of the clk_dsp tree, than the tree and global-route
# estimates do, so paths from the data path into the ungated registers and
# the SRAMs lose that much hold once routed. Their clock pins carry more
# hold uncertainty through the hold repair, and it is taken off before the
# stage's reports.
proc ungated_clock_sinks {} {
  set block [ord::get_db_block]
  set gated [dict create]
  set queue [list [[[$block findInst u_path_gate.u_icg] findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        dict set gated [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
      }
    }
  }
  set sinks [concat [all_registers -clock clk_dsp -clock_pins] \
    [get_pins -of_objects [get_nets sram_clkbuf_*_net] -filter "direction == input"]]
  set ungated {}
  foreach pin $sinks {
    if {![dict exists $gated [get_full_name $pin]]} {
      lappend ungated $pin
    }
  }
  if {[llength $sinks] - [llength $ungated] < 1000} {
    error "hold margins: [expr {[llength $sinks] - [llength $ungated]}] of [llength $sinks] clk_dsp sinks behind the path gate"
  }
  return $ungated
}
