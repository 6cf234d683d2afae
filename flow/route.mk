# Settings of detailed routing alone. The route stage reads this file, which
# adds them to layout.mk, so a change here reruns no earlier stage.
include $(dir $(lastword $(MAKEFILE_LIST)))layout.mk

# Detailed routing runs to the router's own end, and up to five rounds of
# antenna repair follow it. The kit's technology file carries no antenna
# rules, so the repair finds nothing to do.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The clock trunks are routed alone first and held while the other nets are
# routed (trunk_hold.tcl).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl
