# Logic gates removed until the cells lose 5% of the core area
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set target [expr { 0.05 * [$core dx] * [$core dy] }]
set removed 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { $removed >= $target || ![regexp {^(AND|OR|NAND|NOR|AO|OA|AOI|OAI|XOR|XNOR)[0-9]} [$master getName]] } {
    continue
  }
  set removed [expr { $removed + double([$master getWidth]) * [$master getHeight] }]
  odb::dbInst_destroy $inst
  incr count
}
puts [format "removed %d gates, %.0f um2" $count [expr { $removed / $dbu / $dbu }]]
write_db $::env(CASE_OUTPUT)
