source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# CELLS
# The flow's own stage scripts set the platform's dont-use list, and a run
# script must set it itself: without it, run 14's repair_design drove long
# wires with HB1xp67 (wire35413, 32 fF against 23). Hold repair alone may
# use the HB4xp67 delay cell.
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The sign-off run's own extraction at its slow and fast corners stands in
# for the flow's one SPEF, read for each corner of the flow. flow.mk copies
# them in from the last whole sign-off run. Every net is estimated from
# placement first, so that repair estimates the nets that it makes: with
# the extraction alone, run 14's repair timed its new nets without wires and
# left 60 pins over the slew limit, such as 16 clock-gate scan enables on
# one BUFx2.
estimate_parasitics -placement
# The port budgets count from the registers' mean clock arrival, which the
# constraints written at the tree stage took from that stage's tree. They
# are read again here, ahead of the extraction: with the tree stage's
# reference, run 18's ECO met hold at the scan outputs by its own count,
# and sign-off found 7 of them short by up to 9.6 ps.
# Scan enable and test mode stay free, so that repair also sees the shift
# paths' hold.
proc read_extraction { } {
  foreach { corner file } { WC SS BC FF } {
    set spef [file join $::env(RESULTS_DIR) signoff_$file.spef]
    if { ![file exists $spef] } {
      utl::error FLW 981 "ECO: $spef is missing; run a whole sign-off run first"
    }
    read_spef -corner $corner $spef
  }
}
proc read_constraints { } {
  set ::clock_tree_built 1
  source $::env(FUNC_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_extraction
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}
read_constraints
source [file join [file dirname [info script]] rules.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]
set block [ord::get_db_block]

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

# The clock trunks keep their cells and wires (trunk_hold.tcl). The cells
# on a trunk net also keep their places, since the trunk's wire ends on
# their pins.
set trunk_cells {}
set initial_trunks [lmap net [trunk_nets] { $net getName }]
foreach net [trunk_nets] {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set_dont_touch [get_cells [$inst getName]]
    }
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus FIRM
      lappend trunk_cells $inst
    }
  }
}

# PINS BEFORE THE EDITS
# A net whose pins change or move loses its wires, so that the incremental
# routes redo it; every other net keeps its detailed routing.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    continue
  }
  dict set before [$net getName] [net_pins $net]
}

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

# HOLD LEFT BY REPAIR
# Hold repair can stall on single endpoints and stop with RSZ-0064: after
# the tree of run 18 it stayed at -58 ps on one scan input for over 12,000
# iterations while it mended the others. Each endpoint still under the
# margin gets a delay cell right at its pin, once a round, where its setup
# slack allows it, and the round is timed again.
set delay_cell [lindex [get_lib_cells HB4xp67_ASAP7_75t_L] 0]
set mended 0
for { set round 1 } { $round <= 4 } { incr round } {
  # The paths go stale at the first edit, so their endpoints are read first
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 10] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set count 0
  foreach name $endpoints {
    # An output port's hold is the parent's to mend
    if { [catch { lindex [get_pins $name] 0 } pin] || $pin == "" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [catch { expr { [get_property $pin slack_max] >= 60 } } room] || !$room } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr mended
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
      -buffer_name hold_mend_$mended -net_name hold_mend_${mended}_net
    incr count
  }
  utl::info FLW 979 "ECO: hold round $round, $count delay cells at endpoints under the margin"
  if { $count == 0 } {
    break
  }
}
report_worst_slack -min -digits 1

detailed_placement
global_connect
foreach inst $trunk_cells {
  $inst setPlacementStatus PLACED
}

orfs_write_db $::env(RESULTS_DIR)/6_eco_repaired.odb

# The first ECO route stopped in its second iteration with DRT-1231 (no
# access point) on an SRAM input whose net the edits had not touched, so the
# nets of every SRAM pin are routed again as well.
proc on_macro { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}
set changed 0
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [net_pins $net] || [on_macro $net] } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 980 "ECO: $changed nets to route again"

global_route -end_incremental

# DETAILED ROUTING OF THE CHANGED NETS
# The router also works on the violations that the routed database still
# has, and runs to its own end.
# Pin access is found for every pin first: the router writes the access
# points of all pins at its end, and stopped there (DRT-0300) on the held
# trunks' pins, which it had not seen (run 13).
# The nets between a leaf driver and its delay buffer (clock_balance.tcl)
# drive no register and count as trunks; they are new and routed with the
# other nets.
set new_trunks {}
foreach net [trunk_nets] {
  if { [$net getName] ni $initial_trunks } {
    lappend new_trunks [$net getName]
  }
}
utl::info FLW 987 "ECO: [llength $new_trunks] new clock nets above the leaf level"
pin_access
hold_trunks $new_trunks
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -no_pin_access -verbose 1
release_trunks

# Run 12's route left one short between a trunk's via stack at a driver pin
# and a signal wire on M4, which the router did not count while the trunk was
# held. With the trunks released, a second pass finds and repairs such
# violations.
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc_released.rpt -no_pin_access -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
