set failures 0
set project [file dirname [file dirname [file normalize [info script]]]]

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass { message } {
  puts "PASS $message"
}

proc finish { } {
  global failures
  if { $failures > 0 } {
    puts "check_floorplan: $failures failures"
    exit 1
  }
  puts "check_floorplan: all checks passed"
  exit 0
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# TARGETS
set target_utilization 0.52
set utilization_tolerance 0.015
set target_aspect 4.5
set aspect_tolerance 0.02
set min_channel 14.0
set rob_channel 20.0
set channel_tolerance 1.0
set signal_layers { M1 M2 M3 M4 M5 M6 M7 }
set supply_layers { M8 M9 }

# INPUTS
# CHECK_DB names the placed database. The floorplan database beside it and
# flow/config.mk are the defaults for the other two.
if { ![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)] } {
  fail "placed database not given or missing (CHECK_DB)"
  finish
}
set placed_db $::env(CHECK_DB)
set floorplan_db [file join [file dirname $placed_db] 2_1_floorplan.odb]
if { [info exists ::env(CHECK_FLOORPLAN_DB)] } {
  set floorplan_db $::env(CHECK_FLOORPLAN_DB)
}
set config [file join $project flow config.mk]
if { [info exists ::env(CHECK_CONFIG)] } {
  set config $::env(CHECK_CONFIG)
}
foreach file [list $floorplan_db $config] {
  if { ![file exists $file] } {
    fail "input missing: $file"
    finish
  }
}

# FLOW SETTINGS
set settings [dict create]
set handle [open $config]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??:?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $handle
proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    fail "flow setting $name is not in the configuration"
    return ""
  }
  return [dict get $settings $name]
}
if { [setting TARGET_UTILIZATION] != "" && abs([setting TARGET_UTILIZATION] - $target_utilization) > 1e-6 } {
  fail "TARGET_UTILIZATION is [setting TARGET_UTILIZATION], not $target_utilization"
}
if { [setting TARGET_ASPECT] != "" && abs([setting TARGET_ASPECT] - $target_aspect) > 1e-6 } {
  fail "TARGET_ASPECT is [setting TARGET_ASPECT], not $target_aspect"
}
if { [setting MIN_CHANNEL] != "" && [setting MIN_CHANNEL] < $min_channel } {
  fail "MIN_CHANNEL is [setting MIN_CHANNEL], below $min_channel um"
}
# The platform sets M2 to M7 for routing unless the configuration says otherwise.
set max_layer M7
if { [dict exists $settings MAX_ROUTING_LAYER] } {
  set max_layer [dict get $settings MAX_ROUTING_LAYER]
}
if { $max_layer ni $signal_layers } {
  fail "MAX_ROUTING_LAYER $max_layer is not a signal layer"
} else {
  pass "signal routing up to $max_layer"
}

# UTILIZATION AT THE FLOORPLAN
set floorplan [odb::dbDatabase_create]
if { [catch { odb::read_db $floorplan $floorplan_db } message] } {
  fail "cannot read $floorplan_db: $message"
  finish
}
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in { CORE_WELLTAP ENDCAP } } {
    continue
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
}
set core [$block getCoreArea]
set utilization [expr { $area / ([$core dx] * double([$core dy])) }]
if { abs($utilization - $target_utilization) > $utilization_tolerance } {
  fail [format "utilization at the floorplan %.1f%%, target %.0f%%" \
    [expr { 100 * $utilization }] [expr { 100 * $target_utilization }]]
} else {
  pass [format "utilization at the floorplan %.1f%%" [expr { 100 * $utilization }]]
}
odb::dbDatabase_destroy $floorplan

# PLACED DATABASE
if { [catch { read_db $placed_db } message] } {
  fail "cannot read $placed_db: $message"
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set aspect [expr { double([$die dx]) / [$die dy] }]
if { abs($aspect - $target_aspect) > $aspect_tolerance } {
  fail [format "die aspect %.3f:1, target %.1f:1" $aspect $target_aspect]
} else {
  pass [format "die %.2f x %.2f um, aspect %.3f:1, core %.2f x %.2f um" \
    [um [$die dx]] [um [$die dy]] $aspect [um [$core dx]] [um [$core dy]]]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 11 } {
  fail "[llength $macros] macros, expected 11"
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] \
      && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Pin edge of a macro: the side of its footprint that its signal pins touch.
proc pin_edge { inst } {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] == [$box xMin] } { return west }
    if { [$pin xMax] == [$box xMax] } { return east }
    if { [$pin yMin] == [$box yMin] } { return south }
    if { [$pin yMax] == [$box yMax] } { return north }
  }
  return none
}

# Pins on the tracks of the routing layer that reaches them.
proc pins_on_track { inst } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set edge [pin_edge $inst]
  if { $edge in { west east } } {
    set grid [$block findTrackGrid [$tech findLayer M4]]
    set tracks [$grid getGridY]
  } else {
    set grid [$block findTrackGrid [$tech findLayer M5]]
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set step [expr { [lindex $tracks 1] - $origin }]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } } {
      continue
    }
    set pin [$iterm getBBox]
    if { $edge in { west east } } {
      set center [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    } else {
      set center [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    }
    if { ($center - $origin) % $step != 0 } {
      return 0
    }
  }
  return 1
}

set banks {}
set queue_low ""
set queue_high ""
set tracker ""
foreach inst $macros {
  set name [$inst getName]
  if { [regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> index] } {
    lappend banks [list $index $inst]
  } elseif { [string match *u_queue_lo* $name] } {
    set queue_low $inst
  } elseif { [string match *u_queue_hi* $name] } {
    set queue_high $inst
  } elseif { [string match *u_tracker* $name] } {
    set tracker $inst
  }
  if { ![pins_on_track $inst] } {
    fail "$name has pins off the routing tracks"
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]

# Reorder buffer row: mirrored pairs facing a shared channel, back to back
if { [llength $banks] == 8 } {
  set row_bottom [[[lindex $banks 0] getBBox] yMin]
  set row_top [[[lindex $banks 0] getBBox] yMax]
  for { set index 0 } { $index < 8 } { incr index } {
    set bank [lindex $banks $index]
    set box [$bank getBBox]
    set expected [expr { $index % 2 == 0 ? "east" : "west" }]
    if { [pin_edge $bank] != $expected } {
      fail "bank $index has its pins on the [pin_edge $bank] edge, expected $expected"
    }
    if { [$box yMin] != $row_bottom } {
      fail "bank $index is not in the row"
    }
    if { $index % 2 == 1 } {
      set gap [um [expr { [$box xMin] - [[[lindex $banks [expr { $index - 1 }]] getBBox] xMax] }]]
      if { abs($gap - $rob_channel) > $channel_tolerance } {
        fail [format "pair %d channel %.2f um, expected %.0f um" [expr { $index / 2 }] $gap $rob_channel]
      }
    } elseif { $index > 0 } {
      set gap [um [expr { [$box xMin] - [[[lindex $banks [expr { $index - 1 }]] getBBox] xMax] }]]
      if { $gap < 0 || ($gap > 0 && $gap < $min_channel) } {
        fail [format "pairs %d and %d stand %.2f um apart" [expr { $index / 2 - 1 }] [expr { $index / 2 }] $gap]
      }
    }
  }
  set row_center [expr { ($row_bottom + $row_top) / 2.0 }]
  set core_center [expr { ([$core yMin] + [$core yMax]) / 2.0 }]
  if { abs([um [expr { $row_center - $core_center }]]) > 0.5 } {
    fail [format "reorder buffer row center %.2f um from the core center" [um [expr { $row_center - $core_center }]]]
  }
  set row_left [[[lindex $banks 0] getBBox] xMin]
  set row_right [[[lindex $banks 7] getBBox] xMax]
  set west_share [expr { double($row_left - [$core xMin]) / [$core dx] }]
  if { $west_share < 0.20 || $west_share > 0.35 || $row_right != [$core xMax] } {
    fail [format "reorder buffer row spans %.1f to %.1f um, not the east three quarters" \
      [um $row_left] [um $row_right]]
  } else {
    pass [format "reorder buffer row %.1f to %.1f um (east %.0f%%), mirrored pairs, centered" \
      [um $row_left] [um $row_right] [expr { 100 * (1 - $west_share) }]]
  }
} else {
  fail "[llength $banks] reorder buffer banks, expected 8"
}

# West quarter SRAMs
if { $queue_low == "" || $queue_high == "" || $tracker == "" } {
  fail "descriptor queue or tracker SRAM missing"
} else {
  if { [pin_edge $queue_low] != "east" || [pin_edge $queue_high] != "west" } {
    fail "descriptor SRAMs do not face each other"
  }
  set gap [um [expr { [[$queue_high getBBox] xMin] - [[$queue_low getBBox] xMax] }]]
  if { abs($gap - $rob_channel) > $channel_tolerance } {
    fail [format "descriptor pair channel %.2f um" $gap]
  }
  if { [[$queue_high getBBox] xMax] > $row_left } {
    fail "descriptor SRAMs are not west of the reorder buffer row"
  }
  if { [pin_edge $tracker] != "east" } {
    fail "tracker SRAM pins face [pin_edge $tracker], not east into the west quarter"
  }
  set below [um [expr { [[$tracker getBBox] yMin] - [$core yMin] }]]
  if { $below < $min_channel || [[$tracker getBBox] xMax] > $row_left } {
    fail [format "tracker SRAM not at the south side of the west quarter (%.2f um above the core edge)" $below]
  }
  pass "descriptor pair faces a shared channel, tracker SRAM faces east"
}

# KEEP-OUTS
# No row reaches into the halo of a macro or into a narrow channel, so that
# no cell can be legalized there. Cells of the globally placed database still
# overlap the halos, so they are not judged.
set halo_x [expr { round([setting MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([setting MACRO_ROWS_HALO_Y] * $dbu) }]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }] "halo of [$inst getName]"]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "narrow channel"]
}
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2 what
    if { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 } {
      if { $intruders < 5 } {
        fail "row [$row getName] reaches into the $what"
      }
      incr intruders
    }
  }
}
if { $intruders > 0 } {
  fail "$intruders rows in macro keep-outs"
} else {
  pass "no row in the macro halos or narrow channels ([llength $keepouts] keep-outs)"
}

# PINS
set sides {
  {^noc_} south
  {^(lmem_|sem_)} north
  {^(apb_|clk$|rst_n$|pclk$|presetn$|test_mode$|scan_)} west
}
set positions [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { $layer ni $signal_layers } {
    fail "pin $name on $layer"
  }
  if { [$box yMin] == [$die yMin] } {
    set side south
  } elseif { [$box yMax] == [$die yMax] } {
    set side north
  } elseif { [$box xMin] == [$die xMin] } {
    set side west
  } elseif { [$box xMax] == [$die xMax] } {
    set side east
  } else {
    set side inside
  }
  set expected none
  foreach { pattern edge } $sides {
    if { [regexp $pattern $name] } {
      set expected $edge
      break
    }
  }
  if { $side != $expected } {
    fail "pin $name on the $side edge, expected $expected"
  }
  dict set positions $name [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order along the edges
proc coordinate { name axis } {
  global positions
  if { ![dict exists $positions $name] } {
    return ""
  }
  return [lindex [dict get $positions $name] [expr { $axis == "x" ? 0 : 1 }]]
}
proc bus_in_order { name width axis } {
  set last -1
  for { set bit 0 } { $bit < $width } { incr bit } {
    set position [coordinate "$name\[$bit\]" $axis]
    if { $position == "" || $position <= $last } {
      fail "$name is not in bit order along its edge at bit $bit"
      return
    }
    set last $position
  }
}
bus_in_order noc_rsp_data 256 x
bus_in_order lmem_wr_data 256 x
bus_in_order noc_req_flit 64 x
bus_in_order scan_in 16 y
bus_in_order apb_pwdata 32 y
set request_end 0
set data_start [$die xMax]
dict for { name position } $positions {
  if { [string match noc_req_* $name] } {
    set request_end [expr { max($request_end, [lindex $position 0]) }]
  }
  if { [string match noc_rsp_data* $name] } {
    set data_start [expr { min($data_start, [lindex $position 0]) }]
  }
}
if { $request_end >= $data_start } {
  fail "the NoC request pins are not at the west end of the south edge"
}
set semaphore_end 0
set memory_start [$die xMax]
dict for { name position } $positions {
  if { [string match sem_* $name] } {
    set semaphore_end [expr { max($semaphore_end, [lindex $position 0]) }]
  }
  if { [string match lmem_* $name] } {
    set memory_start [expr { min($memory_start, [lindex $position 0]) }]
  }
}
if { $semaphore_end >= $memory_start } {
  fail "the semaphore pins are not at the west end of the north edge"
}
set clock_y [coordinate clk y]
if { $clock_y == "" || abs([um [expr { $clock_y - [$die dy] / 2 }]]) > 2.0 } {
  fail "clk is not at mid-height on the west edge"
}
pass "[dict size $positions] signal pins checked for edge, layer and order"

# SCAN FLOPS
set scan 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    incr scan
  } elseif { [regexp {^DFFH} $master] } {
    incr plain
    if { $plain <= 5 } {
      fail "[$inst getName] is a plain flop ($master)"
    }
  }
}
if { $scan == 0 } {
  fail "no scan flops"
} elseif { $plain > 0 } {
  fail "$plain plain flops left beside $scan scan flops"
} else {
  pass "$scan scan flops, no plain flop without asynchronous reset (chains are stitched later)"
}

# SUPPLY LAYERS AND RESERVED TRACKS
# Straps only on M8 and M9, rails only on M1. Any other supply metal is a via
# pad or jog of at most one micron and keeps clear of the reserved tracks by
# the layer's spacing.
set reserved_tracks [dict create]
foreach layer_name { M6 M7 } {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $layer_name == "M6" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  dict set reserved_tracks $layer_name [list $origin [expr { 4 * ([lindex $tracks 1] - $origin) }] \
    [expr { [$layer getWidth] / 2 + [$layer getSpacing] }]]
}
proc reserved_track_near { layer_name low high } {
  global reserved_tracks
  lassign [dict get $reserved_tracks $layer_name] origin period keep
  set first [expr { int(floor(double($low - $keep - $origin) / $period)) }]
  set last [expr { int(ceil(double($high + $keep - $origin) / $period)) }]
  for { set index $first } { $index <= $last } { incr index } {
    set track [expr { $origin + $index * $period }]
    if { $high > $track - $keep && $low < $track + $keep } {
      return 1
    }
  }
  return 0
}
set misplaced 0
set on_reserved 0
set shapes 0
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        set boxes [$via getBoxes]
      } else {
        set x 0
        set y 0
        set boxes [list $box]
      }
      foreach shape $boxes {
        set layer [$shape getTechLayer]
        if { [$layer getType] != "ROUTING" } {
          continue
        }
        incr shapes
        set name [$layer getName]
        set x1 [expr { $x + [$shape xMin] }]
        set x2 [expr { $x + [$shape xMax] }]
        set y1 [expr { $y + [$shape yMin] }]
        set y2 [expr { $y + [$shape yMax] }]
        set length [expr { max($x2 - $x1, $y2 - $y1) }]
        if { $name ni $supply_layers && $name != "M1" && $length > $dbu } {
          if { $misplaced < 5 } {
            fail [format "supply shape of %.2f um on %s at (%.3f, %.3f)" [um $length] $name [um $x1] [um $y1]]
          }
          incr misplaced
        }
        if { $name == "M6" && [reserved_track_near M6 $y1 $y2] \
          || $name == "M7" && [reserved_track_near M7 $x1 $x2] } {
          if { $on_reserved < 5 } {
            fail [format "supply shape on a reserved %s track at (%.3f, %.3f)" $name [um $x1] [um $y1]]
          }
          incr on_reserved
        }
      }
    }
  }
}
if { $misplaced == 0 && $on_reserved == 0 && $shapes > 0 } {
  pass "$shapes supply shapes: straps on M8 and M9 only, none near a reserved track"
} elseif { $shapes == 0 } {
  fail "no supply shapes"
}
set obstructions 0
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] in { M6 M7 } } {
    incr obstructions
  }
}
if { $obstructions == 0 } {
  fail "the reserved M6 and M7 tracks are not blocked"
} else {
  pass "$obstructions reserved-track blockages on M6 and M7"
}

finish
