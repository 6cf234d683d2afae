source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# PARASITICS
# The sign-off run's own extraction at its slow and fast corners stands in
# for the flow's one SPEF, read for each corner of the flow. flow.mk copies
# them in from the last whole sign-off run.
foreach { corner file } { WC SS BC FF } {
  set spef [file join $::env(RESULTS_DIR) signoff_$file.spef]
  if { ![file exists $spef] } {
    utl::error FLW 981 "ECO: $spef is missing; run a whole sign-off run first"
  }
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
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

# TIMING REPAIR ON THE ROUTED PARASITICS
remove_fillers
global_route -start_incremental

# CLOCK SLEW AT THE REGISTERS
# Sign-off allows 60 ps of clock slew at TT. A leaf net whose registers see
# more than 70 ps at the slow corner is split: the half of its registers
# farther from the driver moves behind a BUFx4 at that half's centre.
# Timing repair below then sees the later clock of those registers.
proc register_clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK"
         && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc worst_clock_slew { sinks } {
  set worst 0
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property { slew_max_rise slew_max_fall } {
      set worst [expr { max($worst, [get_property $pin $property]) }]
    }
  }
  return $worst
}

set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set splits 0
foreach driver [$block getInsts] {
  set master [[$driver getMaster] getName]
  if { [string match ICG* $master] } {
    set output [$driver findITerm GCLK]
  } elseif { [string match clkbuf_leaf* [$driver getName]] } {
    set output [$driver findITerm Y]
  } else {
    continue
  }
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  set sinks [register_clock_sinks $net]
  if { [llength $sinks] < 2 || [worst_clock_slew $sinks] <= 70 } {
    continue
  }
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  set low [lrange $sorted 0 [expr { $half - 1 }]]
  set high [lrange $sorted $half end]
  lassign [$output getAvgXY] found dx dy
  set driver_position [expr { $axis == 1 ? $dx : $dy }]
  set low_end [lindex $low 0 $axis]
  set high_end [lindex $high end $axis]
  set far [expr { abs($high_end - $driver_position) >= abs($driver_position - $low_end) ? $high : $low }]
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    set sum_x [expr { $sum_x + [lindex $sink 1] }]
    set sum_y [expr { $sum_y + [lindex $sink 2] }]
  }
  set name "[$driver getName]_split"
  set buffer [odb::dbInst_create $block $split_master $name]
  set split_net [odb::dbNet_create $block "${name}_clk"]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $split_net
  }
  $buffer setLocation [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
  $buffer setPlacementStatus PLACED
  incr splits
}
utl::info FLW 984 "ECO: $splits leaf clock nets split for clock slew"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Slew first: the routed wires left pins over the 320 ps limit that
# repair_design had met on global-route parasitics.
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 2000 -verbose
repair_timing -hold -hold_margin 10 -max_passes 2000 -verbose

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
pin_access
hold_trunks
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
