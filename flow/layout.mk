# Settings from the clock tree to the GDS. The stages up to placement read
# config.mk alone, so a change here never reruns them.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# Timing is repaired in cts_post.tcl, once the constraints are read again
# against the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 20 ps on estimated and global-route parasitics: the
# first routed layout lost up to 36 ps of hold between global routing and
# sign-off's extraction (run 10).
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/supply_connect.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# DETAILED ROUTE
# Its limits are in route.mk.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/supply_connect.tcl

# The flow unsets SDC_FILE after synthesis; cts_post.tcl reads it again.
export FUNC_SDC_FILE := $(FUNC_SDC)
