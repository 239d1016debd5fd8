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

# M8 and M9 carry power only: 1.6 um a rail at a 4.8 um pitch covers a third
# of each layer per rail
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.800 -pitch 4.80  -offset 0.800
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 4.80  -offset 0.800

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays above M6 break the cut spacing of the deck (V6
# and V7 at 45 nm, V8 on the GDS check), so the cut pitch is given here
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---- Macro grids --------------------------------------------------------------

# The SRAM supply pins are M4 stripes under the core grid's M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [list $::env(TABLE_MACRO) $::env(DELAY_MACRO)] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
