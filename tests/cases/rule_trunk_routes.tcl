# Clock trunk nets wired on M6 with an M2 stub at the driver pin, and with
# CASE_OFF_LAYER a 5 um M3 piece away from the pins of the first one
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [$tech findLayer M6]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] origin count pitch

# TRUNK NETS
set trunks {}
set queue {}
foreach clock { clk pclk } {
  lappend queue [[$block findBTerm $clock] getNet]
}
while { $queue != {} } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $name] || [string match ICG* $name] && [[$iterm getMTerm] getName] == "CLK" } {
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
          lappend queue [$other getNet]
        }
      }
    } elseif { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      incr sinks
    }
  }
  if { $sinks == 0 } {
    lappend trunks [list [$net getName] $net]
  }
}

# WIRES
set encoder [odb::dbWireEncoder]
set first 1
foreach entry [lsort -index 0 $trunks] {
  set net [lindex $entry 1]
  set box ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set box [$iterm getBBox]
    }
  }
  if { $box == "" } {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set track [expr { $origin + (4 * round(double($y - $origin) / (4 * $pitch)) + 2) * $pitch }]
  set length [expr { $x + 2 * $dbu > [$die xMax] ? -2 * $dbu : 2 * $dbu }]

  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m6 ROUTED
  $encoder addPoint $x $track
  $encoder addPoint [expr { $x + $length }] $track
  $encoder newPath [$tech findLayer M2] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr { $x + $length / 10 }] $y
  if { $first && [info exists ::env(CASE_OFF_LAYER)] } {
    $encoder newPath [$tech findLayer M3] ROUTED
    $encoder addPoint [expr { $x + $length / 2 }] [expr { $track + 2 * $dbu }]
    $encoder addPoint [expr { $x + $length / 2 }] [expr { $track + 7 * $dbu }]
    puts "M3 piece on [$net getName]"
  }
  $encoder end
  set first 0
}
puts "[llength $trunks] trunk nets routed"
write_db $::env(CASE_OUTPUT)
