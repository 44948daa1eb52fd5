# Top global route layers

# Keep a quarter of each layer for detailed routing
# CSITX_M7_ADJUSTMENT keeps less of M7, which runs vertically over the slices and the channels and carries a few
# percent of its tracks. Where the central channel leaves the crossing the router then counts M7's spare tracks,
# which the vertical nets between the crossing and the band need.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
if {[info exists ::env(CSITX_M7_ADJUSTMENT)] && $::env(CSITX_M7_ADJUSTMENT) ne ""} {
  set_global_routing_layer_adjustment M7 $::env(CSITX_M7_ADJUSTMENT)
}

# Route signals and clocks
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
