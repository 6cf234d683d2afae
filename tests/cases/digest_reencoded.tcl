# The same layout in another order. Every net's pins are connected again,
# which reverses their order since a net takes each new pin first, and every
# wire is written again as single segments and vias, last first. A wire with
# patches, junctions, shorts, virtual pieces or a rule is kept as it is,
# because its patches cannot be read from Tcl.
# The release layout's repair rounds leave nets and cells dont_touch, which
# bars a disconnection (ODB-0372): the flags are lifted for it and set again.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set pins 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $inst_held
    incr pins
  }
  $net setDoNotTouch $held
}

set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
set rewritten 0
set kept 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set items {}
  set simple 1
  set have_point 0
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_PATH } {
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set have_point 0
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [expr { $op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext] }]
      if { $have_point } {
        lappend items [list segment $layer $type $last $point]
      }
      set last $point
      set have_point 1
    } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
      set via [expr { $op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
      lappend items [list via $layer $type $last $via $op]
      set bottom [$via getBottomLayer]
      set layer [expr { $layer == $bottom ? [$via getTopLayer] : $bottom }]
    } elseif { $op != $odb::dbWireDecoder_ITERM && $op != $odb::dbWireDecoder_BTERM } {
      set simple 0
      break
    }
  }
  if { !$simple } {
    incr kept
    continue
  }

  odb::dbWire_destroy $wire
  $encoder begin [odb::dbWire_create $net]
  foreach item [lreverse $items] {
    lassign $item kind layer type from to op
    $encoder newPath $layer $type
    $encoder addPoint {*}$from
    if { $kind == "segment" } {
      $encoder addPoint {*}$to
    } elseif { $op == $odb::dbWireDecoder_VIA } {
      $encoder addVia $to
    } else {
      $encoder addTechVia $to
    }
  }
  $encoder end
  incr rewritten
}
puts "$pins pins connected again, $rewritten wires written again, $kept kept"
write_db $::env(CASE_OUTPUT)
