# ============================================================================
# table_nets.tcl    Table SRAM address and read-data wire lengths
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting TABLE_NETS_DATABASE ""]
set output   [setting TABLE_NETS_OUTPUT ""]
set macro    [setting TABLE_MACRO fakeram7_256x32]
set fir_end  [setting TABLE_NETS_FIR_END 74.79]

if {$database eq "" || ![file isfile $database]} {
  error "cannot read database '$database'"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Nets at the table pins -------------------------------------------------------

# Half-perimeter of the whole net at the pin, as the placer sees it. A
# buffered address net counts from the last buffer, so the distance from the
# pin to its driving gate, traced back through buffers and inverters, is
# given as well.
proc net_length {net} {
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / double($::dbu)}]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc driver_distance {iterm} {
  lassign [pin_point $iterm] pin_x pin_y
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  lassign [pin_point $driver] x y
  return [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
}

set lengths [dict create address {} read {} address_driver {}]
set crossing [dict create address 0 read 0]
set tables 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro} continue
  incr tables
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match addr_in* $pin]} {
      set kind address
      dict lappend lengths address_driver [driver_distance $iterm]
    } elseif {[string match rd_out* $pin]} {
      set kind read
    } else {
      continue
    }
    dict lappend lengths $kind [net_length $net]
    if {[[$net getTermBBox] xMin] < $fir_end * $dbu} {
      dict incr crossing $kind
    }
  }
}

if {$tables != 8 || [llength [dict get $lengths address]] != 64 || [llength [dict get $lengths read]] != 256} {
  error [format "expected 8 tables, 64 address and 256 read-data nets, found %d, %d and %d" \
    $tables [llength [dict get $lengths address]] [llength [dict get $lengths read]]]
}

# ---- Report -----------------------------------------------------------------------

# Median of the middle pair, 90th percentile by nearest rank
proc median {values} {
  set sorted [lsort -real $values]
  set count  [llength $sorted]
  return [expr {([lindex $sorted [expr {($count - 1) / 2}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc rank_percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(ceil($fraction * [llength $sorted])) - 1}]]
}

set lines [list [format "%-18s %5s %8s %8s %8s %10s" nets count median p90 max "west of FIR end"]]
foreach {kind label} {address "address" read "read data" address_driver "address driver"} {
  set values [dict get $lengths $kind]
  set west [expr {[dict exists $crossing $kind] ? [dict get $crossing $kind] : "-"}]
  lappend lines [format "%-18s %5d %8.1f %8.1f %8.1f %10s" $label [llength $values] \
    [median $values] [rank_percentile $values 0.9] [tcl::mathfunc::max {*}$values] $west]
}
set text [join $lines \n]
puts $text
if {$output ne ""} {
  set file [open $output w]
  puts $file "database $database"
  puts $file $text
  close $file
}
