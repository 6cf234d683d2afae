# SUPPLY VIA STACKS
# pdngen drops every stack that touches a reserved M6 or M7 track, and the
# rails lie at every phase of those tracks, so about half of them would stay
# unconnected. The stacks from the rails and the SRAM stripes are built here
# instead, as short staircases: each wire lies on a track of its layer, M6
# and M7 on free tracks only, and an M5 jog carries the stack to the nearest
# free M6 track. Coordinates are in database units.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# TRACK PATTERNS
proc track_pattern { layer_name axis } {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if { $axis == "x" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  return [list [lindex $tracks 0] [expr { [lindex $tracks 1] - [lindex $tracks 0] }]]
}

proc nearest_track { pattern value } {
  lassign $pattern origin step
  return [expr { $origin + round(double($value - $origin) / $step) * $step }]
}

# Tracks of M6 or M7 in [low, high] whose index is not a multiple of four,
# nearest to reference first.
proc free_tracks { pattern low high reference } {
  lassign $pattern origin step
  set first [expr { int(ceil(double($low - $origin) / $step)) }]
  set last [expr { int(floor(double($high - $origin) / $step)) }]
  set found {}
  for { set index $first } { $index <= $last } { incr index } {
    if { $index % 4 != 0 } {
      set track [expr { $origin + $index * $step }]
      lappend found [list [expr { abs($track - $reference) }] $track]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# The kit's VIA12 reaches 2 nm beyond the 18 nm rail on M1, and the
# detailed router cannot clear the corner spacing that this leaves to the
# cells' M1 pins. The rail via keeps its M1 inside the rail. It has two cuts
# along the rail, 18 nm apart (V1.S.1), under an M2 bar that reaches 5 nm
# beyond them (V1.M2.EN.2): the router offers only single-cut vias at cell
# pins, and with one cut it took this via for 46,248 signal connections,
# where its M1 lacks the enclosure of V1.M1.EN.1 (run 12). The second cut
# also halves the rail via's resistance.
set ::rail_via [$block findVia rail_via12]
if { $::rail_via == "NULL" } {
  set ::rail_via [odb::dbVia_create $block rail_via12]
  odb::dbBox_create $::rail_via [$tech findLayer M1] -27 -9 27 9
  odb::dbBox_create $::rail_via [$tech findLayer V1] -27 -9 -9 9
  odb::dbBox_create $::rail_via [$tech findLayer V1] 9 -9 27 9
  odb::dbBox_create $::rail_via [$tech findLayer M2] -32 -9 32 9
}

set ::m3 [track_pattern M3 x]
set ::m4 [track_pattern M4 y]
set ::m5 [track_pattern M5 x]
set ::m6 [track_pattern M6 y]
set ::m7 [track_pattern M7 x]

# STRAPS BY NET
foreach net_name { VDD VSS } {
  dict set straps $net_name,M8 {}
  dict set straps $net_name,M9 {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getWireShapeType] != "STRIPE" } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer == "M8" } {
        dict lappend straps $net_name,M8 [list [$box yMin] [$box yMax]]
      } elseif { $layer == "M9" } {
        dict lappend straps $net_name,M9 [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Where the stack can end at (x, y): M8 if a strap of its own net holds the
# M8 via, M9 if the M8 pad keeps clear of every strap, else none. A pad
# beside a strap of its own net is as much a spacing error as one beside the
# other net's: runs 12 and 14 had 16 M8.S.1 markers where pads lay 32 nm
# from a strap of their net.
proc stack_top { straps net y } {
  foreach span [dict get $straps $net,M8] {
    lassign $span low high
    if { $y - 40 >= $low && $y + 40 <= $high } {
      return M8
    }
  }
  foreach owner { VDD VSS } {
    foreach span [dict get $straps $owner,M8] {
      lassign $span low high
      if { $y + 60 > $low && $y - 60 < $high } {
        return none
      }
    }
  }
  return M9
}

proc add_wire { swire layer_name x1 y1 x2 y2 } {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbSBox_create $swire $layer [expr { min($x1, $x2) }] [expr { min($y1, $y2) }] \
    [expr { max($x1, $x2) }] [expr { max($y1, $y2) }] STRIPE
}

# Wire along a track: half width across it, at least the minimum length along it.
proc add_track_wire { swire layer_name direction track from to half extension length } {
  set low [expr { min($from, $to) - $extension }]
  set high [expr { max($from, $to) + $extension }]
  if { $high - $low < $length } {
    set middle [expr { ($low + $high) / 2 }]
    set low [expr { $middle - $length / 2 }]
    set high [expr { $low + $length }]
  }
  if { $direction == "horizontal" } {
    add_wire $swire $layer_name $low [expr { $track - $half }] $high [expr { $track + $half }]
  } else {
    add_wire $swire $layer_name [expr { $track - $half }] $low [expr { $track + $half }] $high
  }
}

proc add_via { swire via_name x y } {
  if { $via_name == "rail_via12" } {
    odb::dbSBox_create $swire $::rail_via $x $y STRIPE
  } else {
    odb::dbSBox_create $swire [[[ord::get_db] getTech] findVia $via_name] $x $y STRIPE
  }
}

# OCCUPANCY
# Stacks of neighbouring rails can reach the same M7 track. Their tops (V5
# to V8 and the M8 pad) keep two M6 tracks apart, and M5 pieces on one track
# either join or keep 0.1 um apart, which the deck's cut and end-of-line
# spacings need.
set ::tops [dict create]
set ::m5_pieces [dict create]

proc m5_span { y4 y6 } {
  set low [expr { min($y4, $y6) - 27 }]
  set high [expr { max($y4, $y6) + 27 }]
  if { $high - $low < 84 } {
    set middle [expr { ($low + $high) / 2 }]
    set low [expr { $middle - 42 }]
    set high [expr { $low + 84 }]
  }
  return [list $low $high]
}

proc stack_fits { net x5 y4 y6 x7 } {
  dict for {column levels} $::tops {
    if { abs($column - $x7) >= 250 } {
      continue
    }
    foreach level $levels {
      if { abs($level - $y6) < 128 } {
        return 0
      }
    }
  }
  lassign [m5_span $y4 $y6] low high
  if { [dict exists $::m5_pieces $x5] } {
    foreach piece [dict get $::m5_pieces $x5] {
      lassign $piece other_low other_high other_net
      if { $other_net != $net && $low < $other_high + 100 && $high > $other_low - 100 } {
        return 0
      }
    }
  }
  return 1
}

# From V4 at (x5, y4) up through M5 to the free M6 track y6, across M6 to the
# free M7 track x7, and up to the top layer.
proc upper_stack { swire x5 y4 y6 x7 top } {
  set net [[$swire getNet] getName]
  dict lappend ::tops $x7 $y6
  lassign [m5_span $y4 $y6] low high
  if { [dict exists $::m5_pieces $x5] } {
    foreach piece [dict get $::m5_pieces $x5] {
      lassign $piece other_low other_high
      if { $low < $other_high + 100 && $high > $other_low - 100 } {
        set low [expr { min($low, $other_low) }]
        set high [expr { max($high, $other_high) }]
      }
    }
  }
  dict lappend ::m5_pieces $x5 [list $low $high $net]

  add_via $swire VIA45 $x5 $y4
  add_wire $swire M5 [expr { $x5 - 12 }] $low [expr { $x5 + 12 }] $high
  add_via $swire VIA56 $x5 $y6
  add_track_wire $swire M6 horizontal $y6 $x5 $x7 16 27 70
  add_via $swire VIA67 $x7 $y6
  add_track_wire $swire M7 vertical $x7 $y6 $y6 16 27 70
  add_via $swire VIA78 $x7 $y6
  if { $top == "M9" } {
    add_track_wire $swire M8 horizontal $y6 $x7 $x7 20 95 190
    add_via $swire VIA89 $x7 $y6
  }
}

# From the rail at y through M2, M3 and M4 to V4.
proc rail_stack { swire x7 y y6 top } {
  set x3 [nearest_track $::m3 $x7]
  set x5 [nearest_track $::m5 $x7]
  set y4 [nearest_track $::m4 $y]
  add_via $swire rail_via12 $x3 $y
  add_track_wire $swire M2 horizontal $y $x3 $x3 9 32 64
  add_via $swire VIA23 $x3 $y
  add_track_wire $swire M3 vertical $x3 $y $y4 9 17 40
  add_via $swire VIA34 $x3 $y4
  add_track_wire $swire M4 horizontal $y4 $x3 $x5 12 23 84
  upper_stack $swire $x5 $y4 $y6 $x7 $top
}

# Free M6 tracks near y, within reach, at which the stack can end, with the
# layer it ends on; the nearest first.
proc stack_levels { straps net y reach } {
  set levels {}
  foreach y6 [free_tracks $::m6 [expr { $y - $reach }] [expr { $y + $reach }] $y] {
    set top [stack_top $straps $net $y6]
    if { $top != "none" } {
      lappend levels [list $y6 $top]
    }
  }
  return $levels
}

# The first level at which a stack from (x5, y4) to the M7 track x7 fits
proc fitting_level { net levels x5 y4 x7 } {
  foreach level $levels {
    if { [stack_fits $net $x5 $y4 [lindex $level 0] $x7] } {
      return $level
    }
  }
  return {}
}

set stacks 0
set missed 0

# RAILS TO THE M9 STRAPS
# Two stacks, 0.32 um apart, where a rail crosses a strap of its net. A
# third one at each crossing lowered the estimated drop by a tenth only.
set ::per_crossing 2

proc crossing_stacks { swire net_name y4 low high centre levels rail_y } {
  set placed {}
  foreach x7 [free_tracks $::m7 $low $high $centre] {
    if { [llength $placed] == $::per_crossing } {
      break
    }
    set apart 1
    foreach other $placed {
      if { abs($x7 - $other) < 320 } {
        set apart 0
      }
    }
    if { !$apart } {
      continue
    }
    set x5 [nearest_track $::m5 $x7]
    set level [fitting_level $net_name $levels $x5 $y4 $x7]
    if { $level == {} } {
      continue
    }
    lassign $level y6 top
    if { $rail_y == "none" } {
      upper_stack $swire $x5 $y4 $y6 $x7 $top
    } else {
      rail_stack $swire $x7 $rail_y $y6 $top
    }
    lappend placed $x7
  }
  return [llength $placed]
}

foreach net_name { VDD VSS } {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach rail_swire [$net getSWires] {
    foreach box [$rail_swire getWires] {
      if { [$box isVia] || [$box getWireShapeType] != "FOLLOWPIN" } {
        continue
      }
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set y4 [nearest_track $::m4 $y]
      set levels [stack_levels $straps $net_name $y 600]
      set count 0
      foreach span [dict get $straps $net_name,M9] {
        lassign $span left right
        set low [expr { max($left, [$box xMin]) + 200 }]
        set high [expr { min($right, [$box xMax]) - 200 }]
        if { $low > $high } {
          continue
        }
        incr count [crossing_stacks $swire $net_name $y4 $low $high \
          [expr { ($left + $right) / 2 }] $levels $y]
      }
      incr stacks $count
      if { $count == 0 } {
        incr missed
      }
    }
  }
}

# SRAM STRIPES
# Stripes along x meet the M9 straps that cross the macro, with two stacks
# at each crossing. A macro narrower than the strap pitch can miss the straps
# of one net, and stripes along y (the turned tracker SRAM) never meet them,
# so those stripes climb to the M8 straps of their net instead.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni { POWER GROUND } } {
      continue
    }
    set net_name [[$iterm getNet] getName]
    set swire [odb::dbSWire_create [$iterm getNet] ROUTED]
    set stripes {}
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      lappend stripes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    foreach stripe $stripes {
      lassign $stripe x1 y1 x2 y2
      if { $x2 - $x1 > $y2 - $y1 } {
        set y4 [nearest_track $::m4 [expr { ($y1 + $y2) / 2 }]]
        if { $y4 - 12 < $y1 || $y4 + 12 > $y2 } {
          incr y4 [expr { $y4 < ($y1 + $y2) / 2 ? [lindex $::m4 1] : -[lindex $::m4 1] }]
        }
        set placed 0
        set levels [stack_levels $straps $net_name $y4 600]
        foreach span [dict get $straps $net_name,M9] {
          lassign $span left right
          set low [expr { max($left, $x1) + 200 }]
          set high [expr { min($right, $x2) - 200 }]
          if { $low > $high } {
            continue
          }
          incr placed [crossing_stacks $swire $net_name $y4 $low $high \
            [expr { ($left + $right) / 2 }] $levels none]
        }
        incr stacks $placed
        if { $placed == 0 } {
          # One stack every 4 um along the stripe to an M8 strap of its net
          foreach span [dict get $straps $net_name,M8] {
            lassign $span low high
            set inside [free_tracks $::m6 [expr { max($low + 40, $y4 - 600) }] \
              [expr { min($high - 40, $y4 + 600) }] $y4]
            if { $inside == {} } {
              continue
            }
            set y6 [lindex $inside 0]
            for { set x [expr { $x1 + 400 }] } { $x < $x2 - 400 } { incr x 4000 } {
              set x7 [lindex [free_tracks $::m7 $x [expr { $x + 256 }] $x] 0]
              set x5 [nearest_track $::m5 $x7]
              if { [stack_fits $net_name $x5 $y4 $y6 $x7] } {
                upper_stack $swire $x5 $y4 $y6 $x7 M8
                incr placed
                incr stacks
              }
            }
          }
        }
      } else {
        set x5 [nearest_track $::m5 [expr { ($x1 + $x2) / 2 }]]
        if { $x5 - 23 < $x1 || $x5 + 23 > $x2 } {
          incr x5 [expr { $x5 < ($x1 + $x2) / 2 ? [lindex $::m5 1] : -[lindex $::m5 1] }]
        }
        set placed 0
        foreach span [dict get $straps $net_name,M8] {
          lassign $span low high
          set inside [free_tracks $::m6 [expr { max($low + 40, $y1 + 100) }] \
            [expr { min($high - 40, $y2 - 100) }] [expr { ($low + $high) / 2 }]]
          if { $inside == {} } {
            continue
          }
          set y6 [lindex $inside 0]
          set x7 [lindex [free_tracks $::m7 [expr { $x5 - 64 }] [expr { $x5 + 64 }] $x5] 0]
          if { [stack_fits $net_name $x5 $y6 $y6 $x7] } {
            upper_stack $swire $x5 $y6 $y6 $x7 M8
            incr placed
            incr stacks
          }
        }
      }
      if { $placed == 0 } {
        incr missed
      }
    }
  }
}

utl::info FLW 950 "Supply via stacks: $stacks placed, $missed rails or stripes without a stack"
