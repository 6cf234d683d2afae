# ECO FIX ON THE ECO'S LAYOUT
# A second, local repair of the ECO's routed layout on sign-off's extraction
# of that same layout, so that it times every net as sign-off does: run 25's
# ECO timed the nets that it made on estimates, and its count and sign-off's
# differed by 7 to 25 ps. It changes no clock net and routes again only the
# nets whose pins change. `make signoff` runs it twice, the second time on
# sign-off's extraction of the first round's layout.
# Every net is estimated from placement first and then takes sign-off's
# extraction, so that the nets that this stage makes are estimated and every
# other net keeps its extraction (eco_load.tcl).
source [file join [file dirname [info script]] eco_load.tcl]
eco_freeze_trunks
eco_record_pins
# Every clock net keeps its cells and wires
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    set_dont_touch [get_nets [$net getName]]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

remove_fillers
global_route -start_incremental

# HOLD BUFFERS ON LATE PATHS
# The ECO's clock balance moves the late branches' registers earlier, so
# they gain hold slack and lose setup on paths from the west columns. Hold
# repair had put delay buffers on some of those paths: run 25's sign-off
# missed setup by up to 17.3 ps at the tracker's sideband write registers,
# on paths through one to three hold buffers of about 27 ps each at SS,
# whose outputs kept 25 to 38 ps of hold slack. A hold buffer on a path
# under the setup margin is bypassed where the hold slack at its output,
# less its own delay at the fast corner, stays positive: its loads join its
# input net and it is taken out. Hold repair below then puts back what the
# margin needs, where setup has room. This is done on the database: the
# resizer's buffer removal merges the two nets' global routes, which
# stopped with GRT-0703 (runs 20 and 23). The paths go stale at the first
# edit, so the candidates are read first, worst path first, and each is
# timed again just before its bypass.
set setup_margin 10
set candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $setup_margin -sort_by_slack] {
  foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    if { $inst == "NULL" } {
      continue
    }
    set name [get_full_name $inst]
    if { [regexp {^hold[0-9]+$} $name] && $name ni $candidates } {
      lappend candidates $name
    }
  }
}
# The buffer's delay at the fast corner: the earliest arrival at its output
# less that at its input, the larger of the rise and the fall
proc min_delay { name } {
  set delay 0
  foreach edge { rise fall } {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    set delay [expr { max($delay, $out - $in) }]
  }
  return $delay
}
set bypassed 0
foreach name $candidates {
  set buffer [$block findInst $name]
  set output [[$buffer findITerm Y] getNet]
  if { [$output getBTerms] != {} } {
    continue
  }
  set room [expr { [get_property [get_pins $name/Y] slack_min] - [min_delay $name] }]
  if { $room < 0 } {
    utl::info FLW 955 "ECO fix: $name kept, [format %.1f $room] ps of hold without it"
    continue
  }
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr bypassed
  utl::info FLW 956 "ECO fix: $name bypassed, [format %.1f $room] ps of hold left"
}
utl::info FLW 957 "ECO fix: $bypassed of [llength $candidates] hold buffers on paths under the setup margin bypassed"
estimate_parasitics -placement
read_extraction
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLEW
# Run 25 left two register inputs at 323.1 ps on net20161, whose routed
# wire the ECO's estimate had not seen. On the extraction, repair_design
# sees the routed slews and keeps 10% of margin.
repair_design -slew_margin 10 -cap_margin 5 -verbose
estimate_parasitics -placement
read_extraction

# SETUP
# The resizer's setup repair times each net that it touches on a placement
# estimate instead of its extraction: on this layout it took the worst path
# from -3.8 to -14.0 ps in its first ten moves and ended at -13.9 ps (run
# 28's first attempt). So the cells of the data paths under the setup margin
# take their SLVT twins, whose footprint and pins are the same: no wire
# changes, and every net keeps its extraction (the slack read the same
# before and after the extraction was read again). The launching and
# capturing registers are swapped too: the semaphore counters' paths were
# SLVT already from end to end, and the registers' twins alone took the
# worst path from -17.3 to +2.0 ps. Clock cells, clock gates and hold
# buffers keep their cells. One round a pass, timed again each time.
proc slvt_twin { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem vt] } {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}SL]
}
proc speed_setup_paths { margin } {
  set block [ord::get_db_block]
  set swapped 0
  for { set round 1 } { $round <= 6 } { incr round } {
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
      foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        if { $inst != "NULL" } {
          lappend names [[sta::sta_to_db_inst $inst] getName]
        }
      }
    }
    set count 0
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if { [string match ICG* [$master getName]] || [regexp {^(hold|fix[0-9]*_hold|clk)} $name]
           || [$inst isDoNotTouch] } {
        continue
      }
      set twin [slvt_twin $master]
      if { $twin == "NULL" } {
        continue
      }
      $inst swapMaster $twin
      incr count
    }
    incr swapped $count
    utl::info FLW 953 "ECO fix: setup round $round, $count cells on paths under $margin ps took their SLVT twins"
    report_worst_slack -max -digits 1
    if { $count == 0 } {
      break
    }
  }
  return $swapped
}
speed_setup_paths $setup_margin
# Hold repair stops with EST-0104 (inconsistent parasitics state) after the
# swaps unless the nets are estimated and the extraction read again (run 28)
estimate_parasitics -placement
read_extraction

# HOLD
# 15 ps of margin: run 25's ECO met hold +10.1 ps by its own count with
# 10 ps of margin, and sign-off read -1.4 ps at FF on a sideband scan input.
# Hold repair keeps 20 ps of setup slack where it adds delay: run 28's last
# attempt put a 69 ps delay buffer (at SS) on a tracker sideband path with
# setup room on the estimate, and the legaliser then moved its cells by up
# to 24 um, so that sign-off read -17.7 ps there.
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15 -setup_margin 20 -max_passes 2000 -verbose
set variant [file tail $::env(RESULTS_DIR)]
mend_hold 15 ${variant}_hold_mend
report_worst_slack -max -digits 1
report_tns -digits 1
eco_place 1

# AFTER LEGALISATION
# The nets that this stage made are estimated again at their cells' legal
# places (every other net keeps its extraction), and the paths that the
# moves took under the setup margin take SLVT twins, which move nothing.
estimate_parasitics -placement
read_extraction
speed_setup_paths $setup_margin
estimate_parasitics -placement
read_extraction
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# HOLD AFTER LEGALISATION
# Hold repair times every net on its own placement estimate: in run 29's
# second round it counted the FF corner met at +15.0 ps after putting its
# two buffers on other nets, while this re-time on the extraction read
# -1.2 ps at a sideband scan input whose net it had not touched, and
# sign-off read -1.249 ps there. Each endpoint still under 5 ps on the
# extraction gets a delay cell at its pin (mend_hold), and those cells alone
# are legalised: every cell placed so far keeps its place, the trunk cells
# included. On the nets that it had not changed this re-time read what
# sign-off read to 0.05 ps (run 29), so 5 ps is left for the estimates of
# the nets that this stage made; a wider margin would put delay cells on
# endpoints that sign-off finds met.
# The cells placed so far are recorded before the delay cells are made, so
# that eco_place locks them and legalises the new cells alone (run 30's
# first attempt recorded the new cell too, which then stayed off the rows).
foreach inst [$block getInsts] {
  dict set ::eco_widths [$inst getName] [[$inst getMaster] getWidth]
}
set late [mend_hold 5 ${variant}_hold_late]
utl::info FLW 958 "ECO fix: $late delay cells at endpoints under the hold margin after legalisation"
if { $late > 0 } {
  foreach inst $::eco_trunk_cells {
    $inst setPlacementStatus FIRM
  }
  eco_place 1
  estimate_parasitics -placement
  read_extraction
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

orfs_write_db $::env(RESULTS_DIR)/6_fix_repaired.odb

eco_route
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
