# Global routing layers

# Keep 15% of each layer's tracks in reserve, not the platform's quarter.
# At a quarter the pin channels read a few percent over capacity, where the
# detailed router still finished without a violation.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep less of M6 in reserve where IBC_M6_ADJUSTMENT says. M6 carries no
# cell pin, and over the macros it is the only horizontal layer.
if {[info exists ::env(IBC_M6_ADJUSTMENT)] && $::env(IBC_M6_ADJUSTMENT) ne ""} {
  set_global_routing_layer_adjustment M6 $::env(IBC_M6_ADJUSTMENT)
}
