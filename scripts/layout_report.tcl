set lines {}
set failures 0
set project [file dirname [file dirname [file normalize [info script]]]]

proc say { text } {
  global lines
  puts $text
  lappend lines $text
}

proc fail { message } {
  global failures
  say "FAIL $message"
  incr failures
}

proc finish { } {
  global lines failures
  say ""
  if { $failures > 0 } {
    say "LAYOUT REPORT FAIL ($failures)"
  } else {
    say "LAYOUT REPORT PASS"
  }
  if { [info exists ::env(REPORT_OUT)] && $::env(REPORT_OUT) != "" } {
    file mkdir [file dirname $::env(REPORT_OUT)]
    set handle [open $::env(REPORT_OUT) w]
    puts $handle [join $lines "\n"]
    close $handle
  }
  exit [expr { $failures > 0 ? 1 : 0 }]
}

proc group { value } {
  regsub -all {\d(?=(\d{3})+$)} $value {&,} value
  return $value
}

# Clock pins below the clk and pclk ports, followed through buffers,
# inverters and clock gates: a dict from each register or SRAM clock pin
# (dbITerm) to its clock, kind, buffer count and inversion parity.
proc clock_sinks { } {
  set block [ord::get_db_block]
  set sinks [dict create]
  foreach clock { clk pclk } {
    set bterm [$block findBTerm $clock]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      continue
    }
    set queue [list [list [$bterm getNet] 0 0]]
    set seen [dict create]
    while { $queue != {} } {
      lassign [lindex $queue 0] net buffers parity
      set queue [lrange $queue 1 end]
      if { [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set mterm [$iterm getMTerm]
        set inputs 0
        set output NULL
        foreach other [$inst getITerms] {
          set type [[$other getMTerm] getSigType]
          if { $type in { POWER GROUND } } {
            continue
          }
          if { [[$other getMTerm] getIoType] == "INPUT" } {
            incr inputs
          } elseif { [$other isOutputSignal] } {
            set output [$other getNet]
          }
        }
        set name [$master getName]
        if { [string match ICG* $name] && [$mterm getName] == "CLK" && $output != "NULL" } {
          lappend queue [list $output $buffers $parity]
        } elseif { ![$master isBlock] && $inputs == 1 && $output != "NULL" } {
          set inverting [string match *INV* $name]
          lappend queue [list $output [expr { $buffers + 1 }] [expr { $parity ^ $inverting }]]
        } elseif { [$mterm getSigType] == "CLOCK" } {
          set kind [expr { [$master isBlock] ? "sram" : "register" }]
          dict set sinks $iterm [list $clock $kind $buffers $parity]
        }
      }
    }
  }
  return $sinks
}

# CORNER SESSION
# Each corner is timed in an openroad session of its own with only its own
# libraries loaded, as sign-off does, and writes its latencies to a file
# for the main session.
if { [info exists ::env(REPORT_CORNER)] } {
  foreach library $::env(REPORT_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(REPORT_DB)
  read_sdc $::env(REPORT_SDC)
  source $::env(REPORT_PARASITICS)
  set_propagated_clock [all_clocks]
  if { [info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) != "" } {
    read_spef $::env(REPORT_SPEF)
  } else {
    estimate_parasitics -placement
  }

  set sinks [clock_sinks]
  set latencies [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { ![dict exists $sinks $iterm] } {
      continue
    }
    lassign [dict get $sinks $iterm] clock kind buffers parity
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      puts "no arrival at [get_full_name $pin]"
      exit 1
    }
    # Below an odd number of inverters the register's rising edge comes
    # from the falling edge of the clock.
    if { $parity } {
      set edge [lindex [[get_clocks $clock] waveform] 1]
      set arrival [expr { $arrival - [sta::time_sta_ui $edge] }]
    }
    dict lappend latencies $clock,$kind [list [get_full_name $pin] $arrival]
  }
  set handle [open $::env(REPORT_CORNER_OUT) w]
  puts $handle $latencies
  close $handle
  exit 0
}

# TARGETS
# The outline is sized for cells and macros at 52% of the core, so the
# ratio cannot fall below that, less the floorplan check's tolerance,
# unless cells were lost or the core grew. Repair, the clock tree and hold
# buffers may add a quarter to the cell area that the outline was sized for.
set target_utilization 0.52
set utilization_tolerance 0.015
set cell_growth 0.25
set slvt_limit 0.28

# INPUTS
foreach name { REPORT_DB REPORT_SDC REPORT_OUT } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
    finish
  }
}
set inputs [list $::env(REPORT_DB) $::env(REPORT_SDC)]
if { [info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) != "" } {
  lappend inputs $::env(REPORT_SPEF)
}
set config [file join $project flow config.mk]
lappend inputs $config
foreach file $inputs {
  if { ![file exists $file] } {
    fail "input $file not found"
  }
}
if { $failures > 0 } {
  finish
}

# FLOW SETTINGS
# The corner libraries, the layer parasitics and the macro halos come from
# the flow's own configuration, resolved by the ORFS makefile.
set flow_home /opt/orfs/flow
if { [info exists ::env(FLOW_HOME)] } {
  set flow_home $::env(FLOW_HOME)
}
set settings [dict create]
set names { WC_LIB_FILES BC_LIB_FILES PLATFORM_DIR LAYER_PARASITICS_FILE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y }
if { [catch { exec make --no-print-directory -C $flow_home DESIGN_CONFIG=$config \
  {*}[lmap name $names { string cat print- $name }] 2>@1 } printed] } {
  fail "cannot resolve the flow settings: $printed"
  finish
}
foreach line [split $printed "\n"] {
  if { [regexp {^(\w+): *(.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
foreach name $names {
  if { ![dict exists $settings $name] || [dict get $settings $name] == "" } {
    fail "flow setting $name is empty"
  }
}
if { $failures > 0 } {
  finish
}
foreach corner { WC BC } {
  set libraries [dict get $settings ${corner}_LIB_FILES]
  foreach library $libraries {
    if { ![file exists $library] } {
      fail "$corner library $library not found"
    }
  }
  foreach sram { fakeram7_64x256 fakeram_256x64 } {
    if { [lsearch -glob $libraries */$sram.lib] < 0 } {
      fail "$corner libraries have no view of $sram"
    }
  }
}
if { $failures > 0 } {
  finish
}

if { [catch { read_db $::env(REPORT_DB) } message] } {
  fail "cannot read $::env(REPORT_DB): $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "Layout report of [$block getName] in $::env(REPORT_DB)"

# UTILIZATION
# Standard cells are the logic cells, without taps, end caps, fill and
# decaps. The free area is the core less the macros and the row halos that
# floorplan.tcl keeps around them.
set halo_x [expr { round([dict get $settings MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu) }]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr { max([$box xMin] - $halo_x, [$core xMin]) }] [expr { max([$box yMin] - $halo_y, [$core yMin]) }] \
      [expr { min([$box xMax] + $halo_x, [$core xMax]) }] [expr { min([$box yMax] + $halo_y, [$core yMax]) }]]
    continue
  }
  if { [$master getType] in { CORE_WELLTAP CORE_SPACER } || [string match ENDCAP* [$master getType]] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  incr cells
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
if { $cells == 0 || $keepouts == {} } {
  fail "the database has [group $cells] standard cells and [llength $keepouts] macros"
  finish
}

# Union of the macros with their halos, over the grid of their edges
set xs [lsort -integer -unique [concat {*}[lmap box $keepouts { list [lindex $box 0] [lindex $box 2] }]]]
set ys [lsort -integer -unique [concat {*}[lmap box $keepouts { list [lindex $box 1] [lindex $box 3] }]]]
set keepout_area 0.0
for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
  set x [lindex $xs $i]
  for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
    set y [lindex $ys $j]
    foreach box $keepouts {
      lassign $box x1 y1 x2 y2
      if { $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 } {
        set keepout_area [expr { $keepout_area + double([lindex $xs [expr { $i + 1 }]] - $x) \
          * ([lindex $ys [expr { $j + 1 }]] - $y) }]
        break
      }
    }
  }
}
set free_area [expr { $core_area - $keepout_area }]
set cell_share [expr { $cell_area / $core_area }]
set free_share [expr { $cell_area / $free_area }]
set total_share [expr { ($cell_area + $macro_area) / $core_area }]
set macro_share [expr { $macro_area / $core_area }]
set low_limit [expr { $target_utilization - $utilization_tolerance }]
set high_limit [expr { $target_utilization + $cell_growth * ($target_utilization - $macro_share) }]
set um2 [expr { double($dbu) * $dbu }]

say ""
say [format "%-40s %14s  %s" UTILIZATION value limit]
say [format "%-40s %10s um2" "core" [group [expr { round($core_area / $um2) }]]]
say [format "%-40s %10s um2" "macros" [group [expr { round($macro_area / $um2) }]]]
say [format "%-40s %10s um2" "macros with halos of [format %.2f [expr { $halo_x / double($dbu) }]] x [format %.2f [expr { $halo_y / double($dbu) }]] um" \
  [group [expr { round($keepout_area / $um2) }]]]
say [format "%-40s %10s um2  (%s cells)" "standard cells" [group [expr { round($cell_area / $um2) }]] [group $cells]]
say [format "%-40s %12.1f %%" "cells / (core - macros - halos)" [expr { 100 * $free_share }]]
say [format "%-40s %12.1f %%" "cells / core" [expr { 100 * $cell_share }]]
say [format "%-40s %12.1f %%  %.1f to %.1f %%" "(cells + macros) / core" [expr { 100 * $total_share }] \
  [expr { 100 * $low_limit }] [expr { 100 * $high_limit }]]
if { $total_share < $low_limit || $total_share > $high_limit } {
  fail [format "utilization %.1f%% outside %.1f to %.1f%%" [expr { 100 * $total_share }] \
    [expr { 100 * $low_limit }] [expr { 100 * $high_limit }]]
}

# VT MIX
set slvt_share [expr { double($slvt) / $cells }]
say ""
say [format "%-40s %12.1f %%  at most %.0f %%" "SLVT cells ([group $slvt] of [group $cells])" \
  [expr { 100 * $slvt_share }] [expr { 100 * $slvt_limit }]]
if { $slvt_share > $slvt_limit } {
  fail [format "SLVT share %.1f%% above %.0f%%" [expr { 100 * $slvt_share }] [expr { 100 * $slvt_limit }]]
}

# CLOCK TREE
# The tree counts as built when most register clock pins of a clock sit
# below at least one buffer or inverter. Before the tree is built the
# ports and clock gates drive the registers directly, and a propagated
# latency would only measure those nets.
set sinks [clock_sinks]
set built {}
say ""
foreach clock { clk pclk } {
  set registers 0
  set buffered 0
  foreach { iterm sink } $sinks {
    lassign $sink sink_clock kind buffers
    if { $sink_clock == $clock && $kind == "register" } {
      incr registers
      if { $buffers > 0 } {
        incr buffered
      }
    }
  }
  if { $registers == 0 } {
    fail "no register clock pins found below port $clock"
  } elseif { 2 * $buffered > $registers } {
    lappend built $clock
  } else {
    say "$clock: clock tree not built ([group $buffered] of [group $registers] register clock pins below a buffer),\
      so skew and insertion delay are not reported"
  }
}

if { $built != {} } {
  set spef_text "estimated from placement"
  if { [info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) != "" } {
    set spef_text "from $::env(REPORT_SPEF)"
  }
  set ::env(REPORT_PARASITICS) [dict get $settings LAYER_PARASITICS_FILE]
  set ::env(PLATFORM_DIR) [dict get $settings PLATFORM_DIR]
  set work [file dirname [file normalize $::env(REPORT_OUT)]]
  set stem [file rootname [file tail $::env(REPORT_OUT)]]
  set sessions {}
  foreach corner { WC BC } {
    set ::env(REPORT_CORNER) $corner
    set ::env(REPORT_LIB_FILES) [dict get $settings ${corner}_LIB_FILES]
    set ::env(REPORT_CORNER_OUT) [file join $work $stem.$corner.latency]
    file delete $::env(REPORT_CORNER_OUT)
    set log [file join $work $stem.$corner.log]
    lappend sessions $corner $::env(REPORT_CORNER_OUT) $log \
      [open "|[list [info nameofexecutable] -exit -no_init -no_splash [file normalize [info script]]] 2>@1" r]
  }
  unset ::env(REPORT_CORNER)

  set latencies [dict create]
  foreach { corner file log handle } $sessions {
    set output [open $log w]
    puts -nonewline $output [read $handle]
    close $output
    if { [catch { close $handle }] || ![file exists $file] } {
      fail "timing at the $corner corner failed, see $log"
      continue
    }
    set handle [open $file]
    dict set latencies $corner [read $handle]
    close $handle
  }

  say "Latencies are late arrivals in ps with propagated clocks, parasitics $spef_text."
  say "Skew is their spread over all register clock pins of the clock."
  say [format "%-6s %-6s %9s %9s %9s %9s %9s" clock corner registers min max mean skew]
  set means [dict create]
  foreach clock $built {
    foreach corner [dict keys $latencies] {
      set values [dict get $latencies $corner]
      if { ![dict exists $values $clock,register] } {
        fail "no register latencies of $clock at the $corner corner"
        continue
      }
      set arrivals [lmap entry [dict get $values $clock,register] { lindex $entry 1 }]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      dict set means $clock,$corner $mean
      say [format "%-6s %-6s %9s %9.1f %9.1f %9.1f %9.1f" $clock $corner [group [llength $arrivals]] \
        $low $high $mean [expr { $high - $low }]]
    }
  }

  if { "clk" in $built } {
    say ""
    say [format "%-40s %-6s %9s %9s" "SRAM clock pin" corner latency "to mean"]
    foreach corner [dict keys $latencies] {
      set values [dict get $latencies $corner]
      if { ![dict exists $values clk,sram] || ![dict exists $means clk,$corner] } {
        fail "no SRAM clock latencies at the $corner corner"
        continue
      }
      set mean [dict get $means clk,$corner]
      foreach entry [lsort -dictionary -index 0 [dict get $values clk,sram]] {
        lassign $entry pin arrival
        say [format "%-40s %-6s %9.1f %+9.1f" $pin $corner $arrival [expr { $arrival - $mean }]]
      }
    }
  }
}

finish
