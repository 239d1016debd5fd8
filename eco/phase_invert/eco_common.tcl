# ============================================================================
# eco_common.tcl    Queries and cell edits shared by the ECO steps
# ============================================================================

# ---- Queries ------------------------------------------------------------------

proc find_instance {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "eco: $pattern matches [llength $cells] instances, not one"
  }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}

# Every scan flop of the lane has only QN, so register values come inverted
proc inverted_output {pattern} {
  set net [[[find_instance $pattern] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $pattern has no QN net"
  }
  return $net
}

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The first driver upstream of a net that is not a buffer
proc logic_driver {net} {
  while {1} {
    set driver [signal_driver $net]
    if {$driver eq ""} {
      error "eco: [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
}

proc add_cell {name master connections} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: instance $name would take the name of a net"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $connections {
    if {![regexp {_p_odb__dbNet$} $net]} {
      set existing [$block findNet $net]
      if {$existing eq "NULL" && [$block findInst $net] ne "NULL"} {
        error "eco: net $net would take the name of an instance"
      }
      set net [expr {$existing ne "NULL" ? $existing : [odb::dbNet_create $block $net]}]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $net
  }
  return $inst
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

proc point_of {inst} {
  return [$inst getLocation]
}
