set block [ord::get_db_block]

# The port behind a clock net through buffers alone, or nothing
proc buffered_root { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# SRAM CLOCKS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that drives its nearest ungated leaf buffer's driver. The SRAM is then
# clocked about one buffer stage ahead of the registers around it, and that
# early clock carries most of the 50 ps hold at its inputs; repair covers
# the rest. Hung on a tree net directly, three SRAM pins had slowed one
# branch to a 700 ps slew.
set db [ord::get_db]
set sram_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set leaf 0
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]] } {
      set leaf 1
      break
    }
  }
  if { $leaf } {
    lappend leaf_buffers $inst
  }
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name original
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest "NULL"
  set best 1e18
  foreach buffer $leaf_buffers {
    if { [buffered_root [[$buffer findITerm A] getNet]] != $original } {
      continue
    }
    lassign [[$buffer findITerm A] getAvgXY] found bx by
    set distance [expr { abs($bx - $x) + abs($by - $y) }]
    if { $distance < $best } {
      set best $distance
      set nearest $buffer
    }
  }
  if { $nearest == "NULL" } {
    utl::error FLW 971 "$name: no ungated leaf buffer on $original"
  }
  set source [[$nearest findITerm A] getNet]
  set upper [net_driver $source]
  if { $upper != "NULL" && [string match BUF* [[$upper getMaster] getName]] } {
    set source [[$upper findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 972 "$name: clock buffer on [$source getName]"
  incr index
}
detailed_placement
global_connect

# REMOVAL AT THE RELEASE FLOPS IN SHIFT
# In shift, test_mode hands rst_n and presetn straight to the release flops'
# clears, and the shift constraints time them as inputs with no minimum delay
# against clocks that reach the flops through the whole tree. The functional
# constraints, with which the flow repairs, bound the resets by a maximum
# delay alone, so repair cannot see this check. Sign-off found removal short
# by up to 16 ps (runs 10, 11). Six BUFx2 ahead of each pair of clears add
# about 90 ps at the slow corner and 50 ps at the fast one; recovery had more
# than 1 ns to spare.
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach reset { u_core_reset u_apb_reset } {
  set clears {}
  foreach inst [$block getInsts] {
    if { [string match "${reset}.release_q*" [$inst getName]] && [$inst findITerm RESETN] != "NULL" } {
      lappend clears [$inst findITerm RESETN]
    }
  }
  if { [llength $clears] != 2 } {
    utl::error FLW 973 "expected the two clears of ${reset}.release_q, found [llength $clears]"
  }
  set net [[lindex $clears 0] getNet]
  lassign [[lindex $clears 0] getAvgXY] found x y
  for { set stage 0 } { $stage < 6 } { incr stage } {
    set buffer [odb::dbInst_create $block $delay_master ${reset}_release_delay$stage]
    set output [odb::dbNet_create $block ${reset}_release_delayed$stage]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach clear $clears {
    $clear disconnect
    $clear connect $net
  }
}
detailed_placement
global_connect

# CONSTRAINTS AGAINST THE BUILT TREE
# Port budgets count from the registers' mean arrival, so the constraints
# are read again now. Scan enable and test mode stay free, so that repair
# also sees the shift paths' hold.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

# TIMING REPAIR AT BOTH CORNERS
# Global routing repairs again with its own parasitics.
source [file join [file dirname [info script]] repair_bounds.tcl]
estimate_parasitics -placement
# The flow's own tree script sets the platform's dont-use list, and this
# stage's script must set it itself. Hold repair alone may use the HB4xp67
# delay cell.
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK SLEW AT THE REGISTERS
# Leaf nets whose registers see more than 50 ps of estimated clock slew at
# the slow corner are split (clock_split.tcl), three times, so that a half that is
# still slow is split again. On run 12's tree, 216 of 1,848 leaf nets were
# over 50 ps; sign-off then found 134 register clock pins over its 60 ps at
# TT, and the ECO's split on the routed wires (at 70 ps) came too late for
# timing repair to see it (run 14).
source [file join [file dirname [info script]] clock_split.tcl]
foreach pass { 1 2 3 } {
  set split_nets [split_leaf_nets 50]
  utl::info FLW 974 "Clock slew, pass $pass: [llength $split_nets] leaf nets split"
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
repair_timing_helper -setup
report_checks -path_delay max -fields {fanout cap slew} -digits 1
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB4xp67_ASAP7_75t_*]
report_checks -path_delay min -fields {fanout cap slew} -digits 1
detailed_placement
global_connect
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
