# PORT REGISTERS AGAINST THE MEAN
# Sign-off holds the registers on port paths within 58.8 ps (5% of the clk
# period) of all registers' mean clock arrival, at every corner. The trunk
# of clock_trunk.tcl reaches the strip's west columns well ahead of its east
# columns: on run 19's extraction at the slow corner, the column buffers of
# columns 0 to 3 took the clock at 418 to 420 ps and those of columns 8 to
# 12 at 492 to 506 ps. East of the centre the trunk's nodes sit off the
# mid-height line, around the SRAMs, so its nets run up to twice as long
# (clktrunk_2_2 to clktrunk_3_4: 30 ps of wire, against 3 ps for the same
# hop in the west). The semaphore and reset units' port registers in the
# west columns were then clocked up to 96 ps ahead of the mean (214 of 966
# over at SS, run 19).
#
# Two steps bring them in, on the routed database, with the extraction:
#
# - speed_late_branches: every clock cell whose registers are all clocked
#   no more than `early` ps ahead of the mean takes its SLVT twin, about 16%
#   faster at the slow corner. The twin has the same footprint and pins, so
#   no wire changes. The late part of the tree, most of the registers, then
#   comes earlier, and with it the mean.
# - balance_taps: a tap whose earliest register is still more than `early`
#   ps ahead of the mean is delayed as a whole. Each of its leaf nets gets a
#   BUFx4 between its driver and its loads, so that the paths inside the
#   tap keep their skew.
#
# Run 20 delayed the early port registers alone, and the paths from them to
# the semaphore counters beside them lost 33 ps of setup. Run 23 delayed
# every early tap and needed 1,198 leaf nets in three passes, each a new net
# above the leaf level that the trunk rule then judges, and setup repair
# stopped at -24.2 ps. Every tap is judged, not only those with port
# registers: port paths depend on the functional mode's case analysis, and
# a search through the logic alone, blind to it, took 6,618 registers for
# port registers where sign-off counts 966 (run 23's first attempt).

proc balance_is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The output iterm of a leaf driver: a clock gate, a leaf, split or delay
# buffer
proc balance_output { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

# What a clock net's load is: a register's clock pin ("register"), the
# input of a buffer or a clock gate's clock, which pass the clock on to the
# returned net, or another pin ("")
proc balance_load { iterm } {
  if { ![$iterm isInputSignal] } {
    return ""
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [balance_is_register $inst] } {
    return register
  }
  if { [string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK") } {
    set output [[balance_output $inst] getNet]
    if { $output != "NULL" } {
      return $output
    }
  }
  return ""
}

# Register clock pins below a clock net, through buffers and clock gates
proc balance_registers { net } {
  set pins {}
  set queue [list $net]
  while { $queue != {} } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      set load [balance_load $iterm]
      if { $load == "register" } {
        lappend pins $iterm
      } elseif { $load != "" } {
        lappend queue $load
      }
    }
  }
  return $pins
}

proc balance_arrival { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# The leaf drivers on a tap's net
proc balance_leaf_drivers { tap } {
  set drivers {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  return $drivers
}

# A BUFx4 between a leaf driver and every load of its net, beside the driver
proc delay_leaf { driver } {
  set block [ord::get_db_block]
  set net [[balance_output $driver] getNet]
  set name "[$driver getName]_delay"
  set base $name
  set count 1
  while { [$block findInst $name] != "NULL" || [$block findNet "${name}_clk"] != "NULL" } {
    incr count
    set name "${base}$count"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set delayed [odb::dbNet_create $block "${name}_clk"]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# One pass: delays every tap whose earliest register is more than early ps
# ahead of the mean; returns the names of the taps delayed. The registers of
# a tap that was delayed before sit behind a delay buffer, whose net is now
# the leaf net, so a second pass adds a second stage.
proc balance_taps { early } {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  set earliest [dict create]
  set latest -1e9
  foreach tap [$block getInsts] {
    if { ![string match clktap_* [$tap getName]] } {
      continue
    }
    foreach iterm [balance_registers [[$tap findITerm Y] getNet]] {
      set arrival [balance_arrival $iterm]
      set sum [expr { $sum + $arrival }]
      incr count
      set latest [expr { max($latest, $arrival) }]
      if { ![dict exists $earliest $tap] || $arrival < [dict get $earliest $tap] } {
        dict set earliest $tap $arrival
      }
    }
  }
  set mean [expr { $sum / $count }]
  set first 0.0
  set delayed {}
  set leaves 0
  dict for {tap arrival} $earliest {
    set offset [expr { $arrival - $mean }]
    set first [expr { min($first, $offset) }]
    if { $offset < -$early } {
      lappend delayed [$tap getName]
      foreach driver [balance_leaf_drivers $tap] {
        delay_leaf $driver
        incr leaves
      }
    }
  }
  utl::info FLW 985 "Clock balance: $count registers, mean arrival [format %.1f $mean] ps,\
    registers from [format %.1f $first] to [format %.1f [expr { $latest - $mean }]] ps\
    against it; [llength $delayed] taps delayed by one stage on $leaves leaf nets"
  return $delayed
}

# The earliest register clock arrival below a clock net, through buffers and
# clock gates; records it for each clock cell on the way in ::below. Nets
# with no register below return 1e30.
proc earliest_below { net } {
  set earliest 1e30
  foreach iterm [$net getITerms] {
    set load [balance_load $iterm]
    if { $load == "register" } {
      set earliest [expr { min($earliest, [balance_arrival $iterm]) }]
    } elseif { $load != "" } {
      set below [earliest_below $load]
      dict set ::below [$iterm getInst] $below
      set earliest [expr { min($earliest, $below) }]
    }
  }
  return $earliest
}

# Clock cells whose registers are all clocked no more than `early` ps ahead
# of the mean take their SLVT twin, which has the same footprint and pins,
# so that no wire changes. Returns the number of cells swapped.
proc speed_late_branches { early } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sum 0.0
  set count 0
  foreach tap [$block getInsts] {
    if { [string match clktap_* [$tap getName]] } {
      foreach iterm [balance_registers [[$tap findITerm Y] getNet]] {
        set sum [expr { $sum + [balance_arrival $iterm] }]
        incr count
      }
    }
  }
  set mean [expr { $sum / $count }]
  set ::below [dict create]
  earliest_below [[$block findBTerm clk] getNet]
  set swapped 0
  dict for {inst earliest} $::below {
    set name [[$inst getMaster] getName]
    if { $earliest > 1e29 || $earliest < $mean - $early || ![string match *_ASAP7_75t_L $name] } {
      continue
    }
    set twin [$db findMaster [regsub {_L$} $name _SL]]
    if { $twin == "NULL" } {
      continue
    }
    # The ECO holds the trunk's drivers with dont_touch
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    $inst setDoNotTouch $held
    incr swapped
  }
  utl::info FLW 986 "Clock balance: mean arrival [format %.1f $mean] ps; $swapped clock cells\
    whose registers are all within [format %.0f $early] ps of it or later take their SLVT twin"
  return $swapped
}
