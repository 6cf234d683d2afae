source [file join [file dirname [info script]] rules.tcl]

# ROUTING LAYERS
# The router gives its clock range to every clock net above the leaf level:
# the trunk, the taps and the root nets of clock_trunk.tcl, some 60 nets,
# which take M6 and M7 alone. Leaf nets count as signals. With 0.25 on every layer, detailed routing met 46,667 violations after its
# first pass, most of them on M2 around pins, while M7 carried 0.4% of the
# wire. The lower layers now keep more of their tracks back, which moves a
# quarter of the M2 demand up. A quarter of the M6 and M7 tracks is reserved
# by obstructions, so those layers keep a small adjustment.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M5 0.3
set_global_routing_layer_adjustment M6-M7 0.1

source [file join [file dirname [info script]] repair_bounds.tcl]
