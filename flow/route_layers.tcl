source [file join [file dirname [info script]] pin_access.tcl]

# M2 and M3 carry most of the cells' pin access, so global routing keeps more
# of them free and sends longer wires up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
