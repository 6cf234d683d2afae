# OPENING OF THE ECO STAGES (eco.tcl, eco_fix.tcl)
# The routed database of the stage's input, the cells, the sign-off
# extraction and the constraints, and the procedures of the ECO stages.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# CELLS
# The flow's own stage scripts set the platform's dont-use list, and a run
# script must set it itself: without it, run 14's repair_design drove long
# wires with HB1xp67 (wire35413, 32 fF against 23). Hold repair alone may
# use the HB4xp67 delay cell.
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS AND CONSTRAINTS (eco_common.tcl)
# Every net is estimated from placement first, so that repair estimates the
# nets that it makes: with the extraction alone, run 14's repair timed its
# new nets without wires and left 60 pins over the slew limit, such as 16
# clock-gate scan enables on one BUFx2.
estimate_parasitics -placement
source [file join [file dirname [info script]] eco_common.tcl]
read_constraints
source [file join [file dirname [info script]] rules.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]
set block [ord::get_db_block]
