# PIN PLACEMENT
# The two 256-bit buses are spread in bit order over the reorder buffer row,
# so that a bit's response pin and its local-memory pin lie at about the same
# x. The control groups share the west part of their edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set core [$block getCoreArea]
set core_right [expr { double([$core xMax]) / $dbu }]

# Reorder buffer row, as floorplan.tcl places it
set rob_channel 20.0
set rob_width [expr { 4 * (2 * 33.25 + $rob_channel) }]
set rob_left [expr { $core_right - $rob_width }]
set west_end 4.0

proc bus { name msb } {
  set bits {}
  for { set bit 0 } { $bit <= $msb } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins evenly over [start, end] of one edge, each on a track of its layer
proc spread_pins { pins edge layer_name start end } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr { double([[$block getDieArea] xMax]) / $dbu }]
  set die_height [expr { double([[$block getDieArea] yMax]) / $dbu }]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr { double([$layer getWidth]) / $dbu }]
  set grid [$block findTrackGrid $layer]
  if { $edge == "west" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set count [llength $pins]
  set step [expr { ($end - $start) / $count }]
  set index 0
  foreach pin $pins {
    set target [expr { round(($start + ($index + 0.5) * $step) * $dbu) }]
    set track [lindex $tracks [lsearch -integer -sorted -bisect $tracks $target]]
    set position [expr { double($track) / $dbu }]
    switch $edge {
      south { set location [list $position 0.108]; set size [list $width 0.216] }
      north { set location [list $position [expr { $die_height - 0.108 }]]; set size [list $width 0.216] }
      west { set location [list 0.108 $position]; set size [list 0.216 $width] }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# SOUTH EDGE
# noc_rsp_valid enables the clock gates of the response data register, whose
# clones lie along the whole bus. From the west group the enable missed setup
# by 101 ps after repair (run 12), so the pin sits in the middle of the bus.
set response [concat noc_req_valid noc_req_ready [bus noc_req_flit 63] noc_rsp_credit \
  [bus noc_rsp_tag 7]]
spread_pins $response south M5 $west_end [expr { $rob_left - 2.0 }]
set response_data [bus noc_rsp_data 255]
set response_data [linsert $response_data 128 noc_rsp_valid]
spread_pins $response_data south M5 $rob_left [expr { $die_width - $west_end }]

# NORTH EDGE
set control {}
for { set port 0 } { $port < 4 } { incr port } {
  lappend control "sem_req_valid\[$port\]" "sem_req_ready\[$port\]"
  foreach { name width } { sem_req_op 2 sem_req_id 5 sem_req_value 16 } {
    for { set bit [expr { $port * $width }] } { $bit < ($port + 1) * $width } { incr bit } {
      lappend control "$name\[$bit\]"
    }
  }
  lappend control "sem_rsp_valid\[$port\]" "sem_rsp_ok\[$port\]"
  for { set bit [expr { $port * 16 }] } { $bit < ($port + 1) * 16 } { incr bit } {
    lappend control "sem_rsp_value\[$bit\]"
  }
}
lappend control lmem_wr_valid lmem_wr_ready {*}[bus lmem_wr_addr 12]
spread_pins $control north M5 $west_end [expr { $rob_left - 2.0 }]
spread_pins [bus lmem_wr_data 255] north M5 $rob_left [expr { $die_width - $west_end }]

# WEST EDGE, SOUTH TO NORTH
# The clock enters at mid-height, where its trunk runs along the strip.
set middle [expr { $die_height / 2 }]
set test [concat [bus scan_in 15] [bus scan_out 15] test_mode scan_en rst_n]
set apb [concat presetn pclk apb_psel apb_penable apb_pwrite [bus apb_paddr 11] \
  [bus apb_pwdata 31] [bus apb_prdata 31] apb_pready apb_pslverr]
spread_pins $test west M4 $west_end [expr { $middle - 1.0 }]
spread_pins clk west M4 [expr { $middle - 0.5 }] [expr { $middle + 0.5 }]
spread_pins $apb west M4 [expr { $middle + 1.0 }] [expr { $die_height - $west_end }]
