# Routing layers
# Metal2 is crowded by pin access, so it keeps most of its capacity in reserve, and the router finishes sooner.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

source [file join [file dirname [info script]] sram_antenna.tcl]
source [file join [file dirname [info script]] max_rc.tcl]
