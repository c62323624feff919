# Global routing resources

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of Metal2 for pin access, where crowding slows detailed routing.
# Metal3 keeps more only where Metal5 can take the long horizontal wires.
set_global_routing_layer_adjustment Metal2 0.65
if {$::env(MAX_ROUTING_LAYER) eq "Metal4"} {
  set_global_routing_layer_adjustment Metal3 0.15
} else {
  set_global_routing_layer_adjustment Metal3 0.5
}
set_global_routing_layer_adjustment Metal4 0.15
if {$::env(MAX_ROUTING_LAYER) ne "Metal4"} {
  set_global_routing_layer_adjustment Metal5 0.15
}
