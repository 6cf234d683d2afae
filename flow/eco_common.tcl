# PROCEDURES OF THE ECO STAGES ON THE ROUTED DATABASE
# Shared by the ECO (eco.tcl) and the ECO fix (eco_fix.tcl): the sign-off
# extraction and constraints, the held clock trunks, the hold repair left
# by the resizer, and the route of the nets whose pins changed.

# PARASITICS
# The sign-off run's own extraction at its slow and fast corners stands in
# for the flow's one SPEF, read for each corner of the flow. flow.mk copies
# them in from a sign-off extraction of the stage's input layout.
proc read_extraction { } {
  foreach { corner file } { WC SS BC FF } {
    set spef [file join $::env(RESULTS_DIR) signoff_$file.spef]
    if { ![file exists $spef] } {
      utl::error FLW 981 "ECO: $spef is missing; run a sign-off extraction first"
    }
    read_spef -corner $corner $spef
  }
}
# The port budgets count from the registers' mean clock arrival, which the
# constraints written at the tree stage took from that stage's tree. They
# are read again here, ahead of the extraction: with the tree stage's
# reference, run 18's ECO met hold at the scan outputs by its own count,
# and sign-off found 7 of them short by up to 9.6 ps.
# Scan enable and test mode stay free, so that repair also sees the shift
# paths' hold.
proc read_constraints { } {
  set ::clock_tree_built 1
  source $::env(FUNC_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_extraction
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}

# HELD CLOCK TRUNKS
# The clock trunks keep their cells and wires (trunk_hold.tcl). The cells
# on a trunk net also keep their places, since the trunk's wire ends on
# their pins.
proc eco_freeze_trunks { } {
  set ::eco_trunk_cells {}
  set ::eco_initial_trunks [lmap net [trunk_nets] { $net getName }]
  foreach net [trunk_nets] {
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set_dont_touch [get_cells [$inst getName]]
      }
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus FIRM
        lappend ::eco_trunk_cells $inst
      }
    }
  }
}

# PINS BEFORE THE EDITS
# A net whose pins change or move loses its wires, so that the incremental
# routes redo it; every other net keeps its detailed routing.
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
  }
  return [lsort $pins]
}
proc eco_record_pins { } {
  set ::eco_before [dict create]
  set ::eco_widths [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_widths [$inst getName] [[$inst getMaster] getWidth]
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in { POWER GROUND } } {
      continue
    }
    dict set ::eco_before [$net getName] [eco_net_pins $net]
  }
}

# HOLD LEFT BY REPAIR
# Hold repair can stall on single endpoints and stop with RSZ-0064: after
# the tree of run 18 it stayed at -58 ps on one scan input for over 12,000
# iterations while it mended the others. Each endpoint still under the
# margin gets a delay cell right at its pin, once a round, where its setup
# slack allows it, and the round is timed again.
proc mend_hold { margin prefix } {
  set delay_cell [lindex [get_lib_cells HB4xp67_ASAP7_75t_L] 0]
  set mended 0
  for { set round 1 } { $round <= 4 } { incr round } {
    # The paths go stale at the first edit, so their endpoints are read first
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set count 0
    foreach name $endpoints {
      # An output port's hold is the parent's to mend
      if { [catch { lindex [get_pins $name] 0 } pin] || $pin == "" } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" || [catch { expr { [get_property $pin slack_max] >= 60 } } room] || !$room } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      incr mended
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
        -buffer_name ${prefix}_$mended -net_name ${prefix}_${mended}_net
      incr count
    }
    utl::info FLW 979 "ECO: hold round $round, $count delay cells at endpoints under the margin"
    if { $count == 0 } {
      break
    }
  }
  report_worst_slack -min -digits 1
  return $mended
}

# Legalises the new and resized cells; the trunk cells are free again after.
# With lock_unchanged, every placed cell that keeps its width is locked
# while the legaliser runs, so that only new and resized cells move and
# their neighbours keep their wires.
proc eco_place { { lock_unchanged 0 } } {
  set locked {}
  if { $lock_unchanged } {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if { [$inst getPlacementStatus] == "PLACED" && [dict exists $::eco_widths $name]
           && [dict get $::eco_widths $name] == [[$inst getMaster] getWidth] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    utl::info FLW 952 "ECO: [llength $locked] unchanged cells locked while the new and resized cells are legalised"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach inst $::eco_trunk_cells {
    $inst setPlacementStatus PLACED
  }
}

# ROUTE OF THE CHANGED NETS
# The first ECO route stopped in its second iteration with DRT-1231 (no
# access point) on an SRAM input whose net the edits had not touched, so the
# nets of every SRAM pin are routed again as well.
proc eco_on_macro { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}
proc eco_route { } {
  set block [ord::get_db_block]
  set changed 0
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $::eco_before $name] || [dict get $::eco_before $name] != [eco_net_pins $net]
         || [eco_on_macro $net] } {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  utl::info FLW 980 "ECO: $changed nets to route again"

  global_route -end_incremental

  # DETAILED ROUTING OF THE CHANGED NETS
  # The router also works on the violations that the routed database still
  # has, and runs to its own end.
  # Pin access is found for every pin first: the router writes the access
  # points of all pins at its end, and stopped there (DRT-0300) on the held
  # trunks' pins, which it had not seen (run 13).
  # The nets between a leaf driver and its delay buffer (clock_balance.tcl)
  # drive no register and count as trunks; they are new and routed with the
  # other nets.
  # A trunk whose wire the incremental global route took (an ECO on run
  # 25's layout stopped so with FLW-0991) is routed with the other nets too,
  # and named here; the rule report then judges its layers.
  set new_trunks {}
  set lost {}
  foreach net [trunk_nets] {
    if { [$net getName] ni $::eco_initial_trunks } {
      lappend new_trunks [$net getName]
    } elseif { [$net getWire] == "NULL" } {
      lappend lost [$net getName]
    }
  }
  utl::info FLW 987 "ECO: [llength $new_trunks] new clock nets above the leaf level"
  if { $lost != {} } {
    utl::warn FLW 954 "ECO: [llength $lost] clock trunks lost their wire in the incremental global route and are routed with the other nets: $lost"
  }
  lappend new_trunks {*}$lost
  pin_access
  hold_trunks $new_trunks
  eco_detailed_route $::env(REPORTS_DIR)/6_eco_drc.rpt $new_trunks
  release_trunks

  # Run 12's route left one short between a trunk's via stack at a driver pin
  # and a signal wire on M4, which the router did not count while the trunk was
  # held. With the trunks released, a second pass finds and repairs such
  # violations. It also routes again the trunks that a violation between
  # two of them touches, and then takes M4 and M5 too: run 33's drawn root
  # step stood 0.042 um from another trunk's line end, and the pass left 7
  # trunk wires below M6 away from their pins on the ECO's layout, none on
  # the routed layout before it. The same pass on run 33's routed layout,
  # with guides over the trunks' own wires, left 7 on clktrunk_root_clk and
  # clktrunk_3_1_clk (probe), so the trunks get no guides here; the steps
  # drawn on M7 keep their distances instead (trunk_hold.tcl). The count is
  # written after each pass.
  eco_trunk_report held
  eco_detailed_route $::env(REPORTS_DIR)/6_eco_drc_released.rpt
  eco_trunk_report released
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# The trunks' wires below M6 away from their pins, as the rule report
# judges them, after the named step
proc eco_trunk_report { step } {
  lassign [trunk_offenders] nets pieces
  utl::info FLW 932 "ECO: $pieces trunk wires below M6 away from their pins on\
    [llength $nets] nets after the $step route: $nets"
}

# The router can stop with DRT-1231 (a pin without an access point) on a
# net that the edits did not touch, when it rips that net up in a later
# iteration: run 28's fix stopped so in its second iteration on a scan
# input. The router leaves the database as it was, so the named pins' nets
# lose their wires, pin access is found again, and the route runs again,
# up to three times. The pins are read from this stage's log.
# Pin access stops with a crash (signal 11 in updateDbAccessPoints) while
# the trunks are held as special nets, as run 31's first ECO did on its
# second attempt, so held trunks (held is then the list of trunks routed
# with the other nets) are released for pin access and held again.
proc eco_detailed_route { report { held none } } {
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set block [ord::get_db_block]
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $report -no_pin_access -verbose 1 } err] } {
      return
    }
    if { $err != "DRT-1231" || $attempt == 3 || ![file exists $log] } {
      error $err
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set names {}
    foreach { match name } [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      lappend names $name
    }
    set count 0
    foreach name [lsort -unique $names] {
      if { [catch { lindex [get_pins $name] 0 } pin] || $pin == "" } {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    if { $count == 0 } {
      error $err
    }
    utl::warn FLW 951 "ECO: route stopped with DRT-1231; $count nets of pins without access route again (attempt [expr { $attempt + 1 }])"
    if { $held != "none" } {
      release_trunks
    }
    pin_access
    if { $held != "none" } {
      hold_trunks $held
    }
  }
}
