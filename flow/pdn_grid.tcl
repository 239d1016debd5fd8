# ============================================================================
# pdn_grid.tcl    Power grid of dpc_lane, rails to the M9 mesh
# ============================================================================

# ---- Connections --------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid ----------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Layer     width   spacing  pitch   offset
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 1.000

# M8 and M9 carry power only. Straps are at the layer's widest (2 um), with
# the 1 um spacing that the LEF asks of long wide wires, which gives each
# rail a third of the layer
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 0.800
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 0.800

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays above M6 break the cut spacing of the deck (V6
# and V7 at 45 nm, V8 on the GDS check), so the cut pitch is given here
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---- Macro grids --------------------------------------------------------------

# The SRAM supply pins are M4 stripes across the macro, alternating every
# 0.384 um. The core grid's M5 straps reach only one or two of each rail over
# a macro, so each macro gets its own straps on M5 to M7, at every crossing
# with a via, up to the core grid's M8. Eight M5 pairs stand 1 um and more
# from either edge, so the pin edge stays free in both orientations. M6 runs
# at four times the pin pitch, which leaves tracks for signals to cross.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [list $::env(TABLE_MACRO) $::env(DELAY_MACRO)] -halo {1.0 1.0 1.0 1.0}

# Layer     width   spacing  pitch   offset
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.264 -pitch 0.768 -offset 1.000 -number_of_straps 8
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 1.248 -pitch 3.072 -offset 0.400
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 1.000

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch {0.078 0.078}
