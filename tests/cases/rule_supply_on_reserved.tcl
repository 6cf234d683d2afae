# A 2 um VSS stripe along reserved M6 track 50
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M6]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
set y [expr { $origin + 50 * 4 * $pitch }]
set half [expr { [$layer getWidth] / 2 }]

set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire $layer [expr { 200 * $dbu }] [expr { $y - $half }] \
  [expr { 202 * $dbu }] [expr { $y + $half }] STRIPE
puts "VSS stripe on M6 at y = $y"
write_db $::env(CASE_OUTPUT)
