source [file join [file dirname [info script]] rules.tcl]

# ROUTING LAYERS
# Clock nets above the leaf level take M6 and M7 only; leaf nets route like
# signals. A quarter of the M6 and M7 tracks is reserved by obstructions, so
# those layers keep a smaller adjustment.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Setup repair stops at the worst tenth of the endpoints, to bound its time
set ::env(TNS_END_PERCENT) 10
