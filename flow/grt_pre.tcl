source [file join [file dirname [info script]] rules.tcl]

# ROUTING LAYERS
# Clock nets route on the signal layers. The router gives its clock range to
# every clock net above the leaf level, 850 here with the gates' subtrees,
# and with M6 and M7 alone it left overflows of about 180 tracks at a gcell
# edge. A quarter of the M6 and M7 tracks is reserved by obstructions, so
# those layers keep a smaller adjustment.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# NO REPAIR AT THIS STAGE
# With global-route parasitics, hold repair after the setup pass stalled at
# -12 ps on one scan input for over 600 iterations, so this stage keeps the
# tree stage's repair, and the routed database is repaired by the ECO stage.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
