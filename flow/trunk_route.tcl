# CLOCK TRUNKS ROUTED ALONE
# A session of its own ahead of the route stage (trunk_hold.tcl): the trunks
# are routed on the global route's database with M3 to M5 blocked but around
# their pins, and their wires are written to 5_1_trunks.tcl, which the route
# stage reads. The database is not written.
# The first session writes the trunk nets that still have a wire below M6
# away from their own pins to 5_1_trunks_narrow.txt; when there are any, the
# route stage runs a second session with TRUNK_NARROW naming that file,
# which routes all trunks again with those nets' openings narrowed and
# writes 5_1_trunks.tcl anew.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] trunk_hold.tcl]
set narrow {}
if { [info exists ::env(TRUNK_NARROW)] } {
  set file [open $::env(TRUNK_NARROW)]
  set narrow [read $file]
  close $file
}
route_trunks_alone [list -output_drc $::env(REPORTS_DIR)/5_route_trunks_drc.rpt -verbose 1] $narrow
lassign [trunk_offenders] offenders pieces
utl::info FLW 969 "Clock trunks: $pieces wires below M6 away from their pins on\
  [llength $offenders] nets: $offenders"
if { $narrow == {} } {
  set file [open $::env(RESULTS_DIR)/5_1_trunks_narrow.txt w]
  puts -nonewline $file $offenders
  close $file
}
export_trunks $::env(RESULTS_DIR)/5_1_trunks.tcl
