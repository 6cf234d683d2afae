source [file join [file dirname [info script]] supply_connect.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]

# CLOCK TRUNKS FIRST
route_trunks_alone [list -output_drc $::env(REPORTS_DIR)/5_route_trunks_drc.rpt -verbose 1]
hold_trunks
