# ============================================================================
# polar_groups.tcl    Polar lane membership and placement fences
# ============================================================================

# Synthesis is flat, so only registers keep the lane's name. A logic cell
# belongs to a lane when every register, macro and port in its fan-out is
# that lane's; cells shared with other units stay free.
proc sequential_master {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc unit_tag {name} {
  if {[regexp {^u_polar\.g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    return $lane
  }
  return other
}

proc polar_groups {} {
  set block [ord::get_db_block]

  # Nets into every register, macro and output port, tagged with their unit
  set queue {}
  foreach inst [$block getInsts] {
    if {![sequential_master [$inst getMaster]]} continue
    set tag [unit_tag [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
      lappend queue [list $net $tag]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend queue [list [$bterm getNet] other]
    }
  }

  # Tags spread back through the logic to the registers
  set tags [dict create]
  while {[llength $queue]} {
    set next {}
    foreach entry $queue {
      lassign $entry net tag
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[sequential_master [$inst getMaster]]} continue
      set name [$inst getName]
      if {[dict exists $tags $name] && $tag in [dict get $tags $name]} continue
      dict lappend tags $name $tag
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {![$iterm isInputSignal] || $input eq "NULL" || [$input isSpecial]} continue
        lappend next [list $input $tag]
      }
    }
    set queue $next
  }

  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {[sequential_master $master]} {
      set tag [unit_tag $name]
    } elseif {[dict exists $tags $name] && [llength [dict get $tags $name]] == 1} {
      set tag [dict get $tags $name]
    } else {
      continue
    }
    if {$tag ne "other"} {
      dict lappend groups $tag $inst
    }
  }
  return $groups
}

proc instances_area {instances} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $area
}

# A fence holds its cells during global placement only; the placement stage
# removes it, so repair, tree and hold buffers are placed freely afterwards
proc polar_fence {name box instances} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set registers 0
  foreach inst $instances {
    $group addInst $inst
    if {[sequential_master [$inst getMaster]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    error "fence $name holds no register"
  }
  puts [format "Fence %s: %d cells, %d registers" $name [llength $instances] $registers]
}

proc remove_polar_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# Each fenced group's cells and registers, their spread and how many lie
# outside the fence; registers are found by name, so a register that lost its
# group is still counted
proc polar_spread_report {path} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set file  [open $path w]
  puts $file [format "%-14s %6s %6s %8s %8s %8s %8s %8s %9s" fence cells regs centre_x centre_y spread_x spread_y outside regs_out]
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    regexp {(\d+)$} [$group getName] -> first
    set lanes [list $first [expr {$first + 1}]]
    set members [$group getInsts]
    foreach inst [$block getInsts] {
      if {[sequential_master [$inst getMaster]] && ![[$inst getMaster] isBlock]
          && [unit_tag [$inst getName]] in $lanes && [$inst getGroup] eq "NULL"} {
        lappend members $inst
      }
    }
    set count 0
    set registers 0
    set outside 0
    set registers_out 0
    set sum_x 0.0
    set sum_y 0.0
    set xs {}
    set ys {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr count
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set out [expr {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]}]
      incr outside $out
      if {[sequential_master [$inst getMaster]]} {
        incr registers
        incr registers_out $out
      }
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low  [expr {int(0.05 * $count)}]
    set high [expr {int(0.95 * $count)}]
    puts $file [format "%-14s %6d %6d %8.1f %8.1f %8.1f %8.1f %8d %9d" [$group getName] $count $registers \
      [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] \
      [expr {([lindex $xs $high] - [lindex $xs $low]) / double($dbu)}] \
      [expr {([lindex $ys $high] - [lindex $ys $low]) / double($dbu)}] $outside $registers_out]
  }
  close $file
}

# Buffers that timing-driven placement adds join no fence, so they land
# outside the columns. Each one whose nets reach only one fence's cells goes
# to the centre of those pins; detailed placement legalizes it later.
proc gather_fence_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set group ""
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    set single 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[llength [$net getBTerms]]} {
        set single 0
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        set peer_group [$peer getGroup]
        if {$peer_group eq "NULL"} {
          set single 0
          break
        }
        if {$group eq ""} {
          set group [$peer_group getName]
        } elseif {$group ne [$peer_group getName]} {
          set single 0
        }
        lassign [$peer getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr pins
      }
    }
    if {$single && $pins > 0} {
      $inst setLocation [expr {round($sum_x / $pins)}] [expr {round($sum_y / $pins)}]
      incr moved
    }
  }
  puts "Fence buffers moved to their nets: $moved"
}
