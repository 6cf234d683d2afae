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
