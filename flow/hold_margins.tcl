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
  set path_gate [$block findInst u_path_gate.u_icg]
  if {$path_gate eq "NULL"} {
    error "hold margins: no data path clock gate u_path_gate.u_icg"
  }
  set gated_clock [[$path_gate findITerm GCLK] getNet]
  if {$gated_clock eq "NULL"} {
    error "hold margins: the data path clock gate's output GCLK has no net"
  }
  set queue [list $gated_clock]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
          error "hold margins: clock cell [$inst getName] has no output Y"
        }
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

# The clk_dsp input ports lost up to 14 ps of hold from global route to the
# sign-off (R16, scan_in[2]: 18.7 ps at global route, 4.4 ps at sign-off),
# partly in which register stands at the mean arrival. The input delays keep
# the constraints' reference, and the registers that the ports reach carry
# more hold uncertainty instead.
proc port_clock_sinks {} {
  set ports [get_ports {frm_data[*] frm_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set sinks {}
  foreach register [get_fanout -from $ports -flat -endpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {![llength $clock_pin]} {
      error "hold margins: [get_full_name $register] is reached from an input port and has no CLK pin"
    }
    lappend sinks [get_full_name $clock_pin]
  }
  if {[llength [lsort -unique $sinks]] < 20} {
    error "hold margins: the clk_dsp input ports reach [llength [lsort -unique $sinks]] registers"
  }
  return [get_pins [lsort -unique $sinks]]
}
