# Global routing resources by layer
# M2 and M3 carry the cells' pin access, so global routing leaves them half free and lifts longer nets
# to M4 and above, where most of the tracks were unused.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15

source [file join [file dirname [info script]] spare_padding.tcl]
