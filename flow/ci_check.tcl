source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

# CONSTRAINTS THAT MATCH NOTHING
# The project SDC is read again with every object query wrapped, so that any
# pattern of a query without -quiet that finds nothing fails the check, also
# where other patterns of the same query match.
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $command ci_$command
  proc $command { args } [string map [list COMMAND $command] {
    set found [ci_COMMAND {*}$args]
    if { "-quiet" in $args || "-of_objects" in $args } {
      return $found
    }
    set flags {}
    set patterns {}
    for { set index 0 } { $index < [llength $args] } { incr index } {
      set word [lindex $args $index]
      if { $word in { -filter -hsc } } {
        lappend flags $word [lindex $args [incr index]]
      } elseif { [string match -* $word] } {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if { [ci_COMMAND {*}$flags -quiet $pattern] == {} } {
        fail "COMMAND $pattern matches nothing"
      }
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $command {}
  rename ci_$command $command
}

# UNCONSTRAINED ENDPOINTS
set report $::env(REPORTS_DIR)/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set handle [open $report]
set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*$}]
close $handle
if { [llength $lines] > 0 } {
  fail "check_setup reports unconstrained endpoints, unclocked registers or loops ($report)"
  foreach line [lrange $lines 0 9] {
    puts "  $line"
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED } } {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro [$inst getName] is outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] \
      && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# SUPPLY CONNECTIONS
# The buffers of global placement join the supply nets only when the flow
# applies the grid's connections again after detailed placement
# (supply_connect.tcl), so the check applies them first. The cells are not
# on their rows yet, so the grid check covers the grid and its fixed
# instances alone (-floorplanning).
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni { POWER GROUND } } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      if { $floating < 10 } {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr floating
    }
  }
}
if { $floating > 0 } {
  fail "$floating supply pins unconnected"
}
foreach net { VDD VSS } {
  if { [catch { check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/ci_grid_$net.rpt } message] } {
    fail "check_power_grid $net: $message"
  }
}

if { $failures > 0 } {
  puts "ci_check: $failures failures"
  exit 1
}
puts "ci_check: constraints, endpoints, macros and supplies clean"
