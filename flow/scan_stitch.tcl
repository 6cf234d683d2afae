# SCAN CHAINS BY LOCATION
# Fifteen chains on clk and one on pclk, each in a band of the strip. A
# chain leaves the west edge along the upper half of its band and comes back
# along the lower half, so both of its ports stay on the west edge. SDFH has
# only QN, so every stage inverts. The chains are stitched once the clock
# tree is built: along its path a chain takes the flops of one leaf clock net
# together, so that few links join flops of different branches, whose skew
# would need hold buffers.
set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc clock_root { net } {
  set visited 0
  while { $net != "NULL" && $visited < 64 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    incr visited
  }
  return ""
}

# FLOPS BY CLOCK
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if { ![dict exists $flops $root] } {
    utl::error FLW 960 "Scan flop [$inst getName] has no clock from clk or pclk"
  }
  set location [$inst getLocation]
  set leaf [[[$inst findITerm CLK] getNet] getName]
  dict lappend flops $root [list [$inst getName] [lindex $location 0] [lindex $location 1] $leaf]
}

# A chain must not end on a synchronizer's first stage, nor on a reset
# synchronizer's flops
proc chain_order { members } {
  set sorted [lsort -integer -index 2 $members]
  set middle [lindex $sorted [expr { [llength $sorted] / 2 }] 2]
  set turn 0
  foreach member $members {
    set turn [expr { max($turn, [lindex $member 1] + 1) }]
  }

  # Each leaf group goes out or back by its centre, and keeps its flops together
  set groups [dict create]
  foreach member $members {
    dict lappend groups [lindex $member 3] $member
  }
  set ranked {}
  dict for {leaf group} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $group {
      set sum_x [expr { $sum_x + [lindex $member 1] }]
      set sum_y [expr { $sum_y + [lindex $member 2] }]
    }
    set centre_x [expr { $sum_x / [llength $group] }]
    set centre_y [expr { $sum_y / [llength $group] }]
    if { $centre_y >= $middle } {
      lappend ranked [list $centre_x [lsort -integer -index 1 $group]]
    } else {
      lappend ranked [list [expr { 2 * $turn - $centre_x }] [lsort -integer -decreasing -index 1 $group]]
    }
  }
  set order {}
  foreach entry [lsort -real -index 0 $ranked] {
    set order [concat $order [lindex $entry 1]]
  }

  set last [llength $order]
  while { $last > 1 && [regexp {_sync\.meta_q|_reset\.assert_q} [lindex $order [expr { $last - 1 }] 0]] } {
    incr last -1
  }
  if { $last < [llength $order] } {
    set moved [lrange $order $last end]
    set order [concat [lrange $order 0 [expr { $last - 2 }]] $moved [lrange $order [expr { $last - 1 }] [expr { $last - 1 }]]]
  }
  return $order
}

set chains {}
set core_flops [lsort -integer -index 2 [dict get $flops clk]]
set total [llength $core_flops]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $total / $core_chains }]
  set last [expr { ($chain + 1) * $total / $core_chains - 1 }]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order [dict get $flops pclk]]

# STITCHING
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc place_near { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set members [lindex $chains $chain]
  set head [lindex $members 0]

  # Input port buffer next to the first flop
  set input_net [port_net $block "scan_in\[$chain\]"]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input_buffer findITerm A] connect $input_net
  [$input_buffer findITerm Y] connect $previous
  place_near $input_buffer [lindex $head 1] [lindex $head 2]

  set index 0
  foreach member $members {
    set flop [$block findInst [lindex $member 0]]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      $output connect $previous
    }
    incr index
  }

  # Output port buffer in place of the constant that drove the port
  set output_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if { [string match TIE* [[$tie getMaster] getName]] } {
      set loads 0
      foreach other [$tie getITerms] {
        if { [$other getNet] != "NULL" && [$other isOutputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 } {
        odb::dbInst_destroy $tie
      }
    }
  }
  set tail [lindex $members end]
  set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $output_net
  place_near $output_buffer [lindex $tail 1] [lindex $tail 2]

  set clock [expr { $chain < $core_chains ? "clk" : "pclk" }]
  puts $report "chain $chain clock $clock length [llength $members] first [lindex $head 0] last [lindex $tail 0]"
}
close $report
utl::info FLW 961 "Scan chains: $core_chains on clk ($total flops), one on pclk ([llength [dict get $flops pclk]] flops)"
