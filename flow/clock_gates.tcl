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
set block [ord::get_db_block]
set group_size 12
set cloned 0
set added 0

# Loads {iterm x y} split at the median of their longer side until each
# group has at most limit members
proc bisect { loads limit } {
  if { [llength $loads] <= $limit } {
    return [list $loads]
  }
  set xs [lsort -real [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -real [lmap load $loads { lindex $load 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -real -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [bisect [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [bisect [lrange $sorted $half end] $limit]]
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
  if { [llength $sinks] <= $group_size } {
    continue
  }
  set group 0
  foreach members [bisect $sinks $group_size] {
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
utl::info FLW 965 "Clock gates: $cloned cloned into $added more, at most $group_size flops each"
