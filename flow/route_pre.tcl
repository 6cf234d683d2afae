source [file join [file dirname [info script]] supply_connect.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]

# CLOCK TRUNKS FIRST
# routed alone in their own session (trunk_route.tcl)
import_trunks $::env(RESULTS_DIR)/5_1_trunks.tcl
# Pin access is found for every net while the trunks are still plain nets:
# the router writes the access points of all pins at its end, and with the
# trunks held (special) and no pin access before, that write stopped with a
# crash (signal 11 in updateDbAccessPoints) after the route had reached zero
# violations.
pin_access

# The flow's routing step reads the global routes from the guides before it
# routes. Read with the trunks held, that crashed the global router (signal
# 11 in mergeSegments, run 12), so they are read while the trunks are still
# plain nets.
if { ![grt::have_routes] } {
  utl::error FLW 994 "No global routes in the guides"
}
hold_trunks
