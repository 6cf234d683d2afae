source [file join [file dirname [info script]] supply_connect.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]

# CLOCK TRUNKS FIRST
# routed alone in their own session (trunk_route.tcl)
import_trunks $::env(RESULTS_DIR)/5_1_trunks.tcl

# The flow's routing step reads the global routes from the guides before it
# routes. Read with the trunks held, that crashed the global router (signal
# 11 in mergeSegments, run 12), so they are read while the trunks are still
# plain nets.
if { ![grt::have_routes] } {
  utl::error FLW 994 "No global routes in the guides"
}
hold_trunks
