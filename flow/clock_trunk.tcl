# OWN CLOCK TREES
# clk: a trunk of BUFx12 along the strip at mid-height. From a root beside
# the port, repeaters bring the clock to the centre, and a binary tree of
# four levels spreads it to sixteen columns. Each column buffer drives the
# taps of the four bands of its column, and each tap drives up to 24 leaf
# buffers and clock gates of its band. pclk: a root beside its port and one tap
# beside its flops. Every net above the leaf level is routed on M6 and M7
# alone (grt_pre.tcl); leaf nets use the signal layers.
#
# Runs after clock_gates.tcl has cloned the gates (and defined bisect) and
# cts_pre.tcl has taken the SRAM clock pins off the net.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

set columns 16
set bands 4
set leaf_limit 20
# A region's leaves and gates are split among taps of at most 24 loads. One
# tap with 91 loads (120 um by 28 um) gave its flops 240 ps of slew and
# clocked them 220 ps after a neighbour on another tap, a hold miss on a
# scan hop that repair could not close (run 12).
set tap_limit 24
set repeater_reach [expr { 90 * $dbu }]
set macro_halo [expr { 2 * $dbu }]
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set ::trunk_buffers {}
set ::trunk_nets {}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set middle [expr { ($core_y0 + $core_y1) / 2 }]

set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] - $macro_halo }] [expr { [$box yMin] - $macro_halo }] \
      [expr { [$box xMax] + $macro_halo }] [expr { [$box yMax] + $macro_halo }]]
  }
}

# SUPPLY PAIRS
# The trunk buffers and taps draw the most current of all cells (up to 94 uA
# at the workload), and the static drop at such a cell grows with its
# distance along the rails to the nearest via stacks. They sit under an M9
# pair, between the VDD and the VSS strap, where stacks of both nets are
# within a micron.
set ::pair_centres {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] && [[$box getTechLayer] getName] == "M9" && [$box getWireShapeType] == "STRIPE" } {
      lappend ::pair_centres [expr { [$box xMax] + $dbu / 5 }]
    }
  }
}
if { $::pair_centres == {} } {
  utl::error FLW 977 "No M9 VDD straps found for the trunk buffers"
}

# A pair serves a buffer only where both of its straps lie over the row, so
# that the rails of the buffer's row get stacks of both nets beside it, and
# only once in three rows, since neighbouring rows share a rail. A tap
# pushed out of an SRAM's halo to a row end, whose VDD strap lay over the
# SRAM, dropped 14.6 mV on VDD, and two trunk buffers legalized side by side
# on one rail dropped 15.4 mV on VSS (run 14, against 14 mV).
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::pair_reach [expr { round(1.8 * $dbu) }]
set ::pair_spots [dict create]

proc pair_clear { centre row } {
  set x0 [expr { $centre - $::pair_reach }]
  set x1 [expr { $centre + $::pair_reach }]
  set y0 [expr { $::core_y0 + $row * $::row_height }]
  set y1 [expr { $y0 + $::row_height }]
  if { $x0 < $::core_x0 || $x1 > $::core_x1 || $y0 < $::core_y0 || $y1 > $::core_y1 } {
    return 0
  }
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 0
    }
  }
  foreach near { -1 0 1 } {
    if { [dict exists $::pair_spots $centre,[expr { $row + $near }]] } {
      return 0
    }
  }
  return 1
}

# The free pair nearest to (x, y) in Manhattan distance; returns the pair's
# centre and the row's lower edge
proc pair_spot { x y } {
  set row [expr { int(($y - $::core_y0) / $::row_height) }]
  set rows [expr { int(($::core_y1 - $::core_y0) / $::row_height) }]
  set by_distance [lsort -real -index 0 [lmap centre $::pair_centres {
    list [expr { abs($centre - $x) }] $centre
  }]]
  set best {}
  set best_distance 1e18
  foreach entry $by_distance {
    lassign $entry dx centre
    if { $dx >= $best_distance } {
      break
    }
    for { set step 0 } { $step < $rows } { incr step } {
      set dy [expr { $step * $::row_height }]
      if { $dx + $dy >= $best_distance } {
        break
      }
      set found ""
      foreach candidate [lsort -unique [list [expr { $row - $step }] [expr { $row + $step }]]] {
        if { [pair_clear $centre $candidate] } {
          set found $candidate
          break
        }
      }
      if { $found != "" } {
        set best [list $centre $found]
        set best_distance [expr { $dx + $dy }]
        break
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 978 "No free supply pair near ([expr { $x / $::dbu }], [expr { $y / $::dbu }]) um"
  }
  lassign $best centre found
  dict set ::pair_spots $centre,$found 1
  return [list $centre [expr { $::core_y0 + $found * $::row_height }]]
}

# The nearest point to (x, y) in the core and outside every SRAM
proc free_point { x y } {
  set margin [expr { $::dbu }]
  for { set round 0 } { $round < 4 } { incr round } {
    set x [expr { min(max($x, $::core_x0 + $margin), $::core_x1 - 4 * $margin) }]
    set y [expr { min(max($y, $::core_y0 + $margin), $::core_y1 - 2 * $margin) }]
    set inside ""
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set inside $box
        break
      }
    }
    if { $inside == "" } {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    set moves [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
      [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# A buffer at (x, y) on input_net, with a new clock net on its output
proc add_buffer { name master x y input_net } {
  lassign [free_point $x $y] x y
  if { $master == $::trunk_master } {
    lassign [pair_spot $x $y] centre y
    set x [expr { $centre - [$master getWidth] / 2 }]
  }
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block "${name}_clk"]
  $net setSigType CLOCK
  if { $input_net != "NULL" } {
    [$inst findITerm A] connect $input_net
  }
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  lappend ::trunk_buffers $inst
  return $net
}

proc move_loads { loads net } {
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc centre { loads } {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set sum_x [expr { $sum_x + [lindex $load 1] }]
    set sum_y [expr { $sum_y + [lindex $load 2] }]
  }
  set count [llength $loads]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# Register clock pins behind leaf buffers of at most leaf_limit flops;
# returns the leaf buffers' inputs as loads
proc add_leaves { prefix flops } {
  set buffers {}
  set index 0
  foreach group [bisect $flops $::leaf_limit [expr { 20 * $::dbu }]] {
    set master [$::db findMaster [expr { [llength $group] > 12 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L" }]]
    lassign [centre $group] x y
    set net [add_buffer "clkbuf_leaf_${prefix}_$index" $master $x $y "NULL"]
    move_loads $group $net
    set inst [lindex $::trunk_buffers end]
    lassign [[$inst findITerm A] getAvgXY] found ax ay
    lappend buffers [list [$inst findITerm A] $ax $ay]
    incr index
  }
  return $buffers
}

proc clock_loads { net } {
  set flops {}
  set gates {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend gates [list $iterm $x $y]
    } else {
      lappend flops [list $iterm $x $y]
    }
  }
  return [list $flops $gates]
}

# A root buffer beside the port, and repeaters at most repeater_reach apart
# from it to (x, y); returns the net that reaches (x, y)
proc add_root { name port_net x y } {
  set bterm [lindex [$port_net getBTerms] 0]
  set box [$bterm getBBox]
  set px [expr { $::core_x0 + $::dbu }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set net [add_buffer "${name}_root" $::trunk_master $px $py $port_net]
  set steps [expr { int(ceil(double(abs($x - $px)) / $::repeater_reach)) }]
  for { set step 1 } { $step < $steps } { incr step } {
    set rx [expr { $px + ($x - $px) * $step / $steps }]
    set net [add_buffer "${name}_repeater_$step" $::trunk_master $rx $py $net]
  }
  return $net
}

# Clock gates take a drive strength for the flops behind them
proc size_gate { gate } {
  set fanout [expr { [llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1 }]
  set strength [expr { $fanout <= 6 ? 2 : 4 }]
  set name [regsub {^ICGx[0-9]+} [[$gate getMaster] getName] "ICGx$strength"]
  set master [$::db findMaster $name]
  if { $master != "NULL" && $master != [$gate getMaster] } {
    $gate swapMaster $master
  }
}

# CLK
set clk_net [[$block findBTerm clk] getNet]
lassign [clock_loads $clk_net] flops gates
set width [expr { $core_x1 - $core_x0 }]
set height [expr { $core_y1 - $core_y0 }]
proc region { load } {
  set column [expr { min($::columns - 1, max(0, int(([lindex $load 1] - $::core_x0) * $::columns / $::width))) }]
  set band [expr { min($::bands - 1, max(0, int(([lindex $load 2] - $::core_y0) * $::bands / $::height))) }]
  return [list $column $band]
}
set region_flops [dict create]
foreach load $flops {
  dict lappend region_flops [region $load] $load
}
set region_loads [dict create]
dict for {key members} $region_flops {
  lassign $key column band
  foreach leaf [add_leaves "${column}_$band" $members] {
    dict lappend region_loads $key $leaf
  }
}
foreach load $gates {
  size_gate [[lindex $load 0] getInst]
  dict lappend region_loads [region $load] $load
}

# Taps, then the column buffers at mid-height, then the binary tree to the
# centre: each node sits midway between its two children
set nodes [dict create]
for { set column 0 } { $column < $columns } { incr column } {
  set taps {}
  for { set band 0 } { $band < $bands } { incr band } {
    set key [list $column $band]
    if { ![dict exists $region_loads $key] } {
      continue
    }
    set index 0
    foreach loads [bisect [dict get $region_loads $key] $tap_limit] {
      lassign [centre $loads] x y
      set net [add_buffer "clktap_${column}_${band}_$index" $trunk_master $x $y "NULL"]
      lappend ::trunk_nets $net
      move_loads $loads $net
      set tap [lindex $::trunk_buffers end]
      lassign [[$tap findITerm A] getAvgXY] found ax ay
      lappend taps [list [$tap findITerm A] $ax $ay]
      incr index
    }
  }
  if { $taps != {} } {
    dict set nodes $column [list [expr { $core_x0 + ($column + 0.5) * $width / $columns }] $taps]
  }
}
set level 4
while { [dict size $nodes] > 1 || $level == 4 } {
  set parents [dict create]
  dict for {index node} $nodes {
    lassign $node x loads
    set net [add_buffer "clktrunk_${level}_$index" $trunk_master $x $middle "NULL"]
    lappend ::trunk_nets $net
    move_loads $loads $net
    set inst [lindex $::trunk_buffers end]
    lassign [[$inst findITerm A] getAvgXY] found ax ay
    set parent [expr { $index / 2 }]
    set siblings {}
    if { [dict exists $parents $parent] } {
      set siblings [lindex [dict get $parents $parent] 1]
    }
    lappend siblings [list [$inst findITerm A] $ax $ay]
    set span [expr { 2.0 * $width / $columns * (1 << (4 - $level)) }]
    dict set parents $parent [list [expr { $core_x0 + ($parent + 0.5) * $span }] $siblings]
  }
  set nodes $parents
  incr level -1
}
# The centre buffer, fed from the root by repeaters
dict for {index node} $nodes {
  lassign $node x loads
  set net [add_buffer "clktrunk_${level}_$index" $trunk_master $x $middle "NULL"]
  lappend ::trunk_nets $net
  move_loads $loads $net
  set centre_input [[lindex $::trunk_buffers end] findITerm A]
}
set net [add_root clktrunk $clk_net $x $middle]
lappend ::trunk_nets $net
$centre_input connect $net

# PCLK
set pclk_net [[$block findBTerm pclk] getNet]
lassign [clock_loads $pclk_net] flops gates
if { $gates != {} } {
  utl::error FLW 975 "pclk drives clock gates, which its tree does not handle"
}
set leaves [add_leaves p $flops]
lassign [centre $leaves] x y
set net [add_root pclktrunk $pclk_net $x $y]
lappend ::trunk_nets $net
set net [add_buffer "pclktap" $trunk_master $x $y $net]
lappend ::trunk_nets $net
move_loads $leaves $net

utl::info FLW 976 "Own clock trees: [llength $::trunk_buffers] buffers, [llength $::trunk_nets] nets above the leaf level"

