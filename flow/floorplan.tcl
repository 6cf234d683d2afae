# MACRO PLACEMENT
# Macros are found by master and ordered by instance name. All signal pins of
# both SRAM types lie on the west edge, so the orientation sets which side
# they face.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set channel $::env(ROB_CHANNEL)

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] \
    [expr { double([$master getHeight]) / $dbu }]]
}

# Lower-left corner of the footprint, on the macro's pin tracks.
proc place_fixed { name x y orientation } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# REORDER BUFFER ROW
# Bank 2k is mirrored (pins east) and bank 2k+1 is not, so each pair's pins
# face a shared channel of ROB_CHANNEL um, and the pairs stand back to back.
set banks [macros_of fakeram7_64x256]
if { [llength $banks] != 8 } {
  utl::error FLW 920 "Expected 8 reorder buffer banks, found [llength $banks]"
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set pair_width [expr { 2 * $bank_width + $channel }]
set row_left [expr { $core_right - 4 * $pair_width }]
set row_bottom [expr { $core_bottom + ($core_top - $core_bottom - $bank_height) / 2 }]
set center [expr { $row_bottom + $bank_height / 2 }]
foreach bank $banks {
  regexp {g_bank\\?\[([0-9]+)\\?\]} $bank -> index
  set x [expr { $row_left + ($index / 2) * $pair_width }]
  if { $index % 2 == 0 } {
    place_fixed $bank $x $row_bottom MY
  } else {
    place_fixed $bank [expr { $x + $bank_width + $channel }] $row_bottom R0
  }
}

# DESCRIPTOR QUEUE PAIR
# One more mirrored pair at the west end of the row, level with its top, so
# that the tracker SRAM fits below it.
set small [macros_of fakeram_256x64]
set tracker [lsearch -inline -glob $small *u_tracker*]
set queue_low [lsearch -inline -glob $small *u_queue_lo*]
set queue_high [lsearch -inline -glob $small *u_queue_hi*]
if { $tracker == "" || $queue_low == "" || $queue_high == "" } {
  utl::error FLW 921 "Tracker or descriptor queue SRAM not found"
}
lassign [macro_size $queue_low] queue_width queue_height
set queue_bottom [expr { $row_bottom + $bank_height - $queue_height }]
place_fixed $queue_high [expr { $row_left - $queue_width }] $queue_bottom R0
place_fixed $queue_low [expr { $row_left - 2 * $queue_width - $channel }] $queue_bottom MY

# TRACKER SRAM
# Upright and mirrored, so that its pins face east into the west quarter's
# logic, MIN_CHANNEL um above the south edge and ROB_CHANNEL um in from the
# west edge, which leaves room for the pins' logic there. Turned by 90
# degrees, its M4 pins stood across their layer's direction and the router
# found no access point on them.
set row_height [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu }]
set tracker_bottom [expr { $core_bottom + ceil($::env(MIN_CHANNEL) / $row_height) * $row_height }]
place_fixed $tracker [expr { $core_left + $channel }] $tracker_bottom MY

# NARROW CHANNELS
# A strip narrower than MIN_CHANNEL um between a macro and its neighbour or
# the core edge gets a hard placement blockage, and taps.tcl cuts its rows.
set limit [expr { round($::env(MIN_CHANNEL) * $dbu) }]
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set blocked 0
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  # Nearest neighbour or core edge on each side
  set east [expr { [lindex $core_box 2] - $x2 }]
  set north [expr { [lindex $core_box 3] - $y2 }]
  set west [expr { $x1 - [lindex $core_box 0] }]
  set south [expr { $y1 - [lindex $core_box 1] }]
  foreach other $boxes {
    lassign $other u1 v1 u2 v2
    if { $other == $box } { continue }
    if { $v1 < $y2 && $v2 > $y1 } {
      if { $u1 >= $x2 } { set east [expr { min($east, $u1 - $x2) }] }
      if { $u2 <= $x1 } { set west [expr { min($west, $x1 - $u2) }] }
    }
    if { $u1 < $x2 && $u2 > $x1 } {
      if { $v1 >= $y2 } { set north [expr { min($north, $v1 - $y2) }] }
      if { $v2 <= $y1 } { set south [expr { min($south, $y1 - $v2) }] }
    }
  }
  foreach { gap strip } [list \
    $east [list $x2 $y1 [expr { $x2 + $east }] $y2] \
    $west [list [expr { $x1 - $west }] $y1 $x1 $y2] \
    $north [list $x1 $y2 $x2 [expr { $y2 + $north }]] \
    $south [list $x1 [expr { $y1 - $south }] $x2 $y1]] {
    if { $gap > 0 && $gap < $limit } {
      odb::dbBlockage_create $block {*}$strip
      incr blocked
    }
  }
}
utl::info FLW 922 "Macro placement: [llength $boxes] macros fixed, $blocked narrow channels blocked"
