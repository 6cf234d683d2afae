source $::env(SCRIPTS_DIR)/load.tcl

# DATABASE
# ABSTRACT_SOURCE names an earlier stage for trial views. Those are timed on
# placement parasitics and are no hand-off.
set stage 6_final
if { [env_var_exists_and_non_empty ABSTRACT_SOURCE] } {
  set stage $::env(ABSTRACT_SOURCE)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)
file mkdir $views

# FUNCTIONAL CONSTRAINTS WITHOUT PORT DRIVERS AND LOADS
# The timing model keeps the ports' driving cells and loads. A BUFx2 on clk
# would add its delay to the insertion and to every arc, one on a data input
# to its setup time, and the 5 fF to each input pin's capacitance, although
# the parent times its own drivers and loads. set_drive 0 does not take a
# driving cell away, so the constraints are read with both commands turned
# off.
rename set_driving_cell {}
proc set_driving_cell { args } {}
rename set_load {}
proc set_load { args } {}
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
# Source latency is the parent's
set_clock_latency -source 0 [all_clocks]

# PARASITICS
source $::env(LAYER_PARASITICS_FILE)
if { $stage == "6_final" } {
  read_spef $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# LIBERTY, ONE CORNER A SESSION
# With both corners loaded, the fast model takes the slow corner's clock to
# output. The arcs count from the clock ports, so they include the block's
# own insertion delay, which the clock pins' clock tree path arcs also give.
set corner [lindex $::env(CORNERS) 0]
set kit_corner [dict get { WC SS BC FF } $corner]
set liberty $views/rosefinch_pfs_$kit_corner.lib
write_timing_model -library_name rosefinch_pfs_$kit_corner -cell_name [$block getName] $liberty

# The model lists the supply pins as plain inputs. They are written again as
# pg_pin groups, as in a macro's Liberty, so that the signal pins are
# exactly the netlist's ports.
set file [open $liberty]
set text [read $file]
close $file
set voltages {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER {
      set type primary_power
      set volts $::env(${corner}_VOLTAGE)
    }
    GROUND {
      set type primary_ground
      set volts 0
    }
    default {
      continue
    }
  }
  lappend voltages "  voltage_map($name, $volts);"
  set start [string first "    pin(\"$name\") \{" $text]
  set end [string first "    \}\n" $text $start]
  if { $start < 0 || $end < 0 } {
    utl::error FLW 948 "No pin $name in $liberty"
  }
  set group "    pg_pin($name) \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}\n"
  set text [string replace $text $start [expr { $end + 5 }] $group]
}
if { ![regsub {\n(  nom_voltage[^\n]*)\n} $text "\n\\1\n[join $voltages \n]\n" text] } {
  utl::error FLW 947 "No nom_voltage in $liberty"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file

# The other views do not depend on the corner
if { $corner != "WC" } {
  exit
}

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $views/rosefinch_pfs.v

# LEF ABSTRACT
# The writer covers every used layer with one obstruction over the die. On
# M6 and M7 that would close the reserved tracks, so those two layers are
# written again as strips between openings. An opening is the reserved
# blockage widened by the layer's spacing on each side, which is where the
# block's wires on the neighbouring tracks end, and leaves room for one
# chip wire on the track.
set bloated $::env(OBJECTS_DIR)/rosefinch_pfs_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

proc um { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

set strips {}
foreach { layer_name axis } { M6 y M7 x } {
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set openings {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] != $layer } {
      continue
    }
    if { $axis == "y" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] } {
      lappend openings [list [expr { [$box yMin] - $spacing }] [expr { [$box yMax] + $spacing }]]
    } elseif { $axis == "x" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
      lappend openings [list [expr { [$box xMin] - $spacing }] [expr { [$box xMax] + $spacing }]]
    }
  }
  if { [llength $openings] == 0 } {
    utl::error FLW 941 "No reserved $layer_name blockage across the die"
  }

  if { $axis == "y" } {
    lassign [list [$die yMin] [$die yMax] [$die xMin] [$die xMax]] start end across_low across_high
  } else {
    lassign [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] start end across_low across_high
  }
  set rects {}
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening from to
    if { $from > $start } {
      lappend rects [list $start $from]
    }
    set start [expr { max($start, $to) }]
  }
  if { $start < $end } {
    lappend rects [list $start $end]
  }

  set lines {}
  foreach rect $rects {
    lassign $rect from to
    if { $axis == "y" } {
      set corners [list $across_low $from $across_high $to]
    } else {
      set corners [list $from $across_low $to $across_high]
    }
    set words {}
    foreach value $corners offset [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]] {
      lappend words [um [expr { $value - $offset }]]
    }
    lappend lines "     RECT  [join $words] ;"
  }
  dict set strips $layer_name $lines
  utl::info FLW 942 "LEF abstract: [llength $openings] reserved $layer_name tracks left open,\
    [llength $rects] obstruction strips"
}

# The writer's M6 and M7 obstructions are replaced by the strips
set input [open $bloated]
set output [open $views/rosefinch_pfs.lef w]
set section ""
set layer_name ""
set replaced 0
while { [gets $input line] >= 0 } {
  set words [regexp -inline -all {\S+} $line]
  if { $words == "OBS" } {
    set section obs
  } elseif { $section == "obs" && [lindex $words 0] == "LAYER" } {
    set layer_name [lindex $words 1]
    if { [dict exists $strips $layer_name] } {
      continue
    }
  } elseif { $section == "obs" && $words == "END" } {
    dict for { name lines } $strips {
      puts $output "    LAYER $name ;"
      puts $output [join $lines \n]
    }
    set section ""
    set replaced 1
  } elseif { $section == "obs" && [dict exists $strips $layer_name] } {
    continue
  }
  puts $output $line
}
close $input
close $output
if { !$replaced } {
  utl::error FLW 943 "No obstruction section in $bloated"
}

# SCAN DEF
# Each chain is followed from its scan_in port to its scan_out port. Between
# two flops the scan path may pass buffers from stitching and repair, which
# can drive functional loads too, so only scan inputs and scan_out ports
# count as the next stage.
proc scan_successors { net } {
  set nets [list $net]
  set found {}
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDF* $master] && [[$iterm getMTerm] getName] == "SI" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^(BUF|HB|INV)} $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]
set chains {}
set chained [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members {}
  set next [scan_successors [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while { [llength $next] == 1 && [lindex $next 0 0] == "flop" } {
    set flop [lindex $next 0 1]
    if { [dict exists $chained $flop] } {
      utl::error FLW 946 "Scan chain $chain: [$flop getName] is reached twice"
    }
    dict set chained $flop $chain
    lappend members [$flop getName]
    set next [scan_successors [[$flop findITerm QN] getNet]]
  }
  if { $next != [list [list port "scan_out\[$chain\]"]] } {
    set reached {}
    foreach { kind object } [join $next] {
      lappend reached [expr { $kind == "flop" ? [$object getName] : $object }]
    }
    utl::error FLW 944 "Scan chain $chain: after [llength $members] flops the scan path reaches\
      [llength $reached] stages ([join $reached {, }]), not scan_out\[$chain\] alone"
  }
  lappend chains $members
  utl::info FLW 945 "Scan chain $chain: [llength $members] flops"
}

set scan_def [open $views/rosefinch_pfs_scan.def w]
puts $scan_def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;\n"
puts $scan_def "SCANCHAINS $chain_count ;"
set chain 0
foreach members $chains {
  puts $scan_def "  - chain$chain\n    + START PIN scan_in\[$chain\]\n    + ORDERED"
  foreach member $members {
    puts $scan_def "      $member ( IN SI ) ( OUT QN )"
  }
  puts $scan_def "    + STOP PIN scan_out\[$chain\] ;"
  incr chain
}
puts $scan_def "END SCANCHAINS\n\nEND DESIGN"
close $scan_def
