# ============================================================================
# scan_replace.tcl    Plain flops to scan flops, chains left unstitched
# ============================================================================

# OpenROAD's scan_replace does not work on ASAP7, so each flop is rebuilt as
# its SDFH (SDFL) twin by hand. The twins have only QN: a QN flop keeps its
# polarity as it is, and a Q flop gets an inverter at D so QN gives Q's value.
# Until the chains are stitched, SE is on scan_en and SI on the flop's own QN,
# which keeps every input driven without a tie net across the whole core.

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0
set inverted    0

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QN?x\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFF([HL])Q(N?)x(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge polarity drive vt
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set name   [$inst getName]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr {$polarity eq "N" ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  if {$polarity eq "N"} {
    [$scan findITerm D] connect $data
  } else {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_$vt] ${name}_d_inverter]
    set data_n [odb::dbNet_create $block ${name}_d_n]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $data_n
    [$scan findITerm D] connect $data_n
    incr inverted
  }
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN]  connect $output
  [$scan findITerm SE]  connect $scan_enable
  [$scan findITerm SI]  connect $output
  incr swapped
}

puts "Scan flops: $swapped swapped, $inverted of them with an inverter at D"
