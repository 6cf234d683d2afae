source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
source [file join [file dirname [info script]] rules.tcl]
set block [ord::get_db_block]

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

# TIMING REPAIR ON THE ROUTED PARASITICS
remove_fillers
global_route -start_incremental
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 2000 -verbose
repair_timing -hold -hold_margin 5 -max_passes 2000 -verbose
detailed_placement
global_connect

set changed 0
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [net_pins $net] } {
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
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
