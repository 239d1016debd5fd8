# ============================================================================
# finish.tcl    Fill and the results of a route step
# ============================================================================

# Reads the DEF of the route step's last pass in a session of its own,
# checks antennas, places fill, and writes the step's database, DEF and
# SPEF.
source $::env(PROJECT_ROOT)/flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BUILD)/$::env(ROUTE_FROM).def
set block [ord::get_db_block]
set stem $::env(ECO_BUILD)/$::env(ROUTE_TO)


check_antennas -report_file $reports/$::env(ROUTE_TO).antenna.rpt

# DEF carries no global connection rules, so the grid's are given again
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $stem.odb
write_def $stem.def

# Extraction reorders the wires in memory, so it follows the saved database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
