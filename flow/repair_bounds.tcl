# REPAIR BOUNDS
# Setup repair covers the worst tenth of the endpoints. Hold repair once
# stalled at -12 ps on one scan input for over 600 iterations at global
# routing, and after the tree at -41 ps on another for over 5,000 (run 12),
# so every repair is bounded. Neither bound stops hold repair, which goes on
# with the endpoints inside the margin while the worst one stays, so it is
# also bounded by the buffers it adds: 10% of the instances. After the tree
# it needed over 3% (3,155 buffers, run 12).
set ::env(TNS_END_PERCENT) 10
if { [info commands flow_repair_timing_helper] == "" } {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper { args } {
    flow_repair_timing_helper {*}$args -max_iterations 2000 -max_passes 1000 -max_buffer_percent 10
  }
}
