# CLOCK GATE CLONES
# A gate that drives hundreds of flops along the strip would need a subtree
# of its own, clocked well ahead of the registers that compute its enable.
# Each gate is cloned here once per group of at most group_size flops, and
# every clone sits at its group's centre with the original's inputs. A clone
# then drives its flops directly, as a leaf buffer of the clock tree does
# (clock_trunk.tcl). The groups are compact: split at the median of their
# longer side, since groups taken in x order alone spanned the whole band and
# their wires gave the flops up to 214 ps of clock slew at the typical
# corner, against 60 ps allowed.
#
# A group is also split while its longer side exceeds group_span. The gates
# of the reorder buffer's sideband entries drive flops scattered over the
# banks: groups of 12 spanned up to 50 um, and the leaf splits that then
# brought their clock slew down chained up to three buffers behind the gate,
# which clocked those flops 200 ps after their scan neighbours (run 18,
# after the tree: hold -58 ps that repair could not mend).
set block [ord::get_db_block]
set group_size 12
set group_span [expr { 25 * [$block getDbUnitsPerMicron] }]
set cloned 0
set added 0

# Loads {iterm x y} split at the median of their longer side until each
# group has at most limit members and, if span is given, no side longer
# than span
proc bisect { loads limit { span 0 } } {
  set xs [lsort -real [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -real [lmap load $loads { lindex $load 2 }]]
  set width [expr { [lindex $xs end] - [lindex $xs 0] }]
  set height [expr { [lindex $ys end] - [lindex $ys 0] }]
  if { [llength $loads] <= 1 || ([llength $loads] <= $limit && ($span == 0 || max($width, $height) <= $span)) } {
    return [list $loads]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -real -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [bisect [lrange $sorted 0 [expr { $half - 1 }]] $limit $span] \
    [bisect [lrange $sorted $half end] $limit $span]]
}

foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if { $output == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [bisect $sinks $group_size $group_span]
  if { [llength $groups] == 1 } {
    continue
  }
  set group 0
  foreach members $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr { $sum_x + [lindex $member 1] }]
      set sum_y [expr { $sum_y + [lindex $member 2] }]
    }
    set x [expr { int($sum_x / [llength $members]) }]
    set y [expr { int($sum_y / [llength $members]) }]
    if { $group == 0 } {
      $gate setLocation $x $y
      incr group
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$group"]
    foreach pin { CLK ENA SE } {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_clone$group"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr added
    incr group
  }
  incr cloned
}
utl::info FLW 965 "Clock gates: $cloned cloned into $added more, at most $group_size flops each,\
  spanning at most [expr { $group_span / [$block getDbUnitsPerMicron] }] um"
