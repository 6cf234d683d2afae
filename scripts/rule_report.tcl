set lines {}
set results {}
set failed 0

proc say { text } {
  global lines
  puts $text
  lappend lines $text
}

proc finish { } {
  global lines failed results
  say ""
  say [format "%-44s %12s  %s" rule violations checked]
  foreach result $results {
    lassign $result title count checked
    say [format "%-44s %12s  %s" $title $count $checked]
  }
  say ""
  if { $failed } {
    say "RULES FAIL"
  } else {
    say "RULES PASS"
  }
  if { [info exists ::env(REPORT_OUT)] && $::env(REPORT_OUT) != "" } {
    file mkdir [file dirname $::env(REPORT_OUT)]
    set handle [open $::env(REPORT_OUT) w]
    puts $handle [join $lines "\n"]
    close $handle
  }
  exit [expr { $failed ? 1 : 0 }]
}

proc stop { message } {
  global failed
  say "FAIL $message"
  set failed 1
  finish
}

# One line per rule for the summary, and up to five offenders under it.
proc judge { title count checked offenders } {
  global results failed
  lappend results [list $title $count $checked]
  if { $count != 0 } {
    set failed 1
  }
  foreach offender [lrange $offenders 0 4] {
    say "  $offender"
  }
  if { [llength $offenders] > 5 } {
    say "  ... [expr { [llength $offenders] - 5 }] more"
  }
}

proc um { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

# INPUTS
foreach name { REPORT_DB REPORT_OUT } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
if { ![file exists $::env(REPORT_DB)] } {
  stop "database $::env(REPORT_DB) not found"
}
if { [catch { read_db $::env(REPORT_DB) } message] } {
  stop "cannot read $::env(REPORT_DB): $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
say "Manufacturability rules of [$block getName] in $::env(REPORT_DB)"

# RULE A: PLACEMENT PADDING
# Scan flops, clock gates and cells with five or more signal pins need one
# free site on each side. The padding is a placement rule, and fill goes
# into every empty site after placement, so fill and decap cells (class
# CORE SPACER) are not counted as neighbours. Taps are.
say ""
say "(a) one free site beside scan flops, clock gates and cells with five or more signal pins"
set cpp [expr { round(0.054 * $dbu) }]
set rows [$block getRows]
if { [llength $rows] == 0 } {
  stop "the database has no rows"
}
set site_width [[[lindex $rows 0] getSite] getWidth]
if { $site_width != $cpp } {
  stop "site width [um $site_width] um differs from the CPP of 0.054 um"
}

proc padded { master } {
  set name [$master getName]
  if { [string match SDF* $name] || [string match ICG* $name] } {
    return 1
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } {
      incr signals
    }
  }
  return [expr { $signals >= 5 }]
}

set padded_masters [dict create]
set cells_by_row [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_SPACER" } {
    continue
  }
  if { ![dict exists $padded_masters $master] } {
    dict set padded_masters $master [padded $master]
  }
  if { [$inst getPlacementStatus] in { NONE UNPLACED } } {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  dict lappend cells_by_row [$box yMin] \
    [list [$box xMin] [$box xMax] [dict get $padded_masters $master] $inst]
}
if { $unplaced > 0 } {
  stop "$unplaced standard cells are not placed, so padding cannot be judged"
}

set crowded {}
set padded_count 0
dict for { y cells } $cells_by_row {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  set reach -1
  set reach_inst ""
  for { set index 0 } { $index < $count } { incr index } {
    lassign [lindex $cells $index] left right pad inst
    if { $pad } {
      incr padded_count
      set sides {}
      if { $reach_inst != "" && $left - $reach < $site_width } {
        lappend sides "west [$reach_inst getName] at [um [expr { $left - $reach }]] um"
      }
      if { $index + 1 < $count } {
        lassign [lindex $cells [expr { $index + 1 }]] next_left next_right next_pad next_inst
        if { $next_left - $right < $site_width } {
          lappend sides "east [$next_inst getName] at [um [expr { $next_left - $right }]] um"
        }
      }
      if { $sides != {} } {
        lappend crowded "[$inst getName] ([[$inst getMaster] getName]) at\
          ([um $left], [um $y]): [join $sides {, }]"
      }
    }
    if { $right > $reach } {
      set reach $right
      set reach_inst $inst
    }
  }
}
judge "(a) padding beside padded cells" [llength $crowded] "$padded_count padded cells" $crowded

# RULE B: RESERVED TRACKS
# Every fourth M6 and M7 track, counted from the first track of the
# database's grid, is reserved. The integration notes, section Reserved
# tracks, put them at 0.016 + 0.256 k um from the die origin. A shape blocks
# a reserved track when it comes closer to the track's center line than half
# the wire width plus the minimum spacing, where a chip wire on the track
# would break the spacing rule. Shapes on the neighbouring tracks end exactly
# at that distance and pass.
say ""
say "(b) every fourth M6 and M7 track clear of the block's metal"
set documented_offset [expr { round(0.016 * $dbu) }]
set documented_pitch [expr { round(0.064 * $dbu) }]
set phase_errors {}
foreach { layer_name axis } { M6 y M7 x } {
  set layer [$tech findLayer $layer_name]
  if { $layer == "NULL" || [$block findTrackGrid $layer] == "NULL" } {
    stop "no $layer_name track grid in the database"
  }
  set grid [$block findTrackGrid $layer]
  if { $axis == "y" } {
    set patterns [$grid getNumGridPatternsY]
    set die_origin [$die yMin]
    set die_end [$die yMax]
  } else {
    set patterns [$grid getNumGridPatternsX]
    set die_origin [$die xMin]
    set die_end [$die xMax]
  }
  if { $patterns != 1 } {
    stop "the $layer_name grid has $patterns track patterns across its direction, expected one"
  }
  if { $axis == "y" } {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  if { $count < 4 || $origin + ($count - 1) * $pitch > $die_end } {
    stop "the $layer_name track grid ($count tracks from [um $origin] um) does not fit the die"
  }
  if { $origin - $die_origin != $documented_offset || $pitch != $documented_pitch } {
    lappend phase_errors "$layer_name tracks at $axis = [um [expr { $origin - $die_origin }]] + n x\
      [um $pitch] um, documented 0.016 + n x 0.064 um"
  }
  set keep [expr { [$layer getWidth] / 2 + [$layer getSpacing] }]
  set last [expr { ($count - 1) / 4 }]
  dict set reserved $layer_name [list $axis $origin [expr { 4 * $pitch }] $last $keep [$layer getWidth]]
  say "  $layer_name reserved at $axis = [um [expr { $origin - $die_origin }]] + [um [expr { 4 * $pitch }]] k um,\
    k = 0 to $last ([expr { $last + 1 }] tracks), keep-out [um $keep] um each side of the center line"
}

# Reserved track hit by a shape spanning low to high across the track
# direction, or -1.
proc reserved_hit { layer_name low high } {
  global reserved
  lassign [dict get $reserved $layer_name] axis origin period last keep
  set first [expr { max(0, int(ceil(double($low - $keep - $origin) / $period))) }]
  set final [expr { min($last, int(floor(double($high + $keep - $origin) / $period))) }]
  for { set index $first } { $index <= $final } { incr index } {
    set track [expr { $origin + $index * $period }]
    if { $high > $track - $keep && $low < $track + $keep } {
      return $track
    }
  }
  return -1
}

set hits {}
set shapes 0
proc check_box { layer_name x1 y1 x2 y2 what } {
  global reserved hits shapes
  if { ![dict exists $reserved $layer_name] } {
    return
  }
  incr shapes
  if { [lindex [dict get $reserved $layer_name] 0] == "y" } {
    set track [reserved_hit $layer_name $y1 $y2]
  } else {
    set track [reserved_hit $layer_name $x1 $x2]
  }
  if { $track >= 0 } {
    lappend hits "$what on $layer_name at ([um $x1], [um $y1]) to ([um $x2], [um $y2]),\
      reserved track at [um $track] um"
  }
}

# Metal of a via at (x, y), on the reserved layers only.
set via_boxes [dict create]
proc check_via { via x y what } {
  global via_boxes
  if { ![dict exists $via_boxes $via] } {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if { $layer_name in { M6 M7 } } {
        lappend boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set via_boxes $via $boxes
  }
  foreach box [dict get $via_boxes $via] {
    lassign $box layer_name x1 y1 x2 y2
    check_box $layer_name [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }] \
      "$what via [$via getName]"
  }
}

# Signal wires
set routed_nets 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  incr routed_nets
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        check_via $via $x $y "net [$net getName]"
      } else {
        set layer_name [[$shape getTechLayer] getName]
        if { $layer_name in { M6 M7 } } {
          check_box $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            "wire of net [$net getName]"
        }
      }
    }
  }
}

# Supply and other special wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        check_via $via $x $y "special net [$net getName]"
      } else {
        check_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          "special wire of [$net getName]"
      }
    }
  }
}

# Block pins and metal fill
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        "pin [$bterm getName]"
    }
  }
}
foreach fill [$block getFills] {
  set box [$fill getRect]
  check_box [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "fill"
}

# Cell and macro geometry
# No master of the kit has shapes on M6 or M7. Should one appear, its whole
# outline is taken as its metal on that layer.
set upper_masters [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set layers {}
    foreach obstruction [$master getObstructions] {
      lappend layers [[$obstruction getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    foreach layer_name { M6 M7 } {
      if { $layer_name in $layers } {
        dict lappend upper_masters $master $layer_name
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [dict exists $upper_masters $master] } {
    set box [$inst getBBox]
    foreach layer_name [dict get $upper_masters $master] {
      check_box $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] "outline of [$inst getName]"
    }
  }
}

# Blockages that reserve the tracks
set unblocked {}
foreach layer_name { M6 M7 } {
  lassign [dict get $reserved $layer_name] axis origin period last keep width
  set blocked [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] != $layer_name } {
      continue
    }
    if { $axis == "y" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] } {
      dict set blocked [expr { ([$box yMin] + [$box yMax]) / 2 }] [$box getDY]
    } elseif { $axis == "x" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
      dict set blocked [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box getDX]
    }
  }
  for { set index 0 } { $index <= $last } { incr index } {
    set track [expr { $origin + $index * $period }]
    if { ![dict exists $blocked $track] || [dict get $blocked $track] < $width } {
      lappend unblocked "reserved $layer_name track at $axis = [um $track] um has no blockage over the die"
    }
  }
}

set track_problems [concat $phase_errors $unblocked $hits]
judge "(b) shapes on reserved M6 and M7 tracks" [llength $track_problems] \
  "$shapes M6 and M7 shapes, $routed_nets routed nets" $track_problems

# RULE C: CLOCK TRUNKS
# The clock network is followed from the clk and pclk ports through
# buffers, inverters and clock gates. A net of it that drives no register
# or SRAM clock pin is a trunk net. Its wires must lie on M6 and M7, apart
# from vias and from pieces on other layers that stay within access_reach
# of one of its pins, which is room to climb from a cell pin or the port
# to a free M6 track.
say ""
say "(c) clock trunks above the leaf level only on M6 and M7"
set access_reach [expr { round(1.0 * $dbu) }]
set trunk_layers { M6 M7 }

proc tree_cell { master } {
  if { [string match ICG* [$master getName]] } {
    return gate
  }
  if { [$master isBlock] } {
    return ""
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in { POWER GROUND } } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      incr outputs
    }
  }
  if { $inputs == 1 && $outputs == 1 } {
    return buffer
  }
  return ""
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

set trunks {}
set leaves 0
foreach clock { clk pclk } {
  set bterm [$block findBTerm $clock]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    stop "clock port $clock not found"
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set kind [tree_cell $master]
      if { $kind == "gate" && [[$iterm getMTerm] getName] == "CLK" || $kind == "buffer" } {
        set next [output_net $inst]
        if { $next != "NULL" } {
          lappend queue $next
        }
      } elseif { [[$iterm getMTerm] getSigType] == "CLOCK" } {
        incr sinks
      }
    }
    if { $sinks > 0 } {
      incr leaves
    } else {
      lappend trunks $net
    }
  }
}

if { $routed_nets == 0 } {
  say "  not judged: the database has no routed wires"
  lappend results [list "(c) clock trunks off M6 and M7" "not judged" "no routed wires"]
  set failed 1
} elseif { $trunks == {} } {
  say "  not judged: the clock network has no net above the leaf level, so the tree is not built"
  lappend results [list "(c) clock trunks off M6 and M7" "not judged" "$leaves leaf nets, no trunk"]
  set failed 1
} else {
  set offenders {}
  set pieces 0
  foreach net $trunks {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      lappend offenders "net [$net getName] is not routed"
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          continue
        }
        incr pieces
        set layer_name [[$shape getTechLayer] getName]
        if { $layer_name in $trunk_layers } {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        set access 0
        foreach pin $pins {
          lassign $pin u1 v1 u2 v2
          if { $x1 >= $u1 - $access_reach && $x2 <= $u2 + $access_reach \
            && $y1 >= $v1 - $access_reach && $y2 <= $v2 + $access_reach } {
            set access 1
            break
          }
        }
        if { !$access } {
          lappend offenders "net [$net getName]: [um [expr { max($x2 - $x1, $y2 - $y1) }]] um on $layer_name\
            at ([um $x1], [um $y1]) to ([um $x2], [um $y2])"
        }
      }
    }
  }
  say "  [llength $trunks] trunk nets and $leaves leaf nets, pin access within [um $access_reach] um"
  judge "(c) clock trunks off M6 and M7" [llength $offenders] \
    "[llength $trunks] trunk nets, $pieces pieces" $offenders
}

finish
