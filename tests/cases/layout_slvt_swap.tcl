# LVT cells swapped to their SLVT twins until SLVT is 35% of the cells
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in { CORE_WELLTAP CORE_SPACER } } {
    continue
  }
  lappend cells $inst
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}

set wanted [expr { int(ceil(0.35 * [llength $cells])) }]
foreach inst $cells {
  if { $slvt >= $wanted } {
    break
  }
  set name [[$inst getMaster] getName]
  if { ![string match *_L $name] } {
    continue
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if { $twin != "NULL" && [$inst swapMaster $twin] } {
    incr slvt
  }
}
puts "SLVT cells $slvt of [llength $cells]"
write_db $::env(CASE_OUTPUT)
