# ROUTE OF THE CHANGED NETS
# Used by the release 1.1 ECO stages. Only nets whose pins changed lose
# their wires. The clock trunks are held while those nets are routed, and a
# second pass with them released repairs what the first could not see
# (eco_common.tcl).
proc eco_route_changed { } {
  set block [ord::get_db_block]
  set changed 0
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $::eco_before $name] || [dict get $::eco_before $name] != [eco_net_pins $net] } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  utl::info FLW 1112 "ECO: $changed nets to route"
  global_route -end_incremental
  if { $changed == 0 } {
    filler_placement $::env(FILL_CELLS)
    global_connect
    return
  }
  pin_access
  hold_trunks
  # The held trunks are named, though none is routed here, so that a second
  # attempt after DRT-1231 releases them for pin access (eco_common.tcl):
  # the repair stage's first run crashed in that pin access with them held.
  eco_detailed_route $::env(REPORTS_DIR)/6_eco_drc.rpt {}
  release_trunks
  eco_trunk_report held
  eco_detailed_route $::env(REPORTS_DIR)/6_eco_drc_released.rpt
  eco_trunk_report released
  filler_placement $::env(FILL_CELLS)
  global_connect
}
