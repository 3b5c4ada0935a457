source [file join [file dirname [info script]] pin_access.tcl]

# M2 and M3 carry most of the cells' pin access, so global routing keeps most
# of them free and sends longer wires up. Routing wires along M2 over the
# cells met the cells' own M2 access stubs (runs route4 and route5).
set_global_routing_layer_adjustment M2 0.70
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
