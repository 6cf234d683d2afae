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
proc block_m2_between_pins { nets windows } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set near [expr { round(0.6 * $dbu) }]
  set far [expr { round(3.0 * $dbu) }]
  set margin [expr { round(0.1 * $dbu) }]
  set obstructions {}
  foreach net $nets {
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
proc route_trunks_alone { route_args } {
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
  set dbu [$block getDbUnitsPerMicron]
  set pins [trunk_pin_boxes $trunks]
  set windows [grow_boxes $pins [expr { round(0.3 * $dbu) }]]
  set obstructions [block_lower_layers $windows { M3 }]
  lappend obstructions {*}[block_m2_between_pins $trunks $windows]
  lappend obstructions {*}[block_lower_layers [grow_boxes $pins [expr { round(0.15 * $dbu) }]] { M5 }]
  lappend obstructions {*}[block_lower_layers \
    [concat [grow_boxes $pins [expr { round(0.3 * $dbu) }]] [grow_boxes [sram_pin_boxes] [expr { round(0.3 * $dbu) }]]] { M4 }]
  utl::info FLW 990 "Clock trunks: [llength $trunks] nets routed alone,\
    [llength $obstructions] obstructions on M2 to M5"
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
