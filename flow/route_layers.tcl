# Routing layers for the global router, before it runs
# Signals use M2 to M7. The clock trunk, every clk net that drives no register clock pin, keeps
# to the trunk layers of the automotive setup, while leaf nets use the signal layers.

source $::env(AUTOMOTIVE_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock [lindex $::automotive::clock_trunk_layers 0]-[lindex $::automotive::clock_trunk_layers end]
puts "route_layers: signals $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER),\
  clock trunk [join $::automotive::clock_trunk_layers -]"
