source [file join [file dirname [info script]] eco_load.tcl]

# NET NAMES
# A net that has an instance's name cannot be written as Verilog. Run 12's
# reset delay buffers gave their output nets their own names, so such nets
# are renamed.
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename ${name}_out
    utl::info FLW 982 "ECO: net $name renamed ${name}_out"
  }
}

# The clock trunks keep their cells, places and wires, and every other net
# its detailed routing unless its pins change (eco_common.tcl)
eco_freeze_trunks
eco_record_pins

# PORT REGISTERS AGAINST THE MEAN (clock_balance.tcl)
# The late branches of the tree take their SLVT twins before the
# incremental global route starts: with it running, the swap of a trunk
# buffer marked the trunk net for a new route, which took its wire away
# (run 24's first attempt stopped with FLW-0991).
source [file join [file dirname [info script]] clock_balance.tcl]
speed_late_branches 40
estimate_parasitics -placement
read_extraction

# TIMING REPAIR ON THE ROUTED PARASITICS
remove_fillers
global_route -start_incremental

# CLOCK SLEW AT THE REGISTERS
# The tree stage splits the leaf nets whose registers see too slow a clock
# on estimated wires; here the same split runs on the routed parasitics.
# Sign-off's extraction has no wires for the new nets, so every net is
# estimated from placement and the extraction read again over it: the new
# nets keep their estimates. Run 14 split 63 nets after reading the
# extraction alone, timed them without wires, and missed hold by 30 ps.
source [file join [file dirname [info script]] clock_split.tcl]
set split_nets [split_leaf_nets 70]
utl::info FLW 984 "ECO: [llength $split_nets] leaf clock nets split for clock slew"
# This runs whether or not a net was split: with none split, repair_design
# stopped with EST-0104 (inconsistent parasitics state) after the single
# estimate and extraction above (run 22).
estimate_parasitics -placement
read_extraction

# Taps still early after the swap are delayed, one stage a pass
foreach pass { 1 2 3 } {
  if { [balance_taps 45] == {} } {
    break
  }
  estimate_parasitics -placement
  read_extraction
}
balance_taps 1e9

# Slew first: the routed wires left pins over the 320 ps limit that
# repair_design had met on global-route parasitics. It keeps 5% of margin,
# since run 18 left 3 pins at 320.6 ps. The nets that the ECO makes are
# estimated as if on M2, the most resistive routing layer: run 19's ECO
# drove 14 clock-gate scan enables over 114 um from one BUFx24 (net37041),
# which met the limit on the platform's average wire and reached 344 ps on
# its routed wire. The constraints are read again, since the SLVT twins and
# the tap delays moved the registers' mean arrival.
set_wire_rc -signal -layer M2
estimate_parasitics -placement
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 5 -cap_margin 5 -verbose
# Timing repair estimates its new nets on the platform's average wire again
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
read_extraction
# Buffer removal merges two nets' global routes, and with the tap delays'
# nets in the incremental route it stopped with GRT-0703 (no segment at a
# pin) at its first move (run 23; run 20 also stopped there). Setup keeps
# 10 ps of margin: run 24's repair met +0.8 ps by its own count, and
# sign-off read -6.5 ps on the same path.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 2000 -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_passes 2000 -verbose

mend_hold 10 hold_mend
eco_place

orfs_write_db $::env(RESULTS_DIR)/6_eco_repaired.odb

eco_route
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
