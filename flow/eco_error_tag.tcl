source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] eco_changed.tcl]
package require json

# The clock trunks keep their cells, places and wires, and every other net
# its detailed routing unless its pins change (eco_common.tcl)
eco_freeze_trunks
eco_record_pins
set db [ord::get_db]

# The release 1.0 repair rounds leave the clock nets dont_touch, which also
# bars a new pin on them or a pin taken off them
proc join_net { iterm net } {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc leave_net { iterm } {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# RELEASE 1.0 REGISTERS
# Register instances by their RTL name, the part of the cell name ahead of
# the synthesis suffix ($_DFF_P_ and the like), without the database's
# escapes of bus brackets
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first {$_} $name]
  if { $cut > 0 } {
    dict set registers [string map {\\ {}} [string range $name 0 [expr { $cut - 1 }]]] $inst
  }
}
proc register { name } {
  if { ![dict exists $::registers $name] } {
    utl::error FLW 1101 "ECO: register $name is not in the database"
  }
  return [dict get $::registers $name]
}
proc pin_net { register pin } {
  set net [[[register $register] findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 1102 "ECO: $register/$pin is unconnected"
  }
  return $net
}

# Inputs of the additions, bit by bit: the register outputs (QN) that they
# read, and the D-pin nets that they extend
set inputs [dict create]
proc bind { port bits register pin } {
  for { set bit 0 } { $bit < [llength $bits] } { incr bit } {
    set index [lindex $bits $bit]
    set name [string map [list %d $index] $register]
    dict set ::inputs "$port\[$index\]" [pin_net $name $pin]
  }
}
proc bind_one { port register pin } {
  dict set ::inputs $port [pin_net $register $pin]
}
bind rsp_tag_n { 0 1 2 3 4 5 6 7 } {u_tracker.rsp_tag_q[%d]} QN
bind second_tag_n { 0 1 2 3 4 5 6 7 } {u_tracker.second_tag_q[%d]} QN
bind_one beat_valid_n u_tracker.beat_valid_q QN
bind_one beat_second_n u_tracker.beat_second_q QN
bind_one beat_hit_n u_tracker.beat_hit_q QN
bind beat_hit_word_n { 1 2 3 4 5 } {u_tracker.beat_hit_word_q[%d]} QN
set tracker_ram [$block findInst u_tracker.u_ram.u_macro]
foreach bit { 1 2 3 4 5 } {
  dict set inputs "ram_rdata\[$bit\]" [[$tracker_ram findITerm "rd_out\[$bit\]"] getNet]
}
bind_one err_unknown_n u_tracker.err_unknown_tag QN
bind_one err_sequence_n u_tracker.err_tag_sequence QN
bind error_bits_n { 0 1 } {u_apb.error_bits_q[%d]} QN
bind_one decode_n u_apb.decode_q QN
bind_one write_n u_apb.write_q QN
bind_one decode_error_n u_apb.decode_error_q QN
bind_one select_error_n {u_apb.select_q[4]} QN
bind hold_wdata_n { 0 1 } {u_apb.hold_wdata_q[%d]} QN
bind hold_addr_n { 0 1 2 3 4 5 6 7 8 9 10 11 } {u_apb.hold_addr_q[%d]} QN
bind_one hold_write_n u_apb.hold_write_q QN
bind_one req_sync_n u_apb.u_req_sync.q QN
bind_one ack_n u_apb.ack_q QN
# running_q loads the inverse of the core reset every cycle
bind_one core_released u_apb.running_q D
bind_one decode_error_d u_apb.decode_error_q D
for { set bit 0 } { $bit < 32 } { incr bit } {
  bind_one "rdata_d\[$bit\]" "u_apb.rdata_q\[$bit\]" D
}

# D pins that take the additions' outputs
set outputs [dict create decode_error_d_eco [register u_apb.decode_error_q]]
for { set bit 0 } { $bit < 32 } { incr bit } {
  dict set outputs "rdata_d_eco\[$bit\]" [register "u_apb.rdata_q\[$bit\]"]
}

# Names of the new registers in the patched synthesis
set register_names {
  tracker_beat_tag_q u_tracker.err_beat_tag
  read_word_q u_tracker.read_word_q
  select_error_tag_q {u_apb.select_q[10]}
  kind_q u_apb.error_kind_q
  beat_tag_q u_apb.error_beat_tag_q
  due_tag_q u_apb.error_due_tag_q
  channel_q u_apb.error_channel_q
}

# PATCHED SYNTHESIS
# Each new register's cell name and clock net, as the patched RTL's own
# synthesis gives them
set handle [open $::env(ECO_SYNTH)]
set synthesis [read $handle]
close $handle
set synthesis_clock [dict create]
foreach { match name clock } [regexp -all -inline \
    {DFFHQNx[0-9]_ASAP7_75t_[A-Z]+ \\(u_(?:apb|tracker)\.[^ ]+) +\(\s*\.CLK\(([^)]+)\)} $synthesis] {
  dict set synthesis_clock $name [string trim $clock]
}
unset synthesis

# The incremental global route follows every edit from here on
remove_fillers
global_route -start_incremental

# NETLIST ADDITIONS
# The additions are synthesized apart (eco/synth_eco.tcl) and instantiated
# here bit by bit; their ports join the nets bound above.
set handle [open $::env(ECO_JSON)]
set module [dict get [json::json2dict [read $handle]] modules rpfs_error_tag_eco]
close $handle

set bit_nets [dict create]
proc port_key { data port index } {
  if { [llength [dict get $data bits]] == 1 } {
    return $port
  }
  set offset [expr { [dict exists $data offset] ? [dict get $data offset] : 0 }]
  return "$port\[[expr { $index + $offset }]\]"
}
dict for { port data } [dict get $module ports] {
  set bits [dict get $data bits]
  for { set index 0 } { $index < [llength $bits] } { incr index } {
    set key [port_key $data $port $index]
    if { [dict get $data direction] == "input" && [dict exists $inputs $key] } {
      dict set bit_nets [lindex $bits $index] [dict get $inputs $key]
    }
  }
}

set new_cells {}
set new_flops {}
set flop_clock [dict create]
set count 0
dict for { cell data } [dict get $module cells] {
  set type [dict get $data type]
  set master [$db findMaster $type]
  if { $master == "NULL" } {
    utl::error FLW 1103 "ECO: no master $type"
  }
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $type -> drive vt] } {
    # Scan twin under the patched synthesis' name
    regexp {^\\?([a-z_]+)(\[[0-9]+\])?\$} $cell -> base index
    set register "[dict get $register_names $base]$index"
    set matches [dict keys $synthesis_clock [string map {[ \\[ ] \\]} $register]\$*]
    if { [llength $matches] != 1 } {
      utl::error FLW 1104 "ECO: register $register is [llength $matches] times in the patched synthesis"
    }
    set synthesis_name [lindex $matches 0]
    set name [string map {[ \\[ ] \\]} $synthesis_name]
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst [odb::dbInst_create $block $master $name]
    lappend new_flops $inst
    dict set flop_clock $name [dict get $synthesis_clock $synthesis_name]
  } else {
    set name eco_tag_[incr count]
    set inst [odb::dbInst_create $block $master $name]
  }
  lappend new_cells $inst
  dict for { pin bits } [dict get $data connections] {
    if { $pin == "CLK" } {
      continue
    }
    set bit [lindex $bits 0]
    if { ![string is integer $bit] } {
      utl::error FLW 1105 "ECO: $name/$pin is tied to $bit"
    }
    if { ![dict exists $bit_nets $bit] } {
      dict set bit_nets $bit [odb::dbNet_create $block eco_tag_net_$bit]
    }
    join_net [$inst findITerm $pin] [dict get $bit_nets $bit]
  }
}

# Outputs that differ from their input take over the D pin
set rewired 0
dict for { port data } [dict get $module ports] {
  if { [dict get $data direction] != "output" } {
    continue
  }
  set bits [dict get $data bits]
  set source [string map {_eco {}} $port]
  set source_bits [dict get $module ports $source bits]
  for { set index 0 } { $index < [llength $bits] } { incr index } {
    set bit [lindex $bits $index]
    if { $bit == [lindex $source_bits $index] } {
      continue
    }
    set key [port_key $data $port $index]
    set pin [[dict get $outputs $key] findITerm D]
    leave_net $pin
    join_net $pin [dict get $bit_nets $bit]
    incr rewired
  }
}
utl::info FLW 1106 "ECO: [llength $new_cells] cells added, [llength $new_flops] of them registers,\
  $rewired release 1.0 D pins rewired"

# PLACEMENT
# Each new cell starts at the mean place of the pins that it joins, new
# cells counted as they are placed, and only the new cells are legalised.
proc pin_place { iterm } {
  set inst [$iterm getInst]
  if { [$inst getPlacementStatus] == "NONE" } {
    return {}
  }
  lassign [$inst getLocation] x y
  return [list $x $y]
}
foreach pass { 1 2 3 4 } {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in { POWER GROUND } } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] != $inst && [set place [pin_place $other]] != {} } {
          lappend xs [lindex $place 0]
          lappend ys [lindex $place 1]
        }
      }
    }
    if { $xs != {} } {
      $inst setLocation [expr { round([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
        [expr { round([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if { [$inst getPlacementStatus] == "NONE" } {
    utl::error FLW 1107 "ECO: [$inst getName] joins no placed cell"
  }
}

# A cell that drives a release 1.0 D pin goes next to that register: in the
# first ECO, the mean place left 7 fF of wire between an AND-OR of the read
# data and its flop, and the path missed setup by 55.5 ps at SS.
set beside 0
foreach register [dict values $outputs] {
  set driver NULL
  foreach iterm [[[$register findITerm D] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { [lsearch -exact $new_cells $driver] >= 0 } {
    $driver setLocation {*}[$register getLocation]
    incr beside
  }
}
utl::info FLW 1113 "ECO: $beside new cells placed at the register whose D pin they drive"

eco_place 1

# CLOCK
# Each new register joins the leaf net of its nearest release 1.0 register
# whose clock comes from the same port through the same clock gates as the
# patched synthesis gives it. The patched synthesis clocks every new
# register from a port, so the leaf must pass no clock gate.
proc clock_source { net } {
  set gates {}
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $gates]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return {}
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}
set leaf_source [dict create]
set candidates {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0 } {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if { ![dict exists $leaf_source $leaf] } {
    dict set leaf_source $leaf [clock_source $leaf]
  }
  lassign [$inst getLocation] x y
  lappend candidates [list $x $y $leaf $inst]
}
foreach flop $new_flops {
  set wanted [dict get $flop_clock [$flop getName]]
  lassign [$flop getLocation] x y
  set best {}
  foreach candidate $candidates {
    lassign $candidate cx cy leaf
    if { [dict get $leaf_source $leaf] != [list $wanted {}] } {
      continue
    }
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $leaf]
    }
  }
  if { $best == {} } {
    utl::error FLW 1108 "ECO: no leaf of $wanted without a clock gate for [$flop getName]"
  }
  join_net [$flop findITerm CLK] [lindex $best 1]
}

# Check against the patched synthesis before routing
foreach flop $new_flops {
  set wanted [dict get $flop_clock [$flop getName]]
  set found [clock_source [[$flop findITerm CLK] getNet]]
  if { $found != [list $wanted {}] } {
    utl::error FLW 1109 "ECO: [$flop getName] is clocked from {$found}, the patched synthesis from $wanted"
  }
  utl::info FLW 1110 "ECO: [$flop getName] on [[[$flop findITerm CLK] getNet] getName], from $wanted without a gate"
}

# SCAN
# Each new register goes into the chain ahead of its nearest release 1.0
# register of the same clock, which then shifts from the new one. No two
# new registers take the same place in a chain.
set taken {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best {}
  foreach candidate $candidates {
    lassign $candidate cx cy leaf inst
    if { [lsearch -exact $taken $inst] >= 0 || [lindex [dict get $leaf_source $leaf] 0] != "clk" } {
      continue
    }
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $inst]
    }
  }
  set next [lindex $best 1]
  lappend taken $next
  set shift_in [$next findITerm SI]
  set previous [$shift_in getNet]
  leave_net $shift_in
  join_net $shift_in [[$flop findITerm QN] getNet]
  join_net [$flop findITerm SI] $previous
  join_net [$flop findITerm SE] [[$next findITerm SE] getNet]
  utl::info FLW 1111 "ECO: [$flop getName] shifts into [$next getName]"
}

# TIMING BEFORE THE ROUTE
# New nets are estimated from placement, the others read from sign-off's
# extraction of the release 1.0 layout.
estimate_parasitics -placement
read_extraction
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_tag_*]] -digits 1 -format end

orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb

eco_route_changed

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
