# CONSTRAINTS OF ONE MODE FOR THE HAND-OFF
# The mode's constraints source the sign-off tool's port-budget helper, which
# the integrator does not have. They are read here against the final layout
# and its extraction, and written back as plain SDC: the budgets then stand
# as delays against a register clock pin (-reference_pin), with the helper
# and every Tcl expression resolved. The parasitics come first, since the
# helper picks its reference from the built tree's timing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
set sdc $::env(VIEWS_DIR)/rosefinch_pfs_$::env(VIEWS_MODE).sdc
write_sdc -no_timestamp -digits 4 $sdc
set file [open $sdc]
set text [read $file]
close $file
if { [string first "source " $text] >= 0 || [string first "signoff" $text] >= 0 } {
  utl::error FLW 963 "$sdc still names the sign-off tool"
}
utl::info FLW 962 "Constraints of mode $::env(VIEWS_MODE) written to $sdc"
