set def_file ""

proc fail { message } {
  global def_file
  puts "FAIL $message"
  if { $def_file != "" } {
    file delete $def_file
  }
  exit 1
}

# Connections and settings of a net, each sorted
proc net_head { text } {
  set elements [regexp -all -inline {\([^()]*\)|\S+} $text]
  set name [lindex $elements 1]
  set terms {}
  set settings {}
  foreach element [lrange $elements 2 end] {
    if { $element eq "+" } {
      lappend settings "+"
    } elseif { $settings != {} } {
      lset settings end "[lindex $settings end] $element"
    } elseif { [string index $element 0] eq "(" } {
      lappend terms $element
    } else {
      error "unexpected $element in net $name"
    }
  }
  return [join [list $name {*}[lsort $terms] {*}[lsort $settings]]]
}

# One path of a net's wiring, a line per segment, via or patch
# The ends of a segment are written in ascending order, so the router's
# order of paths and points does not count. Most paths are a single segment
# or a single via and are matched whole; the rest are walked element by
# element, which is slower.
proc net_path { name status text special } {
  global via_layers
  set tokens [split $text]
  set count [llength $tokens]
  set first 1
  set layer [lindex $tokens 0]
  set options ""
  if { $special } {
    set first 2
    append layer " " [lindex $tokens 1]
    if { [lindex $tokens 2] eq "+" && [lindex $tokens 3] eq "SHAPE" } {
      set first 5
      set options " SHAPE [lindex $tokens 4]"
    }
  }
  if { [lindex $tokens $first] eq "(" && [lindex $tokens $first+3] eq ")" } {
    lassign [lrange $tokens $first+1 $first+2] x1 y1
    if { $count == $first + 8 && [lindex $tokens $first+4] eq "(" && [lindex $tokens $first+7] eq ")" } {
      lassign [lrange $tokens $first+5 $first+6] x2 y2
      if { $x2 eq "*" } {
        set x2 $x1
      }
      if { $y2 eq "*" } {
        set y2 $y1
      }
      if { [string is integer -strict $x1] && [string is integer -strict $y1]
           && [string is integer -strict $x2] && [string is integer -strict $y2] } {
        if { $x2 < $x1 || ($x2 == $x1 && $y2 < $y1) } {
          return [list "wire $name $status $layer$options $x2 $y2 - $x1 $y1 -"]
        }
        return [list "wire $name $status $layer$options $x1 $y1 - $x2 $y2 -"]
      }
    }
    set via [lindex $tokens $first+4]
    if { $count == $first + 5 && [dict exists $via_layers $via] && [string is integer -strict $x1]
         && [string is integer -strict $y1] } {
      return [list "via $name $status $via$options $x1 $y1"]
    }
  }

  set elements [regexp -all -inline {\([^()]*\)|\S+} $text]
  set layer [lindex $elements 0]
  set width ""
  set start 1
  if { $special } {
    set width " [lindex $elements 1]"
    set start 2
  }
  set items {}
  set options ""
  set mask ""
  set virtual 0
  set have_point 0
  set plus 0
  set expect ""
  foreach element [lrange $elements $start end] {
    if { $element eq "+" } {
      set plus 1
      continue
    }
    if { $plus } {
      set plus 0
      if { $element ni { SHAPE STYLE MASK } } {
        error "unexpected + $element in net $name"
      }
      set expect $element
      continue
    }
    switch -exact -- $expect {
      "" {
      }
      SHAPE -
      STYLE -
      TAPERRULE {
        append options " $expect $element"
        set expect ""
        continue
      }
      MASK {
        set mask " MASK $element"
        set expect ""
        continue
      }
      RECT {
        lassign $element - x1 y1 x2 y2
        lappend items "rect $name $status $layer$options$mask [expr { $last_x + $x1 }] [expr { $last_y + $y1 }]\
          [expr { $last_x + $x2 }] [expr { $last_y + $y2 }]"
        set mask ""
        set expect ""
        continue
      }
      array {
        lset items end "[lindex $items end] $element"
        if { [incr array_left -1] == 0 } {
          set expect ""
        }
        continue
      }
    }

    if { [string index $element 0] eq "(" } {
      lassign $element - x y ext
      if { $ext eq ")" || $ext eq "" } {
        set ext -
      }
      if { $x eq "*" } {
        set x $last_x
      }
      if { $y eq "*" } {
        set y $last_y
      }
      if { $have_point } {
        if { $x < $last_x || ($x == $last_x && $y < $last_y) } {
          set ends "$x $y $ext $last_x $last_y $last_ext"
        } else {
          set ends "$last_x $last_y $last_ext $x $y $ext"
        }
        set kind [expr { $virtual ? "virtual" : "wire" }]
        lappend items "$kind $name $status $layer$width$options$mask $ends"
        set mask ""
        set virtual 0
      }
      set last_x $x
      set last_y $y
      set last_ext $ext
      set have_point 1
      continue
    }
    switch -exact -- $element {
      VIRTUAL {
        set virtual 1
      }
      TAPER {
        append options " TAPER"
      }
      MASK -
      STYLE -
      TAPERRULE -
      RECT {
        set expect $element
      }
      DO {
        lset items end "[lindex $items end] DO"
        set array_left 6
        set expect array
      }
      N - S - E - W - FN - FS - FE - FW {
        lset items end "[lindex $items end] $element"
      }
      default {
        if { ![dict exists $via_layers $element] } {
          error "unknown via $element in net $name"
        }
        if { !$have_point } {
          error "via $element without a point in net $name"
        }
        lappend items "via $name $status $element$options$mask $last_x $last_y"
        set mask ""

        # The path goes on in the via's other layer
        lassign [dict get $via_layers $element] bottom top
        set layer [expr { $layer eq $bottom ? $top : $bottom }]
      }
    }
  }
  if { $expect != "" } {
    error "path of net $name ends while $expect is expected"
  }
  return $items
}

# Pin with its settings and ports, each sorted
proc pin_record { text } {
  set tokens [regexp -all -inline {\([^()]*\)|\S+} $text]
  set entries {}
  set item {}
  foreach token [concat [lrange $tokens 2 end] +] {
    if { $token != "+" } {
      lappend item $token
      continue
    }
    if { $item != {} } {
      lappend entries [join $item]
    }
    set item {}
  }
  set ports {}
  set head {}
  foreach entry $entries {
    if { $entry == "PORT" } {
      lappend ports {}
    } elseif { $ports == {} } {
      lappend head $entry
    } else {
      lset ports end [concat [lindex $ports end] [list $entry]]
    }
  }
  set ports [lsort [lmap port $ports { join [lsort $port] " + " }]]
  return [join [list [lindex $tokens 1] {*}[lsort $head] {*}[lmap port $ports { string cat "PORT " $port }]] " + "]
}

# INPUTS
foreach name { DIGEST_DB DIGEST_OUT } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
if { ![file isfile $::env(DIGEST_DB)] } {
  fail "database $::env(DIGEST_DB) not found"
}
set hasher [auto_execok sha256sum]
if { $hasher == "" } {
  fail "sha256sum not found"
}
set start [clock milliseconds]
if { [catch { read_db $::env(DIGEST_DB) } message] } {
  fail "cannot read $::env(DIGEST_DB): $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  fail "$::env(DIGEST_DB) holds no block"
}

set parts { die core rows tracks vias pins instances connections routing special blockages guides totals }
set lines [dict create]
foreach part $parts {
  dict set lines $part {}
}

# FROM THE DATABASE
# The core area and the global-route guides are not in the DEF.
set core [$block getCoreArea]
dict set lines core [list "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"]

set guides {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    set via_layer [expr { $via_layer == "NULL" ? "-" : [$via_layer getName] }]
    lappend guides "[$net getName] [[$guide getLayer] getName] $via_layer [$box xMin] [$box yMin]\
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]"
  }
}
dict set lines guides $guides

dict set lines totals [list \
  "instances [llength [$block getInsts]]" \
  "nets [llength [$block getNets]]" \
  "terminals [llength [$block getBTerms]]"]

set via_layers [dict create]
foreach via [concat [[[ord::get_db] getTech] getVias] [$block getVias]] {
  dict set via_layers [$via getName] [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# FROM THE DEF
# This OpenROAD writes no date or path into the DEF. Net records are read
# line by line, because the supply nets run to a million lines, and the
# writer puts each path on a line of its own.
close [file tempfile def_file /tmp/layout_digest.def]
if { [catch { write_def $def_file } message] } {
  fail "write_def failed: $message"
}
set handle [open $def_file]
set section ""
set declared 0
set records 0
set record ""
set number 0
set ended 0
while { [gets $handle line] >= 0 } {
  incr number
  set line [string trim $line]
  if { $line == "" } {
    continue
  }

  if { $section == "" } {
    if { $ended } {
      fail "line $number after END DESIGN: $line"
    }
    set keyword [lindex [split $line] 0]
    if { $keyword in { VERSION DIVIDERCHAR BUSBITCHARS } } {
      continue
    } elseif { $keyword in { DESIGN UNITS DIEAREA } } {
      dict lappend lines die $line
    } elseif { $keyword == "ROW" } {
      dict lappend lines rows $line
    } elseif { $keyword in { TRACKS GCELLGRID } } {
      dict lappend lines tracks $line
    } elseif { $line == "END DESIGN" } {
      set ended 1
    } elseif { [regexp {^([A-Z]+)( (\d+) ;)?$} $line -> section -> declared] } {
      set records 0
      set special [expr { $section == "SPECIALNETS" }]
    } else {
      fail "line $number not understood: $line"
    }
    continue
  }

  if { $line == "END $section" } {
    if { $record != "" } {
      fail "$section ends inside a record at line $number"
    }
    if { $declared != "" && $records != $declared } {
      fail "$section declares $declared records, the DEF holds $records"
    }
    set section ""
    continue
  }
  if { $record == "" && ![string match "- *" $line] && $section != "PROPERTYDEFINITIONS" } {
    fail "line $number not understood in $section: $line"
  }
  set last [expr { [string index $line end] == ";" }]
  if { $last } {
    set line [string trimright [string range $line 0 end-1]]
  }

  if { $section in { NETS SPECIALNETS } } {
    if { $record == "" } {
      set record $line
      set net [lindex [split $line] 1]
      set status ""
    } elseif { [string match "NEW *" $line] || [regexp {^\+ (ROUTED|FIXED|COVER|NOSHIELD|SHIELD) } $line] } {
      set path [string range $line 4 end]
      if { ![string match "NEW *" $line] } {
        lassign [split $line] - status shield_net
        set path [string range $line [expr { [string length $status] + 3 }] end]
        if { $status == "SHIELD" } {
          set status "SHIELD $shield_net"
          set path [string range $path [expr { [string length $shield_net] + 1 }] end]
        }
      }
      if { $status == "" } {
        fail "line $number: path before ROUTED in net $net"
      }
      if { [catch { net_path $net $status $path $special } items] } {
        fail "line $number: $items"
      }
      dict lappend lines [expr { $special ? "special" : "routing" }] {*}$items
    } elseif { $status == "" || [string match "+ *" $line] } {
      append record " " $line
    } else {
      fail "line $number not understood in net $net: $line"
    }
    if { $last } {
      if { [regexp { \+ (ROUTED|FIXED|COVER|NOSHIELD|SHIELD) } " $record "] } {
        fail "net $net has a path within its connections or settings"
      }
      if { [catch { net_head $record } head] } {
        fail "net record ending at line $number: $head"
      }
      dict lappend lines [expr { $special ? "special" : "connections" }] $head
      set record ""
      incr records
    }
    continue
  }

  append record " " $line
  if { !$last } {
    continue
  }
  set text [join [regexp -all -inline {\S+} $record]]
  set record ""
  incr records
  switch -exact -- $section {
    VIAS {
      dict lappend lines vias $text
    }
    COMPONENTS {
      dict lappend lines instances $text
    }
    PINS {
      dict lappend lines pins [pin_record $text]
    }
    BLOCKAGES {
      dict lappend lines blockages $text
    }
    default {
      set part [string tolower $section]
      if { $part ni $parts } {
        lappend parts $part
      }
      dict lappend lines $part $text
    }
  }
}
close $handle
file delete $def_file
set def_file ""
if { !$ended || $section != "" } {
  fail "the DEF ends before END DESIGN"
}

# DIGESTS
# DIGEST_TEXT names a folder that keeps the sorted text of each part, for a
# diff between two databases.
set text_folder ""
if { [info exists ::env(DIGEST_TEXT)] && $::env(DIGEST_TEXT) != "" } {
  set text_folder $::env(DIGEST_TEXT)
  file mkdir $text_folder
}
set output {}
foreach part $parts {
  set sorted [lsort [dict get $lines $part]]
  dict unset lines $part
  if { $text_folder != "" } {
    set text_file [file join $text_folder $part.txt]
  } else {
    close [file tempfile text_file /tmp/layout_digest.txt]
  }
  set handle [open $text_file w]
  fconfigure $handle -translation lf -encoding utf-8
  foreach line $sorted {
    puts $handle $line
  }
  close $handle
  if { [catch { exec {*}$hasher $text_file } digest] } {
    fail "sha256sum failed on $part: $digest"
  }
  if { $text_folder == "" } {
    file delete $text_file
  }
  lappend output "$part [lindex $digest 0] [llength $sorted]"
}

file mkdir [file dirname [file normalize $::env(DIGEST_OUT)]]
set handle [open $::env(DIGEST_OUT) w]
puts $handle [join $output "\n"]
close $handle
puts [join $output "\n"]
puts [format "layout digest of %s in %.1f s" $::env(DIGEST_DB) [expr { ([clock milliseconds] - $start) / 1000.0 }]]
