source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] eco_changed.tcl]

# The ECO's routed layout on sign-off's extraction of it, before repair
eco_freeze_trunks
eco_record_pins
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    set_dont_touch [get_nets [$net getName]]
  }
}
utl::info FLW 1120 "ECO repair: timing after the ECO's route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_extraction

# SLEW AND CAPACITANCE
# Each AND-OR ahead of a release 1.0 D pin stands at its register, so the
# read term of ERROR_TAG reaches 23 of them across the register block: on
# the first repaired layout sign-off read 0.379 ns of slew at their inputs
# at SS (limit 0.32). Repair buffers such nets and resizes only within a
# footprint.
repair_design -slew_margin 10 -cap_margin 5 -match_cell_footprint -verbose
estimate_parasitics -placement
read_extraction

# SETUP AND HOLD
# Release 1.0 cells keep their places and footprints: setup repair takes
# same-footprint swaps and new buffers but removes no buffer, and hold
# repair adds delay cells.
repair_timing -setup -setup_margin 10 -match_cell_footprint -skip_buffer_removal -max_passes 2000 -verbose
# The resizer keeps no consistent parasitics across its calls here (EST-0104
# in the first run of this stage): estimate and read them again
estimate_parasitics -placement
read_extraction
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -setup_margin 5 -match_cell_footprint -skip_buffer_removal \
  -max_passes 2000 -verbose
set variant [file tail $::env(RESULTS_DIR)]
mend_hold 10 ${variant}_hold_mend
eco_place 1

estimate_parasitics -placement
read_extraction
utl::info FLW 1121 "ECO repair: timing after repair, before the route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb

eco_route_changed

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
