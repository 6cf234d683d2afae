# A 10 um signal wire along reserved M6 track 100
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M6]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
set y [expr { $origin + 100 * 4 * $pitch }]

foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [llength [$net getITerms]] >= 2 } {
    break
  }
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint [expr { 100 * $dbu }] $y
$encoder addPoint [expr { 110 * $dbu }] $y
$encoder end
puts "net [$net getName] on M6 at y = $y"
write_db $::env(CASE_OUTPUT)
