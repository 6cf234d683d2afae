# CLOCK SLEW AT THE REGISTERS
# Sign-off allows 60 ps of clock slew at TT. A leaf net (a leaf buffer's or
# a clock gate's output) whose registers see more than `limit` ps at the
# slow corner is split: the half of its registers farther from the driver
# moves behind a BUFx4 at that half's centre. Timing repair after the split
# sees the later clock of those registers. Returns the new nets.
proc register_clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK"
         && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc worst_clock_slew { sinks } {
  set worst 0
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property { slew_max_rise slew_max_fall } {
      set worst [expr { max($worst, [get_property $pin $property]) }]
    }
  }
  return $worst
}

proc split_leaf_nets { limit } {
  set block [ord::get_db_block]
  set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set new_nets {}
  foreach driver [$block getInsts] {
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set output [$driver findITerm GCLK]
    } elseif { [string match clkbuf_leaf* [$driver getName]] || [string match *_split* [$driver getName]] } {
      set output [$driver findITerm Y]
    } else {
      continue
    }
    set net [$output getNet]
    if { $net == "NULL" } {
      continue
    }
    set sinks [register_clock_sinks $net]
    if { [llength $sinks] < 2 || [worst_clock_slew $sinks] <= $limit } {
      continue
    }
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
    set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr { [llength $sorted] / 2 }]
    set low [lrange $sorted 0 [expr { $half - 1 }]]
    set high [lrange $sorted $half end]
    lassign [$output getAvgXY] found dx dy
    set driver_position [expr { $axis == 1 ? $dx : $dy }]
    set low_end [lindex $low 0 $axis]
    set high_end [lindex $high end $axis]
    set far [expr { abs($high_end - $driver_position) >= abs($driver_position - $low_end) ? $high : $low }]
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      set sum_x [expr { $sum_x + [lindex $sink 1] }]
      set sum_y [expr { $sum_y + [lindex $sink 2] }]
    }
    # A driver split in an earlier pass has a split buffer of that name
    set name "[$driver getName]_split"
    set base $name
    set count 1
    while { [$block findInst $name] != "NULL" || [$block findNet "${name}_clk"] != "NULL" } {
      incr count
      set name "${base}$count"
    }
    set buffer [odb::dbInst_create $block $split_master $name]
    set split_net [odb::dbNet_create $block "${name}_clk"]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
    $buffer setPlacementStatus PLACED
    lappend new_nets $split_net
  }
  return $new_nets
}
