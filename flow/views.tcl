source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# HAND-OFF VIEWS, ONE CORNER A SESSION
# With several corners loaded, the fast view takes the slow corner's clock
# to output, so each corner is written alone. The timing model would count
# the ports' driving cells into every arc, so they are taken out, and the
# source latency is left to the parent.
set corner [lindex $::env(CORNERS) 0]
set views $::env(VIEWS_DIR)
file mkdir $views
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/rosefinch_pfs_$corner.lib
if { $corner == "WC" } {
  write_abstract_lef -bloat_occupied_layers $views/rosefinch_pfs.lef
}
