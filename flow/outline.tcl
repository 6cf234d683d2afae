# OUTLINE FIXED AT RTL FREEZE
# The core is CORE_SITES sites by CORE_ROWS rows and the die exceeds it by
# CORE_SPACING on every side. The figures were derived from the frozen
# netlist at 52% utilization and 4.5:1 (the plan, section Outline), and the
# netlist of every later run is only reported against them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set spacing $::env(CORE_SPACING)
set core_width [expr { $::env(CORE_SITES) * double([$site getWidth]) / $dbu }]
set core_height [expr { $::env(CORE_ROWS) * double([$site getHeight]) / $dbu }]
set die_width [expr { $core_width + 2 * $spacing }]
set die_height [expr { $core_height + 2 * $spacing }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $spacing $spacing \
  [expr { $spacing + $core_width }] [expr { $spacing + $core_height }]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::info FLW 910 [format "Outline: %d cells %.1f um2, macros %.1f um2, core %.3f x %.2f um (%.1f%%), die %.3f x %.2f um (%.1f um2, %.3f:1)" \
  $cell_count $cell_area $macro_area $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }] \
  $die_width $die_height [expr { $die_width * $die_height }] [expr { $die_width / $die_height }]]
