# ============================================================================
# port_registers.tcl    Registers on the port paths of the lane
# ============================================================================

# Registers reached from a data port through combinational cells only: the
# registers whose clock arrival the sign-off holds within 5% of the period of
# the register mean, since the port budgets count from that mean. Clock and
# scan ports are left out (scan_en is held at 0 in the functional mode).
# Returns odb instance names.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$name in {clk_dsp clk_ring} || [string match scan_* $name]} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set queue  [list $net]
    set seen   [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] || [$inst findITerm CLK] ne "NULL"} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
          if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
            lappend queue $next
          }
        }
      }
    }
  }
  if {![dict size $found]} {
    error "port_registers: no register on a port path"
  }
  return [dict keys $found]
}
