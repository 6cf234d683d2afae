# One placed standard cell moved right by one site
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![[$inst getMaster] isBlock] } {
    break
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr { $x + $site }] $y
puts "[$inst getName] moved from x = $x to [expr { $x + $site }]"
write_db $::env(CASE_OUTPUT)
