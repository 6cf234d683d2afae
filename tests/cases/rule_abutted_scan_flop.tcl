# A scan flop moved east until it abuts an unpadded neighbour
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set rows [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_SPACER" || [$master isBlock] } {
    continue
  }
  dict lappend rows [[$inst getBBox] yMin] $inst
  if { [string match SDF* [$master getName]] } {
    lappend flops [list [$inst getName] $inst]
  }
}

foreach entry [lsort -index 0 $flops] {
  set flop [lindex $entry 1]
  set box [$flop getBBox]
  set neighbour ""
  foreach other [dict get $rows [$box yMin]] {
    set left [[$other getBBox] xMin]
    if { $left >= [$box xMax] && ($neighbour == "" || $left < [[$neighbour getBBox] xMin]) } {
      set neighbour $other
    }
  }
  if { $neighbour == "" } {
    continue
  }
  set master [$neighbour getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } {
      incr signals
    }
  }
  if { [string match SDF* [$master getName]] || [string match ICG* [$master getName]] || $signals >= 5 } {
    continue
  }
  set shift [expr { [[$neighbour getBBox] xMin] - [$box xMax] }]
  lassign [$flop getLocation] x y
  $flop setLocation [expr { $x + $shift }] $y
  puts "moved [$flop getName] east by $shift to abut [$neighbour getName]"
  break
}
write_db $::env(CASE_OUTPUT)
