# CLOCK TRUNKS ROUTED ALONE
# A session of its own ahead of the route stage (trunk_hold.tcl): the trunks
# are routed on the global route's database with M3 to M5 blocked but around
# their pins, and their wires are written to 5_1_trunks.tcl, which the route
# stage reads. The database is not written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] trunk_hold.tcl]
route_trunks_alone [list -output_drc $::env(REPORTS_DIR)/5_route_trunks_drc.rpt -verbose 1]
export_trunks $::env(RESULTS_DIR)/5_1_trunks.tcl
