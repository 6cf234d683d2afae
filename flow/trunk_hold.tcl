# CLOCK TRUNKS HELD ON M6 AND M7
# The detailed router takes the global router's layers as a guide only: in a
# full route it moved 280 short pieces of the trunk nets onto M3 to M5, and
# later routes move them again. So the trunks are routed first and alone, in
# a session of their own (trunk_route.tcl), with M3 to M5 blocked everywhere
# but around their own pins, and written out; the route stage reads their
# wires back in and holds them as special wires, which the router neither
# moves nor rips up, while the other nets are routed. release_trunks gives
# them back their routed wires.
# The router reads the obstructions only when it first loads the design,
# which pin access does. Until run 29 they were made after pin access, in
# the route stage's own session, and the router never saw them: the trunks
# stepped between M6 tracks on M5 and reached their pins along M2 to M4,
# 817 pieces off M6 and M7 at the route stage's end (run 29). Made before
# pin access they stay in the router's design for the rest of its session,
# so the trunks are routed in a session that routes nothing else.

# Nets of the clock network that drive no register or SRAM clock pin. The
# network is followed from the clock ports through buffers and the clock
# inputs of clock gates.
proc trunk_nets { } {
  set block [ord::get_db_block]
  set trunks {}
  foreach port { clk pclk } {
    set queue [list [[$block findBTerm $port] getNet]]
    while { $queue != {} } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set sinks 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [string match BUF* $master] || ([string match ICG* $master] && $pin == "CLK") } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend queue [$output getNet]
            }
          }
        } elseif { [[$iterm getMTerm] getSigType] == "CLOCK" } {
          incr sinks
        }
      }
      if { $sinks == 0 } {
        lappend trunks $net
      }
    }
  }
  return $trunks
}

# Pin boxes of the given nets, and of the SRAMs' connected pins
proc trunk_pin_boxes { nets } {
  set boxes {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
  }
  return $boxes
}

proc sram_pin_boxes { } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" } {
          lappend boxes [$iterm getBBox]
        }
      }
    }
  }
  return $boxes
}

# Openings around the pins of the given nets, as {x1 y1 x2 y2}: each pin box
# grown by reach, but less where the pin of a net named in narrow and
# another trunk pin are near, so that their openings keep 0.12 um of
# obstruction between them (never below least). The other pin may belong to
# another net: a net had run on M3 between two of its own clock gates through
# the opening of a third gate of another net between them (run 37).
proc trunk_windows { nets reach least narrow } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set apart [expr { round(0.06 * $dbu) }]
  set bucket [expr { 2 * ($reach + $apart) + $dbu }]

  # Pins by bucket
  set pins {}
  set buckets [dict create]
  foreach net $nets {
    set own_narrow [expr { [$net getName] in $narrow }]
    foreach box [trunk_pin_boxes [list $net]] {
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $own_narrow]
      set key [list [expr { [$box xMin] / $bucket }] [expr { [$box yMin] / $bucket }]]
      dict lappend buckets $key [llength $pins]
      lappend pins $pin
    }
  }

  set windows {}
  set index 0
  foreach pin $pins {
    lassign $pin x1 y1 x2 y2 own_narrow
    set grow $reach
    set column [expr { $x1 / $bucket }]
    set row [expr { $y1 / $bucket }]
    foreach dx { -1 0 1 } {
      foreach dy { -1 0 1 } {
        set key [list [expr { $column + $dx }] [expr { $row + $dy }]]
        if { ![dict exists $buckets $key] } {
          continue
        }
        foreach other [dict get $buckets $key] {
          if { $other == $index } {
            continue
          }
          lassign [lindex $pins $other] u1 v1 u2 v2 other_narrow
          if { !$own_narrow && !$other_narrow } {
            continue
          }
          set gap [expr { max($u1 - $x2, $x1 - $u2, $v1 - $y2, $y1 - $v2) }]
          set grow [expr { min($grow, max($least, $gap / 2 - $apart)) }]
        }
      }
    }
    lappend windows [list [expr { $x1 - $grow }] [expr { $y1 - $grow }] \
      [expr { $x2 + $grow }] [expr { $y2 + $grow }]]
    incr index
  }
  return $windows
}

# The boxes grown by reach on each side, as {x1 y1 x2 y2}
proc grow_boxes { boxes reach } {
  lmap box $boxes {
    list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]
  }
}

# Obstructions on the given layers over a region (the die unless given as
# {x1 y1 x2 y2}) but the windows. The region is swept from bottom to top
# between the windows' edges; each band between two edges is cut where
# windows cross it, and bands cut alike are merged, so the windows are
# exact.
proc block_lower_layers { windows layers { region {} } } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if { $region == {} } {
    set die [$block getDieArea]
    set region [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
  lassign $region x_min y_min x_max y_max
  set edges [list $y_min $y_max]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    lappend edges [expr { max($y_min, min($y_max, $y1)) }] [expr { max($y_min, min($y_max, $y2)) }]
  }
  set edges [lsort -integer -unique $edges]
  set pending [lsort -integer -index 1 $windows]
  set next 0
  set active {}
  set band_gaps {}
  set band_bottom $y_min
  set rects {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    while { $next < [llength $pending] && [lindex $pending $next 1] < $top } {
      lappend active [lindex $pending $next]
      incr next
    }
    set still {}
    foreach window $active {
      if { [lindex $window 3] > $bottom } {
        lappend still $window
      }
    }
    set active $still
    set gaps {}
    set x $x_min
    foreach window [lsort -integer -index 0 $active] {
      lassign $window x1 y1 x2 y2
      if { $x1 > $x } {
        lappend gaps [list $x $x1]
      }
      set x [expr { max($x, $x2) }]
    }
    if { $x < $x_max } {
      lappend gaps [list $x $x_max]
    }
    if { $gaps ne $band_gaps } {
      foreach gap $band_gaps {
        lappend rects [list [lindex $gap 0] $band_bottom [lindex $gap 1] $bottom]
      }
      set band_gaps $gaps
      set band_bottom $bottom
    }
  }
  foreach gap $band_gaps {
    lappend rects [list [lindex $gap 0] $band_bottom [lindex $gap 1] $y_max]
  }
  set obstructions {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    foreach layer $layers {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
    }
  }
  return $obstructions
}

# The routed shapes of a net as special wires
proc wire_to_special { net } {
  set swire [odb::dbSWire_create $net ROUTED]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr { [$shape xMin] - [$box xMin] }] \
          [expr { [$shape yMin] - [$box yMin] }] COREWIRE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] COREWIRE
      }
    }
  }
}

# Obstructions on M2 between pins of one trunk net that lie 0.6 to 3 um
# apart: over the box around both pins, grown by 0.1 um, but the windows.
# For the nets named in narrow, pins up to 6 um apart and the box grown by
# 0.2 um.
proc block_m2_between_pins { nets windows { narrow {} } } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set near [expr { round(0.6 * $dbu) }]
  set obstructions {}
  foreach net $nets {
    if { [$net getName] in $narrow } {
      set far [expr { round(6.0 * $dbu) }]
      set margin [expr { round(0.2 * $dbu) }]
    } else {
      set far [expr { round(3.0 * $dbu) }]
      set margin [expr { round(0.1 * $dbu) }]
    }
    set boxes [lmap box [trunk_pin_boxes [list $net]] {
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set count [llength $boxes]
    for { set i 0 } { $i < $count } { incr i } {
      lassign [lindex $boxes $i] ax1 ay1 ax2 ay2
      for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
        lassign [lindex $boxes $j] bx1 by1 bx2 by2
        set gap [expr { max(0, $bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2) }]
        if { $gap < $near || $gap > $far } {
          continue
        }
        set region [list [expr { min($ax1, $bx1) - $margin }] [expr { min($ay1, $by1) - $margin }] \
          [expr { max($ax2, $bx2) + $margin }] [expr { max($ay2, $by2) + $margin }]]
        lassign $region x1 y1 x2 y2
        set local {}
        foreach window $windows {
          lassign $window u1 v1 u2 v2
          if { $u1 < $x2 && $u2 > $x1 && $v1 < $y2 && $v2 > $y1 } {
            lappend local $window
          }
        }
        lappend obstructions {*}[block_lower_layers $local { M2 } $region]
      }
    }
  }
  return $obstructions
}

# Routes the trunks alone, in a session that writes no database: the other
# nets give up their guides, since the router reads every net's guides, and
# become special. route_args are the detailed router's arguments.
proc route_trunks_alone { route_args { narrow {} } { kept {} } } {
  set block [ord::get_db_block]
  set trunks [trunk_nets]
  # Openings in M3 to M5 around each trunk pin leave room for the climb to
  # M6: 0.3 um on M3 and M4, 0.15 um on M5, where the trunks had stepped
  # between M6 tracks inside other trunks' openings. The SRAMs' pins keep an
  # opening on M4, their own layer, for pin access. The rule report allows
  # a trunk 1 um around its own pins. Openings of 0.6 um cut from strips one
  # row high (up to 0.87 um) let the trunks run between neighbouring pins of
  # the same net on M3 and step between M6 tracks on M5 in other trunks' and
  # the SRAMs' openings: 322 pieces at the route stage's end, against 57
  # with these openings and the global route below (trunk session on run
  # 30's global route).
  # M2 stays open over the die, since the cells' pins reach it for their
  # access (obstructions on M2 to M5 over the die but the windows stopped
  # pin access with a crash). Between neighbouring pins of one trunk net,
  # where the trunks had run along M2 from pin to pin just over 1 um (51 of
  # 57 pieces), M2 is blocked but around the pins: 9 pieces (probe).
  # A second session (trunk_route.tcl) narrows the openings of the nets
  # that still ran between their own pins below M6 in the first (narrow),
  # where the openings of neighbouring pins had merged: on M3 up a column
  # of clock gates 0.54 um apart, on M4 along a row of them 0.6 um apart.
  # Narrowed for every trunk net, the session did not converge (37
  # violations from its fourth iteration on, 27 GB; probe).
  set dbu [$block getDbUnitsPerMicron]
  set least [expr { round(0.12 * $dbu) }]
  set windows [trunk_windows $trunks [expr { round(0.3 * $dbu) }] $least $narrow]
  set obstructions [block_lower_layers $windows { M3 }]
  lappend obstructions {*}[block_m2_between_pins $trunks $windows $narrow]
  lappend obstructions {*}[block_lower_layers \
    [trunk_windows $trunks [expr { round(0.15 * $dbu) }] $least $narrow] { M5 }]
  lappend obstructions {*}[block_lower_layers \
    [concat $windows [grow_boxes [sram_pin_boxes] [expr { round(0.3 * $dbu) }]]] { M4 }]
  lappend obstructions {*}[block_kept_pieces $kept]
  utl::info FLW 990 "Clock trunks: [llength $trunks] nets routed alone\
    ([llength $narrow] with narrow openings), [llength $obstructions] obstructions on M2 to M5"
  pin_access
  # The other nets become special after pin access: with them special
  # before it, pin access stopped with a crash (signal 11 in
  # updateDbAccessPoints).
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } || [$net isSpecial] || $net in $trunks } {
      continue
    }
    $net clearGuides
    $net setSpecial
  }
  # The flow's global route gave the trunks guides on M2 to M5 between their
  # pins, which the detailed router followed. Routed again alone on M6 and
  # M7, they get guides below M6 only at their pins. The router's own layers
  # were set when pin access loaded the design and stay M2 to M7.
  foreach net $trunks {
    $net clearGuides
  }
  set_routing_layers -signal M6-M7 -clock M6-M7
  global_route -verbose
  detailed_route {*}$route_args -no_pin_access
  trunk_jogs_to_m7
}

# M5 pieces that the first session kept (trunk_jogs_to_m7), each as
# {net x y_low y_high}, are blocked on M5 in the second: over the piece's
# own M5 track and the next track on each side, and over its length. The
# root's step between two M6 tracks, 0.216 um long at x = 77.388 um inside
# another trunk's opening, found no M7 track there that kept its distances
# (run 34's first attempt): 0.042 um from clktrunk_3_1_clk's line end on
# one, the reserved tracks, and clktrunk_4_2_clk's wires on the others.
# The block ends 0.036 um from a wire on the track after the next, more
# than M5's spacing (0.024 um), so another net's via pad there keeps it.
proc block_kept_pieces { kept } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m5 [$tech findLayer M5]
  set pitch [$m5 getPitch]
  set half [expr { [$m5 getWidth] / 2 }]
  set obstructions {}
  foreach piece $kept {
    lassign $piece name x y_low y_high
    lappend obstructions [odb::dbObstruction_create $block $m5 \
      [expr { $x - $pitch }] [expr { $y_low - $half }] [expr { $x + $pitch }] [expr { $y_high + $half }]]
  }
  return $obstructions
}

# M5 JOGS MOVED TO M7
# Where a trunk steps between two M6 tracks inside another trunk's opening,
# the router takes M5 for the step (five jogs of 0.15 to 0.28 um on run
# 31's global route, at openings of 0.15 um; smaller openings did not
# converge). After the trunks' detailed route each such step, an M5 wire
# more than 1 um from the net's own pins between two vias up to M6 wires,
# is drawn on the nearest M7 track where it keeps its distances: the M5
# wire becomes an M7 wire, its two M5-M6 vias M6-M7 vias, and the M6 wires'
# ends move onto that track.

# Metal on M6 and M7 and cuts on V6: every net's wires and special wires and
# the block's obstructions, as {layer x1 y1 x2 y2 net} (net {} for an
# obstruction).
proc upper_shapes { } {
  set block [ord::get_db_block]
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if { $wire != "NULL" } {
      $iterator begin $wire
      while { [$iterator getNextPath $path] } {
        while { [$iterator getNextShape $path_shape] } {
          set shape [$path_shape cget -shape]
          if { [$shape isVia] } {
            set via [$shape getTechVia]
            if { $via == "NULL" } {
              set via [$shape getVia]
            }
            lappend shapes {*}[via_shapes $via {*}[$shape getViaXY] $name]
          } elseif { [[$shape getTechLayer] getName] in { M6 M7 } } {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
              [$shape xMax] [$shape yMax] $name]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          lappend shapes {*}[via_shapes $via {*}[$box getViaXY] $name]
        } elseif { [[$box getTechLayer] getName] in { M6 M7 } } {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] $name]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] in { M6 M7 V6 } } {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] {}]
    }
  }
  return $shapes
}

# A via's shapes on M6, M7 and V6 at (x, y)
proc via_shapes { via x y name } {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer_name [[$box getTechLayer] getName]
    if { $layer_name in { M6 M7 V6 } } {
      lappend shapes [list $layer_name [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }] $name]
    }
  }
  return $shapes
}

# The first shape of another net (or any cut) too near one of the new
# shapes, or {}. From the technology LEF's M6 and M7 rules: a shape in line
# keeps the end-of-line keep-out (0.048 um ahead of a line end); one beside
# it the spacing (0.032 um) along the run and the corner spacing (0.04 um)
# off it, and on the next track the keep-out off a line end. Cuts on V6
# keep 0.045 um, the sign-off deck's spacing. With only the end-to-end
# spacing (0.04 um) kept in line, run 33's root trunk got a step whose M6
# end stood 0.042 um from another trunk's via pad, and the ECO's route with
# the trunks released rerouted that place on M4 and M5 (run record "Runs 32
# and 33").
proc jog_conflict { shapes net new } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set spacing [expr { round(0.032 * $dbu) }]
  set corner [expr { round(0.04 * $dbu) }]
  set keepout [expr { round(0.048 * $dbu) }]
  set next_track [expr { round(0.0335 * $dbu) }]
  set cut [expr { round(0.045 * $dbu) }]
  foreach shape $new {
    lassign $shape layer_name x1 y1 x2 y2
    foreach other $shapes {
      lassign $other other_layer u1 v1 u2 v2 other_net
      if { $other_layer ne $layer_name || ($other_net eq $net && $layer_name ne "V6") } {
        continue
      }
      set gap_x [expr { max($u1 - $x2, $x1 - $u2) }]
      set gap_y [expr { max($v1 - $y2, $y1 - $v2) }]
      if { $layer_name eq "V6" } {
        set near [expr { $gap_x < $cut && $gap_y < $cut }]
      } else {
        if { $layer_name eq "M6" } {
          set along $gap_x
          set across $gap_y
        } else {
          set along $gap_y
          set across $gap_x
        }
        if { $across < 0 } {
          set near [expr { $along < $keepout }]
        } elseif { $across < $spacing } {
          set near [expr { $along < $corner }]
        } elseif { $across < $next_track } {
          set near [expr { $along >= 0 && $along < $keepout }]
        } else {
          set near 0
        }
      }
      if { $near } {
        set owner [expr { $other_net eq {} ? "an obstruction" : $other_net }]
        return "$layer_name of $owner at ([expr { $u1 / double($dbu) }], [expr { $v1 / double($dbu) }])"
      }
    }
  }
  return {}
}

proc trunk_jogs_to_m7 { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round(1.0 * $dbu) }]
  set search [expr { round(0.2 * $dbu) }]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set half6 [expr { [$m6 getWidth] / 2 }]
  set half7 [expr { [$m7 getWidth] / 2 }]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set via_boxes [lmap box [[$tech findVia VIA67] getBoxes] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set shapes [upper_shapes]
  set moved 0
  set kept 0
  set ::trunk_kept_pieces {}
  foreach net [trunk_nets] {
    set name [$net getName]
    set pins [lmap box [trunk_pin_boxes [list $net]] {
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set paths [trunk_decode [$net getWire]]
    set changed 0
    for { set i 0 } { $i < [llength $paths] } { incr i } {
      lassign [lindex $paths $i] layer_name type rule steps
      if { $layer_name ne "M5" || [llength $steps] != 2 || [lindex $steps 1 0] ne "POINT" } {
        continue
      }
      lassign [lindex $steps 0] kind x y_low
      lassign [lindex $steps 1] kind x_end y_high
      if { $x != $x_end || $y_low == $y_high } {
        continue
      }
      if { $y_low > $y_high } {
        lassign [list $y_high $y_low] y_low y_high
      }
      set own 0
      foreach pin $pins {
        lassign $pin u1 v1 u2 v2
        if { $x >= $u1 - $reach && $x <= $u2 + $reach && $y_low >= $v1 - $reach && $y_high <= $v2 + $reach } {
          set own 1
          break
        }
      }
      if { $own } {
        continue
      }
      # its two vias up to M6 and the M6 wires that end on them
      set vias {}
      set ends {}
      set others 0
      for { set j 0 } { $j < [llength $paths] } { incr j } {
        if { $j == $i } {
          continue
        }
        lassign [lindex $paths $j] path_layer path_type path_rule path_steps
        foreach step $path_steps {
          if { [lindex $step 0] ni { POINT EXT } || [lindex $step 1] != $x
               || [lindex $step 2] ni [list $y_low $y_high] } {
            continue
          }
          if { $path_layer eq "M5" && [lindex $path_steps end] eq {TECH_VIA VIA56} } {
            lappend vias $j
          } elseif { $path_layer eq "M6" && [lindex $path_steps end 0] ne "TECH_VIA" } {
            lappend ends $j
          } else {
            incr others
          }
        }
      }
      set where "([expr { $x / double($dbu) }], [expr { $y_low / double($dbu) }])"
      if { [llength $vias] != 2 || [llength $ends] < 2 || $others } {
        utl::info FLW 967 "Clock trunks: $name keeps its M5 piece at $where, not a step between two M6 wires"
        lappend ::trunk_kept_pieces [list $name $x $y_low $y_high]
        incr kept
        continue
      }
      set candidates {}
      foreach track $tracks {
        if { abs($track - $x) <= $search } {
          lappend candidates [list [expr { abs($track - $x) }] $track]
        }
      }
      set done 0
      foreach candidate [lsort -integer -index 0 $candidates] {
        set x_new [lindex $candidate 1]
        set new [list [list M7 [expr { $x_new - $half7 }] [expr { $y_low - $half7 }] \
          [expr { $x_new + $half7 }] [expr { $y_high + $half7 }]]]
        foreach y [list $y_low $y_high] {
          foreach box $via_boxes {
            lassign $box box_layer x1 y1 x2 y2
            lappend new [list $box_layer [expr { $x_new + $x1 }] [expr { $y + $y1 }] \
              [expr { $x_new + $x2 }] [expr { $y + $y2 }]]
          }
          lappend new [list M6 [expr { min($x, $x_new) - $half6 }] [expr { $y - $half6 }] \
            [expr { max($x, $x_new) + $half6 }] [expr { $y + $half6 }]]
        }
        set conflict [jog_conflict $shapes $name $new]
        if { $conflict ne {} } {
          utl::info FLW 967 "Clock trunks: $name step at $where not on the M7 track at\
            [expr { $x_new / double($dbu) }] um: $conflict"
          continue
        }
        lset paths $i [list M7 ROUTED {} [list [list POINT $x_new $y_low] [list POINT $x_new $y_high]]]
        foreach j $vias {
          set y [lindex $paths $j 3 0 2]
          lset paths $j [list M6 ROUTED {} [list [list POINT $x_new $y] {TECH_VIA VIA67}]]
        }
        foreach j $ends {
          set path_steps [lindex $paths $j 3]
          for { set k 0 } { $k < [llength $path_steps] } { incr k } {
            if { [lindex $path_steps $k 0] in { POINT EXT } && [lindex $path_steps $k 1] == $x
                 && [lindex $path_steps $k 2] in [list $y_low $y_high] } {
              lset path_steps $k 1 $x_new
            }
          }
          lset paths $j 3 $path_steps
        }
        foreach shape $new {
          lappend shapes [list {*}$shape $name]
        }
        utl::info FLW 966 "Clock trunks: $name step on M5 at $where to\
          [expr { $y_high / double($dbu) }] um drawn on M7 at [expr { $x_new / double($dbu) }] um"
        set done 1
        set changed 1
        incr moved
        break
      }
      if { !$done } {
        lappend ::trunk_kept_pieces [list $name $x $y_low $y_high]
        incr kept
      }
    }
    if { $changed } {
      odb::dbWire_destroy [$net getWire]
      trunk_encode [odb::dbWire_create $net] $paths
    }
  }
  utl::info FLW 968 "Clock trunks: $moved steps on M5 drawn on M7, $kept kept"
}

# Trunk nets with a wire below M6 that does not lie within 1 um of one of
# the net's own pins, as the manufacturability rule report judges them, and
# the number of such wires.
proc trunk_offenders { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr { round(1.0 * $dbu) }]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set nets {}
  set pieces 0
  foreach net [trunk_nets] {
    set pins [lmap box [trunk_pin_boxes [list $net]] {
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set off 0
    $iterator begin [$net getWire]
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] || [[$shape getTechLayer] getName] in { M6 M7 } } {
          continue
        }
        set near 0
        foreach pin $pins {
          lassign $pin u1 v1 u2 v2
          if { [$shape xMin] >= $u1 - $reach && [$shape xMax] <= $u2 + $reach
               && [$shape yMin] >= $v1 - $reach && [$shape yMax] <= $v2 + $reach } {
            set near 1
            break
          }
        }
        if { !$near } {
          incr off
        }
      }
    }
    if { $off } {
      lappend nets [$net getName]
      incr pieces $off
    }
  }
  return [list $nets $pieces]
}

# THE TRUNKS' WIRES BETWEEN SESSIONS
# The router writes every wire and via of a net as a path of its own. Each
# path is written as its layer, wire type, width rule and steps, with every
# object by name, and encoded again in the route stage's session.
proc trunk_rule_name { rule } {
  if { $rule == "NULL" } {
    return {}
  }
  return [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
}

proc trunk_decode { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while { 1 } {
    set op [$decoder next]
    switch $op {
      0 {
        if { $path != {} } {
          lappend paths $path
        }
        set path [list [[$decoder getLayer] getName] [$decoder getWireType] {} {}]
      }
      4 {
        lset path 3 end+1 [list POINT {*}[$decoder getPoint]]
      }
      5 {
        lset path 3 end+1 [list EXT {*}[$decoder getPoint_ext]]
      }
      7 {
        lset path 3 end+1 [list TECH_VIA [[$decoder getTechVia] getName]]
      }
      8 {
        # getRect takes output arguments, which Tcl cannot pass: a patch's
        # four offsets are the wire's data from its id on
        set id [$decoder getJunctionId]
        lset path 3 end+1 [list RECT {*}[lmap k { 0 1 2 3 } { $wire getData [expr { $id + $k }] }]]
      }
      9 {
        set iterm [$decoder getITerm]
        lset path 3 end+1 [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lset path 3 end+1 [list BTERM [[$decoder getBTerm] getName]]
      }
      11 {
        lset path 2 [trunk_rule_name [$decoder getRule]]
      }
      12 {
        break
      }
      default {
        utl::error FLW 995 "Clock trunks: [[$wire getNet] getName] has a wire step ($op) that is not written out"
      }
    }
  }
  if { $path != {} } {
    lappend paths $path
  }
  return $paths
}

proc trunk_encode { wire paths } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer_name type rule steps
    set layer [$tech findLayer $layer_name]
    if { $rule != {} } {
      lassign $rule rule_name rule_layer
      set ndr [$block findNonDefaultRule $rule_name]
      if { $ndr == "NULL" } {
        set ndr [$tech findNonDefaultRule $rule_name]
      }
      $encoder newPath $layer $type [$ndr getLayerRule [$tech findLayer $rule_layer]]
    } else {
      $encoder newPath $layer $type
    }
    foreach step $steps {
      set args [lrange $step 1 end]
      switch [lindex $step 0] {
        POINT - EXT { $encoder addPoint {*}$args }
        TECH_VIA { $encoder addTechVia [$tech findVia {*}$args] }
        RECT { $encoder addRect {*}$args }
        ITERM { $encoder addITerm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]] }
        BTERM { $encoder addBTerm [$block findBTerm {*}$args] }
      }
    }
  }
  $encoder end
}

proc export_trunks { file_name } {
  set file [open $file_name w]
  foreach net [trunk_nets] {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      utl::error FLW 991 "Clock trunk [$net getName] is not routed"
    }
    puts $file [list [$net getName] [trunk_decode $wire]]
  }
  close $file
}

proc import_trunks { file_name } {
  set block [ord::get_db_block]
  set file [open $file_name]
  set count 0
  while { [gets $file line] >= 0 } {
    lassign $line name paths
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getWire] != "NULL" } {
      utl::error FLW 996 "Clock trunks: net $name is missing or already routed"
    }
    trunk_encode [odb::dbWire_create $net] $paths
    incr count
  }
  close $file
  if { $count != [llength [trunk_nets]] } {
    utl::error FLW 997 "Clock trunks: $count routed trunk nets read for [llength [trunk_nets]] trunk nets"
  }
  utl::info FLW 989 "Clock trunks: $count routed trunk nets read"
}

# Holds the routed trunks as special wires. Trunk nets named in unrouted
# (made by an ECO) are routed with the other nets instead.
proc hold_trunks { { unrouted {} } } {
  set ::trunk_wires [dict create]
  foreach net [trunk_nets] {
    set wire [$net getWire]
    if { $wire == "NULL" && [$net getName] in $unrouted } {
      continue
    }
    if { $wire == "NULL" } {
      utl::error FLW 991 "Clock trunk [$net getName] is not routed"
    }
    wire_to_special $net
    $wire detach
    $net clearGuides
    dict set ::trunk_wires [$net getName] $wire
    $net setSpecial
  }
  utl::info FLW 993 "Clock trunks: [dict size $::trunk_wires] nets held"
}

# Gives the held trunks their routed wires again
proc release_trunks { } {
  set block [ord::get_db_block]
  dict for {name wire} $::trunk_wires {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
  utl::info FLW 992 "Clock trunks: [dict size $::trunk_wires] nets released"
}
