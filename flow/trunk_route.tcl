# CLOCK TRUNKS ROUTED ALONE
# A session of its own ahead of the route stage (trunk_hold.tcl): the trunks
# are routed on the global route's database with M3 to M5 blocked but around
# their pins, and their wires are written to 5_1_trunks.tcl, which the route
# stage reads. The database is not written.
# Each session writes the trunk nets that still have a wire below M6 away
# from their own pins to 5_1_trunks_offenders.txt, adds them to the nets
# named in 5_1_trunks_narrow.txt, and adds the M5 pieces that it kept to
# 5_1_trunks_kept.txt. While there are offenders the route stage runs
# another session, up to three, with TRUNK_NARROW and TRUNK_KEPT naming
# those files: it routes all trunks again with the named nets' openings
# narrowed and the kept pieces blocked, and writes 5_1_trunks.tcl anew.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] trunk_hold.tcl]
proc read_list { name } {
  set file [open $name]
  set items [read $file]
  close $file
  return $items
}
proc write_list { name items } {
  set file [open $name w]
  puts -nonewline $file $items
  close $file
}
set narrow {}
set kept {}
if { [info exists ::env(TRUNK_NARROW)] } {
  set narrow [read_list $::env(TRUNK_NARROW)]
  set kept [read_list $::env(TRUNK_KEPT)]
}
route_trunks_alone [list -output_drc $::env(REPORTS_DIR)/5_route_trunks_drc.rpt -verbose 1] \
  $narrow $kept
lassign [trunk_offenders] offenders pieces
utl::info FLW 969 "Clock trunks: $pieces wires below M6 away from their pins on\
  [llength $offenders] nets: $offenders"
write_list $::env(RESULTS_DIR)/5_1_trunks_offenders.txt $offenders
write_list $::env(RESULTS_DIR)/5_1_trunks_narrow.txt [lsort -unique [concat $narrow $offenders]]
write_list $::env(RESULTS_DIR)/5_1_trunks_kept.txt [concat $kept $::trunk_kept_pieces]
export_trunks $::env(RESULTS_DIR)/5_1_trunks.tcl
