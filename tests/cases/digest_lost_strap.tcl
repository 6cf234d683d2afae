# One strap box of the VSS grid removed
read_db $::env(CASE_INPUT)
set net [[ord::get_db_block] findNet VSS]
foreach box [[lindex [$net getSWires] 0] getWires] {
  if { ![$box isVia] } {
    break
  }
}
puts "VSS box on [[$box getTechLayer] getName] at [$box xMin] [$box yMin] [$box xMax] [$box yMax] removed"
odb::dbSBox_destroy $box
write_db $::env(CASE_OUTPUT)
