# Over the lanes M7 is the only free layer and carries the tracker buses of
# the far lanes, so it keeps more of its tracks than the platform's 25%
# reserve leaves.
set_global_routing_layer_adjustment M7 0.15
