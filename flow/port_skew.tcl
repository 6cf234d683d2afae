# PORT REGISTERS CLOCKED EARLY
# Sign-off holds every register on a port path to within 58.8 ps (5% of the
# period) of the registers' mean clock arrival, at every corner. The leaf
# splits put part of the registers behind one to three more buffers, which
# moved the mean later, and in run 18 189 port registers, 155 of them in the
# semaphore unit, were clocked up to 96 ps ahead of it at SS. Each leaf net
# that clocks such registers hands them to a BUFx4 of their own, one stage
# later. Returns the new nets. Timing repair after it sees the new clocks.
proc port_registers { } {
  set registers [dict create]
  set inputs [all_inputs -no_clocks]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { ![get_property $pin is_port] } {
      set cell [get_cells -of_objects $pin]
      dict set registers [sta::sta_to_db_inst $cell] [get_full_name $cell]
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if { ![get_property $pin is_port] } {
      set cell [get_cells -of_objects $pin]
      dict set registers [sta::sta_to_db_inst $cell] [get_full_name $cell]
    }
  }
  return $registers
}

proc delay_early_port_registers { clock_name limit } {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  set mean [expr { $sum / $count }]
  set early [dict create]
  dict for {inst name} [port_registers] {
    # Flops only: a clock gate's enable is a port path's end too, and the
    # gate hangs on a tap, whose net the ECO keeps as it is
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] isDoNotTouch] } {
      continue
    }
    set pin [get_pins "$name/CLK"]
    if { [llength [get_property $pin clocks]] != 1 || [get_name [get_property $pin clocks]] != $clock_name } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival < $mean - $limit } {
      dict lappend early [$iterm getNet] [list $iterm $arrival]
    }
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set new_nets {}
  set moved 0
  # A group more than 85 ps ahead gets two buffers in series (a BUFx4 adds
  # about 25 to 30 ps at SS)
  dict for {net entries} $early {
    set sum_x 0
    set sum_y 0
    set earliest 1e9
    foreach entry $entries {
      lassign $entry iterm arrival
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      set earliest [expr { min($earliest, $arrival) }]
    }
    set x [expr { $sum_x / [llength $entries] }]
    set y [expr { $sum_y / [llength $entries] }]
    set stages [expr { $earliest < $mean - 85 ? 2 : 1 }]
    set source $net
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      set name "[$net getName]_port_delay$stage"
      set buffer [odb::dbInst_create $block $master $name]
      set delayed [odb::dbNet_create $block "${name}_clk"]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend new_nets $delayed
      set source $delayed
    }
    foreach entry $entries {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $source
      incr moved
    }
  }
  utl::info FLW 985 "Port registers: mean clock arrival [format %.1f $mean] ps at the slow corner;\
    $moved registers more than $limit ps ahead of it moved behind [llength $new_nets] buffers on [dict size $early] leaf nets"
  return $new_nets
}
