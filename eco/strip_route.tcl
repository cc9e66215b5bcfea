source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
global_connect

# DETAILED ROUTE
# Only the nets that the strip's placement and repair left without wires
# are routed, around the base's wires, with the routed repair's procedure.
# Pins without access found on this database are kept in a file, so that a
# later run of this step unroutes their nets from the start.
set ::eco_procedures_only 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco_repair.tcl]
eco_detailed_route "strip routed" 5_route $::env(RESULTS_DIR)/5_2_route_access.txt

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 977 "Nets are left unrouted after the strip's detailed route."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
