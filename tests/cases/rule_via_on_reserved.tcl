# A signal wire on a free M6 track ending in a VIA67 whose M7 pad sits on reserved M7 track 300
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M6]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] y_origin y_count y_pitch
lassign [[$block findTrackGrid [$tech findLayer M7]] getGridPatternX 0] x_origin x_count x_pitch
set x [expr { $x_origin + 300 * 4 * $x_pitch }]
set y [expr { $y_origin + (100 * 4 + 2) * $y_pitch }]

foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [llength [$net getITerms]] >= 2 } {
    break
  }
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint [expr { $x - 2 * $dbu }] $y
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA67]
$encoder end
puts "net [$net getName] with VIA67 at ($x, $y)"
write_db $::env(CASE_OUTPUT)
