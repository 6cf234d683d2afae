# CLOCK TRUNKS HELD ON M6 AND M7
# The detailed router takes the global router's layers as a guide only: in a
# full route it moved 280 short pieces of the trunk nets onto M3 to M5, and
# later routes move them again. So the trunks are routed first and alone,
# with M2 to M5 blocked everywhere but around their own pins, and then held
# as special wires, which the router neither moves nor rips up, while the
# other nets are routed. release_trunks gives them back their routed wires.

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

# Obstructions on M2 to M5 over the die, with a window of reach around each
# pin of the given nets, built strip by strip
proc block_lower_layers { nets reach strip } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set windows {}
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    foreach box $boxes {
      lappend windows [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
        [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
    }
  }
  set obstructions {}
  for { set y [$die yMin] } { $y < [$die yMax] } { incr y $strip } {
    set top [expr { min($y + $strip, [$die yMax]) }]
    set cuts {}
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if { $y2 > $y && $y1 < $top } {
        lappend cuts [list $x1 $x2]
      }
    }
    set x [$die xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x1 x2
      if { $x1 > $x } {
        foreach layer { M2 M3 M4 M5 } {
          lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x $y $x1 $top]
        }
      }
      set x [expr { max($x, $x2) }]
    }
    if { $x < [$die xMax] } {
      foreach layer { M2 M3 M4 M5 } {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x $y [$die xMax] $top]
      }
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

# Routes the trunks alone. route_args are the detailed router's arguments.
proc route_trunks_alone { route_args } {
  set block [ord::get_db_block]
  set trunks [trunk_nets]

  # Pin access is found for every net first: the router writes the access
  # points of all pins at its end, and stops (DRT-0300) on pins whose access
  # it did not find itself.
  pin_access
  lappend route_args -no_pin_access

  # The router reads every net's guides, so the other nets give theirs up
  # during this route and get them back after it.
  set others [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } || [$net isSpecial] || $net in $trunks } {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set others $net $guides
    $net clearGuides
    $net setSpecial
  }
  # Each pin's opening reaches 0.6 um beyond it and is cut from strips one
  # row high, so an opening ends within 0.87 um of its pin, inside the 1 um
  # that the rule report allows a trunk below M6 around its own pins. With
  # 0.8 um and strips of 2 um, openings merged into bands that the trunks
  # used for jogs, also around other trunks' pins (645 pieces, run 12).
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set obstructions [block_lower_layers $trunks [expr { round(0.6 * $dbu) }] $row_height]
  utl::info FLW 990 "Clock trunks: [llength $trunks] nets routed alone,\
    [llength $obstructions] obstructions on M2 to M5"
  detailed_route {*}$route_args

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set rect [odb::Rect]
  dict for {net guides} $others {
    $net clearSpecial
    foreach entry $guides {
      lassign $entry layer via_layer x1 y1 x2 y2 congested jumper on_term
      $rect init $x1 $y1 $x2 $y2
      set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $on_term
    }
  }

  # Trunks that strayed into other trunks' openings are routed again
  for { set round 1 } { $round <= 2 } { incr round } {
    set strays [stray_trunks $trunks [expr { round(1.0 * $dbu) }]]
    if { $strays == {} } {
      break
    }
    route_stray_trunks $strays $route_args
  }
  utl::info FLW 987 "Clock trunks: [llength [stray_trunks $trunks [expr { round(1.0 * $dbu) }]]] nets\
    with pieces off M6 and M7 away from their pins after the trunk route"
}

# Holds the routed trunks as special wires
proc hold_trunks { } {
  set ::trunk_wires [dict create]
  foreach net [trunk_nets] {
    set wire [$net getWire]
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

# STRAY TRUNK PIECES
# With every trunk routed at once, a trunk still drops below M6 for a jog in
# another trunk's opening, far from its own pins (657 pieces in run 18, with
# openings of pin size). Such a trunk is routed again with only its own
# openings: the strays are grouped so that no two in a group have openings
# within 2 um of each other, and each group is routed alone, the other
# trunks held and the signal nets set aside.

proc trunk_pin_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Trunk nets with a wire piece off M6 and M7, vias aside, that does not lie
# within reach of one of the net's own pins
proc stray_trunks { trunks reach } {
  set strays {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net $trunks {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set pins [trunk_pin_boxes $net]
    set stray 0
    $iterator begin $wire
    while { !$stray && [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] || [[$shape getTechLayer] getName] in { M6 M7 } } {
          continue
        }
        set near 0
        foreach pin $pins {
          lassign $pin u1 v1 u2 v2
          if { [$shape xMin] >= $u1 - $reach && [$shape xMax] <= $u2 + $reach \
            && [$shape yMin] >= $v1 - $reach && [$shape yMax] <= $v2 + $reach } {
            set near 1
            break
          }
        }
        if { !$near } {
          set stray 1
          break
        }
      }
    }
    if { $stray } {
      lappend strays $net
    }
  }
  return $strays
}

# Nets split into groups whose pins' openings keep apart by gap
proc apart_groups { nets reach gap } {
  set groups {}
  set group_windows {}
  foreach net $nets {
    set windows [lmap box [trunk_pin_boxes $net] {
      lassign $box x1 y1 x2 y2
      list [expr { $x1 - $reach - $gap }] [expr { $y1 - $reach - $gap }] \
        [expr { $x2 + $reach + $gap }] [expr { $y2 + $reach + $gap }]
    }]
    set placed 0
    for { set index 0 } { $index < [llength $groups] && !$placed } { incr index } {
      set clash 0
      foreach window $windows {
        lassign $window a1 b1 a2 b2
        foreach other [lindex $group_windows $index] {
          lassign $other c1 d1 c2 d2
          if { $a1 < $c2 && $a2 > $c1 && $b1 < $d2 && $b2 > $d1 } {
            set clash 1
            break
          }
        }
        if { $clash } {
          break
        }
      }
      if { !$clash } {
        lset groups $index [concat [lindex $groups $index] [list $net]]
        lset group_windows $index [concat [lindex $group_windows $index] $windows]
        set placed 1
      }
    }
    if { !$placed } {
      lappend groups [list $net]
      lappend group_windows $windows
    }
  }
  return $groups
}

# Routes the given trunk nets (which have guides) again, group by group.
# Pin access must have been found for every net before.
proc route_stray_trunks { strays route_args } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round(0.6 * $dbu) }]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set trunks [trunk_nets]
  set groups [apart_groups $strays $reach [expr { 2 * $dbu }]]
  utl::info FLW 988 "Clock trunks: [llength $strays] nets with pieces off M6 and M7 away from their pins,\
    routed again in [llength $groups] groups"
  foreach group $groups {
    # The other trunks are held as special wires
    set held [dict create]
    foreach net $trunks {
      if { $net in $group || [$net getWire] == "NULL" } {
        continue
      }
      wire_to_special $net
      set wire [$net getWire]
      $wire detach
      dict set held $net $wire
      $net setSpecial
    }
    # The signal nets give up their guides for this route
    set others [dict create]
    foreach net [$block getNets] {
      if { [$net getSigType] in { POWER GROUND } || [$net isSpecial] || $net in $trunks } {
        continue
      }
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      }
      dict set others $net $guides
      $net clearGuides
      $net setSpecial
    }
    foreach net $group {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    set obstructions [block_lower_layers $group $reach $row_height]
    detailed_route {*}$route_args
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    set rect [odb::Rect]
    dict for {net guides} $others {
      $net clearSpecial
      foreach entry $guides {
        lassign $entry layer via_layer x1 y1 x2 y2 congested jumper on_term
        $rect init $x1 $y1 $x2 $y2
        set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $on_term
      }
    }
    dict for {net wire} $held {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      $wire attach $net
    }
  }
}
