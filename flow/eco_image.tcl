# PICTURE OF RELEASE 1.1'S CHANGE
# The cells of the ECO's repaired variant, without wires, with the cells that it
# added to release 1.0's layout highlighted: every instance but fill whose
# name the release 1.0 database (ECO_IMAGE_BASE) does not hold. Written to
# runs/eco1_routed.png (make flow-eco1-image).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set picture [file join [file dirname [file dirname [file normalize [info script]]]] runs eco1_routed.png]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]]

set base [odb::dbDatabase_create]
odb::read_db $base $::env(ECO_IMAGE_BASE)
set released [dict create]
foreach inst [[[$base getChip] getBlock] getInsts] {
  dict set released [$inst getName] 1
}
set added 0
foreach inst [$block getInsts] {
  # Fill is placed again around the new cells under new names
  if { ![dict exists $released [$inst getName]] && [[$inst getMaster] getType] ni { CORE_SPACER CORE_WELLTAP } } {
    gui::highlight_inst [$inst getName] 0
    incr added
  }
}
if { $added == 0 } {
  utl::error FLW 1130 "ECO picture: no cell of [$block getName] is new against $::env(ECO_IMAGE_BASE)"
}
utl::info FLW 1131 "ECO picture: $added added cells highlighted"

# Cells and macros without wires, so that the highlighted cells show
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution 0.25 $picture
